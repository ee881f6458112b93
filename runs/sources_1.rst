Patched copies 1: the copies of both fixes in a build folder of the project
===========================================================================

The landing check at commit 45ab0dc failed, and the cause was the step that makes the fixes' copies of
``rtl/`` and ``tb/``. This record gives the failure, its cause, what it touched, the fix and the runs
that show it.

The failure
-----------

CI at 45ab0dc (``.ci/run`` in a fresh clone with ``build/`` made as a folder of the clone, 878 s) failed
one of its three steps::

  relocation checks: directed run passed with the checks compiled in
  relocation checks passed the frozen RTL (exit 0, log build/relocation_checks/fault.log)
  2 passed, 1 failed

Run ``sources-1`` repeated it in a fresh clone at 45ab0dc with ``build/`` as a folder of the clone and
no HOME: ``make relocation-sources`` then ``make relocation-checks relocation-checks-fault`` fail the
same way in 9 s. The copy's log holds nine lines ``Skipped patch 'rtl/fdb_engine.sv'.`` and so on, one
for each file of the aging patch (five) and of the relocation patch (four), and no ``Applied`` line.
The fixed and the frozen runs' logs are the same 117,203,649 bytes, and neither holds the directed
run's orphan steps, since the copy's bench is the frozen one.

The cause
---------

``scripts/eco_sources.py`` copies ``rtl/`` and ``tb/`` to ``build/<stage>/src`` and runs ``git apply``
there. Outside a git work tree that applies the patch to the copy. Where ``build/`` is a folder of the
clone, git finds the project's repository above the copy, reads the patch's paths from the repository's
top, skips every file that lies outside the current folder, and still exits 0. Every run made here
until now had ``build/`` as a link to a folder outside the clone, the release runs signoff-10 and
signoff-11 and the CI runs ci-12 and ci-13 too, so git found no repository and applied every file
(their copies' logs show nine ``Applied patch ... cleanly.`` lines).

What it touched
---------------

* CI's function checks on fdb_fix (lock, design, bench, coverage, mutants) ran on an unpatched copy,
  that is on the frozen RTL and bench, wherever ``build/`` was a folder of the clone. The same script,
  with the aging patch alone, made the copy at release 1.3, and ``.ci/run`` made ``build/`` as a folder
  then too, so by the same cause CI's fdb_fix checks at release 1.3's landings checked the frozen design
  as well (found by reading the script; those CI logs were not read here). The relocation context checks, new at 45ab0dc, were the
  first step whose verdict depended on the copy being patched.
* A release run made with ``build/`` as a folder of the clone would have built and checked fdb_fix
  from unpatched copies; no such run was made before the fix. The release figures of signoff-10 and
  signoff-11 came from linked build folders and are not touched.

The fix
-------

Commit 53eb736: the copy's ``git apply`` runs with ``GIT_CEILING_DIRECTORIES`` set to the copy's parent
folder, so git looks for no repository above the copy, and the script fails unless every file that a
patch names is reported as applied. ``make sources-fault`` makes the copy inside the clone's own folder
with the ceiling taken off, where the check must fail, and CI runs it::

  eco/aging_fix.patch: not applied to rtl/fdb_engine.sv, rtl/fdb_pkg.sv, rtl/fdb_sequencer.sv, tb/fdb_model.sv, tb/fdb_tests.svh (0 of 5 files applied)
  the copy's check failed on skipped files, as it must

Run ``sources-2``: in the clone of ``sources-1`` (``build/`` a folder of the clone), with the fixed script,
``make relocation-sources fix-sources`` made copies whose files are byte for byte those of signoff-11's
copies with both patches and with the aging patch, and those of signoff-10's aging copy (``diff -r``, no
difference). ``make relocation-checks relocation-checks-fault`` then passed on the fix and failed 15
times on the frozen RTL, as in signoff-11, in 14 s::

  ERROR 3562240.0 ns core edge 278300: relocation context 0: stage-4 owner bit set in state 1
  relocation checks failed 15 times on the frozen RTL, as they must

Run ``ci-14``: ``.ci/run`` in a fresh clone at 53eb736, with ``build/`` made by it as a folder of the clone
and an empty HOME, beside the release run signoff-12, took 1,238 s (release 1.3's CI: 1,450 s), 3
passed and 0 failed. Its copy applied all nine files, ``make sources-fault`` failed as it must, the
context checks passed on the fix and failed 15 times on the frozen RTL, and the function checks ran on
the patched copy (bench 16 of 16 in 941 s, mutants passed at 1,134 s with survivors 5, 19, 22 and 108,
as in signoff-11)::

  PASS signoff lock, design, bench, coverage, mutants
  PASS flow through placement, equivalence, early sign-off, floorplan check
  PASS patched copies' check fault, relocation context checks on the fix, and their failure on the frozen RTL
  CI took 1238 s
  3 passed, 0 failed

Run ``ci-15``: the same at commit c8c8414, alone on the machine: 1,347 s, 3 passed and 0 failed (bench
16 of 16 at 1,033 s, mutants passed at 1,239 s).
