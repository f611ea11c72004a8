import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    lines = args.netlist.read_text().splitlines(keepends=True)
    instance = re.compile(r"^\s*\S+\s+\\?" + re.escape(args.instance) + r"\s*\(")
    connection = re.compile(r"\." + re.escape(args.pin) + r"\([^()]*\)")
    inside = False
    for number, line in enumerate(lines):
        if not inside and instance.match(line):
            inside = True
        if inside:
            opened, count = connection.subn(f".{args.pin}()", line)
            if count:
                lines[number] = opened
                args.out.write_text("".join(lines))
                return 0
            if line.rstrip().endswith(");"):
                break
    print(f"open_port: no pin {args.pin} on {args.instance} in {args.netlist}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
