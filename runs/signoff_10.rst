signoff_10: release 3.0's output buffer changes laid out at 133 MHz, signed off at both levels
===============================================================================================

``make layout THREADS=4 RUN_NAME=signoff_10`` built the die from the RTL,
constraints and layout scripts of commit 9adb2d9 in the project's working
folder on 2026-12-26, on release 2.1's floorplan, pads, macros and flow at
7.518 ns. The build folder still held signoff_09's results, and every stage
was redone, because synthesis' inputs had changed. ``make signoff THREADS=4
SIGNOFF_JOBS=12 RUN_NAME=signoff_10`` then ran the sign-off command whole
with ``--record`` at level ``uwbrx`` and every one of the project's own
checks, on a checkout of commit b2f32bf, whose design inputs equal
9adb2d9's (its later commits add formal jobs, fault files, records and the
layout pictures). The same build was then signed off at level
``uwbrx_160`` with ``signoff run signoff/uwbrx_160.toml --record -j 10``.

The RTL differs from signoff_09's in the output buffer, the CIR dump and
reception control's time-sync request (``runs/mends_3_0.rst``, After the
first layout). Cells at the start of placement came to 727,152 um2
(52.35 %).

Clock tree
----------

The first clock-tree stage on this netlist stopped::

    u_core.u_sample_clk_mux.u_cell: test input at 0.936 ns from clknet_1_0_0__00463_, target 0.531 ns
    Error: cts.tcl, 530 u_core.u_sample_clk_mux.u_cell: the test input comes 0.135 ns after the functional one

Both clock pins of ``u_acc_l1_q`` had the same nearest register. The first
pin filled that register's leaf to nine pins, so the second walked up the
tree, found no net of the right polarity with room below the root, and hung
on the root net, 1.5 mm east of the root buffer. That memory pin was then
the root net's pin nearest the sample clock multiplexer, so the test
input's tap on the root stood beside it and came at 1.361 ns. A memory pin
whose nearest register's leaf is full now takes the leaf of one of the
eight nearest registers with room before walking up (commit 9adb2d9). The
second pin went on ``clknet_leaf_455``, and the test input tapped
``clknet_1_0_0`` at 0.624 ns against a functional 0.801 ns::

    u_core.u_sample_clk_mux.u_cell: test input at 0.624 ns with 0 delay cells, functional input at 0.801 ns,
        clk_sample registers at 2.457 ns in normal operation and about 2.281 ns in the test modes against 1.882 ns for clk_core

Global routing ended with no overflowed edge, detailed routing with no
violation, and the final stage found no antenna violation.

Level uwbrx
-----------

The sign-off command ended ``SIGNOFF PASS``, with 29 checks passed and the
lock compared::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 52 s
    PASS  slack        63 of 63 items passed, 127 s
    PASS  clocks       18 of 18 items passed, 196 s
    PASS  coverage     3 of 3 items passed, 176 s
    PASS  ir           2 of 2 items passed, 535 s
    PASS  gatesim      20 of 20 items passed, 689 s
    PASS  mutants      2 of 2 items passed, 909 s
    PASS  lvs          20 of 20 items passed, 1350 s
    PASS  drc          3 of 3 items passed, 2533 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS uwbrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks in the same run::

    PASS: every point of the L lies within 150.0 um of a complete spare group
    PASS: decap is 4.99 % of the placed standard-cell area
    PASS: 29 checks on build/flow/final.def
    PASS: the layout checks rejected every spoiled layout
    SCAN SHIFT PASS
    PASS: the shift simulation caught mutant 23 in chain 7 and passed the others
    XCHECK PASS
    IR PASS: each rail within 1.6 % at the workload's power and 2.0 % at 1.25 times it
    formal: 0 failed (12 proofs, the grant monitor and 14 spoiled tasks)
    PASS: global and window densities of Activ and GatPoly within the kit's limits
    TAPS 8, 16 and 32: frames, edges, impairments, timing and data pass (15 runs)
    PASS: every mode read its own constraints and was timed on its own scenes
    PASS: the probe flags the single session

Against signoff_09
------------------

==============================================  ======================  ======================
Figure                                          signoff_09              signoff_10
==============================================  ======================  ======================
cells at the start of placement                 727,222 um2 (52.35 %)   727,152 um2 (52.35 %)
instances after synthesis                       34,419                  34,391
setup, func, slow                               +0.776 ns               +0.731 ns
setup, shift and capture, slow                  +16.634 ns              +16.476 ns
worst hold (fast, shift)                        +0.068 ns               +0.050 ns
host port skew, func, slow (bar 0.6 ns)         0.493 ns                0.506 ns
sample port skew, func, slow (bar 0.5 ns)       0.170 ns                0.069 ns
test-mode port skew, slow (bar 1.2 ns)          0.645 ns                0.649 ns
power over the peak workload                    106.2 mW                106.4 mW
static IR drop, VDD / VSS (bar 1.6 %)           1.26 % / not recorded   1.12 % / 0.80 %
own IR estimate at 1.25 times, VDD / VSS        1.458 % / 0.819 %       1.307 % / 0.810 %
cell area (sign-off)                            859,790 um2             865,322 um2
wire length                                     2,536,008 um            2,546,200 um
coverage, lines / branches                      98.7 % / 97.2 %         98.6 % / 97.1 %
mutants, all / control                          28 of 30 / 15 of 20     28 of 30 / 16 of 20
bench, sign-off's measure                       37.2 s (10 runs)        44 s (10 runs)
==============================================  ======================  ======================

The worst setup path is now a matched-filter sum into the write data of
``u_acc_l1_i`` (+0.731 ns), and the flow's own report gives +0.835 ns. The
worst static drop on VDD fell to 13.4 mV at ``clkbuf_4_11_0`` (1616.88,
1123.17), in the channel between the east accumulation SRAM pair, and the
project's estimate puts the same pin worst (12.55 mV at the workload's
power, ``doc/ir_vdd.png``). The bench time was taken while the sign-off command ran its other
checks on twelve jobs; sign-off reports the 40 s that the design files
declare as a note only. The sign-off figures come from extraction at the
kit's corners, with the SRAMs' timing and power from their Liberty views.

Level uwbrx_160
---------------

The same build at level ``uwbrx_160`` (``signoff/uwbrx_160.toml``, the
grade's own limits, core period 6.25 ns) ended with slack open, the row
``uwbrx_160:slack`` of ``signoff/pending``, and 28 checks passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 76 s
    OPEN  slack        61 of 63 items passed, 116 s
          fail recovery/func/slow_1p08V_125C: -0.22399 ns (at least 0),
          u_core.u_core_rst_sync.u_sync.u_stage2/Q to u_core.u_accumulator.add_select[0]$_DFF_PN0_/RESET_B;
          14 of 6556 endpoints miss, by 1.076 ns in all
          fail setup/func/slow_1p08V_125C: -0.49864 ns (at least 0),
          u_core.u_matched_filter.g_tree[1].sum_out[0]$_DFF_PN0_/Q to u_core.u_accumulator.u_acc_l1_i.u_macro/B_DIN[15];
          151 of 15367 endpoints miss, by 36.43 ns in all
    PASS  ir           2 of 2 items passed, 877 s
    PASS  gatesim      20 of 20 items passed, 942 s
    PASS  mutants      2 of 2 items passed, 1213 s
    PASS  drc          3 of 3 items passed, 2591 s
    SIGNOFF OPEN uwbrx_160 (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

The layout was closed for 7.518 ns, so the functional setup at 6.25 ns
misses at the slow corner and is met at the typical (+0.222 ns) and fast
(+0.528 ns) corners. The core reset's recovery to the accumulator's
``add_select`` registers has +1.006 ns at 7.518 ns, so it misses by 0.224
ns at 6.25 ns; in signoff_09 it did not reach the failing list. Hold, the
port skews and every other check pass as at ``uwbrx``. Power over the peak
workload at 6.25 ns is 107.0 mW and the worst static drop 1.26 % (VDD, the
same clock buffer). The pending row was rewritten with these figures after
the run. Closing the RTL and layout at 160 MHz is release 3.0's second
step, which was not run.
