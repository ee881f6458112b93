#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# LIMITS OF THE ECO
# The specification's allowed disturbance: cells moved or resized against the base's standard cells,
# and the area of added cells against the base's cell area.
MOVED_OR_RESIZED_SHARE = 0.03
ADDED_AREA_SHARE = 0.02
# Fill, decap and tap cells are physical only and count in neither figure, as in sign-off's cell count.
FILL_MASTERS = ("sky130_fd_sc_hd__decap_", "sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__tapvpwrvgnd_")
FLOP_MASTER = re.compile(r"sky130_fd_sc_hd__s?df")


def read_def(path):
    """Components, pins and die of a DEF."""
    components = {}
    pins = {}
    die = None
    section = None
    statement = ""
    with open(path) as file:
        for line in file:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
            elif section:
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if section == "components":
                    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                    location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
                    components[words[1]] = (words[2], location)
                else:
                    text = " ".join(words)
                    if "+ SPECIAL" in text:
                        continue
                    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if not layer or not place:
                        sys.exit(f"FAIL unparsed pin in {path}: {text[:120]}")
                    x, y = int(place.group(2)), int(place.group(3))
                    box = [int(layer.group(index)) for index in range(2, 6)]
                    if place.group(4) not in ("N", "S", "FN", "FS"):
                        box = [box[1], box[0], box[3], box[2]]
                    shape = (layer.group(1), min(x + box[0], x + box[2]), min(y + box[1], y + box[3]),
                             max(x + box[0], x + box[2]), max(y + box[1], y + box[3]))
                    pins[words[1]] = shape
    if die is None or not components or not pins:
        sys.exit(f"FAIL {path} has no die, components or pins")
    return components, pins, die


def read_netlist(path):
    """Instances of a structural netlist, each with its master and its pin connections."""
    with open(path) as file:
        text = file.read()
    instances = {}
    pattern = re.compile(r"^\s*(sky130_\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        name = match.group(2).strip()
        if name.startswith("\\"):
            name = name[1:]
        connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        instances[name] = (match.group(1), {pin: net.strip() for pin, net in connections.items()})
    if not instances:
        sys.exit(f"FAIL no instances read from {path}")
    return instances


def read_cell_areas(path):
    areas = {}
    macro = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                areas[macro] = float(words[1]) * float(words[3])
    if not areas:
        sys.exit(f"FAIL no cell sizes in {path}")
    return areas


def read_scan_order(path):
    chains = {}
    with open(path) as file:
        next(file)
        for line in file:
            words = line.split()
            if len(words) == 3:
                chains[words[2].replace("\\", "")] = int(words[0])
    if not chains:
        sys.exit(f"FAIL no scan flops in {path}")
    return chains


def plain(name):
    return name.replace("\\", "")


def fault_copy(source, target, pin):
    """Copy of a DEF in which one more pin stands on the west half of the south edge."""
    with open(source) as file:
        lines = file.readlines()
    die = [int(value) for value in re.findall(r"-?\d+", next(line for line in lines if line.startswith("DIEAREA")))]
    inside = False
    moved = False
    bottom = 0
    for index, line in enumerate(lines):
        if re.match(rf"\s*- {re.escape(pin)} \+ NET", line):
            inside = True
        layer = re.search(r"\+ LAYER \S+ \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)", line)
        if inside and layer:
            bottom = min(int(layer.group(1)), int(layer.group(2)))
        if inside and re.search(r"\+ (PLACED|FIXED) \(", line):
            lines[index] = re.sub(r"\( -?\d+ -?\d+ \) \S+ ;", f"( {die[2] // 4} {-bottom} ) N ;", line)
            inside = False
            moved = True
    if not moved:
        sys.exit(f"no pin {pin} in {source}")
    with open(target, "w") as file:
        file.writelines(lines)


parser = argparse.ArgumentParser(description="Cells and pins that the ECO touched, against the allowed disturbance.")
parser.add_argument("--base-def")
parser.add_argument("--base-netlist")
parser.add_argument("--eco-def")
parser.add_argument("--eco-netlist")
parser.add_argument("--scan-order", help="the base's scan order: chain, position, flop")
parser.add_argument("--cell-lef", help="the cell library's LEF, for cell areas")
parser.add_argument("--moved-pins", default="p1_res_*",
                    help="the only pins that may move, to the west half of the south edge; empty for none")
parser.add_argument("--fault-copy", nargs=2, metavar=("DEF", "COPY"))
parser.add_argument("--fault-pin")
args = parser.parse_args()

if args.fault_copy:
    fault_copy(args.fault_copy[0], args.fault_copy[1], args.fault_pin)
    sys.exit(0)
for option in ("base_def", "base_netlist", "eco_def", "eco_netlist", "scan_order", "cell_lef"):
    if getattr(args, option) is None:
        parser.error(f"--{option.replace('_', '-')} is needed")

base_cells, base_pins, die = read_def(args.base_def)
eco_cells, eco_pins, eco_die = read_def(args.eco_def)
base_netlist = read_netlist(args.base_netlist)
eco_netlist = read_netlist(args.eco_netlist)
areas = read_cell_areas(args.cell_lef)
scan_chain = read_scan_order(args.scan_order)
failures = []


def standard(master):
    return master in areas and not master.startswith(FILL_MASTERS)


def area(master):
    return areas.get(master, 0.0)


# CELLS
base_standard = {name: cell for name, cell in base_cells.items() if standard(cell[0])}
eco_standard = {name: cell for name, cell in eco_cells.items() if standard(cell[0])}
base_area = sum(area(master) for master, _ in base_standard.values())
unknown = sorted({cell[0] for cell in list(base_cells.values()) + list(eco_cells.values())
                  if cell[0] not in areas and not cell[0].startswith("sky130_sram")})
if unknown:
    failures.append(f"masters without a size in the cell LEF: {' '.join(unknown[:5])}")

moved = sorted(name for name, (master, place) in eco_standard.items()
               if name in base_standard and base_standard[name][0] == master and base_standard[name][1] != place)
resized = sorted(name for name, (master, _) in eco_standard.items()
                 if name in base_standard and base_standard[name][0] != master)
added = sorted(name for name in eco_standard if name not in base_standard)
removed = sorted(name for name in base_standard if name not in eco_standard)
macros_touched = sorted(name for name, cell in base_cells.items()
                        if cell[0].startswith("sky130_sram") and eco_cells.get(name) != cell)
fill_base = sum(1 for cell in base_cells.values() if cell[0].startswith(FILL_MASTERS))
fill_eco = sum(1 for cell in eco_cells.values() if cell[0].startswith(FILL_MASTERS))

moved_area = sum(area(eco_standard[name][0]) for name in moved)
resized_area = sum(area(eco_standard[name][0]) - area(base_standard[name][0]) for name in resized)
added_area = sum(area(eco_standard[name][0]) for name in added)
removed_area = sum(area(base_standard[name][0]) for name in removed)
touched_limit = MOVED_OR_RESIZED_SHARE * len(base_standard)
added_limit = ADDED_AREA_SHARE * base_area

print(f"base: {len(base_standard)} standard cells, {base_area:.1f} um2, {fill_base} fill, decap and tap cells")
print(f"eco:  {len(eco_standard)} standard cells, {fill_eco} fill, decap and tap cells")
print()
print(f"{'change':<10} {'cells':>7} {'share':>8} {'area um2':>11}")
for label, names, change_area in (("moved", moved, moved_area), ("resized", resized, resized_area),
                                  ("added", added, added_area), ("removed", removed, removed_area)):
    print(f"{label:<10} {len(names):>7} {100.0 * len(names) / len(base_standard):>7.3f}% {change_area:>11.1f}")
print()

touched = len(moved) + len(resized)
verdict = "PASS" if touched <= touched_limit else "FAIL"
print(f"{verdict} moved or resized: {touched} cells, {100.0 * touched / len(base_standard):.3f}% "
      f"of standard cells, limit {100 * MOVED_OR_RESIZED_SHARE:.0f}% ({touched_limit:.0f})")
if verdict == "FAIL":
    failures.append("moved or resized")
verdict = "PASS" if added_area <= added_limit else "FAIL"
print(f"{verdict} added area: {added_area:.1f} um2, {100.0 * added_area / base_area:.3f}% of the base's "
      f"cell area, limit {100 * ADDED_AREA_SHARE:.0f}% ({added_limit:.1f} um2)")
if verdict == "FAIL":
    failures.append("added area")
verdict = "PASS" if not macros_touched else "FAIL"
print(f"{verdict} macros unchanged: {len(macros_touched)} moved or changed")
if macros_touched:
    failures.append("macros")

# NETLIST
# The netlists must agree with the DEFs on what was added and removed.
netlist_added = sorted(name for name in eco_netlist if name not in base_netlist and standard(eco_netlist[name][0]))
netlist_removed = sorted(name for name in base_netlist if name not in eco_netlist and standard(base_netlist[name][0]))
netlist_resized = sorted(name for name in eco_netlist
                         if name in base_netlist and standard(eco_netlist[name][0])
                         and base_netlist[name][0] != eco_netlist[name][0])
same = (set(map(plain, netlist_added)) == set(map(plain, added))
        and set(map(plain, netlist_removed)) == set(map(plain, removed))
        and set(map(plain, netlist_resized)) == set(map(plain, resized)))
print(f"{'PASS' if same else 'FAIL'} netlists agree with the DEFs: {len(netlist_added)} added, "
      f"{len(netlist_removed)} removed, {len(netlist_resized)} resized")
if not same:
    failures.append("netlists and DEFs disagree")

# ADDED FLOPS
# A new flop must be clocked from a leaf net that already clocks base flops, and must sit in a chain:
# its scan input from, or its output to, a flop of one of the base's chains.
base_leaves = {}
for name, (master, pins) in base_netlist.items():
    if FLOP_MASTER.match(master) and "CLK" in pins:
        base_leaves.setdefault(pins["CLK"], []).append(name)
flops = [name for name in added if FLOP_MASTER.match(eco_standard[name][0])]
print(f"added flops: {len(flops)}")
for name in flops:
    master, pins = eco_netlist.get(name) or eco_netlist.get("\\" + name) or (None, {})
    leaf = pins.get("CLK", "")
    chains = set()
    for other, (other_master, other_pins) in eco_netlist.items():
        if plain(other) not in scan_chain:
            continue
        if other_pins.get("SCD") == pins.get("Q") or other_pins.get("Q") == pins.get("SCD"):
            chains.add(scan_chain[plain(other)])
    joined_leaf = leaf in base_leaves
    verdict = "PASS" if joined_leaf and chains else "FAIL"
    print(f"{verdict} flop {name}: clock leaf {leaf or 'none'} ({len(base_leaves.get(leaf, []))} base flops), "
          f"chain {' '.join(map(str, sorted(chains))) or 'none'}")
    if verdict == "FAIL":
        failures.append(f"flop {name}")

# PINS
south_west = (die[0], die[1], (die[0] + die[2]) / 2.0)
moved_pins = sorted(name for name in base_pins if eco_pins.get(name) != base_pins[name])
missing = sorted(set(base_pins) ^ set(eco_pins))
if missing:
    failures.append("pins added or removed")
    print(f"FAIL pins added or removed: {' '.join(missing)}")
print(f"pins moved: {len(moved_pins)}")
for name in moved_pins:
    if name not in eco_pins:
        continue
    layer, x_low, y_low, x_high, y_high = eco_pins[name]
    on_south_west = y_low == south_west[1] and x_low >= south_west[0] and x_high <= south_west[2]
    allowed = args.moved_pins and fnmatch.fnmatchcase(name, args.moved_pins)
    if allowed and on_south_west:
        continue
    reason = "is on the south edge's west half" if on_south_west else f"is at {x_low / 1000:.2f} {y_low / 1000:.2f} um"
    rule = f"only {args.moved_pins} may move, to the south edge's west half" if args.moved_pins else "no pin may move"
    print(f"FAIL pin {name} moved and {reason}, but {rule}")
    failures.append(f"pin {name}")
if not args.moved_pins:
    print(f"{'FAIL' if moved_pins else 'PASS'} pins: {len(moved_pins)} of {len(base_pins)} moved, none may move")
stay = sorted(name for name in eco_pins if fnmatch.fnmatchcase(name, args.moved_pins))
away = [name for name in stay if not (eco_pins[name][2] == south_west[1] and eco_pins[name][1] >= south_west[0]
                                      and eco_pins[name][3] <= south_west[2])]
if args.moved_pins:
    verdict = "PASS" if stay and not away else "FAIL"
    print(f"{verdict} pins {args.moved_pins}: {len(stay) - len(away)} of {len(stay)} on the west half of the south edge, "
          f"x {min(eco_pins[name][1] for name in stay) / 1000:.2f} to {max(eco_pins[name][3] for name in stay) / 1000:.2f} um "
          f"of {die[2] / 1000:.2f}" if stay else f"FAIL no pin matches {args.moved_pins}")
    if verdict == "FAIL":
        failures.append(f"pins {args.moved_pins}")
if eco_die != die:
    failures.append("die")
    print("FAIL the die changed")

# CELLS TOUCHED
print()
for label, names in (("moved", moved), ("resized", resized), ("added", added), ("removed", removed)):
    for name in names:
        before = base_standard.get(name)
        after = eco_standard.get(name)
        print(f"{label:<8} {name} {before[0] if before else '-'} -> {after[0] if after else '-'} "
              f"{'%.2f %.2f' % (before[1][0] / 1000, before[1][1] / 1000) if before and before[1] else '-'} -> "
              f"{'%.2f %.2f' % (after[1][0] / 1000, after[1][1] / 1000) if after and after[1] else '-'}")

if failures:
    print(f"\nFAIL eco-report: {', '.join(failures)}")
    sys.exit(1)
print("\nPASS eco-report: every limit met")
