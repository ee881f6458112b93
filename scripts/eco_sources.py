#!/usr/bin/env python3
"""Copy rtl/ and tb/, apply an ECO's patches to the copy in order, and write a design file that names the copy."""

import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the frozen design file")
    parser.add_argument("--patch", action="append", required=True, help="applied in the order given")
    parser.add_argument("--out", required=True, help="folder of the patched copy, relative to the project")
    args = parser.parse_args()

    # FRESH COPY
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, os.path.join(args.out, folder))

    # PATCHES
    # git apply works outside a repository and refuses a patch that does not apply exactly.
    for patch in args.patch:
        result = subprocess.run(["git", "apply", "--verbose", os.path.abspath(patch)], cwd=args.out,
                                capture_output=True, text=True)
        sys.stdout.write(result.stdout + result.stderr)
        if result.returncode != 0:
            sys.exit(f"{patch} does not apply to rtl/ and tb/")

    # DESIGN FILE
    def moved(path):
        top = path.split("/")[0]
        return os.path.join(args.out, path) if top in ("rtl", "tb") else path

    design = json.load(open(args.design))
    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    design["model"] = moved(design["model"])
    for path in design["files"] + bench["files"] + [design["model"]]:
        if not os.path.isfile(path):
            sys.exit(f"{path} is missing from the patched copy")
    json.dump(design, open(os.path.join(os.path.dirname(args.out.rstrip("/")), "design.json"), "w"), indent=2)


if __name__ == "__main__":
    main()
