Clock tree 4: clk_core's tree on its global routes
==================================================

Runs ``cts-29`` to ``cts-40`` rebuilt the clock stage on the placement of signoff-7 at 10% (``make cts
UTILIZATION=0.10``, four threads), and runs ``route-35`` to ``route-39`` took five of them through
routing to GDS (``make gds UTILIZATION=0.10``). Each routed build then ran ``signoff run
signoff/fdb.toml --only parasitics,clocks,slack,electrical -j 4`` into a folder of its own, and ``make
clock-check`` on the final database with those parasitics. Figures are for clk_core at ss_100C_1v60
unless marked.

Cause
-----

In signoff-7 the tree missed both limits on sign-off's parasitics (3.613 ns and 0.778 ns). The taps had
been sized and balanced on placement estimates, which price every clock wire as met3. The router gave
the tree's nets the signal layers, and the tap nets, up to 1.6 mm long, ran on met1 and met2 for four
fifths of their length, at about six times met3's resistance. Read from signoff-7's routed DEF and
extracted capacitance:

======================== ======= ============ ============ ====== ====== ====== ======
nets                     count   mean (um)    longest (um) met1   met2   met3   met4
======================== ======= ============ ============ ====== ====== ====== ======
trunk                    2       911          1,440        0%     1%     23%    75%
root and next two levels 21      411          1,254        4%     9%     51%    36%
level 4                  64      589          1,796        8%     14%    45%    33%
taps                     256     292          1,580        42%    41%    11%    6%
======================== ======= ============ ============ ====== ====== ====== ======

The extracted capacitance per routed micrometre was not the problem (0.12 fF on met1 and met2, 0.17 on
met3 and 0.16 on met4, fitted over the 149 clock nets longer than 300 um). The wires were longer than
the estimate's half perimeters, and resistive where they ran low.

Fix
---

* Every net of the tree that reaches no register or macro is held to met3 and met4
  (``clock_routing_layers``), in the clock stage's global route and in the routing stage's.
* After the tree is built and legalized, the clock stage routes the design globally and sizes every
  cell of the tree again on the capacitance of its global route (``estimate_parasitics
  -global_routing``). The balance of the taps reads its arrivals on those routes, and routes the nets
  that it changes before each new reading.
* A node whose load on its global route exceeds 0.26 pF is split in two, from the taps up, two rounds
  a level. No inverter is larger than clkinv_16, and at 10% nodes of the three lowest levels carried
  up to 0.48 pF.
* A gate copy or leaf buffer more than 200 um from its tap moves to the nearest tap if that is at most
  half as far. The median cuts had grouped the gate copy of route-36's latest registers with loads
  435 um away.
* After the stage's repairs the taps are balanced once more, on a global route of the repaired design,
  which resembles the routing stage's route more closely than the tree's first route.

Runs
----

The clock stage's own figures are read on its global routes, at the end of the balance.

======= ================================================================ ====================
run     change                                                           global routes (ns)
======= ================================================================ ====================
cts-29  sizing and balance on global routes, tree above registers on     latest 3.882,
        met3-met4 (ee7a03e)                                              earliest tap 3.081
cts-30  node pulls 0.35, 0.6, 1.0 on levels 2 to 4                       latest 4.195
cts-31  node pulls 0.5, 0.7, 0.9                                         latest 4.402
cts-32  node pulls 0.2, 0.5, 1.0                                         latest 3.880
cts-33  nodes over 0.26 pF split in two, one round a level               latest 3.507
cts-34  two rounds a level (e3bf27f)                                     2.775 to 3.151
cts-35  split at 0.20 pF, three rounds (with a balance margin of 0.15    latest 3.310, 3.338
        and 0.10 ns)
cts-36  every load on its nearest tap (591 loads moved)                  2.695 to 3.431
cts-37  nearest tap only beyond 200 um (26 moved), balance rounds        2.709 to 3.109
        routed again (0e311a2)
cts-38  taps balanced again after the repairs (d2b1eca)                  2.788 to 3.235
======= ================================================================ ====================

Two more settings were judged on cts-38 with a global route of the whole design taken from the stage's
output, on which cts-38 reads 2.821 to 3.322 ns. A balance margin of 0.10 ns (cts-39) read 2.942 to
3.446 ns, and a tap reach of 150 um (cts-40, 38 loads moved) 2.848 to 3.430 ns. Neither was kept.

Larger pulls lengthen the root's and second level's wires, which the splitting cannot reach. Splitting
at 0.20 pF left the trunk driving seven roots (0.46 pF). Moving every load to its nearest tap left
taps with very unequal loads. A balance margin of 0.08 ns on cts-34 gave 2.766 to 3.163 ns, no gain.

On sign-off's parasitics (route-35 onwards with the routing stage's clock layers, commit 8828640):

======================================= ============ ============ ============ ============ ============
routed at 10%                           signoff-7    route-35     route-36     route-37     route-38
======================================= ============ ============ ============ ============ ============
tree                                    cts-28       cts-29       cts-34       cts-37       cts-38
insertion delay, ss                     3.613 ns     3.758 ns     3.250 ns     3.225 ns     3.221 ns
skew, ss                                0.778 ns     0.856 ns     0.694 ns     0.654 ns     0.587 ns
skew, tt and ff                         0.41, 0.28   0.52, 0.35   0.44, 0.31   0.38, 0.26   0.34, 0.23
setup, hold (sign-off, worst)           +0.602,      +0.548,      +0.605,      +0.496,      +0.595,
                                        +0.108 ns    +0.088 ns    +0.109 ns    +0.105 ns    +0.105 ns
sign-off clock check                    pass         pass         pass         pass         pass
clock slew at tt (sign-off)             131 ps       129 ps       129 ps       126 ps       128 ps
port register skew, ss (sign-off)       0.32 ns      0.37 ns      0.27 ns      0.30 ns      0.30 ns
first global route, tracks over         1,112        1,116        1,077        1,074        1,064
======================================= ============ ============ ============ ============ ============

The clock check on route-38 (commit d2b1eca)::

  ss_100C_1v60     7303     16     2.634     3.221    0.587  u_core.g_bank[1].u_bank.g_word[0].read1_data[21]$_DFF_P_/CLK
  tt_025C_1v80     7303     16     1.520     1.861    0.341  u_core.g_bank[1].u_bank.g_word[0].read1_data[21]$_DFF_P_/CLK
  ff_n40C_1v95     7303     16     1.032     1.266    0.234  u_core.g_bank[1].u_bank.u_ram_lo.u_macro/clk1

  level cells    min_ns    max_ns  first_ns   last_ns  cells
  1         1     0.374     0.374     0.374     0.374  clkbuf_16
  2         1     0.331     0.331     0.705     0.705  clkinv_16
  3         3     0.458     0.512     1.163     1.217  clkinv_16 clkinv_8
  4         7     0.254     0.329     1.421     1.514  clkinv_16 clkinv_8
  5        22     0.259     0.369     1.702     1.850  clkinv_16 clkinv_8
  6        76     0.198     0.614     1.911     2.404  clkinv_16 clkinv_4 clkinv_8
  7       256     0.314     0.592     2.268     2.792  clkinv_1 clkinv_2 clkinv_4 clkinv_8
  8      2745     0.318     0.615     2.634     3.221  clkbuf_4 sdlclkp_4

  PASS insertion delay within 3.5 ns and skew within 0.6 ns at every corner

Sign-off's own clock check on the same build::

  PASS  clocks       16 of 16 items passed
  figures: period_ns=12.8 setup_slack_ns=0.59538 hold_slack_ns=0.1048

Against signoff-7 the root is now three cells and the levels below it 7, 22 and 76, so the taps' inputs
switch by 2.40 ns at the latest instead of 2.59 ns. The trunk still takes two cells at 10% (1,734 um).

Each routed build kept sign-off's slack, electrical, parasitics and clocks checks passing. Against a
global route of the whole design taken from each clock stage's output, sign-off's extraction read every
register of route-36 0.133 ns earlier on average (standard deviation 0.032 ns, range 0.012 to 0.368 ns),
and the taps differed from one another by up to 0.32 ns. The skew therefore rests on a few taps whose
routed branch differs from its global route, and the clock stage's estimate of skew is 0.1 to 0.3 ns
short of the routed figure.

Placement with the congestion fix
---------------------------------

The routing congestion at 10% is being worked on in parallel: placement keeps cells out of the mouths
of row B's widest gap, and the routing stage routes the repaired netlist again in full. Run route-39
built the tree of commit 3bae0cc on that placement and routing stage (commits b6fa01b and 74dd6d6 of
that work, applied to a scratch copy and not committed here) with the same steps as route-38. The
tree followed the new placement by query (2,807 loads, 59 moved to a nearer tap, 27 nodes split)::

  ss_100C_1v60     7303     16     2.711     3.279    0.568  u_core.g_pipe[0].u_stage2.out_key[52]$_DFF_P_/CLK
  tt_025C_1v80     7303     16     1.542     1.883    0.340  u_core.g_pipe[1].u_stage1.out_key[14]$_DFF_P_/CLK
  ff_n40C_1v95     7303     16     1.042     1.290    0.248  u_core.u_engine.u_port_table.recount[113]$_DFF_PP0_/CLK
  PASS insertion delay within 3.5 ns and skew within 0.6 ns at every corner

Sign-off's parasitics, clocks, slack and electrical checks pass (setup +0.513 ns, hold +0.107 ns, 121 ps
of clock slew at tt, port registers within 0.31 ns of the mean). The first global route ended 10 tracks
over the adjusted capacity, and the router left no violation.

At 20.5%
--------

20.5% is the densest outline at which that placement routes. Run cts-42 built the same tree there
(``UTILIZATION=0.205``) on the same scratch copy and took it through GDS and the same checks, with no
name of its own for the routed build. The tree followed the outline (2,507 loads, trunk 1,405 um in two
cells, 45 loads moved to a nearer tap, 37 nodes split). On the stage's final global route it read 3.012
to 3.581 ns. On sign-off's parasitics::

  ss_100C_1v60     7303     16     2.781     3.490    0.708  u_core.u_engine.u_relocation.g_context[3].key_q[11]$_DFF_PP0_/CLK
  tt_025C_1v80     7303     16     1.618     1.973    0.354  u_core.u_engine.u_relocation.g_context[3].key_q[11]$_DFF_PP0_/CLK
  ff_n40C_1v95     7303     16     1.075     1.321    0.246  u_core.u_engine.u_relocation.g_context[3].key_q[11]$_DFF_PP0_/CLK
  FAIL ss_100C_1v60 skew 0.708 ns over 0.6 ns, from u_core.u_engine.relocation_fail_q[0]$_DFF_PP0_/CLK to u_core.u_engine.u_relocation.g_context[3].key_q[11]$_DFF_PP0_/CLK

The insertion delay is met by 10 ps and the skew is missed by 0.108 ns. Sign-off's clock check passes,
but its slack and electrical checks fail::

  fail setup/func/ss_100C_1v60: -0.11268 ns (at least 0), u_core.g_bank[2].u_bank.collide_s4$_DFF_PP0_/Q to
       u_core.u_engine.relocation_fail_q[2]$_DFF_PP0_/D; 2 of 18232 endpoints miss, by 0.1203 ns in all
  fail slew/func/ss_100C_1v60: 5 pins over; worst antload31/A 1.549 ns (at most 1.5)

The setup miss ends at the relocation's fail flags, whose gate is among the tree's earliest branches.
At 20.5% the routing stage's first global route ended 22,632 tracks over the adjusted capacity and the
router took the violations from 18,480 to 0. The tree was not tuned at this outline.

At 46%
------

Run cts-41 built the clock stage of commit 89d7bbc at the specification's 46% (``make cts``, 121 s at
four threads). It completes there, and the tree follows the outline by query: 2,579 loads, the trunk
in one cell (1,163 um), 74 loads moved to a nearer tap and 44 nodes split. On its global routes it
reads 2.829 to 3.403 ns at ss, but those routes overflow on 58% of the die (97,496 gcell edges short of
tracks), so the figure is no more than a rough estimate. The stage's own setup at ss is +0.355 ns and
hold at ff +0.020 ns.

What failed or is unchecked
---------------------------

* The skew of route-38 is within the limit by 13 ps only. The earlier routed builds show that a
  change which moves one tap's branch can take that away, so a rebuild at another outline or
  placement must be checked again with ``make clock-check`` on sign-off's parasitics.
* The routed builds ran only sign-off's parasitics, clocks, slack and electrical checks, not a whole
  sign-off and not ``make signoff``. DRC, LVS, antennas and the routing check were not run on them.
* The tree meets both limits at 10% only. At 20.5% (cts-42) it misses the skew by 0.108 ns and the
  build fails sign-off's slack and slew checks. The 46% outline does not route, and at 46% the tree
  was built and estimated only (cts-41).
* route-39 and cts-42 rest on placement changes that are not committed here, so the tree must be
  measured again once they are merged.
* The second balance runs after the stage's hold repair, so the stage's own hold at ff falls to
  +0.012 ns (cts-38) and +0.020 ns at 46% (cts-41). The routing stage repairs hold again, and
  sign-off's hold figure is the one in the table.
* The macro clock pins' figures rest on the SRAM's typical view and are estimates.

``make clock-check-fault`` still fails on the delayed macro clock pin, as it must (run on cts-38's
database).

Balance above the taps at 20%
-----------------------------

The integration build at 20% (``UTILIZATION=0.20``) routes main's tree of route-38 to 3.530 ns and
0.771 ns at ss on sign-off's parasitics, with sign-off's slack, clocks and electrical checks passing
(setup +0.374 ns, hold +0.072 ns). Runs cts-43 to cts-49 rebuilt the clock stage on that build's
placement, which the same netlist and flow reproduced exactly, and route-40 and route-41 took two of
them through routing, GDS, the same four sign-off groups and ``make clock-check``, four threads each.

We read the integration build's tree on sign-off's ss parasitics, cell by cell. The taps' loads lie
24 to 650 um away, with 67 to 1,123 um of wire, but most of the spread arises above them: their inputs
switch from 1.870 to 2.372 ns. Branches near the root (level-4 nodes around x 1,120 to 1,300 um,
y 1,080 um, with 200 to 360 um of wire) reach their taps 0.4 to 0.5 ns before the far ones, whose level-4 nodes drive
1,200 to 1,700 um of wire to taps up to 800 um away. The latest tap's input came 0.12 ns after its
level-4 node switched. The balance can only slow taps, so it had made 204 of the 256 taps clkinv_1,
and the three earliest were among them, with nothing left to give::

  node                        cell       input (ns)  delay (ns)  wire (um)  farthest load (um)
  clk_core_level4_cell_39     clkinv_16  1.684       0.182         334        262
  clk_core_level4_cell_4      clkinv_16  1.898       0.354       1,658        797
  clk_core_level5_cell_157    clkinv_1   1.870       0.461         143         50
  clk_core_level5_cell_16     clkinv_2   2.372       0.623         370        162

The trunk is also uneven. The port lies on the south edge 250 um east of the root, so the port's
buffer drives 250 um and the trunk's inverter the remaining 1,441 um and four roots (0.722 pF on its
global route), and the roots switch in 0.43 to 0.55 ns at ss.

The fix tried balances the nodes of the two levels above the taps before the taps, from the top, by the
same rule (no smaller than clkinv_2 there), in both of the clock stage's balances. Any node that ends
later than the latest register of the start then goes up one size at a time, because a later round can
reroute a node after its own check (cts-43 left one register 1.5 ns late without this step).

======= ======================================================== ============= ==============
run     change                                                   first balance after repair
======= ======================================================== ============= ==============
main    tree of route-38 (integration build)                     3.429-3.968   3.005-3.649
cts-43  taps and the level above balanced, three split rounds    3.637-4.382   3.260-5.161
cts-44  taps and two levels above, three split rounds            3.658-4.077   not finished
cts-45  cts-44 and late nodes sized back up                      3.613-4.022   3.272-3.701
cts-46  cts-45 with two split rounds, as on main                 3.554-3.966   3.229-3.678
cts-47  cts-46 and trunk cells at equal lengths along the trunk  3.272-3.933   3.056-3.643
cts-48  cts-46 and the latest taps made larger                   3.554-3.970   3.331-4.226
cts-49  cts-45 and trunk cells at equal lengths along the trunk  3.352-3.956   3.249-3.852
======= ======================================================== ============= ==============

Figures are the stage's registers at ss on its global routes (ns). cts-44 stopped when the disk filled.
In cts-47 the trunk's inverter stood 680 um from the port, and the latest register came 35 ps earlier
than in cts-46, but the balance left 0.59 ns between the registers. On cts-45's tree the same trunk
(cts-49) left taps at clkinv_16 that still ended 0.17 ns after the latest register of the start. In
cts-48 a larger tap loaded its parent more than it gained, and the latest register moved from 3.966 to
4.133 ns in the first round.
The routes of cts-47, cts-48 and cts-49 (route-42 to route-44) were stopped before their results.

On sign-off's parasitics (clock check at ss, sign-off's worst setup and hold):

================================ ============== ============== ==============
routed at 20%                    main's tree    route-40       route-41
================================ ============== ============== ==============
tree                             route-38's     cts-45         cts-46
insertion delay, ss              3.530 ns       3.555 ns       3.552 ns
skew, ss                         0.771 ns       0.626 ns       0.611 ns
skew, tt and ff                  0.43, 0.30     0.32, 0.22     0.30, 0.21
taps' outputs, ss                2.331-2.994    2.596-3.100    2.591-2.987
setup, hold (sign-off)           +0.374,        +0.489,        +0.548,
                                 +0.072 ns      +0.088 ns      +0.078 ns
sign-off clocks, electrical      pass           pass           pass
================================ ============== ============== ==============

The clock check on route-40::

  ss_100C_1v60     7303     16     2.929     3.555    0.626  u_core.u_engine.u_port_table.live_inc_port_qq[0]$_DFF_PP0_/CLK
  tt_025C_1v80     7303     16     1.675     1.997    0.323  u_core.g_pipe[0].u_stage1.out_key[14]$_DFF_P_/CLK
  ff_n40C_1v95     7303     16     1.112     1.336    0.223  u_core.g_bank[0].u_bank.g_word[1].web0_pin$_DFF_P_/CLK
  FAIL ss_100C_1v60 insertion delay 3.555 ns over 3.5 ns at u_core.u_engine.u_port_table.live_inc_port_qq[0]$_DFF_PP0_/CLK
  FAIL ss_100C_1v60 skew 0.626 ns over 0.6 ns, from u_core.g_bank[2].u_bank.port1_read_s3$_DFF_PP0_/CLK to u_core.u_engine.u_port_table.live_inc_port_qq[0]$_DFF_PP0_/CLK

Balancing above the taps took 0.145 ns off the skew, and fewer taps are clkinv_1 (96 against 204), but
the routed tree still misses both limits. The taps' outputs now span 0.50 ns instead of 0.66 ns, while
their inputs span 2.102 to 2.655 ns, about as wide as before: the early level-4 nodes balanced on
global routes (clkinv_4 and clkinv_8 now) were read later or earlier on the routed wires by up to 0.2
ns. The latest registers lie under taps near x 900 um, y 110 to 530 um, whose inputs switch at 2.62 ns.
The trunk and roots take 1.26 to 1.34 ns before the first split level, 0.1 ns more than at 10%.

None of these trees is committed. The flow on main is unchanged, and the figures above are from
scratch copies of the clock stage's scripts.

What is still open at 20%:

* No tree meets both limits at 20% on sign-off's parasitics. The best is route-41's 3.552 ns and
  0.611 ns, and main's tree gives 3.530 ns and 0.771 ns.
* The trunk's cells are placed by leg, not by length, so one inverter drives 1,441 um at 20%. Spacing
  them by length (cts-47, cts-49) was judged on global routes only, where it widened the spread.
* Nodes are balanced on global routes, and the routed wires move the level-4 nodes by up to 0.2 ns.
  The stage's own figure remains 0.1 to 0.3 ns short of sign-off's, as at 10%.
* None of the 20% builds ran a whole sign-off: DRC, LVS, antennas and the routing check were not run.
  ``make clock-check-fault`` was run on cts-45's database only, where it fails on the delayed macro
  clock pin as it must.
* 10% was not rebuilt with these changes.
