Sign-off 1: the first whole run, on the routed build at 10%
==========================================================

Run ``signoff-1``: ``signoff run signoff/fdb.toml -j 8`` (own ``--out``) at commit f0db504 with the
working tree of the next commit before its last fixes, on the layout built by ``make gds UTILIZATION=0.10``
(core 2,821 by 2,649 um, four banks). It took 57 minutes; the logic checks (rtl 32 minutes, crossings 16)
took most of it. Checks ``v10c-sig`` to ``v10e-sig`` then ran the layout and timing groups alone on
scratch builds while the fixes were tried.

What passed
-----------

lock, design, size, structure, equiv, rtl, placement, macros, grid, parasitics, corners, clocks,
constrained, exceptions, sdc, lvs, power and ir, with these figures::

  setup_slack_func_ss_100C_1v60_ns 0.289    hold_slack_ns 0.089 (ff)
  clock_latency_ns 4.670    clock_skew_ns 0.626    clock_slew_ps 110.7    port_skew_ns 0.314
  power_mw 120.9 (macros 74.9, clock 15.7)    ir_drop_pct 0.093 (1.68 mV)
  wire_length_um 6,006,753    vias 528,667    placed_cells 49,837

Power and IR drop come from the workload run on the final netlist with extracted parasitics, the
macros at 5 mW each fed from the met5 push-down straps. They are figures of the 10% layout; the SRAM's
view is typical only, so its part is an estimate.

What failed, and what followed
------------------------------

========== =================================================================== ==========================================
check      report                                                              fix
========== =================================================================== ==========================================
crossings  scan_out[7] loaded a three-stage synchronizer's second stage        no inner stage ends a chain (review I8)
crossings  the shift-mode reset entry named the synchronizer outputs           entry names the reset ports only
slack      shift ss: reset ports -5.3 ns against their 12.8 ns bound           bound is one period of the mode
electrical SCE slew of copied clock gates up to 5.9 ns (1,130 pins at ss)      scan_en tree repaired after the copies
electrical cfg_rx_valid and rst_mgmt_n meet logic without a buffer             buffers at every port
antenna    23 port nets into hold buffers on met4                              buffers at every port; antenna rounds
routing    21 router violations at the notch's west edge                       routing blockages 1 um east (review I9)
drc        4 x npc.2, and2_0 below decap cells                                 and2_0 barred
bench      mixed seed 2, read port count (model fault)                         fixed in the model (commit f0db504)
gatesim    the same run on the netlists                                        as above
mutants    not judged: the same run failed with no mutant on                   as above
coverage   not judged: the same run failed                                     as above
record     no runs/signoff.csv yet                                             make signoff records it
========== =================================================================== ==========================================

The check that the floorplan script holds the chain ends was seen to fail on this layout::

  FAIL chain 7 neither starts on a synchronizer first stage nor ends on an inner stage: ['u_cfg.u_message_fifo.g_pointer_sync\\[2\\].u_write_to_read.second_stage$_DFF_PP0_']

Left after the fixes (``v10e-sig``)
-----------------------------------

Sign-off's antenna check, which OpenROAD runs, finds 36 nets a few percent over the met4 side-area
limit where a diode stands (3,473 against 3,308 at the worst), while the router's own check passes them
even after a round of repair with a 30% margin. The repair on extracted parasitics used the platform's
rules and saw -0.47 ns where sign-off, with the kit's maximum rules, read -1.04 ns on clock-gate enables
(296 endpoints) and 295 pins over the slew limit at ss; the routing stage now extracts with the kit's
maximum rules. The 10% outline makes every wire about twice as long as at 46%, and the clock tree
reaches 4.67 ns at ss against 3.5.
