#!/usr/bin/env python3
"""Correlate the layout flow's parasitics and timing with sign-off's on one routed top."""
import argparse
import collections
import glob
import os
import re
import shlex
import subprocess
import sys

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
CLASSES = ["mem_addr", "mem_data", "slice_link", "axi", "reg2reg", "other_port"]
CLASS_NAMES = {
    "mem_addr": "memory address and write inputs",
    "mem_data": "memory data inputs",
    "slice_link": "slice links",
    "axi": "AXI4 ports",
    "reg2reg": "register to register",
    "other_port": "other ports",
}
MEMORY_CONTROL = re.compile(r"u_macro/(addr_in|we_in|ce_in|w_mask_in)\[?")
MEMORY_DATA = re.compile(r"u_macro/wd_in\[")
SLICE_LINK = re.compile(r"^g_slice\[\d+\]\.(u_link\.|u_slice/)")

# columns of the class tables: slack file tag, heading
COLUMNS = [
    ("signoff", "sign-off"),
    ("signoff_engine_signoff", "plain timer, sign-off RC"),
    ("signoff_engine_flow", "plain timer, flow RC"),
    ("layout_run", "layout as run"),
    ("layout_flow_aim", "layout, flow RC, aim"),
    ("layout_signoff_aim", "layout, sign-off RC, aim"),
    ("layout_signoff_tables", "layout, sign-off RC, tables"),
    ("layout_flow_tables", "layout, flow RC, tables"),
]


def fail(message):
    print(f"correlation: FAIL {message}")
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty input {path}")
    return path


def path_class(end, start):
    if MEMORY_CONTROL.search(end):
        return "mem_addr"
    if MEMORY_DATA.search(end):
        return "mem_data"
    if SLICE_LINK.search(end) or SLICE_LINK.search(start):
        return "slice_link"
    if end.startswith("m_axi_") or start.startswith("m_axi_"):
        return "axi"
    if "/" not in start or "/" not in end:
        return "other_port"
    return "reg2reg"


def plain(name):
    return name.replace("\\", "")


def keep_worst(slacks, end, slack, start):
    """An end in more than one path group is listed once a group; its worst path counts."""
    if end not in slacks or slack < slacks[end][0]:
        slacks[end] = (slack, start)


def read_slacks(path):
    need_file(path)
    slacks = {}
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"unparsed line in {path}: {line.strip()}")
            keep_worst(slacks, plain(fields[1]), float(fields[0]), plain(fields[2]))
    if not slacks:
        fail(f"no slacks in {path}")
    return slacks


def read_signoff_slacks(path, side):
    slacks = {}
    with open(need_file(path)) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side:
                if len(fields) != 7:
                    fail(f"unparsed slack line in {path}: {line.strip()}")
                keep_worst(slacks, plain(fields[5]), float(fields[4]) * 1000.0, plain(fields[6]))
    if not slacks:
        fail(f"no {side} slacks in {path}")
    return slacks


def tcl_words(text):
    """Words of a Tcl list of plain or double-quoted words, as sign-off writes them."""
    return [plain_word or quoted for quoted, plain_word in re.findall(r'"([^"]*)"|(\S+)', text)]


class SignoffSession:
    """The settings of one of sign-off's timing sessions, moved to where its inputs lie now."""

    def __init__(self, script, signoff_top, build_dir):
        text = open(need_file(script)).read()
        values = {}
        for name in ("here", "libs", "vars", "root"):
            match = re.search(r"^set ::so::%s (.*)$" % name, text, re.M)
            if not match:
                fail(f"no ::so::{name} in {script}")
            value = match.group(1).strip()
            if value.startswith("[list"):
                values[name] = tcl_words(value[len("[list"):-1])
            else:
                values[name] = value.strip('"')
        here = values["here"]
        marker = "/timing/"
        if marker not in here:
            fail(f"unparsed sign-off folder {here} in {script}")
        self.original_dir = here[: here.index(marker)]
        self.root = values["root"]
        self.signoff_top = signoff_top
        self.build_dir = build_dir
        self.libraries = [need_file(self.moved(path)) for path in values["libs"]]
        self.constraints = need_file(os.path.join(os.path.dirname(script), "effective.sdc"))
        words = values["vars"]
        self.variables = dict(zip(words[::2], words[1::2]))

    def moved(self, path):
        if path.startswith(self.original_dir + "/"):
            return os.path.join(self.signoff_top, path[len(self.original_dir) + 1:])
        if path.startswith(self.root + "/build/"):
            return os.path.join(self.build_dir, path[len(self.root) + len("/build/"):])
        if path.startswith(self.root + "/"):
            return path[len(self.root) + 1:]
        return path


def run(command, environment, log):
    print("correlation: " + " ".join(shlex.quote(word) for word in command) + f" > {log}")
    with open(log, "w") as output:
        status = subprocess.call(command, env=environment, stdout=output, stderr=subprocess.STDOUT)
    if status != 0:
        with open(log) as lines:
            print("".join(lines.readlines()[-15:]), end="")
        fail(f"{command[0]} exited with {status}, see {log}")


def read_spef(path, pins=None):
    """Per net: total, grounded and coupling capacitance (fF) and the sum of its resistors (ohm).

    With a dict for pins, each connection's pin or port goes into it with its net.
    """
    names = {}
    nets = {}
    section = None
    current = None
    net_name = None
    delimiter = ":"
    cap_scale = {"PF": 1000.0, "FF": 1.0}
    scale = None
    with open(need_file(path)) as lines:
        for line in lines:
            if line.startswith("*DELIMITER"):
                delimiter = line.split()[1]
                continue
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = float(fields[1]) * cap_scale[fields[2].upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net_name = plain(names.get(fields[1], fields[1]))
                current = [float(fields[2]) * scale, 0.0, 0.0, 0.0]
                nets[net_name] = current
                section = None
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*CONN"):
                section = "conn" if pins is not None else None
                continue
            if line.startswith("*END"):
                section = None
                continue
            if section == "map":
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip()
                elif line.strip():
                    section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    current[1] += float(fields[2]) * scale
                elif len(fields) == 4:
                    current[2] += float(fields[3]) * scale
            elif section == "res":
                current[3] += float(line.split()[3])
            elif section == "conn":
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "*P":
                    pins[plain(names.get(fields[1], fields[1]))] = net_name
                elif len(fields) >= 2 and fields[0] == "*I":
                    instance, _, pin = fields[1].rpartition(delimiter)
                    pins[plain(names.get(instance, instance)) + "/" + pin] = net_name
    if scale is None or not nets:
        fail(f"no nets or no capacitance unit in {path}")
    return nets


def read_layers(path):
    """Per net the routed um per metal layer and vias per cut layer, and the names of the cut layers."""
    layers = {}
    cuts = None
    with open(need_file(path)) as lines:
        for line in lines:
            if line.startswith("# cuts "):
                cuts = set(line.split()[2:])
                continue
            name, _, amounts = line.rstrip("\n").partition("\t")
            layers[plain(name)] = {key: float(value) for key, value in (item.split("=") for item in amounts.split())}
    if cuts is None or not layers:
        fail(f"no cut layers or no nets in {path}")
    return layers, cuts


def worst_by_class(slacks):
    worst = {}
    for end, (slack, start) in slacks.items():
        kind = path_class(end, start)
        if kind not in worst or slack < worst[kind][0]:
            worst[kind] = (slack, end)
    return worst


def class_table(title, columns):
    worst = [worst_by_class(slacks) for _, slacks in columns]
    lines = [title, ""]
    header = "| class | " + " | ".join(name for name, _ in columns) + " |"
    lines += [header, "|" + "---|" * (len(columns) + 1)]
    for kind in CLASSES:
        cells = [f"{found[kind][0]:.1f}" if kind in found else "-" for found in worst]
        lines.append(f"| {CLASS_NAMES[kind]} | " + " | ".join(cells) + " |")
    cells = [f"{min(slack for slack, _ in slacks.values()):.1f}" for _, slacks in columns]
    lines.append("| all | " + " | ".join(cells) + " |")
    lines.append("| ends | " + " | ".join(str(len(slacks)) for _, slacks in columns) + " |")
    return lines


def residue_table(title, flow, reference, window):
    """Flow slack minus sign-off slack per end, over ends that sign-off finds within the window."""
    differences = collections.defaultdict(list)
    for end, (slack, start) in reference.items():
        if end in flow and slack < window:
            differences[path_class(end, start)].append(flow[end][0] - slack)
    lines = [title, "", "| class | ends | least | median | 99th percentile | most |", "|---|---|---|---|---|---|"]
    for kind in CLASSES:
        values = sorted(differences.get(kind, []))
        if not values:
            lines.append(f"| {CLASS_NAMES[kind]} | 0 | - | - | - | - |")
            continue
        count = len(values)
        lines.append(f"| {CLASS_NAMES[kind]} | {count} | {values[0]:.1f} | {values[count // 2]:.1f} | "
                     f"{values[min(count - 1, int(count * 0.99))]:.1f} | {values[-1]:.1f} |")
    return lines


def layer_fit(flow, signoff, layers, metals):
    """Resistance and capacitance per um of each metal layer and per via of each cut layer, by least squares."""
    names = sorted(name for name in layers if name in flow and name in signoff)
    keys = sorted({key for name in names for key in layers[name]})
    matrix = numpy.array([[layers[name].get(key, 0.0) for key in keys] for name in names])
    lines = ["| layer | routed (um or vias) | R flow | R sign-off | R ratio | C flow (fF) | C sign-off (fF) | C ratio |",
             "|---|---|---|---|---|---|---|---|"]
    fits = {}
    for index, label in ((3, "r"), (0, "c")):
        for source, nets in (("flow", flow), ("signoff", signoff)):
            values = numpy.array([nets[name][index] for name in names])
            fits[label, source] = numpy.linalg.lstsq(matrix, values, rcond=None)[0]
    for position, key in enumerate(keys):
        row = [fits[label, source][position] for label in ("r", "c") for source in ("flow", "signoff")]
        r_ratio = row[0] / row[1] if row[1] else float("nan")
        if key in metals:
            capacitance = f"{row[2]:.4f} | {row[3]:.4f} | {row[2] / row[3]:.3f}"
        else:
            # a via's share of the fit takes up the pin stubs, so only the metal's figure means anything
            capacitance = "- | - | -"
        lines.append(f"| {key} | {matrix[:, position].sum():.0f} | {row[0]:.3f} | {row[1]:.3f} | {r_ratio:.3f} | {capacitance} |")
    totals = [sum(nets[name][index] for name in names) for index in (3, 0) for nets in (flow, signoff)]
    lines.append(f"| all nets ({len(names)}) | | {totals[0]:.4g} | {totals[1]:.4g} | {totals[0] / totals[1]:.3f} | "
                 f"{totals[2]:.1f} | {totals[3]:.1f} | {totals[2] / totals[3]:.3f} |")
    return lines


def report_nets(path):
    """The nets of each path in a report, in the order of the paths."""
    paths = []
    with open(need_file(path)) as lines:
        for line in lines:
            if line.startswith("Startpoint:"):
                paths.append([])
            elif line.rstrip().endswith("(net)") and paths:
                name = plain(line.split()[-2])
                if name not in paths[-1]:
                    paths[-1].append(name)
    if not paths or not all(paths):
        fail(f"no paths or a path without nets in {path}")
    return paths


def net_table(paths, flow, signoff, layers):
    lines = ["| net | C flow | C sign-off | of it coupling | R flow | R sign-off | routed |", "|---|---|---|---|---|---|---|"]
    for title, names in paths:
        lines.append(f"| {title} | | | | | | |")
        for name in names:
            if name not in flow or name not in signoff:
                lines.append(f"| {name} | | | | | | not in both parasitics |")
                continue
            routed = " ".join(f"{key}={round(value, 1):g}" for key, value in sorted(layers.get(name, {}).items()))
            a, b = flow[name], signoff[name]
            lines.append(f"| {name} | {a[0]:.2f} | {b[0]:.2f} | {b[2]:.2f} | {a[3]:.0f} | {b[3]:.0f} | {routed} |")
    return lines


def read_clock_links(path):
    """Per slice: its master, clock pin arrival and slew, and its top link registers' count and mean arrival."""
    slices = {}
    with open(need_file(path)) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slice" and len(fields) == 5:
                slices.setdefault(fields[1], {}).update(master=fields[2], pin=float(fields[3]), slew=float(fields[4]))
            elif fields[0] == "link" and len(fields) == 6:
                slices.setdefault(fields[1], {}).update(registers=int(fields[2]), link=float(fields[3]))
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
    for name, figures in slices.items():
        if "pin" not in figures or "link" not in figures:
            fail(f"no clock pin or no link registers of {name} in {path}")
    if not slices:
        fail(f"no slices in {path}")
    return slices


def read_port_clock(build_dir, master, corner):
    """The slice's mean port register latency for a sharp edge, and the ramp and mean that its abstract gives with it."""
    path = need_file(os.path.join(build_dir, master, "abstract", f"{master}_{corner}_port_clock.txt"))
    text = open(path).read()
    sharp = re.search(r"registers \d+ min [0-9.]+ mean ([0-9.]+)", text)
    sloped = re.search(r"input slew ([0-9.]+) ps: mean ([0-9.]+)", text)
    if not sharp or not sloped:
        fail(f"no means in {path}")
    return float(sharp.group(1)), float(sloped.group(1)), float(sloped.group(2))


def port_latency(figure, slew):
    sharp, ramp, sloped = figure
    return sharp + (sloped - sharp) * slew / ramp


SLEW_CHECK = re.compile(r"^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$")


def read_slew_checks(path):
    """Per pin its slew limit and slew (ps), from a report of every max slew check."""
    checks = {}
    with open(need_file(path)) as lines:
        for line in lines:
            match = SLEW_CHECK.match(line)
            if not match:
                continue
            pin, limit, slew = plain(match.group(1)), float(match.group(2)), float(match.group(3))
            if limit <= 0.0:
                fail(f"slew limit {limit} at {pin} in {path}")
            if pin not in checks or slew / limit > checks[pin][1] / checks[pin][0]:
                checks[pin] = (limit, slew)
    if not checks:
        fail(f"no slew checks in {path}")
    return checks


def link_tables(corner, tag, links, abstracts):
    """Clock figures of each slice at one corner, and per slice how much later sign-off reads its side than the flow,
    with the port registers against the top's link registers as the flow and sign-off read them."""
    flow, plain_flow, signoff = (links[source] for source in ("flow", "plain_flow", "signoff"))
    if not set(flow) == set(plain_flow) == set(signoff):
        fail(f"the sessions find different slices at {corner}: {sorted(flow)}, {sorted(plain_flow)}, {sorted(signoff)}")
    lines = [f"## Clock of the slice links at {tag} ({corner}), ps", "",
             "| slice | point | flow | plain timer, flow RC | sign-off | sign-off minus flow |",
             "|---|---|---|---|---|---|"]
    differences = {}
    for name in sorted(flow):
        counts = {figures[name]["registers"] for figures in (flow, plain_flow, signoff)}
        if len(counts) != 1:
            fail(f"the sessions count {sorted(counts)} link registers of {name} at {corner}")
        masters = {figures[name]["master"] for figures in (flow, plain_flow, signoff)}
        if len(masters) != 1:
            fail(f"the sessions find {name} as {sorted(masters)}")
        figure = abstracts[masters.pop(), corner]
        points = {}
        for source, figures in (("flow", flow), ("plain_flow", plain_flow), ("signoff", signoff)):
            found = figures[name]
            points[source] = {"link": found["link"], "pin": found["pin"], "slew": found["slew"],
                              "ports": found["pin"] + port_latency(figure, found["slew"])}
        rows = [("link", f"top link registers ({counts.pop()}), mean"), ("pin", "clock pin"),
                ("slew", "slew at the clock pin"), ("ports", "port registers, by the abstract at that slew")]
        for key, label in rows:
            values = [points[source][key] for source in ("flow", "plain_flow", "signoff")]
            lines.append(f"| {name} | {label} | {values[0]:.2f} | {values[1]:.2f} | {values[2]:.2f} | "
                         f"{values[2] - values[0]:+.2f} |")
        later = {key: points["signoff"][key] - points["flow"][key] for key in ("link", "pin", "ports")}
        readings = [points[source]["ports"] - points[source]["link"] for source in ("flow", "signoff")]
        differences[name] = (later["pin"] - later["link"], later["ports"] - later["link"], *readings)
    return lines, differences


def slew_table(corner, tag, signoff, flow, plain_flow, pins, count):
    """The nets with the highest slew against their limit by sign-off, with the flow's slew at the same pin."""
    chosen = []
    seen = set()
    for pin, (limit, slew) in sorted(signoff.items(), key=lambda item: item[1][1] / item[1][0], reverse=True):
        if len(chosen) == count:
            break
        if pin not in pins:
            fail(f"no net of {pin} in sign-off's parasitics")
        if pins[pin] not in seen:
            seen.add(pins[pin])
            chosen.append((pins[pin], pin, limit, slew))
    if len(chosen) < count:
        fail(f"{len(chosen)} nets with a slew limit at {corner}, {count} wanted")
    lines = [f"## Slew of the {count} nets nearest their limit at {tag} ({corner}), ps", "",
             "| net | pin | limit | sign-off | of the limit | flow | plain timer, flow RC | sign-off over flow |",
             "|---|---|---|---|---|---|---|---|"]
    ratios = []
    for net, pin, limit, slew in chosen:
        for name, checks in (("the flow", flow), ("the plain timer on the flow's RC", plain_flow)):
            if pin not in checks:
                fail(f"no slew of {pin} from {name} at {corner}")
        flow_slew = flow[pin][1]
        if flow_slew <= 0.0:
            fail(f"slew {flow_slew} at {pin} from the flow at {corner}")
        ratio = slew / flow_slew
        ratios.append((ratio, net, pin))
        lines.append(f"| {net} | {pin} | {limit:.1f} | {slew:.2f} | {slew / limit:.3f} | {flow_slew:.2f} | "
                     f"{plain_flow[pin][1]:.2f} | {ratio:.3f} |")
    largest = max(ratios)
    lines += ["", f"Largest ratio of sign-off's slew over the flow's at {tag}: {largest[0]:.3f}, net {largest[1]} "
              f"at {largest[2]}."]
    share, pin = max((slew / limit, pin) for pin, (limit, slew) in flow.items())
    lines.append(f"Highest slew against its limit in the flow's own reading at {tag}: {pin}, "
                 f"{flow[pin][1]:.2f} of {flow[pin][0]:.1f} ps ({share:.3f}).")
    return lines, (largest[0], largest[1], tag), (share, pin, tag)


def flow_setting(path, name):
    match = re.search(r"^set %s ([-0-9.]+)\s*$" % name, open(need_file(path)).read(), re.M)
    if not match:
        fail(f"no {name} in {path}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build-dir", required=True)
    parser.add_argument("--signoff-dir", required=True, help="the top's sign-off folder, or one that holds lzd_top")
    parser.add_argument("--routed-db", help="default BUILD_DIR/lzd_top/final/lzd_top.odb")
    parser.add_argument("--flow-sdc", help="the constraints that the flow ran with, default BUILD_DIR/lzd_top/synth/lzd_top.sdc")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--pnr", required=True, help="the layout tool's command line")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--window", type=float, default=50.0, help="ends within this sign-off slack (ps) count in the residue")
    parser.add_argument("--reproduction-limit", type=float, default=0.5)
    parser.add_argument("--slew-nets", type=int, default=20, help="nets listed at each corner by their slew against the limit")
    parser.add_argument("--flow-config", default=os.path.join(HERE, "..", "..", "flow", "lzd_top.cfg.tcl"),
                        help="the top's flow settings, for the slew margin")
    parser.add_argument("--link-spef", help="the parasitics that the ECO stage's clock trim read last, default "
                        "BUILD_DIR/lzd_top/eco/clock_final/layout.spef")
    parser.add_argument("--link-agreement", type=float, default=2.0,
                        help="ps, how far the flow's and sign-off's link readings may lie apart either way")
    parser.add_argument("--slew-margin", type=float, help="percent, default eco_slew_margin of the flow settings")
    args = parser.parse_args()
    if args.slew_nets < 1:
        fail("--slew-nets must be at least 1")
    agreement = args.link_agreement
    margin = args.slew_margin
    if margin is None:
        margin = flow_setting(args.flow_config, "eco_slew_margin")
    if not 0.0 <= margin < 100.0:
        fail(f"slew margin {margin}% out of range")

    signoff_top = args.signoff_dir
    if os.path.isdir(os.path.join(signoff_top, "lzd_top", "layout")):
        signoff_top = os.path.join(signoff_top, "lzd_top")
    signoff_top = os.path.abspath(signoff_top)
    build_dir = os.path.abspath(args.build_dir)
    routed_db = need_file(args.routed_db or os.path.join(build_dir, "lzd_top", "final", "lzd_top.odb"))
    link_spef = need_file(args.link_spef or os.path.join(build_dir, "lzd_top", "eco", "clock_final", "layout.spef"))
    signoff_db = need_file(os.path.join(signoff_top, "layout", "final.odb"))
    corners = {"slow": "SS", "fast": "FF"}
    spefs = {corner: need_file(os.path.join(signoff_top, "parasitics", tag + ".spef")) for corner, tag in corners.items()}
    sessions = {corner: SignoffSession(os.path.join(signoff_top, "timing", "func", tag, "sta.tcl"), signoff_top, build_dir)
                for corner, tag in corners.items()}
    reference = {
        "max": read_signoff_slacks(os.path.join(signoff_top, "timing", "func", "SS", "sta.tsv"), "max"),
        "min": read_signoff_slacks(os.path.join(signoff_top, "timing", "func", "FF", "sta.tsv"), "min"),
    }
    # nothing of an earlier run may stand in for this one's output
    out_dir = os.path.abspath(args.out_dir)
    for pattern in ("*.tsv", "*.rpt", "*.spef", "*.log", "correlation.md", "layout_*/*"):
        for path in glob.glob(os.path.join(out_dir, pattern)):
            os.remove(path)
    os.makedirs(out_dir, exist_ok=True)

    # the layout tool in the flow's own set-up: once with the flow's constraints and mode, as the
    # stages run, and once a corner with sign-off's constraints as it applied them
    flow_sdc = need_file(args.flow_sdc or os.path.join(build_dir, "lzd_top", "synth", "lzd_top.sdc"))
    layout_runs = [("run", "slow fast", flow_sdc, "ps", {}, "layout_run")]
    for corner in ("slow", "fast"):
        layout_runs.append(("all", corner, sessions[corner].constraints, "ns", sessions[corner].variables, f"layout_{corner}"))
    for steps, corners_here, sdc, unit, variables, name in layout_runs:
        run_dir = os.path.join(out_dir, name)
        os.makedirs(run_dir, exist_ok=True)
        environment = {key: value for key, value in os.environ.items() if key != "LZD_MODE"}
        environment.update(variables, LEVEL="lzd_top", BUILD_DIR=build_dir, OUT_DIR=run_dir, ROUTED_DB=routed_db,
                           SDC=sdc, SDC_TIME_UNIT=unit, CORNERS=corners_here, STEPS=steps,
                           SIGNOFF_SPEF_SLOW=spefs["slow"], SIGNOFF_SPEF_FAST=spefs["fast"], CORRELATION_SCRIPTS=HERE,
                           FLOW_LINK_SPEF=link_spef)
        run(shlex.split(args.pnr) + [os.path.join(HERE, "layout_timing.tcl")], environment, run_dir + ".log")
    flow_spef = need_file(os.path.join(out_dir, "layout_slow", "flow.spef"))

    # the slices as the flow's settings name them
    flow_links = {corner: read_clock_links(os.path.join(out_dir, "layout_run", f"layout_flow_aim.{corner}.clocks.tsv"))
                  for corner in corners}
    masters = sorted({figures["master"] for links in flow_links.values() for figures in links.values()})
    abstracts = {(master, corner): read_port_clock(build_dir, master, corner) for master in masters for corner in corners}

    # the plain timer, set up as sign-off's sessions, one corner after the other to keep to the thread count;
    # the worst end of each class by sign-off goes to the path reports, with the start of its worst path
    ends = {}
    for side in ("max", "min"):
        worst = worst_by_class(reference[side])
        ends[side] = [(kind, worst[kind][1], reference[side][worst[kind][1]][1]) for kind in CLASSES if kind in worst]
    for corner, side in (("slow", "max"), ("fast", "min")):
        session = sessions[corner]
        environment = dict(os.environ, OUT_DIR=out_dir, CORNER=corner, SIDE=side, SIGNOFF_DB=signoff_db,
                           SIGNOFF_SPEF=spefs[corner], FLOW_SPEF=flow_spef,
                           LIBRARIES=" ".join(session.libraries), CONSTRAINTS=session.constraints,
                           ENDS=" ".join(f"{start} {end}" for _, end, start in ends[side]),
                           SLICE_MASTERS=" ".join(masters), CORRELATION_SCRIPTS=HERE)
        run([args.openroad, "-no_splash", "-no_init", "-threads", args.threads, "-exit",
             os.path.join(HERE, "signoff_timing.tcl")], environment, os.path.join(out_dir, f"signoff_{corner}.log"))

    layers_file = os.path.join(out_dir, "layers.tsv")
    run([args.openroad, "-python", "-no_splash", "-exit", os.path.join(HERE, "wire_layers.py"), signoff_db, layers_file],
        dict(os.environ), os.path.join(out_dir, "layers.log"))

    # slacks of every combination
    slacks = {"signoff": reference}
    for tag, _ in COLUMNS[1:]:
        if tag == "layout_run":
            files = {"max": "layout_run/layout_flow_aim.slow.max.tsv", "min": "layout_run/layout_flow_aim.fast.min.tsv"}
        elif tag.startswith("layout"):
            files = {"max": f"layout_slow/{tag}.slow.max.tsv", "min": f"layout_fast/{tag}.fast.min.tsv"}
        else:
            files = {"max": f"{tag}.slow.max.tsv", "min": f"{tag}.fast.min.tsv"}
        slacks[tag] = {side: read_slacks(os.path.join(out_dir, name)) for side, name in files.items()}

    # the plain session must give sign-off's own slacks, or the table means nothing
    for side in ("max", "min"):
        mine = slacks["signoff_engine_signoff"][side]
        theirs = reference[side]
        if set(mine) != set(theirs):
            fail(f"the plain session times {len(mine)} {side} ends and sign-off {len(theirs)}")
        gaps = sorted(((abs(mine[end][0] - theirs[end][0]), end) for end in theirs), reverse=True)
        over = [end for gap, end in gaps if gap > args.reproduction_limit]
        if over:
            end = over[0]
            kind = CLASS_NAMES[path_class(end, theirs[end][1])]
            fail(f"{kind}, {side} slack at {end}: plain timer with sign-off's RC {mine[end][0]:.2f} ps, sign-off "
                 f"{theirs[end][0]:.2f} ps, {gaps[0][0]:.2f} ps apart where {args.reproduction_limit:g} ps is allowed "
                 f"(ends over it: {len(over)})")

    lines = [f"# Correlation of {routed_db} with {signoff_top}", ""]
    lines.append("Slack in ps of the worst end of each class. Layout columns are the layout tool in the flow's set-up "
                 "(both corners, the database's aim or the aim at plain tables); plain timer columns are OpenROAD "
                 "set up as sign-off's timing sessions. RC is the parasitics: the flow's own extraction or sign-off's SPEF.")
    lines.append("")
    for side, title in (("max", "## Setup at the slow corner"), ("min", "## Hold at the fast corner")):
        columns = [(heading, slacks[tag][side]) for tag, heading in COLUMNS]
        lines += class_table(title, columns) + [""]
    for tag, heading in (("layout_run", "flow as run"), ("layout_flow_aim", "flow's aim"),
                         ("layout_flow_tables", "aim at plain tables")):
        for side, corner in (("max", "setup at the slow corner"), ("min", "hold at the fast corner")):
            lines += residue_table(f"## Flow minus sign-off, {heading}, {corner}, ends within {args.window:.0f} ps",
                                   slacks[tag][side], reference[side], args.window) + [""]

    flow_nets = read_spef(flow_spef)
    signoff_pins = {corner: {} for corner in corners}
    signoff_nets = {corner: read_spef(path, signoff_pins[corner]) for corner, path in spefs.items()}
    layers, cuts = read_layers(layers_file)
    metals = {key for amounts in layers.values() for key in amounts} - cuts
    lines += ["## Resistance (ohm) and capacitance (fF) per um of metal and per via", ""]
    lines += layer_fit(flow_nets, signoff_nets["slow"], layers, metals) + [""]
    for corner, side, title in (("slow", "max", "setup"), ("fast", "min", "hold")):
        paths = report_nets(os.path.join(out_dir, f"signoff_engine_signoff.{corner}.paths.rpt"))
        if len(paths) != len(ends[side]):
            fail(f"{len(paths)} {title} paths reported for {len(ends[side])} ends")
        titles = [f"**{CLASS_NAMES[kind]}, {end}**" for kind, end, _ in ends[side]]
        lines += [f"## Nets on sign-off's worst {title} path of each class, capacitance in fF, resistance in ohm", ""]
        lines += net_table(list(zip(titles, paths)), flow_nets, signoff_nets[corner], layers) + [""]

    # the slices' link clock and the nets nearest their slew limit, flow against sign-off
    lines += ["## Link clock and slew, flow against sign-off", "",
              "Flow is the layout tool as run, with the parasitics that the ECO stage's clock trim read last. Sign-off is the plain timer with sign-off's "
              "SPEF, which gives sign-off's slacks. Clock arrivals lie midway between early and late, and the slew "
              "at a slice's clock pin is the late rising one. A slice's port registers are its clock pin's arrival "
              "and the latency that the slice's abstract gives at that slew, as the flow's clock trim counts them.",
              ""]
    later = {}
    ratios = []
    shares = []
    for corner, tag in corners.items():
        links = {"flow": flow_links[corner],
                 "plain_flow": read_clock_links(os.path.join(out_dir, f"signoff_engine_flow.{corner}.clocks.tsv")),
                 "signoff": read_clock_links(os.path.join(out_dir, f"signoff_engine_signoff.{corner}.clocks.tsv"))}
        table, later[corner] = link_tables(corner, tag, links, abstracts)
        lines += table + [""]
    lines += ["## Slices' side against the top's link registers, how much later sign-off reads it than the flow, ps", "",
              "| slice | corner | at the clock pin | at the port registers |",
              "|---|---|---|---|"]
    residues = []
    disagreements = []
    for corner, tag in corners.items():
        for name, (at_pin, at_ports, flow_reading, signoff_reading) in sorted(later[corner].items()):
            lines.append(f"| {name} | {tag} | {at_pin:+.2f} | {at_ports:+.2f} |")
            residues.append((at_ports, name, tag))
            if abs(at_ports) > agreement:
                disagreements.append(f"link reading of {name} at {tag}: port registers against the top's link registers "
                                     f"{flow_reading:+.2f} ps by the flow's clock trim, {signoff_reading:+.2f} ps by "
                                     f"sign-off, {at_ports:+.2f} ps apart where {agreement:g} ps is allowed")
    lines.append("")
    for corner, tag in corners.items():
        checks = {source: read_slew_checks(os.path.join(out_dir, name)) for source, name in (
            ("flow", f"layout_run/layout_flow_aim.{corner}.slews.rpt"),
            ("plain_flow", f"signoff_engine_flow.{corner}.slews.rpt"),
            ("signoff", f"signoff_engine_signoff.{corner}.slews.rpt"))}
        table, largest, share = slew_table(corner, tag, checks["signoff"], checks["flow"], checks["plain_flow"],
                                           signoff_pins[corner], args.slew_nets)
        lines += table + [""]
        ratios.append(largest)
        shares.append(share)

    lines += ["## Margins of the ECO stage", ""]
    most, most_name, most_tag = max(residues)
    least, least_name, least_tag = min(residues)
    verdict = "agree" if max(abs(most), abs(least)) <= agreement else "do not agree"
    lines.append(f"The flow's and sign-off's link readings {verdict} within {agreement:.1f} ps either way: sign-off reads "
                 f"the slices' port registers against the top's link registers from {least:+.2f} ps ({least_name} at "
                 f"{least_tag}) to {most:+.2f} ps ({most_name} at {most_tag}) later than the flow's clock trim does.")
    lines.append("")
    ratio, ratio_net, ratio_tag = max(ratios)
    cover = 1.0 / (1.0 - margin / 100.0)
    verdict = "covers" if ratio <= cover else "does not cover"
    lines.append(f"A slew margin of {margin:g}% keeps the flow's slew to {1.0 - margin / 100.0:.2f} of each limit, "
                 f"which covers sign-off reading up to {cover:.3f} times the flow's slew. It {verdict} the largest "
                 f"ratio seen on the nets above, {ratio:.3f} on {ratio_net} at {ratio_tag}.")
    share, share_pin, share_tag = max(shares)
    if share > 1.0 - margin / 100.0:
        lines.append(f"The flow itself does not keep to the margin: it reads {share_pin} at {share:.3f} of its limit "
                     f"at {share_tag}.")
    lines.append("")

    # the flow as run is not held to sign-off, so it is reported only
    lines += ["## Layout as run against sign-off", "",
              "Slack of the worst end of each class, the layout tool as the flow runs it minus sign-off, ps.", "",
              "| class | setup at SS | hold at FF |", "|---|---|---|"]
    worst = {side: (worst_by_class(slacks["layout_run"][side]), worst_by_class(reference[side])) for side in ("max", "min")}
    for kind in CLASSES:
        cells = []
        for side in ("max", "min"):
            layout, signoff = worst[side]
            cells.append(f"{layout[kind][0] - signoff[kind][0]:+.1f}" if kind in layout and kind in signoff else "-")
        lines.append(f"| {CLASS_NAMES[kind]} | {cells[0]} | {cells[1]} |")
    lines.append("")

    report = os.path.join(out_dir, "correlation.md")
    with open(report, "w") as output:
        output.write("\n".join(lines))
    print("\n".join(lines))
    print(f"correlation: written to {report}")
    for message in disagreements:
        print(f"correlation: FAIL {message}")
    if disagreements:
        sys.exit(1)


if __name__ == "__main__":
    main()
