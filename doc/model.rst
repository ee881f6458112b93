Model of the update ordering
============================

The learn engine reads the table through both lookup pipes and writes it
several cycles later, so the order of reads, writes and queued operations
decides whether a key can be valid twice or a live entry be overwritten. We
checked that order with one Murphi model, ``model/fdb_update.m``, before the
update engine's RTL was written, and again when relocations were made to
overlap. ``make model`` generates the verifier with rumur at two sizes,
compiles it and runs it on four threads. It fails on any violation and is not
part of CI.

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

Each cycle the model chooses the request of each pipe in S1, whether a static
add arrives, which bank a relocation takes its victim from, and which ready
source goes first into the write register. The state holds:

- the table, with valid, key, static and an age that is zero or not
- both pipes from S2 to S5, with the S1 compare result and the read summary
  (hit, hit bank, refresh wanted, free vector)
- the learn queue of two entries, each a plain learn or a relocation in one of
  its read phases or its hash cycle, which stands for a relocation context
- one refresh register, holding bank and key, and one static add command
- the write register, and the write taken from it in S1 for the next cycle's S2
- the history of rows and keys written in the last three cycles

A cycle applies the granted write, snoops it into every queued operation and
the history, uses engine read data captured in the previous cycle, captures
this cycle's engine read, grants the next write if pipe 1 has no request in
S1, issues an engine read if a port is free, reads the table for both pipes'
S2, enqueues learns and refreshes from S5 (pipe 0 first) and advances the
pipes. The write register is loaded in the cycle in which its last write is
taken, except from a source that shares a row with that write. A static add
runs alone: its arrival withdraws the waiting write, and nothing is loaded until
its own write is taken. A lookup read and an engine read see the write of their own cycle,
which is the S4 read-during-write bypass. Engine read data is captured in S2
and used in S3, so a relocation takes two reads of two cycles each before its
write is granted.

Every check is an assertion in the rule or an invariant:

- no key is valid in two rows
- a learn writes only a free row, a static add only a free row or its own
  key, a refresh only its own dynamic entry, and a relocation moves exactly
  the resident it read into a free row
- no key is queued twice
- a key whose learn was enqueued and not dropped is in the table once the
  learn has left the queue and the write register
- a relocation read never finds a free candidate, and no operation is in an
  unknown phase
- no write reaches a row or key of the write waiting in the register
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
7. A learn or refresh that finds no free queue entry or refresh register at
   enqueue is dropped and counted. A dropped learn is learned again at the
   key's next frame.
8. A relocation drops its learn when any write reaches the victim row or the
   target row between its first read and its write. That is its one attempt,
   counted as a drop. It also drops when both candidates hold static entries.
   Relocations overlap each other and every other write. The victim row is
   watched from the first read on, also in the hash cycle and in the grant
   cycle of the second read.
9. A static add reads its candidate rows, writes over its own key where it
   finds it and otherwise into the leftmost free candidate, and makes no
   relocation. It runs alone, so no write reaches its rows between its read
   and its write. With no row it completes as table full without a write.
10. Engine reads get the same S4 bypass as pipe 0's lookups.
11. On port 0 a granted write has priority over an engine read. An engine
    read uses port 1 when pipe 0 has no request in S1.
12. The write register takes its next write in the cycle in which the last
    one is taken. A source that shares a row with that write is held back for
    one cycle, until the write has reached the snoop. A learn compares all its
    candidate rows, because its free vector changes with either.

The S1 compare against the write granted for S2 found nothing that the bypass
and rule 5 do not already cover: the model passes without it (fault
``no_grant_compare``). It is kept, because it costs one comparator per pipe
and keeps the lookup's learn flag exact in the result.

Counterexamples
---------------

Each fault below is a build variable of ``make model-one``
(``MODEL_FAULT=name``) and fails with the trace shown. The traces of the first
five were taken before the write register was modelled. With it, a write is
chosen one cycle before it is taken, so those writes come a cycle or more later
than the cycles given, with the same order and the same failure. The traces give the cycle in which a request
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

``no_taken_compare``, the write register ignores the write taken in the same
cycle (rule 12). Key 3 is in bank 0 row 1, and learns of keys 2 and 1 are
queued with bank 0 row 0 free. The learn of key 2 is taken for bank 0 row 0,
and in the same cycle the learn of key 1 is loaded for the same row. The model
stops at the assertion that no write reaches the waiting write, one cycle
before key 1 would overwrite key 2.

Runs
----

The model with overlapping relocations (``make model``, four threads, rumur
2025.02.02) found no error at either size.

=================== ============ ============= =======
run                 states       rules fired   time
=================== ============ ============= =======
size one            3,160,686    19,630,921    89 s
size two            3,148,013    19,769,171    70 s
=================== ============ ============= =======

The fault variants at size one fail as listed. ``make model-fault`` still
fails ``no_history`` with the overwrite assertion (888,115 states, 18 s).

======================== ============================================ ==========
fault                    first failure                                states
======================== ============================================ ==========
no_history               learn overwrites a live entry                888,115
short_history            learn overwrites a live entry                58,851
refresh_no_history       refresh writes a stale copy                  203,413
relocation_no_history    refresh writes a stale copy                  1,143,998
no_cancel                no key is valid in two rows                  247,213
no_taken_compare         a write reaches a held learn                 858,824
no_grant_compare         passes                                       3,258,843
======================== ============================================ ==========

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
  reset. No write removes an entry, so a free vector only loses bits. The aging
  fix of release 1.3 changes only the age that a relocation writes, which the
  model does not hold, and no order of reads and writes, so the model was not
  changed or run again for it. The bench's aging run covers the fix.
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
- The relocation pipeline is shorter than the engine's: read data is used one
  cycle after capture, where the engine uses it two cycles after the read.
  Every snoop window of the engine has a cycle in the model.
- Freedom from deadlock is checked as a bounded drain of 24 idle cycles.
  rumur's liveness check took about four times as long as the search itself
  at one lookup per pipe.
