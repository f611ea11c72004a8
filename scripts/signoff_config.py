"""Figures of the sign-off configuration that a run was made with, or of a named one.

A run's folder names its configuration in report.json; the configuration and the
files that it includes are read from signoff/ as they stand in the checkout.

    python3 scripts/signoff_config.py --run build/g1200/signoff/lzd_top period core_clk func
    python3 scripts/signoff_config.py --config signoff/lzd_slice.toml ir
"""

import argparse
import fnmatch
import json
import pathlib
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent


class ConfigError(Exception):
    pass


def run_config(folder):
    """The configuration file that the sign-off run in folder was made with."""
    report = pathlib.Path(folder) / "report.json"
    if not report.is_file() or report.stat().st_size == 0:
        raise ConfigError(f"missing or empty {report}")
    try:
        name = json.loads(report.read_text()).get("name")
    except json.JSONDecodeError as error:
        raise ConfigError(f"{report}: unread ({error})") from None
    if not name:
        raise ConfigError(f"{report} names no configuration")
    path = ROOT / "signoff" / f"{name}.toml"
    if not path.is_file():
        raise ConfigError(f"{report} names {name}, and there is no {path.relative_to(ROOT)}")
    return path


def load(path, seen=None):
    """The tables of a configuration and of every file that it includes, the included ones first."""
    path = pathlib.Path(path)
    seen = set() if seen is None else seen
    if path.resolve() in seen:
        raise ConfigError(f"{path} is included twice")
    seen.add(path.resolve())
    try:
        table = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ConfigError(f"{path}: unread ({error})") from None
    include = table.get("include", [])
    tables = []
    for name in [include] if isinstance(include, str) else include:
        tables += load(ROOT / name, seen)
    return tables + [(path, table)]


def period_ps(tables, clock, mode):
    """The period of a clock in a mode; the first entry that matches binds, as in sign-off."""
    for path, table in tables:
        for entry in table.get("timing", {}).get("clock", []):
            names = entry.get("name", [])
            modes = entry.get("modes")
            if any(fnmatch.fnmatchcase(clock, name) for name in names) and (modes is None or mode in modes):
                if "period_ns" not in entry:
                    raise ConfigError(f"{path}: the entry of {clock} in {mode} has no period_ns")
                return 1000.0 * float(entry["period_ns"])
    raise ConfigError(f"no period of {clock} in {mode} in {', '.join(str(path) for path, _ in tables)}")


def port_delay_ps(tables, port, mode, direction):
    """The largest input or output delay of a port in a mode; the first entry that sets it binds."""
    key = f"{direction}_ns"
    for path, table in tables:
        for entry in table.get("timing", {}).get("port", []):
            names = entry.get("name", [])
            modes = entry.get("modes")
            if key in entry and any(fnmatch.fnmatchcase(port, name) for name in names) and \
                    (modes is None or mode in modes):
                return 1000.0 * max(float(value) for value in entry[key])
    raise ConfigError(f"no {direction} delay of {port} in {mode} in {', '.join(str(path) for path, _ in tables)}")


def ir_drop_pct(tables):
    """The level's limit on static IR drop; a later file may only tighten it."""
    values = [(float(table["limits"]["ir_drop_pct"]), path) for path, table in tables
              if "ir_drop_pct" in table.get("limits", {})]
    if not values:
        raise ConfigError(f"no ir_drop_pct in {', '.join(str(path) for path, _ in tables)}")
    return min(values)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--run", help="a sign-off run's folder, with report.json")
    source.add_argument("--config", help="a sign-off configuration")
    parser.add_argument("figure", choices=("name", "period", "port", "ir"))
    parser.add_argument("words", nargs="*", help="period: CLOCK MODE; port: PORT MODE input|output")
    args = parser.parse_args()

    try:
        config = run_config(args.run) if args.run else pathlib.Path(args.config)
        tables = load(config)
        if args.figure == "name":
            value = config.stem
        elif args.figure == "period":
            if len(args.words) != 2:
                raise ConfigError("period takes a clock and a mode")
            value = f"{period_ps(tables, *args.words):g}"
        elif args.figure == "port":
            if len(args.words) != 3 or args.words[2] not in ("input", "output"):
                raise ConfigError("port takes a port, a mode and input or output")
            value = f"{port_delay_ps(tables, *args.words):g}"
        else:
            value = f"{ir_drop_pct(tables):g}"
    except ConfigError as error:
        print(f"signoff_config: FAIL {error}", file=sys.stderr)
        return 1
    print(value)
    return 0


if __name__ == "__main__":
    sys.exit(main())
