Sign-off 5 to 7: the release build of both revisions
====================================================

Run ``signoff-7``: ``make signoff THREADS=8`` at commit 22cbdfd, in a fresh clone whose build folder
started empty. It rebuilt synthesis and the base layout to GDS at ``UTILIZATION=0.10`` with pipe 0's
ports at channel M2 and the flow's own clk_core tree, ran ``signoff run signoff/fdb.toml -j 8 --record``,
the project's own checks and the base's hand-off views, then the ECO script on the routed base, ``signoff
run signoff/fdb_eco.toml -j 8 --record``, the disturbance report and its fault target, scan shift and the
clock check on the ECO's netlist and the ECO's views. The figures went into runs/signoff.csv under fdb
and fdb_eco. Two runs before it failed and were stopped:

* ``signoff-5`` (commit 9619512, the tree builder's tree) failed shift-mode setup by 18.3 ns on
  rst_core_n into the other domain's reset synchronizer. The new shift-mode input delay of the reset
  ports (half a shift period) met the 12.8 ns bound to first stages that clk_core's crossings have. In
  shift mode that path is now bounded by the shift period (commit 010ddd0), and it meets by 8.9 ns.
* ``signoff-6`` (commit a1caeb6, the flow's own tree) failed sign-off's capacitance check on one tap,
  ``clk_core_level5_cell_80/Y`` at 104.4 fF against clkinv_1's 102.5 fF. The balance had shrunk the tap
  on placement estimates; a tap is now made smaller only while its load on routed wires stays within
  the smaller cell's limit (commit 22cbdfd). The run was stopped before its ECO steps.

Base revision
-------------

::

  OPEN  goals        4 of 5 items passed
        fail die_area_um2: 7.4979e+06 (at most 3.72e+06) [open: the routed build's die is 7,497,941 um2 ...]
  SIGNOFF OPEN fdb (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed::

  PASS  slack        48 of 48 items passed
  PASS  electrical   19 of 19 items passed
  PASS  clocks       16 of 16 items passed      (port_skew clk_core 0.320 ns, at most 0.5)
  PASS  antenna      1 of 1 items passed
  PASS  drc          3 of 3 items passed        (236 KLayout rules; SRAMs black boxes, density not checked)
  PASS  lvs          10 of 10 items passed      (SRAMs black boxes)
  PASS  routing      5 of 5 items passed        (0 of 48826 signal nets open, 0 violations)
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed        (26 of 30, 18 of 20 in control logic)
  PASS  coverage     3 of 3 items passed        (lines 98.68%, branches 96.11%)

The project's own checks::

  FAIL utilization at the floorplan 10.0% (target 46%)
  scan shift passed on all 8 chains
  PASS four-state (RTL and clock-tree netlist)
  FAIL ss_100C_1v60 insertion delay 3.613 ns over 3.5 ns at u_core.u_engine.single_moved[30]$_DFF_PP0_/CLK
  FAIL ss_100C_1v60 skew 0.778 ns over 0.6 ns
  PASS views: 228 pins alike in LEF, netlist and three models; met1 to met4 obstructed, met5 open

clk_core on sign-off's parasitics, by the clock check::

  corner          sinks macros  first_ns   last_ns  skew_ns
  ss_100C_1v60     7303     16     2.834     3.613    0.778
  tt_025C_1v80     7303     16     1.616     2.024    0.408
  ff_n40C_1v95     7303     16     1.098     1.373    0.276

=========================================== ============================== ==============================
figure                                      signoff-4 (9866040)            signoff-7 (22cbdfd)
=========================================== ============================== ==============================
setup WNS, func, ss / tt / ff               +0.477 / +2.385 / +3.099 ns    +0.602 / +2.651 / +3.289 ns
setup WNS, shift, ss                        +8.991 ns                      +5.984 ns (reset timed)
hold WNS, func, ff / tt / ss                +0.108 / +0.175 / +0.336 ns    +0.108 / +0.207 / +0.449 ns
hold WNS, shift, ff                         +0.108 ns                      +0.108 ns
excepted endpoints                          9,704 of 41,212                944 of 45,539
clk_core insertion, skew at ss (own check)  6.074, 0.690 ns                3.613, 0.778 ns
clock slew at tt, port register skew        110 ps, 0.26 ns                131 ps, 0.32 ns
global routing at the routing stage         597 tracks over, 0 short       1,112 tracks over, 0 short
wire length                                 6.07 m                         5.75 m
placed cells, standard-cell area            51,771, 554,103 um2            49,622, 565,454 um2
power on the workload (estimate)            119.6 mW, clock 15.9           124.1 mW, clock 21.4
static IR drop, each rail (estimate)        0.093%                         0.093%
DRC, LVS, router, antennas                  0, clean, 0, 0                 0, clean, 0, 0
=========================================== ============================== ==============================

Shift-mode setup fell to +5.98 ns because the reset ports are now timed from the tester's mid-cycle
edge: the reset tree takes about 17 ns at ss to the furthest clock-gate enable. The excepted endpoints
fell by the shift mode's reset false path. The placed area rose with the tree's 2,145 gate copies,
while the wire length fell with pipe 0's ports at its own channel.

ECO revision
------------

The ECO script ran on the routed base in 14 s and routed 82 nets again. Its first sign-off in the run
failed one check::

  FAIL  sdc          20 of 21 items passed
        fail input_delay/shift: rst_core_n, rst_mgmt_n: no [[timing.port]] gives input_ns

The ECO's configuration had been written before the base's gained the reset ports' shift-mode budget.
With that entry (commit 76d3c2f) ``signoff run signoff/fdb_eco.toml -j 8 --record --out
build/signoff/eco`` ran again on the same build, followed by the ECO's clock check and ``make
views-eco``::

  PASS  frozen       6 of 6 items passed
  PASS  sdc          21 of 21 items passed
  OPEN  goals        4 of 5 items passed
        fail die_area_um2: 7.4979e+06 (at most 3.72e+06) [open: ...]
  SIGNOFF OPEN fdb_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The tighter budgets broke no path. Each moves every port path's required time by 1.3 ns, and the base
had more in hand. The ECO script's own timing on sign-off's parasitics, at the new budgets:

=============================== ==================== ====================
port paths                      base at 5.8/6.4 ns   ECO at 5.8/6.4 ns
=============================== ==================== ====================
requests, setup                 +3.531 ns            +3.482 ns
requests, hold                  +0.148 ns            +0.152 ns
results, setup                  +2.935 ns            +3.222 ns
results, hold                   +0.270 ns            +0.297 ns
=============================== ==================== ====================

Disturbance, from ``make eco-report`` (fill, decap and taps counted in neither figure)::

  moved           56   0.113%       397.9
  resized          0   0.000%         0.0
  added            0   0.000%         0.0
  removed          0   0.000%         0.0
  PASS moved or resized: 56 cells, 0.113% of standard cells, limit 3% (1489)
  PASS added area: 0.0 um2, 0.000% of the base's cell area, limit 2% (11309.1 um2)
  PASS macros unchanged: 0 moved or changed
  added flops: 0
  PASS pins p1_res_*: 25 of 25 on the west half of the south edge, x 1404.54 to 1426.76 um of 2901.68

``make eco-report-fault`` failed on a copy with p0_req_valid moved, as it must. Sign-off's frozen check
agrees (cells_moved 56, none added, removed or resized, nets_rerouted 82).

=========================================== ============================== ==============================
figure                                      base (4.5/5.1 ns)              ECO (5.8/6.4 ns)
=========================================== ============================== ==============================
setup WNS, func, ss / tt / ff               +0.602 / +2.651 / +3.289 ns    +0.602 / +2.654 / +3.291 ns
setup WNS, shift, ss                        +5.984 ns                      +5.984 ns
hold WNS, func and shift, ff                +0.108 ns                      +0.108 ns
clk_core insertion, skew at ss (own check)  3.613, 0.778 ns                3.619, 0.778 ns
wire length                                 5.75 m                         5.72 m
power on the workload (estimate)            124.1 mW                       124.0 mW
DRC, LVS, router, antennas                  0, clean, 0, 0                 0, clean, 0, 0
scan shift                                  8 of 8 chains                  8 of 8 chains
hand-off views read back                    pass                           pass
=========================================== ============================== ==============================

What failed or went unchecked
-----------------------------

* Both revisions miss the die-area goal and the floorplan check, because the routed build is drawn at
  10% (pending rows fdb:goals:die_area_um2, fdb_eco:goals:die_area_um2, check_floorplan).
* clk_core misses its insertion delay and skew on both (pending rows clock_check, eco_clock_check).
* The ECO's second sign-off ran on signoff-7's build at 76d3c2f, not in a fresh ``make signoff`` of
  that commit; the commits between change only the ECO's configuration, so the base's stages and the
  ECO's database were up to date.
* The floorplan check and the four-state simulation were not run on the ECO: its pin rule expects the
  base's edges, which the disturbance report checks instead, and the netlist is the base's, which the
  frozen and equivalence checks confirm.
* DRC checks no density and sees the SRAMs as black boxes; SRAM timing rests on the typical view.
