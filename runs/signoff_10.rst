Sign-off 10: release 1.3 of the three levels at 20%
===================================================

Run ``signoff-10``: ``make signoff THREADS=8`` at commit 157e34e, in a fresh clone whose build folder
started empty, with HOME unset. The clone was brought forward to commit 9ad8d0c while the base's
sign-off ran; those commits changed only documents and the pending list, which gained the row for
fdb_fix's die area, and no input of a stage. The run rebuilt fdb to GDS at ``ROUTED_UTILIZATION`` 0.20
and signed it off, then the aging fix (patched copy, its synthesis, the splice, the equivalence job, the
fix's layout stage) and its sign-off, then the neighbour ECO on the fix's routed database and its
sign-off, each with the project's own checks, and the views of both delivered revisions. It took
155 minutes.

LVS
---

The LVS check of every level ended in an error, because the layout extractor that it runs crashed at
start::

  ERROR lvs          4 of 5 items passed, 696 s
          error run: magic exited with -11: Switching to BOX tool.; see .../signoff/fix/lvs/extract.log

The extractor crashes whenever HOME is unset (exit 139 on a one-line script, 0 with HOME set to an
empty folder), and this run had no HOME. The LVS check of each level was run again on the same build,
``signoff run signoff/NAME.toml --only lvs -j 4`` with HOME set to an empty folder, and passed:

========= ========================================== =================
level     run again                                   result
========= ========================================== =================
fdb       ``--out build/lvs-rerun``                   PASS, 10 of 10
fdb_fix   ``--out build/lvs-rerun-fix``               PASS, 10 of 10
fdb_eco   ``--out build/lvs-rerun-eco``               PASS, 10 of 10
========= ========================================== =================

make now gives a run without HOME an empty folder of its build (commit 75a5690). The verdicts below
are those of the whole run with the LVS check taken from the second run. No single run gave them.

The frozen base, fdb
--------------------

Every stage gave the figures of signoff-9: the final DEF is identical byte for byte, and the sign-off
figures are the same (setup +0.454 ns at ss, hold +0.051 ns at ff, 52,508 placed cells, 566,916 um2,
123.1 mW). The bench now holds the tests for the mutant survivors and the cfg_rx_ready check::

  PASS  bench        16 of 16 items passed, 2057 s
  PASS  gatesim      24 of 24 items passed, 2394 s
  PASS  mutants      2 of 2 items passed, 2596 s
  OPEN  goals        4 of 5 items passed, 0 s
  SIGNOFF FAIL fdb (not signed off): 27 passed; failed: lvs; open: goals

With LVS passing, fdb is OPEN with the die area pending. Coverage 98.679% of lines and 96.319% of
branches; mutants 27 of 30 and 18 of 20. Its own checks: scan shift 8 of 8 chains, four-state passes
on the RTL and the clock tree's netlist, clk_core 2.885 ns and 0.425 ns at ss, and the floorplan check
fails on utilization alone (19.9% against 46%).

The base revision, fdb_fix
--------------------------

The equivalence job proved the spliced netlist (37,145 cells) equal to the patched RTL from reset::

  Verdict: EQUIVALENT (exit 0): ... the run starts from a reset ...

The fix's layout stage took 567 s and ended at +0.234 ns of setup and +0.061 ns of hold on its own
extraction, with the figures of run fix-2. Its incremental global route of 1,515 nets left 2,986 tracks
over the adjusted capacity, with no gcell edge short of free tracks, and the detailed router ended at
0. The sign-off run::

  PASS  frozen       6 of 6 items passed, 233 s
  PASS  equiv        6 of 6 items passed, 1394 s
  PASS  bench        16 of 16 items passed, 1540 s
  PASS  drc          3 of 3 items passed, 1745 s
  PASS  coverage     3 of 3 items passed, 2142 s
  PASS  rtl          7 of 7 items passed, 2315 s
  PASS  gatesim      24 of 24 items passed, 2555 s
  PASS  mutants      2 of 2 items passed, 2716 s
  OPEN  goals        4 of 5 items passed, 0 s
  SIGNOFF FAIL fdb_fix (not signed off): 28 passed; failed: lvs; open: goals

With LVS passing, fdb_fix is OPEN with the die area pending. The aging run, with its new steps, passes
on the patched RTL and on both netlists. The RTL check proves all but 3 of its 23,780 compare points
(7 in fdb): bank 2's port-0 address bit 2 and the engine's single-write parity bits 31 and 63, which
rest on 20,000 random cycles.

============================== ================ ================
figure                         fdb              fdb_fix
============================== ================ ================
setup, func at ss              +0.454 ns        +0.414 ns
setup, func at tt and ff       +2.541, +3.219   +2.516, +3.200
setup, shift at ss             +9.118 ns        +8.029 ns
hold at ff                     +0.051 ns        +0.051 ns
clk_core at ss (own check)     2.885, 0.425 ns  2.950, 0.464 ns
clock skew (sign-off)          0.405 ns         0.443 ns
placed cells, cell area        52,508, 566,916  53,952, 575,752
power (estimate)               123.1 mW         123.4 mW
IR drop (estimate)             0.093%           0.093%
coverage, lines and branches   98.68, 96.32%    98.70, 96.38%
mutants                        27/30, 18/20     27/30, 18/20
============================== ================ ================

The fix's clock tree is frozen, but its new cells beside the banks' write registers load the leaf nets
of those registers and lengthen their wires, so the latest register is 65 ps later and the skew 39 ps
wider, both within the limits. Own checks of the fix: the disturbance report passes (0 moved or
resized, 1,568 added, 9,721.8 um2 or 1.715% of the base's cell area, 124 removed, no pin moved), scan
shift 8 of 8 chains on the fix's netlist with its own chain file, four-state passes on the patched RTL
and the fix's netlist, and the clock check passes at every corner. Sign-off's own count of the change
is 1,555 added and 127 removed, since it counts the fill and diodes apart.

The ECO revision, fdb_eco
-------------------------

The unchanged ECO script ran on the fix's routed database with the fix's sign-off parasitics, and its
incremental route of 86 nets left an overflow of 10 tracks, with no gcell edge short, cleared by the
detailed router. Its sign-off run::

  PASS  frozen       6 of 6 items passed, 259 s
  PASS  drc          3 of 3 items passed, 1554 s
  PASS  rtl          7 of 7 items passed, 2156 s
  PASS  coverage     3 of 3 items passed, 2384 s
  PASS  gatesim      24 of 24 items passed, 2503 s
  PASS  mutants      2 of 2 items passed, 2671 s
  OPEN  goals        4 of 5 items passed, 0 s
  SIGNOFF FAIL fdb_eco (not signed off): 28 passed; failed: lvs; open: goals

With LVS passing, fdb_eco is OPEN with the die area pending. Its frozen check, against the fix's final
layout, passes with the 61 moved cells and 25 moved pins that the ECO script lists. Setup +0.414 ns at
ss in the functional mode (+2.516 at tt, +3.201 at ff), +8.029 ns in shift mode, hold +0.051 ns at ff;
the request paths keep +0.515 ns at ss on the ECO's 5.8 ns budget and the result paths +2.340 ns on its
own extraction, so the thinnest margin is now the fix's logic and no longer the request path of
signoff-9 (+0.217 ns). Its disturbance report against the fix passes (61 moved, 0.113% of standard
cells, 0 resized, 7 added, 36.3 um2, pipe 1's 25 result pins on the south edge's west half), and the
report's fault target fails on the moved request pin, as it must. Scan shift passes on all 8 chains of
the ECO's netlist, the clock check reads 2.950 ns and 0.464 ns at ss with the tree frozen, and the views
of both delivered revisions were written and read back (228 pins alike).

Not run
-------

No single run gave the verdicts above, because LVS needed a second run (above). The floorplan check
fails as before. The relocation race of design review row T1 is not among the bench's runs.
