Views 1: hand-off views of the base revision
============================================

Run ``views-1``: ``make views THREADS=3`` and ``make views-check-fault`` at commit b3cc273, in a build
folder that held a copy of run signoff-4's build (commit 9866040): ``flow/final.odb``, ``final.v``,
``final_power.v``, ``final.gds`` and sign-off's parasitics in ``signoff/fdb/parasitics``. The views are
therefore those of the layout that passed sign-off. Writing them took 38 s, ten sessions of the layout
tool of a few seconds each, and the read-back check passed::

  LEF: 228 signal pins, shapes by layer: met2 33 met3 195
  LEF: met1 obstructed over 86.0% of the macro          (the same for met2, met3 and met4)
  netlist: 228 ports
  Liberty: p0_res_valid ^ ^ from clk_core, ss 6.7797, tt 3.7740, ff 2.4933 ns
  Liberty: 276 clock-to-output arcs compared across corners
  PASS views: 228 pins alike in LEF, netlist and three models; met1 to met4 obstructed, met5 open

On a copy whose LEF blocks met5 and whose ff model is the ss model under the ff library's name, the
check failed as it must::

  FAIL met5 obstructed over 100.0 um2
  FAIL cfg_rx_ready ^ ^ from clk_mgmt: clock-to-output not faster at each faster corner, ss 2.6789, tt 1.4418, ff 2.6789 ns

Obstructions of the abstract
----------------------------

The abstract writer's own obstructions did not fit the block. With ``-bloat_occupied_layers`` it blocked
every layer in use over the whole die, met5 included because of the pushed-down straps, and the notch
included. With its default bloat it wrote 806,749 pwell rectangles (a 38 MB LEF) and merged the met5
straps into one obstruction over most of the die. We keep the writer's pins, with their shapes and
antenna figures, and replace its obstructions by the L on li1 to met4: the die less the notch's routing
blockage, found by query in the database.

The margin between the notch's edges and that blockage (1 um on the west edge, 1.36 um on the south
edge) stays obstructed, because the block's metal runs in it. KLayout found there, in the GDS, drawn
shapes on met1 (7), met2 (29), met3 (23) and met4 (18), and none on met5. It found no drawn shape on
met1 to met5 inside the open part of the notch.

Derates in the models
---------------------

The model writer does not apply the SDC's 5% derates to delays, but its setup and hold constraints
include them. We compared the ss model written from the models' SDC with one written after
``set_timing_derate -early 1.0`` and ``-late 1.0``:

=================================================== ================= ================
figure at ss, first table entry                     SDC's derates     no derates
=================================================== ================= ================
p0_res_valid clock-to-output, rise                  6.7744 ns         6.7744 ns
clk_core clock tree, longest                        5.6807 ns         5.6807 ns
p0_req_valid setup, rise                            -3.0252 ns        -3.2658 ns
=================================================== ================= ================

The top must therefore derate the block's delay arcs itself, as the integration notes say under
Timing models.

No port's path runs through an SRAM, so the port arcs do not rest on the SRAM's typical view. At ss on
the routed layout, the timer found no timed path from an input to any pin of the eight macros, nor from
a macro pin to an output.

SDC read back
-------------

Each SDC view is written by the timer after it has read the block's SDC on the routed layout and
sign-off's parasitics, so the SDC procedure that places port budgets at the mean clock arrival is resolved to
plain ``-reference_pin`` options. A session that read the written SDC in place of the source gave the
same slack at every group, and the figures that sign-off measures with its own reader and timer are
beside them:

=========================== ================== ================== ==================
figure                      source SDC         written SDC        sign-off, signoff-4
=========================== ================== ================== ==================
setup, func, ss             +0.35 ns           +0.35 ns           +0.477 ns
setup, shift, ss            +8.99 ns           +8.99 ns           +8.991 ns
hold, func, ff              +0.11 ns           +0.11 ns           +0.108 ns
=========================== ================== ================== ==================

The worst setup path of the layout tool's timer at func ss ends at scan_out[5]. We did not find why it
reads 0.13 ns less there than sign-off.

Trial of the ECO rule
---------------------

Run ``views-2`` tried ``make views-eco`` at commit b3cc273, with the ECO's files named on the command
line by the ``VIEWS_ECO_*`` variables; the next commit made the ECO script's names (``build/eco/eco.odb``,
``eco.v``, ``eco.gds``) their defaults. Its inputs were
copies of an ECO database still in progress, with the parasitics of a partial sign-off run of it and the
ECO's constraints, none of them committed, so its figures are not those of the ECO revision. The rule
read both SDC files in order and wrote the ECO's budgets::

  set_input_delay 5.800000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin ...
  set_output_delay 6.400000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin ...
  LEF: 228 signal pins, shapes by layer: met2 58 met3 170
  PASS views: 228 pins alike in LEF, netlist and three models; met1 to met4 obstructed, met5 open

The 25 pins of p1_res_* moved from met3 on the east edge to met2 on the south edge, x 1,367 to 1,389 um,
west of the midpoint.

Access to the notch pins
------------------------

The obstructed margin closed in the 24 configuration pins on the notch's edges. Commit 4d136fe opened a
column on each pin's layer from the pin to the open notch, as wide as the pin and the layer's least
spacing either side, where no metal of another net lies in it. Commit f30216c widened the columns to the
wide-metal spacing (0.28 um on met2, 0.4 um on met3), after a routing trial showed why. Run ``views-3``
is ``make views THREADS=3`` at f30216c on the same copy of signoff-4's build::

  build/views/base/fdb.lef: 230 pins, obstructions on li1 to met4, 24 of 24 notch pins with an open column
  PASS views: 228 pins alike in LEF, netlist and three models; met1 to met4 obstructed, met5 open

KLayout found each of the 24 columns clear of drawn metal of other nets in the GDS, at the wide-metal
spacing too.

The routing trial, run by hand in OpenROAD and not kept, placed the abstract in a small top with six
cells, four of them in the notch, and routed five nets to the block: cfg_rx_data[0] (notch, south edge,
met2), cfg_tx_ready and cfg_tx_data[5] (notch, west edge, met3), p0_req_valid (west edge) and
p0_res_data[7] (east edge). With the wide columns the five nets routed without a violation both with
the block on the top's track grid and half a met2 pitch off it.

================================================ ========================= =========================
abstract                                         global routing overflow   detailed routing
================================================ ========================= =========================
margin obstructed whole                          \-                        not tried
columns at the least spacing (4d136fe)           3                         no access point for
                                                                           cfg_rx_data[0] (DRT-0073)
columns at the wide-metal spacing (f30216c)      0                         5 nets, 0 violations
================================================ ========================= =========================

The router applies the spacing of wide metal to an obstruction rectangle, since it can't know the width
of the metal behind it, so a column at the least spacing had no legal access point. Pins on the die's
edges routed in every trial.

What went unchecked
-------------------

* No top has read the models yet, and the abstract only in the routing trial above, with one block
  offset and five nets.
* The models were not compared with flat timing of the block inside a top.
* The GDS was read back once by hand in KLayout: top cell ``fdb``, 2,826.24 by 2,652.00 um as the LEF's
  SIZE, 33 met2 and 195 met3 pin shapes as in the LEF. It also holds 199 unused library cells as further
  top cells, which the GDS merge leaves in.
* The ECO revision's views were not built from a signed-off ECO database, since none existed yet.
* There is no model of the shift mode.
