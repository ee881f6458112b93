Clock tree 5: clk_core's pin at the notch and a skew stage after routing
=========================================================================

The routed 20% build of release 1.1 (signoff-8) missed both clock limits at ss on sign-off's
parasitics, with 3.530 ns of insertion delay and 0.771 ns of skew. The plan's clock budget (Clocking,
Clock budget) sets the targets used here: 0.40 ns from the pin to the roots, and a window of 0.44 ns
on the post-route stage's own extraction. Each routed build below ran ``make gds UTILIZATION=0.20``
at eight threads, then ``signoff run signoff/fdb.toml --only parasitics,clocks,slack,electrical`` into
a folder of its own and ``make clock-check`` on the final database with those parasitics.

Cause
-----

Of the 3.530 ns, 0.784 ns passed before the roots. The pin sat east of the south edge's midpoint, so a
clkbuf_16 drove 300 um along the edge and a clkinv_16 drove the remaining 1,410 um and the four roots
(0.68 pF on its global route). The registers' centre lies at x 980 um, y 1,121 um, near the L's inner
corner, about 760 um from the notch's west edge.

The skew came from both the tree and the wires. The taps' inputs spread over 0.40 ns, the taps and leaves
added to that, and every balance of the clock stage had been read on global routes that the routed
wires move by up to 0.2 to 0.3 ns a tap (Clock tree 4).

Fix
---

* clk_core and rst_core_n now enter the notch's west edge about 15 um above its inner corner
  (``flow/floorplan.tcl``, ``clock_pin_offset``). The trunk becomes one clkinv_16 at the pin, 774 um
  long, and the polarity stays at six inverters.
* A new stage after routing (``flow/skew.tcl``, ``make skew``) reads every register at ss on its own
  extraction, with sign-off's rules file, and delays early taps, or early gate copies and leaf
  buffers, with a delay cell at their input. Delay cells step to a longer or shorter master between
  rounds, and the taps and leaf buffers of the latest registers grow one size. Each round legalizes the
  changed cells with all others locked, routes their nets again and extracts again. The routed repair
  and the antenna check then run once more. The final database and the ECO are built on its output.

Runs
----

======== ========== ==================================================== ==============================
run      commit     change                                               result
======== ========== ==================================================== ==============================
route-45 (scratch)  pin at the notch and pipe 0's result pins spread     the routing stage's global
                    over channel M2's part of the east edge              route stopped with 1,040 gcell
                                                                         edges short (26,696 tracks
                                                                         over)
route-46 effa0cc    pin at the notch only                                routes clean; 2.886 ns,
                                                                         0.695 ns
skew-1   (scratch)  skew stage on signoff-8's routed database, window    0.728 to 0.466 ns on the
                    0.47 ns                                              stage's extraction
skew-2   ab49cbf    the same with a window of 0.44 ns                    0.728 to 0.438 ns in three
                                                                         rounds
route-47 87dfa99    route-46 and the skew stage                          2.885 ns, 0.425 ns
route-48 d1f28a4    route-47 with pipe 0's result pins spread evenly     routes clean, but sign-off's
                    over channel M2's part of the east edge, 6.12 um     setup fails by 0.269 ns and
                    apart                                                scan_in[1] has no port buffer
======== ========== ==================================================== ==============================

In route-45 the congestion lay at the notch's inner corner (x 1,642 to 1,718 um, y 1,159 to 1,194 um),
at the top of row A (x 766 to 932 um, y 490 um) and at row B's east end (x 1,808 um, y 1,042 um). The
same pin move without the result pins (route-46) routed clean. Spreading the result pins evenly over
the whole part of the east edge that channel M2 reaches (route-48) routed clean too (19,507 tracks over
at the first global route, 19,318 after repair, none short, and the skew stage brought the window to
0.424 ns with 44 delay cells), but the placement that followed left sign-off's setup at -0.269 ns at ss
on 60 endpoints, from the history slots to the engine's single write, and sign-off's electrical check
found scan_in[1] driving its first flop with no buffer. Pipe 0's result pins were therefore left where
they were. In skew-1 the stage skipped, in its second round, every unit it had changed in the
first, so it stopped at 0.466 ns with early units left; skew-2 and later runs reset that list each round.

The stage's rounds in route-47 (``skew_rounds.txt``)::

  round  first_ns   last_ns window_ns inserted stepped  larger unfixed
  0         2.145     2.893     0.747      23       0       2       0
  1         2.312     2.873     0.561       0       1       4       0
  2         2.458     2.873     0.415

It added 23 delay cells in front of taps (12 clkbuf_16, 4 clkbuf_8, 5 clkbuf_4, one clkbuf_2, and one
clkbuf_1 that became clkdlybuf4s15_1 in the second round) and made six clkinv_1 taps clkinv_2. No tap
needed delay at its leaves. Its detailed routes ended with 0 violations and its antenna check with 0
faults. The same commit with the extraction moved into the tool hook (b96478f) rebuilt the stage's
database unchanged.

On sign-off's parasitics at ss (``make clock-check``; sign-off's own figures below it):

==================================== ================ ================ ================
routed at 20%                        signoff-8        route-46         route-47
==================================== ================ ================ ================
insertion delay, ss                  3.530 ns         2.886 ns         2.885 ns
skew, ss                             0.771 ns         0.695 ns         0.425 ns
skew, tt and ff                      0.43, 0.30       0.40, 0.27       0.26, 0.20
pin to roots                         0.784 ns         0.515 ns         0.515 ns
setup, hold (sign-off, worst)        +0.374, +0.072   +0.444, +0.085   +0.454, +0.051
sign-off clocks, slack, electrical   pass             pass             pass
sign-off clock slew at tt            125 ps           124 ps           124 ps
port registers from the mean, func   0.27 ns          0.18 ns          0.16 ns
first global route, tracks over      15,473           16,578           16,578
after repair                         18,667           20,506           20,506
==================================== ================ ================ ================

Setup and hold are in ns.

No gcell edge ended short of its real capacity in route-46 or route-47, and the router left no
violation. The clock check on route-47::

  ss_100C_1v60     7303     16     2.460     2.885    0.425  u_core.g_bank[1].u_bank.g_word[0].read0_data[15]$_DFF_P_/CLK
  tt_025C_1v80     7303     16     1.380     1.645    0.264  u_core.g_pipe[1].u_result.res_data[12]$_DFF_P_/CLK
  ff_n40C_1v95     7303     16     0.915     1.110    0.195  u_core.g_pipe[1].u_result.res_data[12]$_DFF_P_/CLK
  PASS insertion delay within 3.5 ns and skew within 0.6 ns at every corner

``make clock-check-fault`` still fails on the delayed macro clock pin, as it must (route-47's clock
stage database).

Extraction
----------

On signoff-8's routed database the stage's extraction read the latest register at 3.408 ns and the
earliest at 2.680 ns, where sign-off's parasitics, read into the same session, gave 3.530 ns and
2.760 ns: a window 0.043 ns narrower than sign-off's. On route-47 the stage's last reading (2.458 to
2.873 ns) was 0.010 ns narrower than sign-off's (2.460 to 2.885 ns). The budget keeps 0.05 ns for that
difference.

What failed or is unchecked
---------------------------

* route-45 failed in global routing and route-48 in sign-off's setup, so pipe 0's result pins stay
  packed at the notch's corner.
* In route-48 the placement stage's timing repair had replaced the buffer at scan_in[1] and no later
  buffer took its place. In the release build, scan_in[0] and scan_in[7] also lost their stitching
  buffers in placement and pass sign-off's port buffer check only because the clock stage's hold
  repair put a buffer at each pin. The stitching buffers are not held against repair.
* The routed builds ran only sign-off's parasitics, clocks, slack and electrical groups, not DRC, LVS,
  antennas or the routing check; the release build runs them all.
* The hold slack of route-47 fell to +0.051 ns at ff, since the later arrivals of the delayed taps
  shorten hold on paths into their registers, and the stage's repair keeps the routing stage's hold
  margin of 0.05 ns.
* The delay cells' shifts in ``clock_skew_delays`` are a first guess, which the rounds correct; a unit
  whose own spread is wider than the window would be left unfixed, and none was.
* The macro clock pins' figures rest on the SRAM's typical view and are estimates.
