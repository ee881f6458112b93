Placement 4: global placement without timing weights
====================================================

Run ``place-4``: the floorplan of ``place-3``, with ``global_placement`` no longer timing-driven. Repair
(``repair_design``, then ``repair_timing -setup``) is unchanged.

Cause
-----

In ``place-3`` the total route demand was still above capacity (105.6%), so the overflow was not only a
matter of where wires cross. The placer's timing weights pulled the engine's late nets together at the
price of every other net: its final HPWL was 4.36 m.

Fix
---

Global placement runs without ``-timing_driven``. Repair closes the placed timing afterwards.
``-routability_driven`` was tried on top of that (``place-5``) and was not kept: it removed 8% of the
overflowing tracks but left more edges short and lost 0.7 ns on clk_core.

Results
-------

================= ================ ================ ================
figure            place-3          place-4          place-5
================= ================ ================ ================
HPWL              4.36 m           3.85 m           3.95 m
route wire        6.62 m           5.93 m           6.06 m
route demand      105.6%           92.9%            94.7%
overflow          329,495 tracks   248,415 tracks   227,592 tracks
edges short       155,047          141,343          147,214
clk_core WNS      +0.440 ns        -0.355 ns        -1.065 ns
clk_core TNS      0                -10.98 ns        -143.85 ns
clk_mgmt WNS      +7.050 ns        +7.168 ns        +6.398 ns
================= ================ ================ ================

::

  Total           732352        680411           92.91%            92 / 37 / 250662
  tightest area (745.2, 883.2) to (772.8, 910.8) um at 1520%; 60.3% of the die above 100%

Where the overflow lies (share of overflowing tracks in the congestion report, 200 um squares):

======================================================== =======
place                                                    share
======================================================== =======
gap between columns 0 and 1, rows A to C (x 600-800)     35%
M2 and its mouth west of the notch (x 600-1000)          28%
gap between columns 1 and 2, rows A and B (x 1400-1600)  8%
======================================================== =======

Still open
----------

Demand is now below capacity overall, but the placement fills 68% of the free area (least feasible
density 0.676 before repair, 13,000 repair buffers after), so no channel or gap keeps spare tracks. The
worst placed clk_core paths are pipe 1's result register (u_core.g_pipe[1].u_merge, -0.355 ns), the
learn queue's free vectors (-0.352 ns), the engine's drop counter and the port table's limit flags
(-0.25 ns). Timing on global routes (-4.7 ns) follows the detours and is not judged yet.
