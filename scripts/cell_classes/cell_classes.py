#!/usr/bin/env python3
"""Counts of a level's placed cells by class over its layout stages.

Reads the tables that cell_classes.tcl writes for each stage, in flow order, and
prints the cells and cell area of each class per stage, the hold cells by the kind
of end that they protect, the scan hops by clock-gating branch and skew, and the
other repair cells by their reason and by the stage that added them.

    cell_classes.py --stage place=P.tsv --stage cts=C.tsv ... [--out report.txt]

A missing, empty or malformed table stops the run with exit status 1.
"""
import argparse
import collections
import sys

COLUMNS = ["name", "master", "area", "class", "kind", "start", "end", "slack_ff", "skew_ff",
           "launch_gate", "capture_gate", "fanout", "hpwl", "load_ff", "slack_ss"]
CLASSES = ["logic", "clock_tree", "hold", "other_repair", "spare"]
HOLD_KINDS = ["scan_hop", "memory_input", "slice_port", "axi4_port", "register_port", "scan_port",
              "reset_port", "link", "register_to_register", "untimed"]


def fail(text):
    print(f"cell_classes: ERROR {text}")
    sys.exit(1)


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path} has no header of the expected columns")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number} has {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if row["class"] not in CLASSES:
            fail(f"{path}:{number} has an unknown class {row['class']}")
        try:
            row["area"] = float(row["area"])
        except ValueError:
            fail(f"{path}:{number} has no area")
        rows[row["name"]] = row
    if not rows:
        fail(f"{path} holds no cells")
    return rows


def repair_reason(row, origin):
    """The reason for an other repair cell, from its name and the stage that added it."""
    name = row["name"]
    if name.startswith("load_slew"):
        return "slew" if origin == "place" else "slew, or sharper edges at the slices"
    for prefix, reason in (("input", "port buffer"), ("output", "port buffer"),
                           ("max_cap", "capacitance"), ("max_length", "long wire"), ("wire", "long wire"),
                           ("split", "setup"), ("clone", "setup"), ("eco_", "edit")):
        if name.startswith(prefix):
            return reason
    if name.startswith("rebuffer"):
        # placement repairs only limits; setup repair runs from the tree on
        return "slew or capacitance" if origin == "place" else "setup or limits after the tree"
    return "other"


def spread_band(row):
    """The spread of the net that a repair cell drives, in bands."""
    try:
        hpwl = float(row["hpwl"])
    except ValueError:
        return "-"
    for limit, band in ((25.0, "under 25 um"), (100.0, "25 to 100 um")):
        if hpwl < limit:
            return band
    return "100 um or more"


def table(title, header, rows):
    lines = [title, "", "| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stage", action="append", required=True, help="NAME=TABLE, in flow order")
    parser.add_argument("--out", help="report file, else standard output only")
    args = parser.parse_args()
    stages = []
    for item in args.stage:
        if "=" not in item:
            fail(f"--stage {item} is not NAME=TABLE")
        name, path = item.split("=", 1)
        stages.append((name, read_table(path)))

    origin = {}
    for name, rows in stages:
        for cell in rows:
            origin.setdefault(cell, name)

    out = []
    header = ["stage"] + [f"{c} cells" for c in CLASSES] + [f"{c} um2" for c in CLASSES]
    body = []
    for name, rows in stages:
        count = collections.Counter(r["class"] for r in rows.values())
        area = collections.defaultdict(float)
        for r in rows.values():
            area[r["class"]] += r["area"]
        body.append([name] + [count[c] for c in CLASSES] + [f"{area[c]:.1f}" for c in CLASSES])
    out += table("## Placed cells and cell area by class", header, body)

    body = []
    for name, rows in stages:
        count = collections.Counter(r["kind"] for r in rows.values() if r["class"] == "hold")
        unknown = set(count) - set(HOLD_KINDS)
        if unknown:
            fail(f"stage {name} has hold cells of unknown kind {sorted(unknown)}")
        added = collections.Counter(r["kind"] for c, r in rows.items() if r["class"] == "hold" and origin[c] == name)
        body.append([name] + [f"{count[k]} ({added[k]} new)" for k in HOLD_KINDS] + [sum(count.values())])
    out += table("## Hold cells by the kind of end of their worst hold path at FF (new: added at this stage)",
                 ["stage"] + HOLD_KINDS + ["total"], body)

    body = []
    for name, rows in stages:
        hops = [r for r in rows.values() if r["class"] == "hold" and r["kind"] == "scan_hop"]
        relation = collections.Counter()
        for r in hops:
            same = "same branch" if r["launch_gate"] == r["capture_gate"] else "across branches"
            gated = "/".join("free" if g == "none" else "gated" for g in (r["launch_gate"], r["capture_gate"]))
            relation[f"{same} {gated}"] += 1
        ends = len({r["end"] for r in hops})
        skews = sorted(float(r["skew_ff"]) for r in hops)
        spread = f"{skews[0]:+.1f} / {skews[len(skews) // 2]:+.1f} / {skews[-1]:+.1f}" if skews else "-"
        body.append([name, len(hops), ends, "; ".join(f"{k} {v}" for k, v in sorted(relation.items())) or "-", spread])
    out += table("## Scan hops with hold cells: branches of launch and capture, skew at FF (capture less launch, ps)",
                 ["stage", "cells", "ends", "clock-gating branches (launch/capture)", "skew least / median / most"], body)

    body = []
    for name, rows in stages:
        reasons = collections.Counter()
        for cell, r in rows.items():
            if r["class"] == "other_repair":
                reasons[(repair_reason(r, origin[cell]), origin[cell])] += 1
        for (reason, born), count in sorted(reasons.items()):
            body.append([name, reason, born, count])
    out += table("## Other repair cells by reason and by the stage that added them", ["stage", "reason", "added at", "cells"], body)

    name, rows = stages[-1]
    bands = ["under 25 um", "25 to 100 um", "100 um or more", "-"]
    spread = collections.defaultdict(collections.Counter)
    for cell, r in rows.items():
        if r["class"] == "other_repair":
            spread[(repair_reason(r, origin[cell]), origin[cell])][spread_band(r)] += 1
    body = [[reason, born] + [spread[(reason, born)][b] for b in bands] for reason, born in sorted(spread)]
    out += table(f"## Other repair cells at {name} by the spread of the net that each drives (half perimeter)",
                 ["reason", "added at"] + bands, body)

    body = []
    for name, rows in stages:
        slack = collections.defaultdict(list)
        for r in rows.values():
            if r["class"] == "hold" and r["kind"] != "untimed":
                values = [float(r["slack_ff"])] + ([float(r["slack_ss"])] if r["slack_ss"] != "-" else [])
                slack[r["kind"]].append(min(values))
        for kind in HOLD_KINDS:
            if slack[kind]:
                values = sorted(slack[kind])
                body.append([name, kind, len(values), f"{values[0]:.1f}", f"{values[len(values) // 2]:.1f}",
                             sum(1 for v in values if v >= 20.0)])
    out += table("## Hold slack through each hold cell, worst of FF and SS (ps)",
                 ["stage", "kind", "cells", "least", "median", "cells at 20 ps or more"], body)

    text = "\n".join(out)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    main()
