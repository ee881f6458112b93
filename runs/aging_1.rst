Aging 1
=======

A learn whose candidate rows are all full relocates a dynamic resident to its free candidate row in
another bank, and the scanner may sit between the two rows when it does. The frozen engine keeps the
resident's age, so a resident moved from a row that the scanner has passed to one that it has not
reached is aged twice in that pass and removed a period early (design review, row N13). The interface
note (Aging) now asks for the resident to be written one age younger whenever its new row comes first in
the scanner's order, and bounds every removal: no earlier than 6 periods after the last learn or
refresh, and within 7 + n periods after n relocations. We extended the bench's aging run to hold the
engine to that rule, and ran it on the frozen RTL (run aging-1) and on the fix (run aging-2).

The aging test
--------------

The run keeps its two earlier periods (runs/mutants_3.rst) and then starts again from a core reset with
an ``age_tick`` of 64. Static fillers hold row 32 of every bank. Eight markers of age 6 in bank 0, one
every 64 rows, are removed by the visits of their rows, and the first removal tells which row the
scanner started at (row 0 in both runs); the others check the row order. Each case then has its own
resident, learned on port 10 into bank 0 and written to its age by raw write, which keeps the port's
count. Its row in bank 1 is the only free candidate, and its rows in banks 2 and 3 are fillers. A new
key on port 11 whose other rows are fillers shares the resident's row in bank 0, so its learn can only
make room by moving the resident. Rows are counted from the first case's row ``B``, which lies 96 rows
ahead of the scanner when the cases are planned (row 97 in both runs).

========================= ============================ ===== ===================================
case                      rows (bank/row)              age   when it moves
========================= ============================ ===== ===================================
refresh, pass, move       0/B to 1/B+24                3     refreshed 13 rows before B's visit
                                                             (read back as age 0), moved after it
passed to not reached     0/B+4 to 1/B+28              5     after B+4's visit
not reached to passed     0/B+40 to 1/B+8              6     with the scanner at B+20
not reached to nearer     0/B+36 to 1/B+20             6     with the scanner at B+12
not reached to farther    0/B+22 to 1/B+38             6     with the scanner at B+14
twice, second farther     0/B+30 to 1/B+54 to 2/B+78   5     after B+30's visit, then again once
                                                             the filler of 2/B+78 is deleted
twice, second nearer      0/B+44 to 1/B+92 to 2/B+68   5     as above, the second row nearer
pass, move, refresh       0/B+2 to 1/B+26              5     after B+2's visit, refreshed before
                                                             B+26's visit
old row sweep (12)        0/x to 1/x+12, x = B+100..   5     learns swept over x's visit
new row sweep (12)        0/y-12 to 1/y, y = B+140..   5     learns swept over y's visit
========================= ============================ ===== ===================================

The bench predicts a visit only within a window: visit n ends between n age_ticks after the set aging
command was sent and 64 cycles beyond n age_ticks after its response (97 cycles wide here). Each sweep
therefore issues twelve learns from 96 cycles before the window to 32 cycles after it, one row further
on and 20 cycles later each time. Pipe 0 looks up every watched key in turn, and each resident every
cycle for 96 cycles after its learn, so a relocation is seen to the cycle (it commits 16 cycles after
the learn) and a removal to within a few visits. Pipe 1 stays idle.

The model's prediction
----------------------

The model now keeps an age history for each watched key: the written age, the learn or refresh, and
each relocation, each within the span of cycles in which it took effect. It counts time in row visits
since the setting, so that visit n takes row first + n - 1. For every first row and every count of
visits before each event that the windows allow, it applies the note's rule and gives the visit that
takes the key to 7, and it gives the bound:

* A learn or refresh between visits i - 1 and i allows no removal before visit i + 3072, and asks for
  it by visit i - 1 + (7 + n) x 512.
* A written age a stands for a learn between the visits of the row a + 1 and a periods before its next
  visit. For an entry that stays in its row, both ends of the bound then fall on the visit that takes
  it from 6 to 7.

A lookup that finds the key and the next one that misses it give the visits in which it was removed.
The run fails when those lie outside the bound or outside the prediction, when a case's relocations
were not seen, and when a sweep lacks a move surely before the visit or one surely after it.

Run aging-1, frozen RTL
-----------------------

Run aging-1 is the bench at commit ae84f38 on the frozen RTL, built and run by hand and then by the
sign-off command (``signoff run signoff/fdb.toml --only bench -j 2``), which gave::

  FAIL  bench        15 of 16 items passed, 454 s
          fail run/test=aging: BENCH FAIL, after: ERROR 1007840.0 ns core edge 78737: aging: not reached to nearer ...

The other eleven runs pass. The aging run fails on 17 keys, every one removed before the bound, while
the other cases and all markers pass. The failing residents are those moved to a row nearer in the
scanner's order at age 1 or more: the resident moved from a passed row to one not reached, the one
moved within the rows ahead to a nearer row, both residents moved twice, the resident refreshed before
the scanner passed its row, and six points of each sweep. Among the bench's lines::

  ERROR 1014355.2 ns core edge 79246: aging: passed to not reached vid b22 mac 90b24481bb1c (rows 0/101 to 1/125 in edges 77870 to 77871) removed at visit 125 to 127 (edge 79239), predicted 638 to 638, bound 614 to 1126: removed before the bound
  ERROR 1007840.0 ns core edge 78737: aging: not reached to nearer vid f34 mac fac9cec5ae8d (rows 0/133 to 1/117 in edges 78254 to 78255) removed at visit 117 to 119 (edge 78730), predicted 630 to 630, bound 134 to 646: removed before the bound
  ERROR 1055417.6 ns core edge 82454: aging: twice, second farther vid 9f7 mac 2e4bc6d86044 (rows 0/127 to 1/151 in edges 79534 to 79535 to 2/175 in edges 79625 to 79626) removed at visit 175 to 177 (edge 82447), predicted 688 to 688, bound 640 to 1664: removed before the bound
  ERROR 1088121.6 ns core edge 85009: aging: old row sweep 6 vid 5c8 mac fe30eada1b0c (rows 0/203 to 1/215 in edges 84199 to 84200) removed at visit 215 to 217 (edge 85002), predicted 728 to 728, bound 716 to 1228: removed before the bound
  ERROR 3107923.2 ns core edge 242806: aging: refresh, pass, move vid 6ee mac 5014ae344f30 (rows 0/97 to 1/121 in edges 77614 to 77615) removed at visit 2681 to 2682 (edge 242799), predicted 3194 to 3194, bound 3157 to 4182: removed before the bound

Visits are counted from the set aging command at edge 71101, 512 to a period. The resident of the first
line (vid b22, mac 90b24481bb1c) was written to age 5 in row 0/101 and aged to 6 when the scanner passed
row 101. It moved to 1/125 at edge 77871, with the scanner near row 105, and the frozen engine kept age
6, so the visit of row 125 in the same pass removed it at edge 79239 (1,014 us), 487 visits before the
bound. The refreshed resident of the last line was removed 5.07 periods after its refresh.

Run aging-2, fixed RTL
----------------------

Run aging-2 is the same bench built on a copy of the fix's RTL (branch fix, commit f0d1171). All twelve
runs pass, and every key of the aging run is removed at the predicted visit.

========================= ============= =========== ============== ==============
case                      bound         predicted   aging-1        aging-2
========================= ============= =========== ============== ==============
refresh, pass, move       3157 to 4182  3194        2681 to 2682   3193 to 3194
passed to not reached     614 to 1126   638         125 to 127     636 to 638
not reached to passed     138 to 650    618         617 to 619     617 to 618
not reached to nearer     134 to 646    630         117 to 119     629 to 630
not reached to farther    120 to 632    136         134 to 136     135 to 136
twice, second farther     640 to 1664   688         175 to 177     687 to 689
twice, second nearer      654 to 1678   1190        165 to 166     1189 to 1190
pass, move, refresh       3185 to 3698  3196        3195 to 3196   3195 to 3196
========================= ============= =========== ============== ==============

The sweeps moved every resident, at the same edges in both runs. Against the window of the swept visit:

=========== ======================= ============================ ===================
sweep       moves before the window moves within the window      moves after it
=========== ======================= ============================ ===================
old row     points 0 to 3           points 4 to 8                points 9 to 11
new row     points 0 to 3           points 4 to 8                points 9 to 11
=========== ======================= ============================ ===================

On the frozen RTL, old row points 6 to 11 and new row points 0 to 5 failed. That places each visit
between 22 and 42 cycles into its window.

Run times
---------

Times of the bench runs in the simulator on a shared machine, against those of signoff-9. The aging-1
and aging-2 columns are runs one after another by hand at commit ae84f38, and the last column is the
sign-off command's run of aging-1.

============================== ========= ========= ========= ===============
run                            signoff-9 aging-1   aging-2   aging-1, signoff
============================== ========= ========= ========= ===============
test=aging                     1.59 s    8.28 s    6.85 s    5.25 s
test=directed                  4.89 s    5.12 s    5.61 s    4.78 s
test=fill                      4.38 s    2.94 s    3.21 s    3.58 s
test=mixed,seed=1              2.49 s    2.55 s    3.46 s    2.69 s
test=mixed,seed=2              3.73 s    2.26 s    3.25 s    2.03 s
test=ordering                  1.42 s    1.11 s    0.91 s    1.35 s
test=power_on (three runs)     0.28 s    0.27 s    0.26 s    0.22 s
test=reset_sweep               1.98 s    1.29 s    1.19 s    1.00 s
test=resets                    0.29 s    0.34 s    0.29 s    0.23 s
test=workload                  0.67 s    0.68 s    0.58 s    0.63 s
all twelve                     21.7 s    24.8 s    25.6 s    21.8 s
============================== ========= ========= ========= ===============

The aging run now simulates 3.57 ms instead of 0.89 ms, most of it the six periods after the refreshes.
On the loaded machine it took from 5.0 to 8.3 s in the runs behind this record, and the twelve runs
together from 20.6 to 25.6 s.

Not run
-------

Runs aging-1 and aging-2 made no gate-level runs and no mutant check. The release run signoff-10 made
both on the patched revisions: the aging run passes on fdb_fix's and fdb_eco's spliced and final
netlists (gatesim 24 of 24 each), and the mutant check of fdb_fix takes 2,716 s with the longer run.
The new steps are part of the fix's patch, so the frozen base's bench (level fdb) does not hold them.
