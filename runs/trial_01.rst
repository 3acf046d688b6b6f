trial_01: the floorplan of release 2.0 with a 540 um corner
============================================================

Before the first RTL change of release 2.0 the floorplan was tried with the
corner held at 540 um (``make trial``, ``NOTCH_SIZE=540``), so that each RTL
step could be timed on one fixed floorplan, and the same floorplan was taken
to GDS on release 1.2's netlist to see whether the larger corner, the capture
around it and a ring closer to the pads can be drawn and checked clean.

Floorplan
---------

Release 1.2 left 55 um between the pads' inner edge and the core: 25 um of
clearance to the ring and 30 um of ring (two 10 um rings, 5 um apart, 5 um
from the core). The clearance holds only the pad straps, which cross it on
the top metals, and the pad pins' signal wires, which leave the pads on
Metal2 to Metal5 under the ring. The kit's spacing on TopMetal1 and
TopMetal2 is 1.64 um and 2.0 um. The clearance is now 5 um, which grows the
core from 1749.6 um by 1746.4 um to 1789.4 um by 1787.9 um (3,055,501 um2 to
3,199,424 um2). The 140 um for bond pads and seal ring were left as they
are: the bond pad stands 10 um off the pad cell, and the kit recommends
25 um from the pad opening to the seal ring for wire bonding (Pad.dR).

With a 540 um corner the north side's second core Vss pad, at position 19,
sat over the corner, where the ring has no mesh beneath it. It moves to
position 13, and the sample pads between shift by one position. Under the
trial's corner the macros stand where release 1.2 had them.

Runs
----

The first trial (``trialA``) kept the release's core and gave 57.22 % at
the start of placement. The second (``trialB``) had the ring 5 um from the
pads and gave 54.39 %, before the pad move. The same floorplan with the pad
move (commit 857e159) was then routed and streamed with
``NOTCH_SIZE=540 make gds`` and checked by
``signoff run signoff/uwbrx.toml --only drc,antenna,routing,grid,macros``
and ``make density-windows``; the rows from the final database on are that
build's.

==========================================  ===========  ===========
Figure (slow corner unless named)           trialA       trialB
==========================================  ===========  ===========
utilization at the start of placement       57.22 %      54.39 %
clk_core setup after the clock tree         +1.103 ns    +1.085 ns
sample inputs, setup / hold                 +1.076 /     +1.058 /
                                            +0.152 ns    +0.148 ns
host outputs, setup                         +3.728 ns    +4.202 ns
clk_core setup on the final database        not run      +1.173 ns
worst hold, fast corner, every mode         not run      +0.099 ns
global route overflow                       not run      0 edges
router violations                           not run      0
spare groups, farthest point of the L       100, 139.5   114, 139.1 um
decap                                       not run      5.00 %
sign-off drc (main, extra, density)         not run      3 of 3 passed
sign-off antenna, grid, macros, routing     not run      all passed
lowest Activ window, 800 um                 not run      35.86 %
==========================================  ===========  ===========

The final database's slack is the flow's own, after the change to the kit's
via resistance. The committed trial floorplan (``make trial`` at 0fd5604)
gave 54.39 %, +1.045 ns after the clock tree and +1.063 ns on the sample
inputs, and is the one on which the RTL steps of ``runs/area_plan.rst``
were timed.

Not run on this trial: LVS, IR drop, the bench on the routed netlist and a
whole sign-off run, which follow the RTL freeze.
