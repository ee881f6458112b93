Placement 6: the engine's read port chosen in each bank
=======================================================

Run ``place-6``: ``make place groute`` at commit 10ad42f, the floorplan of ``place-4`` with the update
engine's timing changes and the engine's read-port choice moved into each bank.

Cause
-----

Grouping the nets of ``place-4`` by the units that they join showed that the entries returned to the
engine were the largest single flow: each bank sent both ports' 64-bit entries to a multiplexer in the
core, about 190 mm of wire between the banks, the core and the engine's sequencer, most of it through
the gaps between macro columns. The 51-bit tags that each pipe sends from S3 to every bank's compare
came next, 102 nets of 1.65 mm each.

Fix
---

Each bank chooses the port that the engine's read used and sends one 64-bit entry.

Results
-------

================= ================ ================
figure            place-4          place-6
================= ================ ================
clk_core WNS      -0.355 ns        +1.193 ns
clk_core TNS      -10.98 ns        0
clk_mgmt WNS      +7.168 ns        +6.658 ns
route demand      92.9%            89.1%
edges short       141,343          209,749
================= ================ ================

::

  met3            158975        168885          106.23%            11 /  0 / 53637
  Total           748832        667123           89.09%            30 / 45 / 209749

The count of edges short rose while the demand fell. The report puts the new excess on met3, at 106%
of its capacity, and its cause was not traced. The overflow still lies in the
gap between macro columns 0 and 1 (x 600 to 900 um) over rows A and B and along M2. Timing on the
global routes reads -3.74 ns on clk_core because of the detours, and means nothing until the block
routes. Detailed routing was not started.
