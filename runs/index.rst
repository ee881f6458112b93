Runs
====

One row for each run that decided something, with its record. WNS and TNS are setup at ss_100C_1v60,
on clk_core then clk_mgmt, with ideal clocks, scan flops, clock gates, 5% OCV, the 2.1 SRAM derate and
the uncertainty. Overflow is the global router's count of gcell edges short of tracks on met1 to met4.
Area is the standard-cell area of the synthesized netlist. Hold is given once a clock tree is built
(WNS at ff_n40C_1v95). DRC is the router's count of violations left, or the kit's deck where named.
Routed runs are built at 10% starting utilization (place_16.rst); their WNS is sign-off's, on
extracted parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - 2d97c49
     - synthesis, 3 to 5 banks
     - -2.36 (estimate, 5 banks)
     - \-
     - \-
     - \-
     - \-
     - 353,900
     - trial_synthesis.rst
   * - place-1
     - 2d97c49 with the 5-bank table
     - global route
     - -7.41, +3.67
     - -9,863, 0
     - \-
     - 132% demand
     - \-
     - 353,900
     - place_1_2.rst
   * - place-2
     - ca5da83, engine work uncommitted
     - global route
     - -1.09, +5.81
     - -135, 0
     - \-
     - 180,339 (111% demand)
     - \-
     - about 340,000
     - place_1_2.rst
   * - place-3
     - ca5da83, floorplan and engine work uncommitted
     - global route
     - +0.44, +7.05
     - 0, 0
     - \-
     - 155,047 (105.6%)
     - \-
     - 337,146
     - place_3.rst
   * - place-4
     - as place-3
     - global route
     - -0.36, +7.17
     - -11.0, 0
     - \-
     - 141,343 (92.9%)
     - \-
     - 337,146
     - place_4.rst
   * - place-5
     - as place-3, routability-driven placement
     - global route
     - -1.07, +6.40
     - -144, 0
     - \-
     - 147,214 (94.7%)
     - \-
     - 337,146
     - place_4.rst
   * - place-6
     - 10ad42f
     - global route
     - +1.19, +6.66
     - 0, 0
     - \-
     - 209,749 (89.1%)
     - \-
     - 342,494
     - place_6.rst
   * - place-7
     - 917d233
     - global route
     - +0.47, +7.39
     - 0, 0
     - \-
     - 235,391 (91.5%)
     - \-
     - 341,795
     - place_7.rst
   * - place-8
     - e00a852
     - global route
     - +0.77, +5.29
     - 0, 0
     - \-
     - 189,055 (85.3%)
     - \-
     - 341,800
     - place_8.rst
   * - place-9
     - e00a852 with an engine region
     - global route
     - +0.09, +4.07
     - 0, 0
     - \-
     - 582,797 (137.2%)
     - \-
     - 341,800
     - place_8.rst
   * - place-10
     - e00a852 at four banks
     - global route
     - \-
     - \-
     - \-
     - 88,072 (75.8%)
     - \-
     - \-
     - place_8.rst
   * - place-11
     - e00a852 with narrow outer channels
     - global route
     - +0.29, +6.12
     - 0, 0
     - \-
     - 198,741 (90.1%)
     - \-
     - 341,800
     - place_8.rst
   * - cts-1
     - e00a852
     - clock tree
     - -0.24, +4.30
     - -0.24, 0
     - +0.10
     - \-
     - \-
     - 341,800
     - cts_1.rst
   * - route-1
     - e00a852
     - global route, stopped
     - \-
     - \-
     - \-
     - 289,227 (123.1%, adjusted)
     - \-
     - 341,800
     - place_8.rst
   * - place-12
     - d71b202 with bank regions
     - global route
     - +0.39, +6.35
     - 0, 0
     - \-
     - 352,651 (104.5%)
     - \-
     - 341,800
     - place_8.rst
   * - place-13
     - d71b202 with word registers held
     - global route
     - -1.12, +6.28
     - -36.6, 0
     - \-
     - 266,553 (98.6%)
     - \-
     - 341,800
     - place_8.rst
   * - place-14
     - d71b202 at 35% (measurement)
     - global route
     - \-
     - \-
     - \-
     - 143,210 (65.1%)
     - \-
     - 341,800
     - place_8.rst
   * - place-15
     - 87fedb6 (relocation contexts, chains, ECO provisions)
     - clock tree
     - +0.21, +4.52 placed; +0.03 after the tree
     - 0, 0
     - +0.10
     - 286,996 (96.7%)
     - \-
     - 401,600 (39,793 cells)
     - engine_s4.rst
   * - mutants-1
     - 87fedb6
     - bench and mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants_1.rst
   * - place-16
     - 97bd7ed at four banks
     - global route
     - +1.17, +4.58 placed
     - 0, 0
     - \-
     - 94,225 (75.3%); 224,072 with the routing stage's adjustments
     - \-
     - 414,095 with scan flops (36,311 cells)
     - place_16.rst
   * - route-2
     - f0db504 and the routing fixes, at 10%
     - GDS
     - \-
     - \-
     - \-
     - 0 at the routing stage
     - 0 (router), 0 antenna by the router's check
     - 414,953 with scan flops
     - place_16.rst
   * - signoff-1
     - f0db504 before its last fixes, at 10%
     - whole sign-off
     - +0.29 func ss; -4.07 shift ss (reset bound)
     - \-
     - +0.089
     - \-
     - 21 (router), 4 npc.2 (deck), LVS clean
     - 533,761 placed
     - signoff_1.rst
   * - signoff-2
     - 047dcfb, make signoff at 10%
     - whole sign-off, GDS
     - +0.430 func ss; +9.07 shift ss
     - 0
     - +0.098
     - 0 at the routing stage
     - 0 (router), 0 (deck), LVS clean; 29 antenna nets
     - 537,897 placed (36,325 cells)
     - signoff_2.rst
   * - mutants-2b
     - 97bd7ed at 4 banks, bench fix
     - bench and mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants_2.rst
   * - coverage-2
     - 97bd7ed at 4 banks, new tests
     - coverage
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - coverage_1.rst
   * - mutants-3
     - 43f6ba9, four banks
     - bench and mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants_2.rst
   * - cts-2 to cts-20
     - 2c045fc placement at 10%, flow work uncommitted
     - clock tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - cts_2.rst
   * - route-3
     - 2c045fc at 10%, then the flow of 4ca2006 uncommitted
     - detailed route, sign-off's antenna, electrical, slack and clock checks
     - -1.626 func ss (2c045fc); -0.406 (last build)
     - -3.02 (last build)
     - +0.041
     - 12,617 tracks over, 598 edges short (2c045fc); 933 tracks over, 0 short (last build)
     - 0 (router); 23 then 7 antenna nets
     - \-
     - route_3.rst
   * - route-4
     - 4ca2006 before its antenna rounds, at 10%
     - GDS, sign-off's antenna, electrical, slack and clock checks
     - met in 45 of 45 slack items
     - 0
     - met
     - 672 tracks over, 0 edges short
     - 0 (router); 10 antenna nets, then 0 by the new rounds
     - \-
     - route_3.rst
   * - route-5
     - a9358d1 before commit, at 10%
     - GDS, sign-off's parasitics, antenna, electrical, slack and clock checks
     - +0.507 (own tree); +0.477 (tree builder's)
     - 0
     - +0.115; +0.108
     - 933; 597 tracks over, 0 edges short
     - 0 (router), 0 antenna nets
     - \-
     - route_3.rst, cts_2.rst
   * - signoff-3
     - b0f9800, make signoff at 10%
     - whole sign-off, GDS; void (nets named like cells)
     - -0.094 on partial parasitics
     - -0.10
     - \-
     - 672 tracks over, 0 edges short
     - 0 (router), 0 (deck), LVS clean, 0 antenna nets
     - \-
     - signoff_3.rst
   * - cts-21
     - 5251a2f at 46%
     - clock tree (tree builder's), clk_core 4.34 ns, skew 0.30 ns (estimates)
     - +0.477, +6.635 (after the tree)
     - 0, 0
     - +0.100
     - \-
     - \-
     - 365,154 (36,285 cells)
     - cts_3.rst
   * - cts-28
     - e5e1465 at 46%
     - clock tree (the flow's), clk_core 2.98 ns, skew 0.41 ns (estimates)
     - +0.412, +6.981 (after the tree)
     - 0, 0
     - +0.100
     - \-
     - \-
     - 365,154 (36,285 cells)
     - cts_3.rst
   * - route-6
     - 3f9764d at 10%
     - GDS, sign-off's parasitics, clocks, slack and electrical checks; clk_core 3.45 ns, skew 0.64 ns
     - +0.371 (all modes and clocks)
     - 0
     - +0.101
     - 764 tracks over, 0 edges short
     - 0 (router)
     - 365,154 (36,285 cells)
     - cts_3.rst
   * - signoff-4
     - 9866040, make signoff at 10% in a fresh clone
     - whole sign-off, GDS: SIGNOFF PASS; own floorplan and clock checks fail
     - +0.477 func ss; +8.991 shift ss
     - 0
     - +0.108
     - 597 tracks over, 0 edges short
     - 0 (router), 0 (deck), LVS clean, 0 antenna nets
     - 554,103 placed (36,277 cells)
     - signoff_4.rst
   * - views-1
     - b3cc273 on the build of signoff-4 (9866040)
     - hand-off views of the base, read back
     - +0.35 func ss, +8.99 shift ss (layout tool's timer)
     - \-
     - +0.11
     - \-
     - \-
     - \-
     - views_1.rst
   * - views-2
     - b3cc273, ECO database in progress
     - trial of the ECO revision's views, read back
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - views_1.rst
   * - views-3
     - f30216c on the build of signoff-4 (9866040)
     - hand-off views with notch pin columns, read back; routing trial of the abstract
     - \-
     - \-
     - \-
     - 0 (trial top)
     - 0 (trial top)
     - \-
     - views_1.rst
   * - place-17
     - 41daf82
     - global route, 46% to 10%, committed arrangement
     - \-
     - \-
     - \-
     - 219,644 (46%); 801 (10%); 1,280 nets cross row B at 46%
     - \-
     - 414,033
     - place_17.rst
   * - place-18 to place-21
     - 41daf82 with each arrangement uncommitted
     - global route: port-0 edges facing M1, logic held by regions, equal gap shares
     - \-
     - \-
     - \-
     - 29,422 to 273,955
     - \-
     - 414,033
     - place_17.rst
   * - place-22
     - 41daf82 with the M2 port change
     - global route at 12% and 10%
     - \-
     - \-
     - \-
     - 2,257 (12%); 676 (10%); 856 nets cross row B
     - \-
     - 414,033
     - place_17.rst
   * - place-23, place-24
     - 41daf82 with the M2 port change and channel or mouth sizing
     - global route at 12% to 9%
     - \-
     - \-
     - \-
     - 363 to 4,449
     - \-
     - 414,033
     - place_17.rst
   * - place-25
     - 28b1938 (M2 port change), 46%
     - global route
     - -3.11 (global route)
     - \-
     - \-
     - 203,630; 1,203 nets cross row B against 562 tracks
     - \-
     - 414,033
     - place_17.rst
   * - route-8
     - 41daf82 with the M2 port change
     - detailed route at 10%, 9%, 8%
     - \-
     - \-
     - \-
     - 1,046, 228, 93 tracks over, 0 edges short
     - 0 (router) at each
     - \-
     - place_17.rst
   * - route-7
     - route-8 at 10% with cell padding
     - detailed route
     - \-
     - \-
     - \-
     - 2,223 tracks over, 0 edges short
     - \-
     - \-
     - place_17.rst
   * - mutants-4
     - 76defe4, four banks, aging run added
     - bench and mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants_3.rst
   * - coverage-3
     - 0a71664, four banks, aging run added
     - coverage
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants_3.rst
   * - eco-1
     - dbca7d5, make eco on the routed base of signoff-4
     - ECO to GDS, whole sign-off of fdb_eco: SIGNOFF OPEN (outline goal pending); own clock check fails
     - +0.477 func ss; +8.991 shift ss
     - 0
     - +0.108
     - 89 nets routed again (incremental, no overflow reported)
     - 0 (router), 0 (deck), LVS clean, 0 antenna nets
     - 554,103 placed; 64 cells moved, none added
     - eco_1.rst
   * - signoff-5
     - 9619512, make signoff at 10% in a fresh clone
     - whole sign-off: SIGNOFF FAIL on shift-mode setup (reset into the other domain's synchronizer)
     - +0.378 func ss; -18.302 shift ss
     - -31.19 (shift)
     - +0.099
     - 1,046 tracks over, 0 edges short
     - 0 (router), 0 (deck), LVS clean, 0 antenna nets
     - 541,908 placed
     - signoff_7.rst
   * - signoff-6
     - a1caeb6, make signoff at 10%, stopped before the ECO
     - sign-off of the base: capacitance of one clock tap over its limit
     - slack passed
     - 0
     - \-
     - 1,086 tracks over, 0 edges short
     - 0 (router)
     - \-
     - signoff_7.rst
   * - signoff-7
     - 22cbdfd, make signoff at 10% in a fresh clone
     - both revisions to GDS and sign-off: SIGNOFF OPEN (die area pending) for each; own floorplan and clock checks fail
     - +0.602 func ss; +5.984 shift ss
     - 0
     - +0.108
     - 1,112 tracks over, 0 edges short
     - 0 (router), 0 (deck), LVS clean, 0 antenna nets
     - 565,454 placed (36,277 cells)
     - signoff_7.rst
   * - eco-2
     - 22cbdfd on the base of signoff-7; sign-off again at 76d3c2f
     - ECO to GDS, whole sign-off of fdb_eco: SIGNOFF OPEN (die area pending); own clock check fails
     - +0.602 func ss; +5.984 shift ss
     - 0
     - +0.108
     - 82 nets routed again
     - 0 (router), 0 (deck), LVS clean, 0 antenna nets
     - 565,454; 56 cells moved, none added
     - signoff_7.rst
   * - equiv-1
     - 7da9b74, signoff-7's synthesized netlist
     - sign-off's rtl check: pass, 4 of 23,780 compare points on random cycles
     - \-
     - \-
     - \-
     - \-
     - \-
     - 365,158 (36,277 cells)
     - equiv_1.rst
   * - equiv-2
     - 7da9b74, signoff-7's final netlist
     - sign-off's rtl check: pass, 6 of 23,780 compare points on random cycles, as in signoff-7
     - \-
     - \-
     - \-
     - \-
     - \-
     - 365,158 (36,277 cells)
     - equiv_1.rst
   * - equiv-3
     - 7da9b74, signoff-7's final netlist, patience 8
     - sign-off's rtl check: pass, the same 6 points; conflict limit still 3,000
     - \-
     - \-
     - \-
     - \-
     - \-
     - 365,158 (36,277 cells)
     - equiv_1.rst
   * - equiv-4
     - 7da9b74, signoff-7's synthesized netlist
     - equivalence job against the RTL: equivalent, 899 compare points, 0 differences
     - \-
     - \-
     - \-
     - \-
     - \-
     - 365,158 (36,277 cells)
     - equiv_1.rst
   * - equiv-5
     - 7da9b74, signoff-7's final netlist
     - equivalence job against the RTL: no answer in 1,200 s, clock-gate copies of the tree unpaired
     - \-
     - \-
     - \-
     - \-
     - \-
     - 365,158 (36,277 cells)
     - equiv_1.rst
   * - synth-2
     - 7da9b74, synthesis without hard-to-prove rewrites
     - synthesis, rtl check: 4 points on random cycles, other ones
     - +0.02 (synthesis estimate)
     - \-
     - \-
     - \-
     - \-
     - 367,858 (36,599 cells)
     - equiv_1.rst
   * - synth-3
     - 7da9b74, hash and entry modules kept whole
     - synthesis, rtl check: 270 points on random cycles
     - +0.01 (synthesis estimate)
     - \-
     - \-
     - \-
     - \-
     - 379,723 (38,386 cells)
     - equiv_1.rst
   * - synth-4
     - 7da9b74, no rebuilding of late chains
     - synthesis, rtl check: the release's netlist, 4 points
     - +0.07 (synthesis estimate)
     - \-
     - \-
     - \-
     - \-
     - 365,158 (36,277 cells)
     - equiv_1.rst
   * - synth-5
     - 7da9b74, low synthesis effort
     - synthesis, rtl check: 12 points on random cycles
     - +0.09 (synthesis estimate)
     - \-
     - \-
     - \-
     - \-
     - 368,403 (36,517 cells)
     - equiv_1.rst
   * - synth-6
     - 7da9b74, another synthesis seed
     - synthesis, rtl check: 8 points on random cycles
     - +0.04 (synthesis estimate)
     - \-
     - \-
     - \-
     - \-
     - 371,251 (37,707 cells)
     - equiv_1.rst
   * - equiv-6
     - 7da9b74, hash rows and entry parities held as nets in synthesis
     - synthesis, rtl check: 4 points on random cycles
     - +0.05 (synthesis estimate)
     - \-
     - \-
     - \-
     - \-
     - 373,503 (38,024 cells)
     - equiv_1.rst
   * - place-26
     - 48da598, 46%
     - global route, one band between rotated macro rows
     - +0.736 placed; -4.293 (global route)
     - 0 placed
     - \-
     - 240,249; 95,744 edges short; 126 nets cross the south row
     - \-
     - 414,033
     - place_26.rst
   * - place-27
     - 48da598 with the band's estimate times 1.3, not kept
     - global route at 46%
     - +1.172 placed; -3.786 (global route)
     - 0 placed
     - \-
     - 212,859; 90,881 edges short
     - \-
     - 414,033
     - place_26.rst
   * - place-28
     - 7da9b74, 46%, release arrangement run again
     - global route
     - +0.817 placed; -3.109 (global route)
     - 0 placed
     - \-
     - 203,630; 85,691 edges short; 1,203 nets cross row B
     - \-
     - 414,033
     - place_26.rst
   * - place-29
     - 21dc5a4, 46%
     - global route, one band, north row's spare width to the gap at the notch
     - +1.084 placed; -3.538 (global route)
     - 0 placed
     - \-
     - 236,316; 94,147 edges short; 162 nets cross the south row
     - \-
     - 414,033
     - place_26.rst
   * - place-30, place-31
     - a72a0aa (narrowed bank interface with place-29's floorplan), 46% and 47%
     - global route
     - +1.113, +0.821 placed; -4.129, -4.076 (global route)
     - 0 placed
     - \-
     - 219,233 and 238,276; 92,037 and 98,886 edges short
     - \-
     - 423,072
     - place_26.rst
   * - place-32
     - 2af5c2f, 46%
     - global route, one band, straps over the band-side end of each macro
     - +0.985 placed; -3.586 (global route)
     - 0 placed
     - \-
     - 217,866; 89,213 edges short; 59 nets cross the south row
     - \-
     - 414,033
     - place_26.rst
   * - place-33, place-35
     - 009d0db (narrowed bank interface with place-32's floorplan), 46% and 47%
     - global route
     - +1.017, +1.192 placed; -4.018, -3.849 (global route)
     - 0 placed
     - \-
     - 209,245 and 226,167; 83,976 and 94,260 edges short; die over the limit at 46%
     - \-
     - 423,072
     - place_26.rst
   * - place-34
     - c3f5542 (narrowed bank interface, release arrangement), 46%
     - global route
     - +0.642 placed; -2.663 (global route)
     - 0 placed
     - \-
     - 254,720; 121,781 edges short; 1,274 nets cross row B
     - \-
     - 423,072
     - place_26.rst
   * - rtl-1
     - fdd6d67 with the first narrowed-interface RTL in the working tree
     - locked bench 15 of 16 (``test=mixed +seed=1``); synthesis
     - -1.30 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 36,523 cells
     - rtl_1.rst
   * - rtl-2
     - rtl-1 with the scanner counting each bank as it arrives
     - locked bench 15 of 16 (``test=fill``)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rtl_1.rst
   * - rtl-3
     - 2af9388
     - locked bench 16 of 16; synthesis
     - -1.45 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 372,292 (36,679 cells)
     - rtl_1.rst
   * - model-2
     - 25b0fb9
     - Murphi model, both sizes, and model-fault
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rtl_1.rst
   * - place-46
     - 2af9388, 46%
     - global route
     - +0.642 (placement), -2.663 (global route)
     - 0 (placement)
     - \-
     - 254,720; 1,274 nets cross row B against 576 tracks
     - \-
     - 423,072 with scan flops
     - rtl_1.rst
   * - coverage-4
     - 2af9388
     - coverage: lines 98.74%, branches 96.67%
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rtl_1.rst
   * - mutants-5
     - 2af9388, new draw
     - bench 16 of 16 and mutants: all 25 of 30 (fails, at least 26), control 16 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - rtl_1.rst
   * - route-9
     - b6fa01b, 10%
     - routing stage and fill; sign-off's timing and electrical groups pass
     - +0.494 func ss
     - 0
     - +0.103
     - 12 tracks over, 18 after repair, 0 edges short (signoff-7: 1,112 and 1,077)
     - 0 (router), 0 antenna pins (OpenROAD)
     - 551,324 placed
     - route_9.rst
   * - route-10
     - 74dd6d6, 14% and 10%
     - global route, repaired netlist routed again in full
     - \-
     - \-
     - \-
     - 14%: 228 tracks over (917 incremental); 10%: 10 (18)
     - \-
     - \-
     - route_9.rst
   * - route-11
     - 7da9b74 and 74dd6d6, 10% to 24%
     - global route at each outline
     - \-
     - \-
     - \-
     - 74dd6d6: 0 edges short up to 20.5%, 242 at 20.75% after repair, 1,080 at 21%; 7da9b74: 550 at 18%
     - \-
     - \-
     - route_9.rst
   * - route-12
     - 74dd6d6, 20%
     - routing stage and fill; sign-off's timing and electrical groups pass
     - +0.354 func ss
     - 0
     - +0.080
     - 15,743 tracks over, 19,906 after repair, 0 edges short
     - 0 (router), 0 antenna pins (OpenROAD)
     - 544,316 placed
     - route_9.rst
   * - route-13
     - 74dd6d6, 20.5%
     - routing stage and fill; sign-off's timing, electrical, drc and antenna pass; the ECO script and its report pass
     - +0.475 func ss
     - 0
     - +0.073
     - 20,818 tracks over, 24,563 after repair, 0 edges short
     - 0 (router), 0 (deck), 0 antenna nets
     - 549,996 placed
     - route_9.rst
   * - route-14
     - 4631569, 10%
     - routing stage and fill; sign-off's timing and electrical groups pass
     - +0.484 func ss
     - 0
     - +0.105
     - 12 tracks over, 10 after repair, 0 edges short
     - 0 (router), 0 antenna pins (OpenROAD)
     - 551,324 placed
     - route_9.rst
   * - cts-29
     - ee7a03e at 10%
     - clock tree on global routes: latest register 3.88 ns (global-route estimate)
     - +0.395, +6.201 (after the tree)
     - 0, 0
     - +0.100
     - \-
     - \-
     - 36,277 cells, as signoff-7
     - cts_4.rst
   * - cts-30 to cts-33
     - 8828640 at 10% with each change uncommitted
     - clock tree: node pulls by level, one round of node splits; latest 3.51 to 4.40 ns (global routes)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 36,277 cells
     - cts_4.rst
   * - cts-34
     - e3bf27f at 10%
     - clock tree, nodes over 0.26 pF split: 2.78 to 3.15 ns (global routes)
     - +0.466, +6.461 (after the tree)
     - 0, 0
     - +0.101
     - \-
     - \-
     - 36,277 cells
     - cts_4.rst
   * - cts-35, cts-36
     - e3bf27f at 10% with each change uncommitted
     - clock tree: splits at 0.20 pF, every load on its nearest tap; latest 3.31 to 3.43 ns (global routes)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 36,277 cells
     - cts_4.rst
   * - cts-37
     - 0e311a2 at 10%
     - clock tree, nearest tap beyond 200 um: 2.71 to 3.11 ns (global routes)
     - +0.477, +6.375 (after the tree)
     - 0, 0
     - +0.100
     - \-
     - \-
     - 36,277 cells
     - cts_4.rst
   * - cts-38
     - d2b1eca at 10%
     - clock tree, taps balanced again after repair: 2.79 to 3.24 ns (global routes)
     - +0.208, +6.375 (after the tree)
     - 0, 0
     - +0.012 (the routing stage repairs hold)
     - \-
     - \-
     - 36,277 cells
     - cts_4.rst
   * - cts-39, cts-40
     - d2b1eca at 10% with each change uncommitted
     - clock tree: balance margin 0.10 ns, tap reach 150 um; 2.94 to 3.45 and 2.85 to 3.43 ns on a global route of the stage's output (cts-38: 2.82 to 3.32)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 36,277 cells
     - cts_4.rst
   * - route-35
     - 8828640 at 10%, the tree of cts-29
     - GDS, sign-off's parasitics, clocks, slack and electrical checks; clk_core 3.76 ns, skew 0.86 ns
     - +0.548 (all modes and clocks)
     - 0
     - +0.088
     - 1,116 tracks over, 0 edges short
     - \-
     - 36,277 cells
     - cts_4.rst
   * - route-36
     - e3bf27f at 10%
     - GDS, the same checks; clk_core 3.25 ns, skew 0.69 ns
     - +0.605 (all modes and clocks)
     - 0
     - +0.109
     - 1,077 tracks over, 0 edges short
     - \-
     - 36,277 cells
     - cts_4.rst
   * - route-37
     - 0e311a2 at 10%
     - GDS, the same checks; clk_core 3.23 ns, skew 0.65 ns
     - +0.496 (all modes and clocks)
     - 0
     - +0.105
     - 1,074 tracks over, 0 edges short
     - \-
     - 36,277 cells
     - cts_4.rst
   * - route-38
     - d2b1eca at 10%
     - GDS, the same checks; clk_core 3.22 ns, skew 0.59 ns: own clock check passes
     - +0.595 (all modes and clocks)
     - 0
     - +0.105
     - 1,064 tracks over, 0 edges short
     - 0 (router)
     - 36,277 cells
     - cts_4.rst
   * - route-39
     - 3bae0cc with b6fa01b and 74dd6d6 applied, uncommitted, at 10%
     - GDS, the same checks on the congestion fix's placement; clk_core 3.28 ns, skew 0.57 ns: own clock check passes
     - +0.513 (all modes and clocks)
     - 0
     - +0.107
     - 10 tracks over, 0 edges short
     - 0 (router)
     - 36,277 cells
     - cts_4.rst
   * - cts-41
     - 89d7bbc at 46%
     - clock tree: 2.83 to 3.40 ns on global routes that overflow on 58% of the die (rough estimate)
     - +0.355, +5.625 (after the tree)
     - 0, 0
     - +0.020
     - 97,496 edges short (the stage's global route)
     - \-
     - 36,277 cells
     - cts_4.rst
   * - cts-42
     - d2b1eca's tree with b6fa01b and 74dd6d6 applied, uncommitted, at 20.5%
     - clock tree, GDS, sign-off's parasitics, clocks, slack and electrical checks: slack and slew fail; clk_core 3.49 ns, skew 0.71 ns
     - -0.113 func ss
     - -0.120
     - +0.076
     - 22,632 tracks over, 0 edges short
     - 0 (router)
     - 36,277 cells
     - cts_4.rst
   * - route-15
     - 1d67e18, 20%
     - routing stage and GDS; sign-off's timing, electrical, routing, antenna, IR, LVS and drc groups pass
     - +0.374 func ss
     - 0
     - +0.072
     - 15,473 tracks over, 18,667 after repair, 0 edges short
     - 0 (router), 0 (deck), LVS clean, 0 antenna pins
     - 36,277 cells
     - route_9.rst
   * - cts-43
     - e0f39e4 with the taps and the level above balanced, uncommitted, at 20%
     - clock tree: 3.260 to 5.161 ns on the stage's final global routes, one branch left late
     - +0.414, +5.257 (after the tree)
     - 0, 0
     - +0.027
     - \-
     - \-
     - 36,277 cells
     - cts_4.rst
   * - route-40
     - e0f39e4 with cts-45's tree (taps and two levels above balanced, late nodes sized back), uncommitted, at 20%
     - clock tree, GDS, sign-off's parasitics, clocks, slack and electrical checks pass; clk_core 3.555 ns, skew 0.626 ns: own clock check fails
     - +0.489 (all modes and clocks)
     - 0
     - +0.088
     - 23,619 tracks over, 4,067 edges short
     - 0 (router)
     - 36,277 cells
     - cts_4.rst
   * - route-41
     - e0f39e4 with cts-46's tree (route-40's with two split rounds), uncommitted, at 20%
     - clock tree, GDS, sign-off's parasitics, clocks, slack and electrical checks pass; clk_core 3.552 ns, skew 0.611 ns: own clock check fails
     - +0.548 (all modes and clocks)
     - 0
     - +0.078
     - 24,067 tracks over, 4,601 edges short
     - 0 (router)
     - 36,277 cells
     - cts_4.rst
   * - cts-47
     - cts-46 with trunk cells at equal lengths, uncommitted, at 20%
     - clock tree: 3.056 to 3.643 ns on the stage's final global routes
     - +0.415, +5.208 (after the tree)
     - 0, 0
     - +0.013
     - \-
     - \-
     - 36,277 cells
     - cts_4.rst
   * - cts-48
     - cts-46 with the latest taps made larger, uncommitted, at 20%
     - clock tree: 3.331 to 4.226 ns on the stage's final global routes
     - +0.423, +5.694 (after the tree)
     - 0, 0
     - +0.004
     - \-
     - \-
     - 36,277 cells
     - cts_4.rst
   * - cts-49
     - cts-45 with trunk cells at equal lengths, uncommitted, at 20%
     - clock tree: 3.249 to 3.852 ns on the stage's final global routes
     - +0.340, +5.388 (after the tree)
     - 0, 0
     - +0.044
     - \-
     - \-
     - 36,277 cells
     - cts_4.rst
   * - signoff-8
     - 3761691, 20%, both revisions
     - make signoff: GDS, sign-off of base and ECO (OPEN, die area), own checks, views
     - +0.374 func ss; ECO +0.373
     - 0
     - +0.072
     - 15,473 tracks over, 18,667 after repair, 0 edges short; ECO 9 over, 0 short
     - 0 (router), 0 (deck), LVS clean, 0 antenna nets
     - 565,597 placed; ECO 62 cells moved, none added
     - signoff_8.rst
   * - route-45
     - effa0cc's pin move with pipe 0's result pins spread below the notch, uncommitted, at 20%
     - placement, clock tree; the routing stage's first global route stops with congestion
     - +0.637 (placed, clk_core)
     - 0
     - \-
     - 26,696 tracks over, 1,040 edges short
     - \-
     - 36,277 cells
     - cts_5.rst
   * - route-46
     - effa0cc at 20%
     - GDS, sign-off's parasitics, clocks, slack and electrical checks pass; clk_core 2.886 ns, skew 0.695 ns: own clock check fails
     - +0.444 (all modes and clocks)
     - 0
     - +0.085
     - 16,578 tracks over, 20,506 after repair, 0 edges short
     - 0 (router)
     - 36,277 cells
     - cts_5.rst
   * - skew-1
     - ab49cbf's skew stage before its last fixes, window 0.47 ns, on signoff-8's routed database
     - skew stage: window 0.728 to 0.466 ns on its own extraction
     - \-
     - \-
     - \-
     - \-
     - \-
     - 56 delay cells
     - cts_5.rst
   * - skew-2
     - ab49cbf on signoff-8's routed database
     - skew stage: window 0.728 to 0.438 ns on its own extraction in three rounds
     - \-
     - \-
     - \-
     - \-
     - \-
     - 87 delay cells
     - cts_5.rst
   * - route-47
     - 87dfa99 at 20% (b96478f rebuilt the skew stage's database unchanged)
     - GDS with the skew stage, sign-off's parasitics, clocks, slack and electrical checks pass; clk_core 2.885 ns, skew 0.425 ns: own clock check passes
     - +0.454 (all modes and clocks)
     - 0
     - +0.051
     - 16,578 tracks over, 20,506 after repair, 0 edges short; skew stage 0 router violations, 0 antenna faults
     - 0 (router)
     - 36,277 cells; 23 delay cells, 6 taps larger
     - cts_5.rst
   * - route-48
     - d1f28a4 (pipe 0's result pins spread evenly over M2's part of the east edge), at 20%
     - GDS with the skew stage; sign-off's slack and electrical checks fail (setup -0.269 ns, scan_in[1] without port buffer); not taken
     - -0.269 (func ss)
     - -3.207
     - +0.059
     - 19,507 tracks over, 19,318 after repair, 0 edges short
     - 0 (router)
     - 36,277 cells; 44 delay cells
     - cts_5.rst
   * - signoff-9
     - 9b7922b, make signoff THREADS=8 in a fresh clone, 20%
     - make signoff: GDS, sign-off of base and ECO (OPEN, die area), own checks pass but the floorplan check, views; clk_core 2.885 ns, skew 0.425 ns on both revisions
     - +0.454 func ss; ECO +0.217
     - 0
     - +0.051
     - 16,578 tracks over, 20,506 after repair, 0 edges short; ECO 3 over, 0 short
     - 0 (router), 0 (deck), LVS clean, 0 antenna nets
     - 566,916 placed; 23 delay cells; ECO 61 cells moved, none added
     - signoff_9.rst
   * - mutants-6
     - 4b2b4ec, tests for the survivors of signoff-9
     - bench 16 of 16 and mutants: all 27 of 30, control 18 of 20 (lock fails: fdb_fix limits not on the branch)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants_4.rst
   * - aging-1
     - ae84f38 (bench) on the frozen RTL
     - bench: the aging run's new steps fail, 17 keys removed before the bound; the other eleven runs pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - aging_1.rst
   * - aging-2
     - ae84f38 (bench) on the patched RTL
     - bench: all twelve runs pass, every removal at the predicted visit, 25.6 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - aging_1.rst
   * - equiv-7
     - 66d3133, spliced netlist
     - equivalence job: spliced netlist equal to the patched RTL from reset; against the frozen RTL inconclusive (exit 2)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 963 cells spliced in, 95 swept
     - plan, Aging fix
   * - fix-1
     - 7a826aa, fix layout on signoff-9's base
     - fix's layout stage, routed repair only: setup missed at the changed registers
     - -4.921 (own RC)
     - \-
     - +0.061
     - \-
     - 0 (router)
     - \-
     - fix_1.rst
   * - fix-2
     - 351120d, sizing on global routes
     - fix's layout stage to GDS
     - +0.234 (own RC)
     - 0
     - +0.061
     - \-
     - 0 (router), 0 antenna
     - 1,568 added (1.715%), 124 removed, 0 moved
     - fix_1.rst
   * - signoff-fix-1
     - 67b3b24 (fix-3, the same layout)
     - sign-off of fdb_fix, layout, timing and logic groups: 23 pass, frozen fails on a removed diode
     - +0.414 func ss
     - 0
     - +0.051
     - \-
     - 0 (deck), LVS clean
     - 575,752 placed
     - fix_1.rst
   * - signoff-eco-1
     - 94c645c (eco-3 on fix-3)
     - sign-off of fdb_eco on the fix, layout, timing and logic groups: 24 of 24 pass
     - +0.414 func ss
     - 0
     - +0.051
     - \-
     - 0 (deck), LVS clean
     - 61 moved, 7 added
     - fix_1.rst
   * - mutants-7
     - 157e34e, CI's function job on fdb_fix
     - lock, design, bench, coverage and mutants pass: all 27 of 30, control 18 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants_4.rst
   * - signoff-10
     - 157e34e (9ad8d0c), make signoff THREADS=8 in a fresh clone, 20%, no HOME
     - make signoff: fdb, fdb_fix and fdb_eco to GDS with their sign-offs, own checks and views; LVS errors on every level (extractor without HOME), passing when run again
     - +0.454 fdb, +0.414 fdb_fix, +0.414 fdb_eco (func ss)
     - 0
     - +0.051
     - base 16,578 tracks over, 20,506 after repair; fix 2,986 over; 0 edges short
     - 0 (router), 0 (deck), LVS clean on the second run, 0 antenna nets
     - fdb 566,916; fdb_fix 575,752 (1,568 added, 1.715%); fdb_eco 61 moved, 7 added
     - signoff_10.rst
   * - relocation-1
     - bench 6b9d08a (branch bench) on the frozen RTL
     - +test=directed with the seven orphan steps: fails in 10 of 63 offsets (live entries overwritten, learns dropped and counted)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - relocation_1.rst
   * - relocation-2
     - bench 6b9d08a on release 1.3's aging-only RTL
     - +test=directed: fails as relocation-1
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - relocation_1.rst
   * - relocation-3
     - bench 6b9d08a on the fixed RTL
     - +test=directed: all 63 offsets pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - relocation_1.rst
   * - relocation-4
     - bench 6b9d08a on the fixed RTL
     - twelve runs in the simulator: 11 pass, power_on core_first fails (trap_drops 250 against 253, as on the frozen RTL); 21.8 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - relocation_1.rst
   * - relocation-5
     - bench 3a590c8 on the frozen RTL
     - context checks compiled in: fail in 30 of the 63 orphan offsets
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - relocation_1.rst
   * - relocation-6
     - bench f1d37e9 on the fixed RTL
     - twelve runs with the checks and the steps for writes of other rows: 11 pass, no check fires, power_on core_first fails as in relocation-4; 22.7 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - relocation_1.rst
   * - model-3
     - 37d0541 (branch model), make model
     - model with the three-cycle read return: sizes one and two pass (3,596,342 and 5,198,668 states), frozen owners overwrite a live entry (3,689,881 states); 5 min 21 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - doc/model.rst
   * - equiv-8
     - bde9abf, make relocation-equivalence
     - relocation stage's spliced netlist against the RTL with both patches: EQUIVALENT
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - relocation_fix_1.rst
   * - reloc-1
     - bde9abf without the net hold, on signoff-10's aging stage
     - relocation stage to GDS: 56 cells added (33 on base nets), setup fell by 0.030 ns (own RC); not taken
     - +0.179 (own RC)
     - \-
     - +0.061
     - 2 tracks over, 0 short
     - 0 (router)
     - \-
     - relocation_fix_1.rst
   * - reloc-2
     - bde9abf
     - relocation stage to GDS, every start net held during the repair: 23 cells added, 0 moved
     - +0.234 (own RC)
     - \-
     - +0.061
     - 1 track over, 0 short
     - 0 (router), 0 antennas
     - 575,845 (fdb_fix, 1.731% added against fdb)
     - relocation_fix_1.rst
   * - signoff-fix-2
     - bde9abf (patch with the aging bench), HOME set
     - sign-off of fdb_fix on reloc-2: SIGNOFF OPEN, 30 passed, open: goals
     - +0.414 func ss
     - \-
     - +0.051
     - \-
     - 0 (deck), LVS clean
     - 575,845
     - relocation_fix_1.rst
   * - signoff-eco-2
     - bde9abf, ECO on reloc-2
     - eco stage and disturbance report (61 moved, 7 added, PASS); its sign-off was stopped after the frozen check, to free the machine for the release run
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - relocation_fix_1.rst
   * - poweron-1
     - 5e2c035 (frozen bench) and the relocation copy, in the simulator
     - +test=power_on +order=core_first: trap_drops 250 against the model's 253 on every RTL; cause in the bench model's matching of stale trap entries (design review T2); a scratch fix of the model passes all twelve runs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - design_review.rst (T2)
   * - signoff-11
     - 51e987e, make signoff THREADS=8 in a fresh clone, 20%, no HOME
     - make signoff: fdb, both stages of fdb_fix and fdb_eco to GDS with their sign-offs, own checks and views; every level SIGNOFF OPEN (die area), only check-floorplan failed; aging stage's DEF equals signoff-10's; 211 min
     - +0.454 fdb, +0.414 fdb_fix, +0.414 fdb_eco (func ss)
     - 0
     - +0.051
     - base 16,578 tracks over, 20,506 after repair; aging stage 2,986 over; relocation stage 1; 0 edges short
     - 0 (router), 0 (deck), LVS clean in the run, 0 antenna nets
     - fdb 566,916; fdb_fix 575,845 (1,591 added, 1.731%); fdb_eco 61 moved, 7 added
     - signoff_11.rst
   * - ci-12
     - 5655c8d, .ci/run in a fresh clone, empty HOME, beside signoff-11's ECO sign-off
     - 3 passed, 0 failed; 2,672 s (bench 1,199 s, mutants to 2,648 s on six cores beside the release run)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ci-13
     - f31d61b, .ci/run in a fresh clone, empty HOME, alone
     - 3 passed, 0 failed; 1,396 s (flow first, then the function checks on fourteen cores: bench 1,094 s, mutants to 1,282 s)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - sources-1
     - 45ab0dc, fresh clone, ``build/`` a folder of the clone, no HOME
     - the landing check's failure repeated: git skipped all 9 patched files and exited 0, the copies stayed frozen, relocation checks passed the frozen RTL (CI at 45ab0dc: 878 s, 2 passed, 1 failed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - sources_1.rst
   * - sources-2
     - 53eb736's copy script in sources-1's clone
     - copies with both patches and with the aging patch byte for byte signoff-11's (and signoff-10's aging copy); relocation checks pass on the fix and fail 15 times on the frozen RTL; ``make sources-fault`` fails as it must
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - sources_1.rst
   * - ci-14
     - 53eb736, .ci/run in a fresh clone, ``build/`` a folder of the clone, empty HOME, beside signoff-12
     - 3 passed, 0 failed; 1,238 s (bench 941 s, mutants to 1,134 s); copies applied every file
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - sources_1.rst
   * - signoff-12
     - 53eb736, make signoff THREADS=8 in a fresh clone with build/ a folder of the clone, 20%, no HOME
     - make signoff: every level SIGNOFF OPEN (die area; lock N/A, no locked limits beside the clone), only check-floorplan failed; final DEFs and netlists of all levels equal signoff-11's byte for byte; aging stage's DEF equals signoff-10's; 199 min
     - +0.454 fdb, +0.414 fdb_fix, +0.414 fdb_eco (func ss)
     - 0
     - +0.051
     - as signoff-11
     - 0 (router), 0 (deck), LVS clean in the run, 0 antenna nets
     - fdb 566,916; fdb_fix 575,845 (1,591 added, 1.731%); fdb_eco 61 moved, 7 added
     - signoff_12.rst
   * - ci-15
     - c8c8414, .ci/run in a fresh clone, ``build/`` a folder of the clone, empty HOME, alone
     - 3 passed, 0 failed; 1,347 s (bench 1,033 s, mutants to 1,239 s)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - sources_1.rst
   * - pins-1
     - 8120a7b, the frozen base's routed database (build linked out of the clone), sign-off's parasitics
     - macro pin check at 0.5 ns: 280 SRAM input pins over at ss (worst 1.399 ns), 65 at tt, 4 at ff
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - pins_1.rst
   * - pins-2
     - draft stage on pins-1's database: the router's repair alone at the limit
     - every pin within 0.5 ns on the layout tool's extraction; 328 cells added, 1,955.6 um2: too much for the 2% limit
     - \-
     - \-
     - \-
     - \-
     - \-
     - +1,955.6
     - pins_1.rst
   * - pins-3
     - draft: drivers sized up first (aim 10% under), then the repair
     - 232 drivers sized up, 90 cells added; sign-off's parasitics 5 pins over (worst 0.569 ns): its extraction reads up to 19% more
     - \-
     - \-
     - \-
     - \-
     - \-
     - +499.2
     - pins_1.rst
   * - pins-4
     - draft: as pins-3, aim 25% under
     - 264 sized up, 99 added; one pin 0.501 ns on sign-off's parasitics (a 357 um wire)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - pins_1.rst
   * - pins-5
     - 2f102f9's stage on the frozen base: sizes, then a buf_2 at the pins of each long wire
     - 264 sized up, 72 buffers at pins, 77 added; sign-off's parasitics: every pin within 0.415 ns at ss
     - +0.512 (layout tool)
     - \-
     - +0.061
     - \-
     - 0 (router)
     - +374.1
     - pins_1.rst
   * - pins-6
     - 2f102f9's stage on the relocation stage (the committed chain)
     - 267 sized up, 64 buffers, 72 added (355.3 um2); fdb_fix against fdb 1.808% added, 254 resized, none moved
     - +0.233 (layout tool)
     - \-
     - +0.062
     - \-
     - 0 (router)
     - +355.3
     - pins_1.rst
   * - signoff-13
     - 87f8953, make signoff THREADS=8 in a fresh clone beside the locked limits, build/ a folder of the clone, 20%, no HOME
     - make signoff: every level SIGNOFF OPEN (die area), lock PASS on each; failed: check-floorplan and the macro pin check on fdb (both pending); macro pin check 0.396 ns at ss on fdb_fix and fdb_eco; 221 min
     - +0.454 fdb, +0.421 fdb_fix, +0.421 fdb_eco (func ss)
     - 0
     - +0.051
     - macro pin stage 273 and 2 tracks over the adjusted capacity, 0 short
     - 0 (router), 0 (deck), LVS clean in the run, 0 antenna nets
     - fdb 566,916; fdb_fix 577,655 (1,663 added, 1.808%; 254 resized); fdb_eco 61 moved, 7 added
     - signoff_13.rst
   * - ci-16
     - 87f8953, .ci/run in a fresh clone, ``build/`` a folder of the clone, empty HOME, on seven cores beside signoff-13
     - 3 passed, 0 failed; 1,458 s (bench 1,114 s, mutants to 1,353 s); lock N/A (clone away from the locked limits)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - signoff_13.rst
   * - macro-view-1
     - a9c3ea6's layouts; copy of signoff/fdb_fix.toml naming the pins view of the SRAM, --only electrical
     - electrical PASS, 19 of 19: worst SRAM input pin 0.3967 ns at ss, 0.2447 tt, 0.1751 ff (at most 0.5)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - macro_view_1.rst
   * - macro-view-2
     - a9c3ea6's layouts; copy of signoff/fdb.toml naming the pins view, --only electrical
     - electrical FAIL: slew in both modes, 280 pins over at ss (worst 1.399 ns), 65 at tt, 4 at ff
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - macro_view_1.rst
   * - macro-view-3
     - be8b3ff's signoff/fdb.toml and pending row on the same layout, --only electrical
     - electrical OPEN: the same six slew items, under fdb:electrical:slew/*
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - macro_view_1.rst
   * - ci-17
     - be8b3ff, .ci/run in a fresh clone beside the locked limits, ``build/`` a folder of the clone, empty HOME, on seven cores beside signoff-14
     - 3 passed, 0 failed; 1,408 s (bench 1,052 s, mutants to 1,302 s); lock PASS
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - signoff_14.rst
   * - m104-1
     - ci-17's mutant bench build at be8b3ff, its twelve runs with +signoff_mutant=104
     - all twelve pass with mutant 104 on; with +signoff_mutant=103 test=fill fails, as in ci-17
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutant_104_1.rst
   * - signoff-14
     - be8b3ff, make signoff THREADS=8 in a fresh clone beside the locked limits, build/ a folder of the clone, 20%, no HOME
     - make signoff: every level SIGNOFF OPEN, lock PASS on each; fdb open on electrical (280 SRAM pins over 0.5 ns at ss) and die area, fdb_fix and fdb_eco on die area; worst SRAM input pin 0.3967 ns at ss; failed: check-floorplan (pending); 213 min
     - +0.454 fdb, +0.421 fdb_fix, +0.421 fdb_eco (func ss)
     - 0
     - +0.051
     - not read in this run
     - 0 (router), 0 (deck), LVS clean in the run, 0 antenna nets
     - fdb 566,916; fdb_fix 577,655 (1,663 added, 1.808%; 254 resized); fdb_eco 61 moved, 7 added
     - signoff_14.rst
