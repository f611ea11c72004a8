#!/usr/bin/env python3
import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
VIA_USE = re.compile(r"\)\s+([A-Za-z_][\w\-\[\]]*)(?=\s|;|$)")
# words that may follow a point and name no via
ROUTE_WORDS = {"RECT", "VIRTUAL", "MASK", "NEW"}


class SpliceError(Exception):
    pass


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section_bounds(lines, name, path):
    start = end = None
    for number, line in enumerate(lines):
        if start is None and re.match(rf"{name} \d+ ;", line):
            start = number
        elif start is not None and line == f"END {name}":
            end = number
            break
    if start is None or end is None:
        raise SpliceError(f"{path} has no {name} section")
    return start, end


def net_entries(lines, start, end, path):
    """Entries of a NETS section as name -> (first line, last line + 1)."""
    entries = {}
    number = start + 1
    while number < end:
        line = lines[number]
        if not line.startswith("    - "):
            raise SpliceError(f"{path}:{number + 1}: expected a net, read {line[:60]!r}")
        name = line.split()[1]
        first = number
        while not lines[number].rstrip().endswith(";"):
            number += 1
            if number >= end:
                raise SpliceError(f"{path}: the entry of {name} has no end")
        number += 1
        if name in entries:
            raise SpliceError(f"{path}: net {name} appears twice")
        entries[name] = (first, number)
    return entries


def header_text(entry_lines):
    """The net's name, connections and properties, before its wiring."""
    text = " ".join(line.strip() for line in entry_lines)
    return re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0].rstrip(" ;")


def connections(entry_lines):
    return sorted(CONNECTION.findall(header_text(entry_lines)))


def via_definitions(lines, path):
    start, end = section_bounds(lines, "VIAS", path)
    definitions = {}
    number = start + 1
    while number < end:
        line = lines[number]
        name = line.split()[1]
        first = number
        while not lines[number].rstrip().endswith(";"):
            number += 1
        number += 1
        definitions[name] = lines[first:number]
    return start, end, definitions


def lef_vias(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*VIA\s+(\S+)", line)
            if match:
                names.add(match.group(1))
    return names


def splice(patched_path, scratch_path, change_path, tech_lef, out_path):
    patched = read_lines(patched_path)
    scratch = read_lines(scratch_path)
    with open(change_path) as handle:
        change = [name for name in handle.read().split() if name]
    if not change:
        raise SpliceError(f"{change_path} lists no net")

    patched_start, patched_end = section_bounds(patched, "NETS", patched_path)
    scratch_start, scratch_end = section_bounds(scratch, "NETS", scratch_path)
    patched_nets = net_entries(patched, patched_start, patched_end, patched_path)
    scratch_nets = net_entries(scratch, scratch_start, scratch_end, scratch_path)

    replacements = {}
    used_vias = set()
    for name in change:
        if name not in patched_nets:
            raise SpliceError(f"{patched_path} has no net {name}")
        if name not in scratch_nets:
            raise SpliceError(f"{scratch_path} has no net {name}")
        old = patched[slice(*patched_nets[name])]
        new = scratch[slice(*scratch_nets[name])]
        if connections(old) != connections(new):
            raise SpliceError(f"{name} has other pins in the scratch result")
        if header_text(old) != " ".join(line.strip() for line in old).rstrip(" ;"):
            raise SpliceError(f"{name} has wiring in the patched DEF")
        if "NONDEFAULTRULE" in header_text(new) or "+ SHIELD" in " ".join(new):
            raise SpliceError(f"{name} has a rule or shield in the scratch result, which is not spliced")
        for line in new[1:]:
            used_vias.update(set(VIA_USE.findall(line)) - ROUTE_WORDS)
        replacements[patched_nets[name][0]] = (patched_nets[name][1], new)

    # vias the spliced wiring names
    vias_start, vias_end, patched_vias = via_definitions(patched, patched_path)
    _, _, scratch_vias = via_definitions(scratch, scratch_path)
    library_vias = lef_vias(tech_lef)
    added_vias = []
    for via in sorted(used_vias):
        if via in patched_vias or via in library_vias:
            continue
        if via not in scratch_vias:
            raise SpliceError(f"via {via} is defined nowhere")
        added_vias.append(via)

    output = []
    number = 0
    while number < len(patched):
        if number == vias_start and added_vias:
            output.append(f"VIAS {len(patched_vias) + len(added_vias)} ;")
            output.extend(patched[vias_start + 1:vias_end])
            for via in added_vias:
                output.extend(scratch_vias[via])
            number = vias_end
            continue
        if number in replacements:
            end, new = replacements[number]
            output.extend(new)
            number = end
            continue
        output.append(patched[number])
        number += 1
    with open(out_path, "w") as handle:
        handle.write("\n".join(output))

    for name in change:
        wiring = scratch_nets[name][1] - scratch_nets[name][0] - 1
        print(f"spliced {name}: {wiring} lines of wiring")
    print(f"{len(change)} nets spliced, {len(added_vias)} vias added ({' '.join(added_vias) or 'none'}), "
          f"{len(patched)} lines in, {len(output)} out")


def main():
    parser = argparse.ArgumentParser(description="Splice the change's nets from the scratch DEF into the patched DEF.")
    parser.add_argument("--patched", required=True, help="DEF after the edits, the change's nets unrouted")
    parser.add_argument("--scratch", required=True, help="DEF of the scratch session after routing")
    parser.add_argument("--change", required=True, help="the change's nets, one a line")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the library's own vias")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        splice(args.patched, args.scratch, args.change, args.tech_lef, args.out)
    except SpliceError as error:
        print(f"splice: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
