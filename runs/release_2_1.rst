release_2_1: the release run of signoff_07
==========================================

``signoff run signoff/uwbrx.toml --release -j 12 --out
build/signoff/uwbrx_release`` ran on 2026-12-25 from 00:08 to 00:26 UTC in
the checkout of run signoff_07, in the project's working folder, moved to
commit c7c7df7. That commit adds signoff_07's figures (``runs/signoff.csv``)
and layout picture to commit 18f8bca, which signoff_07 had built with
``make signoff`` from a clean clone and an empty build folder; the RTL,
constraints, layout scripts and sign-off configuration of the two commits
are equal. The run read signoff_07's database, GDS and hand-off views.

The verdict is ``SIGNOFF PASS`` at level ``uwbrx`` with 30 checks passed.
The lock was compared and passed, ``signoff/pending`` is empty, and the
record check found every figure within 2 % of ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        14 of 14 items passed, 37 s
    PASS  slack        63 of 63 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  clocks       18 of 18 items passed, 197 s
    PASS  gatesim      18 of 18 items passed, 404 s
    PASS  ir           2 of 2 items passed, 495 s
    PASS  mutants      2 of 2 items passed, 642 s
    PASS  drc          3 of 3 items passed, 894 s
    PASS  lvs          20 of 20 items passed, 1030 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS uwbrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check (size, placement, structure, antenna, grid, crossings,
equiv, parasitics, electrical, corners, constrained, exceptions, sdc,
macros, power, routing, rtl, goals) passed as well. The mutant draw and its
verdicts equal signoff_07's: 27 of 30 and 15 of 20 (``runs/mutants.rst``).

Not done: the release plan asks for a second ``make signoff`` from a clean
checkout of the commit that holds the recorded figures, and this release run
on that second build. Here the release run read the build of the recorded
run itself, so the record check compared signoff_07's figures with
themselves, and the reproduction of those figures from a new build was not
shown.
