Sign-off 2: make signoff at commit 047dcfb
==========================================

Run ``signoff-2``: ``make signoff THREADS=8`` at commit 047dcfb, which removes the build, synthesizes,
builds the layout to GDS at ``UTILIZATION=0.10``, runs ``signoff run signoff/fdb.toml -j 8 --record``
and then the project's own checks. It took 67 minutes, with two other bench runs beside it. The
figures went into runs/signoff.csv.

Verdict::

  SIGNOFF FAIL fdb (not signed off): 26 passed; failed: antenna, electrical; open: mutants;
  not applicable: frozen, rebuilt, levels, faults, record

The failing checks are now listed in signoff/pending, so a run of the same commit reads OPEN.

Report lines
------------

::

  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed      (236 KLayout rules, 0 markers; SRAM black boxes)
  PASS  lvs          10 of 10 items passed    (0 opens, 0 shorts)
  PASS  routing      5 of 5 items passed      (0 router violations)
  PASS  ir           2 of 2 items passed
  PASS  coverage     3 of 3 items passed      (lines 98.53%, branches 95.91%)
  PASS  gatesim      22 of 22 items passed
  PASS  crossings    12 of 12 items passed
  FAIL  antenna      29 nets break an antenna rule: scan_in[6] on met4 at rebuffer5090/A
                     (ratio 2962.55, at most 2773.88), net12083 on met4 at
                     u_core.g_pipe[1].u_stage1.u_stage_gate.u_cell_copy4/GATE (ratio 3003.97, at most 2952.08) ...
  FAIL  electrical   slew/func/ss_100C_1v60: 623 pins over; worst scan_enable_buffer_0_159/A 1.962 ns (at most 1.5)
  OPEN  mutants      22 of 30 caught (26 needed), 12 of 20 in control logic (14 needed)

Own checks after the command: scan shift passed on all 8 chains of the final netlist, the four-state
simulation passed on the RTL and the tree's netlist, the floorplan check failed on utilization alone
(10.0% against 46%), and the clock check failed::

  corner          sinks macros  first_ns   last_ns  skew_ns
  ss_100C_1v60     7303     16     4.988     5.482    0.494
  tt_025C_1v80     7303     16     2.786     3.070    0.284
  ff_n40C_1v95     7303     16     1.843     2.021    0.177

Figures
-------

=========================================== ==============================
figure                                      signoff-2 (10% outline)
=========================================== ==============================
setup WNS, func, ss / tt / ff               +0.430 / +2.569 / +3.255 ns
setup WNS, shift, ss                        +9.070 ns
hold WNS, func and shift, ff / ss           +0.098 / +0.459 ns
clock latency, skew (sign-off's figures)    5.00 ns, 0.47 ns
clock slew at typical, port-register skew   101 ps, 0.18 ns
power on the workload                       121.2 mW (macros 74.9, clock 16.1)
static IR drop                              0.093% (1.68 mV) on each rail
cells at synthesis, placed                  36,325, 49,924
wire length, vias                           5,994,318 um, 518,497
die                                         2,826 by 2,652 um
=========================================== ==============================

Power and IR drop rest on the SRAM's typical view and the 5 mW a macro of the specification, so they
are estimates; they are figures of the 10% outline, whose wires are about twice as long as the 46%
outline's would be.

What was not run
----------------

The ECO revision has no configuration yet. Density of the DRC deck was not checked (the command's
note). The failing antenna nets were not repaired by hand: the router's check and the command's
disagree on the diode's credit on met4, and a repair that the command's check accepts is still to be
found. Insertion delay was not worked on in this run.
