signoff_01: the whole sign-off of the frozen RTL
================================================

``make signoff THREADS=4 SIGNOFF_JOBS=12 RUN_NAME=signoff_01`` ran on
2026-12-23 from a clean checkout of commit e1ba55a with an empty build
folder: synthesis of the frozen RTL (922a051), the whole layout to the GDS
with bond pads, seal ring and fill, the hand-off views, one sign-off run with
``--record`` and without ``--only``, and the project's own checks. The layout
is route_07's to the last figure (the flow's reports are equal line for line),
with the bond pads added at the merge. Sign-off took 43 minutes, of which
DRC took 2,586 s.

A first attempt of the same command on commit 787dc9d stopped at the
hand-off's last step, because the hand-off stamp's name carried a stray
parenthesis from its key in the Makefile. The key was mended in e1ba55a and
the whole command run again from an empty build folder.

The verdict is ``SIGNOFF OPEN``: 28 checks passed, the mutant check is open
and listed in ``signoff/pending``, and frozen, rebuilt, levels and faults had
nothing to judge. The record check wrote its 16 figures to
``runs/signoff.csv``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  placement    3 of 3 items passed, 19 s
    PASS  bench        13 of 13 items passed, 27 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  antenna      1 of 1 items passed, 45 s
    PASS  grid         11 of 11 items passed, 46 s
    PASS  crossings    12 of 12 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 94 s
    PASS  parasitics   3 of 3 items passed, 114 s
    PASS  electrical   28 of 28 items passed, 118 s
    PASS  corners      15 of 15 items passed, 118 s
    PASS  slack        63 of 63 items passed, 120 s
    PASS  macros       15 of 15 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 158 s
    PASS  exceptions   3 of 3 items passed, 176 s
    PASS  constrained  26 of 26 items passed, 176 s
    PASS  clocks       18 of 18 items passed, 176 s
    PASS  sdc          31 of 31 items passed, 177 s
    PASS  gatesim      16 of 16 items passed, 294 s
    PASS  power        5 of 5 items passed, 336 s
    PASS  routing      5 of 5 items passed, 373 s
    PASS  ir           2 of 2 items passed, 439 s
    PASS  rtl          7 of 7 items passed, 511 s
    OPEN  mutants      1 of 2 items passed, 514 s
    PASS  lvs          20 of 20 items passed, 904 s
    PASS  drc          3 of 3 items passed, 2586 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

    figures: bench_sample_msps=499.2 synth_cells=41989 die_area_um2=6.25e+06
    core_area_um2=3.0554e+06 cell_area_um2=1.0059e+06 power_mw=124.17
    setup_slack_ns=1.0666 hold_slack_ns=0.082823
    SIGNOFF OPEN uwbrx (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Of the mutants, 25 of 30 of the all draw were caught against 26, and 16 of 20
in control logic against 14 (``runs/mutants.rst``). LVS compared the SRAMs,
the pad cells, the corner cells and the I/O fillers as black boxes.

=======================  ==========  =========  ===========  ==========  ============
Sign-off slack (ns)      func setup  func hold  shift setup  shift hold  capture hold
=======================  ==========  =========  ===========  ==========  ============
slow 1.08 V, 125 C       +1.067      +0.276     +15.917      +0.325      +0.276
typical 1.20 V, 25 C     +1.515      +0.169     +16.704      +0.171      +0.169
fast 1.32 V, -40 C       +1.809      +0.083     +17.180      +0.088      +0.083
=======================  ==========  =========  ===========  ==========  ============

=========================================  =======================================
Figure                                     Value
=========================================  =======================================
power over the peak window                 124.17 mW (clock 22.1, macros 31.1, pads 8.7)
static IR drop at that power (sign-off)    0.90 % (10.75 mV), limit 1.6 %
static IR drop, own report, 1.25 times     VDD 0.944 %, VSS 0.802 %, limit 2 % (typical corner, estimate)
coverage                                   98.8 % of lines, 97.2 % of branches
sample rate of the workload                499.201 MS/s
clock slew, port skew                      54.9 ps, 0.750 ns
router and DRC markers                     0 and 0
global route overflow, first and repaired  0 and 0 gcell edges
die, core                                  6.25 mm2, 3.055 mm2
=========================================  =======================================

The project's own checks ran after the sign-off command in the same make
call and all passed: the layout checks (19 of 19 on the final DEF, spares
within 150 um, decap 5.00 %) and their spoiled layouts, the scan shift through
8 of 8 chains, the four-state reset check (85 edges, none unknown), the loop
proof, the size report, the kit's density deck (no violation; GatPoly 15.52 % against a minimum of 15 % and Activ 38.96 % against 35 %, both lower than route_06's 18.58 % and 44.01 % because the fill keep-out beside the bond pads removes Activ and poly fill together), the data runs
at ``DESPREAD_TAPS`` 8, 16 and 32 (12 of 12) and the clock report. Inside the
layout, the bond pad check passed (88 bond pads at their listed centres) and
rejected its four spoiled copies, and ``make ir-report`` passed (VDD 0.755 %
and VSS 0.642 % at the workload's power, 0.944 % and 0.802 % at 1.25 times
it, typical corner, estimates). The whole command took 82 minutes.
