"""Hold the top's DRC markers of the failing rules to the slices' memories.

The top's DRC runs on the slices' GDS as drawn, but takes only the top's own
memories as their LEF pins: the slices' memories have no layout there, so the
via pads that the slices put on their M4 supply pins stand alone and break
rules that they keep in the slice, whose own DRC takes its memories as LEF
pins. This check passes only if every marker of the rules that the top's
sign-off failed lies within the outline of a memory of one of the four slice
placements. It reads the top's and the slice's DEF, the memories' LEF, the
sign-off report (for the failing rules) and drc/violations.txt.

    python3 scripts/block_drc/memory_pads.py --report build/signoff/lzd_top/report.json \\
        --top-def build/lzd_top/final/lzd_top.def --slice-def build/lzd_slice/final/lzd_slice.def \\
        --slice-lef build/lzd_slice/abstract/lzd_slice.lef --lef-dir $PLATFORM_DIR/lef
"""

import argparse
import json
import pathlib
import re
import sys

TOLERANCE_UM = 0.005


def fail(message):
    print(f"memory_pads: FAIL {message}")
    sys.exit(1)


def read(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty input {path}")
    return path.read_text()


def def_units(text, path):
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"{path} has no UNITS line")
    return int(match.group(1))


def components(text, units, master_pattern):
    """(name, master, x, y, orientation) of placed components whose master matches"""
    found = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             text, re.M):
        name, master, x, y, orient = match.groups()
        if re.fullmatch(master_pattern, master):
            found.append((name, master, int(x) / units, int(y) / units, orient))
    return found


def lef_size(text, macro, path):
    match = re.search(rf"MACRO\s+{re.escape(macro)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"{path} gives no SIZE for {macro}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--violations", help="default: drc/violations.txt beside the report")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    report = json.loads(read(args.report))
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        fail(f"{args.report} has no drc check")
    rules = [item["name"].split("/", 1)[1] for item in drc.get("items", [])
             if item["name"].startswith("rule/") and item["status"] != "pass"]
    if not rules:
        print(f"memory_pads: the top's drc failed no rule ({drc.get('status')}); nothing to hold")
        sys.exit(0 if drc.get("status") == "pass" else 1)

    violations_path = args.violations or str(pathlib.Path(args.report).parent / "drc" / "violations.txt")
    markers = []
    for number, line in enumerate(read(violations_path).splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            fail(f"{violations_path}:{number}: unparsed line '{line}'")
        if fields[0] in rules:
            markers.append((fields[0], *map(float, fields[1:])))
    if not markers:
        fail(f"no marker of {', '.join(rules)} in {violations_path}")

    top_text = read(args.top_def)
    slice_text = read(args.slice_def)
    slice_width, slice_height = lef_size(read(args.slice_lef), "lzd_slice", args.slice_lef)
    placements = components(top_text, def_units(top_text, args.top_def), r"lzd_slice")
    memories = components(slice_text, def_units(slice_text, args.slice_def), r"fakeram\S*")
    if len(placements) != 4:
        fail(f"{len(placements)} slice placements in {args.top_def}, not 4")
    if not memories:
        fail(f"no memory in {args.slice_def}")
    sizes = {}
    for master in {memory[1] for memory in memories}:
        path = pathlib.Path(args.lef_dir) / f"{master}.lef"
        sizes[master] = lef_size(read(path), master, path)

    outlines = []
    for slice_name, _, slice_x, slice_y, slice_orient in placements:
        if slice_orient not in ("N", "FN"):
            fail(f"{slice_name} stands {slice_orient}, which this check does not map")
        for memory_name, master, x, y, orient in memories:
            if orient in ("E", "W", "FE", "FW"):
                fail(f"{memory_name} stands {orient}, which this check does not map")
            width, height = sizes[master]
            left = x if slice_orient == "N" else slice_width - x - width
            outlines.append((f"{slice_name}/{memory_name}", slice_x + left, slice_y + y,
                             slice_x + left + width, slice_y + y + height))

    outside = []
    for rule, x0, y0, x1, y1 in markers:
        inside = any(left - TOLERANCE_UM <= min(x0, x1) and max(x0, x1) <= right + TOLERANCE_UM and
                     bottom - TOLERANCE_UM <= min(y0, y1) and max(y0, y1) <= top + TOLERANCE_UM
                     for _, left, bottom, right, top in outlines)
        if not inside:
            outside.append(f"{rule} at ({x0:.3f}, {y0:.3f})")
    print(f"memory_pads: {len(markers)} markers of {', '.join(rules)}; {len(markers) - len(outside)} within "
          f"the {len(outlines)} memory outlines of the four slices, {len(outside)} outside")
    if outside:
        fail(f"{len(outside)} markers outside the slices' memories: {', '.join(outside[:5])}")
    print("memory_pads: PASS")


if __name__ == "__main__":
    main()
