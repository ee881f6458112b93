#!/usr/bin/env python3
"""Write a frozen table's exceptions: the start layout's cells that later stages removed, moved, or resized and
moved."""

import argparse
import re
import sys


# LAYOUT READING
def read_components(path):
    """Component name (as sign-off prints it, without escapes) -> (master, x, y, orientation)."""
    text = open(path).read()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit(f"{path} has no COMPONENTS section")
    components = {}
    for statement in match.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        fields = re.match(r"- (\S+) (\S+)(.*)$", statement)
        if not fields:
            sys.exit(f"{path}: unparsed component statement: {statement[:80]}")
        name = fields.group(1).replace("\\", "")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", fields.group(3))
        if not place:
            sys.exit(f"{path}: component {name} is not placed")
        components[name] = (fields.group(2), int(place.group(1)), int(place.group(2)), place.group(3))
    if len(components) != int(match.group(1)):
        sys.exit(f"{path}: {len(components)} components read, {match.group(1)} declared")
    return components


def spacer_masters(path):
    """Fill and decap masters, which every stage removes and places again."""
    masters = set()
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and words[:3] == ["CLASS", "CORE", "SPACER"]:
            masters.add(name)
    if not masters:
        sys.exit(f"{path} names no fill master")
    return masters


# CHANGES BY STAGE
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the layout that the frozen table starts from")
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--diode", default="sky130_fd_sc_hd__diode_2")
    parser.add_argument("--stage", nargs=2, action="append", required=True, metavar=("NAME", "DEF"),
                        help="each stage's final DEF, in the order the stages ran")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Sign-off's placement compare passes over fill and antenna diodes, and fails an exception that
    # matches no change, so neither is listed.
    skipped = spacer_masters(args.cell_lef) | {args.diode}
    start = read_components(args.start)
    kept = {name: cell for name, cell in start.items() if cell[0] not in skipped}
    previous = start
    changes = []
    seen = set()
    for stage, path in args.stage:
        layout = read_components(path)
        for kind in ("removed", "resized", "moved"):
            names = []
            for name, cell in kept.items():
                if name in seen or name not in previous:
                    continue
                now = layout.get(name)
                before = previous[name]
                if kind == "removed" and now is None:
                    names.append(name)
                elif kind == "resized" and now is not None and now[0] != before[0]:
                    names.append(name)
                elif kind == "moved" and now is not None and now[0] == before[0] and now[1:] != before[1:]:
                    names.append(name)
            seen.update(names)
            changes.append((stage, kind, sorted(names)))
        previous = layout

    # Only changes that the last layout still shows are exceptions. Sign-off's placement compare reads a
    # cell's place and not its master, and fails an exception that matches no change, so a cell resized
    # in place is not listed.
    final = previous
    with open(args.out, "w") as out:
        out.write("# Written by scripts/frozen_except.py from the layouts of the start and of each stage.\n")
        out.write("[frozen]\nexcept = [\n")
        for stage, kind, names in changes:
            names = [name for name in names if final.get(name) is None or final[name][1:] != start[name][1:]]
            if not names:
                continue
            reason = {"removed": "removed (logic swept after the splice, or by the repair)",
                      "resized": "resized and moved by the repair", "moved": "moved by the legalization or the repair"}[kind]
            out.write(f"    # {stage}: {len(names)} {reason}\n")
            for name in names:
                out.write(f'    "{name}",\n')
        out.write("]\n")
    for stage, kind, names in changes:
        print(f"{stage}: {len(names)} {kind}")


if __name__ == "__main__":
    main()
