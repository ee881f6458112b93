Mutants 1
=========

Run ``mutants-1``: ``signoff run signoff/fdb.toml --only lock,design,bench,mutants`` at commit 87fedb6,
the first with every bench run passing. Lock, design and bench passed; the mutant check failed::

  fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 1 set aside)
  fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent, 1 set aside)

Survivors
---------

============= ========================= ======================================================================
draw          file                      change
============= ========================= ======================================================================
0 (all)       fdb_learn_queue.sv:168    history row bit stuck at 1 in the free-vector correction's row compare
1 (all)       fdb_port_table.sv:191     bit of COUNT_MAX inverted in a port's count limit
4 (all)       fdb_write_history.sv:81   a history slot's row register bit inverted
5 (all)       fdb_core.sv:291           pipe 1's read stuck at 0 in bank 0's engine port-0 read
19 (all)      fdb_sync3.sv:12           a command FIFO read-pointer synchronizer's first stage inverted
20 (all)      fdb_command_decode.sv:52  the decoder's has_port condition inverted
22 (all)      fdb_cfg.sv:89             a command FIFO free bit stuck at 0 in the receiver's room flag
29 (all)      fdb_relocation.sv:417     a state constant bit inverted in a context's dirty flag
92 (control)  fdb_learn_queue.sv:151    the history row compare stuck at 1 in the stale flag
93 (control)  fdb_sequencer.sv:712      start_command inverted for the discard flag
98 (control)  fdb_relocation.sv:354     a context's busy bit inverted
101 (control) fdb_port_table.sv:182     the recount decrement condition stuck at 1
102 (control) fdb_relocation.sv:181     a context's key compare with S5 stuck at 0
103 (control) fdb_sequencer.sv:560      the age tick's low-bit compare stuck at 0
105 (control) fdb_relocation.sv:417     a context's wait-state condition stuck at 1 for its write bank
109 (control) fdb_bank.sv:100           bank 2's write stuck at 0 in its port-0 read
============= ========================= ======================================================================

Each survivor needs a test that sees it; the design is not changed for them. None of these tests were
written at this commit.
