Mutants 3
=========

Mutant 102 of the draw (``fdb_sequencer.sv:560``, the aging timer's test for an empty low half stuck
at 0) survived run ``mutants-3``. With it the low half of the timer wraps without a borrow from the high
half, so an ``age_tick`` of 4096 or more never fires and the scanner stops. No bench run used such an
``age_tick`` with entries whose removal could be predicted by the visit, so none saw it.

The aging test
--------------

We added a bench run, ``+test=aging``. It learns one key for each row of bank 0 on port 9 and raises
every entry to age 6 by raw write, which keeps the port's count. Each row visit then removes exactly one
entry, wherever the scanner stands, which the ports do not show. The run sets ``age_tick`` to 4096
(empty low half) and then to 5000 (both halves), and refills the emptied rows in between.

The reference model now predicts the row visits since the last setting: visit ``n`` ends no earlier
than ``n * age_tick`` cycles after the command was sent, and at most 64 cycles later than
``n * age_tick`` after its response. Half an ``age_tick`` after each predicted visit, the run reads
port 9's count and looks up all 512 keys, and both must show exactly the predicted number of removals.
The run also fails if a step falls where the prediction is not a single number. The interface note does
not say when the first visit follows a new setting, and the model takes it as one ``age_tick`` after the
setting, like every later visit.

======== ========================= ============================ ============================
step     predicted visits          port 9 count (4096, 5000)    keys removed (4096, 5000)
======== ========================= ============================ ============================
0        0                         512, 512                     0, 0
1        1                         511, 511                     1, 1
2        2                         510, 510                     2, 2
3        3                         509, 509                     3, 3
======== ========================= ============================ ============================

The run takes 891 us of simulated time and 2.3 s in Verilator. The twelve runs together took 26.3 s in
run ``mutants-4a`` and 18.7 s in ``mutants-4``, within the bench's 40 s.

Runs
----

Both runs were made at commit 76defe4 with ``-j 4``, each with its own ``--out``. Run ``mutants-4a``
(``signoff run signoff/fdb.toml -j 4 --only bench``) passed all twelve runs in 450 s, most of it the
build. Run ``mutants-4`` (``signoff run signoff/fdb.toml -j 4 --only lock,design,bench,mutants``)
passed lock, design and bench (868 s on a loaded machine) and the mutant check (1,209 s)::

  all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
  control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

and in its mutant table::

  102,control,caught,test=aging,"rtl/fdb_sequencer.sv:560: 'tick[11:0] == '0' stuck at 0, ..."

Under the mutant the run fails at the first step after a visit::

  ERROR 529355.1 ns core edge 41356: aging: age_tick 4096, step 1: port 9 count 512, expected 511 to 511
  ERROR 532761.6 ns core edge 41622: aging: age_tick 4096, step 1: 0 keys removed, expected 1 to 1

The RTL was not changed, so the draw is that of ``mutants-3``, with mutants 15 and 107 set aside as
before.

============ ============================= ================================
run          all modules (26 of 30 needed) control logic (14 of 20 needed)
============ ============================= ================================
mutants-3    26 of 30                      17 of 20
mutants-4    26 of 30                      18 of 20
============ ============================= ================================

Survivors left
--------------

Mutants 1, 5, 19 and 22 (all modules) and 104 and 108 (control logic) survive as in ``mutants-3``. The
record Mutants 2, section Survivors left, gives for each why no port shows it.

Not run
-------

The gate-level runs of the bench were not made again, so the aging run has not yet run on the
synthesized and final netlists. Coverage was run again at commit 0a71664 (run ``coverage-3``,
``signoff run signoff/fdb.toml -j 4 --only coverage``) and gave the figures of signoff-4, lines 98.679%
and branches 96.115%. The model's visit prediction holds only for an ``age_tick`` of 16
or more with write slots free, and only the aging run uses it.
