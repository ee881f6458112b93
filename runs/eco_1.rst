ECO 1: tighter port budgets and pipe 1's results on the south edge
==================================================================

Run ``eco-1``: ``make eco eco-gds eco-report eco-report-fault THREADS=4`` at commit dbca7d5, on the
routed base of run signoff-4 (commit 9866040, same RTL and flow, 10% starting utilization), followed by
``signoff run signoff/fdb_eco.toml -j 4 --record --out build/signoff/eco``, the scan shift simulation
on the ECO's netlist (``make scan-sim SCAN_NETLIST=build/eco/eco.v``) and the clock check on sign-off's
parasitics of the ECO. The ECO script took 14 s and sign-off 70 minutes, beside other runs on the
machine. Sign-off's figures went into runs/signoff.csv under fdb_eco.

Change
------

The revision delivers both neighbour changes at once. Request inputs (p0_req_*, p1_req_*) get 5.8 ns
of input delay in place of 4.5 ns, results (p0_res_*, p1_res_*) 6.4 ns of output delay in place of
5.1 ns, and pipe 1's result bus moves from the east edge to the west half of the south edge.
constraints/fdb_eco.sdc is read after constraints/fdb.sdc, which stays as it is, and replaces only
those budgets. No RTL changes, since the latency stays 7 cycles, so eco/ holds no patch.

What the budgets broke
----------------------

Nothing. Each budget takes 1.3 ns from every path through its ports, and the base had more than that
in hand on all of them. The worst paths, from sign-off's reports of the base (run signoff-4) and of the
ECO (this run), at ss_100C_1v60 for setup and ff_n40C_1v95 for hold:

=============================== ================= ================= =================
port paths                      base, 4.5/5.1 ns  base, 5.8/6.4 ns  ECO, 5.8/6.4 ns
=============================== ================= ================= =================
requests, setup                 +4.301            +3.000            +3.000
pipe 0 results, setup           +3.553            +2.253            +2.253
pipe 1 results, setup           +4.449            +3.149            +4.192
requests, hold                  +0.120            +0.120            +0.120
pipe 0 results, hold            +0.407            +0.407            +0.407
pipe 1 results, hold            +0.573            +0.573            +0.369
=============================== ================= ================= =================

The middle column is the base's figure less 1.3 ns for setup, since the budgets move each required time
by exactly that and nothing else. The ECO script's own timing of the base on sign-off's parasitics at
the new budgets, in one session with both corners loaded, reads 0.14 and 0.28 ns less
(build/eco/reports/timing_before.txt: requests +2.856 ns, results +1.971 ns). The worst request path is p1_req_valid into pipe 1's input clock gate, and the worst result
path p0_res_data[18].

The pin move
------------

Pipe 1's result register sits in its region in channel S at the die's middle, so the new pins go on
the south edge just below it and west of the midpoint (x 1,366.8 to 1,389.0 um of 2,826.24 um, met2,
two tracks apart). Each result port was driven from its register through a port buffer near the east
edge and up to two buffers or inverters that repair had put on the 1,400 um wire. The script follows
each port back to its register, spreads those cells along the line to the new pin and legalizes them
with every other cell locked. The router then routed the 89 nets whose ends moved::

  result paths: 64 cells moved toward the south pins
  [INFO DRT-0199]   Number of violations = 0.

The legalizer found no free site near the target for 24 of the cells, in the crowded rows round the
result register, and moved them up to 50 um further. The repair on extracted parasitics, at zero setup
margin and the routing stage's 0.05 ns hold margin, read +0.445 ns of setup, +0.117 ns of hold and no
pin at a slew or load limit, and found nothing to mend. Pipe 1's result paths gained 1.04 ns of setup from the shorter wires, and lost
0.2 ns of hold.

The spare cells and the result region were the provisions for this ECO. The region served as planned,
and the spares were not needed, because no logic changed.

Disturbance
-----------

From ``make eco-report`` (scripts/eco_report.py, base DEF and netlist against the ECO's). Fill, decap
and tap cells count in neither figure, as in sign-off's cell count.

=============== ======== ============= ========== ====================================
change          cells    share         area um2   limit
=============== ======== ============= ========== ====================================
moved           64       0.124%        410.4      moved or resized 3% (1,553 cells)
resized         0        0%            0
added           0        0%            0          2% of 554,102.7 um2 (11,082 um2)
removed         0        0%            0
new flops       0                                 on existing clock leaves and chains
pins moved      25                                p1_res_* only, south edge's west half
=============== ======== ============= ========== ====================================

The 64 cells are the 25 port buffers (clkbuf_4), 11 buffers and 28 inverters. Sign-off's frozen check
agrees (cells_moved 64, cells_added, cells_removed and cells_resized 0, nets_rerouted 89): the clock
tree, the macros, the logic, the outline and every other pin are unchanged. The report was seen to fail
on a copy of the ECO's DEF with p0_req_valid moved to the south edge's west half (``make
eco-report-fault``)::

  FAIL pin p0_req_valid moved and is on the south edge's west half, but only p1_res_* may move, to the south edge's west half
  FAIL eco-report: pin p0_req_valid

Sign-off
--------

The command passed every check but the outline goal, which the ECO inherits from the base and which is
listed as pending::

  SIGNOFF OPEN fdb_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
  fail die_area_um2: 7.4952e+06 (at most 3.72e+06) [open: ...]

Report lines::

  PASS  frozen       6 of 6 items passed      (placement: frozen.except allows 64 changes, pins 25)
  PASS  equiv        6 of 6 items passed      (compared only with scan_en = 0)
  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   19 of 19 items passed
  PASS  antenna      1 of 1 items passed
  PASS  routing      5 of 5 items passed      (0 router violations)
  PASS  drc          3 of 3 items passed      (SRAMs black boxes, density not checked)
  PASS  lvs          10 of 10 items passed    (SRAMs black boxes)
  PASS  gatesim      22 of 22 items passed
  PASS  rtl          7 of 7 items passed      (5 of 23,780 compare points on 20,000 random cycles)

Every timing check is made at the new budgets, since the ECO's limits file binds the ports at 5.8 and
6.4 ns in both modes and the ECO's SDC sets them.

=========================================== ============================== ==============================
figure                                      base (signoff-4, 4.5/5.1 ns)   ECO (eco-1, 5.8/6.4 ns)
=========================================== ============================== ==============================
setup WNS, func, ss / tt / ff               +0.477 / +2.385 / +3.099 ns    +0.477 / +2.415 / +3.119 ns
setup WNS, shift, ss                        +8.991 ns                      +8.991 ns
hold WNS, func and shift, ff                +0.108 ns                      +0.108 ns
clk_core latency, skew, port skew at ss     5.425, 0.657, 0.262 ns         5.432, 0.657, 0.262 ns
clock slew at the clock pins, tt            110 ps                         110 ps
static IR drop, each rail                   0.093% (estimate)              0.093% (estimate)
power on the workload                       119.6 mW (estimate)            119.5 mW (estimate)
wire length                                 6,069,870 um                   6,038,383 um
DRC markers, router violations, LVS         0, 0, clean                    0, 0, clean
placed cells, cell area                     51,771, 554,103 um2            51,771, 554,103 um2
=========================================== ============================== ==============================

The worst setup path of the block is inside it (clk_mgmt's reset synchronizer into the engine's
message register), so the ECO leaves it as it was. The shorter wires of pipe 1's results took 31 mm
of wire off the block.

Scan shift on the ECO's netlist (``make scan-sim SCAN_NETLIST=build/eco/eco.v``)::

  chain 0: 1041 flops, 1057 bits compared, 0 mismatches, 0 unknown
  ...
  chain 7: 462 flops, 478 bits compared, 0 mismatches, 0 unknown
  scan shift passed on all 8 chains

What failed or went unchecked
-----------------------------

* The outline goal fails, as on the base at this commit's limits: the die is 7,495,188 um2 at the
  routed build's 10% against 3,720,000 um2. The ECO can't change the outline (pending row
  fdb_eco:goals:die_area_um2).
* The project's clock check fails on the ECO as on the base, since the tree is frozen: 6.082 ns of
  insertion delay and 0.690 ns of skew at ss_100C_1v60 on sign-off's parasitics of the ECO, against 6.074
  and 0.690 ns on the base's (pending row eco_clock_check).
* The floorplan check was not run on the ECO, because its pin rule expects the base's edges. The
  disturbance report checks the ECO's pins in its place.
* The four-state simulation was not run again: the ECO's netlist has the base's cells and connections,
  which sign-off's frozen and equivalence checks confirm.
* The whole sign-off run read the 64 moved cells as a list typed into signoff/fdb_eco.toml. Since a
  base built again at another outline names its repair buffers afresh, the ECO script now writes that
  list itself (build/eco/frozen.toml, which the configuration includes), from the cells it moved. Only
  the frozen check was run again with it (``--only lock,frozen``: frozen 6 of 6 items passed,
  placement: frozen.except allows 64 changes, pins 25), and the ECO's DEF was unchanged.
* The GDS is streamed again on each build, and two streams of one DEF differ only in the dates of their
  library and cell records. The DEF of a second ECO build was identical to the signed-off one.
