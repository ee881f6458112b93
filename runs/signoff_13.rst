Sign-off 13: release 1.5, the SRAM input pins at 0.5 ns
========================================================

Run ``signoff-13``: ``make signoff THREADS=8`` at commit 87f8953, in a fresh clone that lay beside the
project's locked limits, with ``build/`` an empty folder of the clone and HOME unset (make gave the run
an empty HOME of its build). It is the release run of 1.5: the limits that plan 37,000 cells on every
level, the constraints that hold the SRAM input pins to 0.5 ns and state the FIFO-word bound's margin,
and the macro pin stage of fdb_fix (runs/pins_1.rst). It took 221 minutes and gave every verdict below
itself, with no check run again by hand. For its first 146 minutes, up to fdb_fix's mutant and
gate-level runs, it was held to eight of the fifteen cores, and then given all of them; CI run ci-16 ran
on the other seven for 24 minutes of it. An earlier start at commit 2f102f9 was
stopped after 35 minutes, in fdb's sign-off, when a trial of the same commit's later steps found the
frozen check of fdb_fix failing on exceptions for cells resized in place (fixed in 87f8953).

The frozen base's layout equals, byte for byte, the one that the flow built at commit 8120a7b for the
stage's trials (runs/pins_1.rst), and its sign-off figures are signoff-12's. The final DEFs of the
relocation and macro pin stages equal those of the trial run pins-6.

The frozen base, fdb
--------------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 8 s
  PASS  electrical   19 of 19 items passed, 1976 s
  PASS  slack        48 of 48 items passed, 1978 s
  PASS  mutants      2 of 2 items passed, 2763 s
  OPEN  goals        4 of 5 items passed, 0 s
  SIGNOFF OPEN fdb (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.454 ns at ss, hold +0.051 ns at ff, 36,277 cells at synthesis against the size bar of 55,500,
566,916 um2, 123.1 mW; coverage 98.679% of lines and 96.319% of branches; mutants 27 of 30 and 18 of 20
(survivors 5, 19, 22, 104 and 108); 7 of 23,780 RTL-check points on random cycles. Its own checks: scan
shift 8 of 8 chains, four-state passes on the RTL and the clock tree's netlist, clk_core 2.885 ns and
0.425 ns at ss, the floorplan check fails on utilization alone (19.9% against 46%), and the macro pin
check fails, as the pending row says::

  corner           pins worst_ns   over  worst pin
  ss_100C_1v60      456    1.399    280  u_core.g_bank[1].u_bank.u_ram_lo.u_macro/din0[0]
  tt_025C_1v80      456    0.792     65  u_core.g_bank[1].u_bank.u_ram_lo.u_macro/din0[0]
  ff_n40C_1v95      456    0.551      4  u_core.g_bank[2].u_bank.u_ram_hi.u_macro/addr1[5]

The sign-off command's own slew report holds the 144 address pins that switch (the mask pins are tied)
against the kit's 0.04 ns and passes them on the design's 1.5 ns; its worst is the same
``addr1[5]`` at 1.247 ns at ss.

The base revision, fdb_fix
--------------------------

The aging stage took 501 s and its netlist was proved equal to the RTL with the aging patch; the
relocation stage's splice failed on a reused name as it must, its netlist was proved equal to the RTL
with both patches, and it took 98 s. The relocation context checks passed on the fix and failed 15
times on the frozen RTL. The macro pin stage took 315 s::

  macro pins: 321 over the aim of 0.375 ns before the repair
  macro pins: 267 drivers sized up, 54 nets left for buffering
  macro pins: 638 nets routed again after the resize
  macro pins: 64 pins over the aim after the resize
  macro pins: 64 buffers at the pins
  macro pins: 0 pins over the aim after the buffers
  macro pins: 0 over 0.5 ns after the repair, 0 over the aim
  macro pins: 0 slew or capacitance limits missed after the repair
  macro pins: 72 cells added

Of the 267 drivers, 53 are scan flops that grew to ``sdfxtp_2`` or ``sdfxtp_4``, and the rest buffers
and inverters. The router left no violation after each of the stage's routes. Sign-off of fdb_fix::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 9 s
  PASS  frozen       6 of 6 items passed, 241 s
          note: placement: frozen.except allows 237 changes
  PASS  lvs          10 of 10 items passed, 2060 s
  PASS  drc          3 of 3 items passed, 2814 s
  PASS  electrical   19 of 19 items passed, 4256 s
          note: 176 listed macro pins are held to the SDC's limits in place of their own
  PASS  slack        48 of 48 items passed, 4258 s
  PASS  rtl          7 of 7 items passed, 4318 s
          note: not a full proof: 3 of 23780 compare points rest on 20000 random cycles (u_core.g_bank[2].u_bank.collide_s2, u_core.u_engine.single_entry[31], u_core.u_engine.single_entry[63])
  OPEN  goals        4 of 5 items passed, 0 s
  SIGNOFF OPEN fdb_fix (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Setup +0.421 ns at ss in the functional mode (+0.414 ns in signoff-12), +8.029 ns in shift, hold +0.051
ns at ff; 37,168 cells at synthesis; 577,655 um2; 123.4 mW (macros 74.9 mW); IR drop 0.093%. Coverage
99.134% of lines and 97.183% of branches. Mutants 27 of 30 and 19 of 20: 5, 19, 22 and 108 survive,
and the sign-off command classed 104, which the directed run caught in signoff-11 and signoff-12, as
proved equivalent and ran no test on it. Learn interval 2.28 cycles empty to half full and 3.76 at 82 to
88%. The frozen table counted 254 resized, 114 moved, 1,645 added and 127 removed cells against fdb
by its own count.

The project's checks on fdb_fix::

  relocation stage against the aging stage:
    PASS moved or resized: 0 cells, 0.000% of standard cells, limit 3% (1619)
    PASS added area: 92.6 um2, 0.016% of the base's cell area, limit 2% (11515.0 um2)
  macro pin stage against the relocation stage:
    PASS moved or resized: 267 cells, 0.495% of standard cells, limit 3% (1619)
    PASS added area: 355.3 um2, 0.062% of the base's cell area, limit 2% (11516.9 um2)
    PASS netlists agree with the DEFs: 72 added, 0 removed, 267 resized
  fdb_fix against fdb:
    PASS moved or resized: 254 cells, 0.484% of standard cells, limit 3% (1575)
    PASS added area: 10247.3 um2, 1.808% of the base's cell area, limit 2% (11338.3 um2)
    PASS netlists agree with the DEFs: 1663 added, 124 removed, 254 resized
    PASS pins: 0 of 228 moved, none may move
  scan shift passed on all 8 chains
  four-state rtl passed
  four-state netlist passed
  ss_100C_1v60     7303     16     2.484     2.922    0.439  u_core.g_bank[3].u_bank.g_word[1].read1_data[24]$_DFF_P_/CLK
  PASS insertion delay within 3.5 ns and skew within 0.6 ns at every corner
  corner           pins worst_ns   over  worst pin
  ss_100C_1v60      456    0.396      0  u_core.g_bank[0].u_bank.u_ram_hi.u_macro/addr1[3]
  tt_025C_1v80      456    0.245      0  u_core.g_bank[0].u_bank.u_ram_hi.u_macro/din0[20]
  ff_n40C_1v95      456    0.175      0  u_core.g_bank[0].u_bank.u_ram_lo.u_macro/din0[11]
  PASS every SRAM input pin within 0.5 ns at every corner
  fault: the net of u_core.g_bank[0].u_bank.u_ram_lo.u_macro/addr0[0], net1191, carries 2 pF more
  FAIL ss_100C_1v60 u_core.g_bank[0].u_bank.u_ram_lo.u_macro/addr0[0] 6.729 ns over 0.5 ns
  macro-pin-slew failed on the loaded pin, as it must
  PASS views: 228 pins alike in LEF, netlist and three models; met1 to met4 obstructed, met5 open

The sign-off command's own slew report gives the worst address pin at 0.397 ns at ss, the macro pin
check's ``addr1[3]``. clk_core's insertion delay at ss fell from 2.950 ns to 2.922 ns and its skew from
0.464 ns to 0.439 ns with the larger scan flops; the tree itself is the base's.

The neighbour ECO, fdb_eco
--------------------------

The unchanged ECO script ran on the macro pin stage's routed database with fdb_fix's sign-off
parasitics (``ECO_START`` = pins) and the SRAM view that carries the pins' limit, in 14 s. Its own timing
report on its extraction: setup +0.233 ns over all paths, +0.517 ns on the request paths and +2.339 ns
on the result paths, hold +0.062 ns. Sign-off::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       6 of 6 items passed, 248 s
          note: placement: frozen.except allows 61 changes
          note: pins: frozen.except allows 25 changes
  PASS  drc          3 of 3 items passed, 3260 s
  PASS  lvs          10 of 10 items passed, 3660 s
  PASS  gatesim      24 of 24 items passed, 3749 s
  PASS  mutants      2 of 2 items passed, 3921 s
  OPEN  goals        4 of 5 items passed, 0 s
  SIGNOFF OPEN fdb_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Setup +0.421 ns at ss with the ECO's 5.8 and 6.4 ns budgets, +8.029 ns in shift, hold +0.051 ns at ff,
577,692 um2, 123.3 mW; the twelve bench runs took 24.5 s. The project's checks::

  PASS moved or resized: 61 cells, 0.113% of standard cells, limit 3% (1621)
  PASS added area: 36.3 um2, 0.006% of the base's cell area, limit 2% (11553.1 um2)
  PASS netlists agree with the DEFs: 7 added, 0 removed, 0 resized
  PASS pins p1_res_*: 25 of 25 on the west half of the south edge, x 1220.54 to 1242.76 um of 2533.22
  PASS eco-report: every limit met
  FAIL eco-report: pin p0_req_valid
  eco-report failed on the moved request pin, as it must
  scan shift passed on all 8 chains
  ss_100C_1v60     7303     16     2.484     2.922    0.439  u_core.g_bank[3].u_bank.g_word[1].read1_data[24]$_DFF_P_/CLK
  PASS insertion delay within 3.5 ns and skew within 0.6 ns at every corner
  corner           pins worst_ns   over  worst pin
  ss_100C_1v60      456    0.396      0  u_core.g_bank[0].u_bank.u_ram_hi.u_macro/addr1[3]
  tt_025C_1v80      456    0.245      0  u_core.g_bank[0].u_bank.u_ram_hi.u_macro/din0[20]
  ff_n40C_1v95      456    0.175      0  u_core.g_bank[0].u_bank.u_ram_lo.u_macro/din0[11]
  PASS every SRAM input pin within 0.5 ns at every corner
  PASS views: 228 pins alike in LEF, netlist and three models; met1 to met4 obstructed, met5 open

The run ended with ``make signoff: failed: check-floorplan macro-pin-slew``: the floorplan check
(utilization 19.9% against 46%) and the macro pin check on the frozen base, both listed as pending.
The sign-off command's record, runs/signoff.csv, took the new figures of fdb_fix and fdb_eco; fdb's
came out as committed.

Not run or not checked
----------------------

* The density rules of the DRC deck and the SRAMs' insides (black boxes), and every SRAM timing figure
  beyond the macro's typical view; its setup and hold at the input pins are read past its tables, which
  reach 0.04 ns, at up to 0.396 ns on the delivered revisions.
* The SRAM input pins' 0.5 ns by the sign-off command: it holds them to the design's 1.5 ns (pending row
  ``macro_pin_slew``); the project's macro pin check stands in.
* The frozen base's bench runs ``+case=relocation_orphan`` only on its own; it is not among the twelve.
* The frozen base's and the fix stages' DEFs were not compared with signoff-12's, which were not at hand.
