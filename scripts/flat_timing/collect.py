import argparse
import pathlib
import sys

PLACEMENTS = tuple(f"g_slice[{index}].u_slice" for index in range(4))
KEYS = (
    "mode", "corner", "period_ps", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps",
    "setup_worst_path", "hold_worst_path",
    *(f"{check}_worst_{slice}" for slice in PLACEMENTS for check in ("setup", "hold")),
    "budget_worst", "budget_ports", "budget_untimed", "budget_not_judged", "budget_breaches", "result",
)


def read_summary(path):
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, tab, value = line.partition("\t")
        if not tab or key not in KEYS:
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
        values[key] = value
    missing = [key for key in KEYS if key not in values]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow fast")
    args = parser.parse_args()

    faults = []
    rows = []
    for mode in args.modes.split():
        for corner in args.corners.split():
            session = args.folder / f"{mode}_{corner}"
            status = session / "status"
            summary = session / "summary.tsv"
            if not status.is_file():
                faults.append(f"{mode} {corner}: the session did not run ({status} missing)")
                continue
            code = status.read_text().strip()
            if not summary.is_file():
                faults.append(f"{mode} {corner}: no summary, exit code {code} (see {session}.log)")
                continue
            try:
                values = read_summary(summary)
            except ValueError as error:
                faults.append(str(error))
                continue
            if (values["mode"], values["corner"]) != (mode, corner):
                faults.append(f"{summary}: written for {values['mode']} {values['corner']}")
                continue
            passed = values["result"] == "PASS"
            if passed != (code == "0"):
                faults.append(f"{mode} {corner}: result {values['result']} but exit code {code}")
            elif not passed:
                faults.append(f"{mode} {corner}: failed (see {session}.log)")
            untimed = session / "untimed.tsv"
            if not untimed.is_file():
                faults.append(f"{mode} {corner}: no list of untimed ports ({untimed} missing)")
                continue
            values["untimed"] = [line.split("\t") for line in untimed.read_text().splitlines()[1:]]
            if any(len(fields) != 3 for fields in values["untimed"]):
                faults.append(f"{untimed}: unparsed line")
                continue
            rows.append(values)

    header = ("mode", "corner", "period", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "budget breaches", "result")
    table = [header] + [
        (row["mode"], row["corner"], row["period_ps"], row["setup_wns_ps"], row["setup_tns_ps"], row["hold_wns_ps"],
         row["hold_tns_ps"], row["budget_breaches"], row["result"])
        for row in rows
    ]
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    for line in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    for row in rows:
        print(f"{row['mode']} {row['corner']}: worst setup {row['setup_worst_path']}")
        print(f"{row['mode']} {row['corner']}: worst hold {row['hold_worst_path']}")
        for slice in PLACEMENTS:
            print(f"{row['mode']} {row['corner']}: across {slice}, worst setup {row[f'setup_worst_{slice}']}, "
                  f"worst hold {row[f'hold_worst_{slice}']}")
        print(f"{row['mode']} {row['corner']}: port budget, worst {row['budget_worst']}; "
              f"{row['budget_ports']} ports measured, untimed {row['budget_untimed']}, "
              f"not judged {row['budget_not_judged']} (reasons in {row['mode']}_{row['corner']}/untimed.tsv)")
        for port, verdict, reason in row["untimed"]:
            if verdict == "untimed":
                print(f"{row['mode']} {row['corner']}: untimed {port}: {reason}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"flat timing: {len(rows) - sum(row['result'] != 'PASS' for row in rows)} passed, "
          f"{len(faults)} failed")
    return 1 if faults or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
