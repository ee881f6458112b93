Placement 8 to 11: routability of the five-bank outline
=======================================================

Runs ``place-8`` to ``place-11`` and ``route-1`` were made on the netlist of commit 917d233 (the RTL did
not change). Each run goes from the floorplan to global routing in under a minute with eight threads,
so each idea was judged at global routing. ``place-8`` is the flow of commit e00a852; the others were
copies of it with one change each.

Diagnosis
---------

The macros block met1 to met4 over their whole area, and every signal pin of the kit's macro lies on
one long edge. All wiring between the rows therefore runs in the channels and through the gaps
between macro columns. In ``place-7`` the overflow sat over the gaps of rows B and C and along channel
M2. Grouping the placed nets by the units that they join (chains of repair buffers followed through)
showed 3.7 m of nets longer than 300 um, of which 1.23 m joined cells of one bank only: the bank's
pin, read and bypass registers were placed up to a millimetre from their macro, for bank 3 even on the
far side of row C, because channel M2 was full.

The floorplan script also showed that the gaps had been sized without the wires that cross a row to
reach the engine's channel: 216 of them over row B and 144 over row C.

Changes tried
-------------

* ``place-8`` (kept): flops count at their scan flops' size in the starting utilization, since every
  flop becomes one before placement; the crossing wires join the gap estimate that sizes the outline;
  soft blockages keep the placer out of the crossed gaps. The core grew from 2,164 x 1,931 um to
  2,236 x 1,923 um, and the gaps of row B from 115 to 187 um in all.
* ``place-9`` (dropped): the update engine held to the widest part of channel M2 by a region. Its
  18,136 cells (205,000 um2) took the whole channel, and the overflow rose to 582,797 edges.
* ``place-10`` (measurement only): the same flow at four banks. 88,072 edges short.
* ``place-11`` (dropped): channels S and N cut to 8 um and M1 and M3 to 45 um, so that M2 grew to
  185 um. 198,741 edges short.
* ``route-1`` (stopped): the routing stage on the ``place-8`` database, with the layer adjustments that
  leave room for pin access and straps. Global routing stopped with congestion.

Results
-------

================= ============ ============ ============ ============ ============
figure            place-7      place-8      place-9      place-10     place-11
================= ============ ============ ============ ============ ============
banks             5            5            5            4            5
clk_core WNS      +0.471 ns    +0.771 ns    +0.090 ns    \-           +0.290 ns
clk_mgmt WNS      +7.390 ns    +5.294 ns    +4.072 ns    \-           +6.119 ns
route demand      91.5%        85.3%        137.2%       75.8%        90.1%
edges short       235,391      189,055      582,797      88,072       198,741
================= ============ ============ ============ ============ ============

WNS is placed timing with ideal clocks. At global routing ``place-8`` reads -3.883 ns on clk_core,
because the estimates route around the full gcells.

``route-1`` reported the cut that decides the question::

  [WARNING GRT-1285] 2513 nets must cross the edge of the area from (558.9, 0.0) to (1421.4, 1352.4) um,
  but at these settings the router counts 1048 tracks across it, so the route can't finish.
  Total           583320        717840          123.06%            29 / 19 / 289227

The middle macro column of rows A and B and the east macro of row C bound that area. Its edge crosses
macros for most of its length, and the channels and gaps that it does cross hold less than half the
tracks that the nets need.

Later runs
----------

Three more runs, at commit d71b202 with the chains stitched (``place-8`` itself reads 197,469 edges
once they are), tested whether the placer's freedom is the cause. (The 30 um of channel S that the ECO provisions
need, taken from channel M2, raise the count to 237,117 at commit d3ac478.)

* ``place-12``: every bank's cells held to strips along its macros' data edges. 352,651 edges short.
* ``place-13``: only the pin and read registers of each word held beside their macro. 266,553 edges
  short, and clk_core missed by 1.12 ns at placement.
* ``place-14``: the whole flow at 35% starting utilization, as a measurement of how far the outline is
  from routable. The core grows by a third, and 143,210 edges are still short at 65% demand. The
  router's tightest area (622% of what detailed routing can fill) lies at the mouth of channel M2 by
  the notch, where the engine's part under the notch joins the rest of the channel.

Holding cells to their macros lengthens the wires between the banks and the engine more than it
shortens the banks' own, and a larger outline leaves the crowding at M2's mouth. Placement settings
and outline size alone will not route this netlist.

What stays open
---------------

At 46% starting utilization the ten macros leave 0.85 mm2 for cells and wires, and no arrangement of
the rows tried here brings the crossings within the gaps' tracks. Even four banks overflow. Detailed
routing was not started. The next step is in the RTL: fewer wires per bank between the macros and the
channel of the engine, and fewer between the engine's part under the notch and the rest of channel M2
(the design review's row I6).
