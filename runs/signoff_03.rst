signoff_03: release 1.1 and revision 1 in one run
=================================================

``make signoff THREADS=4 SIGNOFF_JOBS=12 RUN_NAME=signoff_03`` ran on
2026-12-24 from 04:18 to 07:09 UTC, from a clean checkout of commit be6a1fb
with an empty build folder. It built release 1.1's database to the GDS with
its hand-off views, then revision 1 on that database with its own GDS and
hand-off views, and ran sign-off and the project's own checks at each level:
``signoff/uwbrx.toml`` on release 1.1 and ``signoff/uwbrx_eco1.toml`` on
revision 1, each whole, with ``--record`` and without ``--only``. Release
1.1's layout took 27 minutes to its hand-off views, 23 of them in the GDS
step with the kit's fill; revision 1's stage, GDS and hand-off took about 10
minutes. Sign-off took 52 minutes at the release's level and 50 at the
revision's, most of it in DRC (3,172 s and 2,989 s).

Both levels end ``SIGNOFF OPEN``. At each the one open check is mutants, 25
of 30 caught against a bar of 26, with the same five survivors, and each
level has its row in ``signoff/pending`` (``runs/mutants.rst``). Every
project check passed at both levels.

Release 1.1
-----------

The release's figures equal those of signoff_02 (commit ab75701) in every
place that sign-off records, so the rebuild from the new checkout gave the
same database::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 28 s
    PASS  bench        13 of 13 items passed, 31 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  antenna      1 of 1 items passed, 52 s
    PASS  grid         11 of 11 items passed, 58 s
    PASS  crossings    12 of 12 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  parasitics   3 of 3 items passed, 131 s
    PASS  electrical   28 of 28 items passed, 134 s
    PASS  corners      15 of 15 items passed, 137 s
    PASS  slack        63 of 63 items passed, 139 s
    PASS  macros       15 of 15 items passed, 184 s
    PASS  coverage     3 of 3 items passed, 207 s
    PASS  exceptions   3 of 3 items passed, 230 s
    PASS  clocks       18 of 18 items passed, 231 s
    PASS  constrained  26 of 26 items passed, 232 s
    PASS  sdc          31 of 31 items passed, 233 s
    PASS  gatesim      16 of 16 items passed, 369 s
    PASS  power        5 of 5 items passed, 400 s
    PASS  routing      5 of 5 items passed, 408 s
    PASS  ir           2 of 2 items passed, 504 s
    OPEN  mutants      1 of 2 items passed, 567 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (6 others proved equivalent)
    PASS  rtl          7 of 7 items passed, 568 s
    PASS  lvs          20 of 20 items passed, 1102 s
    PASS  drc          3 of 3 items passed, 3172 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN uwbrx (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Revision 1
----------

The frozen check compared revision 1's final layout with release 1.1's
(``build/flow/final.def``): ports, pins, pin order, outline, placement,
base layers, clock tree and the layers TopVia1, TopMetal1, TopVia2 and
TopMetal2 are unchanged, and its figures are ``cells_added=0
cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=24``. The bench,
with the run ``defaults`` added by ``eco/bench.patch``, passed 14 of 14 items
on the patched RTL and 18 of 18 in gate simulation of the revision's netlist
from random and all-ones starts::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  bench        14 of 14 items passed, 25 s
    PASS  placement    3 of 3 items passed, 33 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  antenna      1 of 1 items passed, 56 s
    PASS  grid         11 of 11 items passed, 83 s
    PASS  parasitics   3 of 3 items passed, 104 s
    PASS  electrical   28 of 28 items passed, 110 s
    PASS  corners      15 of 15 items passed, 112 s
    PASS  slack        63 of 63 items passed, 123 s
    PASS  crossings    12 of 12 items passed, 130 s
    PASS  exceptions   3 of 3 items passed, 209 s
    PASS  clocks       18 of 18 items passed, 209 s
    PASS  constrained  26 of 26 items passed, 209 s
    PASS  sdc          31 of 31 items passed, 211 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  macros       15 of 15 items passed, 220 s
    PASS  frozen       11 of 11 items passed, 270 s
    PASS  coverage     3 of 3 items passed, 306 s
    PASS  gatesim      18 of 18 items passed, 432 s
    PASS  power        5 of 5 items passed, 450 s
    PASS  routing      5 of 5 items passed, 453 s
    PASS  ir           2 of 2 items passed, 545 s
    OPEN  mutants      1 of 2 items passed, 585 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (6 others proved equivalent)
    PASS  rtl          7 of 7 items passed, 599 s
    PASS  lvs          20 of 20 items passed, 1157 s
    PASS  drc          3 of 3 items passed, 2989 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN uwbrx_eco1 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

The rtl check's own note at both levels reads "not a full proof: 51 of 29262
compare points rest on 20000 random cycles", all of them bits of
``u_core.u_despreader.partial_i2``, and both checks compare with ``scan_en``
and ``test_mode`` at 0 and without the scan outputs.

Project checks
--------------

At the release's level ``check-layout``, ``check-bad-layout``,
``scan-shift``, ``xcheck``, ``formal`` with its spoiled tasks and the grant
monitor, ``size``, ``density``, ``density-windows``, ``sim-taps`` and
``clock-report`` passed, as did the bond pad check in the GDS stage and the
hand-off's IR report and equivalence job. At the revision's level
``eco1-own`` ran ``eco1-scan-shift`` (8 chains of 1,127 to 1,128 flops on
the routed netlist), ``eco1-xcheck`` (85 edges, none unknown, on the patched
RTL), ``eco1-equiv`` (the routed netlist against the patched RTL),
``eco1-floorplan`` (23 floorplan checks, spares, decap), ``eco1-ir``,
``eco1-density-windows``, the spoiled inputs of the change report, the spare
check and the GDS step (``eco1-layout-bad``, ``eco1-spares-bad``,
``eco1-gds-bad``), ``eco1-bench-bad`` and ``eco-mode-probe``, and every one
passed.

Before and after
----------------

Release 1.1 as in signoff_02 against revision 1 in signoff_03. Slack is
sign-off's, in ns, with 5 % OCV; the drop at 1.25 times the workload's power
is the project's own report at the typical corner, an estimate.

=====================================  ===============  ================
Figure                                 Release 1.1      Revision 1
=====================================  ===============  ================
func setup, slow                       +0.875           +0.716
func setup, typical / fast             +1.514 / +1.807  +1.514 / +1.807
func hold, slow / typical / fast       +0.256 / +0.158  +0.256 / +0.158
                                       / +0.081         / +0.081
shift setup, slow / typical / fast     +15.840 /        +15.840 /
                                       +16.647 /        +16.647 /
                                       +17.134          +17.134
shift hold, slow / typical / fast      +0.253 / +0.118  +0.253 / +0.118
                                       / +0.051         / +0.051
capture setup, slow                    +15.840          +15.840
capture hold, slow / typical / fast    +0.253 / +0.118  +0.253 / +0.118
                                       / +0.051         / +0.051
port skew                              0.757            0.757
power over the peak workload (mW)      125.352          125.353
IR drop at that power (sign-off)       0.91 %, 10.87    0.91 %, 10.87
                                       mV               mV
IR drop at 1.25 times, VDD / VSS       0.943 / 0.819 %  0.943 / 0.819 %
Activ, GatPoly global density          39.03 / 18.26 %  39.03 / 18.26 %
lowest 800 um window, Activ / GatPoly  35.62 / 15.08 %  35.62 / 15.08 %
spare reach, groups of unused cells    142.2 um         142.2 um
spare reach, untouched groups alone    142.2 um         205.6 um
wire length (um)                       2,781,928        2,783,308
vias                                   392,809          392,884
DRC markers, LVS                       0, clean         0, clean
=====================================  ===============  ================

The worst ``func`` setup path at the slow corner of revision 1 starts at
``fp_ratio[3]`` and runs through the spare inverter of group 35, whose output
net of 67 fF reaches five loads, into the leading-edge unit's first-path
product (``fp_product[24]``, +0.716 ns). In release 1.1 the worst path ran
inside the same unit from ``noise_sum[9]`` to ``peak_product[24]``. Every other slack is the release's to
the picosecond: the change adds no load to any clock and sits on the
configuration registers alone. The metal fill density differs from the
release's only beside the changed wires (``runs/eco_1.rst``), and the kit's
layers are equal.

Not checked
-----------

The kit's stricter antenna deck and its extra-rule deck on their own were not
run on either GDS outside sign-off, whose DRC ran the main, extra and density
rules. Sign-off's mutants run under the proof limits that the pending rows
describe. The revision's hand-off reports name commit be6a1fb as
``+uncommitted``: the routed picture that ``make layout`` writes into
``doc/layout.png`` came out with the same pixels and other bytes in the
checkout before the revision's hand-off was built, and no other tracked file
had changed then.
