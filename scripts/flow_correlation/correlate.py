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


def read_slacks(path):
    need_file(path)
    slacks = {}
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"unparsed line in {path}: {line.strip()}")
            slacks[plain(fields[1])] = (float(fields[0]), plain(fields[2]))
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
                slacks[plain(fields[5])] = (float(fields[4]) * 1000.0, plain(fields[6]))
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


def read_spef(path):
    """Per net: total, grounded and coupling capacitance (fF) and the sum of its resistors (ohm)."""
    names = {}
    nets = {}
    section = None
    current = None
    cap_scale = {"PF": 1000.0, "FF": 1.0}
    scale = None
    with open(need_file(path)) as lines:
        for line in lines:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = float(fields[1]) * cap_scale[fields[2].upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                name = plain(names.get(fields[1], fields[1]))
                current = [float(fields[2]) * scale, 0.0, 0.0, 0.0]
                nets[name] = current
                section = None
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*CONN") or line.startswith("*END"):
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
    args = parser.parse_args()

    signoff_top = args.signoff_dir
    if os.path.isdir(os.path.join(signoff_top, "lzd_top", "layout")):
        signoff_top = os.path.join(signoff_top, "lzd_top")
    signoff_top = os.path.abspath(signoff_top)
    build_dir = os.path.abspath(args.build_dir)
    routed_db = need_file(args.routed_db or os.path.join(build_dir, "lzd_top", "final", "lzd_top.odb"))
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
                           SIGNOFF_SPEF_SLOW=spefs["slow"], SIGNOFF_SPEF_FAST=spefs["fast"])
        run(shlex.split(args.pnr) + [os.path.join(HERE, "layout_timing.tcl")], environment, run_dir + ".log")
    flow_spef = need_file(os.path.join(out_dir, "layout_slow", "flow.spef"))

    # the plain timer, set up as sign-off's sessions; the worst end of each class by sign-off goes to the path reports
    ends = {}
    for side in ("max", "min"):
        worst = worst_by_class(reference[side])
        ends[side] = [(kind, worst[kind][1]) for kind in CLASSES if kind in worst]
    children = []
    for corner, side in (("slow", "max"), ("fast", "min")):
        session = sessions[corner]
        environment = dict(os.environ, OUT_DIR=out_dir, CORNER=corner, SIDE=side, SIGNOFF_DB=signoff_db,
                           SIGNOFF_SPEF=spefs[corner], FLOW_SPEF=flow_spef,
                           LIBRARIES=" ".join(session.libraries), CONSTRAINTS=session.constraints,
                           ENDS=" ".join(end for _, end in ends[side]))
        log = os.path.join(out_dir, f"signoff_{corner}.log")
        command = [args.openroad, "-no_splash", "-no_init", "-threads", args.threads, "-exit",
                   os.path.join(HERE, "signoff_timing.tcl")]
        print("correlation: " + " ".join(command) + f" > {log}")
        output = open(log, "w")
        children.append((subprocess.Popen(command, env=environment, stdout=output, stderr=subprocess.STDOUT), output, log))
    for child, output, log in children:
        status = child.wait()
        output.close()
        if status != 0:
            fail(f"{args.openroad} exited with {status}, see {log}")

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
        worst_gap = max(abs(mine[end][0] - theirs[end][0]) for end in theirs)
        if worst_gap > args.reproduction_limit:
            fail(f"the plain session differs from sign-off by {worst_gap:.2f} ps at some {side} end")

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
    signoff_nets = {corner: read_spef(path) for corner, path in spefs.items()}
    layers, cuts = read_layers(layers_file)
    metals = {key for amounts in layers.values() for key in amounts} - cuts
    lines += ["## Resistance (ohm) and capacitance (fF) per um of metal and per via", ""]
    lines += layer_fit(flow_nets, signoff_nets["slow"], layers, metals) + [""]
    for corner, side, title in (("slow", "max", "setup"), ("fast", "min", "hold")):
        paths = report_nets(os.path.join(out_dir, f"signoff_engine_signoff.{corner}.paths.rpt"))
        if len(paths) != len(ends[side]):
            fail(f"{len(paths)} {title} paths reported for {len(ends[side])} ends")
        titles = [f"**{CLASS_NAMES[kind]}, {end}**" for kind, end in ends[side]]
        lines += [f"## Nets on sign-off's worst {title} path of each class, capacitance in fF, resistance in ohm", ""]
        lines += net_table(list(zip(titles, paths)), flow_nets, signoff_nets[corner], layers) + [""]

    report = os.path.join(out_dir, "correlation.md")
    with open(report, "w") as output:
        output.write("\n".join(lines))
    print("\n".join(lines))
    print(f"correlation: written to {report}")


if __name__ == "__main__":
    main()
