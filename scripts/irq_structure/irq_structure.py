import argparse
import fnmatch
import pathlib
import re
import sys

from netlist_graph import Graph, Netlist, ReadError, read_liberty

SHOWN = 12


def natural(names):
    return sorted(names, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])


class Tracer:
    def __init__(self, graph, launch, capture):
        self.graph = graph
        self.launch = launch
        self.capture = capture
        self.domains = {}
        self.data = {}
        self.problems = []

    def clock_port(self, name, clock_pins):
        """The clock port behind a register's clock pin, through buffers, inverters,
        clock gates and logic that the constants reduce to one input."""
        if name in self.domains:
            return self.domains[name]
        _, pins = self.graph.pins[name]
        ports = set()
        for clock_pin in clock_pins:
            net = pins.get(clock_pin)
            port = None
            for _ in range(200):
                if net is None:
                    break
                source = self.graph.source(net)
                if source[0] == "port":
                    port = source[1]
                    break
                if source[0] != "pin":
                    break
                role = self.graph.role(source[1], source[2])
                if role[0] == "gate" or (role[0] == "comb" and len(role[1]) == 1):
                    net = self.graph.pins[source[1]][1].get(role[1][0])
                else:
                    break
            ports.add(port)
        domain = ports.pop() if len(ports) == 1 else None
        self.domains[name] = domain
        return domain

    def cone(self, nets):
        """Registers, ports and faults that reach the nets through combinational logic."""
        registers = set()
        ports = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.graph.source(net)
            if source[0] == "const":
                continue
            if source[0] == "port":
                ports.add(source[1])
                continue
            if source[0] == "open":
                self.problems.append(f"undriven net {net}")
                continue
            _, name, pin = source
            role = self.graph.role(name, pin)
            if role[0] == "comb":
                pins = self.graph.pins[name][1]
                stack.extend(pins[item] for item in role[1] if item in pins)
            elif role[0] == "register":
                registers.add(name)
            elif role[0] == "gate":
                self.problems.append(f"clock gate output {name}/{pin} reached as data")
            else:
                self.problems.append(role[1])
        return registers, ports

    def data_nets(self, name):
        if name not in self.data:
            self.data[name] = self.find_data_nets(name)
        return self.data[name]

    def find_data_nets(self, name):
        cell, pins = self.graph.pins[name]
        nets = []
        clocks = set()
        for pin in cell.outputs():
            if pin.name not in pins:
                continue
            role = self.graph.role(name, pin.name)
            if role[0] == "register":
                clocks.update(role[1])
                nets.extend(pins[item] for item in role[2] if item in pins)
        return nets, sorted(clocks)

    def trace(self, output):
        """From the output port back through logic and capture-domain registers (their
        data pins) to launch-domain registers."""
        net = self.graph.net(output)
        registers, ports = self.cone([net])
        direct = set()
        captured = {}
        first_stages = {}
        pending = []
        all_ports = set(ports)
        for register in registers:
            pending.append((register, None))
        while pending:
            register, sink = pending.pop()
            _, clocks = self.data_nets(register)
            domain = self.clock_port(register, clocks)
            if domain == self.launch:
                if sink is None:
                    direct.add(register)
                else:
                    first_stages.setdefault(sink, set()).add(register)
            elif domain == self.capture:
                if register in captured:
                    continue
                nets, _ = self.data_nets(register)
                sources, ports = self.cone(nets)
                captured[register] = sources
                all_ports |= ports
                pending.extend((source, register) for source in sources)
            else:
                self.problems.append(f"register {register} on no single clock port ({domain})")
        return captured, first_stages, direct, all_ports


def main():
    parser = argparse.ArgumentParser(description="Every path from a launch-clock register into an output passes one synchronizer.")
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--liberty", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--output", default="irq")
    parser.add_argument("--launch", default="cfg_clk")
    parser.add_argument("--capture", default="core_clk")
    parser.add_argument("--constant", action="append", default=[], help="PORT=0 or PORT=1, held in functional mode")
    parser.add_argument("--expect", help="name pattern of the one first stage")
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()

    lines = []

    def say(text, shown=True):
        lines.append(text)
        if shown:
            print(text)

    def listing(items):
        for number, item in enumerate(items):
            say(f"  {item}", number < SHOWN)
        if len(items) > SHOWN:
            print(f"  ... {len(items) - SHOWN} more{' in ' + str(args.out) if args.out else ''}")

    def finish(failed):
        say(f"irq_structure: {'FAIL' if failed else 'PASS'}")
        if args.out:
            args.out.parent.mkdir(parents=True, exist_ok=True)
            args.out.write_text("\n".join(lines) + "\n")
        return 1 if failed else 0

    say(f"irq_structure: {args.netlist}, {args.output} from {args.launch} registers through {args.capture} registers")
    constants = {}
    for item in args.constant:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            say(f"FAIL unreadable constant '{item}'")
            return finish(True)
        constants[port] = value == "1"
    try:
        netlist = Netlist(args.netlist)
        wanted = {cell for cell, _ in netlist.instances.values()}
        cells = read_liberty(args.liberty, wanted)
        graph = Graph(netlist, cells, constants)
    except (ReadError, OSError, ValueError) as error:
        say(f"FAIL the netlist can't be read: {error}")
        return finish(True)
    if netlist.directions.get(args.output) != "output":
        say(f"FAIL no output port {args.output} in {args.netlist}")
        return finish(True)
    say(f"read: module {netlist.name}, {len(graph.pins)} cells with a Liberty view, "
        f"{len(netlist.instances) - len(graph.pins)} without pins or view, {len(graph.constants)} constant nets "
        f"({', '.join(args.constant) or 'no ports held'})")

    tracer = Tracer(graph, args.launch, args.capture)
    try:
        captured, first_stages, direct, ports = tracer.trace(args.output)
    except ReadError as error:
        say(f"FAIL the netlist can't be traced: {error}")
        return finish(True)

    starts = {}
    for stage, sources in first_stages.items():
        for source in sources:
            starts.setdefault(source, set()).add(stage)
    readers = {stage: natural(reader for reader, sources in captured.items() if stage in sources) for stage in first_stages}
    say(f"{args.capture} registers on the way to {args.output}: {len(captured)}")
    say(f"ports in the cone (not judged): {len(ports)}{' (' + ', '.join(natural(ports)[:8]) + (', ...' if len(ports) > 8 else '') + ')' if ports else ''}")
    say(f"first stages (a {args.capture} register whose data reads a {args.launch} register): {len(first_stages)}")
    listing([f"{stage}: from {len(first_stages[stage])} {args.launch} registers, read by "
             f"{', '.join(readers[stage][:3]) or 'no register'}{', ...' if len(readers[stage]) > 3 else ''}"
             for stage in natural(first_stages)])
    say(f"{args.launch} start registers: {len(starts) + len(direct)}")
    listing([f"{start} -> {', '.join(natural(starts[start]))}" for start in natural(starts)] +
            [f"{start} -> {args.output} with no {args.capture} register between" for start in natural(direct)])

    failed = False
    if tracer.problems:
        failed = True
        unique = sorted(set(tracer.problems))
        say(f"FAIL undecided: {len(unique)} faults ({'; '.join(unique[:5])})")
    if direct:
        failed = True
        say(f"FAIL {len(direct)} {args.launch} registers reach {args.output} with no synchronizer")
    if not first_stages and not direct:
        failed = True
        say(f"FAIL no {args.launch} register reaches {args.output}")
    elif len(first_stages) > 1:
        failed = True
        groups = {}
        for stage in first_stages:
            groups.setdefault(re.sub(r"\[\d+\]", "", stage.split("$")[0]), []).append(stage)
        say(f"FAIL {len(first_stages)} first stages reach {args.output}, not one; by register: "
            + ", ".join(f"{group} ({len(groups[group])})" for group in natural(groups)))
    elif len(first_stages) == 1:
        stage = next(iter(first_stages))
        if args.expect and not fnmatch.fnmatchcase(stage, args.expect):
            failed = True
            say(f"FAIL the one first stage is {stage}, not {args.expect}")
        elif not failed:
            say(f"PASS every {args.launch} register reaches {args.output} through one first stage: {stage}")
    return finish(failed)


if __name__ == "__main__":
    sys.exit(main())
