Clock tree 3: clk_core's tree as a structure of the flow
========================================================

Runs ``cts-21`` to ``cts-28`` rebuilt the clock tree stage at the specification's 46% (the settings'
utilization, the outline of run place-16) with ``make cts`` and ``make clock-check``, four threads each,
from commit 5251a2f up to commit e5e1465. Their figures are the clock check's, on placement estimates,
for clk_core at ss_100C_1v60 unless marked. Runs between commits were made on the working tree of the
commit before them.

Cause
-----

The tree builder's tree at 46% (run cts-21, commit 5251a2f) has 9 to 13 levels below the port and the
clock gates inside it::

  [INFO CTS-0102]  Path depth 9 - 13
  latency 3,787.4 to 4,136.5 ps, skew 349.2 ps, largest slew at a register 170.8 ps
  ss_100C_1v60     7303     16     4.045     4.343    0.298  u_core.g_bank[2].u_bank.bypass_s3[33]$_DFF_P_/CLK

Each level costs 0.2 to 0.5 ns at ss, so the depth has to come down to about seven cells. The gate
copies of 24 registers within 500 um each needed a subtree of two levels behind them, and the tree
builder joined far-apart cells in twos to fours above them.

What was built
--------------

``flow/clock_distribution.tcl`` builds clk_core's tree from the port to every register, by query on the
placed design; ``flow/clock_gate_split.tcl`` copies the gates first. The tree builder builds only
clk_mgmt's tree.

* Gate copies hold at most six registers within a half perimeter of 100 um and drive them themselves.
  Registers without a gate are grouped the same way under clkbuf_4 leaf buffers, and each macro clock
  pin gets a leaf buffer of its own.
* The gate copies and leaf buffers (2,506 loads) are cut at the median of their count, four ways a level,
  down to 256 taps of about ten loads.
* A cell at the port drives the trunk to the root at the sinks' centre. Each node below stands a third
  of the way from its parent to the centre of its sinks, and every cell is the smallest inverter whose
  load limit covers its pins and wire.
* Taps whose registers all switch more than 0.15 ns before the latest register are made smaller, one
  size a round; one that becomes the latest goes back.

The derivation of the levels and sizes is in the plan's section on clocking.

Runs
----

======= ============================================================== ========= =========
run     change                                                         latest    skew
======= ============================================================== ========= =========
cts-21  the tree builder's tree (5251a2f)                              4.343     0.298
cts-22  own trunk, two-way levels to 32 taps, tree builder below them  5.311     2.532
cts-23  four-way levels sized by load, tree builder behind the gates   4.234     1.257
cts-24  whole tree own: gate copies of 12, a leaf buffer behind each   3.873     0.893
cts-25  gate copies of six drive their registers; 256 taps             3.634     0.778
cts-26  taps made smaller where their registers are early              3.634     0.559
cts-27  each node halfway from its parent to its sinks (c6af31d)       3.065     0.396
cts-28  a third of the way (e5e1465)                                   2.976     0.406
======= ============================================================== ========= =========

In cts-22 and cts-23 the tree builder, given the tap and gated nets with ``-clk_nets``, built one level
behind some gate copies and two behind others, and did not balance the gated branches against the
rest; its subtrees also lay 1 to 3 levels deep below taps whose loads spread over 2 mm. In cts-24 the
leaf buffers removed the uneven depth, but where a gate's registers were scattered a leaf buffer still
drove 2,001 um of wire (0.38 pF).

From cts-25 on the upper levels set the latency. In cts-26 the root drove its four quarters' centres
over 2,046 um of wire (0.51 pF against its 0.23 pF limit) in 0.69 ns, and a traced path ran from channel
M1 up to M2 and back over row B. Pulling every node towards its parent moved that wire down to the four
cells below each node, which share it:

===== ========= ========= ========= =========
pull  root (pF) latest    skew      run
===== ========= ========= ========= =========
1.0   0.51      3.634     0.559     cts-26
0.65  \-        3.197     0.414     variant of cts-27
0.5   0.34      3.065     0.396     cts-27
0.35  0.30      2.976     0.406     cts-28
0.25  0.21      2.823     0.379     variant of cts-28
0.15  0.18      2.780     0.399     variant of cts-28
===== ========= ========= ========= =========

A third was kept rather than a smaller pull. Below it the upper cells gather near the root, so that most
of the tree's long wires would leave one spot, which the estimates do not price and the router would.

The final delay by level at ss (cts-28)::

  level cells    min_ns    max_ns  first_ns   last_ns  cells
  1         1     0.553     0.553     0.553     0.553  clkinv_16
  2         1     0.459     0.459     1.012     1.012  clkinv_16
  3         4     0.298     0.369     1.311     1.382  clkinv_16
  4        16     0.237     0.335     1.550     1.692  clkinv_16 clkinv_4 clkinv_8
  5        64     0.181     0.412     1.731     2.103  clkinv_16 clkinv_4 clkinv_8
  6       256     0.332     0.561     2.148     2.503  clkinv_1 clkinv_16 clkinv_2 clkinv_4 clkinv_8
  7      2506     0.321     0.624     2.571     2.975  clkbuf_4 sdlclkp_4

  ss_100C_1v60     7303     16     2.571     2.976    0.406  u_core.g_pipe[0].u_ingress.s1_key[25]$_DFF_P_/CLK
  tt_025C_1v80     7303     16     1.521     1.783    0.262  u_core.u_engine.u_port_table.count[215]$_DFFE_PP0P_/CLK
  ff_n40C_1v95     7303     16     1.075     1.282    0.207  u_core.u_engine.u_port_table.count[215]$_DFFE_PP0P_/CLK
  PASS insertion delay within 3.5 ns and skew within 0.6 ns at every corner

======================= ================ ================
figure, 46%, estimates  cts-21           cts-28
======================= ================ ================
insertion delay, ss     4.343 ns         2.976 ns
skew ss, tt, ff         0.298, 0.186,    0.406, 0.262,
                        0.148 ns         0.207 ns
cells, port to register 9 to 13          7
clk_core setup at ss    +0.477 ns        +0.412 ns
clk_core hold at ff     +0.100 ns        +0.100 ns
clk_mgmt setup at ss    +6.635 ns        +6.981 ns
gate copies             249 of 83 gates  2,145 of 122
======================= ================ ================

Setup and hold are the stage's own figures after its repair (``cts_timing.txt``), at both corners and
for both clocks; none fails. clk_mgmt's tree, from the tree builder, reports 1.95 to 2.11 ns and 165 ps of
skew at ss in run cts-28.

Routed at 10%
-------------

The 46% outline does not route, so run route-6 built the same scripts at 10% (``make gds
UTILIZATION=0.10`` at commit 3f9764d, the tree of cts-28 with its nets released for the antenna repair),
ran ``signoff run signoff/fdb.toml --only parasitics,clocks,slack,electrical -j 4`` into a folder of its
own and then ``make clock-check`` on sign-off's parasitics. The larger die gives the trunk two cells, so
every register is eight cells from the port. The first try stopped in the routing stage, because the
antenna repair could not put a diode on a held tap net::

  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clk_core_level5_net_157

Sign-off's checks all pass on it::

  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  port_skew/func/ss_100C_1v60/clk_core: 0.1884 ns (at most 0.5) ... 0 of 197 port registers over
  slew/func/tt_025C_1v80: 112.58 ps (at most 150) ... 0 of 7749 pins over
  figures: period_ns=12.8 setup_slack_ns=0.37104 hold_slack_ns=0.10101

The clock check on the extracted wires meets the insertion delay and misses the skew by 36 ps::

  ss_100C_1v60     7303     16     2.813     3.449    0.636  u_core.g_bank[1].u_bank.bypass_s3[37]$_DFF_P_/CLK
  tt_025C_1v80     7303     16     1.620     1.947    0.327  u_core.u_engine.u_sequencer.command_reg[42]$_DFF_PP0_/CLK
  ff_n40C_1v95     7303     16     1.101     1.313    0.212  u_core.g_pipe[0].u_stage4.out_key[24]$_DFF_P_/CLK
  FAIL ss_100C_1v60 skew 0.636 ns over 0.6 ns, from u_cfg.u_message_fifo.write_gray[0]$_DFFE_PP0P_/CLK to u_core.g_bank[1].u_bank.bypass_s3[37]$_DFF_P_/CLK

  level cells    min_ns    max_ns  first_ns   last_ns  cells
  1         1     0.392     0.392     0.392     0.392  clkbuf_16
  2         1     0.283     0.283     0.674     0.674  clkinv_16
  3         1     0.467     0.467     1.141     1.141  clkinv_16
  4         4     0.372     0.407     1.513     1.548  clkinv_16
  5        16     0.283     0.405     1.818     1.953  clkinv_16 clkinv_8
  6        64     0.204     0.430     2.035     2.364  clkinv_16 clkinv_4 clkinv_8
  7       256     0.318     0.681     2.453     2.872  clkinv_1 clkinv_16 clkinv_2 clkinv_4 clkinv_8
  8      2800     0.334     0.634     2.813     3.448  clkbuf_4 sdlclkp_4

======================================= ======================= =======================
routed at 10%, sign-off's parasitics    signoff-4, tree builder route-6, the flow's tree
======================================= ======================= =======================
clk_core insertion delay, ss            6.07 ns                 3.45 ns
clk_core skew, ss, tt, ff               0.69, 0.39, 0.24 ns     0.64, 0.33, 0.21 ns
sign-off clock slew at tt               110 ps                  113 ps
sign-off port register skew, ss         0.26 ns                 0.19 ns
setup, hold (sign-off)                  +0.477, +0.108 ns       +0.371, +0.101 ns
global routes                           597 tracks over         764 tracks over
router violations                       0                       0
======================================= ======================= =======================

The taps are balanced on placement estimates, and the routed wires shift the branches by up to a tenth
of a nanosecond against each other. The latest register of route-6 hangs on a tap whose routed wire
carries 0.31 pF. Over all the tree's nets the routed capacitance per
micrometre of the sizing's wire estimate is 0.17 fF at the taps (median) and 0.25 to 0.28 fF on the
two upper levels, against the 0.18 fF that the sizing takes.

Four refinements were tried to leave more room, and none was kept:

* a balance margin of 0.1 ns at 46%: 0.401 ns of skew on estimates, no gain;
* low-power inverters as steps between the sizes at 46%: 0.573 ns;
* sizing with 0.23 fF/um, from route-6's routed nets, routed again at 10% like route-6: 3.58 ns and
  0.71 ns at ss on sign-off's parasitics, with sign-off's clock check still passing, so worse on both.
* no tap made smaller past 1.5 times its size's load limit, so that no weak tap drives a long wire:
  at 46% the early taps then stayed early, 0.658 ns of skew on estimates.

What failed
-----------

* Making early cells smaller on every level in turn (a variant of cts-25): the slower edges of the upper
  levels lengthened every level below, and the latest register went from 3.63 to 5.97 ns.
* Making taps smaller by the arrival at their own output rather than at their registers: the slower
  edge moved the delay into the gate copies, and skew stayed at 0.88 ns.
* Cutting the upper levels at the widest space between sinks near the median, so that cuts fall between
  channels (a variant of cts-27): the uneven halves gave some taps 4 mm of wire, 3.82 ns and 0.96 ns.
* ``-clk_nets`` for clk_mgmt with its gated nets left its gated branches unbalanced (0.75 ns of skew in
  an ad hoc check of cts-25); with clk_mgmt alone listed and its gate copies driving their registers, the
  tree builder balances them.

What is unchecked
-----------------

* The 46% figures rest on placement estimates. The 46% outline does not route (design review row I6),
  so the tree has been routed and judged by sign-off's clock check only at 10% (route-6). The largest
  clock pin slew at tt at 46% was 119 ps on estimates, in an ad hoc timing session of cts-28.
* route-6 ran only sign-off's parasitics, clocks, slack and electrical checks, not a whole sign-off, and
  not ``make signoff``.
* The 2,145 gate copies load the enable nets: the stage's first repair inserts 371 buffers on 127 nets
  before the tree. Their area and the enables' setup are covered by the stage's repair and timing table
  only.
* The macro clock pins' figures rest on the SRAM's typical view and are estimates.
