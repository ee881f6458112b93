Sign-off 9: release 1.2 of both revisions at 20%
================================================

Run ``signoff-9``: ``make signoff THREADS=8`` at commit 9b7922b, in a fresh clone whose build folder and
HOME started empty. Against release 1.1 it has clk_core's pin at the notch's inner corner and the skew
stage after routing (runs/cts_5.rst). It rebuilt synthesis and the base layout to GDS at
``ROUTED_UTILIZATION`` 0.20, ran ``signoff run signoff/fdb.toml -j 8 --record``, the project's own checks
and the base's hand-off views, then the unchanged ECO script on the new routed base, ``signoff run
signoff/fdb_eco.toml -j 8 --record``, the disturbance report and its fault target, scan shift and the
clock check on the ECO's netlist and the ECO's views. Every stage up to the skew stage gave the same
figures as run route-47, which the same flow made at eight threads. The run took 93 minutes and exited 2
on the one own check that fails (floorplan).

Base revision
-------------

::

  OPEN  goals        4 of 5 items passed
        fail die_area_um2: 5.0851e+06 (at most 3.72e+06)
  SIGNOFF OPEN fdb (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed::

  PASS  slack        48 of 48 items passed
  PASS  electrical   19 of 19 items passed
  PASS  clocks       16 of 16 items passed      (clk_core port registers within 0.162 ns of the mean, at most 0.5)
  PASS  antenna      1 of 1 items passed
  PASS  drc          3 of 3 items passed        (236 KLayout rules; SRAMs black boxes, density not checked)
  PASS  lvs          10 of 10 items passed      (SRAMs black boxes)
  PASS  routing      5 of 5 items passed
  PASS  rtl          7 of 7 items passed        (7 of 23780 compare points on random cycles)
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed        (26 of 30, 18 of 20 in control logic)
  PASS  coverage     3 of 3 items passed        (lines 98.68%, branches 96.11%)

The rtl check's points that rest on random cycles are bank 2's collision flag in S2, pipe 0's row bit
7 and pipe 1's row bit 12 in S1, the engine's single-write parity bits 31 and 63, row bit 3 of
relocation context 3 and victim row bit 21 (runs/equiv_1.rst gives the cause; signoff-8 had five).

The project's own checks::

  FAIL utilization at the floorplan 19.9% (target 46%)
  scan shift passed on all 8 chains
  PASS four-state (RTL and clock-tree netlist)
  PASS insertion delay within 3.5 ns and skew within 0.6 ns at every corner
  PASS views: 228 pins alike in LEF, netlist and three models; met1 to met4 obstructed, met5 open

clk_core on sign-off's parasitics, by the clock check::

  corner          sinks macros  first_ns   last_ns  skew_ns
  ss_100C_1v60     7303     16     2.460     2.885    0.425
  tt_025C_1v80     7303     16     1.380     1.645    0.264
  ff_n40C_1v95     7303     16     0.915     1.110    0.195

The skew stage's own reading (``skew_summary.txt``)::

  clk_core at ss after the stage: registers from 2.458 to 2.873 ns, window 0.415 ns, 23 delay cells

=========================================== ============================== ==============================
figure                                      signoff-8 (3761691)            signoff-9 (9b7922b)
=========================================== ============================== ==============================
die                                         2,533.22 x 2,007.36 um         2,533.22 x 2,007.36 um
setup WNS, func, ss / tt / ff               +0.374 / +2.550 / +3.235 ns    +0.454 / +2.541 / +3.219 ns
setup WNS, shift, ss                        +8.386 ns                      +9.118 ns
hold WNS, func, ff / tt / ss                +0.072 / +0.171 / +0.466 ns    +0.051 / +0.152 / +0.414 ns
clk_core insertion, skew at ss (own check)  3.530, 0.771 ns                2.885, 0.425 ns
clock slew at tt, clk_core port registers   125 ps, 0.27 ns                124 ps, 0.16 ns
global routing at the routing stage         15,473 / 18,667 over, 0 short  16,578 / 20,506 over, 0 short
wire length                                 4.84 m                         4.89 m
placed cells, standard-cell area            52,632, 565,597 um2            52,508, 566,916 um2
power on the workload (estimate)            122.8 mW, clock 20.3           123.1 mW, clock 20.9
static IR drop, each rail (estimate)        0.093%                         0.093%
DRC, LVS, router, antennas                  0, clean, 0, 0                 0, clean, 0, 0
=========================================== ============================== ==============================

Global routing still ends over the adjusted capacity at this outline, with no gcell edge short of real
capacity, and the detailed router leaves no violation. The hold slack at ff is 21 ps lower than in
signoff-8, because the delay cells move early capture registers later.

ECO revision
------------

::

  SIGNOFF OPEN fdb_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
  PASS  frozen       6 of 6 items passed
  PASS moved or resized: 61 cells, 0.116% of standard cells, limit 3% (1575)
  PASS added area: 0.0 um2, 0.000% of the base's cell area, limit 2% (11338.3 um2)
  PASS macros unchanged: 0 moved or changed
  PASS pins p1_res_*: 25 of 25 on the west half of the south edge, x 1220.54 to 1242.76 um of 2533.22
  PASS eco-report: every limit met
  eco-report failed on the moved request pin, as it must
  scan shift passed on all 8 chains
  ss_100C_1v60     7303     16     2.460     2.885    0.425
  PASS insertion delay within 3.5 ns and skew within 0.6 ns at every corner
  PASS views: 228 pins alike in LEF, netlist and three models; met1 to met4 obstructed, met5 open

At the 5.8 and 6.4 ns budgets sign-off reads setup +0.217 ns at ss (+2.542 tt, +3.219 ff), shift
+9.118 ns and hold +0.051 ns at ff, with 0 router violations, 0 DRC markers, LVS clean, no antenna
fault, 123.0 mW and 0.093% of IR drop (estimates). The worst setup path at ss now runs from
p0_req_valid to the GATE pin of a copy of pipe 0's input clock gate (+0.217 ns, against +0.373 ns on
another path in signoff-8). The request's budget counts from the registers' mean clock arrival (2.55 ns
at ss, 2.98 ns in signoff-8), while the gate copy is checked at its own clock pin, one cell before its
registers, which switches at 1.97 ns. The placement that the moved pin gave changed the path too, and
its share in the loss was not separated. The ECO script's own timing gave
request paths +0.055 ns and result paths +2.363 ns on its repair's parasitics. Its incremental route
took 86 nets and ended 3 tracks over the adjusted capacity on 3 edges, none short. The tree is frozen,
so the clock check reads as on the base.

What was not checked
--------------------

* DRC density, and the inside of the SRAM macros (black boxes in DRC and LVS).
* Every timing figure that touches an SRAM rests on the macro's typical view with a derate and is an
  estimate, as are power and IR drop.
* The 46% outline was not routed; its figures are from global routing (runs/place_26.rst, rtl_1.rst).
* The scan inputs' stitching buffers are not held against the placement's repair; in this build
  scan_in[0] and scan_in[7] pass the port buffer check on the hold buffers of the clock stage
  (runs/cts_5.rst).
