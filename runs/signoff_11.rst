signoff_11: signoff_10's layout signed off again with the core-reset drop scan in the bench
===========================================================================================

``make layout THREADS=4 RUN_NAME=signoff_11`` built the die in a new,
empty build folder on 2026-12-26 from the RTL, constraints and layout
scripts of commit a9b428f, which are those of signoff_10 (commit 9adb2d9).
``make signoff THREADS=4 SIGNOFF_JOBS=12 RUN_NAME=signoff_11`` then ran the
sign-off command whole with ``--record`` at level ``uwbrx``, and every one of
the project's own checks, on commit 7e9331a. The same build was then signed
off at level ``uwbrx_160`` with ``signoff run signoff/uwbrx_160.toml --record
-j 10``.

The bench differs from signoff_10's in its ``resets`` run: a core reset
scanned over 24 core edges of a drop and a read of ``ERRORS`` after
power-up (``runs/drop_reset.rst``). The design files list the same ten
runs.

The layout came out as signoff_10's: the same cell count after synthesis
(34,360 instances by sign-off's count), the same cell area and wire length,
the same slack, power and drop figures, and the project's drop estimate
again 12.55 mV at the workload's power. The 16 figures that the sign-off
command wrote to ``runs/signoff.csv`` at level ``uwbrx`` equal the recorded
ones.

Level uwbrx
-----------

The sign-off command ended ``SIGNOFF PASS``, with 29 checks passed and the
lock compared::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 92 s
    PASS  slack        63 of 63 items passed, 126 s
    PASS  clocks       18 of 18 items passed, 209 s
    PASS  coverage     3 of 3 items passed, 210 s
    PASS  ir           2 of 2 items passed, 645 s
    PASS  gatesim      20 of 20 items passed, 654 s
    PASS  mutants      2 of 2 items passed, 941 s
    PASS  lvs          20 of 20 items passed, 1203 s
    PASS  drc          3 of 3 items passed, 2644 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS uwbrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Gate simulation ran the new ``resets`` run on the synthesized and the final
netlist from three random starts and from all ones, and passed, the read
of ``ERRORS`` after power-up among its checks. Every own check of ``make
signoff`` passed, as in signoff_10: the layout checks and their spoiled
layouts, scan shift and its mutant, the reset X check, the drop estimate,
formal (12 proofs, the grant monitor and 14 spoiled tasks), density, the
tap runs at 8, 16 and 32 taps, the mode probe.

==============================================  ======================  ======================
Figure                                          signoff_10              signoff_11
==============================================  ======================  ======================
setup, func, slow                               +0.731 ns               +0.731 ns
worst hold (fast, shift)                        +0.050 ns               +0.050 ns
test-mode port skew, slow (bar 1.2 ns)          0.649 ns                0.649 ns
power over the peak workload                    106.4 mW                106.4 mW
static IR drop, VDD                             1.12 %                  1.12 %
coverage, lines / branches                      98.6 % / 97.1 %         98.6 % / 97.1 %
mutants, all / control                          28 of 30 / 16 of 20     28 of 30 / 16 of 20
bench, sign-off's measure                       44 s (10 runs)          43 s (10 runs)
==============================================  ======================  ======================

The bench time was taken while the sign-off command ran its other checks
on twelve jobs; it is above the 40 s that the design files declare, which
sign-off reports as a note.

Level uwbrx_160
---------------

The same build at level ``uwbrx_160`` ended with slack open, the row
``uwbrx_160:slack`` of ``signoff/pending``, and 28 checks passed, with the
same misses as in signoff_10::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 56 s
    OPEN  slack        61 of 63 items passed, 160 s
          fail recovery/func/slow_1p08V_125C: -0.22399 ns (at least 0),
          u_core.u_core_rst_sync.u_sync.u_stage2/Q to u_core.u_accumulator.add_select[0]$_DFF_PN0_/RESET_B;
          14 of 6556 endpoints miss, by 1.076 ns in all
          fail setup/func/slow_1p08V_125C: -0.49864 ns (at least 0),
          u_core.u_matched_filter.g_tree[1].sum_out[0]$_DFF_PN0_/Q to u_core.u_accumulator.u_acc_l1_i.u_macro/B_DIN[15];
          151 of 15367 endpoints miss, by 36.43 ns in all
    PASS  ir           2 of 2 items passed, 872 s
    PASS  gatesim      20 of 20 items passed, 999 s
    PASS  mutants      2 of 2 items passed, 1327 s
    PASS  drc          3 of 3 items passed, 2823 s
    SIGNOFF OPEN uwbrx_160 (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Setup at 6.25 ns is +0.222 ns typical and +0.528 ns fast, power over the
peak workload 107.0 mW and the worst static drop 1.26 %, as in signoff_10;
the bench took 47 s by sign-off's measure. The figures that the command
wrote to ``runs/signoff.csv`` at this level equal the recorded ones. Closing
the RTL and layout at 160 MHz is release 3.0's second step, which was not
run.
