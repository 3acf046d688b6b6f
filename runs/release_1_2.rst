release_1_2: the release runs of signoff_03
===========================================

``signoff run signoff/uwbrx.toml --release -j 12 --out
build/signoff/uwbrx_release`` and then ``signoff run
signoff/uwbrx_eco1.toml --release -j 12 --out
build/signoff/uwbrx_eco1_release`` ran on 2026-12-24 from 07:09 to 07:41
UTC, one after the other, in the checkout of commit be6a1fb that ``make
signoff`` had just built as run signoff_03 (``runs/signoff_03.rst``), on the
same databases and GDS files. A release run admits no open item, so at each
level the mutant check, listed as open in ``signoff/pending`` with a reason
that starts with ``tool:``, counts as failed, and the verdict is ``SIGNOFF
FAIL``. Every other check passed, and the record check found each level's
figures within 2 % of ``runs/signoff.csv``.

Release 1.1 (14 minutes)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  placement    3 of 3 items passed, 18 s
    PASS  bench        13 of 13 items passed, 24 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  antenna      1 of 1 items passed, 41 s
    PASS  grid         11 of 11 items passed, 42 s
    PASS  crossings    12 of 12 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 89 s
    PASS  parasitics   3 of 3 items passed, 116 s
    PASS  electrical   28 of 28 items passed, 121 s
    PASS  corners      15 of 15 items passed, 124 s
    PASS  slack        63 of 63 items passed, 127 s
    PASS  coverage     3 of 3 items passed, 167 s
    PASS  clocks       18 of 18 items passed, 183 s
    PASS  constrained  26 of 26 items passed, 183 s
    PASS  exceptions   3 of 3 items passed, 184 s
    PASS  sdc          31 of 31 items passed, 184 s
    PASS  macros       15 of 15 items passed, 283 s
    PASS  gatesim      16 of 16 items passed, 299 s
    PASS  routing      5 of 5 items passed, 314 s
    PASS  power        5 of 5 items passed, 323 s
    PASS  ir           2 of 2 items passed, 401 s
    PASS  rtl          7 of 7 items passed, 452 s
    FAIL  mutants      1 of 2 items passed, 500 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (6 others proved equivalent)
    PASS  drc          3 of 3 items passed, 816 s
    PASS  lvs          20 of 20 items passed, 859 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL uwbrx (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Revision 1 (17 minutes)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  placement    3 of 3 items passed, 24 s
    PASS  bench        14 of 14 items passed, 24 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  antenna      1 of 1 items passed, 43 s
    PASS  grid         11 of 11 items passed, 52 s
    PASS  parasitics   3 of 3 items passed, 97 s
    PASS  electrical   28 of 28 items passed, 101 s
    PASS  corners      15 of 15 items passed, 102 s
    PASS  crossings    12 of 12 items passed, 103 s
    PASS  slack        63 of 63 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  clocks       18 of 18 items passed, 168 s
    PASS  exceptions   3 of 3 items passed, 168 s
    PASS  constrained  26 of 26 items passed, 168 s
    PASS  sdc          31 of 31 items passed, 168 s
    PASS  frozen       11 of 11 items passed, 212 s
    PASS  coverage     3 of 3 items passed, 234 s
    PASS  macros       15 of 15 items passed, 290 s
    PASS  gatesim      18 of 18 items passed, 336 s
    PASS  power        5 of 5 items passed, 365 s
    PASS  routing      5 of 5 items passed, 366 s
    PASS  ir           2 of 2 items passed, 446 s
    PASS  rtl          7 of 7 items passed, 512 s
    FAIL  mutants      1 of 2 items passed, 512 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (6 others proved equivalent)
    PASS  drc          3 of 3 items passed, 870 s
    PASS  lvs          20 of 20 items passed, 1000 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL uwbrx_eco1 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Neither die is therefore signed off. Release 1.2 is revision 1 from this
build: its hand-off in ``build/eco1/handoff`` (``doc/handoff.rst``) is the
delivery, beside release 1.1's in ``build/handoff``, with the mutant bar
(25 of 30 against 26 at both levels) as the one open item. Its cause, the
three attempts and the project's proofs that stand in for sign-off's are in
``runs/mutants.rst``. The hand-offs were not built again after the release
runs, which read the same databases and change nothing in them.
