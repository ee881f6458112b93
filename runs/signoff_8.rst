Sign-off 8: release 1.1 of both revisions at 20%
================================================

Run ``signoff-8``: ``make signoff THREADS=8`` at commit 3761691, in a fresh clone whose build folder and
HOME started empty. It rebuilt synthesis and the base layout to GDS at ``ROUTED_UTILIZATION`` 0.20, with
cells kept out of row B's gap mouths, the full route after repair (runs/route_9.rst) and clk_core's tree
sized and balanced on its global routes (runs/cts_4.rst), ran ``signoff run signoff/fdb.toml -j 8
--record``, the project's own checks and the base's hand-off views, then the unchanged ECO script on the
new routed base, ``signoff run signoff/fdb_eco.toml -j 8 --record``, the disturbance report and its
fault target, scan shift and the clock check on the ECO's netlist and the ECO's views. The base layout
is that of run route-15, which the same flow made at four threads: every stage's figures agree. The run
took 85 minutes and exited 2 on the three own checks that fail (floorplan, clock and the ECO's
clock check).

Base revision
-------------

::

  OPEN  goals        4 of 5 items passed
        fail die_area_um2: 5.0851e+06 (at most 3.72e+06)
  SIGNOFF OPEN fdb (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed::

  PASS  slack        48 of 48 items passed
  PASS  electrical   19 of 19 items passed
  PASS  clocks       16 of 16 items passed      (port_skew clk_core 0.274 ns, at most 0.5)
  PASS  antenna      1 of 1 items passed
  PASS  drc          3 of 3 items passed        (236 KLayout rules; SRAMs black boxes, density not checked)
  PASS  lvs          10 of 10 items passed      (SRAMs black boxes)
  PASS  routing      5 of 5 items passed        (0 of 51148 signal nets open, 0 violations)
  PASS  rtl          7 of 7 items passed        (5 of 23780 compare points on random cycles)
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed        (26 of 30, 18 of 20 in control logic)
  PASS  coverage     3 of 3 items passed        (lines 98.68%, branches 96.11%)

The rtl check's points that rest on random cycles are bank 2's port-0 address bit 2 and write data bit
31, the engine's single-write parity bits 31 and 63, and victim row bit 21 (runs/equiv_1.rst gives the
cause; signoff-7 had six).

The project's own checks::

  FAIL utilization at the floorplan 19.9% (target 46%)
  scan shift passed on all 8 chains
  PASS four-state (RTL and clock-tree netlist)
  FAIL ss_100C_1v60 insertion delay 3.530 ns over 3.5 ns at u_core.g_bank[0].u_bank.g_word[1].addr0_pin[5]$_DFF_P_/CLK
  FAIL ss_100C_1v60 skew 0.771 ns over 0.6 ns
  PASS views: 228 pins alike in LEF, netlist and three models; met1 to met4 obstructed, met5 open

clk_core on sign-off's parasitics, by the clock check::

  corner          sinks macros  first_ns   last_ns  skew_ns
  ss_100C_1v60     7303     16     2.760     3.530    0.771
  tt_025C_1v80     7303     16     1.593     2.019    0.426
  ff_n40C_1v95     7303     16     1.061     1.358    0.296

=========================================== ============================== ==============================
figure                                      signoff-7 (22cbdfd), 10%       signoff-8 (3761691), 20%
=========================================== ============================== ==============================
die                                         2,901.68 x 2,584.00 um         2,533.22 x 2,007.36 um
die area                                    7,497,941 um2                  5,085,084 um2
setup WNS, func, ss / tt / ff               +0.602 / +2.651 / +3.289 ns    +0.374 / +2.550 / +3.235 ns
setup WNS, shift, ss                        +5.984 ns                      +8.386 ns
hold WNS, func, ff / tt / ss                +0.108 / +0.207 / +0.449 ns    +0.072 / +0.171 / +0.466 ns
clk_core insertion, skew at ss (own check)  3.613, 0.778 ns                3.530, 0.771 ns
clock slew at tt, port register skew        131 ps, 0.32 ns                125 ps, 0.27 ns
global routing at the routing stage         1,112 tracks over, 0 short     15,473 / 18,667 over, 0 short
wire length                                 5.75 m                         4.84 m
placed cells, standard-cell area            49,622, 565,454 um2            52,632, 565,597 um2
power on the workload (estimate)            124.1 mW, clock 21.4           122.8 mW, clock 20.3
static IR drop, each rail (estimate)        0.093%                         0.093%
DRC, LVS, router, antennas                  0, clean, 0, 0                 0, clean, 0, 0
=========================================== ============================== ==============================

Global routing gives two figures at 20%, the first route and the full route after repair. Both end
over the adjusted capacity with no gcell edge short of real capacity, and the detailed router leaves no
violation. The clock tree meets its limits at 10% (route-38) but not at this outline (design review
row I7).

ECO revision
------------

The unchanged script found its objects by query on the new base, so it does not depend on release
1.0's layout::

  SIGNOFF OPEN fdb_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
  PASS  frozen       6 of 6 items passed
  PASS moved or resized: 62 cells, 0.118% of standard cells, limit 3% (1579)
  PASS added area: 0.0 um2, 0.000% of the base's cell area, limit 2% (11311.9 um2)
  PASS macros unchanged: 0 moved or changed
  PASS pins p1_res_*: 25 of 25 on the west half of the south edge, x 1220.54 to 1242.76 um of 2533.22
  PASS eco-report: every limit met
  eco-report failed on the moved request pin, as it must
  scan shift passed on all 8 chains
  FAIL ss_100C_1v60 insertion delay 3.536 ns over 3.5 ns
  FAIL ss_100C_1v60 skew 0.771 ns over 0.6 ns
  PASS views: 228 pins alike in LEF, netlist and three models; met1 to met4 obstructed, met5 open

At the 5.8 and 6.4 ns budgets sign-off reads setup +0.373 ns at ss (+2.560 tt, +3.246 ff), shift
+8.399 ns and hold +0.072 ns at ff, with 0 router violations, 0 DRC markers, LVS clean, no antenna
fault, 122.7 mW and 0.093% of IR drop (estimates). The ECO script's own timing gave request paths
+1.750 ns and result paths +2.158 ns. Its incremental route took 87 nets and ended 9 tracks over the
adjusted capacity on 7 edges, none short. The rtl check has the same five points on random cycles as
the base. The tree is frozen, so the clock check misses as on the base (eco_clock_check in
signoff/pending).

What was not checked
--------------------

* DRC density, and the inside of the SRAM macros (black boxes in DRC and LVS).
* Every timing figure that touches an SRAM rests on the macro's typical view with a derate and is an
  estimate, as are power and IR drop.
* The 46% outline was not routed; its figures are from global routing (runs/place_26.rst, rtl_1.rst).
