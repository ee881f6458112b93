Aging fix 1
===========

These runs built the aging fix's layout, level ``fdb_fix``, on release 1.2's routed base (signoff-9's
database and parasitics) from the cone file of the splice: 963 cells for the 16 changed registers
(plan, Aging fix). They decided the order of the fix's layout stage, the use of the spare cells and the
frozen table's exceptions.

Run fix-1: the new logic at synthesis sizes
-------------------------------------------

The first stage placed the new cells at the centroid of their pins, legalized them with every other
cell locked, routed them and then ran the routed repair on extracted parasitics, as the neighbour ECO
does. It ended 4.92 ns short of setup at the changed registers::

  all paths, setup             -4.921 ns
  changed registers, setup     -4.921 ns

The cones come at the sizes that synthesis chose for its wire-load estimate. The worst path has 22
levels with four full-adder carries of the row distances, and x0 and x1 cells drive 23 to 89 fF of
routed load. Routed, it was 7.1 ns short, and the routed repair recovered only 2.2 ns, because it sets
endpoints that far behind all others apart.

Run fix-2: sizing on global routes before the detailed route
-------------------------------------------------------------

The stage now routes the new nets globally first and sizes and buffers only the new logic on those
routes, with every base cell held, before the detailed route. The routed repair then has little left
to do. The repair rebuilt 80 of the new cones and swapped pins on 46 cells, so the layout's new logic
differs in structure from the spliced netlist, which sign-off's equivalence check proves.

========================================= ================= ================= =================
figure                                    base (signoff-9)  global routes     after (own RC)
========================================= ================= ================= =================
setup at ss, all paths                    +0.451 ns         +0.314 ns         +0.234 ns
hold at ff, all paths                     +0.051 ns         +0.014 ns         +0.061 ns
setup at ss, changed registers            +2.284 ns         +0.553 ns         +0.336 ns
hold at ff, changed registers             +0.414 ns         +0.567 ns         +0.612 ns
========================================= ================= ================= =================

The base column is on sign-off's parasitics and the others on the stage's own extraction. The detailed
route started at 17,641 violations in the cluster of new cells beside the banks' write registers and
ended at 0. The antenna check found no violation. The stage took 595 s at eight threads, and a rerun
gave the same netlist and exceptions.

Disturbance against the base (``make fix-report``, no pin may move)::

  added         1568   2.986%      9721.8
  removed        124   0.236%       885.8
  PASS moved or resized: 0 cells, 0.000% of standard cells, limit 3% (1575)
  PASS added area: 9721.8 um2, 1.715% of the base's cell area, limit 2% (11338.3 um2)
  PASS pins: 0 of 228 moved, none may move

The added area, 1.715% against 2%, is mostly the repair's buffers on the new logic (963 cells of
5,911 um2 came from synthesis). It is the narrowest of the fix's margins.

Spare cells
-----------

No spare cell was used. 454 of the 963 new cells have a spare of the same function in channel S, but
the nearest stands 278 um from its cell's place and most are 1,000 to 1,500 um away, because the new
logic sits at the banks' write registers. The rest have no spare of their function. A trial that took
four spares 1,230 to 1,330 um away, three of them in series on one path, lost 4.0 ns of setup after
repair and left 47 pins at their slew or load limits before it. The stage takes a spare only within
100 um of its cell (``spare_reach`` in eco/settings.tcl) and lists each cell's choice in
``reports/spare_cells.txt``.

Sign-off groups on the fix (run signoff-fix-1)
----------------------------------------------

``signoff run signoff/fdb_fix.toml`` with every layout, timing and logic group on the build of run
fix-3 (fix-2 made again by ``make fix-gds`` at commit 67b3b24) passed 23 groups, among them
equiv, rtl, gatesim (24 of 24), slack, clocks, electrical, routing, antenna, drc and lvs. The frozen
check failed on one item::

  FAIL  frozen       5 of 6 items passed, 336 s
          fail listed: 1 frozen.except names that match no change: ANTENNA_1309

Sign-off's placement compare passes over antenna diodes, as over fill, so a removed diode is no change
to it. The stage now leaves removed diodes out of the exceptions (commit 94c645c). The release run
signoff-10 judges the frozen check again.

The neighbour ECO on the fix (runs eco-3, signoff-eco-1)
--------------------------------------------------------

The unchanged ECO script on fix-3's database with signoff-fix-1's parasitics moved 61 cells and added
7 (36.3 um2, 0.006%), moved pipe 1's 25 result pins, and passed its disturbance report. Its sign-off
groups (all but the function checks) passed 24 of 24, with a worst setup of +0.414 ns at ss and hold of
+0.051 ns at ff.

Not run
-------

These runs did not include the bench, coverage or mutant checks of the fix (run aging-2 and
signoff-10 hold them), and the clock check, scan shift and four-state simulation of the fix ran only in
signoff-10.
