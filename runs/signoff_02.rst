signoff_02: the whole sign-off on the new pad ring
==================================================

``make signoff THREADS=4 SIGNOFF_JOBS=12 RUN_NAME=signoff_02`` ran on
2026-12-24 from a clean checkout of commit ab75701 with an empty build
folder. It took 86 minutes: synthesis, the whole layout to the GDS with bond
pads, seal ring and fill, the hand-off views, one sign-off run with
``--record`` and without ``--only``, and the project's own checks. Sign-off
took 46 minutes, of which DRC took 2,734 s.

Since signoff_01 (commit e1ba55a) the chip top has a new supply pad ring
(commit 2ef198c, the one RTL change after the freeze, supply pad cells only),
both core rings run whole past the notch, sign-off times the cells with the
kit's Liberty (revision 0.1.4) and compares LVS against the kit's cell CDL,
the layout and the hand-off extract with the kit's rules, and the fill
beside the bond pads keeps out Activ by Pad.d1R alone with poly fill drawn
inside (``runs/fill_density.rst``).

The verdict is ``SIGNOFF OPEN``: 28 checks passed, the mutant check is open
and listed in ``signoff/pending`` as a fault of sign-off's proof limits
(``runs/mutants.rst``), and frozen, rebuilt, levels and faults had nothing
to judge. The record check wrote its 16 figures to ``runs/signoff.csv``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  bench        13 of 13 items passed, 24 s
    PASS  placement    3 of 3 items passed, 24 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  antenna      1 of 1 items passed, 43 s
    PASS  grid         11 of 11 items passed, 58 s
    PASS  parasitics   3 of 3 items passed, 81 s
    PASS  electrical   28 of 28 items passed, 87 s
    PASS  corners      15 of 15 items passed, 88 s
    PASS  crossings    12 of 12 items passed, 92 s
    PASS  slack        63 of 63 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 103 s
    PASS  constrained  26 of 26 items passed, 146 s
    PASS  clocks       18 of 18 items passed, 146 s
    PASS  exceptions   3 of 3 items passed, 147 s
    PASS  sdc          31 of 31 items passed, 147 s
    PASS  coverage     3 of 3 items passed, 181 s
    PASS  macros       15 of 15 items passed, 213 s
    PASS  gatesim      16 of 16 items passed, 301 s
    PASS  power        5 of 5 items passed, 305 s
    PASS  routing      5 of 5 items passed, 344 s
    PASS  ir           2 of 2 items passed, 386 s
    OPEN  mutants      1 of 2 items passed, 446 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (6 others proved equivalent)
    PASS  rtl          7 of 7 items passed, 465 s
    PASS  lvs          20 of 20 items passed, 997 s
    PASS  drc          3 of 3 items passed, 2734 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN uwbrx (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The mutants are those of signoff_01 with the same verdicts: 25 of 30 of the
all draw against 26, and 16 of 20 in control logic against 14. LVS compared
the SRAMs, the pad cells, the corner cells and the I/O fillers as black
boxes, and found every cell's layout equal to the kit's, so the kit's cell
CDL was read but no cell was compared at transistor level.

Before and after
----------------

==========================================  ================  ================
Figure                                      signoff_01        signoff_02
==========================================  ================  ================
commit                                      e1ba55a           ab75701
cell Liberty that sign-off reads            platform, 0.1.3   kit, 0.1.4
setup, func, slow                           +1.067 ns         +0.875 ns
setup, shift and capture, slow              +15.917 ns        +15.840 ns
hold, worst                                 +0.083 ns         +0.051 ns
hold, func, fast                            +0.083 ns         +0.081 ns
hold, shift and capture, fast               +0.088 ns         +0.051 ns
power over the peak window                  124.17 mW         125.35 mW
static IR drop (sign-off)                   0.90 %            0.91 %
own IR drop at 1.25 times, VDD and VSS      0.944, 0.802 %    0.943, 0.819 %
clock slew, port skew                       54.9 ps, 0.750    56.8 ps, 0.757
Activ, GatPoly density                      38.96, 15.52 %    39.03, 18.26 %
lowest Activ window (25 % least)            not measured      35.62 %
DRC, LVS                                    3 of 3, 20 of 20  3 of 3, 20 of 20
coverage, lines and branches                98.8, 97.2 %      98.8, 97.2 %
mutants, all and control                    25/30, 16/20      25/30, 16/20
sample rate                                 499.201 MS/s      499.201 MS/s
spares, farthest point of the L, 10 um     139.5 um          139.5 um
decap                                       5.00 %            5.00 %
==========================================  ================  ================

Setup fell by 0.19 ns at the slow corner, and it comes from the Liberty
change. The kit's 0.1.4 gives each input pin a capacitance range, whose
upper end loads setup paths, and on the same layout a timing session with
the platform's 0.1.3 gave +1.143 ns where the kit's gave +0.888 ns
(``doc/handoff.rst``). The flow's own reports moved by 0.012 ns between the
two layouts (clk_core at the slow corner +0.919 ns in route_07, +0.907 ns
now), because the new ring moved the supply pads. Hold in the test modes at
the fast corner is now the worst hold, at +0.051 ns, from
``u_sample_fifo.rd_gray[2]`` to the first stage of its synchronizer in the
sample domain, whose tree reaches its flops later in test mode. It fell from
+0.088 ns in signoff_01, where the Liberty and the layout both changed, and
their shares were not separated. The flow's own report has +0.081 ns there.
The flow extracts with the kit's nominal rules at both corners, while
sign-off scales their capacitance by 0.88 at the fast corner, which makes
the data path faster, and that difference was not measured either.

The spare check samples the L every 5 um and found its farthest point
142.2 um from a group (limit 150 um), where the spare stage's own
10 um sampling gives 139.5 um on the same layout.

Own checks
----------

The project's own checks ran after the sign-off command in the same make
call and all passed: the layout checks (23 of 23 on the final DEF, among
them the new supply pad counts by side, spares within 150 um, decap
5.00 %) and their spoiled layouts, the scan shift through 8 of 8 chains, the
four-state reset check (85 edges, none unknown), ``make formal`` (the loop
proof, the four survivor proofs and the grant monitor over the eight bench
runs, with every spoiled case failing), the size report (42,020 instances),
the kit's density deck (no violation; Activ 39.03 %, GatPoly 18.26 %), the
density windows (lowest Activ window 35.62 % at (800,1200)-(1600,2000),
lowest GatPoly window 15.08 % at the north-east corner, for which the deck
has no window rule) with their three spoiled copies, the data runs at
``DESPREAD_TAPS`` 8, 16 and 32 (12 of 12) and the clock report. Inside the
layout, the bond pad check passed (88 bond pads at their listed centres) and
rejected its four spoiled copies, and ``make ir-report`` passed (VDD 0.754 %
and VSS 0.655 % at the workload's power, 0.943 % and 0.819 % at 1.25 times
it, typical corner, estimates).

The flow's ECO and final stages now report each mode in a session of its own
(``eco_timing.rpt``, ``final_timing.rpt``). On this layout the two reports
are equal line for line, since the final stage adds only fill::

    func slow clk_core setup_wns 0.907450 setup_tns 0.000 hold_wns 0.255677 hold_tns 0.000
    func fast clk_core setup_wns 4.004192 setup_tns 0.000 hold_wns 0.102071 hold_tns 0.000
    shift slow clk_core setup_wns 15.837715 setup_tns 0.000 hold_wns 0.301798 hold_tns 0.000
    shift fast clk_core setup_wns 17.126848 setup_tns 0.000 hold_wns 0.081171 hold_tns 0.000
    capture fast clk_core setup_wns 17.126848 setup_tns 0.000 hold_wns 0.081193 hold_tns 0.000

Not checked
-----------

The kit's own DRC script with its extra rules was not run on this GDS
outside sign-off. The stricter antenna deck of the closing notes was not
run. Simultaneous switching of the outputs was estimated from the pad
Liberty (``doc/integration.rst``) and not simulated. The ECO stage's
hold repair in the capture mode runs in the same session after the shift
mode, and a mode added that way has no scene of its own (the fault that the
reports had), so that repair may have timed the shift mode; capture hold
passed at every corner in sign-off, and the repair was not changed.
