Macro pin limit 1: the SRAM input pins at 0.5 ns
=================================================

The SDC now holds the SRAM's address, data, chip-select, write-enable and mask pins to 0.5 ns of
transition (plan, Macro pin limit; design review row C1). This record gives what the routed layouts had
at those pins, the trials of the stage that repairs them, and what each trial taught. The sign-off
run of the release is in signoff_13.rst.

The layouts came from the project's flow and both fix stages at commit 8120a7b in a build linked out of
the clone, ``make relocation UTILIZATION=0.20 THREADS=8`` after ``signoff run signoff/fdb.toml --only
parasitics``, which extracted the frozen base for the aging stage. Its placement reports the same
setup figures as the flow of signoff-12 (clk_core +1.149 ns, clk_mgmt +5.101 ns at placement). Runs
pins-2 to pins-4 ran drafts of ``eco/macro_pins.tcl`` that were not committed; pins-5 and pins-6 ran
the script of commit 2f102f9. Each trial's parasitics for the check came from ``signoff run --only
parasitics`` on a copy of ``signoff/fdb.toml`` that named the trial's DEF.

Run pins-1: the frozen base
---------------------------

``make macro-pin-slew`` on the frozen base's routed database with sign-off's parasitics::

  corner           pins worst_ns   over  worst pin
  ss_100C_1v60      456    1.399    280  u_core.g_bank[1].u_bank.u_ram_lo.u_macro/din0[0]
  tt_025C_1v80      456    0.792     65  u_core.g_bank[1].u_bank.u_ram_lo.u_macro/din0[0]
  ff_n40C_1v95      456    0.551      4  u_core.g_bank[2].u_bank.u_ram_hi.u_macro/addr1[5]

Of the 280 nets over the limit at ss, 69 are driven by scan flops and 211 by buffers and inverters;
215 drivers lie 100 um or more from their pin (Manhattan distance), and 18 lie 600 um or more. The constraints' old words, that each pin is driven
by a register beside it, did not hold. On the same database with one address pin's net loaded by 2 pF,
``make macro-pin-slew-fault``'s load, the check fails on that pin at all three corners (6.729 ns at ss,
checked on run pins-5's database).

Trials of the stage
-------------------

============ ==================== ============================================= ============= ===========
run          start                stage                                         added         worst at ss
============ ==================== ============================================= ============= ===========
pins-2       frozen base          the router's repair alone, every other net    328 cells,    0.493 ns
                                  held, at the limit                            1,955.6 um2   (own)
pins-3       frozen base          drivers sized up first, then the repair       90 cells,     0.569 ns
                                                                                499.2 um2     (sign-off)
pins-4       frozen base          the same, aiming 25% under the limit          99 cells      0.501 ns
                                                                                              (sign-off)
pins-5       frozen base          the same, with a buffer at the pins of each   77 cells,     0.415 ns
                                  long wire before the repair                   374.1 um2     (sign-off)
pins-6       relocation stage     as pins-5                                     72 cells,     0.375 ns
                                                                                355.3 um2     (own)
============ ==================== ============================================= ============= ===========

* pins-2: the repair inserted 317 buffers in 297 nets and resized 160 drivers. Its 1,955.6 um2 (0.345%
  of the base's cell area) on top of the fix's 1.731% would break the 2% limit, so the stage must add
  few cells.
* pins-3: a stronger driver of the same function adds no cell. Sizes alone, tried on sign-off's
  parasitics of the frozen base, brought 260 of the 280 nets within 0.45 ns. In the stage, aiming 10%
  under the limit, 232 drivers grew, and the repair put 77 buffers on 62 nets. The layout tool's
  extraction then read every pin within 0.492 ns, but sign-off's read 5 pins over, worst 0.569 ns. Over all 456 pins sign-off's extraction read from 17%
  less to 19% more than the layout tool's, median 2% less.
* pins-4: at an aim of 0.375 ns, 264 drivers grew and the repair put 91 buffers on 70 nets, but it left
  20 pins over the aim on its own extraction, and one of them, ``u_core.g_bank[1].u_bank.u_ram_hi.u_macro/addr1[6]``
  (0.425 ns on the layout tool's extraction), read 0.501 ns on sign-off's. Its net runs 357 um from a
  ``buf_4`` to the pin, so the wire makes the transition.
* pins-5: each macro's pins still over the aim after the resize get a ``buf_2`` at the macro's nearest
  edge, 72 buffers, and no pin was left for the repair. On sign-off's parasitics every pin is within
  0.415 ns at ss (0.249 ns at tt, 0.193 ns at ff). Against the frozen base: 264 cells resized, 77 added,
  374.1 um2 (0.066%), none moved; setup +0.512 ns and hold +0.061 ns on the layout tool's extraction.
* pins-6, the stage as committed, on the relocation stage: 321 pins over the aim, 267 drivers sized up,
  64 buffers at the pins, 72 cells added (355.3 um2, 0.062%), 267 resized, none moved, every pin within
  0.375 ns on the layout tool's extraction, setup +0.233 ns and hold +0.062 ns on it (the relocation
  stage's own figures were +0.234 ns and +0.061 ns). The revision in total against the frozen base:
  1,663 cells added, 10,247.3 um2, 1.808% of the base's cell area (limit 2%), 254 base cells resized
  (0.484%, limit 3%), 124 removed, none moved, no pin moved.

What was not taken
------------------

* Building the base again with the view that carries the pins' limit. Its placement already differs
  from the frozen base's (the placement's repair found 2,073 slew violations where the frozen flow finds
  1,916), so both fixes would have had to be laid out again on a new base. The base stays frozen and
  the stage repairs the routed databases.
* Sizing up every driver to the largest size: 20 nets stay over 0.45 ns even with a drive of 16, since
  their wires make the transition, and the largest sizes load the nets before them more.
