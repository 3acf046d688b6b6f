signoff_08: release 2.1, rebuilt from a clean checkout
======================================================

``make signoff THREADS=4 RUN_NAME=signoff_08`` ran on 2026-12-25 from 01:07
to 02:46 UTC (99 minutes), in a clean clone of commit ccc7427 in the
project's working folder with an empty build folder. Commit ccc7427 holds
signoff_07's figures in ``runs/signoff.csv``, and its RTL, testbench,
constraints, layout scripts and sign-off configuration equal those of commit
18f8bca, which signoff_07 built. The later commits add documents, run
records and the metal revision's own target, which ``make signoff`` does not
run. The run built synthesis, the layout, the GDS with bond pads, seal ring
and fill and the hand-off views, then ran the sign-off command whole with
``--record`` and every one of the project's own checks.

The sign-off command ended ``SIGNOFF PASS``, with 29 checks passed and the
lock compared, and ``make signoff`` ended with exit status 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        14 of 14 items passed, 221 s
    PASS  slack        63 of 63 items passed, 320 s
    PASS  lvs          20 of 20 items passed, 1676 s
    PASS  rtl          7 of 7 items passed, 1955 s
    PASS  ir           2 of 2 items passed, 1978 s
    PASS  clocks       18 of 18 items passed, 2121 s
    PASS  gatesim      18 of 18 items passed, 2373 s
    PASS  mutants      2 of 2 items passed, 2809 s
    PASS  drc          3 of 3 items passed, 3143 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS uwbrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks in the same run::

    PASS: 29 checks on build/flow/final.def
    SCAN SHIFT PASS
    PASS: the shift simulation caught mutant 23 in chain 7 and passed the others
    XCHECK PASS
    formal: 0 failed
    PASS: global and window densities of Activ and GatPoly within the kit's limits
    IR PASS: each rail within 1.6 % at the workload's power and 2.0 % at 1.25 times it
    EQUIV PASS

Against signoff_07
------------------

The ``runs/signoff.csv`` that ``--record`` wrote is equal byte for byte to
the committed file, so every recorded figure came out as in signoff_07.
Every item of every check in the two reports (``report.json``) reads the
same, once the build folders' paths are set aside, and the only figure that
differs is the bench's simulation time, 20.1 s against 18.1 s, measured on a
machine that ran other work beside it. The mutant draw and its verdicts are
signoff_07's: 27 of 30 and 15 of 20.

==============================================  ======================  ======================
Figure                                          signoff_07              signoff_08
==============================================  ======================  ======================
synthesis netlist, final DEF, routed netlist    (reference)             equal byte for byte
hand-off Liberty and SPEF, slow corner          (reference)             equal byte for byte
setup, func, slow                               +1.0869 ns              +1.0869 ns
worst hold (sign-off)                           +0.0663 ns              +0.0663 ns
power over the peak workload                    105.643 mW              105.643 mW
cell area (sign-off)                            851,162 um2             851,162 um2
wire length                                     2,453,870 um            2,453,870 um
bench, sign-off's measure                       18.1 s                  20.1 s
mutants, all / control                          27 of 30 / 15 of 20     27 of 30 / 15 of 20
==============================================  ======================  ======================

The final GDS differs from signoff_07's in its bytes but not in its
shapes: the project's layer XOR (``scripts/layer_xor.py``, run by hand on
the two files) compared 603 cells, found none changed and every layer equal,
and so ended with its verdict for a missing edit, ``LAYER XOR FAIL: the two
layouts are equal``. The hand-off's LEF, netlists, SPEF and Liberty files of
all three corners are equal byte for byte to signoff_07's, and its timing,
clock and equivalence reports equal line for line but for the run and
commit that they name.

The hand-off reports of this run name it (``run signoff_08, commit
ccc7427``), where those of signoff_07 read ``unnamed``, because
``RUN_NAME`` was not given then.
