Equivalence 1: compare points of the RTL check that rest on random cycles
=========================================================================

Sign-off's rtl check passed the final netlist of release 1.0 (run signoff-7), but not by proof alone.
It proved 23,774 of its 23,780 compare points and left six undecided, which then rest on 64 random
runs of 20,000 cycles::

  PASS  rtl          7 of 7 items passed
        note: not a full proof: 6 of 23780 compare points rest on 20000 random cycles (...)

  undecided registers u_core.g_bank[2].u_bank.g_word[0].addr0_pin[2]
  undecided registers u_core.g_pipe[1].u_stage1.out_row[12]
  undecided registers u_core.u_engine.single_entry[31]
  undecided registers u_core.u_engine.single_entry[63]
  undecided registers u_core.u_engine.u_sequencer.victim_rows[20]
  undecided registers u_core.u_engine.u_sequencer.victim_rows[21]

Run signoff-4 had five such points. The equiv check, final netlist against synthesized netlist, proves
every point of both builds.

Every one of these registers loads a parity. ``out_row[12]`` is row bit 3 of bank 1, the parity of 25
key bits masked by the bank's hash matrix and one more key bit. ``addr0_pin[2]`` selects between such a
row of pipe 1 and the engine's rows. ``victim_rows`` are the victim's rows, its row in its own bank
XOR two hashes of its tag. ``single_entry[31]`` and ``[63]`` are the parity bits of the entry that the
engine writes: over the 31 low tag bits, and over the 20 high tag bits, the port and the flags, of a
key chosen among the relocation contexts and the learn queue.

Cause
-----

The check builds one AIG of the RTL and the netlist and proves each point with ABC's ``&fraig`` and then
``&sat``, both at a limit of 3,000 conflicts (the command line in the check's log folder). SAT sweeping
proves a wide parity quickly where the two XOR trees share inner nodes, and needs many conflicts where
they do not. The RTL's tree pairs the key bits by position. Synthesis builds the rows of a pipe as one
network that shares pairs of key bits across rows and banks, and each entry parity as a tree of its own
order over the selected key bits. For bank 1, row 3, the synthesized netlist pairs key bits (43, 44),
(9, 10), (12, 13), (27, 28) and (57, 58) as the RTL does, but puts key bit 3 beside key bit 22 at the
bottom of the tree, where the RTL adds it last. None of the points is a real difference: the random runs
find none, and the equivalence job proves the behaviour that they feed (run equiv-4). Their proofs lie
near the limit, so a few of the hundreds of parity points land on the far side of it, and a new seed or
the layout's buffers move which ones.

The layout is not the cause. In the final netlist ``out_row[12]`` has the synthesized XOR tree, pair
for pair, and the layout adds nothing to these cones but buffers, other sizes and the scan flops'
multiplexers, which scan_en holds. The rtl check on the synthesized netlist of the same build already
leaves four points undecided, three of them the same, so the layout only moves which of the points near
the limit are decided. The configuration key ``patience`` leaves the limit at 3,000 (run equiv-3).

============ ================================== ===============================================
run          netlist of the rtl check           points on random cycles
============ ================================== ===============================================
equiv-1      synthesized, release 1.0           4: ``collide_s2`` and ``addr0_pin[2]`` of bank 2,
                                                ``single_entry[31]`` and ``[63]``
equiv-2      final, release 1.0                 6: the six of signoff-7
equiv-3      final, with ``patience = 8``       6: the same, at a limit of 3,000
============ ================================== ===============================================

What was tried
--------------

We tried five synthesis settings that change how the parities are built, and one that holds the hash
and parity outputs as nets. Each was synthesized from the release RTL with the release script and
the one change, and the rtl check ran on the synthesized netlist. Cells are standard cells, and
cells, area and slack are synthesis's own figures, the slack an estimate at the 12.8 ns clock.

============ ================================================= ======== ========== ======= =========
run          synthesis setting                                 cells    cell area  slack   undecided
                                                                        (um2)      (ns)
============ ================================================= ======== ========== ======= =========
release 1.0  as released                                       36,277   365,158    +0.07   4
synth-2      leave out the rewrites that are hard to prove     36,599   367,858    +0.02   4
synth-3      hash and entry modules keep their borders         38,386   379,723    +0.01   270
synth-4      no rebuilding of late chains as trees             36,277   365,158    +0.07   4
synth-5      low effort                                        36,517   368,403    +0.09   12
synth-6      another seed                                      37,707   371,251    +0.04   8
equiv-6      hash rows, engine hashes and entry parities held  38,024   373,503    +0.05   4
             as nets
============ ================================================= ======== ========== ======= =========

Synth-2 decided both entry parity bits and bank 2's ``addr0_pin[2]``, but three other hash points took
their place (``addr0_pin[3]`` of bank 1, ``addr0_pin[6]`` of bank 2, ``out_row[12]`` of pipe 1), and
bank 2's ``collide_s2`` stayed. Synth-4 gave the same netlist as the release. Keeping the modules whole
(synth-3) built each bank's rows alone, in trees that share even fewer nodes with the RTL's, and left
270 hash points undecided. Holding the outputs (equiv-6) kept the compares and selections out of the
parities but not the parities apart from each other, for 1,747 more cells. The count and the set of
points move with the seed alone (synth-6). No setting gives the RTL's XOR trees, and none was kept:
``tools/synth.tcl`` is unchanged.

Proof by another route
----------------------

The project's equivalence job (the one that ``make equivalence`` runs) was given the synthesized
netlist of release 1.0 in place of the placed one (run equiv-4). It proves the outputs and the 472
macro input pins equal to the RTL from reset, with scan_en and test_mode held at 0, in 17 s on one
thread: 899 compare points, 0 differences. With the equiv check's full proof of the final netlist
against the synthesized one, what the six registers feed is proved on that chain, from reset, at the
outputs and macro pins.

The same job on the final netlist itself (run equiv-5) gave no answer. It stopped at its 1,200 s
budget after finding no relation between the registers of the two designs. It left 2,427 registers
of the final netlist without a partner, among them the clock tree's copies of the clock gates
(``u_cell_copy1`` and so on), which the RTL does not have.

What failed or went unchecked
-----------------------------

* Sign-off's rtl check still leaves six points of the final netlist to random cycles. The check passes,
  but it is not a full proof, and the README must say so.
* The equivalence job proves behaviour from reset at the outputs and macro pins, with registers
  matched by their function. It does not prove each register's next state over all states, as the rtl
  check does.
* The equivalence job on the final netlist (equiv-5) ended without an answer, which counts as a
  failure. The flow's own equivalence step runs on the placed netlist, before the clock tree, and is
  not affected.
* The synthesis variants were not laid out. Their slack is synthesis's estimate.
