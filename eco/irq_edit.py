"""The interrupt fix as connections of the base top's spare cells.

Reads the base's routed netlist and DEF, finds the nets that the fix joins by their
function, picks the spare group nearest to them, and writes the edit list for the
metal-only stage together with the nets that the stage may route.
"""
import argparse
import gzip
import json
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}


def fail(text):
    print(f"irq_edit: ERROR {text}")
    sys.exit(1)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = {}
    drivers = {}
    loads = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if not cells:
        fail(f"{path} holds no cells")
    return cells, drivers, loads


def read_functions(paths, masters):
    """Output pin functions of the masters named, from Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in masters else None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and pin is not None:
                    functions[(cell, pin)] = match.group(1)
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


class Evaluator:
    """Truth tables of nets over a set of cut nets, as integers of 2^n bits."""

    def __init__(self, cells, drivers, functions, cuts):
        self.cells = cells
        self.drivers = drivers
        self.functions = functions
        self.size = 1 << len(cuts)
        self.mask = (1 << self.size) - 1
        self.tables = {}
        for index, net in enumerate(cuts):
            table = 0
            for row in range(self.size):
                if row >> index & 1:
                    table |= 1 << row
            self.tables[net] = table

    def table(self, net, depth=0):
        if net in self.tables:
            return self.tables[net]
        if depth > 24 or net not in self.drivers:
            return None
        name, pin = self.drivers[net]
        master, pins = self.cells[name]
        function = self.functions.get((master, pin))
        if function is None or master.startswith(("SDF", "DFF", "ICG", "TIE")):
            return None
        values = {}
        for input_pin, input_net in pins.items():
            if input_pin in OUTPUT_PINS:
                continue
            if input_pin in function:
                value = self.table(input_net, depth + 1)
                if value is None:
                    self.tables[net] = None
                    return None
                values[input_pin] = value
        result = eval(python_expression(function), {}, {"v": values}) & self.mask
        self.tables[net] = result
        return result


def flop(cells, pattern):
    found = [name for name in cells if re.fullmatch(pattern, name)]
    if len(found) != 1:
        fail(f"{len(found)} cells match {pattern}, not one")
    return found[0]


def read_places(path):
    places = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        name = match.group(1).replace("\\", "")
        places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        fail(f"{path} places no cells")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--bounds", required=True)
    parser.add_argument("--used", required=True, help="list of the spares that the fix takes")
    args = parser.parse_args()

    cells, drivers, loads = read_netlist(args.netlist)
    masters = {master for master, _ in cells.values()}
    functions = read_functions(args.liberty, masters)

    def pin_net(cell, pin):
        net = cells[cell][1].get(pin)
        if not net:
            fail(f"{cell} has no net on {pin}")
        return net

    # cfg side: the error term's register and what it reads
    pending = flop(cells, r"u_reg_file\.error_pending\$\S+")
    enable = flop(cells, r"u_reg_file\.irq_enable\$\S+")
    pending_d = pin_net(pending, "D")
    enable_n = pin_net(enable, "QN")
    gate, _ = drivers[pending_d]

    # the queue's empty flag on the cfg side, by its function over the pointers
    read_pointer = [flop(cells, rf"u_completion_queue_read\.read_pointer\[{i}\]\$\S+") for i in range(4)]
    write_held = [flop(cells, rf"u_completion_queue_read\.write_gray_held\[{i}\]\$\S+") for i in range(4)]
    alive = flop(cells, r"u_sync_core_alive\.stage2\$\S+")
    cuts = [pin_net(name, "QN") for name in read_pointer + write_held + [alive]]
    evaluator = Evaluator(cells, drivers, functions, cuts)
    empty = 0
    for row in range(evaluator.size):
        bits = [1 - (row >> index & 1) for index in range(len(cuts))]
        read = sum(bits[i] << i for i in range(4))
        gray = [bits[4 + i] for i in range(4)]
        binary = [0] * 4
        binary[3] = gray[3]
        for i in (2, 1, 0):
            binary[i] = binary[i + 1] ^ gray[i]
        write = sum(binary[i] << i for i in range(4))
        if not bits[8] or write == read:
            empty |= 1 << row
    frontier = set(cuts)
    seen = set()
    candidates = []
    for _ in range(12):
        following = set()
        for net in frontier:
            for cell, _ in loads.get(net, []):
                for pin, out in cells[cell][1].items():
                    if pin in OUTPUT_PINS and out not in seen:
                        seen.add(out)
                        following.add(out)
        for net in following:
            table = evaluator.table(net)
            if table == empty:
                candidates.append(net)
        frontier = following
    if not candidates:
        fail("no net of the base carries the completion queue's empty flag")
    empty_net = sorted(candidates)[0]

    # the cfg reset on the error term's gate, by its driver chain from the reset synchronizer
    reset_net = None
    for pin, net in cells[gate][1].items():
        if pin in OUTPUT_PINS:
            continue
        trace = net
        for _ in range(8):
            if trace not in drivers:
                break
            name, _ = drivers[trace]
            if name.startswith("u_cfg_reset_sync."):
                reset_net = net
                break
            inputs = [n for p, n in cells[name][1].items() if p not in OUTPUT_PINS]
            if len(inputs) != 1:
                break
            trace = inputs[0]
        if reset_net:
            break
    if reset_net is None:
        fail(f"no input of {gate} comes from the cfg reset synchronizer")
    # the reset is active high on that pin: with it set, the gate gives 0 whatever else
    cut_nets = [n for p, n in cells[gate][1].items() if p not in OUTPUT_PINS]
    gate_eval = Evaluator(cells, drivers, functions, cut_nets)
    reset_row_mask = gate_eval.tables[reset_net]
    if gate_eval.table(pending_d) & reset_row_mask:
        fail(f"{gate} does not give 0 with {reset_net} set")

    # core side: irq's gate and the input that carries the completion term
    irq = flop(cells, r"u_irq\.irq\$\S+")
    irq_d = pin_net(irq, "D")
    irq_gate, _ = drivers[irq_d]
    pending_core = pin_net(flop(cells, r"u_sync_error_pending\.stage2\$\S+"), "QN")
    enable_core = pin_net(flop(cells, r"u_sync_irq_enable\.stage2\$\S+"), "QN")

    def cone_holds(net, target, depth=0):
        if net == target:
            return True
        if depth > 12 or net not in drivers:
            return False
        name, _ = drivers[net]
        if cells[name][0].startswith(("SDF", "DFF")):
            return False
        return any(cone_holds(n, target, depth + 1) for p, n in cells[name][1].items() if p not in OUTPUT_PINS)

    term_pins = [p for p, n in cells[irq_gate][1].items() if p not in OUTPUT_PINS and cone_holds(n, enable_core)]
    pending_pins = [p for p, n in cells[irq_gate][1].items() if p not in OUTPUT_PINS and cone_holds(n, pending_core)]
    if len(term_pins) != 1 or len(pending_pins) != 1 or term_pins == pending_pins:
        fail(f"{irq_gate} has no single completion input and error input ({term_pins}, {pending_pins})")
    term_pin, pending_pin = term_pins[0], pending_pins[0]
    term_net = pin_net(irq_gate, term_pin)
    pending_core_net = pin_net(irq_gate, pending_pin)
    # the completion input joined to the error input must equal the completion input at 0
    inputs = [n for p, n in cells[irq_gate][1].items() if p not in OUTPUT_PINS]
    gate_eval = Evaluator(cells, drivers, functions, inputs)
    master = cells[irq_gate][0]
    function = functions[(master, drivers[irq_d][1])]
    values = {p: gate_eval.tables[n] for p, n in cells[irq_gate][1].items() if p not in OUTPUT_PINS}
    joined = dict(values, **{term_pin: values[pending_pin]})
    cleared = dict(values, **{term_pin: 0})
    result_joined = eval(python_expression(function), {}, {"v": joined}) & gate_eval.mask
    result_cleared = eval(python_expression(function), {}, {"v": cleared}) & gate_eval.mask
    if result_joined != result_cleared:
        fail(f"{irq_gate}/{term_pin} joined to {pending_pin} does not clear the completion term")

    # the spare group nearest to the cfg side's pins
    places = read_places(args.def_file)
    points = [places[name][1:] for name in (pending, enable, gate, drivers[empty_net][0])]
    centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    groups = sorted({m.group(1) for name in places for m in [re.match(r"(spare_g\d+)_tie$", name)] if m})
    if not groups:
        fail("the base has no spare groups")

    def distance(group):
        x, y = places[f"{group}_oai0"][1:]
        return abs(x - centre[0]) + abs(y - centre[1])

    group = min(groups, key=distance)
    nor, inv_or, inv_pending, oai = f"{group}_nor0", f"{group}_inv0", f"{group}_inv1", f"{group}_oai0"
    tie_net = f"{group}_tie_net"

    # (empty or reset) and, inverted, the error term; the register then takes
    # not ((not irq_enable or empty or reset) and not error term)
    edits = [
        "create_net irq_fix_idle_n",
        "create_net irq_fix_idle",
        "create_net irq_fix_error_n",
        "create_net irq_fix_pending",
    ]
    for inst, pin, net in (
        (nor, "A", empty_net), (nor, "B", reset_net), (nor, "Y", "irq_fix_idle_n"),
        (inv_or, "A", "irq_fix_idle_n"), (inv_or, "Y", "irq_fix_idle"),
        (inv_pending, "A", pending_d), (inv_pending, "Y", "irq_fix_error_n"),
        (oai, "A1", enable_n), (oai, "A2", "irq_fix_idle"), (oai, "B", "irq_fix_error_n"), (oai, "Y", "irq_fix_pending"),
        (pending, "D", "irq_fix_pending"),
        (irq_gate, term_pin, pending_core_net),
    ):
        # spare outputs are open
        if pin != "Y":
            edits.append(f"disconnect {inst} {pin}")
        edits.append(f"connect {inst} {pin} {net}")
    with open(args.edits, "w") as handle:
        handle.write("\n".join(edits) + "\n")

    nets = {
        "new": ["irq_fix_idle_n", "irq_fix_idle", "irq_fix_error_n", "irq_fix_pending"],
        "changed": sorted({empty_net, reset_net, pending_d, enable_n, tie_net, term_net, pending_core_net}),
    }
    bounds = {
        "group": group,
        "spares_used": [nor, inv_or, inv_pending, oai],
        "nets": nets,
        "nets_rerouted_max": len(nets["new"]) + len(nets["changed"]),
        "empty_net": empty_net,
        "reset_net": reset_net,
        "irq_gate": f"{irq_gate}/{term_pin} from {term_net} to {pending_core_net}",
    }
    with open(args.bounds, "w") as handle:
        json.dump(bounds, handle, indent=2)
    with open(args.used, "w") as handle:
        handle.write("\n".join(bounds["spares_used"]) + "\n")
    print(f"irq_edit: group {group}, spares {' '.join(bounds['spares_used'])}, "
          f"{bounds['nets_rerouted_max']} nets at most ({len(nets['new'])} new, {len(nets['changed'])} changed)")


if __name__ == "__main__":
    main()
