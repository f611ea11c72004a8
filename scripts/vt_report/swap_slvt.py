"""A copy of a netlist with the first cell of a path that has an SLVT twin swapped to it.

Prints the swapped instance's name."""

import argparse
import gzip
import pathlib
import re
import sys


def kit_cells(liberty_dir):
    names = set()
    for path in pathlib.Path(liberty_dir).glob("asap7sc7p5t_*_SLVT_*"):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as channel:
            names.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", channel.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--path", required=True, help="worst_hold_path.tsv of a hold session")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    slvt = kit_cells(args.liberty_dir)
    if not slvt:
        sys.exit(f"swap_slvt: no SLVT cells in {args.liberty_dir}")
    rows = [line.split("\t") for line in pathlib.Path(args.path).read_text().splitlines()[1:]]
    choice = None
    for instance, master, _ in rows:
        twin = re.sub(r"_ASAP7_75t_(R|L)$", "_ASAP7_75t_SL", master)
        if twin != master and twin in slvt:
            choice = (instance, master, twin)
            break
    if choice is None:
        sys.exit(f"swap_slvt: no cell of {args.path} has an SLVT twin")

    instance, master, twin = choice
    text = pathlib.Path(args.netlist).read_text()
    name = re.escape(instance if re.fullmatch(r"[A-Za-z_][\w$]*", instance) else "\\" + instance)
    text, count = re.subn(rf"^(\s*){re.escape(master)}(\s+{name}\s)", rf"\g<1>{twin}\g<2>", text, flags=re.M)
    if count != 1:
        sys.exit(f"swap_slvt: {instance} ({master}) found {count} times in {args.netlist}")
    pathlib.Path(args.out).write_text(text)
    print(instance)


if __name__ == "__main__":
    main()
