Sign-off 4: make signoff at commit 9866040
==========================================

Run ``signoff-4``: ``make signoff THREADS=8`` at commit 9866040, in a fresh clone whose build folder
started empty, so that nothing edited in the working copy meanwhile could reach it. It rebuilt
synthesis and the layout to GDS at ``UTILIZATION=0.10`` with the tree builder's clock tree, ran
``signoff run signoff/fdb.toml -j 8 --record`` and then the project's own checks. It took 54 minutes.
The figures went into runs/signoff.csv.

Verdict
-------

The command passed every check it makes::

  SIGNOFF PASS fdb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks that ``make signoff`` runs after it did not all pass, so the block is not
signed off::

  PASS scan shift passed on all 8 chains          (1,057 bits a chain of 1,041 flops, 0 mismatches)
  PASS four-state rtl, four-state netlist         (2,526 checks, 0 unknown)
  FAIL utilization at the floorplan 10.0% (target 46%)
  FAIL ss_100C_1v60 insertion delay 6.074 ns over 3.5 ns
  FAIL ss_100C_1v60 skew 0.690 ns over 0.6 ns
  make signoff: failed: check-floorplan clock-check

Report lines
------------

::

  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  PASS  antenna      1 of 1 items passed
  PASS  electrical   19 of 19 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  drc          3 of 3 items passed      (SRAMs black boxes, density not checked)
  PASS  lvs          10 of 10 items passed    (SRAMs black boxes)
  PASS  routing      5 of 5 items passed      (0 router violations)
  PASS  rtl          7 of 7 items passed      (5 of 23,780 compare points on 20,000 random cycles)
  PASS  mutants      2 of 2 items passed      (26 of 30, 17 of 20 in control logic)
  PASS  coverage     3 of 3 items passed      (lines 98.68%, branches 96.11%)

Own clock check on sign-off's extracted parasitics::

  corner          sinks macros  first_ns   last_ns  skew_ns
  ss_100C_1v60     7303     16     5.384     6.074    0.690
  tt_025C_1v80     7303     16     3.010     3.400    0.390
  ff_n40C_1v95     7303     16     1.996     2.240    0.244

Figures
-------

=========================================== ============================== ==============================
figure                                      signoff-2 (047dcfb)            signoff-4 (9866040)
=========================================== ============================== ==============================
setup WNS, func, ss / tt / ff               +0.430 / +2.569 / +3.255 ns    +0.477 / +2.385 / +3.099 ns
setup WNS, shift, ss                        +9.070 ns                      +8.991 ns
hold WNS, func, ff / tt / ss                +0.098 ns at ff                +0.108 / +0.175 / +0.336 ns
hold WNS, shift, ff                         +0.098 ns                      +0.108 ns
TNS, every mode and corner                  0                              0
clock latency, skew (sign-off's figures)    5.00 ns, 0.47 ns               5.43 ns, 0.66 ns
clock slew at tt, port-register skew        101 ps, 0.18 ns                110 ps, 0.26 ns
clk_core insertion, skew at ss (own check)  5.48 ns, 0.49 ns               6.07 ns, 0.69 ns
antenna nets, slew pins over                29, 623                        0, 0
global routing at the routing stage         no edge short                  597 tracks over, no edge short
power on the workload                       121.2 mW (macros 74.9)         119.6 mW (macros 74.9, clock 15.9)
static IR drop, each rail                   0.093% (1.68 mV)               0.093% (1.68 mV)
cells at synthesis, placed                  36,325, 49,924                 36,277, 51,771
standard-cell area, placed                  537,897 um2                    554,103 um2
wire length, vias                           5,994,318 um, 518,497          6,069,870 um, 552,605
die, core                                   2,826 by 2,652 um              2,826.24 by 2,652.00 um
=========================================== ============================== ==============================

Power and IR drop rest on the SRAM's typical view and on 5 mW a macro, and timing through the macros
on its typical view with the 2.1 derate, so those figures are estimates.

What changed since signoff-2
----------------------------

Scan inputs have buffers at their pins, scan_en is free of case analysis in the repairs, the crossing
wires of row B get the inner gaps by their nearness to the engine, the routing stage checks antennas
with OpenROAD's check and sign-off's LEFs and repairs what that finds, and the routed repair keeps
0.5 ns of setup and 5% on slew and capacitance limits in hand (route_3.rst). The clock tree is the
tree builder's, as in signoff-2; the own tree of cts_2.rst was not kept.

What stays open
---------------

* The 46% outline (design review row I6): the routed build is at 10%.
* clk_core insertion delay 6.07 ns at ss, and 0.69 ns of skew by the project's check at ss (sign-off's
  own clock check passes; design review row I7). The skew is 0.2 ns over that of signoff-2, with the
  same tree builder on a placement moved by the new gap shares.
* At the routing stage 597 tracks over nominal capacity on 573 gcell edges remain, none short, which
  the router takes off the track grid on met3 and met4; the detailed router leaves no violation.
* DRC did not check density, and DRC and LVS treat the SRAMs as black boxes.
