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
    args = parser.parse_args()

    design = json.load(open(args.design))
    design["files"] = [moved(path, args.source) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.source) for path in bench["files"]]
    bench["inc"] = [moved(path, args.source) for path in bench["inc"]]
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
