signoff_05: release 2.0 with the crossing and pad fixes
=======================================================

``make signoff THREADS=4 SIGNOFF_JOBS=12 RUN_NAME=signoff_05`` ran on
2026-12-24 from 14:59 to 16:26 UTC, from a clean checkout of commit f7a3155
with an empty build folder. The sign-off command ended ``SIGNOFF OPEN``,
with mutants the one open check, as ``signoff/pending`` lists it::

    PASS  crossings    12 of 12 items passed, 108 s
    PASS  clocks       18 of 18 items passed, 223 s
    OPEN  mutants      1 of 2 items passed, 651 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    PASS  lvs          20 of 20 items passed, 1098 s
    PASS  drc          3 of 3 items passed, 2482 s
    SIGNOFF OPEN uwbrx (not signed off): 27 passed; open: mutants;
    not applicable: lock, frozen, rebuilt, levels, faults, record

One of the project's own checks failed: ``scan-shift-mutant23`` stopped
before its simulation with ``no flop is clocked by _00521_``. Its netlist
edit looked for the flops of sample FIFO entry 6's clock gate on the gate's
output net, which holds them directly on the placed netlist where the check
had been tried, but on the routed netlist drives the root buffer of the
gate's clock tree. The edit now follows the gated clock through the tree's
buffers and inverters (commit ca85888). On signoff_05's own routed netlist
it then failed chain 7, which holds the gate's 32 flops, and passed the
other seven, as the check requires. Every other project check passed.

The run's figures are those of signoff_06, which repeated it from a clean
checkout with the mended check (``runs/signoff_06.rst``).
