Coverage 1
==========

Coverage of the RTL by all eleven bench runs was measured at four banks (``FDB_NUM_BANKS`` 4), on a
working tree based on commit 97bd7ed with the testbench changes of the second mutant run, with
``signoff run signoff/fdb.toml --only coverage --out build/<run>``. Both runs passed with no exclusion.

========== ============================================= ================== ==================
run        testbench                                     lines              branches
========== ============================================= ================== ==================
coverage-1 without the relocation race, the recount      98.53 % (1343 of   95.91 % (469 of
           with moves and the victim case's new rows     1363)              489)
coverage-2 all the changes of the second mutant run      98.68 % (1345 of   96.11 % (470 of
                                                         1363)              489)
========== ============================================= ================== ==================

The bar is 90 % of lines and of branches. No ``[[coverage.exclude]]`` entry was added, since the
bar holds with every uncovered point counted.

What stays uncovered
--------------------

The 19 branches left in coverage-2 fall into these groups:

* The saturation of a port's count and recount at 4095 (``fdb_port_table.sv`` 191 and 197). No input
  reaches it, because a port never holds more than the table's 2,048 entries.
* The test-mode arm of the reset synchronizer (``fdb_reset_sync.sv`` 23). The functional bench holds
  test_mode low, and the scan shift simulation covers that mode.
* The ``default`` items of the relocation context and sequencer state machines, which no state code
  reaches.
* Reads that return without valid data in the relocation contexts and the sequencer
  (``fdb_relocation.sv`` 424 and 425, ``fdb_sequencer.sv`` 758 and 834). The engine's read is granted
  only with a macro port free, so its data always returns valid.
* Relocation contexts whose own key or victim row is written while they wait for a read or the hash
  (``fdb_relocation.sv`` 408, 410, 422, 443 and 445), the free-row arm after a victim read (432) and
  the resident's bank in a relocation's count event (564). These can be reached from the ports, but
  only with a command or learn landing in a window of one to three cycles.
* The sequencer waiting for a read slot in its victim read (827) and for response room (869).
