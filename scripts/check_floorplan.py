#!/usr/bin/env python3
"""Hold a placed layout to the floorplan and scan targets."""
import argparse
import re
import sys

TARGET_UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
NOTCH_WIDTH_SHARE = 0.35
NOTCH_HEIGHT_SHARE = 0.40
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
ROW_ORIENTATION = {"lo": "FS", "hi": "FS"}  # MX in DEF terms, port 0 north, in the band below the notch
BANKS_BESIDE_NOTCH = {3: 1, 4: 1, 5: 2}     # banks whose two macros stand side by side in R0
MACRO_GRID, MACRO_GRID_OFFSET = 6.9, 0.8
SIGNAL_LAYERS = {"li1", "met1", "met2", "met3", "met4"}
CHAIN_CLOCKS = ["clk_core"] * 7 + ["clk_mgmt"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    components = re.findall(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", section)
    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"- (\S+) \+ NET", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        layer = re.search(r"LAYER (\S+)", entry)
        if name and place:
            pins[name.group(1)] = (int(place.group(1)) / units, int(place.group(2)) / units, layer.group(1) if layer else "")
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    signal_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) ", nets.group(1))) if nets else set()
    blockages = re.findall(r"- PLACEMENT.*?RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    return units, die, components, pins, signal_layers, blockages, text


def read_nets(text):
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    nets, net_of = {}, {}
    for entry in re.split(r"\n\s*- ", section.group(1))[1:]:
        name = entry.split(None, 1)[0]
        head = entry.split("+", 1)[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        nets[name] = pins
        for pin in pins:
            net_of[pin] = name
    return nets, net_of


def read_chain_report(path):
    rows = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "clock", "length"]:
        raise ValueError(f"{path} has no chain table")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 8:
            raise ValueError(f"unparsed line in {path}: {line}")
        rows[int(fields[0])] = {"clock": fields[1], "length": int(fields[2]), "first": fields[6], "last": fields[7]}
    return rows


def check_chains(text, components, report_path, check):
    masters = {name: master for name, master, *_ in components}
    nets, net_of = read_nets(text)

    def loads(net):
        # Scan data pins and ports reached from a net through buffers and inverter pairs.
        found, inversions, queue, seen = [], {net: 0}, [net], {net}
        while queue:
            current = queue.pop()
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    found.append((inst, pin, inversions[current]))
                    continue
                master = masters.get(inst, "")
                if pin == "SCD":
                    found.append((inst, pin, inversions[current]))
                elif pin == "A" and re.search(r"__((clk)?(buf|inv|bufinv|bufbuf)|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$", master):
                    output = net_of.get((inst, "Y" if "inv" in master else "X"))
                    if output and output not in seen:
                        seen.add(output)
                        inversions[output] = inversions[current] + ("inv" in master)
                        queue.append(output)
        return found

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            drivers = [(i, p) for i, p in nets[net] if i == "PIN" or p in OUTPUT_PINS]
            if len(drivers) != 1:
                return None
            driver, pin = drivers[0]
            if driver == "PIN":
                return pin
            master = masters.get(driver, "")
            if "__sdlclkp_" in master:
                net = net_of.get((driver, "CLK"))
            elif re.search(r"__(clk)?buf_\d+$", master):
                net = net_of.get((driver, "A"))
            else:
                return None
        return None

    try:
        report = read_chain_report(report_path)
    except (OSError, ValueError) as error:
        check(False, f"scan chain report: {error}")
        return
    check(sorted(report) == list(range(len(CHAIN_CLOCKS))), f"{len(report)} scan chains in the report (wanted {len(CHAIN_CLOCKS)})")
    scan_flops = {name for name, master in masters.items() if re.search(r"__sdf\w+_\d+$", master)}
    core_lengths = []
    in_chains = set()
    for chain, clock in enumerate(CHAIN_CLOCKS):
        row = report.get(chain)
        if row is None:
            continue
        check(row["clock"] == clock, f"chain {chain} on {row['clock']} (wanted {clock})")
        if clock == "clk_core":
            core_lengths.append(row["length"])

        # Walk the chain from its scan input to its scan output.
        members, clocks, fault = [], set(), None
        start = net_of.get(("PIN", f"scan_in[{chain}]")) or net_of.get(("PIN", f"scan_in\\[{chain}\\]"))
        net, parity = start, 0
        while net is not None and fault is None:
            reached = loads(net)
            steps = [(inst, pin, odd) for inst, pin, odd in reached if inst != "PIN" or pin.startswith("scan_out")]
            if len(steps) != 1:
                fault = f"{len(steps)} scan loads after {members[-1] if members else 'the scan input'}"
                break
            inst, pin, odd = steps[0]
            parity += odd
            if inst == "PIN":
                if pin.replace("\\", "") != f"scan_out[{chain}]":
                    fault = f"ends on {pin}"
                break
            if inst in in_chains or len(members) > len(scan_flops):
                fault = f"{inst} is reached twice"
                break
            members.append(inst)
            in_chains.add(inst)
            clocks.add(clock_of(inst))
            net = net_of.get((inst, "Q"))
        if start is None:
            fault = "no net on the scan input"
        check(fault is None, f"chain {chain} connected from scan_in[{chain}] to scan_out[{chain}]" + (f": {fault}" if fault else ""))
        if fault:
            continue
        check(parity % 2 == 0, f"chain {chain} shifts its data without inversion")
        check(len(members) == row["length"], f"chain {chain} holds {len(members)} flops in the layout (report {row['length']})")
        check(members[0] == row["first"] and members[-1] == row["last"], f"chain {chain} first and last flops as reported")
        check(clocks == {clock}, f"chain {chain} flops clocked by {sorted(c or 'unknown' for c in clocks)} (wanted {clock})")
        ends = [name for name in (members[0], members[-1]) if ".first_stage$" in name]
        last_scope = members[-1].split(".second_stage$")[0]
        if ".second_stage$" in members[-1] and any(name.startswith(last_scope + ".q$") for name in scan_flops):
            ends.append(members[-1])
        check(not ends, f"chain {chain} neither starts on a synchronizer first stage nor ends on an inner stage" + (f": {ends}" if ends else ""))
    if core_lengths:
        check(max(core_lengths) - min(core_lengths) <= 1, f"clk_core chains of {min(core_lengths)} to {max(core_lengths)} flops, balanced")
    # Spare flops for the ECO join a chain only when the ECO uses them.
    spares = {name for name in scan_flops if name.startswith("spare_")}
    missing = scan_flops - spares - in_chains
    check(not missing, f"{len(scan_flops) - len(spares)} scan flops, {len(missing)} outside the chains, {len(spares)} spare")
    check(0 < len(spares) and not (spares & in_chains), f"{len(spares)} spare scan flops, none in a chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--floorplan")
    parser.add_argument("--banks", type=int, choices=sorted(BANKS_BESIDE_NOTCH))
    parser.add_argument("--cell-area", type=float, help="standard-cell area of the floorplan's netlist, um2")
    parser.add_argument("--chains", help="scan chain report, by default reports/scan_chains.txt beside the floorplan")
    parser.add_argument("--fault-copy", nargs=2, metavar=("LAYOUT", "COPY"))
    parser.add_argument("--chain-fault-copy", nargs=2, metavar=("LAYOUT", "COPY"))
    args = parser.parse_args()

    if args.chain_fault_copy:
        source, copy = args.chain_fault_copy
        text = open(source).read()
        # The scan output of chain 2 loses its driver, which opens the chain at its end.
        net = re.search(r"\n\s*- \S+ [^;]*?\( PIN scan_out\\?\[2\\?\] \)[^;]*;", text)
        if not net:
            print("FAIL no net on scan_out[2] to cut")
            return 1
        entry = net.group(0)
        cut = re.sub(r"\( \S+ [XY] \) ?", "", entry, count=1)
        if cut == entry:
            print("FAIL the net of scan_out[2] has no driver to cut")
            return 1
        open(copy, "w").write(text.replace(entry, cut, 1))
        return 0

    if args.fault_copy:
        source, copy = args.fault_copy
        text = open(source).read()
        # Moves the first request pin to the west half of the south edge.
        text = re.sub(r"(- p0_req_valid \+ NET p0_req_valid.*?(?:PLACED|FIXED) \( )\S+ \S+( \))",
                      r"\g<1>100000 0\2", text, count=1, flags=re.S)
        open(copy, "w").write(text)
        return 0

    if args.banks is None:
        parser.error("--banks is needed to check a layout")
    failures = []
    units, die, components, pins, signal_layers, blockages, text = read_def(args.layout)
    width, height = die[2] - die[0], die[3] - die[1]
    notch_x, notch_y = width * (1 - NOTCH_WIDTH_SHARE), height * (1 - NOTCH_HEIGHT_SHARE)

    def check(ok, what):
        print(("PASS " if ok else "FAIL ") + what)
        if not ok:
            failures.append(what)

    # UTILIZATION AT THE FLOORPLAN
    report = open(args.floorplan.replace("1_floorplan.def", "reports/floorplan.txt")).read()
    cell_area = float(re.search(r"cell area (\d+) um2", report).group(1))
    _, fdie, fcomponents, _, _, fblockages, ftext = read_def(args.floorplan)
    core = re.findall(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", ftext)
    row_height = 2.72
    macro_count = sum(1 for _, master, *_ in fcomponents if master == MACRO)
    core_x0 = min(int(x) for x, _, _, _ in core) / units
    core_y0 = min(int(y) for _, y, _, _ in core) / units
    core_x1 = max(int(x) + int(count) * int(step) for x, _, count, step in core) / units
    core_y1 = max(int(y) for _, y, _, _ in core) / units + row_height
    notch_left = core_x0 + (core_x1 - core_x0) * (1 - NOTCH_WIDTH_SHARE)
    notch_bottom = core_y0 + (core_y1 - core_y0) * (1 - NOTCH_HEIGHT_SHARE)
    l_core = (core_x1 - core_x0) * (core_y1 - core_y0) - (core_x1 - notch_left) * (core_y1 - notch_bottom)
    macro_area = macro_count * 683.1 * 416.54
    utilization = cell_area / (l_core - macro_area)
    check(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization at the floorplan {100 * utilization:.1f}% (target {100 * TARGET_UTILIZATION:.0f}%)")

    # MACROS
    macros = [(name.replace("\\", ""), x, y, orient) for name, master, _, x, y, orient in components if master == MACRO]
    check(len(macros) == 2 * args.banks, f"{len(macros)} macros for {args.banks} banks")
    boxes = []
    for name, x, y, orient in macros:
        x, y = int(x) / units, int(y) / units
        bank, word = re.search(r"g_bank\[(\d+)\]\.u_bank\.u_ram_(lo|hi)", name).groups()
        beside_notch = int(bank) >= args.banks - BANKS_BESIDE_NOTCH[args.banks]
        wanted = "N" if beside_notch else ROW_ORIENTATION[word]
        check(orient == wanted, f"{name} orientation {orient} (wanted {wanted})")
        box = (x, y, x + 683.1, y + 416.54)
        above_grid = (box[3] - MACRO_GRID_OFFSET) % MACRO_GRID
        check(min(above_grid, MACRO_GRID - above_grid) < 0.01,
              f"{name} top edge {MACRO_GRID_OFFSET} um above a {MACRO_GRID} um grid line")
        check(box[2] <= notch_x + 1 or box[3] <= notch_y + 1, f"{name} clear of the notch")
        check(round(x * units) % 5 == 0 and round(y * units) % 5 == 0, f"{name} on the manufacturing grid")
        boxes.append((name, box))
    for i, (a, p) in enumerate(boxes):
        for b, q in boxes[i + 1:]:
            check(p[2] <= q[0] or q[2] <= p[0] or p[3] <= q[1] or q[3] <= p[1], f"{a} and {b} apart")

    # KEEP-OUTS
    halos = re.findall(r"\+ HALO (\S+) (\S+) (\S+) (\S+)", ftext)
    check(len(halos) == len(macros) and all(float(v) > 0 for h in halos for v in h), f"{len(halos)} macros with a keep-out")
    cells = [(name, int(x) / units, int(y) / units) for name, master, _, x, y, _ in components
             if master != MACRO and not master.startswith("sky130_fd_sc_hd__tap")]
    inside = 0
    for _, x, y in cells:
        for _, (x0, y0, x1, y1) in boxes:
            if x0 < x < x1 and y0 < y < y1:
                inside += 1
    check(inside == 0, f"{inside} cells inside a macro")
    in_notch = sum(1 for _, x, y in cells if x > notch_x + 1 and y > notch_y + 1)
    check(in_notch == 0, f"{in_notch} cells in the notch")

    # PINS BY SIDE
    def side(x, y):
        if x <= 1:
            return "west"
        if x >= width - 1:
            return "east"
        if y <= 1:
            return "south west half" if x < width / 2 else "south east half"
        if abs(y - notch_y) < 3 and x >= notch_x - 3:
            return "notch south"
        if abs(x - notch_x) < 3 and y >= notch_y - 3:
            return "notch west"
        return "inside"
    rules = [(r"p[01]_req_", "west"), (r"p[01]_res_", "east"), (r"cfg_rx_|clk_mgmt$|rst_mgmt_n$", "notch south"),
             (r"cfg_tx_|clk_core$|rst_core_n$", "notch west"), (r"scan_|test_mode$", "south east half")]
    for name, (x, y, layer) in sorted(pins.items()):
        if name in ("VPWR", "VGND"):
            continue
        wanted = next((edge for pattern, edge in rules if re.match(pattern, name)), None)
        got = side(x, y)
        check(wanted == got, f"pin {name} on {got} (wanted {wanted})")
    core_pins = [pins[n][1] for n in ("clk_core", "rst_core_n") if n in pins]
    check(len(core_pins) == 2 and all(notch_y <= y <= notch_y + 50 for y in core_pins),
          "clk_core and rst_core_n within 50 um of the notch's inner corner")

    # ECO PROVISIONS
    # Spare cells and pipe 1's result register lie in channel S, below row A; the register near the
    # middle of the die, within reach of the east edge and the west half of the south edge.
    row_a_bottom = min(box[1] for _, box in boxes)
    spares = [(x, y) for name, x, y in cells if name.startswith("spare_")]
    check(len(spares) > 0 and all(y < row_a_bottom for _, y in spares),
          f"{len(spares)} spare cells, all in channel S below y {row_a_bottom:.1f}")
    result = [(x, y) for name, x, y in cells if re.match(r"u_core\.g_pipe\\?\[1\\?\]\.u_result\.", name)]
    check(len(result) > 0 and all(y < row_a_bottom and abs(x - width / 2) < 0.1 * width for x, y in result),
          f"{len(result)} cells of pipe 1's result register in channel S within a tenth of the width of the middle")

    # ROUTING LAYERS
    check(not (signal_layers - SIGNAL_LAYERS), f"signal wires on {sorted(signal_layers) or 'no layer yet'}, none above met4")
    check(not re.search(r"\nNETS.*?(?:ROUTED|NEW) met5 .*?END NETS", text, re.S), "nothing but power on met5")

    # SCAN
    flops = [master for _, master, *_ in components if re.match(r"sky130_fd_sc_hd__df", master)]
    check(not flops, f"{len(flops)} flops without scan")
    check_chains(text, components, args.chains or args.floorplan.replace("1_floorplan.def", "reports/scan_chains.txt"), check)

    print(f"{len(failures)} failed" if failures else "floorplan check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
