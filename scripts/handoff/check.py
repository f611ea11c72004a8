#!/usr/bin/env python3
"""Completeness of the hand-off package against its manifest and the list that the build expects."""

import argparse
import hashlib
import re
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_manifest(path, failures):
    entries = {}
    if not path.is_file() or path.stat().st_size == 0:
        failures.append("missing manifest.tsv")
        return entries
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["file", "sha256", "source", "command"]:
        failures.append("manifest.tsv has no header line")
        return entries
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4 or not re.fullmatch(r"[0-9a-f]{64}", fields[1]):
            failures.append(f"unparsed manifest line {line!r}")
            continue
        entries[fields[0]] = fields[1]
    return entries


# the written constraints must stand alone: no sign-off procedure, and every port delay a number from a named register
def check_sdc(path, netlist, failures):
    text = path.read_text()
    name = path.name
    if re.search(r"at_mean_arrival|mean_clock_arrival|/opt/signoff|^\s*source\s", text, re.M):
        failures.append(f"{name} is not self-contained: it calls the sign-off command's arrival procedures")
    delays = re.findall(r"^set_(?:input|output)_delay .*$", text, re.M)
    if not delays:
        failures.append(f"{name} sets no port delay")
    references = set()
    for line in delays:
        if not re.match(r"set_(?:input|output)_delay -?[0-9.]+ ", line):
            failures.append(f"{name}: a port delay that is no number: {line[:100]}")
        match = re.search(r"-reference_pin \[get_pins \{(.+?)/(\w+)\}\]", line)
        if match:
            references.add(match.group(1))
    if not re.search(r"^#\s+\S+ (SS|TT|FF): .* at -?[0-9.]+, mean over the registers -?[0-9.]+$", text, re.M):
        failures.append(f"{name} does not state the reference's clock arrival")
    for instance in sorted(references):
        if instance not in netlist:
            failures.append(f"{name}: reference register {instance} is not in the packaged netlist")


# A package that states its clock in README.txt must hold constraints written at that clock.
def check_period(package, failures):
    readme = package / "README.txt"
    if not readme.is_file():
        return
    match = re.search(r"^core_clk runs at (-?[0-9.]+) ps in func mode", readme.read_text(), re.M)
    if not match:
        failures.append("README.txt states no core_clk period")
        return
    stated = float(match.group(1))
    for level in ("lzd_slice", "lzd_top"):
        sdc = package / level / f"{level}_func.sdc"
        if not sdc.is_file():
            continue
        periods = [float(value) for value in
                   re.findall(r"^create_clock\b.*-name core_clk\b.*-period (-?[0-9.]+)", sdc.read_text(), re.M)]
        if len(periods) != 1:
            failures.append(f"{sdc.name} creates core_clk {len(periods)} times")
        elif abs(periods[0] - stated) > 0.05:
            failures.append(f"{sdc.name} sets core_clk at {periods[0]:g} ps, and README.txt states {stated:g} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("package", type=Path)
    parser.add_argument("--expect", required=True, help="packaged files that every package holds, space separated")
    args = parser.parse_args()

    failures = []
    manifest = read_manifest(args.package / "manifest.tsv", failures)
    expected = args.expect.split()
    for name in expected:
        if not (args.package / name).is_file():
            failures.append(f"missing {name}")
        elif name not in manifest:
            failures.append(f"{name} is not in the manifest")
    for name, digest in manifest.items():
        path = args.package / name
        if name in expected and not path.is_file():
            continue
        if not path.is_file():
            failures.append(f"missing {name}")
        elif path.stat().st_size == 0:
            failures.append(f"empty {name}")
        elif sha256(path) != digest:
            failures.append(f"{name} differs from its manifest checksum")
    for path in sorted(args.package.rglob("*")):
        name = path.relative_to(args.package).as_posix()
        if path.is_file() and name != "manifest.tsv" and name not in manifest:
            failures.append(f"{name} is not in the manifest")

    for level in ("lzd_slice", "lzd_top"):
        netlist_path = args.package / level / f"{level}.v"
        netlist = netlist_path.read_text() if netlist_path.is_file() else ""
        for sdc in sorted((args.package / level).glob(f"{level}_*.sdc")):
            check_sdc(sdc, netlist, failures)
        for corner in ("slow", "typical", "fast"):
            view = args.package / level / f"{level}_{corner}.lib"
            if view.is_file() and not re.search(rf"^library \({level}_{corner}\)", view.read_text(), re.M):
                failures.append(f"{view.relative_to(args.package)} is not the {corner} view of {level}")

    check_period(args.package, failures)

    if failures:
        for failure in failures:
            print(f"handoff: FAIL {failure}")
        print(f"handoff: {len(failures)} failures in {args.package}")
        return 1
    print(f"handoff: PASS {len(manifest)} files in {args.package}, {len(expected)} expected ones among them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
