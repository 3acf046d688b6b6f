signoff_07: release 2.1, recorded
=================================

``make signoff THREADS=4`` ran on 2026-12-24 from 22:39 to 00:07 UTC (88
minutes), in a clean clone of commit 18f8bca in the project's working folder
with an empty build folder. Commit 18f8bca holds the frozen RTL of release
2.1 and its layout scripts: release 2.0's floorplan, corner, macros and pads,
the revision register's tie pairs fixed for a metal revision, the capture
tree's root on the sample multiplexer's output, the test-mode taps of the
clock multiplexers (``runs/route_09.rst``) and the east and west Vss straps
joined to their rings. The run built synthesis, the layout, the GDS with
bond pads, seal ring and fill and the hand-off views, then ran the sign-off
command whole with ``--record`` and every one of the project's own checks.

The sign-off command ended ``SIGNOFF PASS``, with 29 checks passed and the
lock compared, and ``make signoff`` ended with exit status 0, every one of
the project's own checks having passed. Its figures were committed as
``runs/signoff.csv`` in commit c7c7df7::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        14 of 14 items passed, 416 s
    PASS  slack        63 of 63 items passed, 336 s
    PASS  clocks       18 of 18 items passed, 1688 s
    PASS  coverage     3 of 3 items passed, 296 s
    PASS  gatesim      18 of 18 items passed, 2286 s
    PASS  ir           2 of 2 items passed, 1642 s
    PASS  lvs          20 of 20 items passed, 1585 s
    PASS  drc          3 of 3 items passed, 2417 s
    PASS  mutants      2 of 2 items passed, 2727 s
            all: 90 % (at least 85), 27 of 30 caught (4 others proved equivalent)
            control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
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

Before and after
----------------

Release 2.0 is run signoff_06 (commit 198103c), release 2.1 this run. IR
drop at 1.25 times the workload rests on the typical corner alone and is an
estimate.

==============================================  ======================  ======================
Figure                                          Release 2.0             Release 2.1
==============================================  ======================  ======================
instances (synthesis, ``make size``)            33,735                  33,824
flops                                           7,376                   7,379
cell area with scan flops (floorplan's count)   717,042 um2             718,575 um2
core                                            1789.44 x 1787.94 um    1789.44 x 1787.94 um
ADC corner                                      685.44 x 684.18 um      685.44 x 684.18 um
corner, lower left to upper right (die)         (1459.20, 1459.08) to   (1459.20, 1459.08) to
                                                (2144.64, 2143.26)      (2144.64, 2143.26)
utilization over the L at placement             51.98 %                 52.03 %
setup, func, slow / typ / fast                  +0.862 / +1.506 /       +1.087 / +1.533 /
                                                +1.804 ns               +1.811 ns
setup, shift and capture, slow                  +16.480 ns              +17.198 ns
hold, func, slow / typ / fast                   +0.290 / +0.163 /       +0.265 / +0.151 /
                                                +0.069 ns               +0.070 ns
hold, shift and capture, slow / typ / fast      +0.277 / +0.152 /       +0.202 / +0.117 /
                                                +0.069 ns               +0.066 ns
sample port skew, func, slow (bar 0.5 ns)       0.109 ns                0.090 ns
host port skew, func, slow (bar 0.6 ns)         0.454 ns                0.435 ns
port skew, shift and capture, slow (bar 1.2)    1.183 ns                0.643 ns
power over the peak workload (sign-off)         105.6 mW                105.6 mW
IR drop at that power (sign-off)                1.29 % (15.44 mV)       0.99 % (11.85 mV)
IR drop at 1.25 times, VDD / VSS (estimate)     1.086 % / 0.785 %       1.128 % / 0.814 %
Activ density, global / lowest window           39.54 % / 35.97 %       39.56 % / 35.97 %
Activ, highest window (over the corner)         53.17 %                 53.17 %
GatPoly density, global / lowest window         18.41 % / 16.33 %       18.39 % / 16.33 %
spare groups, farthest point of the L           110, 141.3 um           110, 143.1 um
decap share of placed cells                     4.99 %                  5.00 %
scan chains                                     8 of 922                8 of 922 to 923
coverage, lines / branches                      98.6 % / 97.1 %         98.5 % / 96.7 %
mutants, all / control                          25 of 30 / 15 of 20     27 of 30 / 15 of 20
==============================================  ======================  ======================

Notes
-----

Release 2.0's estimate at 1.25 times (VDD 1.086 %) lay below sign-off's
drop at the workload itself (1.29 %). Both of its rails took the router's
power of the grid, 80.1 mW against sign-off's 96.8 mW, and its Vss rail
was also fed at the east and west pads, whose straps stopped 0.64 and
0.8 um short of their rings. The estimate now follows each strap from its
pad and fails on an open one (``doc/ir_drop.rst``), and the two straps are
joined in this layout. Sign-off's drop fell from 1.29 % to 0.99 % with the
two Vss pads feeding. The specification's 2 % is judged on sign-off's drop
at the workload's power against 1.6 %.

The test modes' port skew fell from 1.183 ns to 0.643 ns, because the clock
multiplexers' test inputs are tapped above the core tree's leaves
(``runs/route_09.rst``). The binding register in the test modes is now a
delay-line flop, not a capture register. The capture tree's root sits on the
sample multiplexer's output, so that it leads the sample domain in every
mode, and five delay cells bring the capture registers to 2.441 ns against
the domain's 2.553 ns at the clock-tree stage. With its root on a leaf of
the sample tree, as in release 2.0, the tree builder had clocked them
0.228 ns after the domain on this netlist. The narrowest sign-off margin is
now the host port skew in the functional mode, 0.435 ns against 0.6 ns, and
then hold at the fast corner, +0.066 ns.

Functional setup at the slow corner rose from +0.862 ns to +1.087 ns,
because the binding path changed. Release 2.0's worst path runs from the
leading edge's ``mags[34]`` to ``sum[20]``, and release 2.1's from the
configuration's ``code_pos[18]`` into the matched filter's adder tree
(``g_tree[5].part_2[4]``), as sign-off's reports of signoff_06's layout
(rebuilt from commit 198103c with ``make final``, equal in slack) and of
signoff_08 give. Both paths were then timed by hand on both layouts in a
router session at the slow corner with SPEF extracted as the hand-off
extracts it:

==============================================  ===========  ===========
Path, func, slow (hand-off extraction)          Release 2.0  Release 2.1
==============================================  ===========  ===========
``mags[34]`` to ``sum[20]`` (leading edge)      +0.77 ns     +1.29 ns
``code_pos[18]`` to ``part_2[4]``               +1.63 ns     +1.03 ns
==============================================  ===========  ===========

The leading edge's RTL is the same in both releases. In release 2.0 its
path held 38 cells, 16 of them restructured by the layout's timing repair,
and in release 2.1 29 cells with larger flops, so the gain comes from
synthesis and repair reaching a shorter adder on the changed netlist, not
from a change of the design. The code register's path lost 0.6 ns to a
chain of four buffers on its fanout into the matched filter, behind the
register's clock gate. The two runs' paths were compared by hand, and no
other path was.

The mutant draw keeps release 2.0's numbering in the all draw, and the
bench now catches mutants 6 and 23. In the control draw release 2.0's
survivor 110 was not drawn again, and a new survivor 103 lies on the lost
count's owed flag (``runs/mutants.rst``).

Not run in this record: a second ``make signoff`` from a clean checkout of
the commit that holds these figures, and the metal revision of ``REV`` on
this database (``make revision-eco`` ran on the layout of commit 756a274,
``runs/revision_eco.rst``).
