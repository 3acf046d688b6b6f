signoff_06: release 2.0
=======================

``make signoff THREADS=4 SIGNOFF_JOBS=12 RUN_NAME=signoff_06`` ran on
2026-12-24 from 16:31 to 17:58 UTC, from a clean checkout of commit 198103c with an
empty build folder. It built the frozen RTL of release 2.0 (equal file by
file to commit f40d5e5) through synthesis, the layout with the rule's
685 um corner, the GDS with bond pads, seal ring and fill and the hand-off
views, then ran the sign-off command whole with ``--record`` and every one
of the project's own checks.

The sign-off command ended ``SIGNOFF OPEN`` after 42 minutes, with mutants
the one open check as ``signoff/pending`` lists it, and ``make signoff``
ended with exit status 0: every one of the project's own checks passed.
Every figure that the command recorded equals signoff_05's (commit f7a3155,
``runs/signoff_05.rst``), and the checkout's generated pad list, layout
picture and figure file came out equal to the committed ones::

    PASS  bench        14 of 14 items passed, 69 s
    PASS  crossings    12 of 12 items passed, 89 s
    PASS  slack        63 of 63 items passed, 106 s
    PASS  clocks       18 of 18 items passed, 172 s
    PASS  coverage     3 of 3 items passed, 187 s
    PASS  gatesim      18 of 18 items passed, 342 s
    PASS  ir           2 of 2 items passed, 458 s
    OPEN  mutants      1 of 2 items passed, 604 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    PASS  lvs          20 of 20 items passed, 914 s
    PASS  drc          3 of 3 items passed, 2510 s
    SIGNOFF OPEN uwbrx (not signed off): 27 passed; open: mutants;
    not applicable: lock, frozen, rebuilt, levels, faults, record

The project's checks in the same run::

    PASS: 23 checks on build/flow/final.def
    SCAN SHIFT PASS
    PASS: the shift simulation caught mutant 23 in chain 7 and passed the others
    XCHECK PASS
    formal: 0 failed
    PASS: global and window densities of Activ and GatPoly within the kit's limits

Before and after
----------------

Release 1.2 is the revision 1 level of run signoff_03 (commit be6a1fb);
release 2.0 is this run. Sign-off's figures are from each run's sign-off
command, the others from the project's own reports in the same run. IR drop
at 1.25 times the workload and the project's power rest on the typical
corner alone and are estimates.

==============================================  ======================  ======================
Figure                                          Release 1.2             Release 2.0
==============================================  ======================  ======================
instances (synthesis, ``make size``)            42,020                  33,735
flops                                           9,022                   7,376
cell area with scan flops (floorplan's count)   880,182 um2             717,042 um2
core                                            1749.6 x 1746.4 um      1789.44 x 1787.94 um
ADC corner                                      111.4 x 109.6 um        685.44 x 684.18 um
corner, lower left to upper right (die)         not recorded            (1459.20, 1459.08) to
                                                                        (2144.64, 2143.26)
utilization over the L at placement             52.00 %                 51.98 %
setup, func, slow / typ / fast                  +0.716 / +1.514 /       +0.862 / +1.506 /
                                                +1.807 ns               +1.804 ns
setup, shift and capture, slow                  +15.840 ns              +16.480 ns
hold, func, slow / typ / fast                   +0.256 / +0.158 /       +0.290 / +0.163 /
                                                +0.081 ns               +0.069 ns
hold, shift and capture, slow / typ / fast      +0.253 / +0.118 /       +0.277 / +0.152 /
                                                +0.051 ns               +0.069 ns
sample port skew, func, slow (bar 0.5 ns)       passed                  0.109 ns
port skew, shift, slow (bar 1.2 ns)             passed                  1.183 ns
power over the peak workload (sign-off)         125.4 mW                105.6 mW
IR drop at that power (sign-off)                0.91 % (10.87 mV)       1.29 % (15.44 mV)
IR drop at 1.25 times, VDD / VSS (estimate)     0.943 % / 0.819 %       1.086 % / 0.785 %
Activ density, global / lowest window           39.03 % / 35.62 %       39.54 % / 35.97 %
Activ, window over the corner                   not recorded            53.17 % (1600,1600)-(2400,2400)
GatPoly density, global / lowest window         18.26 % / not recorded  18.41 % / 16.33 %
spare groups, farthest point of the L           109, 142.2 um           110, 141.3 um
decap share of placed cells                     5.00 %                  4.99 %
scan chains                                     8 of 1,127 to 1,128     8 of 922
coverage, lines / branches                      98.8 % / 97.2 %         98.6 % / 97.1 %
mutants, all / control                          25 of 30 / 16 of 20     25 of 30 / 15 of 20
==============================================  ======================  ======================

Cell area by unit, from synthesis with scan flops (``runs/size_units.rst``
at each commit):

==================  =========  ============  =========  ============
Unit                1.2 inst.  1.2 um2       2.0 inst.  2.0 um2
==================  =========  ============  =========  ============
sample_capture      35         2,168         35         2,168
sample_fifo         1,314      29,112        648        23,337
gearbox             1,193      27,236        890        20,686
delay_line          2,916      184,760       2,917      184,775
matched_filter      6,366      89,071        5,726      70,941
accumulator         1,110      27,920        1,122      20,269
leading_edge        4,660      67,762        2,804      36,217
sfd_detect          621        8,308         527        7,664
dll                 919        17,235        921        17,231
despreader          6,194      104,471       6,201      104,275
template_unit       9,453      161,621       6,647      96,461
rx_control          2,047      45,828        1,945      42,520
config_regs         908        21,365        424        17,678
host_rx             412        9,076         250        7,796
packet_parser       648        10,981        460        9,391
cir_dump            675        14,219        503        12,331
out_buffer          1,970      44,518        1,154      29,464
host_tx             354        7,049         326        6,267
other               225        7,481         235        7,570
total               42,020     880,182       33,735     717,042
==================  =========  ============  =========  ============

Notes
-----

The narrowest margin is the port skew in the test modes at the slow
corner, 1.183 ns against 1.2 ns. With ``test_mode`` at 1 every flop runs on
``clk_core``, and the capture registers, whose own tree sits below the
sample clock multiplexer, are clocked 1.18 ns after the mean of the core
tree. In the functional mode they are within 0.11 ns of the sample
domain's mean.

IR drop rose from 0.91 % to 1.29 % at the workload's power although the
power fell by 16 %, because the mesh covers a smaller L and the worst pins
now sit beside the corner, away from the Vdd feed points
(``doc/ir_drop.rst``).

Not compared by this run: the lock, which the sign-off command found not
applicable in the build's checkout (``signoff lock`` passed at the same
commit in the project's working copy, and the release run compared it and
passed, ``runs/release_2_0.rst``).
Not in this release: the 8-tap despreader (``runs/area_plan.rst``).
