Relocation fix 1
================

These runs built the relocation stage of ``fdb_fix`` (plan, Relocation fix) on release 1.3's aging
stage, in a build folder copied from run signoff-10's. They decided the stage's repair on global routes
and checked the splice, the aging stage's rebuild and both sign-offs before the release run.

Splice and equivalence
----------------------

The copy with both patches was synthesized with the base's settings, and the cones of the four changed
registers ``owner_s3[0]`` to ``[3]`` were spliced into the aging stage's netlist (``make
relocation-netlist``)::

  cone: 4 registers, 23 cells, 23 new nets
  splice: 23 cells added, 0 removed, 37176 instances

Each cone is the owner's stage-2 bit gated by the context's busy decode of its three state bits, which
synthesis builds afresh (a nor2 or and2 with two to five inverters, nand and nor gates). The aging
stage's spliced netlist came out byte-identical with the changed splice script. Run equiv-8 (``make
relocation-equivalence``, scripts of commit bde9abf) proved the spliced netlist equal to the RTL with
both patches from reset: the equivalence checker's verdict was equivalent, with exit status 0.

``make relocation-netlist-fault`` runs the same splice with the aging stage's prefix, and it fails as it
must: ``new cell eco_fix_1 is already in the start netlist``.

Run reloc-1: the aging stage's repair on global routes
------------------------------------------------------

The stage ran ``eco/fix.tcl`` unchanged but for the stage name and the start's extraction. The new cells
were placed beside the contexts within 3.3 um of their targets, but the repair on global routes, which
holds the start's cells and not its nets, inserted 27 buffers on 23 nets of the start (slew, capacitance
and set/reset margins on the estimates of its long nets) and six more on five setup paths that the
estimates put 0.025 ns short. Routed, the stage added 56 cells, 33 of them on base nets, and setup fell
by 0.030 ns on the layout tool's extraction. The reset tree's recovery path to the sequencer's command
register lost 0.24 ns through three new buffers behind ``u_rst_core.second_stage`` (0.85 to 0.61 ns).

Run reloc-2: every net of the start held
----------------------------------------

The stage now holds every net that no new cell touches during that repair (``FDB_FIX_HOLD_NETS``, set
for the relocation stage only, since the aging stage must rebuild release 1.3's layout). 49,387 nets
were held. Commit bde9abf.

========================================= ================= ================= =================
figure (layout tool's extraction)         start             reloc-1           reloc-2
========================================= ================= ================= =================
setup at ss, all paths                    +0.209 ns         +0.179 ns         +0.234 ns
hold at ff, all paths                     +0.062 ns         +0.061 ns         +0.061 ns
setup at ss, changed registers            +10.401 ns        +9.571 ns         +9.557 ns
hold at ff, changed registers             +0.231 ns         +0.257 ns         +0.257 ns
cells added                               \-                56                23
nets routed again                         \-                95                39
========================================= ================= ================= =================

The start column is the aging stage timed on the layout tool's extraction at the stage's start. The
incremental global route left one edge one track over the adjusted capacity with free tracks, 0 short,
and the detailed route went from 40 violations to 0 with no antenna fault. The stage took 84 s at eight
threads. The aging stage, rebuilt in the same run with the changed script, gave a final DEF and
netlist byte-identical to signoff-10's.

Disturbance of the stage against the aging stage (``make relocation-report``) and of ``fdb_fix`` in total
against ``fdb`` (``make fix-total-report``)::

  stage: PASS moved or resized: 0 cells, 0.000% of standard cells, limit 3% (1619)
  stage: PASS added area: 92.6 um2, 0.016% of the base's cell area, limit 2% (11515.0 um2)
  total: PASS moved or resized: 0 cells, 0.000% of standard cells, limit 3% (1575)
  total: PASS added area: 9814.4 um2, 1.731% of the base's cell area, limit 2% (11338.3 um2)
  total: PASS netlists agree with the DEFs: 1591 added, 124 removed, 0 resized
  both:  PASS pins: 0 of 228 moved, none may move

No spare was taken: the nearest spare of a needed function lies 1,490 um away in channel S. The frozen
table's exceptions from ``scripts/frozen_except.py`` are the aging stage's 123 removed cells, the same
names as release 1.3's list.

Sign-off runs
-------------

Run signoff-fix-2 signed off ``fdb_fix`` on reloc-2's layout, still with the aging stage's bench (the
relocation patch then held only the RTL change), with HOME set::

  SIGNOFF OPEN fdb_fix (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Setup +0.414 ns at ss (functional), +8.029 ns in shift, hold +0.051 ns at ff, clock skew 0.443 ns, LVS
clean, DRC 0, frozen 6 of 6, equivalence 6 of 6, gatesim 24 of 24, mutants 90% (control 95%), 53,975
cells placed, 575,845 um2. These are release 1.3's timing figures.

The neighbour ECO on reloc-2 (``ECO_START`` = relocation, with signoff-fix-2's parasitics) moved 61
cells (0.113%) and added 7 (36.3 um2), with the 25 ``p1_res_*`` pins at x 1,220.5 to 1,242.8 um on the
south edge, as at release 1.3. Its request paths keep +0.515 ns on the stage's extraction.

This ECO build is run signoff-eco-2. Its sign-off was stopped after the frozen check (6 of 6), to free
the machine for the release run, so it decided nothing else. Not checked here: the release's bench, the
ECO's own sign-off and the views, which the release run makes.
