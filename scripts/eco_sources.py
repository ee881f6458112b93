#!/usr/bin/env python3
"""Copy rtl/ and tb/, apply an ECO's patches to the copy in order, and write a design file that names the copy."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the frozen design file")
    parser.add_argument("--patch", action="append", required=True, help="applied in the order given")
    parser.add_argument("--out", required=True, help="folder of the patched copy, relative to the project")
    parser.add_argument("--find-repository", action="store_true",
                        help="fault case only: let git find a repository around the copy, as it did before this "
                             "check, so that it skips the patch's files and the check must fail")
    args = parser.parse_args()

    # FRESH COPY
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, os.path.join(args.out, folder))

    # PATCHES
    # git apply refuses a patch that does not apply exactly. Run inside a repository's work tree, which
    # the copy is when build/ is a folder of the project rather than a link out of it, it takes the
    # patch's paths from that repository's top, skips every file outside the current folder and still
    # exits 0. The ceiling stops it from looking for a repository above the copy, and every file that
    # the patch names must be reported as applied.
    env = {key: value for key, value in os.environ.items() if key not in ("GIT_DIR", "GIT_WORK_TREE")}
    if not args.find_repository:
        env["GIT_CEILING_DIRECTORIES"] = os.path.dirname(os.path.realpath(args.out))
    for patch in args.patch:
        result = subprocess.run(["git", "apply", "--verbose", os.path.abspath(patch)], cwd=args.out,
                                capture_output=True, text=True, env=env)
        sys.stdout.write(result.stdout + result.stderr)
        if result.returncode != 0:
            sys.exit(f"{patch} does not apply to rtl/ and tb/")
        named = set()
        for line in open(patch):
            for mark in ("+++ b/", "--- a/"):
                if line.startswith(mark):
                    named.add(line[len(mark):].rstrip("\n").split("\t")[0])
        applied = set(re.findall(r"^Applied patch (\S+) cleanly\.$", result.stdout + result.stderr, re.M))
        if not named or named != applied:
            sys.exit(f"{patch}: not applied to {', '.join(sorted(named - applied)) or 'any file'} "
                     f"({len(applied)} of {len(named)} files applied)")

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
