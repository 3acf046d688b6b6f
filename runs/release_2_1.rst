release_2_1: the release run of signoff_08
==========================================

``signoff run signoff/uwbrx.toml --release -j 12 --out
build/signoff/uwbrx_release`` ran on 2026-12-25 from 02:46 to 03:02 UTC in
the checkout of run signoff_08, a clean clone of commit ccc7427 in the
project's working folder. Run signoff_08 had built that checkout with ``make
signoff`` from an empty build folder, and the release run read its
database, GDS and hand-off views. Commit ccc7427 holds the figures of run
signoff_07 in ``runs/signoff.csv``, and its RTL, testbench, constraints,
layout scripts and sign-off configuration equal those of commit 18f8bca,
which signoff_07 built, so the record check compared a second build with
the figures of the first.

The verdict is ``SIGNOFF PASS`` at level ``uwbrx`` with 30 checks passed.
The lock was compared and passed, ``signoff/pending`` is empty, and the
record check found every figure within 2 % of ``runs/signoff.csv``, each
equal to the recorded value as printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        14 of 14 items passed, 73 s
    PASS  slack        63 of 63 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 195 s
    PASS  clocks       18 of 18 items passed, 246 s
    PASS  gatesim      18 of 18 items passed, 378 s
    PASS  ir           2 of 2 items passed, 454 s
    PASS  mutants      2 of 2 items passed, 597 s
    PASS  drc          3 of 3 items passed, 894 s
    PASS  lvs          20 of 20 items passed, 920 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS uwbrx: 30 passed; not applicable: frozen, rebuilt, levels, faults

    setup_slack_ns | 1.0869, recorded as 1.0869 (within 0.15)
    hold_slack_ns | 0.066298, recorded as 0.066298 (within 0.15)
    power_mw | 105.64, recorded as 105.64 (within 2.11)
    synth_cells | 33793, recorded as 33793 (within 676)

Every other check (size, placement, structure, antenna, grid, crossings,
equiv, parasitics, electrical, corners, constrained, exceptions, sdc,
macros, power, routing, rtl, goals) passed as well. The mutant draw and its
verdicts equal signoff_07's: 27 of 30 and 15 of 20 (``runs/mutants.rst``).

Earlier release run
-------------------

The first release run of 2.1 ran on 2026-12-25 from 00:08 to 00:26 UTC on
the build of run signoff_07 itself, from a checkout of commit c7c7df7, and
also ended ``SIGNOFF PASS`` with 30 checks passed and the record within
2 %. There the record check compared signoff_07's figures with themselves,
which is why the run above was made on a second build.
