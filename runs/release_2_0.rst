release_2_0: the release run of signoff_06
==========================================

``signoff run signoff/uwbrx.toml --release -j 12 --out
build/signoff/uwbrx_release`` ran on 2026-12-24 from 18:00 to 18:15 UTC in a
checkout of commit 198103c, the commit that ``make signoff`` had just built
as run signoff_06 (``runs/signoff_06.rst``), on the same database, GDS and
hand-off views. That checkout stood in the project's working folder, so the
lock was compared this time and passed. A release run admits no open item,
so the mutant check, listed in ``signoff/pending`` with a reason that starts
with ``tool:``, counts as failed, and the verdict is ``SIGNOFF FAIL``.
Every other check passed, and the record check found the figures within
2 % of ``runs/signoff.csv``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  placement    3 of 3 items passed, 20 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  antenna      1 of 1 items passed, 49 s
    PASS  grid         11 of 11 items passed, 51 s
    PASS  bench        14 of 14 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 101 s
    PASS  crossings    12 of 12 items passed, 102 s
    PASS  parasitics   3 of 3 items passed, 109 s
    PASS  electrical   28 of 28 items passed, 111 s
    PASS  corners      15 of 15 items passed, 112 s
    PASS  slack        63 of 63 items passed, 116 s
    PASS  exceptions   3 of 3 items passed, 193 s
    PASS  clocks       18 of 18 items passed, 196 s
    PASS  constrained  26 of 26 items passed, 196 s
    PASS  sdc          31 of 31 items passed, 196 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  macros       15 of 15 items passed, 242 s
    PASS  power        5 of 5 items passed, 335 s
    PASS  gatesim      18 of 18 items passed, 360 s
    PASS  rtl          7 of 7 items passed, 362 s
    PASS  routing      5 of 5 items passed, 363 s
    PASS  ir           2 of 2 items passed, 410 s
    FAIL  mutants      1 of 2 items passed, 586 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    PASS  lvs          20 of 20 items passed, 869 s
    PASS  drc          3 of 3 items passed, 887 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL uwbrx (not signed off): 29 passed; failed: mutants;
    not applicable: frozen, rebuilt, levels, faults

Release 2.0 is therefore not signed off. Every target of the specification
is met but the mutant bar, whose shortfall is answered in
``runs/mutants.rst``, and the hand-off goes on from this database as for
releases 1.1 and 1.2.
