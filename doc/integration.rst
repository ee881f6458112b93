Mweru-FDB integration notes
===========================

Mweru-FDB is delivered as a flat hard block for the top of the switch chip, an L-shaped outline in
sky130hd whose north-east notch holds the management-port block. These notes tell the top what it gets
with each revision, what it must provide and what it may assume. The ports and their behaviour are
specified in the interface note. Since release 1.4 the base revision (level ``fdb_fix``) carries two
functional ECOs on the routed database of release 1.2, the aging fix of release 1.3 and the relocation
fix, and since release 1.5 a third stage that sizes up or buffers the drivers of SRAM input pins over
their 0.5 ns transition limit. The ECO revision is built on it. None of the three changes a pin or any
part of the clock tree, and only the third resizes base cells, so the pins and the abstract below hold
for these releases, while the clock tree's figures move by hundredths of a nanosecond as the third
stage's larger scan flops load its leaves. The
frozen release 1.2 layout (level ``fdb``) carries the aging hole of design review row N13 and the
relocation read race of row T1 and is not handed off. Figures of the layout are those of the routed
build of run signoff-9 (20% starting utilization, die 2,533.22 by 2,007.36 um, notch from x 1,645.88
and y 1,204.96 um) and of the views written from it. Release 1.0 was drawn at 10% (2,901.68 by
2,584.00 um), so every coordinate below has moved since then, while the arrangement of macros, channels
and pin edges has not. The frozen outline is the specification's 46% L, which does not route, so the
coordinates will change again if the block is ever drawn at it.

Hand-off views
--------------

Each revision is handed off as one folder of views, written from that revision's routed database,
netlist, GDS, extracted parasitics and constraints. ``make views`` writes the base revision's into
``build/views/base`` from the macro pin stage's database in ``build/pins`` and the parasitics
of its own sign-off run, once ``make signoff`` has built and signed it off. ``make views-eco`` writes the
ECO revision's into ``build/views/eco`` from the ECO script's database in ``build/eco`` and the
parasitics of the ECO's own sign-off run. Both targets end by reading every view back
(``make views-check``). The variables ``VIEWS_DB``, ``VIEWS_NETLIST``, ``VIEWS_GDS``,
``VIEWS_SPEF_DIR`` and ``VIEWS_SDC`` name another layout, and ``VIEWS_REVISION`` its folder.

========================== =================================================================
file                       content
========================== =================================================================
fdb.gds                    the routed layout as signed off, top cell ``fdb``
fdb.lef                    abstract: pins, obstructions on li1 to met4, met5 open
fdb.v, fdb_power.v         final netlist, without and with supply connections
lib/fdb_CORNER.lib         timing model of the functional mode at ss_100C_1v60, tt_025C_1v80
                           and ff_n40C_1v95, library ``fdb_CORNER``, cell ``fdb``
spef/fdb_CORNER.spef       sign-off's extraction at the corner (max, nom and min calibre rules
                           for ss, tt and ff)
sdc/fdb_MODE_CORNER.sdc    the block's constraints for ``func`` and ``shift`` at each corner, as
                           sign-off times them, with every helper resolved to plain SDC
logs/                      the sessions that wrote the views, and the SDC of the models
========================== =================================================================

The SDC files differ between corners only in the SRAM derate and in the register that each port budget
counts from. The GDS holds the one top cell ``fdb`` and its cells. Its pin shapes are drawn on datatypes 16 and
20.

Pins
----

Signal pins are on met2 and met3 only, at the die's edges and at the notch's edges.

================================== =================== ===== ===============================================
pins                               edge                layer place in signoff-9
================================== =================== ===== ===============================================
p0_req_*, p1_req_*                 west                met3  y 1,241 to 1,332 um, one track apart and
                                                             interleaved, the mouth of channel M2
p0_res_*                           east                met3  y 1,189 to 1,205 um, channel M2 just below
                                                             the notch
p1_res_*                           east                met3  y 22 to 55 um, channel S
cfg_rx_*, clk_mgmt, rst_mgmt_n     notch, south edge   met2  x 1,862 to 1,873 um
cfg_tx_*                           notch, west edge    met3  y 1,399 to 1,412 um
clk_core, rst_core_n               notch, west edge    met3  y 1,219 to 1,221 um, next to the inner corner
scan_en, scan_in, scan_out,        south               met2  x 1,955 to 1,971 um
test_mode
none                               south, west half          kept free for the ECO revision
================================== =================== ===== ===============================================

Pipe 0's result pins are spread about the middle of channel M2's full height and so sit packed against
the notch's corner, at the top of the part of the east edge that M2 reaches. They route and sign off
there, but a spread over that part alone would give the top more room.

Abstract and met5
-----------------

The abstract blocks li1 to met4 over the whole L. The notch is left open on every layer from 1 um east
of its west edge and half a row (1.36 um) north of its south edge, which is where the block's routing
blockage starts. The block's own wires and straps run in that margin, so it is part of the obstruction,
and the configuration pins on the notch's edges lie 1 um and 1.36 um inside it. Each of those pins gets
a column open on its layer across the margin, as wide as the pin and the wide-metal spacing either
side, where no metal of another net lies. All 24 have one (run views-3), and in a routing trial the
detailed router reached pins on both notch edges and on the die's edges without a violation. The SIZE of the macro is the bounding box of the L, so the
management-port block overlaps it in the notch. Note that the placer of the top must allow that
overlap, because sky130's technology LEF has no OVERLAP layer to describe the L.

met5 belongs to the top. The SRAM macros close their supply rings on met1 to met4 behind their own
obstructions, so the rings can be reached only by via4 from met5. The block therefore carries the
top's met5 straps over its area as a push-down of the top grid, and those straps are the block's supply
pins, the only shapes that it puts on met5.

============== ===================================================================
item           value
============== ===================================================================
met5 straps    horizontal, 3.2 um wide, VPWR and VGND alternating every 41.4 um,
               so 82.8 um from one VPWR strap to the next
met4 straps    vertical, 1.6 um wide, 55.2 um pitch, block-owned
met1 rails     0.48 um, on every row
supplies       VPWR and VGND for cells, macro vccd1 and vssd1 on the same nets
============== ===================================================================

* The top must continue these straps at the same pitch, width and track positions across the block,
  and put no other shape on met5 over it.
* The straps stop at the notch, which is left to the management-port block, and 2.76 um inside the
  die's west and east edges.

Power and IR drop
-----------------

On the testbench's sustained workload the block takes 123.1 mW at tt, 20.9 mW of it in the clock
network and 74.9 mW in the macros (run signoff-9). That is about 68 mA on each rail at 1.8 V. These figures rest on the SRAM's
typical view and on the specification's 5 mW a macro, so they are estimates.

The specification allows 3% of static IR drop on each rail, and the block's drop and the top's add up.
We share it as follows:

================================== ========= ===================================================
part                               share     measured
================================== ========= ===================================================
block, from its met5 straps down   0.5%      0.093% (1.68 mV) on each rail, signoff-9, estimate
top, from its bumps to the straps  2.5%      not measured here
================================== ========= ===================================================

* The block's figure holds every met5 strap at the supply along its whole length, as sign-off does.
  The top's share therefore covers the straps' own resistance over the block, which is 2.5 mm across.
  We expect the top to feed them from both ends and from its own grid along the block.
* The block's sign-off bar stays at the specification's 3% in its limits. Its measured 0.093% leaves
  the 0.5% share with ample room.

Timing models
-------------

Each model is written in a session of its own with one corner loaded: the cells' Liberty of that
corner, the SRAM's view, the routed database and sign-off's parasitics of that corner. With several
corners loaded, the fast model would take the slow corner's clock-to-output delays and hide hold misses
at the top. The models are of the functional mode. Their SDC is the block's own without
``set_driving_cell``, because the model would count the port driver into every arc, so every arc is a
table over the input slew and the output load that the top provides.

The models give, for each port, the setup and hold constraints against its clock, the clock-to-output
delay, and the clock tree's delay from the clock port to the registers. The table gives their range at
the first table entry (smallest slew and load), from run views-1 on the build of signoff-4, whose clock
tree was the tree builder's. The build of signoff-9 has the flow's own tree with its pin at the notch's
inner corner, 2.55 ns from the pin to the registers' mean at ss by sign-off's clock check, so its models
(``make views``) give shorter clock tree delays; they were written and read back in that run but not
tabulated here.

=============================================== ============= ============= =============
figure (ns)                                     ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=============================================== ============= ============= =============
clk_core clock tree, shortest to longest        4.93 to 5.68  2.77 to 3.18  1.86 to 2.10
clk_mgmt clock tree, shortest to longest        1.56 to 1.68  0.86 to 0.93  0.58 to 0.63
request inputs, setup, worst bit                -2.77         -1.53         -1.04
request inputs, hold, worst bit                 4.65          2.60          1.75
results, clock-to-output, slowest bit           8.87          4.81          3.11
configuration inputs, setup, worst bit          2.95          1.53          0.95
configuration inputs, hold, worst bit           0.94          0.55          0.39
configuration outputs, clock-to-output          4.60          2.41          1.56
clk_core minimum period                         12.33         6.79          4.50
=============================================== ============= ============= =============

* The port budgets of the block's SDC count from the mean clock arrival at the block's registers, not
  from the clock pin. The top must therefore clock the registers that drive the requests and take the
  results about as late as the block clocks its own, which the models' clock tree delays give. At ff
  a request must hold for up to 1.75 ns after the clock edge at the block's pin, which a register
  clocked at that edge will not give by its own clock-to-output delay.
* Clock-to-output and clock tree delays are nominal. The SDC's 5% derates do not enter them (at ss,
  p0_res_valid reads 6.77 ns with or without them, run views-1), so the top must apply its own derates
  to the block's arcs. The setup and hold constraints already include the block's derates (setup at
  p0_req_valid, ss: -3.03 ns with them, -3.27 ns without).
* No port path passes through an SRAM (run views-1), so the port arcs do not rest on the SRAM's view.
  The minimum period covers every internal path, the SRAMs' among them, so it rests on the SRAM's
  typical view and its 2.1 derate at ss and is an estimate.
* The model writer leaves out path exceptions given with ``-through`` or ``-to``. In the block these
  are the bounds on clock-domain crossings to synchronizers and from FIFO words, which join no port, so
  no port arc is changed by them.
* In scan shift the ports are timed by the shift SDC on the netlist and its parasitics, since the
  models hold only the functional mode. scan_en and test_mode have no arcs in the models, because the
  functional mode holds them low.
* clk_core's insertion delay at ss is 2.92 ns and its skew 0.44 ns on the base revision by the
  project's own check (run signoff-13; 2.89 ns and 0.43 ns on the frozen base), within the
  specification's 3.5 ns and 0.6 ns. The top's tree must allow for that delay
  from the block's clk_core pin, which now sits on the notch's west edge next to its inner corner.

Port drivers and loads
----------------------

Sign-off assumes a sky130_fd_sc_hd__buf_4 driving every input and a 10 fF load on every output, and the
block's budgets from the mean clock arrival: request inputs 4.5 ns, results 5.1 ns, configuration
streams 8 ns, scan ports 8 ns. The top must keep the driver's strength, and the wire from its register
to the pin within those budgets.

Scan
----

Every register is a scan flop in one of eight chains. In functional operation scan_en and test_mode
must be held low. In shift mode both clock ports run at 25 MHz, scan_en and test_mode are high, and the
reset ports drive every register's reset directly.

======== ========= ================== ================== ======
chain    clock     scan input         scan output        flops
======== ========= ================== ================== ======
0 to 6   clk_core  scan_in[0] to [6]  scan_out[0] to [6] 1,041
7        clk_mgmt  scan_in[7]         scan_out[7]        462
======== ========= ================== ================== ======

Each scan input drives its chain through a buffer at its pin, and each scan output is driven by a
buffer after the chain's last flop. The SRAMs, the clock gates and the spare cells are not in the
chains. The lengths are those of run signoff-9, whose scan shift simulation shifted every chain of the
final netlist of both revisions.

Resets
------

Both resets assert asynchronously and are released through a two-stage synchronizer in their own
domain. Each must stay low for at least 8 cycles of both clocks, 160 ns with the functional clocks. No
port takes a transfer while the logic behind it is in reset.

* While rst_core_n is low the pipes discard requests and return no result for them, and results in
  flight are lost. The first request is taken at the third rising clk_core edge after the release, and
  lookups during the 512-cycle table clear that follows get the clear's results. The top must therefore
  reset the ingress pipes that feed the block, and the queue manager that takes its results, together
  with the block, so that no frame waits for a result that never comes.
* cfg_rx_ready is low in every cycle sampled from the fourth rising clk_mgmt edge after rst_core_n falls
  (the fifth when the fall is in the synchronizer's setup window), and stays low until the clear after the
  core reset has ended. It is first high at the fourth rising clk_mgmt edge after the clear ends (the
  fifth when the end falls in the synchronizer's setup window), and, when the reset made an outstanding
  command's response the aborted one, no earlier than the edge that first samples that response's first
  byte, so a host that holds cfg_tx_ready low keeps it low.
* rst_mgmt_n may be asserted alone, for example by the management port's own reset. It clears the
  configuration side and leaves the table and the lookups running.

ECO revision
------------

The ECO revision takes up the two neighbour changes of the specification. It is built by the ECO script
in ``eco/`` on the base revision's routed database, the macro pin stage's, with the clock tree and the
macros frozen, and it is handed off with its own views (``make views-eco``).

=================================== ======================== =========================================
item                                base revision            ECO revision
=================================== ======================== =========================================
request input delay (p0_req_*,      4.5 ns                   5.8 ns, since the ingress parser drops
p1_req_*)                                                    its output register
result output delay (p0_res_*,      5.1 ns                   6.4 ns, since the queue manager moves its
p1_res_*)                                                    pipe-1 input
p1_res_valid, p1_res_data           east edge, channel S     west half of the south edge
every other pin                     as above                 unchanged
=================================== ======================== =========================================

Pipe 1's result register is placed in channel S near the middle of the die, within reach of both
edges, so that the move needs no new register. Ten groups of spare cells (two scan flops, two each of
nand2, nor2, inverter and buffer, a mux2 and an a21oi, with their own tie cell) lie along channel S for
the ECO's logic changes; the neighbour ECO needed none, because no logic changed, and the aging fix
took none, because its logic sits at the banks' write registers, 278 to 1,500 um from the spares
(run record Aging fix 1), nor did the relocation fix, whose logic sits beside the relocation contexts,
1,490 um from the nearest (run record Relocation fix 1). Latency stays exactly seven cycles. In run signoff-9 the 25 pins of p1_res_* stand on met2 at two-track pitch in sorted order, at x
1,221 to 1,243 um of the die's 2,533 um on the south edge, just west of its midpoint and below the result
register, and every other pin keeps its place. The ECO's views are written and read back by ``make
views-eco`` in the same run.
