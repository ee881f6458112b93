Relocation 1
============

A relocation context reads table rows through an engine read slot. The data return three cycles after
the grant, and a three-stage owner pipeline (``owner_s2``, ``owner_s3``, ``owner_s4``) marks the context
that takes them. A context that ends in the cycle in which its read is granted goes empty, but in the
frozen engine its owner bit still travels. When the context takes the next relocating learn at once and
is granted that learn's candidate read, the old return is taken for the new key's candidates (design
review, row T1). The new key can then be written over a live entry, or dropped and counted in
``relocation_fails`` for rows it never read. The fix drops the owner bit between stage 2 and stage 3
while the context is empty (``owner_s3 <= owner_s2 & busy``, commit c21a8b9 on the aging fix's RTL,
commit dc9b3ad). The bench commits named below are on branch ``bench``, whose ``rtl/`` and ``tb/`` are
the copy with both patches. ``eco/relocation_fix.patch`` at commit 51e987e is that branch's difference
from the aging copy, with the bench of commit 0311be1.

We turned the bench's orphan case into steps of the directed run and added one step for every way in
which a context in a read state can end in its grant cycle, plus the update model's counterexample. We
ran the directed run on the frozen RTL (run relocation-1), on release 1.3's aging-only RTL
(relocation-2) and on the fixed RTL (relocation-3), and all twelve runs on the fixed RTL
(relocation-4). The bench is at commit 6b9d08a in these four.

We then added two checks on the relocation contexts and two steps for writes of rows that a relocation
reads but does not own. The checks fail on the frozen RTL (relocation-5, bench at commit 3a590c8), and
all twelve runs were repeated on the fixed RTL with the checks and the new steps (relocation-6, bench at
commit f1d37e9).

The steps
---------

Each step starts from a core reset. Four learns wait behind the first key, each with every candidate row
full and a free row for each resident, so each relocates. Their bank-0 residents are learned on port 21
and so counted, and their other residents are raw-written. The first key's candidate rows are static
except a dynamic victim in bank 1. Both pipes send a lookup every cycle, so the engine gets no slot
except where a pipe is left idle: pipe 0 idle gives a read slot and pipe 1 idle a write slot. The
command is sent first and waits for its slot, then a window of 40 cycles gives the slots below. The
sequencer takes a read slot ahead of the contexts, and the lowest-numbered context wanting a read takes
it otherwise.

.. list-table::
   :header-rows: 1

   * - step
     - how the first key's context ends
     - read state
     - offsets swept
     - fails
   * - ``orphan_delete``
     - delete of the victim
     - victim read
     - write 4 to 6
     - 1
   * - ``orphan_raw``
     - raw write of the victim's row
     - victim read
     - grant 2 to 4
     - 1
   * - ``orphan_add_victim``
     - static add of the key, which moves the victim
     - victim read
     - write 11 to 13
     - 0
   * - ``orphan_add_candidate``
     - static add of the key, which moves the victim
     - candidate read
     - write 11 to 13
     - 0
   * - ``orphan_cancel_victim``
     - add of the key without room (the victim's other rows static)
     - victim read
     - grant 11 to 13
     - 0
   * - ``orphan_cancel_candidate``
     - add of the key without room (every candidate row static)
     - candidate read
     - grant 4 to 6
     - 0
   * - ``orphan_add_race``
     - the model's counterexample, below
     - candidate read
     - lookup 13 to 15
     - 1

The second offset is the restart's read slot, swept over three cycles from 2 after the write (1 after
the grant), so each step has nine offsets. In the add and cancel steps the add's own two reads take the slots at cycles 0 and 7 of
the window. The fails column is the rise in ``relocation_fails`` that the step predicts: a write of the
victim's row counts the first key's learn, an add of the key ends it without a count. A step fails on a
lookup or read that misses a live entry or finds one that no command or learn made, on a waiting learn
that is not stored, on a ``relocation_fails`` other than the prediction, and on port 21 counting more
entries than the table holds. The model's own counter check accepts any count that equals the learns
found dropped, which the candidate-read steps on the frozen RTL meet, so each step now sets the exact
figure.

``orphan_add_race`` follows the counterexample of the update model (run model-3). A static add of key A
moves its victim R from A's bank-0 row to a bank-1 row that key B shares with R. A's source lookup on
pipe 1 is timed so that A's learn takes context 0 and is granted its candidate read in the cycle in which
the add's write reaches the snoop, and B's lookup follows 1 to 3 cycles later. A's and B's other rows are
static, and a dynamic resident holds A's bank-1 row. Pipe 0 stays idle, so reads are free, and pipe 1
leaves the add its write slot at cycle 20 of the window. On the fixed RTL, B's only victim is R, whose other
row holds A, so B's learn is dropped and counted.

Writes of other rows
--------------------

A relocating learn is dropped and counted only when a write reaches a row that the context still
uses. Taken after the candidate read's grant and before its return, that is any candidate row of the
key. From the candidate read's return until the victim read is granted, it is the resident's own row.
From the cycle after the victim read's grant until the relocation write, it is any candidate row of the
resident. Two steps check the rows that the victim steps above leave out. In both, the key's candidate
rows are static except the victim in bank 1, the victim moves to a free row of its own, and a raw write
puts a static entry back into a bank-2 row at a swept write slot. Read slots come at cycles 0 (the
candidate read) and 8 (the victim read) of the window, and the relocation write takes the write slot at
cycle 30. A probe of the fixed engine shows a read slot granted and a write slot taken in the same core
cycle for the same window cycle, so a write at slot 1 or 2 falls in the candidate read in flight, and a
write at slot 9 or later falls after the victim read's grant.

.. list-table::
   :header-rows: 1

   * - step
     - row written
     - write slots
     - dropped and counted at
     - otherwise
   * - ``row_write_candidate``
     - the key's bank-2 row
     - 0 to 10
     - 1 and 2
     - key stored in bank 1, no count
   * - ``row_write_resident``
     - the victim's bank-2 row, which is neither its own row nor its target
     - 6 to 13, 20, 29
     - 9 and later
     - key stored in bank 1, no count

Each offset checks the key's presence against the prediction, the victim's presence and the exact
``relocation_fails``. The engine agrees with the rule at all 21 offsets, on the fixed and on the frozen
RTL. With the prediction moved by one slot at the end of each counted range (a scratch copy of the
steps), slot 2 of ``row_write_candidate`` and slot 9 of ``row_write_resident`` fail::

  ERROR 68646.4 ns core edge 5363: relocation ROW_WRITE_CANDIDATE at 2: vid 8cd mac 3e7fade14782 not stored, expected it stored
  ERROR 69115.1 ns core edge 5400: read counters: relocation_fails 1, expected 0 to 0

Runs relocation-1 and relocation-2, frozen and aging-only RTL
-------------------------------------------------------------

Both runs give ``BENCH FAIL`` with the same lines, as the aging fix leaves the relocation path as it is.
The directed run reaches the bench's limit of 25 errors in the last failing step, so each step was also
run alone (``+case=orphan_delete`` and so on). Every step fails on one or two of its offsets and passes
on the others, where the restart's read comes too early or too late for the old return.

.. list-table::
   :header-rows: 1

   * - step
     - offsets (first/second)
     - relocation-1 (frozen)
     - relocation-2 (aging-only)
     - relocation-3 (fixed)
   * - ``orphan_delete``
     - 4/6-8, 5/7-9, 6/8-10
     - 5/8 and 6/9 fail
     - 5/8 and 6/9 fail
     - all pass
   * - ``orphan_raw``
     - 2/3-5, 3/4-6, 4/5-7
     - 3/5 fails
     - 3/5 fails
     - all pass
   * - ``orphan_add_victim``
     - 11/13-15, 12/14-16, 13/15-17
     - 12/15 and 13/16 fail
     - 12/15 and 13/16 fail
     - all pass
   * - ``orphan_add_candidate``
     - 11/13-15, 12/14-16, 13/15-17
     - 12/15 and 13/16 fail
     - 12/15 and 13/16 fail
     - all pass
   * - ``orphan_cancel_victim``
     - 11/12-14, 12/13-15, 13/14-16
     - 12/14 fails
     - 12/14 fails
     - all pass
   * - ``orphan_cancel_candidate``
     - 4/5-7, 5/6-8, 6/7-9
     - 5/7 fails
     - 5/7 fails
     - all pass
   * - ``orphan_add_race``
     - 13/1-3, 14/1-3, 15/1-3
     - 14/2 fails
     - 14/2 fails
     - all pass

Among the lines of relocation-1::

  ERROR 201734.4 ns core edge 15760: pipe 0 request of edge 15754 (vid 3b0 mac 1c54a9809130 port 0 destination): got 000040(port 0 hit 0 action flood reason 0 location 0/0): vid 3b0 mac 1c54a9809130 missed, expected a hit on port mask 00200000
  ERROR 216155.1 ns core edge 16887: relocation orphan ORPHAN_DELETE at 5/8: resident vid 3b0 mac 1c54a9809130 of row 0/313 lost after core edge 15354, the row holds vid 4d9 mac 6e7df1ce647c port 7
  ERROR 218915.1 ns core edge 17103: relocation orphan ORPHAN_DELETE at 5/8: port 21 counts 4 entries, the table holds 3
  ERROR 200435.2 ns core edge 15659: relocation orphan ORPHAN_ADD_CANDIDATE at 12/15: learn of vid 3aa mac f86a682a3ef5 dropped, candidate rows 0/396 1/318 2/194 3/11
  ERROR 213795.1 ns core edge 16703: read counters: relocation_fails 1, expected 0 to 0
  ERROR 145990.4 ns core edge 11405: pipe 1 request of edge 11399 (vid e9a mac dc3c88f39327 port 0 destination): got 081034(port 20 hit 1 action none reason 0 location 0/129): vid e9a mac dc3c88f39327 found, expected absent
  ERROR 147555.1 ns core edge 11528: relocation orphan ADD_RACE at 14/2: vid f48 mac 4630c2d6109d lost, row 1/292 holds vid f66 mac 08355746f5e7
  ERROR 148435.1 ns core edge 11596: read counters: relocation_fails 0, expected 1 to 1

The bench gives the start of the window. We took the edges of the stale return and of the loss from a
trace of the engine's table writes and owner returns in a scratch copy of the bench, run with the same
stimulus. In every failing offset the old read returns to context 0 while it waits for its new candidate
read, and that read returns two cycles later and is ignored.

.. list-table::
   :header-rows: 1

   * - step and offset
     - lost or dropped key
     - rows
     - stale return (edge)
     - write of the loss (edge)
     - row holds after
   * - ``orphan_delete`` 5/8
     - vid 3b0 mac 1c54a9809130
     - 0/313
     - 15365
     - 15415
     - vid 4d9 mac 6e7df1ce647c
   * - ``orphan_delete`` 6/9
     - vid 156 mac 1e765d126cec
     - 0/381
     - 26035
     - 26084
     - vid 742 mac 744a04d8abcd
   * - ``orphan_raw`` 3/5
     - vid 637 mac c6472d6f8786
     - 0/4
     - 15323
     - 15376
     - vid b45 mac ea5328bac719
   * - ``orphan_add_victim`` 12/15
     - vid 4f2 mac a0e6f213ff80
     - 2/40
     - 15370
     - 15413
     - vid 05e mac a472c40f7af2
   * - ``orphan_add_victim`` 13/16
     - vid ed9 mac fcea999f424f
     - 2/510
     - 26034
     - 26076
     - vid b20 mac b6d5a3d1b58b
   * - ``orphan_cancel_victim`` 12/14
     - vid 3de mac 6088ac341b76
     - 1/274
     - 16219
     - 16268
     - vid 3ae mac 54bf39b10ef6
   * - ``orphan_add_race`` 14/2
     - vid f48 mac 4630c2d6109d
     - 1/292
     - 10988
     - 11023
     - vid f66 mac 08355746f5e7
   * - ``orphan_add_candidate`` 12/15
     - vid 3aa mac f86a682a3ef5 (dropped)
     - 0/396, 1/318, 2/194, 3/11
     - 15018
     - none
     - \-
   * - ``orphan_add_candidate`` 13/16
     - vid 10f mac 52bdbc017f7e (dropped)
     - 0/5, 1/40, 2/404, 3/213
     - 25406
     - none
     - \-
   * - ``orphan_cancel_candidate`` 5/7
     - vid 9e6 mac 7c3938c0cd26 (dropped)
     - 0/132, 1/416, 2/337, 3/139
     - 14972
     - none
     - \-

The losses fall where the old rows point. After a delete or raw write of the victim the old read holds
the victim's rows, all free, so the next key goes to its bank-0 row and overwrites the counted resident
there, which leaves port 21 one high. After an add in the victim read the old read holds the moved victim
in bank 0 and the added key in bank 1, so the next key goes to bank 2. After an add or a cancel in the
candidate read the old read holds the first key's rows, all static, so the next key finds neither a free
row nor a victim and is dropped and counted with nothing written. In ``orphan_add_race`` the add's
relocation write at edge 10984 put R (vid f48) into row 1/292. The old read then gave B (vid f66) the
dynamic resident of A's bank-1 row as its victim, so B was written into 1/292 over R, and the resident's
tag under a rebuilt key (vid e9a) went to row 0/129, as the model predicts.

Relocation context checks
-------------------------

The bench checks each of the four contexts of the engine's relocation block once a core cycle, on the
falling edge, while the block's reset is released:

* P1. Its stage-4 owner bit (``owner_s4``) is set only while it is in ``CONTEXT_CANDIDATE_WAIT`` or
  ``CONTEXT_VICTIM_WAIT``, and only for a read granted in its current learn. The bench counts the
  context's learns (a state other than empty after an empty one) and compares the count of three
  cycles before with the present one.
* P2. It leaves a wait state only in a cycle in which its stage-4 owner bit is set.

Each failure is an ``ERROR`` line of the bench. The checks reference the design's hierarchy
(``dut.u_core.u_engine.u_relocation``), which a netlist does not keep. The sign-off command builds the
bench for RTL and for netlists with the same defines, so no define tells the two apart, and its bench
rules also refuse a reference inside the design. The checks are therefore compiled only where the file
list defines ``FDB_RELOCATION_CHECKS``, as in the runs of this record. A bench built without it prints
``relocation context checks not compiled (FDB_RELOCATION_CHECKS undefined)``.

P1 without the learn count does not catch the stale return itself. In the race the restarted context
is granted its new candidate read before the old bit reaches stage 4, so the old bit arrives while the
context waits, and only the learn count shows that it belongs to another read. The plain form fails two
cycles later, when the new read's bit arrives after the context has left its wait on the old one. On the
offsets where the restart's read comes later, the old bit arrives while the context still waits for its
grant (``CONTEXT_CANDIDATE_READ``), and the plain form fails at once. We kept both forms, with separate
messages. The frozen RTL never breaks P2. P2 was seen to fail on a scratch copy of the fixed RTL in which
an add of the key ends a wait at once.

Run relocation-5, checks on the frozen RTL
------------------------------------------

The directed run fails and stops at the error limit in ``orphan_add_victim``. Each orphan step was also
run alone. The checks fail at every offset whose first value makes the context end in its grant cycle,
which is 30 of 63, and never in the other steps of the directed run. Among the lines::

  ERROR 155520.0 ns core edge 12150: relocation context 0: stage-4 owner bit set in state 1
  ERROR 209139.2 ns core edge 16339: relocation context 0: stage-4 owner bit of learn 9 returns in learn 10
  ERROR 209164.8 ns core edge 16341: relocation context 0: stage-4 owner bit set in state 6
  ERROR 30950.4 ns core edge 2418: relocation context 0: left wait state 2 for 0 without its stage-4 owner bit

The last line is from the scratch RTL for P2. In the table, "learn" is the strengthened P1 and "state"
the plain one, with the state in which the bit arrived.

.. list-table::
   :header-rows: 1

   * - step
     - offsets that fail a check
     - learn and state (the race)
     - state only
   * - ``orphan_delete``
     - 5/7-9, 6/8-10
     - 5/8, 6/9 (write)
     - the others (candidate read)
   * - ``orphan_raw``
     - 3/4-6
     - 3/5 (write)
     - 3/4, 3/6 (candidate read)
   * - ``orphan_add_victim``
     - 12/14-16, 13/15-17
     - 12/15, 13/16 (write)
     - the others (candidate read)
   * - ``orphan_add_candidate``
     - 12/14-16, 13/15-17
     - 12/15, 13/16 (empty)
     - the others (candidate read)
   * - ``orphan_cancel_victim``
     - 12/13-15
     - 12/14 (victim read)
     - 12/13, 12/15 (candidate read)
   * - ``orphan_cancel_candidate``
     - 5/6-8
     - 5/7 (empty)
     - 5/6, 5/8 (candidate read)
   * - ``orphan_add_race``
     - 14/1-3
     - 14/2 (victim read)
     - 14/1 (empty), 14/3 (candidate read)

The learn form fails at exactly the ten offsets at which relocation-1 loses an entry or drops a learn.

Runs relocation-3, relocation-4 and relocation-6, fixed RTL
-----------------------------------------------------------

The directed run passes with all 63 offsets (relocation-3). All twelve runs were then run one after
another by hand (relocation-4). Eleven pass, and ``test=power_on,order=core_first`` fails in this
simulator on every RTL, before any change of this record:

  ERROR 23115.1 ns core edge 1806: read counters: trap_drops 250, expected 253 to 253

The same bench built with Verilator, as the sign-off command runs it, passes all twelve runs at commit
6b9d08a. With the checks and the two new steps (relocation-6) the same eleven runs pass, the same run
fails on ``trap_drops`` as before, and no check fails. The directed run passes all 84 offsets. Times
on a shared machine, against the directed run at commit c21a8b9 before these steps:

.. list-table::
   :header-rows: 1

   * - run
     - simulator, 6b9d08a
     - Verilator, 6b9d08a
     - simulator, c21a8b9
     - simulator, f1d37e9
   * - test=workload
     - 0.87 s
     - 0.63 s
     - \-
     - 0.81 s
   * - test=mixed,seed=1
     - 2.20 s
     - 2.32 s
     - \-
     - 2.15 s
   * - test=mixed,seed=2
     - 1.90 s
     - 2.10 s
     - \-
     - 1.87 s
   * - test=resets
     - 0.51 s
     - 0.29 s
     - \-
     - 0.57 s
   * - test=reset_sweep
     - 1.10 s
     - 1.59 s
     - \-
     - 1.11 s
   * - test=power_on (three runs)
     - 0.88 s
     - 0.21 s
     - \-
     - 0.87 s
   * - test=directed
     - 5.75 s
     - 10.01 s
     - 3.7 to 5.1 s
     - 6.65 s
   * - test=fill
     - 3.59 s
     - 4.82 s
     - \-
     - 3.65 s
   * - test=ordering
     - 0.93 s
     - 0.91 s
     - \-
     - 0.90 s
   * - test=aging
     - 4.06 s
     - 7.70 s
     - \-
     - 4.12 s
   * - all twelve
     - 21.8 s
     - 30.6 s
     - \-
     - 22.7 s

At 6b9d08a the directed run simulated 5.9 ms, of which the orphan steps took 2.4 ms. The directed
run now takes 0.9 s more, for the 21 new offsets and the checks. Built without the checks it took 6.55 s.

Not run or not checked
----------------------

* ``test=power_on,order=core_first`` fails in the simulator on the frozen, aging-only and fixed RTL and
  with the release's own bench, and passes in Verilator. Run poweron-1 found the cause in the bench's
  model, which matches trap events to stale entries under this simulator's four-state start (design
  review row T2). The engine's count is right.
* The race is hit on one or two offsets of each step. The offsets follow the engine's latencies in this
  RTL (the add's victim read at cycle 7, the write or cancel 5 cycles after it), so a change of those
  latencies moves the hit off the sweep, and the frozen-RTL runs are what shows that the steps hit today.
* In ``orphan_add_race``, with the added key's lookup at cycle 16 or later, four cycles or fewer before
  the add's write slot, some offsets give that lookup action none instead of a learn, which the model
  does not accept, so the sweep stops at cycle 15. The interface note does not say what a source lookup
  returns while an add of its key commits.
* The interface note does not say whether a learn cancelled by an add without room counts in
  ``relocation_fails``. The engine does not count it, and the cancel steps expect no count.
* The exact edges, and the cycles of the read grants and write slots of the new steps, come from scratch
  traces, not from the bench.
* The context checks do not run in the sign-off command's bench or gate-level runs, since it does not
  define ``FDB_RELOCATION_CHECKS``. Verilator reads them without error (lint only), but no Verilator
  run was made with them. An assertion inside the relocation block would run everywhere, but the RTL
  was not changed for it.
* P2 failed only on a scratch change of the RTL, since no bench step breaks it on the frozen RTL.
* The new steps write with a raw write only. An age-out or a refresh of the same rows was not tried.
  ``row_write_candidate`` stops at slot 10, so a write of the key's row while the relocation write waits
  was not swept.
* No gate-level run, mutant check or sign-off run was made. The Verilator build used a behavioural model
  of the kit's clock-gate cell in place of the kit's own, and was not run on the frozen RTL.
