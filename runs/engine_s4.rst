Relocation contexts and placement 15
====================================

Runs at commit 87fedb6: ``signoff run --only bench`` (own ``--out``), ``make synth place groute cts
clock-check``. The update engine overlaps up to four relocations, each in a context of its own, with
snooping in place of the old rule that no other write starts while a relocation runs (design review
row S4).

Bench
-----

======================================== ============ ============
figure                                   90d3bfe      87fedb6
======================================== ============ ============
learn_interval_full_cycles (82 to 88%)   8.46         3.21
learn_interval_cycles                    2.94         2.28
lookups_per_cycle                        2.00         2.00
latency_cycles                           7            7
runs passing                             10 of 11     11 of 11
======================================== ============ ============

At high fill 156 addresses were learned in 500 cycles with 57 relocation fails.

Layout
------

================================ =============== ===============
figure                           d3ac478         87fedb6
================================ =============== ===============
cells at synthesis               33,666          39,793
standard-cell area, scan flops   389,811 um2     455,105 um2
core                             2,236 x 1,923   2,251 x 1,983
placed WNS clk_core / clk_mgmt   -0.43 / +6.27   +0.21 / +4.52 ns
setup after the tree, ss         -0.87 ns        +0.03 ns
hold after the tree, ff          +0.10 ns        +0.10 ns
edges short at global routing    237,117         286,996
clk_core insertion at ss, skew   6.14, 0.89      5.83, 0.60 ns
================================ =============== ===============

The contexts add about 4,800 cells in the engine and 1,350 in the banks and pipes, whose shared read
data and keys now carry more loads. The outline grows with them at 46%, but the overflow grows too.
Three contexts in place of four were not measured.
