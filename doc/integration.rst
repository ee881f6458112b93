Mweru-FDB integration notes
===========================

Mweru-FDB is delivered as a flat hard block for the top of the switch chip. These notes give what the top
must provide and what it may assume. Port timing is in the sign-off configuration, and the ports
themselves in the interface note.

Power
-----

The block's standard cells are fed by met1 rails and met4 straps of its own. Its SRAM macros close their
supply rings on met1 to met4 behind their own obstructions, so the rings can be reached only by via4 from
met5. met5 belongs to the top. The block therefore carries the top's met5 power straps over its whole
area as a push-down of the top grid, and those straps are the block's power pins.

============== ===================================================================
item           value
============== ===================================================================
met5 straps    horizontal, 3.2 um wide, 82.8 um pitch, VPWR and VGND alternating
met4 straps    vertical, 1.6 um wide, 55.2 um pitch, block-owned
met1 rails     0.48 um, on every row
supplies       VPWR and VGND for cells, macro vccd1 and vssd1 on the same nets
============== ===================================================================

* The top owns met5. It must continue these straps at the same pitch, width and track positions across
  the block, and put no other shape on met5 over it. The block puts nothing else on met5.
* The straps stop at the notch, which is left to the management-port block.
* The static IR-drop limit of 3% per rail is the block's share. The top's own drop adds to it.
* Each macro is taken at 5 mW for IR analysis.

Pins
----

============================== ==================================================================
edge                           pins
============================== ==================================================================
west                           p0_req_*, p1_req_* at the mouths of the channels they feed
east                           p0_res_*, p1_res_*
notch south edge               cfg_rx_data, cfg_rx_valid, cfg_rx_last, cfg_rx_ready, clk_mgmt,
                               rst_mgmt_n
notch west edge                cfg_tx_data, cfg_tx_valid, cfg_tx_last, cfg_tx_ready
south edge, east of midpoint   clk_core, rst_core_n, then scan_en, test_mode, scan_in, scan_out
south edge, west half          none in the base revision; p1_res_* in the ECO revision
============================== ==================================================================

Pins are on met2 and met3 only.

The ECO revision moves pipe 1's result bus (p1_res_valid, p1_res_data) from the east edge to the west
half of the south edge, which is kept free for it. Pipe 1's result register is placed in channel S near
the middle of the die, within reach of both edges, so that the move needs no new register. Ten groups of
spare cells (two scan flops, two each of nand2, nor2, inverter and buffer, a mux2 and an a21oi, with
their own tie cell) lie along channel S for the ECO's logic changes.

In the ECO revision the 25 pins of pipe 1's result bus stand on met2 at two-track pitch, in sorted
order from p1_res_data[0] to p1_res_valid, just west of the die's midpoint below pipe 1's result register
(x 1,366.8 to 1,389.0 um of 2,826.24 um in the routed build of run eco-1). Every other pin keeps its place,
and the latency stays 7 cycles.

Resets
------

The block's pipes discard requests while rst_core_n is low, and return no result for them. The top must
reset the ingress pipes that feed the block, and the queue manager that takes its results, together with
the block, so that no frame waits for a result that never comes. Each reset must stay low for at least
8 cycles of both clocks, as the interface note says. rst_mgmt_n may be asserted alone, for example by the
management port's own reset, and leaves the table and the lookups running.

Port drivers and loads
----------------------

Sign-off assumes a sky130_fd_sc_hd__buf_4 driving every input and a 10 fF load on every output, and the
block's budgets (request inputs 4.5 ns, results 5.1 ns, configuration streams 8 ns, from the mean clock
arrival at the block's registers). The ECO revision tightens the request inputs to 5.8 ns and pipe 1's
results to 6.4 ns. The top must keep the driver's strength, and the wire from its register to the pin
within those budgets.
