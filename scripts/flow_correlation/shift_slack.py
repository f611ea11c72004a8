#!/usr/bin/env python3
"""Copy sign-off's slack list with the worst slack of one side moved, as a bad input."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--side", choices=("max", "min"), required=True)
    parser.add_argument("--shift", type=float, required=True, help="ps added to the slack")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().split("\n")
    worst = None
    for number, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) == 7 and fields[0] == "slack" and fields[1] == args.side:
            if worst is None or float(fields[4]) < float(lines[worst].split("\t")[4]):
                worst = number
    if worst is None:
        sys.exit(f"{args.source}: no {args.side} slack")

    # sign-off lists slack in ns
    fields = lines[worst].split("\t")
    before = float(fields[4])
    fields[4] = f"{before + args.shift / 1000.0:.6f}"
    lines[worst] = "\t".join(fields)
    with open(args.target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{args.target}: {args.side} slack at {fields[5]} moved from {before * 1000.0:.2f} to "
          f"{float(fields[4]) * 1000.0:.2f} ps")


if __name__ == "__main__":
    main()
