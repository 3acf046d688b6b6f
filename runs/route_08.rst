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

The mean is that of every register of ``clk_sample``, 319 in all. In
sign-off's own timing the 36 registers of the capture unit were clocked at
1.265 ns to 1.298 ns, tightly among themselves, but the 279 registers of
the sample FIFO at 1.952 ns on average, since area step 4 put their entries
behind clock gates. The tree stage builds a tree from each gate's output on
its own, so the gated branches came out one gate and one tree later than the
capture registers, which were leaves of the multiplexer's tree.

Fix
---

Two ways were tried on the trial floorplan's placed database (RTL f40d5e5,
corner held at 540 um), judged at the clock tree with the flow's estimates:

- Trees built only from the clock pads and multiplexers, to let the tree
  builder balance the branches behind the gates. It leaves the nets behind
  the gates as they stand, unbuffered, and the core tree reached 9.86 ns of
  slew at a register. Rejected.
- The capture registers moved to a net of their own below the multiplexer
  before the tree is built, with that net as a tree root, and delay cells
  at its root after the tree if the capture registers still come out more
  than 0.2 ns before the mean of the domain's other registers. The tree
  builder then gave them 2.319 ns against 2.355 ns for the others, with no
  delay cell. Taken into ``flow/cts.tcl`` (commit 75e8261).

====================================  ==============  ==============
After the clock tree (flow, slow)     before          after
====================================  ==============  ==============
capture registers, mean arrival       1.617 ns        2.319 ns
other ``clk_sample`` registers        2.352 ns        2.355 ns
sample inputs, setup / hold           +0.678/+0.142   +0.833/+0.214
``clk_core`` setup after repair       +0.719          +0.820
====================================  ==============  ==============

The later capture clock costs the sample inputs hold at the fast corner,
which the hold repair mends on the data side (+0.576 ns after it). The
whole run of the frozen RTL judges the fix with sign-off's clocks check.

Not run here: sign-off's drc (still running when this record was written),
LVS, IR drop, the bench on the routed netlist, the density windows and a
whole sign-off run.
