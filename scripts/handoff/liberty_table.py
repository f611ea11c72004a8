#!/usr/bin/env python3
"""Port timing of a block's Liberty views, one column per corner."""

import argparse
import bisect
import re
import sys
from pathlib import Path

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))

# the top's ports by interface, in the order of the interface's port table
TOP_GROUPS = (
    ("core_rst_n", r"core_rst_n$"),
    ("cfg_rst_n", r"cfg_rst_n$"),
    ("reg_*", r"reg_"),
    ("irq", r"irq$"),
    ("m_axi_ar*", r"m_axi_ar"),
    ("m_axi_r*", r"m_axi_r"),
    ("m_axi_aw*", r"m_axi_aw"),
    ("m_axi_w*", r"m_axi_w"),
    ("m_axi_b*", r"m_axi_b"),
    ("scan_en", r"scan_en$"),
    ("test_mode", r"test_mode$"),
    ("scan_in", r"scan_in"),
    ("scan_out", r"scan_out"),
)


class LibertyError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(path):
    """Nested groups as (kind, name, attributes, children)."""
    text = Path(path).read_text()
    root = ("root", "", {}, [])
    stack = [root]
    words = []
    for match in tokens(text):
        word = match.group(0)
        if word == "{":
            if len(words) < 3 or words[1] != "(":
                raise LibertyError(f"{path}: unparsed group head {' '.join(words)}")
            name = "".join(words[2:-1]).strip('"') if words[-1] == ")" else ""
            group = (words[0], name, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            words = []
        elif word == "}":
            if len(stack) == 1:
                raise LibertyError(f"{path}: unbalanced braces")
            stack.pop()
            words = []
        elif word == ";":
            if len(words) >= 3 and words[1] == ":":
                stack[-1][2][words[0]] = " ".join(words[2:]).strip('"')
            elif len(words) >= 3 and words[1] == "(":
                values = [w.strip('"') for w in words[2:-1] if w != ","]
                stack[-1][2].setdefault(words[0], []).append(values)
            elif words:
                raise LibertyError(f"{path}: unparsed statement {' '.join(words)}")
            words = []
        else:
            words.append(word)
    if len(stack) != 1:
        raise LibertyError(f"{path}: unbalanced braces")
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(values):
    return [float(v) for item in values for v in item.split(",") if v.strip()]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    right = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    left = right - 1
    return left, right, (value - axis[left]) / (axis[right] - axis[left])


class Tables:
    def __init__(self, library, conditions):
        self.templates = {}
        for kind, name, attributes, _ in library[3]:
            if kind == "lu_table_template":
                self.templates[name] = attributes
        self.conditions = conditions

    def value(self, table):
        kind, template_name, attributes, _ = table
        if template_name == "scalar":
            return numbers(attributes["values"][0])[0]
        template = self.templates.get(template_name)
        if template is None:
            raise LibertyError(f"no template {template_name}")
        axes = []
        for index in (1, 2):
            variable = template.get(f"variable_{index}")
            if variable is None:
                continue
            if variable not in self.conditions:
                raise LibertyError(f"no condition for {variable}")
            values = attributes.get(f"index_{index}", template.get(f"index_{index}"))
            if values is None:
                raise LibertyError(f"{template_name} has no index_{index}")
            axes.append((numbers(values[0]), self.conditions[variable]))
        rows = [numbers([row]) for row in attributes["values"][0]]
        if len(axes) == 1:
            axis, at = axes[0]
            left, right, share = interpolate(axis, at)
            line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
            return line[left] + share * (line[right] - line[left])
        (axis_1, at_1), (axis_2, at_2) = axes
        left_1, right_1, share_1 = interpolate(axis_1, at_1)
        left_2, right_2, share_2 = interpolate(axis_2, at_2)

        def along(row):
            return rows[row][left_2] + share_2 * (rows[row][right_2] - rows[row][left_2])

        return along(left_1) + share_1 * (along(right_1) - along(left_1))


def pins(group):
    for child in group[3]:
        if child[0] == "pin":
            yield child
        elif child[0] in ("bus", "bundle", "cell"):
            yield from pins(child)


def port_timing(path, conditions):
    library = parse(path)
    tables = Tables(library, conditions)
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells")
    found = {}
    for _, name, attributes, children in pins(cells[0]):
        entry = {"direction": attributes.get("direction", "")}
        for timing in (child for child in children if child[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            early = "sdf_cond" in timing[2]
            values = {child[0]: tables.value(child) for child in timing[3]}
            if kind in ("setup_rising", "hold_rising", "recovery_rising", "removal_rising"):
                entry.setdefault(kind, []).extend(values[k] for k in ("rise_constraint", "fall_constraint") if k in values)
            elif kind == "rising_edge":
                delays = [values[k] for k in ("cell_rise", "cell_fall") if k in values]
                entry.setdefault("early" if early else "late", []).extend(delays)
            elif kind == "combinational":
                delays = [values[k] for k in ("cell_rise", "cell_fall") if k in values]
                entry.setdefault("through", []).extend(delays)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                entry[kind] = values.get("cell_rise")
            elif kind in ("min_pulse_width", "minimum_period"):
                continue
            else:
                raise LibertyError(f"{path}: pin {name} has a timing group of type {kind}")
        found[name] = entry
    return found


def group_of(name, grouping):
    base = re.sub(r"\[\d+\]$", "", name)
    if grouping == "bus":
        return base
    for label, pattern in TOP_GROUPS:
        if re.match(pattern, base):
            return label
    return base


def rows(views, grouping, clocks):
    """(port, check, {corner: value}) in port order."""
    order = []
    merged = {}
    for corner, found in views.items():
        for name, entry in found.items():
            if name in clocks:
                continue
            group = (group_of(name, grouping), entry["direction"])
            if group not in merged:
                merged[group] = {}
                order.append(group)
            for check, pick in (("setup_rising", max), ("hold_rising", max), ("recovery_rising", max),
                                ("removal_rising", max), ("early", min), ("late", max), ("through", max)):
                if entry.get(check):
                    value = pick(entry[check])
                    slot = merged[group].setdefault(check, {})
                    slot[corner] = pick(value, slot[corner]) if corner in slot else value
    labels = {"setup_rising": "setup", "hold_rising": "hold", "recovery_rising": "recovery",
              "removal_rising": "removal", "early": "clock to output, min", "late": "clock to output, max",
              "through": "from an input, max"}
    table = []
    for clock in clocks:
        for check in ("min_clock_tree_path", "max_clock_tree_path"):
            values = {corner: found[clock].get(check) for corner, found in views.items() if clock in found}
            if any(v is None for v in values.values()) or len(values) != len(views):
                raise LibertyError(f"{clock}: no {check} at every corner")
            table.append((clock, "insertion, " + ("min" if check.startswith("min") else "max"), values))
    if grouping == "bus":
        order.sort()
    else:
        labels_order = [label for label, _ in TOP_GROUPS]
        order.sort(key=lambda group: (labels_order.index(group[0]) if group[0] in labels_order else len(labels_order), group))
    short = {"input": "in", "output": "out", "inout": "inout"}
    for group in order:
        port, direction = group
        for check in labels:
            if check in merged[group]:
                table.append((f"{port} ({short.get(direction, direction)})", labels[check], merged[group][check]))
        if not merged[group]:
            table.append((f"{port} ({short.get(direction, direction)})", "untimed", {}))
    return table


def write_rst(table, corners, out):
    header = ("port", "timing", *[tag for _, tag in corners])
    cells = [header] + [(port, check, *[f"{values[tag]:.1f}" if tag in values else "" for _, tag in corners])
                        for port, check, values in table]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    out.write(rule + "\n")
    out.write(" ".join(c.ljust(w) for c, w in zip(header, widths)).rstrip() + "\n")
    out.write(rule + "\n")
    for row in cells[1:]:
        out.write(" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() + "\n")
    out.write(rule + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="the views' path with CORNER for slow, typical or fast")
    parser.add_argument("--clocks", default="core_clk", help="clock ports, space separated")
    parser.add_argument("--group", choices=("bus", "interface"), default="bus")
    parser.add_argument("--slew", type=float, default=20.0, help="data and clock transition at the pins, ps")
    parser.add_argument("--load", type=float, default=10.0, help="load on every output, fF")
    parser.add_argument("--rst", type=Path)
    parser.add_argument("--tsv", type=Path)
    args = parser.parse_args()

    conditions = {"input_net_transition": args.slew, "related_pin_transition": args.slew,
                  "constrained_pin_transition": args.slew, "total_output_net_capacitance": args.load}
    views = {}
    try:
        for corner, tag in CORNERS:
            path = Path(args.views.replace("CORNER", corner))
            if not path.is_file() or path.stat().st_size == 0:
                raise LibertyError(f"missing or empty input {path}")
            views[tag] = port_timing(path, conditions)
        table = rows(views, args.group, args.clocks.split())
    except (LibertyError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"liberty table: FAIL {error}")
        return 1
    if args.rst:
        with args.rst.open("w") as out:
            write_rst(table, CORNERS, out)
    if args.tsv:
        with args.tsv.open("w") as out:
            out.write(f"# generated by scripts/handoff/liberty_table.py from {args.views}, "
                      f"at {args.slew:g} ps transition and {args.load:g} fF load; ps\n")
            out.write("port\ttiming\t" + "\t".join(tag for _, tag in CORNERS) + "\n")
            for port, check, values in table:
                out.write("\t".join([port, check] + [f"{values[tag]:.1f}" if tag in values else "-"
                                                     for _, tag in CORNERS]) + "\n")
    if not args.rst and not args.tsv:
        write_rst(table, CORNERS, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
