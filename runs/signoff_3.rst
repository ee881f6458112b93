Sign-off 3: make signoff at commit b0f9800
==========================================

Run ``signoff-3``: ``make signoff THREADS=8`` at commit b0f9800, the first whole run with the flow's own
clock trees, the gap shares of route-3 and the antenna rounds by OpenROAD's check. Its figures went
into runs/signoff.csv by ``--record`` and were taken out again, since the run is void as a measurement.

Verdict::

  SIGNOFF FAIL fdb (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings,
  power, ir, parasitics, slack; not applicable: frozen, rebuilt, levels, faults, record

Cause
-----

The clock tree script named every net it made like the cell that drives it (``clk_core_leaf_0`` for
both). A Verilog netlist may hold a wire and a cell of one name, but the readers that sign-off uses
may not::

  ERROR rtl   ... final.v:53045: ERROR: Cannot add cell `\clk_core_leaf_0' because a signal with the
              same name was already created at final.v:742.7-742.22!
  FAIL  parasitics  fail ss_100C_1v60: 990 of 50896 loaded nets have no or partial parasitics
  [WARNING STA-1652] ... ss_100C_1v60.spef line 468278, pin clk_mgmt_leaf_0:122 not found.

The netlist checks (rtl, structure, crossings, equiv, gatesim on the final netlist) and power and IR
stopped on the first error. The parasitics file writes a net's inner nodes as ``net:index``, which the
timer read as pins of the cell of that name, so the clock nets were timed without their wires: the
setup miss (-0.094 ns at ss on 2 endpoints) and the passing clock check (latency 2.04 ns, skew 0.16 ns)
do not stand. route-4's clock figures had the same fault (cts_2.rst).

What passed
-----------

Bench (15 of 15 items), coverage, mutants (26 of 30, 17 of 20), DRC (0 markers), LVS, routing,
antenna, electrical, placement, grid, macros, corners, constraints and exceptions. The project's own
checks after the command: scan shift passed on all 8 chains, four-state passed on the RTL and the
tree's netlist, and the floorplan check failed on utilization alone (10.0% against 46%).

What was not run
----------------

The clock check did not run. The working copy's routing script had been edited (a comment) during the
run, so the check's make target built the route again, and the run was stopped there. Whole runs now
go in a fresh clone with a build folder of their own, so that nothing edited meanwhile reaches them.

Fix
---

The nets were renamed with a ``_net`` suffix (route-5), and the tree was then dropped for the tree
builder's, which passes the clock check (cts_2.rst).
