Placement at five banks: repair buffers and scan ties
=====================================================

Runs ``place-1`` and ``place-2`` took the five-bank netlist through placement and global routing on the
first five-bank floorplan (rows of 3, 3, 2 and 2 macros, 45.9% utilization at the floorplan).

place-1
-------

Commit 2d97c49 with the five-bank macro table. Repair after global placement reported::

    [INFO RSZ-0034] Found 9017 slew violations.
    [INFO RSZ-0038] Inserted 14264 buffers in 8520 nets.

The movable area grew from 397,800 to 516,200 um2, the channels filled to 93-99%, and legalization
moved cells by tens of micrometres. Placed WNS on clk_core was -7.41 ns (TNS -9,863 ns), global-route
demand 132% of the met1 to met4 capacity. Net lengths from the placed DEF showed 115 scan tie nets of
3 to 4 mm each, and most of the buffered nets on long wires that met the 1.5 ns cell limit but not the
constraints' 0.5 ns design limit.

Fixes: each scan data input takes its own flop's output until the chains are stitched, and the design
transition limit is the cells' 1.5 ns, which still holds the SRAM input pins, each driven by a register
beside it.

place-2
-------

Commit ca5da83, with the update engine's timing work in progress in the working tree (not committed).

=================== ============ ============
figure              place-1      place-2
=================== ============ ============
repair buffers      14,264       4,863
movable area (um2)  516,200      451,800
WNS clk_core (ns)   -7.41        -1.09
TNS clk_core (ns)   -9,863       -135
WNS clk_mgmt (ns)   +3.67        +5.81
global-route usage  132%         111%
=================== ============ ============

The remaining overflow lies in the vertical gaps between the macro columns of rows A and B
(x 400 to 900 um) and along channel M2. Every wire between the logic in M2 and the macros of rows A and
B crosses about 128 um of gaps, about 420 vertical tracks, against about 600 wires across row B. The
next floorplan turns the macros so that the engine's channel faces more port-0 edges.
