Routes 3 and 4: crossing wires, scan ports, antennas and margins
=================================================================

Both runs build the routed layout at 10% with eight threads and judge it with
``signoff run --only antenna,electrical,slack,clocks`` in a folder of its own. They come after
signoff-2 and before the whole run signoff-3.

Route 3
-------

``route-3`` first rebuilt commit 2c045fc from synthesis. The one-line RTL change since signoff-2 moved
the placement enough that the routing stage no longer closed its global routes: 598 gcell edges were
still short after 23 rounds, 12,617 tracks over in the final report, and the detours cost setup::

  [INFO GRT-0096] Total  2908268  893645  30.73%  10 / 7 / 12617
  fail setup/func/ss_100C_1v60: -1.6264 ns ... 509 of 16264 endpoints miss
  fail recovery/func/ss_100C_1v60: -1.1589 ns ... 12 of 4270 endpoints miss

The congestion map put nearly all of the overflow in the first inner gap of row B (x 850 to 1,077 um),
vertical, on met2. 856 placed nets cross row B, where the floorplan's estimate, which counts macro pins
only, gave 216; and they take the gap nearest the engine in the west half of channel M2. The gap at
the core's west edge, 168 um wide, carried almost none.

The same sign-off run also found:

* 649 pins over the 1.5 ns slew limit at ss, worst 2.51 ns at a scan_en tree buffer. The flow's SDC
  holds scan_en by case analysis, so repair never saw the tree's slew, while sign-off checks it.
* scan_in[7] driving a flop's scan input with no buffer, since the port buffers are placed before the
  chains are stitched; its wire also broke the antenna limit (ratio 6,617 against 2,774).
* 23 nets over antenna limits that the router's own check passes. On one of them the router's check
  reads the met4 side-area ratio as 1,083 where OpenROAD's check_antennas reads 2,985.

The flow was changed as commit 4ca2006 then records, and route-3 went on with these steps, each
judged at global routing:

=================================================== =================== ==================== =========
row B gaps, west to east (um)                       tracks over at the  setup at ss (ns),    note
                                                    routing stage       router's extraction
=================================================== =================== ==================== =========
167.8, 221.8, 221.8, 160.0 (2c045fc, own tree)      15,044              -0.254
61.8, 327.8, 327.8, 54.0 (no share to edge gaps)    4,887               +0.104
weights 1/n to the n-th inner gap: 398.5, 257.1     4,945               \-
weights 1/n squared: 455.0, 200.6                   779                 +0.030
weights 1/n cubed: 492.7, 162.9                     720                 +0.027               kept
=================================================== =================== ==================== =========

With the gaps kept, the final routes have no gcell edge short of tracks; 720 tracks over nominal
capacity remain, which the router takes off the track grid on met3 and met4, and the
detailed router leaves no violation. A floorplan model that counted every net between a bank and the
rest of the core put 1,870 wires across row B, made the core 3,911 by 1,909 um and failed global
routing outright (28,651); it was not kept.

The last build of route-3 added a buffer at each scan input and freed scan_en for every repair after
placement. Sign-off then passed the electrical check (no slew left on the scan_en tree), but found
setup at ss 0.406 ns short on 20 endpoints, where the router's own extraction had read +0.044 ns, and
452 ps of clock slew at tt behind the clock gates (clock tree, cts_2.rst).

Route 4
-------

``route-4`` used the cts-20 tree and a setup margin of 0.3 ns in the routed repair. Sign-off passed
slack in all 45 items and the clock check, and found 10 nets over antenna limits and one pin 0.06%
over its capacitance limit (98.95 fF against 98.89)::

  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  OPEN  antenna      fail nets: 10 nets break an antenna rule

The slack and clock figures of route-4 do not stand: the tree's nets were named like their cells and
were timed without their wires (cts_2.rst). Its antenna and capacitance findings do not depend on them.

A larger margin in the router's antenna repair did not help: 70% left 7 nets with 559 diodes in the
layout, 90% left 10 with 4,686. Sign-off builds its database from the platform's technology and cell
LEFs, whose antenna tables differ from those of the kit's nominal LEF that the flow reads; OpenROAD's
check_antennas with the flow's LEFs found nothing on the same layout, and with sign-off's LEFs exactly
sign-off's 10 nets. The routing stage now checks the routed layout that way, puts one more diode beside
every gate pin over a limit, then a buffer beside any pin still over, and routes those nets again:

============================================= ================= ================= =================
step                                          round 0           round 1           round 2
============================================= ================= ================= =================
one diode, then a second one                  12 pins           5                 5
one diode, then a buffer at the cell's origin 12                5                 1 (a macro pin)
one diode, then a buffer at the pin           12                4                 0
============================================= ================= ================= =================

The one fault left by the second row was an SRAM address pin whose buffer had gone to the macro's
origin, 600 um from the pin. The repair also keeps a 5% margin on slew and capacitance limits now.

Route 5
-------

``route-5`` renamed the tree's nets and routed again with a setup margin of 0.5 ns; sign-off passed
parasitics, slack (+0.507 ns at ss, hold +0.115 ns), electrical and antenna, and failed the clock
check on the own tree (cts_2.rst). The same flow with the tree builder's tree and the gate copies of
signoff-2 passed all five of these checks: setup +0.477 ns and hold +0.108 ns, clock latency 5.43 ns,
skew 0.66 ns, 110 ps of clock slew at tt and 0.26 ns of port-register skew, with 597 tracks over at the
routing stage and none short. That flow went on to signoff-4.
