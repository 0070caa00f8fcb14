#!/usr/bin/env python3
# Design description of a patched copy

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="Point a copy's design description at the copy's own files.")
    parser.add_argument("design", help="the copy's design description, already patched")
    parser.add_argument("prefix", help="folder of the copy, relative to the project's root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    copy_root = pathlib.Path(args.design).parent
    design = json.loads(pathlib.Path(args.design).read_text())
    missing = []

    # Name a file of the copy from the project's root
    def in_copy(path):
        if not (copy_root / path).is_file():
            missing.append(path)
        return f"{args.prefix}/{path}"

    design["files"] = [in_copy(path) for path in design["files"]]
    design["inc"] = [in_copy(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [in_copy(path) for path in bench[key]]
    design["model"] = in_copy(design["model"])
    design["flow"]["sdc"] = [in_copy(path) for path in design["flow"]["sdc"]]

    if missing:
        for path in missing:
            print(f"eco_design: {path} is not in the copy {copy_root}", file=sys.stderr)
        sys.exit(1)
    pathlib.Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: wrote {args.output} for the copy in {args.prefix}")


if __name__ == "__main__":
    main()
