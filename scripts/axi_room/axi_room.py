#!/usr/bin/env python3
"""Room for hold repair at the top's AXI4 input ends, from one SS, one FF and one TT session.

    axi_room.py --ss DIR --ff DIR --tt DIR --liberty-dir DIR --out DIR [--signoff-timing DIR] [--baseline TSV]
                [--fabric-ps PS]

Reads the tables that axi_room.tcl writes for each corner and writes axi_room.md, axi_room_ends.tsv,
axi_room_outputs.tsv and ready_paths.md to the output folder. A missing, empty or malformed input, an
end without a slack at any corner, no AXI4 end at all, port delays that differ between the sessions,
or a slack or delay that differs from sign-off's own by more than 0.1 ps stops the run with exit
status 1.
"""
import argparse
import collections
import gzip
import os
import re
import statistics
import sys

PATH_COLUMNS = ["side", "end", "start", "slack_ps", "role", "capture_clock", "capture_master",
                "clock_early_ps", "clock_late_ps", "required_ps", "check_ps", "capture_delay_ps"]
POINT_COLUMNS = ["side", "end", "index", "pin", "edge", "arrival_ps", "kind", "instance", "master"]
CLOCK_COLUMNS = ["group", "registers", "mean_ps", "min_ps", "max_ps"]
DELAY_COLUMNS = ["port", "direction", "side", "delay_ps", "reference"]
OUTPUT_COLUMNS = ["side", "port", "start", "slack_ps", "role"]
END_COLUMNS = ["end", "class", "hold_start", "setup_start", "setup_ss_ps", "hold_ff_ps", "hold_tt_ps", "setup_tt_ps",
               "hold_cells", "hold_masters", "r", "r_from", "room_ps", "r_tt", "room_tt_ps", "input_delay_ps",
               "setup_ss_fabric_ps", "room_fabric_ps", "room_tt_fabric_ps", "capture_clock", "capture_master",
               "clock_ss_core_ps", "clock_ff_core_ps", "clock_ss_port_ps", "clock_ff_port_ps",
               "wire_ss_ps", "cell_ss_ps", "wire_ff_ps", "cell_ff_ps", "hold_instances", "other_delay_cells"]
NUMERIC_END_COLUMNS = ["setup_ss_ps", "hold_ff_ps", "hold_tt_ps", "setup_tt_ps", "hold_cells", "r", "room_ps", "r_tt",
                       "room_tt_ps", "input_delay_ps", "setup_ss_fabric_ps", "room_fabric_ps", "room_tt_fabric_ps",
                       "clock_ss_core_ps", "clock_ff_core_ps", "clock_ss_port_ps", "clock_ff_port_ps", "wire_ss_ps",
                       "cell_ss_ps", "wire_ff_ps", "cell_ff_ps"]
# an earlier table of ends needs these columns only, so that tables without TT can be compared
BASELINE_COLUMNS = ["end", "class", "setup_ss_ps", "hold_ff_ps", "hold_cells", "room_ps"]
OUTPUT_END_COLUMNS = ["port", "class", "output_delay_ps", "setup_ss_ps", "setup_ss_fabric_ps", "setup_tt_ps",
                      "hold_ff_ps", "hold_tt_ps", "setup_start", "hold_start"]

CLASSES = ["read data", "read id, response, last", "read valid", "ready into flops",
           "ready into clock-gate enables", "write response", "other"]
READY_PORTS = {"m_axi_arready", "m_axi_awready", "m_axi_wready"}
OUTPUT_CLASSES = ["write address", "write data", "read address", "rready and bready", "other"]
READY_CLASSES = ["ready into flops", "ready into clock-gate enables"]

# delay cells and buffers of the r table, with the slew and load of its fixed column
TABLE_MASTERS = ["HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R", "HB3xp67_ASAP7_75t_R", "HB4xp67_ASAP7_75t_R"] + \
    [f"BUFx{size}_ASAP7_75t_{vt}" for vt in ("R", "L") for size in ("2", "3", "4", "6f", "8")]
FIXED_SLEW_PS = 10.0
FIXED_LOAD_FF = 2.0
VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
VALIDATION_PS = 0.1
AIM_SETUP_PS = 10.0
AIM_HOLD_PS = 3.0


def fail(text):
    print(f"axi_room: ERROR {text}")
    sys.exit(1)


def read_tsv(path, columns, numeric=(), subset=False):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty input {path}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines[-1] != "":
        fail(f"{path} ends inside a line")
    lines = lines[:-1]
    header = lines[0].split("\t")
    if header != columns and not (subset and set(columns) <= set(header)):
        fail(f"{path} has no header of the expected columns")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"unparsed line {path}:{number}: {len(fields)} fields, not {len(header)}")
        row = dict(zip(header, fields))
        for column in numeric:
            if column not in row or row[column] == "-":
                continue
            try:
                row[column] = float(row[column])
            except ValueError:
                fail(f"unparsed line {path}:{number}: {column} is {row[column]!r}")
        rows.append(row)
    return rows


class Session:
    """One corner's paths from the AXI4 inputs, their points and the clock means."""

    def __init__(self, folder, corner):
        self.corner = corner
        self.paths = {}
        for row in read_tsv(os.path.join(folder, "paths.tsv"), PATH_COLUMNS,
                            ("slack_ps", "clock_early_ps", "clock_late_ps", "required_ps", "check_ps",
                             "capture_delay_ps")):
            self.paths[(row["side"], row["end"])] = row
        self.points = collections.defaultdict(list)
        for row in read_tsv(os.path.join(folder, "points.tsv"), POINT_COLUMNS, ("index", "arrival_ps")):
            self.points[(row["side"], row["end"])].append(row)
        clocks = {}
        for row in read_tsv(os.path.join(folder, "clocks.tsv"), CLOCK_COLUMNS,
                            ("registers", "mean_ps", "min_ps", "max_ps")):
            clocks[row["group"].split(" ")[0]] = row
        for group in ("core_clk_registers", "axi4_port_registers", "reference"):
            if group not in clocks:
                fail(f"{folder}/clocks.tsv has no {group} row")
        self.clocks = clocks
        self.delays = {}
        for row in read_tsv(os.path.join(folder, "delays.tsv"), DELAY_COLUMNS, ("delay_ps",)):
            self.delays[(row["port"], row["side"])] = row
        self.outputs = {}
        for row in read_tsv(os.path.join(folder, "outputs.tsv"), OUTPUT_COLUMNS, ("slack_ps",)):
            self.outputs[(row["side"], row["port"])] = row
        if not self.outputs:
            fail(f"{folder}: zero AXI4 outputs")
        for key in self.paths:
            if key not in self.points:
                fail(f"{folder}: the {key[0]} path to {key[1]} has no points")
        for key in self.points:
            if key not in self.paths:
                fail(f"{folder}: points of {key[1]} ({key[0]}) without a path")
            if [p["index"] for p in self.points[key]] != list(range(len(self.points[key]))):
                fail(f"{folder}: the {key[0]} path to {key[1]} has its points out of order")
        if not self.paths:
            fail(f"{folder}: zero AXI4 ends")

    def ends(self, side):
        return {end for s, end in self.paths if s == side}

    def arcs(self):
        """Cell arc delays on every path: {(side, from pin, to pin, edges): (instance, master, ps)}."""
        found = {}
        for (side, _), points in self.points.items():
            for before, point in zip(points, points[1:]):
                if point["kind"] == "cell":
                    key = (side, before["pin"], point["pin"], before["edge"] + point["edge"])
                    found[key] = (point["instance"], point["master"], point["arrival_ps"] - before["arrival_ps"])
        return found


def path_split(points):
    """Wire and cell delay from the input port to the end pin."""
    wire = cell = 0.0
    for before, point in zip(points, points[1:]):
        step = point["arrival_ps"] - before["arrival_ps"]
        if point["kind"] == "wire":
            wire += step
        elif point["kind"] == "cell":
            cell += step
        else:
            fail(f"point {point['pin']} past the start has kind {point['kind']}")
    return wire, cell


def is_hold_cell(name):
    return name.startswith("hold") or name.startswith("eco_hold")


def end_class(start, end, master):
    port = re.sub(r"\[\d+\]$", "", start)
    if port == "m_axi_rdata":
        return "read data"
    if port in ("m_axi_rid", "m_axi_rresp", "m_axi_rlast"):
        return "read id, response, last"
    if port == "m_axi_rvalid":
        return "read valid"
    if port in READY_PORTS:
        if master.startswith("ICG") and end.endswith("/ENA"):
            return "ready into clock-gate enables"
        if re.match(r"(DFF|SDF)", master) and end.endswith("/D"):
            return "ready into flops"
        return "other"
    if port in ("m_axi_bvalid", "m_axi_bid", "m_axi_bresp"):
        return "write response"
    return "other"


def output_class(port):
    if port.startswith("m_axi_aw"):
        return "write address"
    if port.startswith("m_axi_ar"):
        return "read address"
    if port.startswith("m_axi_w"):
        return "write data"
    if port in ("m_axi_rready", "m_axi_bready"):
        return "rready and bready"
    return "other"


def port_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def liberty_delays(path, masters):
    """Mean of cell_rise and cell_fall from A to Y at the fixed slew and load, per master."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    order = {}
    for name, body in re.findall(r"lu_table_template\s*\((\w+)\)\s*\{([^}]*)\}", text):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)\s*;", body)
        order[name] = variables
    found = {}
    for master in masters:
        at = text.find(f"cell ({master})")
        if at < 0:
            continue
        end = text.find("\n  cell (", at + 1)
        body = text[at:end if end > 0 else len(text)]
        delays = []
        for kind in ("cell_rise", "cell_fall"):
            match = re.search(kind + r"\s*\((\w+)\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*index_2\s*\(\"([^\"]*)\"\);"
                              r"\s*values\s*\(([^;]*)\);", body)
            if not match:
                fail(f"{path}: no {kind} table for {master}")
            template, first, second, values = match.groups()
            if order.get(template) != ["input_net_transition", "total_output_net_capacitance"]:
                fail(f"{path}: template {template} of {master} is not slew by load")
            slews = [float(x) for x in first.split(",")]
            loads = [float(x) for x in second.split(",")]
            rows = [[float(x) for x in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", values)]
            delays.append(interpolate(slews, loads, rows, FIXED_SLEW_PS, FIXED_LOAD_FF))
        found[master] = (sum(delays) / 2, FIXED_LOAD_FF < loads[0])
    return found


def interpolate(xs, ys, table, x, y):
    """Bilinear, and linear beyond the table's edges, as the timer does."""
    def bracket(axis, value):
        for index in range(len(axis) - 2):
            if value < axis[index + 1]:
                return index
        return len(axis) - 2
    i = bracket(xs, x)
    j = bracket(ys, y)
    u = (x - xs[i]) / (xs[i + 1] - xs[i])
    v = (y - ys[j]) / (ys[j + 1] - ys[j])
    return ((1 - u) * (1 - v) * table[i][j] + u * (1 - v) * table[i + 1][j] +
            (1 - u) * v * table[i][j + 1] + u * v * table[i + 1][j + 1])


def fixed_ratios(liberty_dir, masters, corner):
    """SS over the corner's delay of each master from the kit's buffer libraries."""
    by_vt = collections.defaultdict(list)
    for master in masters:
        suffix = master.rsplit("_", 1)[-1]
        if suffix in VT_OF_SUFFIX:
            by_vt[VT_OF_SUFFIX[suffix]].append(master)
    ratios = {}
    for vt, names in by_vt.items():
        corners = {}
        for library_corner in ("SS", corner):
            path = os.path.join(liberty_dir, f"asap7sc7p5t_INVBUF_{vt}_{library_corner}_nldm_220122.lib.gz")
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                fail(f"missing or empty input {path}")
            corners[library_corner] = liberty_delays(path, names)
        for name in names:
            if name in corners["SS"] and name in corners[corner]:
                ratios[name] = (corners["SS"][name][0] / corners[corner][name][0], corners[corner][name][1])
    return ratios


def signoff_slacks(folder, corner, side):
    """Sign-off's slack at each end from an input port, in ps, with its start."""
    path = os.path.join(folder, corner, "sta.tsv")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty input {path}")
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) != 7:
                fail(f"unparsed line {path}:{number}")
            try:
                found[fields[5]] = (float(fields[4]) * 1000.0, fields[6])
            except ValueError:
                fail(f"unparsed line {path}:{number}")
    if not found:
        fail(f"{path} holds no {side} slacks")
    return found


def signoff_delays(folder, corner):
    """The AXI4 ports' delays in sign-off's constraints, in ps: {(port, side): ps}."""
    path = os.path.join(folder, corner, "sta.tsv")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty input {path}")
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "sdc" or len(fields) < 3 or fields[1] not in ("set_input_delay", "set_output_delay"):
                continue
            if not fields[-1].startswith("ports:m_axi_"):
                continue
            if any(word in fields for word in ("-rise", "-fall", "-clock_fall")):
                fail(f"unparsed line {path}:{number}: an edge of its own")
            sides = [side for side in ("max", "min") if f"-{side}" in fields] or ["max", "min"]
            try:
                value = float(fields[2]) * 1000.0
            except ValueError:
                fail(f"unparsed line {path}:{number}")
            for side in sides:
                found[(fields[-1][len("ports:"):], side)] = value
    if not found:
        fail(f"{path} holds no AXI4 port delays")
    return found


def signoff_reference(folder, corner):
    """The register that sign-off's core_clk port budgets count from, and its clock arrival in ps."""
    path = os.path.join(folder, corner, "sta.tsv")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference" and len(fields) > 1 and fields[1] == "core_clk":
                if len(fields) != 4:
                    fail(f"unparsed line {path}:{number}")
                try:
                    return fields[2], float(fields[3]) * 1000.0
                except ValueError:
                    fail(f"unparsed line {path}:{number}")
    fail(f"{path} names no reference register of core_clk")


def report_worst(folder, corner, name, starts):
    """The worst slack in sign-off's path report among paths from the given starts, in ps."""
    path = os.path.join(folder, corner, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty input {path}")
    worst = None
    start = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"Startpoint: (\S+)", line)
            if match:
                start = match.group(1)
                continue
            match = re.match(r"\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if start is None:
                    fail(f"{path}: a slack without a start")
                if start in starts:
                    value = float(match.group(1)) * 1000.0
                    worst = value if worst is None else min(worst, value)
                start = None
    return worst


def fmt(value, digits=1):
    if value is None or value == "-":
        return "-"
    return f"{0.0 if round(value, digits) == 0 else value:.{digits}f}"


def stats(values):
    if not values:
        return None, None, None
    return min(values), statistics.mean(values), max(values)


def markdown_table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return lines + [""]



def ratio_tables(ss, other, ss_arcs, other_arcs, liberty_dir, table_masters):
    """SS over the other corner's delay: per arc, the measured median per master, and the r of each master."""
    instance_ratios = collections.defaultdict(dict)
    arc_ratio = {}
    for key, (instance, master, delay) in other_arcs.items():
        if key in ss_arcs and delay > 0:
            arc_ratio[key] = ss_arcs[key][2] / delay
            instance_ratios[(instance, master)].setdefault(key[0], []).append(arc_ratio[key])
    master_ratios = collections.defaultdict(list)
    for (instance, master), sides in instance_ratios.items():
        master_ratios[master].append(statistics.median(sides.get("min", sides.get("max"))))
    fixed = fixed_ratios(liberty_dir, table_masters, other.corner)
    table_r = {}
    for master in table_masters:
        if master_ratios.get(master):
            table_r[master] = statistics.median(master_ratios[master])
        elif master in fixed:
            table_r[master] = fixed[master][0]
    return arc_ratio, master_ratios, fixed, table_r


def hold_r(end, session, ss_arcs, other_arcs, arc_ratio, table_r):
    """The hold cells on the end's hold path, the r that pads it, where r comes from, and unmatched arcs."""
    points = session.points[("min", end)]
    holds = []
    for before, point in zip(points, points[1:]):
        if point["kind"] == "cell" and is_hold_cell(point["instance"]):
            holds.append((point["instance"], point["master"], point["arrival_ps"] - before["arrival_ps"]))
    unmatched = 0
    if holds:
        weight = sum(delay for _, _, delay in holds)
        missing = [master for _, master, _ in holds if master not in table_r]
        if missing:
            fail(f"no r for hold cell master {missing[0]} on the path to {end} at {session.corner}")
        r = sum(table_r[master] * delay for _, master, delay in holds) / weight if weight > 0 else None
        r_from = "hold cells"
    else:
        ss_sum = other_sum = 0.0
        for before, point in zip(points, points[1:]):
            if point["kind"] != "cell":
                continue
            key = ("min", before["pin"], point["pin"], before["edge"] + point["edge"])
            if key in arc_ratio:
                ss_sum += ss_arcs[key][2]
                other_sum += other_arcs[key][2]
            else:
                unmatched += 1
        r = ss_sum / other_sum if other_sum > 0 else None
        r_from = "own cells"
        if r is None:
            # the hold path shares no arc with the setup path: its cells' masters give r
            weighted = [(table_r[point["master"]], point["arrival_ps"] - before["arrival_ps"])
                        for before, point in zip(points, points[1:])
                        if point["kind"] == "cell" and point["master"] in table_r]
            weight = sum(delay for _, delay in weighted)
            r = sum(ratio * delay for ratio, delay in weighted) / weight if weight > 0 else None
            r_from = "own cells' masters"
    if r is None:
        fail(f"no r for the hold path to {end} at {session.corner}: none of its cell arcs is timed at SS")
    return holds, r, r_from, unmatched


def session_delays(sessions):
    """The AXI4 ports' delays, which every session must hold alike: {(port, side): ps}."""
    first = sessions[0]
    for session in sessions[1:]:
        if set(session.delays) != set(first.delays):
            fail(f"the {session.corner} and {first.corner} sessions delay other AXI4 ports")
        for key, row in session.delays.items():
            if abs(row["delay_ps"] - first.delays[key]["delay_ps"]) > 0.001:
                fail(f"{key[0]} {key[1]}: {row['delay_ps']:.3f} ps at {session.corner}, "
                     f"{first.delays[key]['delay_ps']:.3f} ps at {first.corner}")
    return {key: row["delay_ps"] for key, row in first.delays.items()}


def ready_path_lines(title, session, side, end, delays):
    """One path from a ready input, point by point, with the launch reference and the capture clock."""
    path = session.paths[(side, end)]
    points = session.points[(side, end)]
    delay = delays[(path["start"], side)]
    lines = [f"{title}: slack {path['slack_ps']:+.1f} ps from {path['start']}, input delay {delay:.1f} ps, "
             f"launch reference at {points[0]['arrival_ps'] - delay:.1f} ps (port arrival less the delay), "
             f"capture clock at {path['capture_clock']} {path['clock_early_ps']:.1f} / {path['clock_late_ps']:.1f} ps "
             f"(early / late), {fmt(path['capture_delay_ps'])} ps on this path, {path['role']} time "
             f"{fmt(path['check_ps'])} ps, required at {fmt(path['required_ps'])} ps", ""]
    body = [[points[0]["pin"], "port", "-", points[0]["edge"], f"{delay:.1f}", f"{points[0]['arrival_ps']:.1f}", ""]]
    for before, point in zip(points, points[1:]):
        step = point["arrival_ps"] - before["arrival_ps"]
        note = "hold cell" if point["kind"] == "cell" and is_hold_cell(point["instance"]) else ""
        body.append([point["pin"], point["kind"], point["master"], point["edge"], f"{step:.1f}",
                     f"{point['arrival_ps']:.1f}", note])
    return lines + markdown_table(["pin", "step", "master", "edge", "delay", "arrival", ""], body)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ss", required=True, help="folder of the SS session")
    parser.add_argument("--ff", required=True, help="folder of the FF session")
    parser.add_argument("--tt", required=True, help="folder of the TT session")
    parser.add_argument("--liberty-dir", required=True, help="the kit's NLDM folder, for the fixed column of the r table")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--signoff-timing", help="sign-off's func timing folder (SS/, FF/ and TT/), to validate against")
    parser.add_argument("--baseline", help="an earlier axi_room_ends.tsv, for the before columns")
    parser.add_argument("--fabric-ps", type=float, default=610.0,
                        help="the fabric's share of the period that the table is also read against, in ps")
    parser.add_argument("--title", default="AXI4 input room", help="heading of the report")
    args = parser.parse_args()

    ss = Session(args.ss, "SS")
    ff = Session(args.ff, "FF")
    tt = Session(args.tt, "TT")
    ends = sorted(ss.ends("max") | ff.ends("min") | tt.ends("min") | tt.ends("max"))
    for end in ends:
        for session, side in ((ss, "max"), (ff, "min"), (tt, "min"), (tt, "max")):
            if (side, end) not in session.paths:
                fail(f"{end} has no {'setup' if side == 'max' else 'hold'} slack at {session.corner}")
    if not ends:
        fail("zero AXI4 ends")
    delays = session_delays([ss, ff, tt])

    # each instance's SS over FF (TT) delay, on the same arc and path side in both sessions
    ss_arcs = ss.arcs()
    ff_arcs = ff.arcs()
    tt_arcs = tt.arcs()
    hold_masters_seen = set()
    for end in ends:
        for session in (ff, tt):
            for point in session.points[("min", end)]:
                if point["kind"] == "cell":
                    hold_masters_seen.add(point["master"])
    table_masters = TABLE_MASTERS + sorted(hold_masters_seen - set(TABLE_MASTERS))
    ff_arc_ratio, ff_master_ratios, ff_fixed, ff_table_r = ratio_tables(ss, ff, ss_arcs, ff_arcs, args.liberty_dir,
                                                                         table_masters)
    tt_arc_ratio, tt_master_ratios, tt_fixed, tt_table_r = ratio_tables(ss, tt, ss_arcs, tt_arcs, args.liberty_dir,
                                                                         table_masters)

    core = {"SS": ss.clocks["core_clk_registers"]["mean_ps"], "FF": ff.clocks["core_clk_registers"]["mean_ps"]}
    port = {"SS": ss.clocks["axi4_port_registers"]["mean_ps"], "FF": ff.clocks["axi4_port_registers"]["mean_ps"]}

    rows = []
    unmatched_arcs = 0
    for end in ends:
        setup = ss.paths[("max", end)]
        hold = ff.paths[("min", end)]
        hold_tt = tt.paths[("min", end)]
        holds, r, r_from, unmatched = hold_r(end, ff, ss_arcs, ff_arcs, ff_arc_ratio, ff_table_r)
        unmatched_arcs += unmatched
        _, r_tt, _, _ = hold_r(end, tt, ss_arcs, tt_arcs, tt_arc_ratio, tt_table_r)
        room = setup["slack_ps"] + r * hold["slack_ps"]
        room_tt = setup["slack_ps"] + r_tt * hold_tt["slack_ps"]
        if (setup["start"], "max") not in delays:
            fail(f"{end}: its setup path starts at {setup['start']}, which has no input delay")
        input_delay = delays[(setup["start"], "max")]
        shortfall = args.fabric_ps - input_delay
        points = ff.points[("min", end)]
        wire_ss, cell_ss = path_split(ss.points[("max", end)])
        wire_ff, cell_ff = path_split(points)
        for other in (hold, hold_tt, tt.paths[("max", end)]):
            if setup["capture_clock"] != other["capture_clock"]:
                fail(f"{end} is captured at {setup['capture_clock']} at SS and at {other['capture_clock']} elsewhere")
        if setup["clock_early_ps"] == "-" or hold["clock_early_ps"] == "-":
            fail(f"{end} has no capturing clock pin")
        clock_ss = (setup["clock_early_ps"] + setup["clock_late_ps"]) / 2
        clock_ff = (hold["clock_early_ps"] + hold["clock_late_ps"]) / 2
        rows.append({
            "end": end, "class": end_class(hold["start"], end, hold["capture_master"]),
            "hold_start": hold["start"], "setup_start": setup["start"],
            "setup_ss_ps": setup["slack_ps"], "hold_ff_ps": hold["slack_ps"], "hold_tt_ps": hold_tt["slack_ps"],
            "setup_tt_ps": tt.paths[("max", end)]["slack_ps"], "hold_cells": len(holds),
            "hold_masters": ",".join(master for _, master, _ in holds) or "-", "r": r, "r_from": r_from,
            "room_ps": room, "r_tt": r_tt, "room_tt_ps": room_tt, "input_delay_ps": input_delay,
            "setup_ss_fabric_ps": setup["slack_ps"] - shortfall, "room_fabric_ps": room - shortfall,
            "room_tt_fabric_ps": room_tt - shortfall,
            "capture_clock": hold["capture_clock"], "capture_master": hold["capture_master"],
            "clock_ss_core_ps": clock_ss - core["SS"], "clock_ff_core_ps": clock_ff - core["FF"],
            "clock_ss_port_ps": clock_ss - port["SS"], "clock_ff_port_ps": clock_ff - port["FF"],
            "wire_ss_ps": wire_ss, "cell_ss_ps": cell_ss, "wire_ff_ps": wire_ff, "cell_ff_ps": cell_ff,
            "hold_instances": ",".join(name for name, _, _ in holds) or "-",
            "other_delay_cells": ",".join(p["instance"] for p in points if p["kind"] == "cell"
                                          and p["master"].startswith("HB") and not is_hold_cell(p["instance"])) or "-",
        })

    # AXI4 outputs
    output_rows = []
    output_ports = sorted({name for _, name in ss.outputs})
    for name in output_ports:
        found = {}
        for session, side in ((ss, "max"), (ff, "min"), (tt, "max"), (tt, "min")):
            if (side, name) not in session.outputs:
                fail(f"the AXI4 output {name} has no {side} row at {session.corner}")
            found[(session.corner, side)] = session.outputs[(side, name)]
        constant = [row["start"] for row in found.values() if row["start"].startswith("constant")]
        if constant and len(constant) != len(found):
            fail(f"the AXI4 output {name} is constant at some corners only")
        if (name, "max") not in delays:
            fail(f"the AXI4 output {name} has no output delay")
        output_delay = delays[(name, "max")]
        if constant:
            values = {"setup_ss_ps": "-", "setup_ss_fabric_ps": "-", "setup_tt_ps": "-", "hold_ff_ps": "-",
                      "hold_tt_ps": "-", "setup_start": constant[0], "hold_start": constant[0]}
        else:
            setup = found[("SS", "max")]["slack_ps"]
            values = {"setup_ss_ps": setup, "setup_ss_fabric_ps": setup - (args.fabric_ps - output_delay),
                      "setup_tt_ps": found[("TT", "max")]["slack_ps"], "hold_ff_ps": found[("FF", "min")]["slack_ps"],
                      "hold_tt_ps": found[("TT", "min")]["slack_ps"], "setup_start": found[("SS", "max")]["start"],
                      "hold_start": found[("FF", "min")]["start"]}
        output_rows.append({"port": name, "class": output_class(port_name(name)), "output_delay_ps": output_delay,
                            **values})

    os.makedirs(args.out, exist_ok=True)
    for file_name, columns, table in (("axi_room_ends.tsv", END_COLUMNS, rows),
                                      ("axi_room_outputs.tsv", OUTPUT_END_COLUMNS, output_rows)):
        with open(os.path.join(args.out, file_name), "w") as handle:
            handle.write("\t".join(columns) + "\n")
            for row in table:
                fields = []
                for column in columns:
                    value = row[column]
                    if column == "hold_cells":
                        value = str(value)
                    elif isinstance(value, float):
                        value = f"{value:.3f}"
                    fields.append(value)
                handle.write("\t".join(fields) + "\n")

    baseline = None
    if args.baseline:
        baseline = collections.defaultdict(list)
        for row in read_tsv(args.baseline, BASELINE_COLUMNS, NUMERIC_END_COLUMNS, subset=True):
            if row["class"] not in CLASSES:
                fail(f"{args.baseline}: unknown class {row['class']!r} at {row['end']}")
            baseline[row["class"]].append(row)

    input_delays = sorted({row["input_delay_ps"] for row in rows})
    fabric = f"{args.fabric_ps:g} ps"
    out = [f"# {args.title}", ""]
    out += [f"Generated by scripts/axi_room/axi_room.py from the SS session in {args.ss}, the FF session in "
            f"{args.ff} and the TT session in {args.tt}. Slacks and clock arrivals are in ps. The room of an end "
            f"is its setup slack at SS plus r times its hold slack at FF (at TT, r times its hold slack at TT, "
            f"with r of SS over TT). The AXI4 inputs' setup input delay is "
            f"{', '.join(f'{value:.1f}' for value in input_delays)} ps in the sessions' constraints; the columns "
            f"at {fabric} give the setup and room that an end would have if the fabric kept {fabric} of the "
            f"period, that is the same figures less {fabric} minus the end's own input delay. The aim is "
            f"{AIM_SETUP_PS:+.0f} ps of setup at SS and {AIM_HOLD_PS:+.0f} ps of hold at FF and at TT.", ""]

    # validation against sign-off
    if args.signoff_timing:
        out += ["## Agreement with sign-off", ""]
        starts = {row["hold_start"] for row in rows} | {row["setup_start"] for row in rows}
        body = []
        failures = []
        references = {}
        for corner, side, report, key, session in (("SS", "max", "setup.rpt", "setup_ss_ps", ss),
                                                   ("FF", "min", "hold.rpt", "hold_ff_ps", ff),
                                                   ("TT", "min", "hold.rpt", "hold_tt_ps", tt),
                                                   ("TT", "max", "setup.rpt", "setup_tt_ps", tt)):
            theirs = signoff_slacks(args.signoff_timing, corner, side)
            same = []
            other_start = 0
            for end in ends:
                mine = session.paths[(side, end)]
                if end not in theirs:
                    failures.append(f"{end} has no {side} slack in sign-off's {corner} table")
                    continue
                slack, start = theirs[end]
                if start == mine["start"]:
                    same.append(abs(slack - mine["slack_ps"]))
                    if abs(slack - mine["slack_ps"]) > VALIDATION_PS:
                        failures.append(f"{end} at {corner}: {mine['slack_ps']:.3f} here, {slack:.3f} in sign-off")
                else:
                    other_start += 1
                    if mine["slack_ps"] < slack - VALIDATION_PS:
                        failures.append(f"{end} at {corner}: {mine['slack_ps']:.3f} from {mine['start']}, below "
                                        f"sign-off's worst {slack:.3f} from {start}")
            outputs_compared = []
            for name in output_ports:
                mine = session.outputs[(side, name)]
                if mine["start"].startswith("constant"):
                    if name in theirs:
                        failures.append(f"{name} at {corner}: constant here, {theirs[name][0]:.3f} in sign-off")
                    continue
                if name not in theirs:
                    failures.append(f"{name} has no {side} slack in sign-off's {corner} table")
                    continue
                outputs_compared.append(abs(theirs[name][0] - mine["slack_ps"]))
                if abs(theirs[name][0] - mine["slack_ps"]) > VALIDATION_PS:
                    failures.append(f"{name} at {corner}: {mine['slack_ps']:.3f} here, {theirs[name][0]:.3f} in sign-off")
            axi_theirs = [slack for end, (slack, start) in theirs.items() if start in starts]
            worst_mine = min(row[key] for row in rows)
            worst_theirs = min(axi_theirs) if axi_theirs else None
            in_report = report_worst(args.signoff_timing, corner, report, starts)
            if worst_theirs is None or abs(worst_mine - worst_theirs) > VALIDATION_PS:
                failures.append(f"worst {side} at {corner}: {worst_mine:.3f} here, {fmt(worst_theirs, 3)} in sign-off")
            if in_report is not None and abs(worst_mine - in_report) > VALIDATION_PS:
                failures.append(f"worst {side} at {corner}: {worst_mine:.3f} here, {in_report:.4f} in {report}")
            if corner not in references:
                reference, arrival = signoff_reference(args.signoff_timing, corner)
                mine = session.clocks["reference"]
                references[corner] = arrival - mine["mean_ps"]
                if mine["group"] != f"reference {reference}" or abs(mine["mean_ps"] - arrival) > VALIDATION_PS:
                    failures.append(f"reference at {corner}: {mine['group']} at {mine['mean_ps']:.3f} here, "
                                    f"{reference} at {arrival:.3f} in sign-off")
                signoff_delay = signoff_delays(args.signoff_timing, corner)
                for delay_key, value in delays.items():
                    if delay_key not in signoff_delay:
                        failures.append(f"{delay_key[0]} has no {delay_key[1]} delay in sign-off's {corner} constraints")
                    elif abs(signoff_delay[delay_key] - value) > 0.001:
                        failures.append(f"{delay_key[0]} {delay_key[1]} delay at {corner}: {value:.3f} here, "
                                        f"{signoff_delay[delay_key]:.3f} in sign-off")
            body.append([f"{'setup' if side == 'max' else 'hold'} at {corner}", f"{worst_mine:.3f}",
                         fmt(worst_theirs, 3), fmt(in_report, 1) if in_report is not None else "not listed",
                         len(same), fmt(max(same) if same else None, 4), other_start, len(outputs_compared),
                         fmt(max(outputs_compared) if outputs_compared else None, 4),
                         f"{references[corner]:+.3f}"])
        out += [f"Sign-off's figures come from {args.signoff_timing}. The table compares the worst AXI4 end, "
                f"every end at which sign-off's worst path starts at the same port, and every AXI4 output. The "
                f"AXI4 ports' delays in the sessions equal sign-off's at every port and corner.", ""]
        out += markdown_table(["check", "worst here", "worst in sign-off's table", "worst in its path report",
                               "ends compared", "largest difference", "ends led by another start",
                               "outputs compared", "largest difference at outputs",
                               "reference register, sign-off less here"], body)
        if failures:
            for line in failures[:20]:
                print(f"axi_room: FAIL {line}")
            fail(f"{len(failures)} disagreements with sign-off beyond {VALIDATION_PS} ps")

    # per class
    by_class = collections.defaultdict(list)
    for row in rows:
        by_class[row["class"]].append(row)
    header = ["class", "ends", "worst setup SS", "median setup SS", "worst hold FF", "median hold FF", "worst hold TT",
              "worst setup TT", "hold cells (distinct)", "worst room", "worst room TT", f"worst setup SS at {fabric}",
              f"worst room at {fabric}", f"worst room TT at {fabric}", "ends under the aim"]
    if baseline is not None:
        header += ["ends before", "worst setup before", "worst hold before", "hold cells before", "worst room before"]
    body = []
    for name in CLASSES:
        members = by_class.get(name, [])
        if not members and (baseline is None or not baseline.get(name)):
            continue
        line = [name, len(members)]
        if members:
            setups = [row["setup_ss_ps"] for row in members]
            holds = [row["hold_ff_ps"] for row in members]
            distinct = {cell for row in members if row["hold_instances"] != "-" for cell in row["hold_instances"].split(",")}
            under = [row for row in members if row["setup_ss_ps"] < AIM_SETUP_PS or row["hold_ff_ps"] < AIM_HOLD_PS
                     or row["hold_tt_ps"] < AIM_HOLD_PS]
            line += [fmt(min(setups)), fmt(statistics.median(setups)), fmt(min(holds)), fmt(statistics.median(holds)),
                     fmt(min(row["hold_tt_ps"] for row in members)), fmt(min(row["setup_tt_ps"] for row in members)),
                     f"{sum(row['hold_cells'] for row in members)} ({len(distinct)})",
                     fmt(min(row["room_ps"] for row in members)), fmt(min(row["room_tt_ps"] for row in members)),
                     fmt(min(row["setup_ss_fabric_ps"] for row in members)),
                     fmt(min(row["room_fabric_ps"] for row in members)),
                     fmt(min(row["room_tt_fabric_ps"] for row in members)), len(under)]
        else:
            line += ["-"] * 13
        if baseline is not None:
            before = baseline.get(name, [])
            if before:
                line += [len(before), fmt(min(row["setup_ss_ps"] for row in before)),
                         fmt(min(row["hold_ff_ps"] for row in before)),
                         int(sum(row["hold_cells"] for row in before)), fmt(min(row["room_ps"] for row in before))]
            else:
                line += [0, "-", "-", "-", "-"]
        body.append(line)
    out += ["## Ends by class", ""]
    if baseline is not None:
        out += [f"The before columns come from {args.baseline}.", ""]
    out += markdown_table(header, body)

    body = []
    for name in CLASSES:
        members = by_class.get(name, [])
        if not members:
            continue
        line = [name]
        for column in ("clock_ss_core_ps", "clock_ff_core_ps", "clock_ss_port_ps", "clock_ff_port_ps"):
            low, mean, high = stats([row[column] for row in members])
            line.append(f"{low:+.1f} / {mean:+.1f} / {high:+.1f}")
        for corner in ("ss", "ff"):
            wire = sum(row[f"wire_{corner}_ps"] for row in members)
            cell = sum(row[f"cell_{corner}_ps"] for row in members)
            line.append(f"{100 * wire / (wire + cell):.0f} / {100 * cell / (wire + cell):.0f}")
        body.append(line)
    out += ["## Capture clock and data path by class", ""]
    out += [f"Clock arrivals are midway between early and late at the capturing register's clock pin, less "
            f"the mean over the top's core_clk flops (SS {core['SS']:.1f} over "
            f"{int(ss.clocks['core_clk_registers']['registers'])}, FF {core['FF']:.1f}) or over the AXI4 port "
            f"registers (SS {port['SS']:.1f} over {int(ss.clocks['axi4_port_registers']['registers'])}, "
            f"FF {port['FF']:.1f}), given as min / mean / max. The port budgets count from "
            f"{ss.clocks['reference']['group'].split(' ', 1)[1]} at SS "
            f"({ss.clocks['reference']['mean_ps'] - core['SS']:+.1f} from the flops' mean), from "
            f"{ff.clocks['reference']['group'].split(' ', 1)[1]} at FF "
            f"({ff.clocks['reference']['mean_ps'] - core['FF']:+.1f}) and from "
            f"{tt.clocks['reference']['group'].split(' ', 1)[1]} at TT. Wire and cell shares are of the data "
            f"path from the port to the end pin, on the setup path at SS and the hold path at FF.", ""]
    out += markdown_table(["class", "clock SS - flops", "clock FF - flops", "clock SS - port registers",
                           "clock FF - port registers", "wire / cell % SS", "wire / cell % FF"], body)

    others = by_class.get("other", [])
    if others:
        out += ["## Ends of no class", ""]
        out += markdown_table(["end", "hold start", "capture", "setup SS", "hold FF", "hold TT"],
                              [[row["end"], row["hold_start"], row["capture_master"], fmt(row["setup_ss_ps"]),
                                fmt(row["hold_ff_ps"]), fmt(row["hold_tt_ps"])] for row in others])

    worst = sorted(rows, key=lambda row: min(row["room_ps"], row["room_tt_ps"]))[:15]
    out += ["## Ends with the least room", ""]
    out += markdown_table(["end", "class", "setup SS", "hold FF", "hold TT", "hold cells", "r", "r TT", "r from",
                           "room", "room TT", f"room at {fabric}", f"room TT at {fabric}"],
                          [[row["end"], row["class"], fmt(row["setup_ss_ps"]), fmt(row["hold_ff_ps"]),
                            fmt(row["hold_tt_ps"]), row["hold_masters"], f"{row['r']:.2f}", f"{row['r_tt']:.2f}",
                            row["r_from"], fmt(row["room_ps"]), fmt(row["room_tt_ps"]), fmt(row["room_fabric_ps"]),
                            fmt(row["room_tt_fabric_ps"])] for row in worst])

    by_output_class = collections.defaultdict(list)
    for row in output_rows:
        by_output_class[row["class"]].append(row)
    body = []
    for name in OUTPUT_CLASSES:
        members = by_output_class.get(name, [])
        if not members:
            continue
        timed = [row for row in members if row["setup_ss_ps"] != "-"]
        if timed:
            body.append([name, len(members), len(members) - len(timed),
                         ", ".join(f"{value:.1f}" for value in sorted({row["output_delay_ps"] for row in timed})),
                         fmt(min(row["setup_ss_ps"] for row in timed)),
                         fmt(min(row["setup_ss_fabric_ps"] for row in timed)),
                         fmt(min(row["setup_tt_ps"] for row in timed)), fmt(min(row["hold_ff_ps"] for row in timed)),
                         fmt(min(row["hold_tt_ps"] for row in timed))])
        else:
            body.append([name, len(members), len(members)] + ["-"] * 6)
    out += ["## AXI4 outputs by class", ""]
    out += ["Every AXI4 output is timed at each corner, its worst setup path and its worst hold path. Outputs held "
            "constant have no path and are counted apart. The table of outputs is axi_room_outputs.tsv.", ""]
    out += markdown_table(["class", "ports", "constant", "output delay", "worst setup SS", f"worst setup SS at {fabric}",
                           "worst setup TT", "worst hold FF", "worst hold TT"], body)

    for corner, master_ratios, fixed in (("FF", ff_master_ratios, ff_fixed), ("TT", tt_master_ratios, tt_fixed)):
        body = []
        for master in table_masters:
            measured = master_ratios.get(master, [])
            fixed_r, extrapolated = fixed.get(master, (None, False))
            body.append([master, fmt(fixed_r, 2) + (" (below the load index)" if extrapolated else ""),
                         len(measured), fmt(statistics.median(measured) if measured else None, 2),
                         fmt(min(measured) if measured else None, 2), fmt(max(measured) if measured else None, 2),
                         "yes" if master in hold_masters_seen else "no"])
        out += [f"## SS over {corner} delay of the delay cells and buffers (r{'' if corner == 'FF' else ' TT'})", ""]
        if corner == "FF":
            out += [f"The fixed column is the mean of the rise and fall delay from A to Y in the kit's Liberty at "
                    f"{FIXED_SLEW_PS:.0f} ps input slew and {FIXED_LOAD_FF:.0f} fF load, extrapolated where the "
                    f"load lies below the table. The measured columns take each instance on the paths above, with "
                    f"the same arc and edges timed in both sessions, and give the median, least and most of the "
                    f"instances' ratios. The room uses the measured median, or the fixed value where no instance was "
                    f"measured, weighted by each hold cell's delay on the path. A hold path without hold cells uses "
                    f"its own cells' SS delay over their delay at the hold corner. Both ratios are of derated delays "
                    f"on the same side, so the derates cancel. A repair that adds d ps at FF gains 0.95 d of hold "
                    f"slack and costs 1.05 r d of setup slack, so where hold is negative the room overstates what "
                    f"is left by 0.105 r times the hold shortfall. The TT table below is read the same way.", ""]
        out += markdown_table(["master", f"r at {FIXED_SLEW_PS:.0f} ps, {FIXED_LOAD_FF:.0f} fF", "instances measured",
                               "median r", "least", "most", "hold cell on a hold path"], body)
    if unmatched_arcs:
        out += [f"{unmatched_arcs} cell arcs of hold paths at FF without hold cells have no twin at SS and stay out "
                f"of their path's r.", ""]

    text = "\n".join(out)
    with open(os.path.join(args.out, "axi_room.md"), "w") as handle:
        handle.write(text + "\n")

    ready = ["# Ready inputs, path by path", "",
             f"Generated by scripts/axi_room/axi_room.py from the sessions in {args.ss}, {args.ff} and {args.tt}. "
             f"For every end of the ready classes: the setup path at SS and the hold paths at FF and TT. Delays and "
             f"arrivals are in ps and derated; a wire step is the net from the driver to the pin.", ""]
    for name in READY_CLASSES:
        for row in by_class.get(name, []):
            ready += [f"## {row['end']} ({name})", ""]
            ready += ready_path_lines("Setup at SS", ss, "max", row["end"], delays)
            ready += ready_path_lines("Hold at FF", ff, "min", row["end"], delays)
            ready += ready_path_lines("Hold at TT", tt, "min", row["end"], delays)
    with open(os.path.join(args.out, "ready_paths.md"), "w") as handle:
        handle.write("\n".join(ready) + "\n")

    print(text)
    print(f"axi_room: {len(rows)} ends written to {os.path.join(args.out, 'axi_room_ends.tsv')}, "
          f"{len(output_rows)} outputs to {os.path.join(args.out, 'axi_room_outputs.tsv')}")


if __name__ == "__main__":
    main()
