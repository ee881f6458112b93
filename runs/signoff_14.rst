Sign-off 14: release 1.6, the sign-off command judges the SRAM input pins
=========================================================================

Run ``signoff-14``: ``make signoff THREADS=8`` at commit be8b3ff, in a fresh clone that lay beside the
project's locked limits, with ``build/`` an empty folder of the clone and HOME unset. It is the release
run of 1.6: the three sign-off configurations name the SRAM view with the pins' 0.5 ns as the macro's
timing view, so that the command's electrical check holds every SRAM input pin to it, and the
project's stand-in macro pin check is gone (runs/macro_view_1.rst). Against signoff-13's commit 87f8953
only the Makefile, the CI script, the sign-off configurations and pending list, one comment of the SDC
and the removed check changed, beside documents and run records; the RTL, bench, patches and layout
scripts are the same. It started at 08:31 and ended at 12:04, 213 minutes, and gave every verdict below
itself, with no check run again by hand. It was held to eight of the fifteen cores until 11:56, in
fdb_eco's sign-off, and then given all of them; CI run ci-17 ran on the other seven for its first 23
minutes.

Its layouts equal, byte for byte, those of this machine's build of commit a9c3ea6 on which runs
macro-view-1 to macro-view-3 ran (the frozen base's final DEF and netlist, the aging, relocation and
macro pin stages' final DEFs, the macro pin stage's netlist). Every figure below equals signoff-13's,
and the command's ``--record`` wrote runs/signoff.csv unchanged. ``scripts/layout_picture`` on the macro
pin stage's DEF at 3.6 um a pixel draws doc/routed_small.png byte for byte.

The frozen base, fdb
--------------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 1385 s
  OPEN  electrical   13 of 19 items passed, 1800 s
          fail slew/func/ss_100C_1v60: 280 pins over; worst u_core.g_bank[1].u_bank.u_ram_lo.u_macro/din0[0] 1.399 ns (at most 0.5) ...
          fail slew/func/tt_025C_1v80: 65 pins over; worst u_core.g_bank[1].u_bank.u_ram_lo.u_macro/din0[0] 0.7919 ns (at most 0.5) ...
          fail slew/func/ff_n40C_1v95: 4 pins over; worst u_core.g_bank[2].u_bank.u_ram_hi.u_macro/addr1[5] 0.5515 ns (at most 0.5) ...
          (and the same three in shift mode)
  PASS  slack        48 of 48 items passed, 1803 s
  PASS  mutants      2 of 2 items passed, 2633 s
  OPEN  goals        4 of 5 items passed, 0 s
  SIGNOFF OPEN fdb (not signed off): 27 passed; open: electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

Both open checks are pending rows (``fdb:electrical:slew/*``, ``fdb:goals:die_area_um2``). Setup
+0.454 ns at ss, hold +0.051 ns at ff, 36,277 cells at synthesis, 566,916 um2, 123.1 mW; mutants 27 of
30 and 18 of 20 (survivors 5, 19, 22, 104 and 108); 7 of 23,780 RTL-check points on random cycles. Its
own checks: scan shift 8 of 8 chains, four-state passes, clk_core 2.885 ns and 0.425 ns at ss, and the
floorplan check fails on utilization alone (19.9% against 46%).

The base revision, fdb_fix
--------------------------

The aging stage took 433 s and its netlist was proved equal to the RTL with the aging patch; the
relocation stage's splice failed on a reused name as it must, its netlist was proved equal to the RTL
with both patches, and the stage took 92 s; the relocation context checks passed on the fix and failed
15 times on the frozen RTL. The macro pin stage took 252 s: 321 pins over its aim of 0.375 ns, 267
drivers sized up, 64 buffers at the pins, 72 cells added, 0 pins over 0.5 ns after it on the layout
tool's extraction. Sign-off of fdb_fix::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       6 of 6 items passed, 223 s
          note: placement: frozen.except allows 237 changes
  PASS  electrical   19 of 19 items passed, 2548 s
  PASS  slack        48 of 48 items passed, 2554 s
  PASS  bench        16 of 16 items passed, 3685 s
  PASS  gatesim      24 of 24 items passed, 4107 s
  PASS  rtl          7 of 7 items passed, 4118 s
          note: not a full proof: 3 of 23780 compare points rest on 20000 random cycles (u_core.g_bank[2].u_bank.collide_s2, u_core.u_engine.single_entry[31], u_core.u_engine.single_entry[63])
  PASS  mutants      2 of 2 items passed, 4319 s
  OPEN  goals        4 of 5 items passed, 0 s
  SIGNOFF OPEN fdb_fix (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The electrical check's worst slew in each mode is at SRAM input pins: ``addr1[3]`` of bank 0's high
macro 0.3967 ns at ss, ``din0[20]`` of the same macro 0.2447 ns at tt, ``din0[11]`` of bank 0's low
macro 0.1751 ns at ff, each against 0.5 ns. Setup +0.421 ns at ss in the functional mode, +8.029 ns in
shift, hold +0.051 ns at ff; 37,168 cells at synthesis; 577,655 um2; 123.4 mW (macros 74.9 mW); IR
drop 0.093%. Coverage 99.134% of lines and 97.183% of branches. Mutants 27 of 30 and 19 of 20: 5, 19,
22 and 108 survive, and 104 is classed as proved equivalent (runs/mutant_104_1.rst). Learn interval
2.28 cycles empty to half full and 3.76 at 82 to 88% in one window of the workload run.

The project's checks on fdb_fix: the disturbance reports of the aging stage (0 moved or resized, 1,568
added, 9,721.8 um2, 1.715%), the relocation stage (23 added, 92.6 um2, 0.016%), the macro pin stage (267
resized, 0.495% of its start's cells, 72 added, 355.3 um2, 0.062%) and fdb_fix against fdb (254 resized,
0.484%, 1,663 added, 10,247.3 um2, 1.808%, 124 removed, no pin moved) pass; scan shift 8 of 8 chains,
four-state passes, clk_core 2.922 ns and 0.439 ns at ss; hand-off views of 228 pins written and read
back.

The ECO revision, fdb_eco
-------------------------

The unchanged ECO script on the macro pin stage took 14 s. Sign-off::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       6 of 6 items passed, 255 s
          note: placement: frozen.except allows 61 changes
  PASS  electrical   19 of 19 items passed, 3421 s
  PASS  slack        48 of 48 items passed, 3424 s
  PASS  gatesim      24 of 24 items passed, 3762 s
  PASS  mutants      2 of 2 items passed, 3902 s
  OPEN  goals        4 of 5 items passed, 0 s
  SIGNOFF OPEN fdb_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Setup +0.421 ns at ss, +8.029 ns in shift, hold +0.051 ns; 577,692 um2; 123.3 mW; worst SRAM input pin
0.3967, 0.2447 and 0.1751 ns at ss, tt and ff. The disturbance report against fdb_fix passes (61 moved,
0.113%, 7 added, 36.3 um2, 25 p1_res_* pins at x 1,220.54 to 1,242.76 um on the south edge's west
half), and fails on a moved request pin as it must; scan shift 8 of 8 chains; clk_core 2.922 ns and
0.439 ns at ss; views of 228 pins written and read back.

make signoff ended ``make signoff: failed: check-floorplan``, the pending row ``check_floorplan``.
