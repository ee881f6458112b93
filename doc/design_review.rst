Mweru-FDB design review
=======================

The plan was read against the requirements from three sides before any design work: ordinary operation,
limits and mode changes, and budgets. Each row below is a fault that could be shown with a concrete case,
the fix now in the plan and the specification, and what covers it. A second reading of the plan added
rows S1 to S4, and the implementation rows I1 to I9. The plan of the narrowed bank interface was read
the same way before its RTL was written, which added rows N1 to N12, and its first bench runs added N13.
That change was not taken (plan, Wire budget), so the fixes of rows N1 to N13 stand in its own plan
(commit 886d262) and not in the release's. Rows N2 to N5 and N12 name faults of text that the release's
plan shares, and N13 is a fault of the release's engine as well. The aging fix of release 1.3 closes
N13 in the delivered revisions. Its plan was read the same way, which added rows E1 to E5, and the fix
itself with the interface note was read by one more reader, who worked the relocation cases, the clear,
each reset and an ``age_tick`` change through it, which added rows A1 to A5. Row T1 is a fault of the
released engine that a test for a mutant survivor found, and row T2 a fault of the bench. The plan of its fix, the relocation stage of
release 1.4, was read before the work and added rows G1 to G5, and the fix with its note was read by
one more reader, who worked every ending of a context in and after its grant cycle, two endings at
once, restarts, the clear and each reset through it, which added rows L1 to L6. Row B1 is a fault of
the build that the landing check of release 1.4 found, and rows C1 to C3 are faults of the sign-off's
inputs found after release 1.4.
Where a row's coverage is a bench check, the bench run that holds it is named.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A core reset is released under pipe-1 traffic. Lookups win port 0, so a clear that takes free slots
       gets about 278 of its 512 rows at line rate and none at full rate. Stale rows stay valid and later
       hit with old ports.
     - serious
     - The clear owns port 0 for exactly 512 cycles, pipe 1 does not read then, and every result in the
       window is the clear's.
     - bench run ``test=resets``: core reset at full pipe-1 rate, then every key from before the reset misses
   * - R2
     - Learn A is enqueued with row 40 free, but learn B wrote row 40 between A's read and A's enqueue. A
       overwrites B.
     - serious
     - Free vector taken after the S4 bypass and corrected at enqueue from the history of rows written
       since the read.
     - Murphi model; bench run ``test=directed``
   * - R3
     - A static add of K while a learn of K is queued. The add writes bank 0, the learn then writes K into
       bank 1, and K is valid twice.
     - serious
     - Every write's key is compared with the queued learns, and a match cancels the learn.
     - Murphi model; bench run ``test=directed``
   * - R4
     - A refresh of R is queued, a relocation moves R and writes N into R's old row, and the refresh writes
       R back over N. The same follows a delete or an age-out.
     - serious
     - Queued refreshes and moves hold their bank and row, and any write to that row drops them.
     - Murphi model; bench run ``test=directed``
   * - R5
     - Trap events fill the response FIFO while cfg_tx_ready is low. A read response finds no room and the
       host or the engine waits forever.
     - serious
     - Whole messages only. A trap is admitted only while room for one largest response remains, and the
       engine never waits on cfg_tx.
     - bench run ``test=directed``: trap storm with cfg_tx_ready low, then a read completes
   * - R6
     - The macro supply rings are fenced on met1 to met4 by the macros' own obstructions. A grid on met1
       and met4 leaves all macro supply pins open.
     - serious
     - The block carries the top's met5 straps as a push-down, stated in the integration notes. No signal
       uses met5.
     - power grid stage and its check in CI; sign-off grid and ir
   * - R7
     - SRAM address and mask pins have a 0.04 ns transition limit that no kit cell meets, and port 1's
       address pins lie on three edges of the macro.
     - serious
     - A driver placed at every SRAM input pin, the address and mask pins listed as macro pins in the
       sign-off configuration, and pipe 0's row registers split between both channels of a macro.
     - sign-off timing electrical; floorplan check
   * - R8
     - The S1 compares need the queue's eight keys beside both pipes' S1, which crossing row B's gaps
       cannot carry.
     - moderate
     - Both pipes' S1 compares sit beside the queue in channel M2. Each pipe sends its key and gets one
       match bit back.
     - placed timing of S1 and global-route overflow (runs/)
   * - R9
     - Three or five banks do not fit the three-row arrangement at 46%.
     - moderate
     - A floorplan is derived for the count that trial synthesis selects, before the outline is frozen.
     - trial placement at the selected count (runs/)
   * - R10
     - A core reset cuts a trap event in mid-transfer on cfg_tx, and a management reset lets stray
       responses arrive after it.
     - moderate
     - cfg_tx sends from a register that only rst_mgmt_n clears, responses to commands from before a
       management reset are discarded, and a FIFO side in reset reports full.
     - bench run ``test=reset_sweep``: a minimum-length reset in every cycle of a command and its response
   * - R11
     - A core reset alone loses all settings and static entries, and the host is not told.
     - moderate
     - A reset event is sent when the clear ends, and ports default to unauthorized.
     - bench run ``test=resets``
   * - R12
     - A bit flip in the word that holds the port. The scanner cannot trust the port, so a port's count
       leaks and, at its limit, the port never learns again.
     - moderate
     - Valid, static and port share one word and its parity. The count is returned only on good parity,
       else all ports are recounted.
     - bench run ``test=directed``
   * - R13
     - A full-table relocation picks a bad-parity resident and writes a phantom key recovered from a
       corrupt tag.
     - moderate
     - A bad-parity row is never a relocation victim.
     - bench run ``test=directed``
   * - R14
     - A port with limit 1 collects 100 addresses through station moves.
     - moderate
     - A move into a port at its limit is refused and the frame dropped. A lowered limit evicts nothing
       and blocks learns.
     - bench run ``test=directed``
   * - R15
     - The SRAM read estimate used the typical view with a 10% margin, while the kit's cells are about 2.1
       times slower at ss.
     - minor
     - The constraints derate the SRAM arcs by 2.1 at the slow corner, with the reason beside them. Such
       figures are marked as estimates.
     - sign-off timing; runs/
   * - R16
     - The first outline, 2,240 by 1,660 um, gives 43% and not 46%.
     - minor
     - The outline is derived from the synthesized cell area at 46%.
     - utilization script at trial placement
   * - R17
     - A learn queued on a port that is then de-authorized commits.
     - minor
     - Authorization is checked again at commit.
     - bench run ``test=directed``
   * - R18
     - The S1 compare matched a removal write, so a removed key was not learned again until its next
       frame.
     - minor
     - Only writes that leave the key valid match.
     - bench run ``test=directed``
   * - R19
     - A relocation across the scanner's position ages an entry once too often or too seldom.
     - minor
     - The aging time is specified with a tolerance of one period.
     - reference model and bench run ``test=fill``
   * - R20
     - With pipe 1 at one request a cycle, no write slot is free, so learns and commands wait.
     - minor
     - The specification states the wait. Line rate leaves 54% of the slots free.
     - bench run ``test=workload``
   * - S1
     - After every core reset all ports are unauthorized, and during the 512-cycle clear every request
       returned flood. About nine frames per port from ports that have not passed 802.1X would be
       forwarded to the whole switch.
     - serious
     - The port-state check stays active during the clear. A source lookup from an unauthorized port is
       trapped. Only the other requests return flood with reason init.
     - bench run ``test=resets``
   * - S2
     - The command FIFO has wrapped and is empty. A management reset clears the write pointer, and the core
       sees the new pointer a cycle before the reset, reads an old entry and executes an old command. The
       response FIFO has the same fault on a core reset.
     - serious
     - Each FIFO side takes the other domain's reset through a synchronizer with both edges synchronous,
       and reports empty or full while it is seen. Pointers cross with one more stage than the reset.
     - bench run ``test=resets``: both FIFOs wrapped, then each domain reset alone
   * - S3
     - A recount after a parity error is wrong when a relocation moves an entry across the scanner's
       position during the pass. The count can then wrap, and the port refuses every learn.
     - moderate
     - The recount builds separate counters, applies every write's removals and insertions to them for rows
       already visited, and switches to them at the end of the pass.
     - bench run ``test=fill``
   * - S4
     - With the table nearly full, every learn relocates, and each relocation waits for two dependent
       reads before its write. An engine that handles one relocation at a time misses one learn every four
       cycles. The workload stopped at half full, so it did not show this.
     - moderate
     - Up to four relocations run in contexts of their own beside the learn queue and overlap every other
       write. Each one snoops every write from its first read and drops its learn when its victim row or
       target row is written. The single-write register is refilled in the cycle in which its write is
       taken, and a choice that shares a row or a port with that write waits a cycle. The learn interval
       is also measured at high fill.
     - bench run ``test=workload``, figure learn_interval_full_cycles: 3.21 (8.46 before); Murphi model at
       the size with two relocations

Rows from the implementation
----------------------------

Work on the RTL and the layout showed seven more faults of the plan, each shown by a concrete case.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - Pipe 0 reads and pipe 1 is idle in S1. The plan gives the engine a read on port 0 and a write
       slot in the same cycle, and port 0 can serve only one of them.
     - moderate
     - A write has priority on port 0, and the engine's read slot depends on the write it presents.
     - Murphi model rule on port 0; bench runs ``test=mixed``
   * - I2
     - A response byte 0 of ``0x80 + opcode`` wraps for an opcode of 0x80 or above. The parser then
       never sees a response and holds cfg_rx_ready low for ever.
     - moderate
     - The response code is ``0x80 | opcode``. The sequencer still added the code until the bench's
       unknown opcodes 0x80 and 0xff showed it (run mutants-3); it now sets the bit.
     - bench runs ``test=directed`` (bad_commands, opcodes 0x80 and 0xff) and ``test=mixed``
   * - I3
     - At five banks the 46% outline leaves about 128 um of vertical gaps between the macro columns of
       rows A and B. With the engine in channel M2 and row A's port 0 facing channel S, about 600 wires
       cross row B's gaps, and global routing needs 111% of the met1 to met4 capacity.
     - serious
     - The macros are turned so that the engine's channel faces as many port-0 edges as possible, and
       the gaps are kept free of cells.
     - global-route overflow (runs/)
   * - I4
     - A design transition limit of 0.5 ns made repair insert 14,264 buffers on long channel wires,
       which filled the channels and cost 7 ns of slack.
     - moderate
     - The design limit is the cells' 1.5 ns. The SRAM input pins have their own 0.5 ns (row C1).
     - runs place-1 and place-2

   * - I5
     - Both resets are held from power-up, so the reset never shows an edge. Registers with a reset
       behind a closed clock gate keep their power-up state in simulation, and every port read
       limit 0 after both resets.
     - moderate
     - Each clock gate in front of registers with a reset also opens while the reset is asserted.
     - bench run ``test=resets`` (R11 defaults), from a start of zeros

   * - I6
     - The macro blocks met1 to met4 over its whole area and has port 0's data on one long edge and
       port 1's on the other, so a bank's logic sits at four data edges in three channels. At 46% the
       logic other than the banks (323,568 um2) fits no channel, so the engine spreads over two of them,
       and rows A and B both lie under the notch, so channel M1 can hold about 110 tracks against the
       412 nets that must run along it. 1,203 placed nets cross row B against 562 tracks, and global
       routing finds 203,630 gcell edges over at the routing stage's layer adjustments.
     - serious
     - Not fixed at 46%. Tried at the cause (the wire budget in the plan): port-0 edges of rows A and B
       facing the engine's channel with the engine in it, the core logic or the engine held in one
       channel, channels sized for the measured crossing, and pipe 0's ports moved to its own channel,
       which is kept (1,247 to 856 nets across row B at 10%). Earlier: gap sizing, word regions, four
       banks, bank pairings. Then one band between rotated macro rows (the budget gives the gaps and
       the band 71% of their need; 89,213 edges short against 85,691 for the three rows) and the
       narrowed bank interface (row B crossed by 1,274 nets; rows N1 to N13), neither taken. Cells kept
       out of row B's gap mouths and a full route after repair let the routed build rise from 10% to
       20% (die 5,085,084 um2, 1.37 times the frozen one); 20.75% leaves edges short after repair.
       Its global routes still end 18,667 tracks over the adjusted capacity after repair, none beyond
       the real one (signoff-8), and 12 at 10%.
     - runs place-8 to place-35, place-46, route-1, route-2, route-8 to route-15, signoff-8
   * - I7
     - Registers behind one clock gate are spread over the die (a learn-queue entry's 119 flops span
       2 mm), so each gate needs a die-wide subtree, and clk_core's insertion delay reaches 5.5 ns at ss
       against 3.5 ns.
     - serious
     - Three attempts missed it: the tree builder's settings, gate copies by region, and a tree of the
       flow's own with inverter levels (4.18 ns on extracted wires, and it failed sign-off's clock slew
       and port skew). clk_core's tree is now a structure of the flow: a trunk, four-way inverter levels
       whose nodes stand a third of the way towards their sinks, and gate copies of six registers that
       drive them. At 46% it reads 2.98 ns and 0.41 ns of skew at ss on placement estimates. Routed at
       10% it read 3.61 ns and 0.78 ns on sign-off's parasitics (signoff-7), against 6.07 and 0.69 ns
       for the tree builder's tree. The tree is now sized, split and balanced on its global routes,
       with its upper nets on met3 and met4: 3.22 ns and 0.59 ns at 10% (route-38). At the routed
       build's 20% it read 3.53 ns and 0.77 ns, and balancing the levels above the taps as well gave
       3.55 ns and 0.61 ns (route-41). A clock budget in the plan then moved clk_core's pin to the
       notch's inner corner, which took the trunk from 0.78 to 0.52 ns (2.89 ns and 0.70 ns, route-46),
       and added a stage after routing that delays early taps on extracted wires: 2.89 ns and 0.43 ns
       at ss on sign-off's parasitics (route-47), within both limits.
     - runs cts-1, signoff-2, cts-2 to cts-49, route-6, route-35 to route-47, signoff-7 to signoff-9;
       clock tree check
   * - I8
     - A scan chain ended on the second stage of a three-stage synchronizer, whose output then also
       drove scan_out[7], so the stage fed more than its next stage.
     - moderate
     - No stage of a synchronizer but its last ends a chain; the floorplan check holds the chain ends.
     - sign-off crossings check, run signoff-1; make check-floorplan
   * - I9
     - The notch's routing blockages began exactly at its west edge, which the configuration pins and
       the last cell of each row touch: 31 router violations stayed (met3 shorts at the pins, met1
       spacing at the cells).
     - moderate
     - The routing blockages start 1 um east of the edge; the placement blockage stays on it.
     - run route-2, no router violation left

   * - N1
     - Four relocation contexts at one learn in 4 cycles and 82 to 88% fill: 1.37 attempts a learn are
       one attempt in 2.9 cycles, and at 12 cycles a commit and about 10 a failed attempt about 3.9 of
       the four contexts are busy, more once the waits for slots count. The plan did not say what the
       queue head does while all contexts are busy.
     - serious
     - The plan gives the occupancy, and the head and the entries behind it wait while all four
       contexts are busy. The rate rests on the measured learn interval, not on the estimate.
     - bench run ``test=workload``: learn interval 3.33 cycles at 82 to 88% fill (run rtl-3), 3.76
       before the change (signoff-7), against 4.0
   * - N2
     - As written, an aging visit could read bank 1's row before a waiting relocation's write to it and
       write the stale entry back afterwards, leaving the resident in two rows and the new key lost.
     - serious
     - The engine already excludes it: a visit starts only when no single write waits, and none is
       chosen until its last bank is counted. The plan now says so.
     - bench runs ``test=mixed`` (age_tick 4 and 2 beside relocations) and ``test=fill``; no directed
       test of the case, since the bench is locked
   * - N3
     - Ordering rule 6 let the snoop see a write in the cycle in which it is taken. A learn enqueued
       in that cycle would then miss it in both the history and the snoop, and its key could be
       written twice.
     - moderate
     - Rule 6 restated as the engine and the model work: a write reaches the snoop in the cycle after
       it is taken.
     - Murphi model (run model-2); bench run ``test=ordering``
   * - N4
     - The Relocation section and rule 8 named different rows whose writes drop a relocation, so the
       count of ``relocation_fails`` and the table after a write to a non-victim candidate could not be
       predicted.
     - moderate
     - Both name the rows the engine watches: every row of a read from its grant to its return, the
       victim row from the first read on, and every row of the resident while the write waits. A
       candidate freed after the first read has returned is not used. The hold-back compares all of
       the resident's rows.
     - bench run ``test=directed`` (relocation race); Murphi model (run model-2)
   * - N5
     - With two of the resident's other rows free, its new bank was not defined.
     - moderate
     - The leftmost free bank, as the engine does.
     - bench runs ``test=directed`` and ``test=fill``; the reference model accepts any free row, so the
       choice itself is not checked
   * - N6
     - The plan counted 2.2 read slots on port 1 plus the free port-0 slots in 4 cycles. With one
       engine read a cycle, line rate leaves 4 x (1 - 0.457 x (0.457 + 0.25)) = 2.71, against a need of
       about 2.7.
     - moderate
     - The plan gives the formula and rests the rate on the measured learn interval.
     - bench run ``test=workload`` (run rtl-3)
   * - N7
     - A command that looks a key up now takes four reads and holds the single writes for about 12
       cycles. At the response rate, one command in 14 cycles, too few write slots are left for one
       learn in 4 cycles.
     - moderate
     - None in the RTL. The plan states the cost, and the learn rate is specified for the pipes alone;
       with one read for all banks a command held the writes for about 8 cycles, also too long at that
       rate.
     - not measured: no bench run combines commands at the response rate with line-rate learning
   * - N8
     - An aging visit with pipe 1 and pipe 0 reading in every cycle has no slot and takes far more than
       the 16 cycles cited.
     - moderate
     - None: the interface note gives the visit with free slots and adds the waits for slots. A visit
       is now 10 cycles with free slots, against 11 to 12 before.
     - bench runs ``test=mixed`` and ``test=aging`` (run rtl-3)
   * - N9
     - Engine reads use port 1 first, and port 1's data leave the mirrored rows A and B on the side away
       from the engine, so the read bus still crosses row B. Counted by interface, about 199 engine nets
       would cross it against 191 before.
     - moderate
     - None found that routes. Measured after global placement at 46% (run place-46), row B is crossed
       by 1,274 nets against 1,203 in place-25: one bank's own nets fall from 270 to 183, but the
       engine's own nets grow from 400 to 426 and those joining the core, the engine and pipe 0 from
       44 to 90. The 46% outline still does not route (signoff/pending, global_route).
     - run place-46 (crossings.txt, global route)
   * - N10
     - The interface table gave two flag nets a bank and 34 pipe results, which the per-word units do
       not show.
     - minor
     - The plan lists the 17 bits a pipe gets from a bank and the four flag nets between its words.
     - synthesized netlist (run rtl-3)
   * - N11
     - The Floorplan section's wire budget still counts every bank's read data to the engine and says
       that the engine cannot share one read bus.
     - minor
     - Open: the wire budget is to be recounted from the crossings of run place-46.
     - run place-46
   * - N12
     - Four figures were wrong. The place-25 die (2,279.76 by 1,632.00 um) is 3,720,568 um2, over the
       3,720,000 limit. An idle entry is removed 279 s after its last refresh on average, not 300. A
       bank adds about 3,000 to 3,500 cells, not 1,000. scan_en reaches more pins than the 7,734 given.
     - minor
     - The aging time and the cells per bank are corrected in the plan. The die and the scan_en count
       belong to the floorplan and scan sections and stay open.
     - \-
   * - N13
     - A relocation that moves a resident from a row the scanner has passed in this pass to one it has
       not reached ages it twice in the pass, so it is removed 5 to 6 periods after its learn, against
       the interface note's 6 to 8. The narrowed interface's timing showed it (bench run ``test=fill``,
       run rtl-2), and the release's engine has the same hole.
     - serious
     - Fixed in the delivered revisions by the aging fix, a functional ECO on the released base (plan,
       Aging fix). A moved resident with a non-zero age is written one age younger when its new row
       comes first in the scanner's order. Removal then comes no earlier than 6 periods, and within
       ``7 + n`` for ``n`` relocations (rows A1 to A5). The frozen base ``fdb`` keeps the hole.
     - bench run ``test=aging``: fails on the frozen RTL (run aging-1), passes on ``fdb_fix`` and
       ``fdb_eco`` (runs aging-2, signoff-10)
   * - E1
     - The aging fix's plan added its relocation cases as a thirteenth bench run. The sign-off command
       takes at most twelve, so the bench check would fail on the run count.
     - serious
     - The cases are further steps of the existing aging run, in the bench change that goes with the
       fix, and all twelve runs stay under the bench's 40 s.
     - bench run ``test=aging`` (runs aging-1, aging-2)
   * - E2
     - The plan compared the fixed layout with a fresh synthesis of the patched RTL. Synthesis reorders
       the parity and hash XOR networks whenever its input changes, so those compare points stay
       undecided, and an undecided point fails the equivalence check.
     - serious
     - Only the changed registers' cones are taken from the fresh synthesis and spliced into the base's
       own netlist, which is then ``files.synth`` of both delivered revisions.
     - ``make fix-equivalence`` (run equiv-7); sign-off's equiv of ``fdb_fix`` and ``fdb_eco``
   * - E3
     - The plan met the mutant survivors with internal assertions. Mutants are drawn from the RTL without
       its assertions and the bench sees only the ports, so an assertion catches no mutant.
     - moderate
     - Each survivor gets a port-level sequence as steps of an existing run, or a record of the sequences
       tried and why none can show it.
     - record Mutants 4 (run mutants-6)
   * - E4
     - The plan kept CI's function job on the frozen base and added a second bench build for the fix. The
       two builds would take CI well past its 20 minutes.
     - moderate
     - CI's function job runs on ``fdb_fix`` alone, whose bench holds all of ``tb/`` with the fix's
       patch. The frozen base's function checks run in ``make signoff``.
     - CI at the landing commit
   * - E5
     - The plan rebuilt the base with the scan-input buffers held against repair and built the ECO on the
       rebuilt base. The ECO would then start from a database that was never released or signed off.
     - moderate
     - The base's flow stays as released and both ECOs start from release 1.2's database. Both ECO
       scripts hold the scan-input buffers. Holding them in the base's own flow waits for a later rebuild
       of the base, listed in the README.
     - run signoff-10
   * - A1
     - The note said that a relocation never brings a removal forward. A resident of age 0 keeps its
       age, so learned at row 5 with the scanner at 10 and moved to row 20 it is removed 0.97 periods
       sooner than if it had stayed.
     - minor
     - The note names the age-0 case: the removal can come sooner, never less than 6 periods after
       the learn or refresh. The RTL comment says up to a period.
     - bench run ``test=aging`` (a refresh and a move in one pass)
   * - A2
     - The bound was given in periods of time. With ``age_tick`` set to 0 for 10 million cycles and
       back, an entry outlives 7 periods of time. The note also did not say that a setting keeps the
       scanner's position and restarts its timer, or that ``age_tick`` 0 freezes every age.
     - moderate
     - The bound is counted in row visits, and the note states the setting's effect and the first
       visit after a core reset.
     - bench run ``test=aging`` (``age_tick`` settings between steps)
   * - A3
     - The note did not say when ``s`` is taken. A resident read with the scanner at 199 and written
       after the visit of its free new row 199 keeps its age, where a verifier that takes ``s`` at the
       read predicts one younger.
     - minor
     - ``s`` is taken when the relocation is written, and a move at the visit of its old or new row may
       fall on either side of it.
     - bench run ``test=aging`` (moves swept across the visit window)
   * - A4
     - Every relocation delays the removal by the scanner's time from the old row to the new one, so
       an idle entry that relocations move about twice a pass keeps a constant age and is never
       removed.
     - minor
     - Not fixable with a 3-bit age and no spare bit, since any rule that makes a moved resident
       younger less often breaks the 6-period minimum. Stated in the note's bound ``7 + n``.
     - plan, Aging fix
   * - A5
     - The plan's sections on relocation and aging and row N13 did not describe the fix.
     - minor
     - The plan's aging section and row N13 now do.
     - \-
   * - T1
     - A relocation context can be granted a read in the cycle in which a write to its victim's row ends
       its relocation. The read still returns three cycles later. If the context has restarted for the
       next relocating learn and been granted its candidate read meanwhile, it takes the old read for its
       new candidates and can write the new key over a live entry. Found while writing a test for
       mutant 104 (record Mutants 4).
     - serious
     - Closed in the delivered revisions by the relocation fix (plan, Relocation fix): a context's
       stage-3 owner bit is taken from stage 2 only while the context is busy, so a context takes only
       the return of a read granted in its current learn. The frozen RTL keeps the fault, and its bench
       still runs the original case on its own.
     - ``+test=directed``: seven orphan steps of nine offsets each, which fail on the frozen and on
       release 1.3's RTL in 10 of 63 offsets (runs relocation-1 and relocation-2) and pass on the fix
       (relocation-3, relocation-6); ``make relocation-checks-fault`` (the context checks fail on the
       frozen RTL); the model's frozen-owner variant gives the race (``make model``, model-3); fdb's
       bench keeps ``+case=relocation_orphan`` on its own
   * - T2
     - The bench's model keeps every trap result that a reset makes optional, and matches the next trap
       event to the first entry of the same port and key. In ``+test=power_on +order=core_first`` under
       the project's simulator, whose four-state start leaves the never-reset management side silent
       until its reset, 359 such entries stay, three events after the second core reset match stale
       ones, and the model expects 253 trap drops where the engine counts 250. The engine is right.
       The sign-off bench starts in two states and passes. Found while checking the relocation runs.
     - minor (bench)
     - Open. Deleting the entries at a management reset and at the reset event fixes the prediction
       (all twelve runs pass under both simulators in a scratch copy), but the release run was under
       way, so the bench is unchanged. A trap loaded one or two edges before the management reset and
       recorded after it is mispredicted either way.
     - run poweron-1 (simulator, frozen, aging-only and delivered RTL fail; scratch fix passes)
   * - G1
     - The plan of the relocation stage did not count the area that the aging stage left. After its
       1.715% share only 1,616 um2 of the 2% limit remain, so a fix with a large cone, such as keeping a
       leaving context out of the read choice, might not fit.
     - moderate
     - The fix was chosen for its small cone. The stage adds 23 cells (92.6 um2), and ``fdb_fix`` uses
       1.731% of ``fdb``'s cell area in total.
     - ``make fix-total-report`` (runs reloc-2 and signoff-11)
   * - G2
     - The splice named its new cells and nets ``eco_fix_1`` on, so a second splice into the aging
       stage's netlist would have taken the aging stage's names and silently replaced its cells.
     - serious
     - Each stage gives its new names a prefix (``eco_relocation_``), and the splice fails on any new
       cell or net whose name its start already holds.
     - ``make relocation-netlist-fault`` fails the splice with the aging stage's prefix
   * - G3
     - The revision's frozen table starts from ``fdb``'s layout, but the plan took the relocation
       stage's exceptions from its own start, the aging stage, whose new cells are no base cells.
     - moderate
     - The exceptions are computed against ``fdb``'s layout from the three layouts in turn
       (``scripts/frozen_except.py``), with the stage and the reason of each group. They reproduce
       release 1.3's 123 entries exactly.
     - sign-off frozen check of ``fdb_fix`` (signoff-11)
   * - G4
     - The plan assumed that the stage could take spare cells. The new logic sits beside the contexts
       in channel M2, and the nearest spare of its functions lies 1,490 um away in channel S.
     - minor
     - Every new cell is placed new, as the spare log of the stage records. Plan, Relocation fix.
     - ``build/relocation/reports/spare_cells.txt`` (reloc-2)
   * - G5
     - The plan asked the model to free a context by a delete of the victim, but the model has no
       write that removes an entry.
     - minor
     - The model ends the context by the static add of the relocating key, which its table can write.
       The model note says what this leaves out.
     - ``make model`` (model-3)
   * - L1
     - The draft note named a delete of the relocating key as a cancel. A delete cancels nothing,
       because the key is not in the table while a context holds it. The only cancel is an add of the
       key that finds no room.
     - minor
     - The interface note (Table entries) says so, and the directed run's add-without-room steps end
       the context by that cancel.
     - ``+test=directed`` (relocation-3, relocation-4)
   * - L2
     - The draft note, the plan and the interface note each described differently which rows a
       relocation watches, and when. A verifier could predict a count for a write that the engine
       ignores, or none for one that it counts.
     - minor
     - The interface note (Table entries) states the rule once, by phase of the relocation, and the
       plan's first snoop bullet speaks of the rows of the read in flight.
     - ``+test=directed``: writes of the key's and of the resident's other rows at swept slots, counted
       exactly where the note says (relocation-6)
   * - L3
     - A context that ends in its read's grant cycle still takes the read slot, and its data are
       thrown away.
     - note only
     - The plan says so. The other remedy of row T1 would put the snoop's compares on the grant path.
     - \-
   * - L4
     - The RTL comment and the draft plan text strung facts together with a colon and a semicolon.
     - note only
     - Reworded.
     - \-
   * - L5
     - The retry branch for a return without valid data can never be taken, because every granted
       engine read returns.
     - note only
     - The frozen RTL keeps the branch. The plan states that every granted read returns, which is why
       the owner bit alone must choose the taker.
     - \-
   * - L6
     - The fix holds only because a wait state is left on its own return alone and a restart comes no
       earlier than the cycle after the grant. A later change could break that unseen.
     - note only
     - The bench checks both on the relocation block. The checks read the design's hierarchy, which the
       sign-off bench may not, so they are compiled in only by ``make relocation-checks``, which CI and
       ``make signoff`` run on the fix and, as a fault, on the frozen RTL.
     - ``make relocation-checks`` and ``relocation-checks-fault`` (relocation-5, relocation-6)
   * - B1
     - The step that makes a fix's copy of ``rtl/`` and ``tb/`` ran ``git apply`` in the copy. With
       ``build/`` as a folder of the clone, git took the project's repository around the copy, skipped
       every file of the patch and exited 0, so the copy stayed unpatched. CI's function checks on
       fdb_fix then ran on the frozen RTL and bench, and the relocation context checks passed the
       frozen RTL. Every earlier run here had ``build/`` as a link out of the clone.
     - serious (build)
     - The copy's ``git apply`` looks for no repository above the copy, and the copy fails unless every
       file that a patch names is applied. Copies made in a build folder of the clone are byte for byte
       those of the release runs.
     - ``make sources-fault`` (fails on skipped files, in CI); runs sources-1, sources-2, ci-14
       (record Patched copies 1)
   * - C1
     - The SDC's design limit of 1.5 ns held the SRAM's address, data, chip-select, write-enable and
       mask pins, whose timing tables reach 0.04 ns of input transition, so their setup and hold at
       the half-cycle read path were read far past the tables. The routed base had 280 pins over the
       macro library's default of 0.5 ns at ss, worst 1.399 ns. The pins were not driven by registers
       beside them, as the constraints said: three in four of those drivers were buffers and inverters,
       and three in four lay 100 um or more away.
     - serious
     - The SDC sets 0.5 ns for these pins, which the flow's view of the macro puts on the pins
       themselves, since the timer takes no limit on a pin. A third stage of the base revision sizes up
       each driver or buffers the pins on the routed database. The frozen base keeps the miss.
     - the sign-off command's electrical check on each level, reading the view with the pins' limit
       (fails on fdb, a pending row); runs pins-1, macro-view-1, macro-view-2, signoff-14
   * - C2
     - The reason of the FIFO words' max-delay said a word is written one source cycle before the pointer
       that exposes it moves. Both change at the same write edge, so a later change judged against that
       text could keep the bound on a premise that does not hold.
     - moderate
     - The reason states the margin that holds: the reader takes a word no earlier than the fourth
       destination edge after the pointer's first synchronizer stage takes it, at least three
       destination periods after the write.
     - the SDC's comment, read against ``fdb_async_fifo`` and ``fdb_sync3``
   * - C3
     - Every level's limits planned 74,000 cells, so sign-off's size check passed up to 111,000, three
       times the planned size on which area, power and the outline rest.
     - moderate
     - The limits plan the specification's 37,000 cells on every level, a bar of 55,500.
     - sign-off's size check; signoff-13

Findings not taken
------------------

* Requests during a core reset return no result. The requirements say that no port accepts a transfer
  while the logic behind it is in reset, so the specification states that such requests are ignored, and
  the integration notes ask the top to reset the pipes with the block. The bench checks that no result
  appears for them and that the first request at the stated edge is answered.
* The port budgets were said to lose the clock's insertion delay. They count from the mean clock arrival
  at the registers, so insertion delay does not consume them.
