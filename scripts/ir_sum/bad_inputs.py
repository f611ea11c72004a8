import argparse
import csv
import pathlib
import shutil


def main():
    parser = argparse.ArgumentParser(description="Bad inputs for ir_sum.py, made from a real top run.")
    parser.add_argument("--top", type=pathlib.Path, required=True, help="the top's sign-off folder")
    parser.add_argument("--instance", default="g_slice[1].u_slice")
    parser.add_argument("--sag", type=float, default=0.03, help="volts taken off VDD at the instance's pins")
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    # a sagging rail at one slice: VDD lower at its pins
    sag = args.out / "sag"
    (sag / "ir").mkdir(parents=True, exist_ok=True)
    for name in ("report.json", "ir/VDD.log", "ir/VSS.log", "ir/VSS.voltage.csv"):
        shutil.copy(args.top / name, sag / name)
    with (args.top / "ir" / "VDD.voltage.csv").open() as source:
        rows = list(csv.reader(source))
    header = [name.strip().lower() for name in rows[0]]
    instance = header.index("instance")
    voltage = next(index for index, name in enumerate(header) if name.startswith("voltage"))
    lowered = 0
    for row in rows[1:]:
        if row[instance].strip().replace("\\", "") == args.instance:
            row[voltage] = f"{float(row[voltage]) - args.sag:.6f}"
            lowered += 1
    if not lowered:
        raise SystemExit(f"no pin of {args.instance} in {args.top / 'ir' / 'VDD.voltage.csv'}")
    with (sag / "ir" / "VDD.voltage.csv").open("w", newline="") as target:
        csv.writer(target).writerows(rows)

    # a voltage file without its voltage column
    blind = args.out / "blind"
    (blind / "ir").mkdir(parents=True, exist_ok=True)
    for name in ("report.json", "ir/VDD.log", "ir/VSS.log", "ir/VSS.voltage.csv"):
        shutil.copy(args.top / name, blind / name)
    with (blind / "ir" / "VDD.voltage.csv").open("w", newline="") as target:
        csv.writer(target).writerows([row[:voltage] + row[voltage + 1:] for row in rows])
    print(f"{sag}: VDD {args.sag * 1000:.0f} mV lower at {lowered} pins of {args.instance}; {blind}: no voltage column")


if __name__ == "__main__":
    main()
