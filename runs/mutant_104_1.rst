Mutant 104 1: the bench with mutant 104 on, on fdb_fix
======================================================

Mutant 104 of the control draw is ``fdb_relocation.sv:418`` of the fix's copy (417 of the frozen RTL):
the case item ``CONTEXT_CANDIDATE_WAIT, CONTEXT_VICTIM_WAIT`` taken as true in every state in the logic
of ``u_core.u_engine.u_relocation.g_context[3].write_bank_q``, so that context 3's written-bank update
may happen in every state (record Mutants 4). In signoff-11 and signoff-12 the sign-off command listed it
as caught by the directed run on fdb_fix; in signoff-13 and in CI run ci-17 it classed it as proved
equivalent and ran no test on it. Record Mutants 4 argues that the update can differ only after the
relocation read race, which the relocation stage removes from fdb_fix.

Run m104-1 took the bench that ci-17 built for the sign-off command's mutant check at commit be8b3ff
(``build/ci/function/mutants/bench0``, Verilator 5.046, fdb_fix's patched copy with every mutant of the
draw behind ``+signoff_mutant``) and ran each of its twelve runs as the command's own run scripts repeat
them, with ``+verilator+seed+1 +verilator+rand+reset+1 +period_ns=12.8 +signoff_mutant=104``:

============================== ======= =========== ===================
run                            exit    BENCH PASS  CPU time (s)
============================== ======= =========== ===================
test=directed                  0       yes         11.26
test=aging                     0       yes         5.92
test=fill                      0       yes         5.83
test=mixed,seed=1              0       yes         2.19
test=mixed,seed=2              0       yes         3.00
test=ordering                  0       yes         0.88
test=workload                  0       yes         0.47
test=reset_sweep               0       yes         1.37
test=resets                    0       yes         0.22
test=power_on,order=both       0       yes         0.07
test=power_on,order=core_first 0       yes         0.05
test=power_on,order=mgmt_first 0       yes         0.06
============================== ======= =========== ===================

The same binary with ``+signoff_mutant=103`` fails ``test=fill`` with two errors (port 0's count read
as 0 where 86 was expected), as ci-17 found, so the switch does select a mutant.

So the bench does not catch mutant 104 on fdb_fix, which agrees with the command's proof and with the
argument of record Mutants 4. Why signoff-11 and signoff-12 listed it as caught was not found: their
mutant logs are not at hand, and the fix's RTL, bench and patches have not changed since.
