Mutants 2
=========

The mutant check was run again at four banks (``FDB_NUM_BANKS`` 4 in design.json), on a working tree
based on commit 97bd7ed with the testbench changes below. Each signoff run was
``signoff run signoff/fdb.toml --only lock,design,bench,mutants --out build/<run>``. The draw is the
one of the first run: the same expressions, with bank and bit indices that follow the smaller table.

Bench fix at four banks
-----------------------

Run ``mutants-2a`` stopped at the bench, so no mutant was run::

  fail run/test=mixed,seed=2: BENCH FAIL, after: ERROR 208255.1 ns core edge 16270: read port: port 15 count 7, expected 3 to 6

The design was right. A read port command reads the count when it runs in the core, but the bench
judged it against the model's state when the response arrived. The response had waited behind trap
events, and meanwhile the moves of three keys off port 15 committed and were seen by later lookups. The
check now widens the model's range by the range taken when the command is sent. Run ``mutants-2b`` has
only this fix and gives the figures before the new tests.

New tests
---------

==================== ========= ===================================================================
case                 run       what it checks
==================== ========= ===================================================================
collisions           directed  also learns the all-zero key and the largest unicast key
history              directed  a learn that read its rows just before another learn wrote one of them
                               does not overwrite it, in every bank, on both pipes, with each row and
                               its complement
bad_commands         directed  ports above 23, banks and rows out of range, unknown opcodes, every
                               command one byte short and one long, packets too long and too short for
                               a tag, and set aging with every byte of age_tick
move_burst           directed  back-to-back moves within one bank all commit, since none of their own
                               rows is written meanwhile
discard              directed  after a management reset discards an add's response, the next command
                               is answered
relocation_pending   directed  a second source lookup one to four cycles after a relocating learn, on
                               either pipe, sets nothing
relocation_race      directed  a learn into the free row of a relocating resident is never overwritten
                               by that relocation
recount_moves        fill      moves off a port before and behind the scanner during a recount leave
                               the right count
==================== ========= ===================================================================

The relocation victim case now takes its keys and residents on rows that no earlier trial used. Behind
the new cases its random residents had been written over keys of earlier trials, which the model still
held present.

Figures
-------

================= ============================= ================================
run               all modules (26 of 30 needed) control logic (14 of 20 needed)
================= ============================= ================================
mutants-2b        22 of 30                      12 of 20
after, own sweep  26 of 30                      17 of 20
================= ============================= ================================

Both runs set aside mutant 15 (a clock gate's test pin) and mutant 107, and drew others in their place.
A sweep of our own first built the bench on the command's mutated netlist and ran every bench run on
each of the 50 drawn mutants, stopping at the first failure: 26 of 30 and 17 of 20. The sign-off command
then confirmed it in run ``mutants-3`` (``signoff run signoff/fdb.toml --only lock,design,bench,mutants``,
own ``--out``), on the committed tree with these tests, the unknown opcodes 0x80 and 0xff added to
``bad_commands`` and the sequencer's response code fixed to ``0x80 | opcode`` (design review row I2)::

  all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
  control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

Its bench took 1,930 s, almost all of it the compiler's build of the larger testbench on a loaded
machine; the eleven runs themselves take about 15 s.

Survivors left
--------------

============================ ===========================================================================
place                        why no port shows it
============================ ===========================================================================
fdb_port_table.sv:191        the port count's saturation limit with one bit inverted (4079). A port holds
(1, all)                     at most the table's 2,048 entries, so no input reaches it.
fdb_core.sv:291 (5, all)     an engine read on port 0 while pipe 1 reads. Port 0 then serves pipe 1 as
                             before, and the read-valid pulse it adds has no owner, since every reader
                             takes the pulse of its own grant.
fdb_sync3.sv:12 (19, all)    the command FIFO's read pointer seen with its top bit inverted. The write
                             side misjudges the FIFO's room, but with one command at a time it never
                             refuses a push, and the interface note gives no cycle for ready.
fdb_cfg.sv:89 (22, all)      room only with both command FIFO entries free. The core's read pointer has
                             always crossed before the response that lets the next command in, so
                             ready never waits longer.
fdb_sequencer.sv:560         the aging timer's low half never borrows, so age_tick of 4096 or more never
(102, control)               fires. This is seen at the ports, but only with entries of known age in
                             every row that the scanner may visit next, at 4096 cycles a visit. Caught
                             since by the aging run in ``mutants-4`` (record Mutants 3).
fdb_relocation.sv:417        context 3's written-bank update taken in every state. The update needs
(104, control)               the context's own read to return, three cycles after its grant, when the
                             context waits, or is empty or reading again, whose items come first.
fdb_bank.sv:100              bank 2's port-0 read register loaded after a write too. Nothing reads it
(108, control)               then, since a write slot has no pipe 1 request and no engine read on port 0.
============================ ===========================================================================

Found on the way
----------------

A command with an unknown opcode at or above 0x80 is answered with ``0x80 + opcode``
(fdb_sequencer.sv:617), where the interface note gives ``0x80 | opcode``. Opcode 0x80 is answered
0x00, and opcode 0xff 0x7f, the first byte of a reset event. The bench sends no such opcode until the
RTL or the note is changed.

Not run
-------

The eleven runs took 12.5 s in Verilator in ``mutants-2b``, before the new cases. With them the
directed run took about twice as long in an unoptimized build, which puts the total near 15 s, an
estimate until ``mutants-2d`` reports it. Mutant 102 had no test then (record Mutants 3). Gate-level
runs of the new cases were not made.
