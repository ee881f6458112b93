Mutants 4
=========

Run ``signoff-9`` left six survivors of the mutant draw: mutants 1, 5, 19 and 22 over all modules and 104
and 108 in control logic. We worked out from the RTL which sequence at the ports each one changes, and
added steps where one exists. One survivor is now caught. For the other five no port sequence shows the
change, and each is listed below with the sequences tried and the reason. On the way we found a race in
the relocation contexts that lets a learn overwrite a live entry in the frozen RTL.

Bench changes
-------------

=================== ========= ===================================================================
case                run       what it checks
=================== ========= ===================================================================
cfg_rx_ready        every run cfg_rx_ready is low from the edge after a command's last byte up to the
                              edge that first samples its response, high at that edge, and high from
                              then on until the next last byte, unless a reset intervenes
count_ceiling       fill      port 12's count taken past the table's size to 4,095, its largest
                              limit, after which a learn is refused
relocation_orphan   directed  the read race below, in nine timing offsets, only when asked for with
                              ``+case=relocation_orphan`` (fails on the frozen RTL)
=================== ========= ===================================================================

The interface note now states both behaviours that the first two cases check. It gave no cycle for
cfg_rx_ready after a response, and it did not say that raw writes can take a count past the table's
size.

Mutant 1 is caught
------------------

Mutant 1 inverts bit 4 of ``COUNT_MAX`` in port 12's saturation compare (``fdb_port_table.sv:191``), so
the count stops at 4,079. A port holds at most 2,048 entries, but a raw write changes no count, so a raw
write that clears a learned entry leaves the count one above the port's entries. The new case learns
1,792 keys on port 12, none in one key's bank-0 row, then learns that key into that row and clears the
row by raw write until the count reaches 4,095 (about 2,300 passes). It reads the count, and checks that
the next learn is refused at the limit. The commands go out with a byte in every clk_mgmt cycle, and a
pass takes about 45 clk_core cycles. The case adds 115,000 cycles (1.5 ms of simulated time, about 2.4 s)
to the fill run.

With the mutant applied by hand to a copy of the RTL, the fill run fails at the first count read, and
``mutants-6`` gives the same lines::

  ERROR 3376535.1 ns core edge 263792: read port: port 12 count 4079, expected 4095 to 4095
  ERROR 3378555.1 ns core edge 263950: count ceiling: a learn at count 4095 and limit 4095 was stored

Survivors left
--------------

====================================== ===========================================================================
place                                  why no port sequence shows it
====================================== ===========================================================================
fdb_core.sv:291 (5, all)               ``engine_read_port0`` also set while pipe 1 reads. In every bank pipe 1
                                       already holds port 0, so its access and row do not change. The only other
                                       effect is a ``read_data_valid`` pulse three cycles later. The sequencer acts
                                       on that signal only with its own ``read_done``, and a relocation context
                                       only when its own grant returns (``owner_s4``), and in both cases the pulse
                                       is already there.
fdb_sync3.sv:12 (19, all)              the command FIFO's read pointer seen with its top bit inverted. The write
                                       side then takes ``w - (3 - r)`` entries as used. With the FIFO empty
                                       (``w = r``) that is 1 or 3, so a push is still taken. It misjudges room only
                                       with a command waiting, and the next command's last byte is taken only after
                                       the previous command's response has been loaded. The core pops a command
                                       before it pushes the response, and both crossings take three clk_mgmt
                                       stages, so the pop is always seen first. After a reset of either side both
                                       pointers are zero before cfg_rx_ready can rise.
fdb_cfg.sv:89 (22, all)                room only with both command FIFO entries free. For the reason above the
                                       FIFO is seen empty whenever the previous response has been loaded, so
                                       cfg_rx_ready rises in the same cycle as before, and the new check of that
                                       cycle passes.
fdb_relocation.sv:417 (104, control)   context 3's ``write_bank_q`` update taken in every state. The update needs
                                       the context's own read to return while the context is not waiting for it.
                                       That happens only after the read race below. If the stray return finds the
                                       context empty, reading, hashing or at its victim read, the bank is set again
                                       before the context writes. If it finds the context at its write, the update
                                       needs a free row among the new key's candidates. The learn queue sees every
                                       write's free rows in the next cycle and would not have started a relocation,
                                       and only a command or an aging visit frees a row. Either runs alone and reads
                                       before it writes, so no such write falls between the start and the read two
                                       cycles later.
fdb_bank.sv:100 (108, control)         bank 2's port-0 read register also loaded three cycles after a write. Pipe
                                       1's compare and the engine read that register only at the return of a read
                                       on port 0, which loads it in the cycle before. A write cycle has no pipe 1
                                       request and no engine read on port 0, so the extra load never falls in a
                                       reader's cycle.
====================================== ===========================================================================

Each of these survived the new bench in run ``mutants-6``. The sequences tried are those of the twelve
runs, and these in particular:

* commands at the response rate with a byte in every cycle (2,300 raw writes in count_ceiling), with
  cfg_tx_ready held low and at random, and across both resets at every offset (mutants 19 and 22);
* both pipes at full rate while the engine reads, learns relocate and commands run, in the workload,
  mixed and ordering runs (mutants 5 and 108);
* the relocation race below with context 0 (mutant 104). The case was not built for context 3, because
  the argument above rules out a difference there too.

Relocation read race
--------------------

A relocation context that is in a read state asks for a read, and the grant is decided from that request
alone. When the same cycle also ends the context, because its key was written or cancelled
(``key_hit``) or its victim row was written (``victim_hit``), the context goes empty but its read still
returns three cycles later (``owner_s4``). If the context starts the next relocating learn at once and is
granted that one's candidate read in the next cycle, the stale read returns while it waits, and it takes
those rows for the new key's candidates. Its own read comes back two cycles later and is ignored.

The case relocation_orphan builds this at the ports. Both pipes send a request in every cycle, so that no
read or write slot is free. Five keys whose candidate rows are full queue relocating learns, so that
contexts 0 to 3 wait at their reads and the fifth learn waits for a context. One read slot takes context
0 to its victim read. A delete of the victim is then given one read slot and one write slot, and the next
two read slots fall one and three cycles after the write. In 2 of the 9 offsets the new key is written
into its own candidate row in the bank where the victim had a free row, over that row's resident::

  ERROR 392224.0 ns core edge 30642: pipe 0 request of edge 30636 (vid 06b mac 34dcfb1842ef port 0
    destination): got 000040(port 0 hit 0 action flood reason 0 location 0/0): vid 06b mac
    34dcfb1842ef missed, expected a hit on port mask 00100000
  ERROR 401275.1 ns core edge 31350: read by key vid 06b mac 34dcfb1842ef: read by key: vid 06b mac
    34dcfb1842ef not found, expected present

This breaks the interface note's rule that a relocation never overwrites a live entry, and the lost
entry's count stays with its port. In a variant that we ran outside the bench, a static add that cancels
the first key takes the place of the delete, and the stale read then makes the next relocation fail and count in ``relocation_fails`` with nothing
written to its rows. The fix belongs in ``fdb_relocation.sv``: leave out of the read choice a context
that leaves in that cycle, or let a context take only a return of a read granted in its current state.
The RTL is frozen, so the case runs only with ``+case=relocation_orphan`` and is not one of the twelve
runs.

Runs
----

Run ``mutants-6``: ``signoff run signoff/fdb.toml --only lock,design,bench,mutants -j 4`` at commit
4b2b4ec, with its own ``--out``.

Design, bench and mutants passed, and lock failed (below)::

  PASS  bench        16 of 16 items passed, 1348 s
  PASS  mutants      2 of 2 items passed, 1649 s

and in its mutant table::

  1,all,caught,test=fill,"rtl/fdb_port_table.sv:191: bit 4 of a constant inverted in 'count[p] != COUNT_MAX', ..."

Mutants 5, 19, 22, 104 and 108 survived, and 15 and 107 were set aside and redrawn as in ``signoff-9``.
The twelve runs took 15.9 s in Verilator, against 21.7 s in ``signoff-9`` on a more loaded machine. The
fill run went from 149,000 to 264,000 clk_core cycles, and its watchdog from 300,000 to 450,000.

The same check on the patched revision ran as CI's function job at commit 157e34e (run ``mutants-7``,
``signoff run signoff/fdb_fix.toml -j 6 --only lock,design,bench,mutants,coverage``, all five passing).
Its draw, taken from the patched copy of the RTL and bench, holds the same mutants, and the same five
survive::

  PASS  mutants      2 of 2 items passed, 1526 s
  all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
  control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

============ ======== ============================= ================================
run          level    all modules (26 of 30 needed) control logic (14 of 20 needed)
============ ======== ============================= ================================
signoff-9    fdb      26 of 30                      18 of 20
mutants-6    fdb      27 of 30                      18 of 20
mutants-7    fdb_fix  27 of 30                      18 of 20
============ ======== ============================= ================================

Not run
-------

* The lock check failed in ``mutants-6`` because ``signoff/fdb_fix.limits.toml``, locked for the fix's
  level, is not on this branch. Design, bench and mutants ran.
* Runs mutants-6 and mutants-7 made no gate-level runs. The release run signoff-10 ran the new checks
  on the netlists of all three levels (gatesim 24 of 24 each).
* The relocation race fails on the frozen RTL and is not fixed here.
* No mutant falls in the aging fix's own lines in this draw, so the draw tests none of them; the aging
  run's steps fail on the frozen RTL (record Aging 1), which is the fix's absence.
