Clock tree 1
============

Run ``cts-1``: ``make cts`` and ``make clock-check`` at commit e00a852, on the ``place-8`` database.

Results
-------

Both trees are built of clkbuf_4, clkbuf_8 and clkbuf_16 for balance alone, with the clock gates as
cells of the tree. clk_core has 7,168 sinks, 20 of them macro clock pins, and clk_mgmt 462.

::

  corner          sinks macros  first_ns   last_ns  skew_ns  last sink
  ss_100C_1v60     7168     20     5.213     5.523    0.310  u_core.g_bank[1].u_bank.u_ram_hi.u_macro/clk0
  tt_025C_1v80     7168     20     2.911     3.194    0.283  u_core.g_bank[1].u_bank.u_ram_lo.u_macro/clk1
  ff_n40C_1v95     7168     20     1.972     2.216    0.244  u_core.g_bank[1].u_bank.u_ram_lo.u_macro/clk1
  FAIL ss_100C_1v60 insertion delay 5.523 ns over 3.5 ns at u_core.g_bank[1].u_bank.u_ram_hi.u_macro/clk0

After the tree, with estimated parasitics, setup on clk_core misses by 0.235 ns at one endpoint at ss,
and hold is met at both corners (+0.101 ns at ff). clk_mgmt meets both.

Cause
-----

The tree has 13 to 18 levels of 0.2 to 0.37 ns each at ss. Most registers sit behind clock gates
whose loads are spread over the die: one learn-queue entry's gate drives 119 flops between x 60 and
2,000 um, so every gate needs a die-wide subtree of its own. About twenty settings of the stock tree
builder (cluster size and diameter, buffer distance, slew aim, larger gates) gave 4.75 to 6.1 ns.

What stays open
---------------

Insertion delay at ss is 2.0 ns over the specification's 3.5 ns. A trunk along channel M2 with the
gates copied per region is the next step. All figures rest on placement estimates, and those of the
macro pins on the SRAM's typical view, so they are estimates.
