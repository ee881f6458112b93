Runs rtl-1 to rtl-3, model-2, place-46, coverage-4 and mutants-5: the narrowed bank interface
=============================================================================================

The 46% outline does not route (place_17.rst). In run place-25 row B was crossed by 1,203 nets against
562 tracks, and 270 of them joined one bank's cells alone: each bank's interface took 210 inputs and 94
outputs, every word's read data met in one match per pipe, and the engine took every bank's 64-bit
entry. The plan of the narrowed interface (commit fdd6d67, Bank interface in the plan) gives each macro
word its own unit with the partial matches registered at the macro, free and movable flags from every
bank in S4, one bank-selected 64-bit engine read bus in S5 and one write bus with two entries. The
pipes keep their hash at the centre, because a hash at every bank would cost about 3,000 cells to save
16 nets across row B.

Bench runs
----------

All runs are the locked bench (``signoff run signoff/fdb.toml --only lock,design,bench``, own
``--out``), with the bench's figures.

``rtl-1`` failed one run of 16, ``test=mixed +seed=1``, at each of its four quiet points::

  ERROR 204755.1 ns core edge 15996: read counters: relocation_fails 0, expected 1 to 1

The run sets ``age_tick`` to 4, so the scanner is always due and its visits take turns with the single
writes. A visit that read each bank in a slot of its own and then evaluated, wrote and counted took 14
cycles against 11 before, so 256 idle cycles no longer drained the queue, and learns still pending at the
quiet point's lookups counted as lost. The scanner now counts and writes each bank in the cycle after its
entry arrives, which makes a visit 10 cycles with free slots. A debug build outside the repository then
passed ``test=mixed +seed=1``.

``rtl-2`` failed ``test=fill``::

  ERROR 689772.8 ns core edge 53888: pipe 1 request of edge 53882 (vid 4f3 mac bcfec7e76c9f port 0
  destination): got 000040(port 0 hit 0 action flood reason 0 location 0/0): vid 4f3 mac bcfec7e76c9f
  missed, expected a hit on port mask 00000004

A trace of the writes showed the key learned into bank 1 row 0x029 at 28.7 us, aged there at 82.9 us,
moved by a relocation to bank 3 row 0x054 at 89.3 us, ahead of the scanner, and aged again at 92.1 us.
It was removed 5.7 periods after its learn, against the interface note's 6 to 8. The engine had no guard
against this before either, and the new timing exposed it. A resident moved from a row that the scanner has
passed in this pass to one that it has not reached is now written one age younger (design review N13).

``rtl-3`` (commit 2af9388) passed all 16 runs:

=================================== ============== =============== =========
figure                              signoff-7      rtl-1           rtl-3
=================================== ============== =============== =========
runs passing                        16 of 16       15 of 16        16 of 16
learn interval, cycles              2.28           2.28            2.28
learn interval at 82 to 88%, cycles 3.76           3.33            3.33
lookups per cycle                   2.00           2.00            2.00
latency, cycles                     7              7               7
=================================== ============== =============== =========

Synthesis
---------

=============================== ========= ========= =========
figure                          release   rtl-1     rtl-3
=============================== ========= ========= =========
cells, macros included          36,285    36,523    36,679
flops                           7,749     8,049     8,053
standard-cell area (um2)        365,158   \-        372,292
worst path at synthesis (ns)    -1.09     -1.30     -1.45
=============================== ========= ========= =========

The 304 new flops are mostly the engine read register of each macro word (256). The worst path at
synthesis runs from the write register through the moved resident's age to a write-data pin register.

Model
-----

Run ``model-2`` (commit 25b0fb9, ``make model``, two threads) adds the phase in which the resident's
entry arrives on the read bus, watched like the hash cycle. Size one explored 3,181,445 states in 199 s
and size two 3,296,678 in 164 s, with no error. ``make model-fault`` still fails ``no_history`` with
``learn overwrites a live entry`` (1,188,986 states, 55 s).

Layout at 46% (place-46)
------------------------

``make groute`` at the default 46% on the rtl-3 netlist. The cell area with scan flops is 423,072 um2
against 414,033, so the outline at 46% grows to a die of 2,285.28 by 1,637.44 um, 3,742,000 um2, over the
specification's 3,720,000.

======================================== ================ ================
figure                                   place-25         place-46
======================================== ================ ================
nets across row A, B, C                  196, 1,203, 185  238, 1,274, 131
row B tracks                             562              576
one bank's own nets across row B         270              183
engine's own nets across row B           400              426
core + engine + pipe 0 across row B      44               90
WNS clk_core after placement (ns)        +0.817           +0.642
WNS clk_core at global route (ns)        -3.109           -2.663
gcell edges over (router's total)        203,630          254,720
tracks over 115%                         156,590          196,997
gcell edges short of free tracks         85,691           121,781
======================================== ================ ================

::

  row 1 (y 508.9 to 925.4 um): 1274 nets cross, 230 um of gaps, 576 tracks (221%)
      426  engine
      103  bank 3
       90  core + engine + pipe 0
       69  core + engine

The bank nets that the narrowing removes are replaced by the engine's own nets and by nets between the
core's glue, the engine and pipe 0. Port-1 data leave rows A and B on the side away from the engine, so
engine reads on port 1 still carry the read bus across row B. The narrowed interface does not make the
46% outline route, and its global routing is worse than place-25's.

Equivalence and CI flow
-----------------------

``make equivalence`` on the placed netlist of place-46: EQUIVALENT (exit 0), 8 macros compared at their
pins. ``make ci-flow`` on the same database passed every step: equivalence, the early sign-off run
(lock, placement, constrained, exceptions, sdc), the floorplan check at 45.8% utilization with both of
its fault runs failing as they must, and the scan shift simulation. The chains now hold 8,053 scan flops,
1,084 or 1,085 on each clk_core chain against 1,041, and 462 on clk_mgmt::

  chain 0: 1084 flops, 1100 bits compared, 0 mismatches, 0 unknown
  chain 7: 462 flops, 478 bits compared, 0 mismatches, 0 unknown

Coverage and mutants (coverage-4, mutants-5)
--------------------------------------------

``signoff run signoff/fdb.toml -j 2 --only lock,design,bench,coverage,mutants`` at commit 2af9388 passed
lock, design, the bench (16 of 16) and coverage, and failed the mutant check::

  FAIL  mutants      1 of 2 items passed, 2278 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
          note: survivor 27 (all): rtl/fdb_entry_check.sv:23: '!(^word0)' stuck at 1 in
          '!(^word0) && !(^word1)', in the logic of u_core.u_engine.u_sequencer.u_check.parity_good

=================== ============================ ============
figure              mutants-4 and coverage-3     this change
=================== ============================ ============
lines               98.68%                       98.74%
branches            96.11%                       96.67%
mutants, all        26 of 30                     25 of 30
mutants, control    18 of 20                     16 of 20
=================== ============================ ============

The RTL changed, so the draw is new. Survivor 27 is the narrowed interface's own: the sequencer now checks
the parity of one bus entry at a time, and with word 0's parity held good an add would take an invalid
row whose word 0 has bad parity. No bench run writes such a row where an add looks, and the bench is
locked, so the miss stands in signoff/pending with the test that would catch it. Survivors 1, 5, 18 and
22 lie in logic that this change did not touch. The control survivors are 101 (a sequencer capture
register without its reset, which every visit loads before use), 105 (the recount of an add or delete),
106 (a relocation context's bank register) and 110 (the word's port-0 read register also clocked in
write cycles, whose data no one then uses).

Not run or open
---------------

* The bench on the synthesized and final netlists, and every stage after global routing.
* The mutant check fails at 25 of 30 (signoff/pending, fdb:mutants:all).
* The wire budget of the Floorplan section still counts the old interface (design review N11).
* No bench run combines commands at the response rate with line-rate learning (design review N7).
* The die at 46% of the rtl-3 netlist is over the specification's die area.
* The flop and chain counts of the Clocking section (7,287 clk_core flops, 1,041 a chain) are those of
  the release netlist.
