Clock tree 2: own trees for both clocks
=======================================

Runs ``cts-2`` to ``cts-20`` rebuilt the clock tree stage on the placement of commit 2c045fc at 10%
(the routed build's outline), with ``make cts`` and ``make clock-check`` in scratch build folders, four
threads each. Their figures are the clock check's, on placement estimates at ss_100C_1v60. The tree
that came out of them was then routed and judged by sign-off in runs route-3 to route-5
(route_3.rst), on extracted parasitics. The script was dropped afterwards (see Decision).

Cause
-----

The layout tool's tree builder gave clk_core 1,926 buffers, 1,423 of them leaves driving five pins on
average, and 12 to 16 levels::

  [INFO CTS-0102]  Path depth 12 - 16
  latency 4,807.8 to 5,214.7 ps, skew 406.9 ps, largest slew at a register 169.1 ps

The builder reported that it joined far-apart cells in twos to fours because the tree was deep (its
own lines are kept in tools/log_excerpts.rst).

The outline is not the cause. The same builder gave 4.96 to 5.35 ns at 46% and 3.94 to 4.34 ns at 20%.
Each level costs 0.25 to 0.6 ns at ss, so the depth has to come down to about seven cells.

What was built
--------------

A script of the flow, ``flow/clock_trunk.tcl`` (commit 4ca2006, removed again before signoff-4),
built both trees from the leaves up, by query and by location:

* every register behind a clock gate hangs on a clkbuf_16 behind its gate copy, and the other
  registers on leaf buffers of 12 at most, grouped by cuts across the longer side of their spread;
* each macro clock pin gets a leaf buffer of its own, and every leaf buffer one more buffer in front,
  which matches the gate on the gated paths;
* above the gates and leaves, clkinv_16 levels halve the die twice and then split four ways, each cell
  driving 14 at most, with a padding cell where a branch is one level short;
* the root stands at the middle of the sinks, and a cell beside the port drives the wire up to it
  (the port's own driver took 1.6 ns over that wire).

Clock gates are copied per group of 16 registers within 250 um, and a gate that keeps all its
registers is moved to their middle (run cts-2 had a gate 1 mm from its registers, with 1.96 ns of
slew).

=========== ======================================================== ============ =========
run         change                                                   latest (ns)  skew (ns)
=========== ======================================================== ============ =========
2c045fc     the tool's builder (its own report for skew)               5.48         0.41
cts-1       own taps and branches, the tool's trees below them       6.00         2.76
cts-4       own tree, gates moved to their registers, 16 a gate      4.79         0.99
cts-7       root at the middle, a buffer at the port                 4.55         0.91
cts-8       inverters above the leaves                               3.60         0.73
cts-10      no extra buffer on the port                              3.49         0.73
cts-17      macro pins on own leaves, delay cells by estimated time  3.62         0.53
cts-20      a buffer behind every gate, no delay cells               3.76         0.81
=========== ======================================================== ============ =========

Inverter levels gave the largest single gain: clkinv_16 takes 0.29 ns at 0.23 pF at ss where clkbuf_16
takes about 0.5 ns. Two settings were tried and dropped: one halving level (4.02 ns, cts-9) and eight
registers a gate copy (4.03 ns, cts-18), both of which added a level.

On the routed layout
--------------------

Run route-3 routed the cts-17 tree, and sign-off failed its clock slew behind the clock gates: the gate
copies drove their registers directly. Run cts-20 put a buffer behind every gate and left the delay
cells out, and on its routed build (route-4) sign-off read a latency of 2.04 ns, 0.16 ns of skew and
64 ps of clock slew. Those figures were wrong. The script named each new net like the cell that drives
it, and the parasitics file writes a net's inner nodes as ``net:index``, which the timer then read as
pins of that cell::

  [WARNING STA-1652] .../ss_100C_1v60.spef line 468278, pin clk_mgmt_leaf_0:122 not found.
  fail ss_100C_1v60: 990 of 50896 loaded nets have no or partial parasitics

so nearly every net of the tree was timed without its wire. The whole run signoff-3 showed it (and
synthesis' reader refused the netlist for the same reason). With the nets renamed, sign-off timed the
tree on its full parasitics (run route-5) and failed the clock check::

  fail port_skew/func/ss_100C_1v60/clk_core: 0.53192 ns (at most 0.5) ... 2 of 197 port registers over
  fail slew/func/tt_025C_1v80: 343.71 ps (at most 150) ... 203 of 7749 pins over
  clock_latency_ns 3.45   clock_skew_ns 1.172

Traced on the extracted wires, the latest sink is reached at 4.18 ns at ss, with 0.6 to 0.7 ns a level
above the gates, and leaves whose registers spread over a wide area give 0.49 ns of slew at ss.

Decision
--------

The tree builder's own tree passes sign-off's clock check (latency 5.00 ns, skew 0.47 ns, 101 ps of
clock slew in signoff-2) where the own tree does not, and the own tree misses 3.5 ns too. The flow
goes back to the tree builder, with the gate copies of signoff-2. clk_core's insertion delay stays
open after three attempts: the tree builder's settings (cts-1), gate copies by region (signoff-2) and
the own tree (this record). Its cause is the depth that registers behind clock gates, spread over the die,
ask of the tree, at 0.5 to 0.7 ns a level at ss on extracted wires.
