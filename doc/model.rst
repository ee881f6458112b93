Model of the update ordering
============================

The learn engine reads the table through both lookup pipes and writes it
several cycles later, so the order of reads, writes and queued operations
decides whether a key can be valid twice or a live entry be overwritten. We
checked that order with one Murphi model, ``model/fdb_update.m``, before the
update engine's RTL was written, again when relocations were made to
overlap, and again with the engine's three-cycle read return for the relocation
read fix. ``make model`` generates the verifier with rumur at two sizes,
compiles it and runs it on four threads, then runs the second size with the
frozen read owners, which must fail. It fails on any violation and is not part
of CI.

What is modelled
----------------

The model runs one rule per clock cycle at the smallest size at which requests
collide: two banks of two rows and three keys. The candidate rows are fixed so
that keys collide in both banks.

=====  ============  ============
key    bank 0 row    bank 1 row
=====  ============  ============
1      0             0
2      0             1
3      1             1
=====  ============  ============

Key 2 is the only key that can find both candidates full, so it is the one
that relocates. The second size adds key 4 on rows 1 and 0 and key 5 on rows 0
and 0. With keys 5, 4 and 3 in bank 0 row 0, bank 1 row 0 and bank 1 row 1,
keys 1 and 2 both find their candidates full while bank 0 row 1 is free, so
two relocations run at once and can pick the same target row.

=========  =====  ===========  ===============  ===========
size       keys   keys looked  source lookups   static adds
                  up or added
=========  =====  ===========  ===============  ===========
one        3      1 to 3       3                1
two        5      1 and 2      3                1
=========  =====  ===========  ===============  ===========

The frozen read owners (``MODEL_FAULT=frozen_owner``) are run at size two. At
size one key 2 is the only key that relocates, so no second relocating learn
can take the context that key 2 has just left.

Each cycle the model chooses the request of each pipe in S1, whether a static
add arrives, which bank a relocation takes its victim from, and which ready
source goes first into the write register. The state holds:

- the table, with valid, key, static and an age that is zero or not
- both pipes from S2 to S5, with the S1 compare result and the read summary
  (hit, hit bank, refresh wanted, free vector)
- the learn queue of two entries, each a plain learn or a relocation in one of
  its read phases or its hash cycle, which stands for a relocation context
- one refresh register, holding bank and key, and one static add command with
  its own relocation
- the write register, and the write taken from it in S1 for the next cycle's S2
- the history of rows and keys written in the last three cycles
- the engine read return: the owner of the read in each stage from the grant to
  S4 (the static add or one queue slot) and the rows captured in S2

A cycle applies the granted write, snoops it into every queued operation and
the history, hands the engine read in S4 to its owner, captures the rows of
the engine read in S2, grants the next write if pipe 1 has no request in S1,
issues an engine read if a port is free, reads the table for both pipes' S2,
enqueues learns and refreshes from S5 (pipe 0 first) and advances the pipes
and the read owners. The write register is loaded in the cycle in which its last write is
taken, except from a source that shares a row with that write. A static add
runs alone: its arrival withdraws the waiting write, and nothing is loaded until
its own write is taken. A lookup read and an engine read see the write of their own cycle,
which is the S4 read-during-write bypass.

Engine reads follow the engine's timing. The read is granted in S1, its rows
are captured in S2 and it returns in S4, three cycles after the grant. The
grant is chosen from the phases at the start of the cycle, before the snoop, so
a slot that the snoop ends in its grant cycle is still granted and its read
still returns. The owner bit goes from S2 to S3 only while the slot is busy,
which is the fixed rule of the engine (``owner_s3 <= owner_s2 & busy``). A slot
takes the return in S4 whenever it waits for a read, whichever read it was, as
the engine's contexts do. A waiting slot only marks a write of its rows or its
key and leaves at the return, so it never empties while its read is out. A slot
that leaves takes a new learn from the next cycle on, except a slot whose write
was taken, which is refilled in the same cycle. The static add reads its
candidates, writes over its own key or into the leftmost free row, or else
relocates one dynamic resident with a second read, as a learn does.

Every check is an assertion in the rule or an invariant:

- no key is valid in two rows
- a learn writes only a free row, a static add only a free row or its own
  key, a refresh only its own dynamic entry, and a relocation or a moving
  static add writes over exactly the resident it read and moves it into a free
  row
- no key is queued twice
- a key whose learn was enqueued and not dropped is in the table once the
  learn has left the queue and the write register
- no operation is in an unknown phase, and no read returns to an idle static
  add
- no write reaches a row or key of the write waiting in the register, and no
  write reaches the static add after its first read
- with both pipes empty and no input, the engine is empty within 24 cycles

Rules the specification must state
----------------------------------

The model passes with the following rules. Each one was needed or had to be
chosen to write the model.

1. When both pipes learn one key in one cycle, pipe 0 enqueues it. Pipe 1's
   learn is suppressed whether or not pipe 0's was accepted.
2. The history correction covers writes in the three cycles after the
   lookup's read: the cycles in which the lookup is in S3, S4 and S5. The
   write of the read's own cycle is seen through the bypass. From the cycle
   after the enqueue, the engine's snoop keeps the entry current.
3. Every written row enters the history with the key it leaves valid,
   including both rows of a relocation, refreshes and static adds.
4. A refresh is dropped at enqueue when the history shows a write to its row.
5. A write that leaves key K valid, of any kind and including the resident of
   a relocation, cancels a queued learn of K. A cancelled learn is neither
   counted as a drop nor reported, because K is in the table. This is the only
   guard against a learn that is enqueued while an earlier learn of the same
   key has been granted but not written.
6. The snoop of the write in cycle n reaches the S1 grant of cycle n, so a
   learn cancelled or filled in that cycle is never granted.
7. A learn or move that finds no free queue entry at enqueue is dropped and
   counted in ``learn_drops``. A refresh that finds the refresh queue full is
   dropped without a count. Either is asked again at the key's next frame.
8. A relocation drops its learn when any write reaches the victim row or the
   target row between its first read and its write. That is its one attempt,
   counted as a drop. It also drops when both candidates hold static entries.
   Relocations overlap each other and every other write. The victim row is
   watched from the first read on, also in the hash cycle and in the grant
   cycle of the second read.
9. A static add reads its candidate rows, writes over its own key where it
   finds it and otherwise into the leftmost free candidate. With no free row it
   relocates one dynamic resident as a learn does, and its write cancels a
   pending learn of its key (rule 5). It runs alone, so no write reaches its
   rows between its first read and its write. With no row after that attempt
   it completes as table full without a write.
10. Engine reads get the same S4 bypass as pipe 0's lookups.
11. On port 0 a granted write has priority over an engine read. An engine
    read uses port 1 when pipe 0 has no request in S1.
12. The write register takes its next write in the cycle in which the last
    one is taken. A source that shares a row with that write is held back for
    one cycle, until the write has reached the snoop. A learn compares all its
    candidate rows, because its free vector changes with either.
13. A relocation context takes only the return of a read granted in its
    current learn. A context that leaves in the cycle in which its read is
    granted (its key written or cancelled, or its victim row written in the
    victim read) drops its owner bit between S2 and S3, so nobody takes that
    return. A context that restarts at once for the next relocating learn owns
    only the read granted in the new learn.

The S1 compare against the write granted for S2 found nothing that the bypass
and rule 5 do not already cover: the model passes without it (fault
``no_grant_compare``). It is kept, because it costs one comparator per pipe
and keeps the lookup's learn flag exact in the result.

Counterexamples
---------------

Each fault below is a build variable of ``make model-one``
(``MODEL_FAULT=name``) and fails with the trace shown. The traces of the first
five were taken before the write register and the three-cycle read return were
modelled. With them, a write is chosen one cycle before it is taken and a
relocation or static add reads for one cycle more, so those writes come a
cycle or more later than the cycles given, with the same order. The first
failure that rumur reports can change with them (table in Runs). The traces give the cycle in which a request
is in S1, which is one cycle after it is presented at the port. A static add
is given by the cycle in which its write is granted, because its arrival
through the configuration crossing is not cycle-exact.

``no_history``, the free vector is not corrected at enqueue (R2). Key 3 is
preloaded in bank 0 row 1. A static add of key 1 is granted in cycle 4 and
written to bank 0 row 0 in cycle 5. A pipe-1 lookup of key 2 is in S1 in
cycle 3, reads in cycle 4 with bank 0 row 0 free, and enqueues in cycle 7.
The learn of key 2 is written to bank 0 row 0 in cycle 9 and overwrites key
1. Fixed by the history correction (rule 2). ``make model-fault`` runs this
variant and passes only when it fails with this assertion.

``short_history``, a history of two cycles. Empty table. A static add of key
1 is written to bank 0 row 0 in cycle 5. A pipe-1 lookup of key 1 is in S1 in
cycle 3 and reads in cycle 4. At its enqueue in cycle 7 the write of cycle 5
has left a two-cycle history, so neither the key nor the row matches, and the
learn writes key 1 over the static entry in cycle 9. Fixed by rule 2.

``refresh_no_history``, a refresh ignores the history (R4). Key 1 preloaded
(dynamic, aged) in bank 0 row 0 and key 2 in bank 1 row 1. A pipe-1 lookup of
key 1 is in S1 in cycle 2 and hits. A static add of key 1 is written to its
row in cycle 5. The refresh is queued in cycle 6 and writes a dynamic copy
over the static entry in cycle 8. Fixed by rule 4.

``relocation_no_history``, the rows of a relocation stay out of the history.
Key 1 preloaded in bank 0 row 0 and key 3 in bank 1 row 1, both dynamic and
aged. In cycle 1 pipe 0 looks up key 1 and pipe 1 key 2. Key 2 finds both
candidates full and relocates key 3 (victim bank 1) to bank 0 row 1. A pipe-0
lookup of key 3 in S1 in cycle 8 reads in cycle 9 and hits in bank 1 row 1.
The relocation writes key 2 there in cycle 11. The refresh of key 3 is queued
in cycle 12 and overwrites key 2 in cycle 14. Fixed by rule 3.

``no_cancel``, no learn is cancelled by a write of its key (R3). Keys 1 and 3
preloaded in bank 0. A static add of key 3 is written in cycle 5, and a
pipe-1 lookup of key 1 in cycle 6 queues a refresh. A pipe-0 lookup of key 2
in S1 in cycle 11 enqueues in cycle 15, and a pipe-1 lookup of key 2 follows
in cycle 12. The first learn is granted in cycle 16 and leaves the queue, so
the second one, enqueued in the same cycle, matches neither the queue nor the
history. The first learn writes bank 1 row 1 in cycle 17. The second one then
relocates key 1 and writes key 2 into bank 0 row 0 in cycle 22, and key 2 is
valid twice. Fixed by rule 5.

``frozen_owner``, the read owners of the frozen engine (``owner_s3 <=
owner_s2``, design review row T1). Key 5 is preloaded in bank 0 row 0 and key 3
in bank 1 row 1, both dynamic. Keys 1 and 5 share both rows, and key 2 shares
bank 0 row 0 with them and bank 1 row 1 with key 3.

- Cycle 1: a static add of key 2 arrives. Its read in cycle 2 finds both
  candidates full and picks key 5 as the victim. Its second read, in cycle 7,
  finds bank 1 row 0 free.
- Cycles 6 and 8: pipe-1 source lookups of keys 2 and 1.
- Cycle 10: the add's write is taken and key 2's learn is enqueued as a
  relocation.
- Cycle 11: the add moves key 5 to bank 1 row 0 and writes key 2 static into
  bank 0 row 0. The snoop cancels key 2's relocation in the same cycle in which
  its candidate read is granted.
- Cycle 12: key 1's learn, which sees key 5's new row in the history, takes the
  slot at once as a relocation. Its candidate read is granted in cycle 13.
- Cycle 14: the read of cycle 11 returns. Its owner bit has stayed set, so the
  slot takes key 2's rows (key 2 static, key 3 dynamic) as key 1's candidates
  and picks key 3 in bank 1 as the victim. Key 1's own row in bank 1 holds
  key 5.
- Cycle 21: the relocation writes key 1 over key 5 in bank 1 row 0.

The model stops at the assertion that a relocation overwrites a live entry.
The engine rebuilds the resident's key from the new key's row and the stale
tag, so it writes a phantom entry as well, where the model moves key 3. With
the fixed rule the owner bit is dropped in cycle 12, the slot takes its own read
in cycle 16, and key 1's learn is dropped because key 5 has no other free row.
Run model-3 reported this sequence two cycles later, because pipe-1 lookups in
cycles 10 and 11 held the add's write back.

The other trace that the threads report ends key 2's relocation in its victim
read. Key 2 is looked up in cycle 1, together with the add's arrival, so its
candidate read is granted in cycle 6 and picks key 3 in bank 1 as its victim.
Its victim read (key 3's rows) is granted in cycle 11, the cycle in which the
add's write of key 2 cancels it. Key 1, looked up in cycle 8, takes the slot in
cycle 12 and is granted in cycle 13. The stale return in cycle 14 shows bank 0
row 1 free, so the slot writes key 1 into its own bank 0 row as a plain learn,
over the static key 2, in cycle 16 (learn overwrites a live entry).

``make model-frozen`` runs this variant and passes only when it fails with
one of these two assertions and a trace. The same race ends with a delete of the relocating
key in the engine, but the model has no write that removes an entry (design
review row G5), so the static add of the relocating key ends the context here.

``no_taken_compare``, the write register ignores the write taken in the same
cycle (rule 12). Key 3 is in bank 0 row 1, and learns of keys 2 and 1 are
queued with bank 0 row 0 free. The learn of key 2 is taken for bank 0 row 0,
and in the same cycle the learn of key 1 is loaded for the same row. The model
stops at the assertion that no write reaches the waiting write, one cycle
before key 1 would overwrite key 2.

Runs
----

Run model-3 is ``make model`` at commit 37d0541 (four threads, rumur
2025.02.02), with the engine's read return and the relocating static add. It
passed: both sizes found no error with the fixed read owners, and the frozen
read owners failed at size two with an overwrite and a trace. The figures
before them are those of the model with overlapping relocations, whose engine
reads returned one cycle after capture.

=================== ======================= ============ ============= =======
size                read owners             states       rules fired   time
=================== ======================= ============ ============= =======
one, before         none                    3,160,686    19,630,921    89 s
two, before         none                    3,148,013    19,769,171    70 s
one, model-3        fixed                   3,596,342    22,457,155    104 s
two, model-3        fixed                   5,198,668    31,299,747    119 s
two, model-3        frozen (error)          3,689,881    21,119,845    80 s
=================== ======================= ============ ============= =======

The whole of model-3 took 5 min 21 s. The frozen variant stops at the first
error that one of the four threads finds, so its figures and its trace change
from run to run. In three runs it reported the stale candidate read of the
``frozen_owner`` trace twice (relocation overwrites a live entry, after
3,190,541 and 3,689,881 states) and once the stale victim read (learn overwrites
a live entry, after 4,094,731 states). ``make model-frozen`` accepts either.

The fault variants at size one fail as listed, run at commit abcde03 with the
same model file. ``make model-fault`` still fails ``no_history`` with the
overwrite assertion (1,037,438 states, 21 s). ``short_history`` now fails first
on the refresh that the same short history lets through, one of the two
failures that rule 2 prevents.

======================== ============================================ ========== ======
fault                    first failure                                states     time
======================== ============================================ ========== ======
no_history               learn overwrites a live entry                1,043,829  21 s
short_history            refresh writes a stale copy                  205,505    2 s
refresh_no_history       refresh writes a stale copy                  471,878    8 s
relocation_no_history    refresh writes a stale copy                  1,087,368  23 s
no_cancel                no key is valid in two rows                  860,063    16 s
no_taken_compare         a write reaches a held learn                 1,059,135  22 s
no_grant_compare         passes                                       3,599,218  104 s
======================== ============================================ ========== ======

The checks that came with the relocating static add were each seen to fail
once on a copy of the generated model with one line changed, which is not
kept: loading the write register while the add runs fails "a write reaches the
static add" (size one, 177,945 states), an add that ignores its victim read
fails "static add overwrites a live entry" (size two, 285,311 states), and an
add that leaves at its first grant fails "a read returns to an idle static
add" (size one, 84,526 states). At size one the add's victim read always finds
a free row, so the second of these needs size two. "static add moves a stale
copy" was not seen to fail, and neither was the half of the relocation's victim
check that is now separate from the overwrite (a victim row that still holds
the resident, but static or with another age).

Size two with three keys looked up and three source lookups had explored 10
million states when it reached the five-minute limit, so its lookups are cut
to keys 1 and 2.

What the model leaves out
-------------------------

- S0 and S6, which are pure delays for both pipes alike.
- Destination lookups on pipe 0. Pipe 1 carries them, as lookups that take the
  write slot and never learn, in any number.
- Three source lookups in all and one static add per run. A first version
  with two lookups per pipe had passed 16 million states in four minutes
  without finishing.
- Preloaded entries are dynamic and aged. Static entries come only from the
  static add.
- Delete, aging, moves, port limits, authorization, parity and the clear after
  reset. No write removes an entry, so a free vector only loses bits and a
  relocation's candidate read finds a free row only through a stale return
  (design review row G5). The candidate return follows the engine there: the
  leftmost free row is written as a plain learn, and the overwrite checks
  catch it. The aging fix of release 1.3 changes only the age that a
  relocation writes, which the model does not hold, and no order of reads and
  writes, so the model was not changed or run again for it. The bench's aging
  run covers the fix.
- At size one, two relocations at once: two absent keys with full candidates
  need more rows than three keys can fill. Size two covers them, with lookups
  of the two relocating keys only, so refreshes there come only from preloaded
  copies of keys 1 and 2.
- The order of the learn queue. Queue entries and relocation contexts are one
  pool of two slots, and any ready slot or the refresh may go first into the
  write register, which covers the engine's order.
- Port limits at commit and the port compare of rule 12.
- Engine read arbitration is fixed (static add, then the slots in order). The
  victim bank is any bank holding a dynamic resident, which covers every
  rotation.
- Up to the relocation read fix, the model's relocation pipeline was shorter
  than the engine's: read data were used one cycle after capture, where the
  engine uses them three cycles after the grant, and no owner marked who took
  them. Design review row T1 lies in that three-cycle return, so those runs
  could not show it. The return is now modelled with an owner per stage
  (grant, S2, S3, S4). The model's pipeline is still shorter in two places: a
  relocating learn enters its read phase from S5, where the engine first moves
  it from the learn queue to a context, and the static add decides in the
  cycle of each return and writes in the cycle of its second return, where the
  sequencer takes one more cycle for each. The add's arrival is free, so only
  the spacing of its reads differs.
- A context that takes a stale candidate return in the engine rebuilds the
  resident's key from its own row and the stale tag. The model keeps whole
  keys, so it moves the stale resident to that resident's own rows and stops
  at the overwrite of the live entry.
- The read slot always returns valid data, because a read is only granted when
  a port is free. The engine's retry on a missing return is not modelled.
- Freedom from deadlock is checked as a bounded drain of 24 idle cycles.
  rumur's liveness check took about four times as long as the search itself
  at one lookup per pipe.
