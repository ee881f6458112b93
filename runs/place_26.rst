Placements 26 to 35: one logic band between rotated macro rows
===============================================================

Runs at 46% starting utilization unless noted, four threads, each from synthesis to global routing
with the routing stage's layer adjustments (``make groute``: met1 0.5, met2 0.3, met3 0.1, met4 0.1).
place-26 is commit 48da598. place-27 is the same with the band's estimate raised by a factor of 1.3, a
working-tree change that was not kept. place-28 is release 1.0's three-row arrangement (commit 7da9b74)
run again on the same machine for comparison. It gives the figures of place-25 exactly. place-29
(commit 21dc5a4) and place-32 (commit 2af5c2f) are the fixes that were kept. place-30, place-31,
place-33 and place-35 take them with the narrowed bank interface (below), and place-34 is that RTL in
release 1.0's arrangement.

Cause
-----

In every three-row arrangement row A's traffic crosses row B to reach the engine's channel, and the
engine has no channel large enough to sit in (place_17.rst). place-26 stands the macros rotated in a
row of five on channel S and a row of three west of the notch, with the data edges facing the gaps and
every gap opening into one band (doc/plan.rst, Floorplan and Wire budget). No net crosses a macro row
any more::

  row 0 (y 46.4 to 729.5 um): 126 nets cross, 239 um of gaps, 598 tracks (21%)
       90  engine
  row 1 (y 903.2 to 1586.3 um): 3 nets cross, 260 um of gaps, 649 tracks (0%)

The 126 nets across the south row reach channel S and the pins on the south edge, and the three
across the north row reach the strip above it. The budget had already shown that the gaps and the
band each get about 71% of their estimate at 46%, and global routing confirms it::

  met1            127555        182588          143.14%            22 /  0 / 88842
  met2            174043        190445          109.42%             0 / 23 / 57746
  met3            162884        175075          107.48%            11 /  0 / 55420
  met4            158886        138604           87.23%             0 /  9 / 38241
  Total           623368        686712          110.16%            33 / 32 / 240249

The router's summary (tools/log_excerpts.rst) put 49% of the die above what detailed routing can fill,
up to 1,823% near (1421.4, 910.8) um, with 203,811 tracks over 115% and 95,744 gcell edges short.

.. image:: place_26_congestion.png
   :alt: gcell edges over capacity in run place-26

The picture (``scripts/congestion_picture.py`` on run place-26's placed DEF and its router report,
which lists the 20,000 worst gcell edges) shows the overflow of horizontal layers along the whole band
west of the notch, worst at its east end, where the north row's last macro meets the notch corner. The
gaps below the band overflow vertically for most of their height. The band below the notch is nearly
clear. The placer fills the gaps as densely as the band, because the band can hold only 275,000 of the
464,000 um2 of placed cells. The gaps then hold 175,000 um2 (68,000 of it engine cells), whose nets run
up the gaps too. On the placed DEF, nets with a pin in the band's height and pins on both sides of a
vertical line were counted by a one-off script that is not in the repository: 1,095 cross x 900 um and
1,162 cross x 1,200 um, mostly the engine's own nets and the repair buffers on them, against about 485
horizontal tracks in the band's 174 um.

Fix tried
---------

The layer usage showed horizontal demand 23% over capacity and vertical demand at capacity, so
place-27 gave the band 1.3 times its cell estimate. The band grew from 174 to 202 um west of the
notch, and the south row's gaps shrank from 239 to 201 um. The total fell by 11% and the vertical
layers gained as well, because fewer cells went into the gaps. The horizontal demand did not fall:
1,076 nets cross x 900 um and 1,218 cross x 1,200 um. Carrying them would need a band of about 420 um,
hence a core about 1,830 um high and, within the die area, about 2,020 um wide, which is narrower than
the five macros of the south row (2,083 um). A factor of 1.7 leaves the gaps and the band 49% of their
estimate, and the floorplan stage stops below 50%. The factor has no derivation and was not kept.

place-29 mends the tightest spot instead. The north row is wider than its gaps ask, so it now gives the
rest to the gap at the notch (81.4 um instead of 59.3), and bank 2's high word turns its port-1 edge
into that gap (35 nets instead of 69). Every figure improves a little, and the tightest gcells move
28 um west, still in the band at the north row's east end. Its map shows the same pattern as
place-26's.

place-32 wins back band height that the power grid's rule took. Each end of a rotated macro has a ring
side of each net, yet the rows had to keep both ends' met5 straps clear of the top's straps, which
barred 23 um of every 41.4 um and pushed the south row up by 10.9 um and the north row down by 7.6 um.
Now only the end towards the band must be clear (the core's met4 straps stop short of the core's edges,
so the outer end can lack vias to them), and the grid straps every side that is clear. The south row
moves down to y 35.51 um and the band grows from 173.7 to 184.4 um. The total falls by 8%.

==================================== ========== ========== ========== ========== ==========
figure at 46%, global routing        place-28   place-26   place-27   place-29   place-32
                                     (release)  (one band) (x 1.3)    (kept)     (kept)
==================================== ========== ========== ========== ========== ==========
gcell edges short                    85,691     95,744     90,881     94,147     89,213
tracks over 115%                     156,590    203,811    176,546    201,861    182,670
router's total overflow              203,630    240,249    212,859    236,316    217,866
met1 / met2 / met3 / met4 usage (%)  146 / 110  143 / 109  138 / 105  142 / 105  137 / 106
                                     104 / 83   107 / 87   103 / 83   105 / 83   102 / 84
nets across a macro row              1,203 (B)  126 (S)    84 (S)     162 (S)    59 (S)
nets across x 1,200 um in the band   \-         1,162      1,218      1,203      \-
band height west of the notch (um)   \-         173.7      202.3      173.7      184.4
WNS clk_core after placement (ns)    +0.817     +0.736     +1.172     +1.084     +0.985
WNS clk_core after global routing    -3.109     -4.293     -3.786     -3.538     -3.586
(ns)
die (um)                             2,279.76   2,327.60   2,289.42   2,327.60   2,327.60
                                     by         by         by         by         by
                                     1,632.00   1,596.64   1,623.84   1,596.64   1,596.64
==================================== ========== ========== ========== ========== ==========

The worst placed endpoints of place-26 are the relocation contexts' candidate rows and the engine's
single write entry, as in place-28. The 46% L therefore routes in neither topology with this netlist,
and release 1.0's three-row arrangement (commit 7da9b74) stays the better one at 46% global routing.

Narrowed bank interface
-----------------------

The narrowed bank interface (per-word units with registered partial matches, one bank-selected
engine read bus, one write bus) passed the locked bench at commit 2dace51. It was merged with the
one-band floorplan: place-30 and place-31 with place-29's floorplan (commit a72a0aa),
place-33 and place-35 with place-32's (commit 009d0db). place-34 is that RTL in release 1.0's
arrangement (commit c3f5542). Its netlist holds 423,072 um2 of cells, 2.2% more, so at 46% the die
exceeds the 3,720,000 um2 limit by 0.5%. At 47% the outline has the frozen outline's area.

============================== ========== ========== ========== ========== ==========
figure, global routing         place-34   place-30   place-33   place-31   place-35
                               (3 rows)   (band)     (band)     (band)     (band)
============================== ========== ========== ========== ========== ==========
starting utilization           46%        46%        46%        47%        47%
die (um2)                      3,742,009  3,739,762  3,739,762  3,717,520  3,717,520
band height (um)               \-         189.3      200.2      173.7      184.6
gcell edges short              121,781    92,037     83,976     98,886     94,260
tracks over 115%               196,997    181,483    174,462    203,591    189,988
router's total overflow        254,720    219,233    209,245    238,276    226,167
nets across a macro row        1,274 (B)  126 (S)    83 (S)     74 (S)     73 (S)
WNS clk_core, placed (ns)      +0.642     +1.113     +1.017     +0.821     +1.192
WNS clk_core, global route     -2.663     -4.129     -4.018     -4.076     -3.849
(ns)
============================== ========== ========== ========== ========== ==========

With the narrowed interface the one band beats the three rows by every congestion figure, the
reverse of the frozen RTL, because row B is crossed by 1,274 nets against 576 tracks. At equal band
height the narrowed netlist does worse in the band than the frozen one (98,886 against 94,147 gcell
edges short for place-31 and place-29, 94,260 against 89,213 for place-35 and place-32), since it
puts 2.2% more cells into the same area. place-33 is the only run with fewer gcell edges short than
release 1.0's (83,976 against 85,691), but its die is over the limit, and at the limit (place-35) it
has 94,260. No run leaves the gcell edges without shortage, so the routing stage was not run.

Checks
------

* The power grid joins every rotated macro: ``check_power_grid`` reports all shapes connected on VPWR
  and VGND after the grid stage and after placement. Before the rotated rings are strapped, the grid
  generator's own check warns that the rings are open (PSM-0038 and PSM-0039), and these warnings
  stay in the stage's log.
* ``make ci-flow`` passes at 46% on commits 0b2837c, 21dc5a4 and 2af5c2f, and with the narrowed
  interface on commit e2ee09b: placement, equivalence, early sign-off (SIGNOFF PARTIAL, 5 passed), the
  floorplan check and both of its fault targets, and the scan shift simulation with its fault target.
  A copy of place-26's layout with one macro turned back to R0 fails the floorplan check on its
  orientation, its overlap and the band rule.
* The kit's KLayout deck (sky130A_mr.drc, back end only) on the power grid stage's GDS of place-26
  and of place-32 gave no marker: the rotated rings' met5 straps keep the met5 spacing to the top's
  straps, and their vias in the gaps the enclosure rules. The deck leaves the SRAMs' areas out, so
  the vias onto the rings inside the macros were not checked.
* place-26 was carried through the clock tree stage and its check (``make cts``, ``make
  clock-check``, placement estimates): 2.84 ns of insertion delay and 0.46 ns of skew at ss, 1.71 and
  0.31 ns at tt, setup +0.685 ns at ss and hold +0.100 ns at ff after repair, against cts-28's 2.98
  and 0.41 ns at ss in the release arrangement.
* Three and five banks reach the power grid stage with every ring connected. Three banks give a core of
  1,839.08 by 1,599.36 um at 63% of the estimate. Five banks give 2,808.30 by 1,588.48 um, where the
  north row of four binds and the gaps get 58%. Neither was placed.

Not run: the routing stage, because no run leaves the gcell edges without shortage. Sign-off's grid and
IR checks on the new rings were not run either, since they need a routed layout. The macro rings' met5
straps were not checked against the kit's DRC deck.
