#!/usr/bin/env python3
import argparse
import collections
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

    cases = [("a cell moved by one site", moved_cell, None),
             ("a held net's wire moved by one track", shifted_wire, None),
             ("a cell of another size", resized_cell, None),
             ("a router log without its count", None, "drop"),
             ("a router log with violations", None, "count")]
    missed = 0
    folder = tempfile.mkdtemp(prefix="metal_eco_selftest.")
    try:
        for label, edit, bad_log in cases:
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
            status = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode
            seen = status != 0
            missed += not seen
            print(f"self-test, {label}: {'fails as it should' if seen else 'PASSES, which is a miss'}")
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
