import argparse
import pathlib
import re


def main():
    parser = argparse.ArgumentParser(description="Bad inputs for final_checks.tcl, made from the real final DEFs.")
    parser.add_argument("--slice-def", type=pathlib.Path, required=True)
    parser.add_argument("--top-def", type=pathlib.Path, required=True)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # every logic cell of the slice swapped to its SLVT twin, which has the same footprint
    lines = args.slice_def.read_text().splitlines(keepends=True)
    inside = False
    swapped = 0
    for number, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and not re.search(r"TAPCELL|FILLER|DECAP", line):
            line, count = re.subn(r"_ASAP7_75t_[RL]\b", "_ASAP7_75t_SL", line)
            lines[number] = line
            swapped += count
    (args.out / "lzd_slice_slvt.def").write_text("".join(lines))

    # slice 1 moved 0.5 um east, which widens the channel between slices 0 and 1
    text = args.top_def.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    pattern = re.compile(r"(- g_slice\\?\[1\\?\]\.u_slice lzd_slice\s+\+ (?:FIXED|PLACED|FIRM) \( )(-?\d+) (-?\d+)( \))")
    text, moved = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + units // 2} {m.group(3)}{m.group(4)}", text)
    if not moved:
        raise SystemExit(f"no g_slice[1].u_slice component in {args.top_def}")
    (args.out / "lzd_top_wide.def").write_text(text)
    print(f"{args.out}: {swapped} cells swapped to SLVT in lzd_slice_slvt.def, slice 1 moved in lzd_top_wide.def")


if __name__ == "__main__":
    main()
