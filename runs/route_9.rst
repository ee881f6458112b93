Routes 9 to 14: the mouths of row B's widest gap, and the densest outline that routes
=====================================================================================

Runs from commit 7da9b74 (release 1.0) on the branch of this record, two or four threads. Global-routing
figures are the routing stage's, with the layer adjustments of the settings (met1 0.5, met2 0.3, met3
0.1, met4 0.1), which were not changed. "Over" counts the tracks by which gcell edges exceed that
adjusted capacity; "short" counts the gcell edges whose wires exceed the real capacity.

Where the overflow lay at 10%
-----------------------------

On signoff-7's clock-tree database the routing stage's first global route ended 1,112 tracks over on
966 edges (met1 712, met2 75, met3 321, met4 4), none short, and 1,077 over after the repair's
incremental route. 1,033 of the tracks were on horizontal edges, in one band from x 1,130 to 1,380 um
that fills the whole height of channel M1 (y 553 to 785), where row B's first inner gap opens east into
the channel below macro B1. A smaller cluster sat at B1's north-west corner in M2. The report's worst
edges lie against B1's south-west corner::

  violation type: Horizontal congestion
  	comment: capacity:11 usage:19 congestion:8
  	bbox = (1290.3000, 779.7000) - (1297.2000, 786.6000) on Layer -

The edges over come in pairs every 27.6 um. These are the met4 strap columns, whose via stacks down to
the rails take horizontal tracks. On the cut at x 1,290 um all 34 edges in the channel are over, with
462 tracks for 546 wires (about 13.6 a gcell against a demand of 16), while the columns between the
straps have room.

The channel under B1 is closed above by B1 and below by A1 over its whole length, so every wire between
its cells and the rest of the die enters at its west end. We traced the 531 nets that cross x 1,290 um
in M1 on the global routes: 326 have pins in channel M1 alone on both sides, 335 are driven by repair
buffers, and they come from 502 nets of the synthesized netlist. The flow is therefore the channel's own
logic (the engine's spill below the gap, and bank 1 and bank 2 cells spread along the channel), not the
nets that cross row B, and the buffers follow the wires rather than add crossings.

Changes at the router alone did not reach it:

================================================= ================= =========================
change (signoff-7's tree, routing stage)          tracks over       note
================================================= ================= =========================
none                                              1,112             1,077 after repair
nets crossing a macro row on met3 and met4        1,006             met1 627, met3 299
nets longer than 300 um on met3 and met4          1,175             met3 392
global routing without timing weights             1,050
routes kept on the track grid                     1,112
================================================= ================= =========================

The router's rounds stop soon after no edge is short of real capacity (round 21 of 50 here), so most
tracks over the adjusted capacity stay where the first routes put them, and only fewer wires through
the band can remove them.

Fix: no cells at the mouths
---------------------------

Each trial ran placement, the clock tree and the routing stage's global routes at 10% (first route,
then the route after repair). Boxes are hard placement blockages during global placement and the
placement repairs:

=========================================================== ============= =============
cells kept out of                                           first route   after repair
=========================================================== ============= =============
none, routability-driven placement                          851           976
none, placement density 0.4                                 769           1,388
a 270 um band at B1's south-west corner, M1 and M2          515           506
the same at all four corners of the gap                     420           465
the same, M1 band reaching 300 um under B1                  61            72
the same, M1 under the whole of B1                          39            39
all of M1 from the gap's west corner to B1's east end       218           216
M1 under B1 and the west corner, no M2 bands                80            70
one channel height either side of the corners               370           347
half a channel height either side (M2 bands one high)       22            20
a quarter channel height either side                        18            21
half height, routability-driven placement                   10            21
the same, routability target 0.9, notch's inner corner      8             11
=========================================================== ============= =============

Larger boxes push the cells into the next stretch of channel and the overflow follows them; the band
under B1 is what matters, and half a channel height at the other corners is enough. Lower and higher
placement densities were both worse (0.15: 475, with a placed WNS of -0.53 ns; 0.3: 255).

The placement stage (commit b6fa01b) now keeps every cell out of channel M1 under the macro east of row
B's widest gap, from half a channel height west of its corner, out of bands of half a channel height
round the gap's three other corners and the notch's inner corner, while the placer and the placement
repairs run; the boxes go into reports/mouths.txt. Global placement is routability-driven with a target
of 0.9 of the capacity.

``route-9`` is that commit at 10% through the whole routing stage (``make final``, two threads):

====================================== ======================= =======================
figure                                 signoff-7               route-9
====================================== ======================= =======================
first global route, over (met1 to 4)   1,112 (712, 75, 321, 4) 12 (6, 3, 3, 0)
after the repair's incremental route   1,077                   18
edges short of real capacity           0                       0
router violations                      0                       0
antenna pins, OpenROAD's check         0                       0 (7, 1, 0 in its rounds)
wire length                            5.75 m                  5.91 m
setup / hold WNS, sign-off             +0.602 / +0.108 ns      +0.494 / +0.103 ns
====================================== ======================= =======================

Sign-off of route-9 (``--only timing,electrical``) passed parasitics, electrical, slack, corners,
constrained, clocks, exceptions and sdc::

  PASS  slack        48 of 48 items passed, 316 s
  PASS  electrical   19 of 19 items passed, 314 s
  figures: period_ns=12.8 setup_slack_ns=0.49363 hold_slack_ns=0.10304 timed_endpoints=45636

``route-10``: at 14% the repair's incremental route took the overflow from 261 to 917, since it reroutes
only the nets that repair touched and keeps the others' overflow. Closing the mouths to that repair as
well was worse: the incremental route then counted 2,377 tracks over on the routes it held, and a full
route gave 278. The routing stage now routes the repaired netlist again in full (commit 74dd6d6): 228 at
14%, and 10 at 10%.

What is left at 10%
~~~~~~~~~~~~~~~~~~~

The fix leaves 10 to 20 single tracks over, scattered: at the top of row A's first gap beside A1's west
pins (vertical), in the pipes' first stages at the west end of M2, and a few in M2 along row B. Three
further trials did not remove them: keeping row A's inner gaps free of cells (14 and 14), routing again
the 142 nets on the edges over (10 and 10) and global routing without timing weights (4 and 9). The
repair on extracted parasitics, after detailed routing, routes its changed nets incrementally, and its
rounds counted 81 and 52 tracks over (route-9) on the routes held since detailed routing.

``route-14`` is the final flow (commit 4631569) at 10% through the routing stage: the same placement as
route-9, 12 tracks over after the first global route and 10 after the full route of the repaired
netlist, 46 and 45 in the rounds of the repair on extracted parasitics, no router violation and no
antenna pin left (4, then 0). Sign-off's timing and electrical groups pass, with setup +0.484 ns
and hold +0.105 ns. So the target of no track over the adjusted capacity in
every global route of the routing stage is not met: at 10% it is 12 and 10, from 1,112 and 1,077.

.. image:: route_9_before.png
   :alt: gcell edges over the adjusted capacity at 10%, signoff-7

.. image:: route_9_after.png
   :alt: gcell edges over the adjusted capacity at 10%, route-9, with the boxes kept free of cells

Edges over the adjusted capacity (orange, red where over by more) at 10% before (signoff-7) and after
(route-9), with the boxes kept free of cells in blue and the notch in dark grey, drawn by
scripts/congestion_map.py from each run's DEF and congestion report.

The densest outline
-------------------

``route-11`` steps the outline up at global routing, in the release's three-row arrangement, with the
flow of release 1.0 and with both fixes. An outline goes on to detailed routing only if global routing
leaves no edge short of real capacity:

=========== ============================= =============================
utilization 7da9b74: over / short          74dd6d6: over / short
=========== ============================= =============================
10%         1,112 / 0                     12 / 0
12%         1,830 / 0                     \-
14%         4,386 / 0                     261 / 0
16%         11,195 / 0                    2,259 / 0
18%         19,803 / 550                  7,137 / 0
20%         \-                            15,743 / 0
20.5%       \-                            20,818 / 0
21%         \-                            32,337 / 1,080
22%         \-                            36,247 / 1,380
24%         79,548 / 23,937               \-
=========== ============================= =============================

The outlines that passed went through the whole routing stage (``make final``, two threads) and
sign-off's timing and electrical groups, ``route-12`` at 20% and ``route-13`` at 20.5%. At 20.75% the
first global route passed, but the route after repair ended with 242 edges short, which stops the
routing stage, so 20.5% is the last outline that routes:

========================================= ===================== ===================== =====================
figure                                    route-9, 10%          route-12, 20%         route-13, 20.5%
========================================= ===================== ===================== =====================
die                                       2,901.68 x 2,584.00   2,533.22 x 2,007.36   2,523.56 x 1,991.04
die area                                  7,497,941 um2         5,085,084 um2         5,024,509 um2
global routes, over (first / repaired)    12 / 18               15,743 / 19,906       20,818 / 24,563
edges short of real capacity              0                     0                     0
router violations                         0                     0                     0
antenna pins (OpenROAD's check, rounds)   7, 1, 0               9, 2, 0               10, 4, 0
wire length                               5.91 m                4.85 m                5.00 m
placed standard-cell area                 551,324 um2           544,316 um2           549,996 um2
setup WNS, sign-off                       +0.494 ns             +0.354 ns             +0.475 ns
hold WNS, sign-off                        +0.103 ns             +0.080 ns             +0.073 ns
sign-off antenna, drc                     not run               not run               pass
========================================= ===================== ===================== =====================

Route-9 and route-12 take their repaired figures from the incremental route of commit b6fa01b and the
full route of 74dd6d6 respectively. In route-12 and route-13 the detailed router ended with no
violation, and the repair on extracted parasitics ended at +0.535 and +0.568 ns of setup slack by the
layout tool's own extraction. Sign-off's drc and antenna checks ran on route-13 alone::

  PASS  antenna      1 of 1 items passed, 100 s
  PASS  drc          3 of 3 items passed, 1259 s
        note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
        note: density was not checked

The ECO script ran on route-13's base with its sign-off
parasitics (``make eco`` and ``make eco-report``): 51 cells moved (0.097%), none resized or added, pipe
1's result pins on the west half of the south edge, and by the script's own timing setup +0.477 ns, hold
+0.064 ns, request paths +2.198 ns and result paths +1.879 ns at the 5.8 and 6.4 ns budgets. The ECO's
sign-off was not run.

The outline with the clock tree balanced on its global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outlines above were routed with the clock tree of release 1.0. With the tree of runs/cts_4.rst,
20.5% missed setup by 0.113 ns and slew on 5 pins (run cts-42). Run ``route-15`` took the merged flow
(the routing fixes above and that tree, commit 1d67e18's flow) through ``make gds UTILIZATION=0.20
THREADS=4`` and sign-off's groups in two runs of their own: parasitics, clocks, slack and electrical
passed (setup +0.374 ns, hold +0.072 ns at ff), and routing, antenna, IR, LVS and drc passed (drc in
1,654 s, the SRAMs as black boxes, density not checked). Its first global route ended 15,473 tracks
over the adjusted capacity and the full route after repair 18,667, with no gcell edge short of real
capacity. The later incremental routes of the antenna and routed repairs read up to 718 edges short of
free tracks near the notch's inner corner, which the detailed router cleared (0 violations). The
project's clock check read 3.530 ns and 0.771 ns at ss on sign-off's parasitics, over both limits. A
first run of the second group of checks stopped when the disk filled, and it was run again whole.
ROUTED_UTILIZATION in the Makefile is therefore 0.20, the densest outline whose routes and timing close
with the present flow.

What limits the next step
~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: route_9_21.png
   :alt: gcell edges over the adjusted capacity at 21%

At 21% (above, the first global route of route-11) 1,080 edges stay short of real capacity. The worst
edges, 12 tracks over on 14 to 16, lie in channel M2 just west of and below the notch's inner corner,
where every wire to the configuration side and to pipe 0's result pins passes between row B and the
notch (147 um at 21%). Vertical demand fills row A's first inner gap (x 745 to 940 um, up to 194% of
what detailed routing can fill), whose cells are not kept out because the floorplan counts no wire
across row A, and the west corner of row B's widest gap; the whole of M2 west of the notch, where the
engine lies, is over the adjusted capacity on met1 and met3. The route-13 congestion report at 20.5% has
the same four places. Going further needs room under the notch, more of row A's gap for the wires that
cross it, or fewer wires across the channels, which the floorplan and the netlist decide, not the
placement.

What failed or went unchecked
-----------------------------

* No global route of the routing stage is free of tracks over the adjusted capacity. At 10% the stage's
  own global routes end 12 and 10 tracks over, and the repair on extracted parasitics counts 46 and 45
  on its incremental routes (route-14). At the chosen 20.5% the routes are 20,818 and 24,563 tracks
  over, with no edge short of real capacity, and the detailed router clears them. This target stays
  open.
* The project's clock check on sign-off's parasitics fails at both outlines, as at release 1.0 (3.613 ns
  and 0.778 ns): clk_core's insertion delay and skew at ss are 3.539 ns and 0.723 ns in route-9 and
  3.764 ns and 0.853 ns in route-13, against 3.5 ns and 0.6 ns.
* The die at 20.5% (5,024,509 um2) still misses the die-area goal of 3,720,000 um2.
* Sign-off ran only the timing and electrical groups on route-9, route-12, route-13 and route-14, and
  drc and antenna on route-13. LVS, routing, gatesim, IR drop and the other groups were not run on
  these layouts, and ``make signoff`` was not run at 20.5%.
* The trials of the placement boxes ran from signoff-7's synthesized netlist with four, two or one
  threads; one of them ran at four threads beside a two-thread run.
* The steps of route-11 are one placement draw each. Up to 74dd6d6 the route after repair was
  incremental and never stops the stage; from 74dd6d6 on it is a full route, which stops the stage when
  an edge is left short (20.75%).
