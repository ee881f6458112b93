Sign-off 11: release 1.4 of the three levels at 20%
===================================================

Run ``signoff-11``: ``make signoff THREADS=8 FIX_RELEASED_DEF=/var/cache/fdb-so10/fix/fix.def`` at
commit 51e987e, in a fresh clone whose build folder started empty, with HOME unset (make gave the run
an empty HOME of its build). The run rebuilt fdb to GDS at ``ROUTED_UTILIZATION`` 0.20 and signed it
off, then the aging stage of the fix (patched copy, synthesis, splice, equivalence, layout stage), the
relocation stage on it (copy with both patches, synthesis, splice with its name check, context checks,
equivalence, layout stage, frozen exceptions), the sign-off of fdb_fix, then the neighbour ECO on the
relocation stage and its sign-off, each level with the project's own checks, and the views of both
delivered revisions. It took 211 minutes and gave every verdict below itself, with no check run
again by hand. The released aging stage's DEF named on the command line is that of run signoff-10.

The frozen base, fdb
--------------------

Every stage gave the figures of signoff-10 (setup +0.454 ns at ss, hold +0.051 ns at ff, 52,508 placed
cells, 566,916 um2, 123.1 mW), and LVS now passes in the run::

  PASS  drc          3 of 3 items passed, 1552 s
  PASS  lvs          10 of 10 items passed, 1748 s
  PASS  bench        16 of 16 items passed, 1954 s
  PASS  gatesim      24 of 24 items passed, 2325 s
  PASS  mutants      2 of 2 items passed, 2504 s
  OPEN  goals        4 of 5 items passed, 0 s
  SIGNOFF OPEN fdb (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Coverage 98.679% of lines and 96.319% of branches, mutants 27 of 30 and 18 of 20 (survivors 5, 19, 22,
104 and 108), 7 of 23,780 RTL-check points on random cycles. Its own checks: scan shift 8 of 8 chains,
four-state passes on the RTL and the clock tree's netlist, clk_core 2.885 ns and 0.425 ns at ss, and the
floorplan check fails on utilization alone (19.9% against 46%).

The aging stage
---------------

The spliced netlist was proved equal to the RTL with the aging patch (``Verdict: EQUIVALENT (exit 0)``),
the stage took 568 s, and its final DEF is release 1.3's::

  aging stage: final DEF equals /var/cache/fdb-so10/fix/fix.def

Its disturbance against fdb (``make fix-report``) passes as at release 1.3: 0 moved or resized, 1,568
added (1.715%), 124 removed, no pin moved.

The relocation stage and the base revision, fdb_fix
---------------------------------------------------

::

  the splice failed on a reused name, as it must
  relocation checks: directed run passed with the checks compiled in
  relocation checks failed 15 times on the frozen RTL, as they must
  (the equivalence checker's verdict line: equivalent, exit 0; its own words are kept to tools/)
  build/relocation/relocation.odb took 104 s

The stage's final DEF is byte-identical to that of run reloc-2. Sign-off of fdb_fix::

  PASS  frozen       6 of 6 items passed, 294 s
          note: placement: frozen.except allows 123 changes
  PASS  lvs          10 of 10 items passed, 1516 s
  PASS  equiv        6 of 6 items passed, 2314 s
  PASS  bench        16 of 16 items passed, 3342 s
  PASS  rtl          7 of 7 items passed, 3413 s
          note: not a full proof: 3 of 23780 compare points rest on 20000 random cycles (u_core.g_bank[2].u_bank.collide_s2, u_core.u_engine.single_entry[31], u_core.u_engine.single_entry[63])
  PASS  gatesim      24 of 24 items passed, 3994 s
  PASS  mutants      2 of 2 items passed, 4147 s
  OPEN  goals        4 of 5 items passed, 0 s
  SIGNOFF OPEN fdb_fix (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Setup +0.414 ns at ss, +2.516 ns at tt and +3.200 ns at ff in the functional mode, +8.029 ns in shift,
hold +0.051 ns at ff; 37,168 cells at synthesis, 53,975 placed, 575,845 um2; 123.4 mW; IR drop 0.093%;
DRC 0 and 0 router violations. The twelve bench runs took 31.1 s in the simulator of the sign-off
command. Coverage 99.134% of lines and 97.183% of branches. Mutants 27 of 30 and 19 of 20: 5, 19, 22
and 108 survive, and 104 is now caught. Learn interval 2.28 cycles empty to half full and 3.76 at 82 to
88%.

The project's checks on fdb_fix::

  stage:  PASS moved or resized: 0 cells, 0.000% of standard cells, limit 3% (1619)
  stage:  PASS added area: 92.6 um2, 0.016% of the base's cell area, limit 2% (11515.0 um2)
  total:  PASS moved or resized: 0 cells, 0.000% of standard cells, limit 3% (1575)
  total:  PASS added area: 9814.4 um2, 1.731% of the base's cell area, limit 2% (11338.3 um2)
  total:  PASS netlists agree with the DEFs: 1591 added, 124 removed, 0 resized
  both:   PASS pins: 0 of 228 moved, none may move
  scan shift passed on all 8 chains
  four-state rtl passed
  four-state netlist passed
  ss_100C_1v60     7303     16     2.485     2.950    0.464  ...read1_data[24]$_DFF_P_/CLK
  PASS insertion delay within 3.5 ns and skew within 0.6 ns at every corner
  PASS views: 228 pins alike in LEF, netlist and three models; met1 to met4 obstructed, met5 open

The neighbour ECO, fdb_eco
--------------------------

The unchanged ECO script ran on the relocation stage's routed database with fdb_fix's sign-off
parasitics (``ECO_START`` = relocation) in 12 s. Its own timing report on its extraction: setup +0.234 ns
over all paths, +0.515 ns on the request paths and +2.340 ns on the result paths, hold +0.061 ns. Sign-off::

  PASS  frozen       6 of 6 items passed, 270 s
  PASS  lvs          10 of 10 items passed, 1623 s
  PASS  drc          3 of 3 items passed, 2600 s
  PASS  bench        16 of 16 items passed, 3018 s
  PASS  mutants      2 of 2 items passed, 4568 s
  SIGNOFF OPEN fdb_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Setup +0.414 ns at ss, +2.516 ns at tt and +3.201 ns at ff with the ECO's 5.8 and 6.4 ns budgets,
+8.029 ns in shift, hold +0.051 ns at ff; 53,982 cells placed, 575,881 um2, 123.3 mW, IR drop 0.093%;
gatesim 24 of 24; mutants 27 of 30 and 19 of 20. The twelve bench runs read 40.6 s here, against
31.1 s on fdb_fix for the same RTL and bench, because a CI run (ci-12) ran beside this sign-off. The
project's checks::

  PASS moved or resized: 61 cells, 0.113% of standard cells, limit 3% (1619)
  PASS added area: 36.3 um2, 0.006% of the base's cell area, limit 2% (11516.9 um2)
  PASS pins p1_res_*: 25 of 25 on the west half of the south edge, x 1220.54 to 1242.76 um of 2533.22
  PASS eco-report: every limit met
  FAIL eco-report: pin p0_req_valid
  eco-report failed on the moved request pin, as it must
  scan shift passed on all 8 chains
  ss_100C_1v60     7303     16     2.485     2.950    0.464  ...read1_data[24]$_DFF_P_/CLK
  PASS insertion delay within 3.5 ns and skew within 0.6 ns at every corner
  PASS views: 228 pins alike in LEF, netlist and three models; met1 to met4 obstructed, met5 open

The run ended with ``make signoff: failed: check-floorplan``, the only failing step (utilization 19.9%
against 46%, listed as pending).

Not run or not checked
----------------------

* The density rules of the DRC deck and the SRAMs' insides (black boxes), and every SRAM timing figure
  beyond the macro's typical view, as at release 1.3.
* The frozen base's bench runs ``+case=relocation_orphan`` only on its own; it is not among the twelve.
* The relocation context checks run in the project's own simulation, not in the sign-off command's bench
  or on the netlists.
