import argparse
import pathlib
import sys


def read_name_map(lines):
    names = {}
    inside = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            inside = True
        elif inside and line.startswith(("*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS")):
            break
        elif inside and line.startswith("*") and len(line.split()) == 2:
            code, name = line.split()
            names[name.replace("\\", "")] = code
    return names


def scale_block(block, factor):
    scaled = []
    section = None
    count = 0
    for line in block:
        words = line.split()
        if line.startswith("*"):
            section = words[0]
        elif section == "*RES" and len(words) == 4:
            words[3] = f"{float(words[3]) * factor:g}"
            line = " ".join(words) + "\n"
            count += 1
        scaled.append(line)
    return scaled, count


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF file with the resistance of one net scaled, as a bad input.")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--net", help="net name")
    target.add_argument("--pin", help="INSTANCE:PIN on the net")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    args = parser.parse_args()

    lines = args.source.read_text().splitlines(keepends=True)
    names = read_name_map(lines)
    if args.net:
        wanted_net = names.get(args.net, args.net)
        wanted_pin = None
    else:
        instance, _, pin = args.pin.rpartition(":")
        wanted_net = None
        wanted_pin = f"{names.get(instance, instance)}:{pin}"

    output = []
    block = []
    scaled = 0
    for line in lines:
        if line.startswith("*D_NET"):
            block = [line]
            continue
        if not block:
            output.append(line)
            continue
        block.append(line)
        if line.startswith("*END"):
            net = block[0].split()[1]
            pins = {line.split()[1] for line in block if line.startswith(("*I ", "*P ")) and len(line.split()) > 1}
            if net == wanted_net or wanted_pin in pins:
                block, count = scale_block(block, args.factor)
                scaled += count
            output += block
            block = []
    if block:
        sys.exit(f"{args.source}: the last net has no *END")
    if not scaled:
        sys.exit(f"{args.source}: no resistance of {args.net or args.pin} found")
    args.target.parent.mkdir(parents=True, exist_ok=True)
    args.target.write_text("".join(output))
    print(f"{args.target}: {scaled} resistances of {args.net or args.pin} scaled by {args.factor:g}")


if __name__ == "__main__":
    main()
