Placement 3: port 0 of both lower rows towards the engine
=========================================================

Run ``place-3``: ``make place groute`` at 5 banks on the synthesized netlist of the working tree, at
ss_100C_1v60 with the functional constraints, timing-driven global placement as before. The run before
it (``place-2``) had rows A in R0 and B in MX, with the engine in M2 and the wide space below the notch.

Cause
-----

Global routing asked for 111% of met1 to met4, with 180,339 gcell edges short of tracks. The worst of
it lay in the vertical gaps between the macro columns at x 600 to 800 um over rows A and B, and in M2
west of the notch. With row A in R0, port 0 of its three macros faced channel S, so every write, pipe-1
read and engine read of the low words crossed the gaps of both rows to reach the engine in M2.

The floorplan script now counts, for each row, the port-0 wires (pins on the port-0 data edge, 72 a
macro) whose way to the engine's channel crosses that row's gaps:

======================================== ======= ======= =======
arrangement                               row A   row B   row C
======================================== ======= ======= =======
A R0, B MX, C and D R0, engine in M2      216     216     144
A MX, B R0, C and D R0, engine in M1      0       288     144
A MX, B MX, C and D R0, engine in M2      0       216     144
======================================== ======= ======= =======

Fix
---

* Rows A and B are both in MX, so port 0 of row A faces M1 (one row from the engine) and port 0 of row
  B faces M2. Rows C and D stay in R0: C faces M2, and D's port 0 in M3 crosses only row C's gaps.
* Channel heights take the larger of the wire estimate and the cell area that the channel holds at the
  placement density (engine, both pipes' S1, the merges and the configuration side in M2, each bank's
  logic shared over its four data edges).

Results
-------

================= ================ ================ ==========================
figure            place-2             place-3          note
================= ================ ================ ==========================
route demand      110.9%           105.6%           of met1 to met4 capacity
overflow          340,968 tracks   329,495 tracks
edges short       180,339          155,047
HPWL              4.76 m           4.36 m           GPL-1018
clk_core WNS      -1.089 ns        +0.440 ns        placed; RTL changed between
clk_mgmt WNS      +5.813 ns        +7.050 ns
================= ================ ================ ==========================

::

  channel M2   211 wires, 224104 um2 of cells, 176.4 um asked
  row B gaps crossed by 216 port-0 wires to the engine in M2
  tightest area (676.2, 883.2) to (703.8, 910.8) um at 2386% of what detailed routing can fill

The engine's RTL changed between the two runs, so the timing columns are not a like-for-like
comparison. The hot spots moved to where the gap between columns 0 and 1 meets M2.

A partial placement blockage of 30% in the six gaps between macros was also tried in this run. The
placer counted the blockages as lost free area (608,000 to 526,000 um2, least feasible density 0.73),
and the placement check failed (DPL-0033) on 463 fixed taps under them. It was taken out.
