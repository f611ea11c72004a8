#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

VIOLATIONS = re.compile(r"^metal eco: (\d+) violations left by the router")
POINT_WORD = re.compile(r"\)\s+([A-Za-z_][\w\-\[\]]*)(?=\s|;|$)")
ROUTE_WORDS = {"RECT", "VIRTUAL", "MASK", "NEW"}
SECTIONS = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")


class CheckError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def split_def(lines, path):
    """The DEF as its sections, and the lines around them."""
    parts = {}
    number = 0
    outside = []
    while number < len(lines):
        line = lines[number]
        match = re.match(r"([A-Z]+) (\d+) ;$", line)
        if match and match.group(1) in SECTIONS:
            name = match.group(1)
            end = number + 1
            while end < len(lines) and lines[end] != f"END {name}":
                end += 1
            if end == len(lines):
                raise CheckError(f"{path}: {name} has no end")
            parts[name] = (int(match.group(2)), lines[number + 1:end])
            outside.append(f"<{name}>")
            number = end + 1
            continue
        outside.append(line)
        number += 1
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in parts:
            raise CheckError(f"{path} has no {name} section")
    parts["outside"] = outside
    return parts


def entries(body, path, name):
    """Items of a section (lines from '- name' to ';') keyed by their name."""
    items = {}
    current = None
    for line in body:
        if line.startswith("    - ") or line.startswith("- "):
            current = line.split()[1]
            if current in items:
                raise CheckError(f"{path}: {current} appears twice in {name}")
            items[current] = [line]
        elif current is None:
            raise CheckError(f"{path}: line {line[:60]!r} outside an item of {name}")
        else:
            items[current].append(line)
    return items


def net_parts(entry):
    """Connections and properties, and the wiring as a list of elements."""
    text = " ".join(line.strip() for line in entry)
    pieces = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text, maxsplit=1)
    head = pieces[0].rstrip(" ;")
    if len(pieces) == 1:
        return head, []
    wiring = pieces[2].rstrip(" ;")
    elements = [" ".join(element.split()) for element in re.split(r"\bNEW\b", wiring)]
    return head, [element for element in elements if element]


def via_layers(tech_lef, vias_body):
    layers = {}
    current = None
    with open(tech_lef) as handle:
        for line in handle:
            match = re.match(r"\s*VIA\s+(\S+)", line)
            if match:
                current = match.group(1)
                layers[current] = set()
                continue
            match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if current and match:
                layers[current].add(match.group(1))
            if re.match(r"\s*END\s+", line):
                current = None
    for name, item in entries(vias_body, "VIAS", "VIAS").items():
        text = " ".join(item)
        found = set()
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if match:
            found.update(match.groups())
        found.update(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text))
        layers[name] = found
    return layers


def element_layers(element, vias):
    words = element.split()
    touched = {words[0]}
    for word in set(POINT_WORD.findall(element)) - ROUTE_WORDS:
        if word not in vias:
            raise CheckError(f"unknown via {word} in {element!r}")
        touched |= vias[word]
    return touched


def routing_layers(tech_lef):
    layers = []
    current = None
    with open(tech_lef) as handle:
        for line in handle:
            match = re.match(r"LAYER\s+(\S+)\s*$", line)
            if match:
                current = match.group(1)
                continue
            match = re.match(r"\s*TYPE\s+(ROUTING|CUT)\s*;", line)
            if current and match:
                layers.append(current)
                current = None
    return layers


TOKENS = re.compile(r"[()]|[^\s()]+")


def def_units(outside, path):
    for line in outside:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            return int(match.group(1))
    raise CheckError(f"{path} gives no distance units")


def nondefault_rules(outside, path):
    """Width and spacing per layer of each non-default rule that the DEF declares."""
    rules = {}
    inside = False
    current = None
    for line in outside:
        words = line.split()
        if re.match(r"NONDEFAULTRULES \d+ ;", line):
            inside = True
        elif line.strip() == "END NONDEFAULTRULES":
            inside = False
        elif inside and words[:1] == ["-"]:
            current = rules.setdefault(words[1], {})
        elif inside and words[:2] == ["+", "LAYER"]:
            values = dict(zip(words[3::2], words[4::2]))
            if current is None or "WIDTH" not in values:
                raise CheckError(f"{path}: unparsed rule line {line.strip()!r}")
            current[words[2]] = (int(values["WIDTH"]), int(values.get("SPACING", 0)))
    return rules


def lef_geometry(tech_lef, units):
    """Default width and spacing of each routing layer, and the metal shapes of the LEF's vias, in DEF units."""
    layers = {}
    vias = {}
    layer = via = via_layer = None
    routing = False
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer, routing = words[1], False
            elif words[0] == "VIA" and len(words) >= 2:
                via, via_layer = words[1], None
                vias[via] = []
            elif words[0] == "END" and len(words) == 2 and words[1] in (via, layer):
                via = None if words[1] == via else via
                layer = None if words[1] == layer else layer
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and words[0] == "RECT" and via_layer in layers:
                vias[via].append((via_layer, tuple(float(value) * units for value in words[1:5])))
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                routing = True
                layers.setdefault(layer, {})
            elif layer and routing and words[0] in ("WIDTH", "SPACING") and len(words) >= 3 and words[2] == ";":
                layers[layer].setdefault(words[0], round(float(words[1]) * units))
            elif layer and routing and words[0] == "SPACINGTABLE":
                layers[layer]["table"] = None
            elif layer and routing and words[0] == "WIDTH" and layers[layer].get("table", 0) is None:
                # a table's first entry is the spacing of the narrowest wires at the shortest run
                layers[layer]["table"] = round(float(words[2]) * units)
    for name, values in layers.items():
        if "SPACING" not in values and values.get("table") is not None:
            values["SPACING"] = values["table"]
        if "WIDTH" not in values or "SPACING" not in values:
            raise CheckError(f"{tech_lef}: no width or spacing for {name}")
    return {name: (values["WIDTH"], values["SPACING"]) for name, values in layers.items()}, vias


def def_via_geometry(vias_body, path, routing):
    """The metal shapes of the vias that the DEF defines, by their rectangles or their via rule."""
    shapes = {}
    for name, item in entries(vias_body, path, "VIAS").items():
        text = " ".join(item)
        if "+ POLYGON" in text:
            raise CheckError(f"{path}: via {name} has a polygon")
        found = [(layer, tuple(float(value) for value in box)) for layer, *box in
                 re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text) if layer in routing]
        if "+ VIARULE" in text:
            def numbers(key, count, default=None):
                match = re.search(r"\+ %s((?: -?\d+){%d})" % (key, count), text)
                if not match and default is None:
                    raise CheckError(f"{path}: via {name} has no {key}")
                return [float(value) for value in match.group(1).split()] if match else default
            bottom, _, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text).groups()
            cut_x, cut_y = numbers("CUTSIZE", 2)
            space_x, space_y = numbers("CUTSPACING", 2)
            enclosure = numbers("ENCLOSURE", 4)
            rows, columns = numbers("ROWCOL", 2, [1, 1])
            origin = numbers("ORIGIN", 2, [0, 0])
            offset = numbers("OFFSET", 4, [0, 0, 0, 0])
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, (ex, ey), (dx, dy) in ((bottom, enclosure[:2], offset[:2]), (top, enclosure[2:], offset[2:])):
                x, y = origin[0] + dx, origin[1] + dy
                found.append((layer, (x - half_x - ex, y - half_y - ey, x + half_x + ex, y + half_y + ey)))
        shapes[name] = found
    return shapes


def wiring_shapes(element, width, vias):
    """Metal shapes of one element of a net's wiring as (layer, rectangle), and whether it is tapered.

    width(layer, tapered) gives the wire's width; a wire runs half its width past each end
    unless its point gives another extension.
    """
    tokens = TOKENS.findall(element)
    layer = tokens[0]
    index = 1
    tapered = False
    shapes = []
    point = None
    joined = False

    def unparsed():
        return CheckError(f"unparsed wiring {element!r}")

    while index < len(tokens):
        token = tokens[index]
        if token == "TAPER":
            tapered = True
            index += 1
        elif token == "MASK":
            index += 2
        elif token in ("(", "VIRTUAL"):
            virtual = token == "VIRTUAL"
            index += virtual
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            index = end + 1
            if len(values) not in (2, 3):
                raise unparsed()
            try:
                x = float(point[0]) if values[0] == "*" else float(values[0])
                y = float(point[1]) if values[1] == "*" else float(values[1])
                extension = float(values[2]) if len(values) == 3 else None
            except (TypeError, ValueError):
                raise unparsed()
            if joined and not virtual:
                half = width(layer, tapered) / 2
                (x0, y0, e0), (x1, y1, e1) = sorted([point, (x, y, extension)], key=lambda end: end[:2])
                e0 = half if e0 is None else e0
                e1 = half if e1 is None else e1
                if y0 == y1:
                    shapes.append((layer, (x0 - e0, y0 - half, x1 + e1, y1 + half)))
                elif x0 == x1:
                    shapes.append((layer, (x0 - half, y0 - e0, x1 + half, y1 + e1)))
                else:
                    raise unparsed()
            point = (x, y, extension)
            joined = True
        elif token == "RECT":
            if point is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise unparsed()
            box = [float(value) for value in tokens[index + 2:index + 6]]
            shapes.append((layer, (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3])))
            index += 7
            joined = False
        elif token in vias and point is not None:
            via_shapes = vias[token]
            for via_layer, box in via_shapes:
                shapes.append((via_layer, (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3])))
            others = {via_layer for via_layer, _ in via_shapes} - {layer}
            if len(others) != 1:
                raise unparsed()
            layer = others.pop()
            index += 1
            if index < len(tokens) and tokens[index] in ("N", "R0"):
                index += 1
            joined = True
        else:
            raise unparsed()
    return shapes, tapered


def shape_text(box):
    return f"( {box[0]:.0f} {box[1]:.0f} ) ( {box[2]:.0f} {box[3]:.0f} )"


def distance(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0.0)
    dy = max(first[1] - second[3], second[1] - first[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def ruled_wiring(nets, rules, layers, vias):
    """Shapes of the nets under a non-default rule, each with its net and the rule's spacing, by layer.

    Tapered wiring keeps the default rule and is left out.
    """
    shapes = collections.defaultdict(list)
    count = 0
    for name, entry in nets.items():
        head, wiring = net_parts(entry)
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        if not match:
            continue
        if match.group(1) not in rules:
            raise CheckError(f"{name} names the rule {match.group(1)}, which the DEF does not declare")
        rule = rules[match.group(1)]
        count += 1

        def width(layer, tapered):
            return layers[layer][0] if tapered or layer not in rule else rule[layer][0]

        for element in wiring:
            found, tapered = wiring_shapes(element, width, vias)
            if tapered:
                continue
            for layer, box in found:
                if layer in rule and rule[layer][1] > layers[layer][1]:
                    shapes[layer].append((box, name, rule[layer][1]))
    return shapes, count


def router_counts(log_path):
    lines = read_lines(log_path)
    counts = [int(match.group(1)) for line in lines for match in [VIOLATIONS.search(line)] if match]
    if not counts:
        raise CheckError(f"{log_path} has no violation count of the router")
    return counts[-1]


def compare_section(name, base, final, failures, report):
    base_count, base_body = base[name]
    final_count, final_body = final[name]
    if base_body == final_body and base_count == final_count:
        report.append(f"{name.lower()}: identical ({base_count})")
        return
    base_items = entries(base_body, "base", name)
    final_items = entries(final_body, "final", name)
    added = sorted(set(final_items) - set(base_items))
    removed = sorted(set(base_items) - set(final_items))
    changed = sorted(key for key in set(base_items) & set(final_items) if base_items[key] != final_items[key])
    failures.append(f"{name.lower()} differ: {len(added)} added, {len(removed)} removed, {len(changed)} changed "
                    f"(first: {(added + removed + changed)[:3]})")
    report.append(f"{name.lower()}: {len(added)} added, {len(removed)} removed, {len(changed)} changed")
    for key in changed[:10]:
        report.append(f"  base  {' '.join(base_items[key])[:160]}")
        report.append(f"  final {' '.join(final_items[key])[:160]}")


def check(base_path, final_path, change_path, tech_lef, route_log, check_log):
    failures = []
    report = []
    base = split_def(read_lines(base_path), base_path)
    final = split_def(read_lines(final_path), final_path)
    change = read_lines(change_path)
    change = [name for name in " ".join(change).split() if name]
    if not change:
        raise CheckError(f"{change_path} lists no net")

    report.append(f"base  {base_path}")
    report.append(f"final {final_path}")
    report.append("")
    report.append(f"the change's nets ({len(change)}): {' '.join(change)}")
    report.append("")

    # everything outside the nets
    if base["outside"] != final["outside"]:
        different = [pair for pair in zip(base["outside"], final["outside"]) if pair[0] != pair[1]]
        failures.append(f"header or footer lines differ (first: {different[:1]})")
        report.append(f"header and footer: {len(different)} lines differ")
    else:
        report.append("header and footer (die, rows, tracks, rules): identical")
    base_vias = entries(base.get("VIAS", (0, []))[1], base_path, "VIAS")
    final_vias = entries(final.get("VIAS", (0, []))[1], final_path, "VIAS")
    lost = [name for name in base_vias if final_vias.get(name) != base_vias[name]]
    if lost:
        failures.append(f"vias of the base changed or lost: {lost[:5]}")
    new_vias = sorted(set(final_vias) - set(base_vias))
    report.append(f"vias: the base's {len(base_vias)} kept, new: {' '.join(new_vias) or 'none'}")
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
        if name in base or name in final:
            if name not in base or name not in final:
                failures.append(f"{name} is in only one of the two")
                continue
            compare_section(name, base, final, failures, report)

    # nets
    base_nets = entries(base["NETS"][1], base_path, "NETS")
    final_nets = entries(final["NETS"][1], final_path, "NETS")
    vias = via_layers(tech_lef, final.get("VIAS", (0, []))[1])
    differing = sorted(name for name in set(base_nets) | set(final_nets)
                       if base_nets.get(name) != final_nets.get(name))
    outside = [name for name in differing if name not in change]
    unchanged = [name for name in change if name not in differing]
    rewired = []
    new_wiring = {}
    layers = set()
    all_gone = collections.Counter()
    all_came = collections.Counter()
    report.append("")
    report.append(f"nets: {len(base_nets)} in the base, {len(final_nets)} in the final layout, "
                  f"{len(differing)} differ")
    report.append(f"  {'net':32s} {'pins':>5s} {'base':>8s} {'final':>8s}  layers changed")
    for name in differing:
        base_head, base_wiring = net_parts(base_nets[name]) if name in base_nets else ("", [])
        final_head, final_wiring = net_parts(final_nets[name]) if name in final_nets else ("", [])
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", final_head))
        gone = collections.Counter(base_wiring) - collections.Counter(final_wiring)
        came = collections.Counter(final_wiring) - collections.Counter(base_wiring)
        touched = set()
        for element in list(gone) + list(came):
            touched |= element_layers(element, vias)
        all_gone += gone
        all_came += came
        if gone or came:
            rewired.append(name)
        if name in change:
            new_wiring[name] = list(came)
        layers |= touched
        report.append(f"  {name:32s} {pins:5d} {len(base_wiring):8d} {len(final_wiring):8d}  "
                      f"{' '.join(sorted(touched)) or '-'}")
        if name in change and pins >= 2 and not final_wiring:
            failures.append(f"{name} has {pins} pins and no wiring")
    if outside:
        failures.append(f"{len(outside)} nets outside the change differ: {outside[:10]}")
    report.append(f"nets outside the change that differ: {len(outside)} {' '.join(outside[:20])}")
    report.append(f"nets whose wiring differs: {len(rewired)} {' '.join(rewired)}")
    if unchanged:
        report.append(f"the change's nets that are as in the base: {' '.join(unchanged)}")

    # by net, and by shape whatever its net: a wire that only changed its net leaves the mask as it was
    order = routing_layers(tech_lef)
    mask_layers = set()
    for element in list(all_gone - all_came) + list(all_came - all_gone):
        mask_layers |= element_layers(element, vias)
    report.append(f"layers with a changed wire or via: {' '.join(layer for layer in order if layer in layers) or 'none'}")
    report.append(f"layers untouched: {' '.join(layer for layer in order if layer not in layers)}")
    report.append(f"layers whose shapes differ, whatever their nets: "
                  f"{' '.join(layer for layer in order if layer in mask_layers) or 'none'}")

    # The router sees the rest of the wiring as special wiring, beside which a non-default rule's
    # spacing is not kept, and its check does not weigh that spacing either. The change's new
    # shapes are measured against every ruled net's wiring here instead.
    report.append("")
    spacing_check(base, final, base_path, final_nets, new_wiring, tech_lef, failures, report)

    # router
    report.append("")
    for label, log in (("routing of the change", route_log), ("check of the whole layout", check_log)):
        count = router_counts(log)
        report.append(f"router, {label}: {count} violations [{log}]")
        if count:
            failures.append(f"the router left {count} violations in the {label}")

    report.append("")
    report.append("result: " + ("FAIL" if failures else "PASS"))
    report.extend(f"  {failure}" for failure in failures)
    return failures, report


def spacing_check(base, final, base_path, final_nets, new_wiring, tech_lef, failures, report):
    units = def_units(base["outside"], base_path)
    rules = nondefault_rules(base["outside"], base_path)
    layers, vias = lef_geometry(tech_lef, units)
    vias.update(def_via_geometry(final.get("VIAS", (0, []))[1], "final", layers))
    ruled, count = ruled_wiring(final_nets, rules, layers, vias)
    if not count:
        report.append("spacing to nets with a non-default rule: no net has one")
        return
    for name, rule in sorted(rules.items()):
        wider = [f"{layer} {spacing}" for layer, (_, spacing) in rule.items()
                 if layer in layers and spacing > layers[layer][1]]
        report.append(f"rule {name}, spacing above the default: {', '.join(wider) or 'none'}")

    # shapes by layer in a grid of 2 um cells, or the widest spacing if that is more
    grid = {}
    for layer, shapes in ruled.items():
        cell = max([2 * units] + [spacing for _, _, spacing in shapes])
        cells = collections.defaultdict(list)
        for shape in shapes:
            box = shape[0]
            for column in range(int(box[0] // cell), int(box[2] // cell) + 1):
                for row in range(int(box[1] // cell), int(box[3] // cell) + 1):
                    cells[column, row].append(shape)
        grid[layer] = (cell, cells)

    def width(layer, tapered):
        return layers[layer][0]

    closest = {}
    nearest = None
    measured = 0
    for net, elements in sorted(new_wiring.items()):
        for element in elements:
            for layer, box in wiring_shapes(element, width, vias)[0]:
                if layer not in grid:
                    continue
                measured += 1
                cell, cells = grid[layer]
                seen = set()
                for column in range(int(box[0] // cell) - 1, int(box[2] // cell) + 2):
                    for row in range(int(box[1] // cell) - 1, int(box[3] // cell) + 2):
                        for other, other_net, spacing in cells.get((column, row), ()):
                            if id(other) in seen:
                                continue
                            seen.add(id(other))
                            gap = distance(box, other)
                            if nearest is None or gap - spacing < nearest[0] - nearest[1]:
                                nearest = (gap, spacing, net, other_net, layer)
                            key = (net, other_net, layer, box)
                            if gap < spacing and (key not in closest or gap < closest[key][0]):
                                closest[key] = (gap, spacing)
    shapes = sum(len(found) for found in ruled.values())
    report.append(f"spacing to nets with a non-default rule: {count} nets, {shapes} shapes held to their rule, "
                  f"{measured} new shapes of the change measured")
    if nearest:
        report.append(f"  nearest approach: {nearest[2]} to {nearest[3]} on {nearest[4]}, "
                      f"{nearest[0] * 1000 / units:.0f} nm where the rule asks {nearest[1] * 1000 / units:.0f} nm")
    else:
        report.append("  no new shape of the change lies within a rule's spacing of a ruled net's cell")
    # one line for each change net, ruled net and layer, around all of its shapes that are too near
    pairs = {}
    for (net, other_net, layer, box), (gap, spacing) in closest.items():
        key = (net, other_net, layer)
        if key in pairs:
            least, _, number, around = pairs[key]
            around = (min(around[0], box[0]), min(around[1], box[1]), max(around[2], box[2]), max(around[3], box[3]))
            pairs[key] = (min(least, gap), spacing, number + 1, around)
        else:
            pairs[key] = (gap, spacing, 1, box)
    for (net, other_net, layer), (gap, spacing, number, around) in sorted(pairs.items()):
        report.append(f"  under the rule's spacing: {net} to {other_net} on {layer}, {gap * 1000 / units:.0f} nm "
                      f"where {spacing * 1000 / units:.0f} nm is asked, {number} shape{'s' * (number > 1)} "
                      f"at {shape_text(around)}")
    if pairs:
        first = sorted(pairs)[0]
        failures.append(f"the change's wiring stands under a non-default rule's spacing in {len(pairs)} places, "
                        f"{len(closest)} shapes in all (first: {first[0]} to {first[1]} on {first[2]})")


def wires_beside_ruled_nets(lines, path, tech_lef):
    """For each straight wire of a net whose rule asks more than the default spacing, a wire of the
    default width beside it at the default spacing, as (layer, DEF wiring element, ruled net)."""
    parts = split_def(lines, path)
    units = def_units(parts["outside"], path)
    rules = nondefault_rules(parts["outside"], path)
    layers, _ = lef_geometry(tech_lef, units)
    for name, entry in entries(parts["NETS"][1], path, "NETS").items():
        head, wiring = net_parts(entry)
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        if not match or match.group(1) not in rules:
            continue
        rule = rules[match.group(1)]
        for element in wiring:
            found = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", element)
            if not found or found.group(1) not in rule or found.group(1) not in layers:
                continue
            layer = found.group(1)
            x0, y0 = int(found.group(2)), int(found.group(3))
            x1 = x0 if found.group(4) == "*" else int(found.group(4))
            y1 = y0 if found.group(5) == "*" else int(found.group(5))
            (rule_width, rule_spacing), (width, spacing) = rule[layer], layers[layer]
            if rule_spacing <= spacing:
                continue
            offset = math.ceil(rule_width / 2 + spacing + width / 2)
            length = 10 * width
            if y0 == y1 and abs(x1 - x0) >= 2 * length:
                middle = (x0 + x1) // 2
                yield layer, f"{layer} ( {middle - length // 2} {y0 + offset} ) ( {middle + length // 2} * )", name
            elif x0 == x1 and abs(y1 - y0) >= 2 * length:
                middle = (y0 + y1) // 2
                yield layer, f"{layer} ( {x0 + offset} {middle - length // 2} ) ( * {middle + length // 2} )", name


def with_wire(lines, net, element):
    """A copy of the DEF's lines with one more element of wiring on a routed net."""
    copy = list(lines)
    in_nets = False
    start = None
    for number, line in enumerate(copy):
        if re.match(r"NETS \d+ ;", line):
            in_nets = True
        elif in_nets and line.startswith(f"    - {net} "):
            start = number
        elif start is not None and line.rstrip().endswith(";"):
            if not any("+ ROUTED" in entry_line for entry_line in copy[start:number + 1]):
                raise CheckError(f"{net} has no wiring to add to")
            copy[number] = line.rstrip()[:-1].rstrip()
            copy.insert(number + 1, f"      NEW {element} ;")
            return copy
    raise CheckError(f"no net {net} in the DEF")


def self_test(args):
    """Bad copies of the final DEF and of a log, each of which the check must fail."""
    lines = read_lines(args.final)
    change = set(" ".join(read_lines(args.change)).split())
    first_cell = next(number for number, line in enumerate(lines)
                      if " + PLACED ( " in line and "FILLER" not in line)
    in_nets = False
    held_wire = None
    for number, line in enumerate(lines):
        if re.match(r"NETS \d+ ;", line):
            in_nets = True
        elif in_nets and line.startswith("    - "):
            current = line.split()[1]
        elif in_nets and line.startswith("      NEW M") and current not in change and ") ( " in line:
            held_wire = number
            break
    if held_wire is None:
        raise CheckError("no held wire found for the self-test")

    def moved_cell(copy):
        copy[first_cell] = re.sub(r"PLACED \( (\d+)", lambda m: f"PLACED ( {int(m.group(1)) + 54}", copy[first_cell])

    def shifted_wire(copy):
        copy[held_wire] = re.sub(r"\( (\d+) ", lambda m: f"( {int(m.group(1)) + 36} ", copy[held_wire], count=1)

    def resized_cell(copy):
        copy[first_cell] = re.sub(r"x(\d+)(\w*_ASAP7)", lambda m: f"x{int(m.group(1)) + 1}{m.group(2)}",
                                  copy[first_cell], count=1)

    beside = next(wires_beside_ruled_nets(lines, args.final, args.tech_lef), None)
    if beside is None:
        raise CheckError("no wire of a net with a non-default rule for the self-test")
    layer, element, ruled_net = beside
    beside_copy = None
    for net in sorted(change):
        try:
            beside_copy = with_wire(lines, net, element)
            break
        except CheckError:
            continue
    if beside_copy is None:
        raise CheckError("no routed net of the change for the self-test")
    units = def_units(split_def(lines, args.final)["outside"], args.final)
    width = lef_geometry(args.tech_lef, units)[0][layer][0]
    box = wiring_shapes(element, lambda *_: width, {})[0][0][1]
    print(f"self-test: {net} gets {element}, beside {ruled_net}")

    def wire_beside_ruled_net(copy):
        copy[:] = beside_copy

    # each case with the words that one line of its output must hold
    cases = [("a cell moved by one site", moved_cell, None, ["components differ"]),
             ("a held net's wire moved by one track", shifted_wire, None, ["nets outside the change differ"]),
             ("a cell of another size", resized_cell, None, ["components differ"]),
             (f"a wire of the change at the default spacing beside a ruled net on {layer}", wire_beside_ruled_net, None,
              [f"under the rule's spacing: {net} to {ruled_net} on {layer}, ", f" at {shape_text(box)}"]),
             ("a router log without its count", None, "drop", ["no violation count"]),
             ("a router log with violations", None, "count", ["the router left 3 violations"])]
    missed = 0
    folder = tempfile.mkdtemp(prefix="metal_eco_selftest.")
    try:
        for label, edit, bad_log, expected in cases:
            final_path = args.final
            route_log = args.route_log
            if edit:
                copy = list(lines)
                edit(copy)
                final_path = os.path.join(folder, "bad.def")
                with open(final_path, "w") as handle:
                    handle.write("\n".join(copy))
            if bad_log:
                route_log = os.path.join(folder, "bad.log")
                log_lines = read_lines(args.route_log)
                if bad_log == "drop":
                    log_lines = [line for line in log_lines if not VIOLATIONS.search(line)]
                else:
                    log_lines = [VIOLATIONS.sub("metal eco: 3 violations left by the router", line) for line in log_lines]
                with open(route_log, "w") as handle:
                    handle.write("\n".join(log_lines))
            command = [sys.executable, os.path.abspath(__file__), "--base", args.base, "--final", final_path,
                       "--change", args.change, "--tech-lef", args.tech_lef, "--route-log", route_log,
                       "--check-log", args.check_log, "--report", os.path.join(folder, "report.txt")]
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            if result.returncode == 0:
                verdict = "PASSES, which is a miss"
            elif not any(all(text in line for text in expected) for line in result.stdout.split("\n")):
                verdict = f"fails, but without {' and '.join(repr(text) for text in expected)}, which is a miss"
            else:
                verdict = "fails as it should"
            missed += verdict != "fails as it should"
            print(f"self-test, {label}: {verdict}")
    finally:
        shutil.rmtree(folder)
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Compare a metal-only change's DEF with its base and report the change.")
    parser.add_argument("--base", required=True, help="DEF of the base's routed top")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--change", required=True, help="the change's nets, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--route-log", required=True, help="log of the routing of the change")
    parser.add_argument("--check-log", required=True, help="log of the router's check of the final layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("--self-test", action="store_true", help="check that bad copies of the inputs fail")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args)
        failures, report = check(args.base, args.final, args.change, args.tech_lef, args.route_log, args.check_log)
    except CheckError as error:
        print(f"metal eco check: {error}", file=sys.stderr)
        return 1
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
