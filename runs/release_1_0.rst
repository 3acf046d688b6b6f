release_1_0: the release run of signoff_01
==========================================

``signoff run signoff/uwbrx.toml --release -j 12`` ran on 2026-12-23 from
19:22 to 19:42 UTC in the checkout of commit e1ba55a that ``make signoff``
had just built as run signoff_01 (``runs/signoff_01.rst``), on the same
database and GDS. A release run admits no open item, so the mutant check,
listed as open in ``signoff/pending``, counts as failed, and the verdict is
``SIGNOFF FAIL``. Every other check passed, and the record check found the
run's figures within 2 % of ``runs/signoff.csv``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 25 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  bench        13 of 13 items passed, 35 s
    PASS  antenna      1 of 1 items passed, 58 s
    PASS  grid         11 of 11 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  parasitics   3 of 3 items passed, 119 s
    PASS  crossings    12 of 12 items passed, 120 s
    PASS  electrical   28 of 28 items passed, 125 s
    PASS  corners      15 of 15 items passed, 128 s
    PASS  slack        63 of 63 items passed, 130 s
    PASS  coverage     3 of 3 items passed, 176 s
    PASS  macros       15 of 15 items passed, 212 s
    PASS  exceptions   3 of 3 items passed, 222 s
    PASS  constrained  26 of 26 items passed, 224 s
    PASS  clocks       18 of 18 items passed, 224 s
    PASS  sdc          31 of 31 items passed, 224 s
    PASS  power        5 of 5 items passed, 330 s
    PASS  gatesim      16 of 16 items passed, 373 s
    PASS  routing      5 of 5 items passed, 374 s
    PASS  ir           2 of 2 items passed, 438 s
    FAIL  mutants      1 of 2 items passed, 520 s
    PASS  rtl          7 of 7 items passed, 562 s
    PASS  drc          3 of 3 items passed, 993 s
    PASS  lvs          20 of 20 items passed, 1159 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL uwbrx (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The die is therefore not signed off. Release 1.0 goes on from this database:
the hand-off of signoff_01 (``doc/handoff.rst``) is the delivery, with the
mutant bar (25 of 30 against 26) as its one open item and its cause in
``runs/mutants.rst``.
