Placements 17 to 25 and route 8: the wire budget, arrangements at the cause, and the routed outline
===================================================================================================

Runs at commit 41daf82 (the crossing report in the placement stage) with each arrangement as a
working-tree change of its own, three or four threads, every one from synthesis to global routing with
the routing stage's layer adjustments (met1 0.5, met2 0.3, met3 0.1, met4 0.1). The placement stage now
writes crossings.txt: after global placement, every net with pins below and above a macro row is counted
under the units that it joins, against the vertical tracks of the row's gaps.

What crosses row B
------------------

place-17 is the committed flow of signoff-4. At 46% row B is crossed by 1,280 nets against 459 tracks,
and the largest class is not the banks' interface but the engine's own nets::

  row 1 (y 536.5 to 953.0 um): 1280 nets cross, 184 um of gaps, 459 tracks (279%)
      536  engine
       96  core + engine
       54  core + pipe 0
       53  core + engine + pipe 0
       41  bank 3

The logic other than the banks is 30,637 cells and 323,568 um2 (place-19), more than any channel holds
at 46%, so the placer spreads the engine over M1 and M2 and its nets cross the row between them. The
count hardly changes with the outline (1,192 at 12%, 1,247 at 10%), because at every size the placer
spreads the cells evenly.

Attempts
--------

Each row is one change to the arrangement, judged at global routing by the adjusted overflow (gcell
edges short, the router's total) and by the nets crossing row B.

=========================================== ========= ========= ========= ========= ===============
change (run)                                46%       20%       14%       12%       10%
=========================================== ========= ========= ========= ========= ===============
none (place-17)                             219,644   44,167    8,110     3,890     801
                                            1,280     1,252     1,187     1,192     1,247
port-0 edges of rows A and B facing M1      273,955   72,036    31,310    29,422    \-
(A MX, B R0), engine in M1 (place-18)       1,285     1,304     1,031     1,073
core logic held in M1 by a region, the      placer    205,460   126,539   95,734    \-
banks free (place-19)                       stops     2,028     1,996     1,908
                                            (113%)
equal shares of row B's inner gaps          \-        \-        \-        11,615    10,787
(place-20)                                                                1,193     1,235
engine held in M2 by a region (place-21)    \-        \-        \-        252,083   209,913
                                                                          3,907     4,021
pipe 0's ports at the mouths of M2, where   203,630   \-        \-        2,257     676
its S1 and merge sit (place-22, place-25)   1,203                         851       856
the same, channels beside row B sized for   \-        \-        \-        3,540     4,449
the measured crossing (place-23)                                          1,175     1,261
the same as place-22, soft blockages into   \-        \-        \-        \-        1,243
the channels at the gaps' mouths (place-24)                                         852
=========================================== ========= ========= ========= ========= ===============

* Facing the port-0 edges of rows A and B to M1 and moving the engine there (the arrangement asked for by
  design review row I6) is worse at every size: channel M1 lies below the notch with rows A and B, so at
  46% it can be 142 um high at most, and the engine spills over row B into M2 and row C (561 nets cross
  row C).
* Holding logic in one channel by a region makes routing worse at every size: the channel's horizontal
  tracks (met1 and met3 only) fill, and the free banks' logic spreads away from it (place-19,
  place-21). A larger M1 draws more logic below row B (place-23).
* Moving pipe 0's request and result pins from M1 to the mouths of M2, where its S1 and merge sit, takes
  141 nets of ``core + pipe 0`` and most of the engine's spill off row B (1,247 to 856 at 10%). It is
  the one change kept (commit of this record).

The narrowed bank interface in the RTL was not built. The relocation reads all four banks' candidates in
one cycle, so one shared read bus would cost learn rate, and a bank's rows are its own hash. Of the 856
nets crossing row B at 10%, 229 join one bank's cells only and 96 are low words' read data, so a
narrowed interface removes about 300; at 46% row B would still be crossed by about 900 nets against 562
tracks, and channel M1 would still hold 110 tracks against 412 nets that must run along it (the wire
budget in doc/plan.rst).

Routing stage (route-8)
-----------------------

The kept arrangement through the clock tree and the routing stage, whose global route runs 50
congestion iterations after the clock tree:

=============== ===================== ================= =========================
utilization     tracks over, edges    edges short       detailed routing
=============== ===================== ================= =========================
10%             1,046 on 919          0                 0 violations, 0 antennas
9%              228 on 208            0                 0 violations
8%              93 on 82              0                 0 violations
9%, place-17    483 on 454            0                 0 violations
=============== ===================== ================= =========================

Every outline tried ends its global routing with some tracks over the adjusted capacity, none beyond the
real one, mostly on met1 near the mouths of row B's first inner gap and the north-west corner of
macro 1 in row B, where the crossing wires turn and repair buffers gather. More congestion iterations
(150 and 400) stop at 962 at 10%; global cell padding of two sites made it 2,223 (route-7). The detailed
router clears all of them. No outline tried is free of global-routing overflow, so that target stays
open (signoff/pending) and the routed build stays at 10%, the densest outline whose detailed routing
closes with every other check passing.

Cell area after placement
-------------------------

Of signoff-4's placed standard-cell area at 10% (554,103 um2, 51,771 cells without taps and fill) against
414,033 um2 at synthesis with scan flops, by kind of cell (instance names of the flow's own steps):

================================================= ======= ===========
kind                                              cells   area (um2)
================================================= ======= ===========
synthesized cells, scan flops and resizing        36,375  430,565
setup and slew repair buffers (long wires)        10,026  65,127
clock tree buffers                                1,980   30,777
antenna diodes and buffers                        1,794   17,967
hold buffers                                      1,020   5,146
scan enable tree and scan input buffers           209     1,562
port buffers                                      198     1,464
ECO spare cells                                   130     1,239
taps (not in the placed area above)               54,306  67,948
================================================= ======= ===========

The repair buffers, most antenna cells and part of the clock tree come from wires that cross channels
and row B, about 90,000 um2. They shrink only with shorter wires, which the outline that routes does
not give, so they were not removed. The taps follow the core area, not the logic.
