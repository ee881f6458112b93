Placement 7: the landing's netlist
==================================

Run ``place-7``: ``make place groute`` at commit 917d233, the floorplan of ``place-4`` with the command
fix of the update engine and the clock gates that open during reset. The same placement ran in the CI
check of that commit (``make ci``, 444 s in all, both steps passing).

================= ================ ================
figure            place-6          place-7
================= ================ ================
clk_core WNS      +1.193 ns        +0.471 ns
clk_mgmt WNS      +6.658 ns        +7.390 ns
utilization       45.7%            45.9%
route demand      89.1%            91.5%
edges short       209,749          235,391
================= ================ ================

::

  Total           743636        680136           91.46%            87 / 33 / 235391

The engine's changes took about 0.7 ns from the worst clk_core path and added demand in channel M2.
The overflow lies where it did in ``place-6``, in the gap between macro columns 0 and 1 over rows A
and B and along M2. No fix was tried in this run.
