Macro view 1: the sign-off command judges the SRAM input pins' limit
====================================================================

Until commit be8b3ff the SRAM input pins' 0.5 ns (the SDC's ``sram_input_max_transition``) stood in
signoff/pending as a ``tool:`` row: the sign-off command held the listed address and mask pins to the
SDC's design limit of 1.5 ns and gave the others no limit of their own, and the project's macro pin
check stood in for it. This record gives the runs that tried the row again, and what they showed. The
release run with the changed configurations is in signoff_14.rst.

A limit on the pins in the SDC
------------------------------

The sign-off command's timer is OpenSTA 3.1.0 (``sta``). A two-line design of one ``buf_1`` with
``set_max_transition 0.5 [get_pins u1/A]`` still ends in "Error 100: ... unsupported object type Pin",
as before. No SDC line can put the limit on the pins.

The macro's timing view in the configuration
--------------------------------------------

The configurations' ``[[macro]]`` table takes a ``lib``, the macro's Liberty, and the electrical check
holds each pin to the limit of the view that it reads. The flow already writes a view of the SRAM with
the limit on the pins (``build/flow/macro/sram_pins.lib``, from the kit's view by
``scripts/sram_view.awk``), which the macro pin stage and every stage after it read. Its arcs and
tables are the kit's; it lacks the kit's 0.04 ns on address and mask pins and gives 0.5 ns to every
address, data, chip-select, write-enable and mask pin.

The layouts came from this machine's build of commit a9c3ea6, ``make gds UTILIZATION=0.20 THREADS=8``
and then ``make pins-gds relocation-frozen UTILIZATION=0.20 THREADS=8``, in a build folder linked out of
the clone; the macro pin stage reported 321 pins over its 0.375 ns aim before and none over 0.5 ns
after, and fdb_fix 254 cells resized in total, as in signoff-13. Runs macro-view-1 and macro-view-2
read copies of ``signoff/fdb_fix.toml`` and ``signoff/fdb.toml`` in the build folder with ``lib`` added
to the macro and the ``[[timing.macro_pin]]`` entries taken out, each with ``signoff run ... --only
electrical`` and its own ``--out``.

========== ======== ============================================================================
run        level    electrical check
========== ======== ============================================================================
macro-     fdb_fix  PASS, 19 of 19 items, 108 s. Worst slew at ss in both modes
view-1              ``u_core.g_bank[0].u_bank.u_ram_hi.u_macro/addr1[3]`` 0.3967 ns (at most 0.5),
                    at tt ``din0[20]`` of the same macro 0.2447 ns, at ff ``din0[11]`` of bank 0's
                    low macro 0.1751 ns
macro-     fdb      FAIL, 13 of 19 items: slew in each mode, 280 pins over at ss (worst
view-2              ``u_core.g_bank[1].u_bank.u_ram_lo.u_macro/din0[0]`` 1.399 ns), 65 at tt (the
                    same pin, 0.7919 ns), 4 at ff (``u_core.g_bank[2].u_bank.u_ram_hi.u_macro/addr1[5]``
                    0.5515 ns); capacitance and fanout pass
macro-     fdb      the committed ``signoff/fdb.toml`` of be8b3ff with the pending row
view-3              ``fdb:electrical:slew/*``: the same six items fail, and the check reads OPEN
========== ======== ============================================================================

The figures are those of the project's macro pin check on signoff-13's parasitics (0.396, 0.245 and
0.175 ns on fdb_fix; 280, 65 and 4 pins over on fdb, worst 1.399 ns), so the sign-off command now makes
that check itself. Commit be8b3ff names the view in all three configurations, takes the
``[[timing.macro_pin]]`` entries out, removes the ``tool:`` row and the project's stand-in check with
its fault and pending row, and lists the frozen base's miss as ``fdb:electrical:slew/*``.
