import argparse
import json


def moved(path, source):
    for folder in ("rtl/", "tb/"):
        if path.startswith(folder) and not path.startswith("tb/models/"):
            return f"{source}/{path}"
    if path == "tb":
        return f"{source}/tb"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("source", help="folder of the patched copy, relative to the project's root")
    parser.add_argument("--test", action="append", default=[], help="a test that the patch adds")
    args = parser.parse_args()

    design = json.load(open(args.design))
    design["files"] = [moved(path, args.source) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.source) for path in bench["files"]]
    bench["inc"] = [moved(path, args.source) for path in bench["inc"]]
    for test in args.test:
        plusarg = f"+test={test}"
        if plusarg in bench["plusargs"]:
            raise SystemExit(f"design: {plusarg} is in the bench already")
        bench["plusargs"].append(plusarg)
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
