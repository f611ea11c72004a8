import argparse
import csv
import json
import pathlib
import shutil



def copy_run(source, target, names):
    (target / "ir").mkdir(parents=True, exist_ok=True)
    for name in names:
        shutil.copy(source / name, target / name)


def write_rows(path, rows):
    with path.open("w", newline="") as target:
        csv.writer(target).writerows(rows)


def main():
    parser = argparse.ArgumentParser(description="Bad inputs for ir_sum.py, made from real runs.")
    parser.add_argument("--top", type=pathlib.Path, required=True, help="the top's sign-off folder")
    parser.add_argument("--slice", type=pathlib.Path, help="the slice's sign-off folder, for the mixed case")
    parser.add_argument("--other-config", help="a slice configuration of another clock, for the mixed case")
    parser.add_argument("--instance", default="g_slice[1].u_slice")
    parser.add_argument("--sag", type=float, default=0.03, help="volts taken off VDD at the instance's pins")
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    with (args.top / "ir" / "VDD.voltage.csv").open() as source:
        rows = list(csv.reader(source))
    header = [name.strip().lower() for name in rows[0]]
    instance = header.index("instance")
    voltage = next(index for index, name in enumerate(header) if name.startswith("voltage"))
    pins = [row for row in rows[1:] if row[instance].strip().replace("\\", "") == args.instance]
    if not pins:
        raise SystemExit(f"no pin of {args.instance} in {args.top / 'ir' / 'VDD.voltage.csv'}")
    top_files = ("report.json", "ir/VDD.log", "ir/VSS.log", "ir/VSS.voltage.csv")
    made = []

    # a sagging rail at one slice: VDD lower at its pins
    sag = args.out / "sag"
    copy_run(args.top, sag, top_files)
    sagged = [list(row) for row in rows]
    for row in sagged[1:]:
        if row[instance].strip().replace("\\", "") == args.instance:
            row[voltage] = f"{float(row[voltage]) - args.sag:.6f}"
    write_rows(sag / "ir" / "VDD.voltage.csv", sagged)
    made.append(f"{sag}: VDD {args.sag * 1000:.0f} mV lower at {len(pins)} pins of {args.instance}")

    # a voltage file without its voltage column
    blind = args.out / "blind"
    copy_run(args.top, blind, top_files)
    write_rows(blind / "ir" / "VDD.voltage.csv", [row[:voltage] + row[voltage + 1:] for row in rows])
    made.append(f"{blind}: no voltage column")

    # the slice's run under the name of a configuration of another clock
    if args.slice and args.other_config:
        mixed = args.out / "mixed"
        copy_run(args.slice, mixed, ("ir/VDD.log", "ir/VSS.log", "ir/VDD.voltage.csv", "ir/VSS.voltage.csv"))
        report = json.loads((args.slice / "report.json").read_text())
        report["name"] = args.other_config
        (mixed / "report.json").write_text(json.dumps(report))
        made.append(f"{mixed}: the slice's run named {args.other_config}")
    print("\n".join(made))


if __name__ == "__main__":
    main()
