route_08: release 2.0's first area steps to GDS with the corner of the rule
===========================================================================

The RTL after the first five area steps of ``runs/area_plan.rst`` (commit
f0a537e, cells 717,539 um2) was taken through the whole layout to GDS with
``make gds`` and the corner that the floorplan's rule gives for it, to see
whether the steps close at layout before the RTL is frozen. It is not the
release's run: the RTL is not frozen, and a whole sign-off run was not made.

Floorplan
---------

At 52 % over the L the rule gives a corner of 684.96 um by 684.18 um, from
(1459.68, 1459.08) to the core's corner at (2144.64, 2143.26). The first
attempt stopped in the macro stage: under a corner that tall, two stacked
accumulation pairs in the south arm came within 25.57 um of the output
buffer's SRAM (``u_acc_l0_q`` and ``u_out1``, against 60 um). Lane 0's pair
now stands beside lane 1's, west of it, when the arm is too short for both
above the output buffer; the floorplan check then passed 23 of 23 items.

Results
-------

The flow's own figures (extracted with the kit's via resistance) and those
of ``signoff run signoff/uwbrx.toml --only
slack,electrical,clocks,antenna,routing,grid,macros,drc`` on the GDS:

==========================================  =======================
Figure                                      route_08
==========================================  =======================
utilization at the start of placement       51.99 %
clk_core setup, slow, final database        +0.836 ns
worst hold, fast, every mode                +0.086 ns (shift)
sample inputs after the tree, setup / hold  +0.808 / +0.167 ns
host outputs after the tree, setup          +3.706 ns
global route overflow                       0 edges
router violations                           0
spare groups, farthest point of the L       110, 139.1 um
decap                                       5.00 % of placed cells
sign-off slack                              63 of 63 items passed
sign-off electrical                         28 of 28 items passed
sign-off grid, antenna, routing, macros     passed
sign-off clocks                             17 of 18, port skew failed
==========================================  =======================

Sign-off's clocks check failed on the sample port registers' skew in the
functional mode at the slow corner::

    fail port_skew/func/slow_1p08V_125C/clk_sample: 0.6083 ns (at most 0.5),
    u_core.u_sample_capture.word[26]$_DFF_PN0_/CLK at 1.268, mean 1.876

The 31 capture registers stand beside their pads along the north and east
edges, which now run past a 685 um corner, so the tree reaches the nearest
one 0.61 ns before the mean. The tree stage balances them only as leaves of
the whole ``clk_sample`` tree. The capture registers need a tree of their
own, balanced around the corner, before the layout of the release; this is
open.

Not run here: sign-off's drc (still running when this record was written),
LVS, IR drop, the bench on the routed netlist, the density windows and a
whole sign-off run.
