#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

SHIFT_PERIOD_NS = 40.0
MARGIN = 16
CHAINS = 8
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"


def read_chains(path):
    rows = {}
    if not pathlib.Path(path).is_file():
        sys.exit(f"FAIL no chain report {path}")
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "clock", "length"]:
        sys.exit(f"FAIL {path} has no chain table")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) < 8:
            sys.exit(f"FAIL unparsed line in {path}: {line}")
        rows[int(fields[0])] = {"clock": fields[1], "length": int(fields[2]), "scan_in": fields[4],
                                "scan_out": fields[5], "first": fields[6], "last": fields[7]}
    if sorted(rows) != list(range(CHAINS)):
        sys.exit(f"FAIL {path} lists chains {sorted(rows)}, not 0 to {CHAINS - 1}")
    for chain, row in rows.items():
        if (row["scan_in"], row["scan_out"]) != (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            sys.exit(f"FAIL chain {chain} runs from {row['scan_in']} to {row['scan_out']}")
    return rows


def read_ports(netlist):
    text = pathlib.Path(netlist).read_text()
    header = re.search(r"\bmodule\s+fdb\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not header:
        sys.exit(f"FAIL no module fdb in {netlist}")
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header.group(2), re.M):
        ports.append((direction, (width or "").strip(), name))
    if not ports:
        sys.exit(f"FAIL no ports found in {netlist}")
    return ports


def sram_stub(lef):
    text = pathlib.Path(lef).read_text()
    macro = re.search(rf"MACRO {SRAM}\b(.*?)END\s+{SRAM}\b", text, re.S)
    if not macro:
        sys.exit(f"FAIL no {SRAM} in {lef}")
    buses = {}
    for name, body in re.findall(r"PIN (\S+)(.*?)END\s+\1\s", macro.group(1), re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        base, index = re.match(r"([^\[]+)(?:\[(\d+)\])?", name).groups()
        buses.setdefault(base, [direction, -1])
        if index is not None:
            buses[base][1] = max(buses[base][1], int(index))
    lines = [f"module {SRAM} ("]
    lines.append(",\n".join(f"  {'output' if d == 'output' else 'input'} wire {f'[{m}:0] ' if m >= 0 else ''}{b}"
                            for b, (d, m) in buses.items()))
    lines.append(");")
    # The read data stays unknown, so that a chain that depended on it would show X.
    for base, (direction, _) in buses.items():
        if direction == "output":
            lines.append(f"  assign {base} = 'x;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def testbench(chains, ports):
    longest = max(row["length"] for row in chains.values())
    connections = []
    declarations = []
    driven = ("clk_core", "clk_mgmt", "rst_core_n", "rst_mgmt_n", "scan_en", "test_mode", "scan_in")
    for direction, width, name in ports:
        if name in driven:
            pass
        elif direction == "input":
            declarations.append(f"  logic {width} {name} = 'x;" if width else f"  logic {name} = 'x;")
        else:
            declarations.append(f"  wire {width} {name};" if width else f"  wire {name};")
        connections.append(f"    .{name}({name})")
    lengths = ", ".join(str(chains[c]["length"]) for c in range(CHAINS))
    on_mgmt = [c for c in range(CHAINS) if chains[c]["clock"] == "clk_mgmt"]
    mgmt_test = " || ".join(f"chain == {c}" for c in on_mgmt) or "0"
    half = SHIFT_PERIOD_NS / 2
    limit = (2 * longest + MARGIN + 10) * SHIFT_PERIOD_NS
    calls = "\n".join(f"      shift_chain({c});" for c in range(CHAINS))
    return f"""`timescale 1ns/1ps
module scan_tb;
  logic clk_core = 1'b0;
  logic clk_mgmt = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_mgmt_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;

  // Functional inputs stay unknown, since shifting must not depend on them.
{chr(10).join(declarations)}

  fdb dut (
{(','+chr(10)).join(connections)}
  );

  // CLOCKS
  // Both clocks shift at 25 MHz, and clk_mgmt is set apart in phase because the two are unrelated.
  always #{half} clk_core = ~clk_core;
  initial begin
    #7.0;
    forever #{half} clk_mgmt = ~clk_mgmt;
  end

  // PATTERN
  // Alternating bits, then a single one at a place of its own in each chain, then pseudo-random bits.
  localparam int LENGTH [{CHAINS}] = '{{{lengths}}};
  localparam int MARGIN = {MARGIN};

  function automatic logic pattern(int chain, int index);
    int unsigned mixed;
    if (index < 64) return logic'(index % 2);
    if (index < 128) return logic'(index == 72 + 5 * chain);
    mixed = (index * 32'd1103515245 + chain * 32'd12345 + 32'd2654435761) ^ (index << 7);
    return mixed[16];
  endfunction

  int mismatches [{CHAINS}];
  int unknowns [{CHAINS}];

  task automatic shift_chain(int chain);
    int bits = LENGTH[chain] + MARGIN;
    logic expected;
    logic observed;
    for (int cycle = 0; cycle < bits + LENGTH[chain]; cycle++) begin
      if ({mgmt_test}) @(negedge clk_mgmt);
      else @(negedge clk_core);
      observed = scan_out[chain];
      if (cycle >= LENGTH[chain]) begin
        expected = pattern(chain, cycle - LENGTH[chain]);
        if (observed !== expected) begin
          if ($isunknown(observed)) unknowns[chain]++;
          if (mismatches[chain] < 5)
            $display("chain %0d: bit %0d left as %b after %0d shifts, expected %b",
                     chain, cycle - LENGTH[chain], observed, LENGTH[chain], expected);
          mismatches[chain]++;
        end
      end
      scan_in[chain] = cycle < bits ? pattern(chain, cycle) : 1'b0;
    end
    $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches, %0d unknown",
             chain, LENGTH[chain], bits, mismatches[chain], unknowns[chain]);
  endtask

  // SHIFT
  initial begin
    int failed;
    fork
{calls}
    join
    failed = 0;
    for (int chain = 0; chain < {CHAINS}; chain++) begin
      if (mismatches[chain] != 0) begin
        $display("SCAN CHAIN %0d FAIL", chain);
        failed++;
      end else begin
        $display("SCAN CHAIN %0d PASS", chain);
      end
    end
    if (failed != 0) $error("scan shift: %0d of {CHAINS} chains failed", failed);
    else $display("scan shift: all {CHAINS} chains passed");
    $finish;
  end

  initial begin
    #{limit};
    $fatal(1, "scan shift: time-out");
  end
endmodule
"""


def run(args):
    chains = read_chains(args.chains)
    ports = read_ports(args.netlist)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "sram_stub.v").write_text(sram_stub(args.sram_lef))
    (out / "scan_tb.sv").write_text(testbench(chains, ports))
    models = pathlib.Path(args.cell_models)
    files = ["+define+FUNCTIONAL", "+define+UNIT_DELAY=#1",
             str(models / "primitives.v"), str(models / "sky130_fd_sc_hd.v"),
             str((out / "sram_stub.v").resolve()), str(pathlib.Path(args.netlist).resolve()),
             str((out / "scan_tb.sv").resolve())]
    for path in files[2:]:
        if not pathlib.Path(path).is_file():
            sys.exit(f"FAIL missing {path}")
    (out / "files.f").write_text("\n".join(files) + "\n")

    log = out / "sim.log"
    with open(log, "w") as handle:
        try:
            status = subprocess.run([args.simulator, "scan_tb", str(out / "files.f")], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"FAIL the simulator did not run to its end: {error}")
    text = log.read_text()
    results = dict(re.findall(r"^SCAN CHAIN (\d+) (PASS|FAIL)$", text, re.M))
    for line in re.findall(r"^chain \d+: .*$", text, re.M):
        print(line)
    if len(results) != CHAINS:
        print(text[-3000:])
        sys.exit(f"FAIL the simulation reported {len(results)} of {CHAINS} chains (log: {log})")
    failed = sorted(int(c) for c, verdict in results.items() if verdict == "FAIL")
    if args.expect_broken is not None:
        if status != 0 and failed == [args.expect_broken]:
            print(f"scan shift failed on chain {args.expect_broken} alone, as it must")
            return 0
        sys.exit(f"FAIL with chain {args.expect_broken} broken, the simulation exited {status} with failed chains {failed}")
    if status != 0 or failed:
        sys.exit(f"FAIL scan shift: chains {failed} failed, simulator exit {status} (log: {log})")
    print(f"scan shift passed on all {CHAINS} chains")
    return 0


def break_chain(args):
    # The middle flop of the chain takes the scan data of the flop before it, which drops that flop
    # out of the chain.
    order = [line.split() for line in pathlib.Path(args.order).read_text().splitlines()[1:]]
    members = [flop for chain, position, flop in order if int(chain) == args.chain]
    if len(members) < 3:
        sys.exit(f"FAIL chain {args.chain} has {len(members)} flops in {args.order}")
    middle = len(members) // 2
    text = pathlib.Path(args.netlist).read_text()

    def scan_data(flop):
        plain = flop.replace("\\", "")
        name = re.escape(plain) + r"\b" if re.fullmatch(r"[A-Za-z_]\w*", plain) else re.escape("\\" + plain + " ")
        match = re.search(name + r"\s*\((.*?)\);", text, re.S)
        if not match:
            sys.exit(f"FAIL {flop} not found in {args.netlist}")
        pin = re.search(r"\.SCD\(([^()]*)\)", match.group(1))
        if not pin:
            sys.exit(f"FAIL {flop} has no SCD connection in {args.netlist}")
        return match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)

    start, end, _ = scan_data(members[middle])
    _, _, bypass = scan_data(members[middle - 1])
    pathlib.Path(args.copy).write_text(text[:start] + bypass + text[end:])
    print(f"chain {args.chain}: {members[middle]} now takes the scan data of {members[middle - 1]}, "
          f"so the chain is one flop short")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    shift = commands.add_parser("run")
    shift.add_argument("--chains", required=True)
    shift.add_argument("--netlist", required=True)
    shift.add_argument("--sram-lef", required=True)
    shift.add_argument("--cell-models", required=True)
    shift.add_argument("--simulator", required=True)
    shift.add_argument("--out", required=True)
    shift.add_argument("--timeout", type=float, default=3600)
    shift.add_argument("--expect-broken", type=int)
    fault = commands.add_parser("break")
    fault.add_argument("--order", required=True)
    fault.add_argument("--netlist", required=True)
    fault.add_argument("--chain", type=int, required=True)
    fault.add_argument("--copy", required=True)
    args = parser.parse_args()
    return run(args) if args.command == "run" else break_chain(args)


if __name__ == "__main__":
    sys.exit(main())
