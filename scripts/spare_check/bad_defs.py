import argparse
import pathlib
import re

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Def:
    """A DEF as its lines, with its components and the line span of each net."""

    def __init__(self, path):
        self.lines = path.read_text().splitlines(keepends=True)
        self.scan()
        if not self.masters or not self.nets:
            raise SystemExit(f"{path}: no components or no nets")

    def scan(self):
        self.masters = {}
        self.nets = {}
        section = None
        start = None
        for number, line in enumerate(self.lines):
            if line.startswith("COMPONENTS "):
                section = "components"
                self.components_header = number
            elif line.startswith("NETS "):
                section = "nets"
                self.nets_header = number
            elif line.startswith("END "):
                if line.startswith("END NETS"):
                    self.nets_end = number
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    self.masters[match.group(1)] = match.group(2)
            elif section == "nets":
                if start is None and re.match(r"\s*- ", line):
                    start = number
                if start is not None and line.rstrip().endswith(";"):
                    self.nets[self.lines[start].split()[1]] = (start, number)
                    start = None

    def connections(self, net):
        start, end = self.nets[net]
        text = "".join(self.lines[start:end + 1])
        return CONNECTION.findall(text.split(" + ")[0])

    def net_of(self, inst, pin):
        for name in self.nets:
            if (inst, pin) in self.connections(name):
                return name
        raise SystemExit(f"no net holds {inst}/{pin}")

    def disconnect(self, net, inst, pin):
        start, end = self.nets[net]
        pattern = re.compile(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)\s?")
        for number in range(start, end + 1):
            line, count = pattern.subn("", self.lines[number], count=1)
            if count:
                self.lines[number] = line
                return
        raise SystemExit(f"{net} does not hold {inst}/{pin}")

    def connect(self, net, inst, pin):
        start, _ = self.nets[net]
        head = self.lines[start]
        position = head.index(net) + len(net)
        self.lines[start] = f"{head[:position]} ( {inst} {pin} ){head[position:]}"

    def add_net(self, net, pins):
        connections = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
        self.lines.insert(self.nets_end, f"    - {net} {connections} + USE SIGNAL ;\n")
        count = int(self.lines[self.nets_header].split()[1])
        self.lines[self.nets_header] = f"NETS {count + 1} ;\n"
        self.nets[net] = (self.nets_end, self.nets_end)
        self.nets_end += 1

    def remove_component(self, inst):
        pattern = re.compile(r"\s*- " + re.escape(inst) + r" ")
        for number, line in enumerate(self.lines):
            if pattern.match(line):
                del self.lines[number]
                break
        else:
            raise SystemExit(f"no component {inst}")
        count = int(self.lines[self.components_header].split()[1])
        self.lines[self.components_header] = f"COMPONENTS {count - 1} ;\n"
        self.scan()

    def write(self, path):
        path.write_text("".join(self.lines))


def plain_load(design, exclude):
    """An input pin A of a functional inverter or buffer, with its net."""
    for net in design.nets:
        for inst, pin in design.connections(net):
            if inst == "PIN" or inst.startswith("spare_") or inst in exclude or pin != "A":
                continue
            if re.match(r"(INV|BUF)x", design.masters.get(inst, "")):
                return net, inst, pin
    raise SystemExit("no functional inverter or buffer input to move")


def gated_clock(design):
    """The net that a clock gate's output drives."""
    for inst, master in design.masters.items():
        if master.startswith("ICG"):
            for net in design.nets:
                if (inst, "GCLK") in design.connections(net):
                    return net
    raise SystemExit("no clock gate with a net on GCLK")


def main():
    parser = argparse.ArgumentParser(description="Bad inputs for spare_check.tcl, each one fault in a copy of a good DEF.")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--prefix", required=True, help="file name prefix, such as the level")
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    good = Def(args.def_file)
    groups = sorted({m.group(1) for name in good.masters if (m := re.match(r"spare_g(\d\d)_", name))})
    if not groups:
        raise SystemExit(f"{args.def_file}: no spare cells to make bad")
    group = f"spare_g{groups[0]}"
    nand = f"{group}_nand0"
    flop = f"{group}_flop0"
    tie_net = f"{group}_tie_net"
    made = []

    # a logic spare's input moved off the tie net onto a functional net
    design = Def(args.def_file)
    other_net, _, _ = plain_load(design, set())
    design.disconnect(tie_net, nand, "A")
    design.connect(other_net, nand, "A")
    design.write(args.out / f"{args.prefix}_untied.def")
    made.append(f"untied: {nand}/A on {other_net}")

    # a logic spare's output driving a functional input, as a metal-only change would leave it
    design = Def(args.def_file)
    load_net, load_inst, load_pin = plain_load(design, set())
    design.disconnect(load_net, load_inst, load_pin)
    design.add_net(f"{nand}_loaded", [(nand, "Y"), (load_inst, load_pin)])
    design.write(args.out / f"{args.prefix}_loaded.def")
    (args.out / f"{args.prefix}_used.txt").write_text(f"{nand}\n")
    made.append(f"loaded: {nand}/Y drives {load_inst}/{load_pin}")

    # a functional input on a spare flop's scan output
    design = Def(args.def_file)
    scan_net = design.net_of(flop, "QN")
    load_net, load_inst, load_pin = plain_load(design, set())
    design.disconnect(load_net, load_inst, load_pin)
    design.connect(scan_net, load_inst, load_pin)
    design.write(args.out / f"{args.prefix}_qn_read.def")
    made.append(f"qn_read: {load_inst}/{load_pin} on {scan_net}")

    # a spare flop clocked behind a clock gate
    design = Def(args.def_file)
    clock_net = design.net_of(flop, "CLK")
    gated = gated_clock(design)
    design.disconnect(clock_net, flop, "CLK")
    design.connect(gated, flop, "CLK")
    design.write(args.out / f"{args.prefix}_gated.def")
    made.append(f"gated: {flop}/CLK on {gated}")

    # a group without its xor
    design = Def(args.def_file)
    xor = f"{group}_xor0"
    for net in list(design.nets):
        for inst, pin in design.connections(net):
            if inst == xor:
                design.disconnect(net, inst, pin)
    design.remove_component(xor)
    design.write(args.out / f"{args.prefix}_missing.def")
    made.append(f"missing: {xor} removed")

    # a spare taken out of the placement
    design = Def(args.def_file)
    inverter = f"{group}_inv0"
    pattern = re.compile(r"(\s*- " + re.escape(inverter) + r" \S+ .*?)\+ (?:PLACED|FIXED|FIRM) \( -?\d+ -?\d+ \) \S+")
    for number, line in enumerate(design.lines):
        line, count = pattern.subn(r"\1+ UNPLACED", line)
        if count:
            design.lines[number] = line
            break
    else:
        raise SystemExit(f"no placed component {inverter}")
    design.write(args.out / f"{args.prefix}_unplaced.def")
    made.append(f"unplaced: {inverter}")

    for line in made:
        print(f"{args.prefix} {line}")


if __name__ == "__main__":
    main()
