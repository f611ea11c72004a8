#!/usr/bin/env python3
"""Copy a session's paths.tsv with the worst slack of one side moved, as a bad input for the self-test.

    moved_slack.py PATHS SIDE PS OUT
"""
import sys


def main():
    source, side, step, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    with open(source) as handle:
        lines = handle.read().splitlines()
    rows = [line.split("\t") for line in lines[1:]]
    candidates = [(float(row[3]), index) for index, row in enumerate(rows) if row[0] == side]
    if not candidates:
        sys.exit(f"moved_slack: no {side} path in {source}")
    worst = min(candidates)[1]
    rows[worst][3] = f"{float(rows[worst][3]) + step:.3f}"
    with open(target, "w") as handle:
        handle.write("\n".join([lines[0]] + ["\t".join(row) for row in rows]) + "\n")
    print(f"moved_slack: {rows[worst][1]} ({side}) moved by {step:+.3f} ps")


if __name__ == "__main__":
    main()
