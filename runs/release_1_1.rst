release_1_1: the release run of signoff_02
==========================================

``signoff run signoff/uwbrx.toml --release -j 12 --out
build/signoff/uwbrx_release`` ran on 2026-12-24 from 01:55 to 02:08 UTC in
the checkout of commit ab75701 that ``make signoff`` had just built as run
signoff_02 (``runs/signoff_02.rst``), on the same database and GDS. A release
run admits no open item, so the mutant check, listed as open in
``signoff/pending`` with a reason that starts with ``tool:``, counts as
failed, and the verdict is ``SIGNOFF FAIL``. Every other check passed, and
the record check found the run's figures within 2 % of ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  placement    3 of 3 items passed, 18 s
    PASS  bench        13 of 13 items passed, 22 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  antenna      1 of 1 items passed, 39 s
    PASS  grid         11 of 11 items passed, 42 s
    PASS  parasitics   3 of 3 items passed, 81 s
    PASS  electrical   28 of 28 items passed, 86 s
    PASS  corners      15 of 15 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  crossings    12 of 12 items passed, 91 s
    PASS  slack        63 of 63 items passed, 92 s
    PASS  macros       15 of 15 items passed, 143 s
    PASS  constrained  26 of 26 items passed, 146 s
    PASS  clocks       18 of 18 items passed, 147 s
    PASS  exceptions   3 of 3 items passed, 147 s
    PASS  sdc          31 of 31 items passed, 147 s
    PASS  coverage     3 of 3 items passed, 161 s
    PASS  gatesim      16 of 16 items passed, 279 s
    PASS  power        5 of 5 items passed, 287 s
    PASS  routing      5 of 5 items passed, 319 s
    PASS  ir           2 of 2 items passed, 354 s
    PASS  rtl          7 of 7 items passed, 440 s
    FAIL  mutants      1 of 2 items passed, 471 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (6 others proved equivalent)
    PASS  drc          3 of 3 items passed, 800 s
    PASS  lvs          20 of 20 items passed, 802 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL uwbrx (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The die is therefore not signed off. Release 1.1 goes on from this database:
the hand-off that ``make signoff`` built in run signoff_02
(``doc/handoff.rst``) is the delivery, with the mutant bar (25 of 30 against
26) as its one open item. Its cause, the three attempts and the project's
proofs that stand in for sign-off's are in ``runs/mutants.rst``. The hand-off
was not built again after the release run, because the release run reads
the same database and changes nothing in it.
