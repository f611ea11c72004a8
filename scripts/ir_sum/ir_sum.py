import argparse
import csv
import gzip
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from signoff_config import ConfigError, ir_drop_pct, load, period_ps, run_config  # noqa: E402

RAILS = ("VDD", "VSS")
# the specification's limit on the sum, which the levels' own limits split between them
TOTAL_PCT = 3.0


class Fault(Exception):
    pass


def open_text(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Fault(f"missing or empty {path}")
    return gzip.open(path, "rt") if path.suffix == ".gz" else path.open()


def column(header, names, path, what):
    found = [index for index, name in enumerate(header) if name in names]
    if len(found) != 1:
        raise Fault(f"{path}: {'no' if not found else 'more than one'} {what} column in {header}")
    return found[0]


def read_voltages(path, supply):
    """Rows of (instance, pin, volts) of one rail's voltage file."""
    with open_text(path) as text:
        rows = list(csv.reader(text))
    if not rows:
        raise Fault(f"{path}: no header")
    header = [name.strip().lower() for name in rows[0]]
    instance = column(header, {"instance"}, path, "instance")
    pin = column(header, {"terminal"}, path, "terminal")
    voltage = column(header, {"voltage", "voltage (v)"}, path, "voltage")
    nodes = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise Fault(f"{path}:{number}: {len(row)} fields for {len(header)} columns")
        try:
            volts = float(row[voltage])
        except ValueError:
            raise Fault(f"{path}:{number}: unparsed voltage {row[voltage]!r}") from None
        # volts, as the analysis states its supply: anything outside the rails is misread
        if not -0.05 * supply <= volts <= 1.05 * supply:
            raise Fault(f"{path}:{number}: {volts} V lies outside 0 to {supply} V")
        nodes.append((row[instance].strip().replace("\\", ""), row[pin].strip(), volts))
    if not nodes:
        raise Fault(f"{path}: no rows")
    return nodes


def log_supply(path):
    """The supply that the analysis of one rail states in its log."""
    with open_text(path) as text:
        for line in text:
            match = re.match(r"\s*Supply voltage\s*:\s*([-+0-9.eE]+)\s*V\s*$", line)
            if match:
                return float(match.group(1))
    raise Fault(f"{path}: no supply voltage")


def liberty_supply(path):
    with open_text(path) as text:
        for line in text:
            match = re.match(r'\s*voltage_map\s*\(\s*"?VDD"?\s*,\s*([0-9.]+)\s*\)', line)
            if match:
                return float(match.group(1))
    raise Fault(f"{path}: no voltage_map for VDD")


def check_report(path):
    with open_text(path) as text:
        try:
            report = json.load(text)
        except json.JSONDecodeError as error:
            raise Fault(f"{path}: unread ({error})") from None
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Fault(f"{path}: no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise Fault(f"{path}: the ir check did not run ({check.get('status')})")


def drop(rail, supply, volts):
    return supply - volts if rail == "VDD" else volts


def level_limits(top, slice_):
    """Each level's limit, from the configuration that its run names, and the clock both were timed at."""
    levels = {}
    for role, folder in (("top", top), ("slice", slice_)):
        try:
            config = run_config(folder)
            tables = load(config)
            levels[role] = (config.stem, ir_drop_pct(tables), period_ps(tables, "core_clk", "func"))
        except ConfigError as error:
            raise Fault(str(error)) from None
    (top_name, top_limit, top_period), (slice_name, slice_limit, slice_period) = levels["top"], levels["slice"]
    if abs(top_period - slice_period) > 0.05:
        raise Fault(f"the top's run ({top_name}) times core_clk at {top_period:g} ps and the slice's "
                    f"({slice_name}) at {slice_period:g} ps")
    if top_limit + slice_limit > TOTAL_PCT + 1e-9:
        raise Fault(f"the levels' limits, {top_limit:g}% ({top_name}) and {slice_limit:g}% ({slice_name}), "
                    f"add up to more than {TOTAL_PCT:g}%")
    return levels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=pathlib.Path, required=True, help="the top's sign-off folder")
    parser.add_argument("--slice", type=pathlib.Path, required=True, help="the slice's sign-off folder")
    parser.add_argument("--liberty", type=pathlib.Path, required=True, help="a typical-corner Liberty file of the kit")
    parser.add_argument("--instances", default="g_slice[0].u_slice g_slice[1].u_slice g_slice[2].u_slice g_slice[3].u_slice")
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        # the supply as both runs' analyses state it, against the typical corner's Liberty
        for level in (args.top, args.slice):
            check_report(level / "report.json")
        levels = level_limits(args.top, args.slice)
        top_limit, slice_limit = levels["top"][1], levels["slice"][1]
        supply = log_supply(args.top / "ir" / "VDD.log")
        for level in (args.top, args.slice):
            for rail, wanted in (("VDD", supply), ("VSS", 0.0)):
                stated = log_supply(level / "ir" / f"{rail}.log")
                if abs(stated - wanted) > 0.0005:
                    raise Fault(f"{level / 'ir' / f'{rail}.log'}: supply {stated} V, not {wanted} V")
        typical = liberty_supply(args.liberty)
        if abs(typical - supply) > 0.0005:
            raise Fault(f"the analyses ran at {supply} V, and the typical corner is {typical} V ({args.liberty})")
        lines.append(f"supply {supply:.3f} V ({args.top / 'ir' / 'VDD.log'}, {args.slice / 'ir' / 'VDD.log'})")
        lines.append(f"limits: top {top_limit:g}% ({levels['top'][0]}), slice {slice_limit:g}% ({levels['slice'][0]}), "
                     f"sum {TOTAL_PCT:g}%; core_clk {levels['top'][2]:g} ps")

        instances = args.instances.split()
        lines.append("rail  slice               top at pins  limit  slice own  limit  sum      limit")
        for rail in RAILS:
            top_nodes = read_voltages(args.top / "ir" / f"{rail}.voltage.csv", supply)
            slice_nodes = read_voltages(args.slice / "ir" / f"{rail}.voltage.csv", supply)
            slice_drop = max(drop(rail, supply, volts) for _, _, volts in slice_nodes)
            slice_pct = 100.0 * slice_drop / supply
            for instance in instances:
                at_pins = [volts for name, pin, volts in top_nodes if name == instance and pin == rail]
                if not at_pins:
                    raise Fault(f"{args.top / 'ir' / f'{rail}.voltage.csv'}: no {rail} pin of {instance}")
                top_drop = max(drop(rail, supply, volts) for volts in at_pins)
                top_pct = 100.0 * top_drop / supply
                total = top_pct + slice_pct
                lines.append(f"{rail:<5} {instance:<19} {top_pct:10.3f}% {top_limit:5.1f}% {slice_pct:8.3f}% "
                             f"{slice_limit:5.1f}% {total:7.3f}%  {TOTAL_PCT:.1f}%  "
                             f"({1000.0 * top_drop:.2f} + {1000.0 * slice_drop:.2f} mV, {len(at_pins)} pin nodes)")
                if total > TOTAL_PCT:
                    failures.append(f"{rail} at {instance}: {total:.3f}% of {supply:.3f} V, over {TOTAL_PCT:.1f}%")
    except Fault as fault:
        failures.append(str(fault))

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"ir_sum: {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
