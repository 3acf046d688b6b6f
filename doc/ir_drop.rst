Static IR drop
==============

The core supply is a ring of TopMetal1 and TopMetal2 around the square core,
a mesh of both over the L, Metal1 rails in every row and Metal5 straps over
the SRAMs. Five ``sg13g2_IOPadVdd`` and five ``sg13g2_IOPadVss`` pads are
placed for it, each with a 30 um strap from the pad's own bus to its rail's
leg of the ring. ``make ir-report`` solves each rail's grid from the
crossings of these straps with the ring, at the power of the peak workload
and at 1.25 times that power, and fails when a rail exceeds the
specification's budget of 1.6 % and 2 % of the 1.2 V supply, or when a
supply pad does not feed its ring.

The specification's target, 2 % at 1.25 times the peak workload's power, is
judged on sign-off's drop check at the workload's own power against 1.6 % on
each rail (``ir_drop_pct`` in the sign-off limits), with the power that
sign-off's power check gives each instance. The report is the project's
estimate of the same drop, made with the router's power.

Both rings, VDD outside and VSS inside, run whole around the square core,
past the notch as well. The grid generator had cut the VSS ring's north leg
for 131 um beside the notch, because the notch's obstructions, which keep
cells, wires and grid out of the empty corner but are not drawn, lie within
the wide-metal spacing of that leg. The power grid script joins each leg
again in one piece after the generator, so that the two rings follow the
same rule at the notch. The mesh stops at the notch's edges.

Feed points
-----------

Every supply pad is found in the routed database by its cell. Its strap is
followed from the pad's own bus, the shapes of the pad's supply pin, piece
by piece between the pad and its own leg of the ring: a piece joins another
on the same layer where they overlap, and on the other layer only where a
via of the rail lies in their overlap. The feed point is the crossing of a
joined piece with the pad's leg, which is TopMetal2 on the north and south
sides and TopMetal1 on the east and west. Each crossing becomes three
voltage sources of 10 um along its 30 um length, at 1.2 V for VDD and 0 V
for VSS. Positions count along each side as the pad list does, and
coordinates are in microns.

====  =====================  =====  ========  =======  =======  ==========
Rail  Pad                    Side   Position  x        y        Feeds
====  =====================  =====  ========  =======  =======  ==========
VDD   ``u_pad_vdd_north``    north  6         790.00   2168.26  yes
VDD   ``u_pad_vdd_east``     east   7         2169.64  870.00   yes
VDD   ``u_pad_vdd_south_0``  south  3         530.00   330.32   yes
VDD   ``u_pad_vdd_south_1``  south  15        1550.00  330.32   yes
VDD   ``u_pad_vdd_west``     west   7         330.20   870.00   yes
VSS   ``u_pad_vss_north_0``  north  11        1230.00  2153.26  yes
VSS   ``u_pad_vss_north_1``  north  13        1410.00  2153.26  yes
VSS   ``u_pad_vss_east``     east   13        2154.64  1390.00  yes
VSS   ``u_pad_vss_south``    south  7         870.00   345.32   yes
VSS   ``u_pad_vss_west``     west   15        345.20   1534.00  yes
====  =====================  =====  ========  =======  =======  ==========

The table is that of release 2.1 (run signoff_07), with the core ring 5 um
from the pads and no core supply pad beside the ADC corner. In release 2.0
(runs signoff_05, signoff_06 and route_09) the east and west Vss straps
were open, as described below. Release 1.2 had the ring 25 um from
the pads and the north side's second Vss and the east side's Vss at
positions 19 and 15, beside the corner. The coordinates of an open strap are
those of its crossing with the ring.

On the east and west sides the VSS strap leaves the pad on TopMetal1 and
climbs to TopMetal2 to cross the VDD leg. In release 2.0's grid the
TopMetal1 piece stops 3 um before the VDD leg, at x = 2177.64 um on the east
side and 322.20 um on the west, and the TopMetal2 piece starts 3 um outside
the pad, at 2177.00 um and 323.00 um. The pieces do not overlap, so the grid
script placed no via between them. By the pads' LEF views these two pads
then reach the core only through the Vss bus that runs along the pad ring
(their ``vss`` pin on Metal3 to TopMetal1), which lies outside the solved
grid. VSS
is therefore fed from the two north pads and the south pad. The report
failed on both pads on signoff_06 and route_09::

    IR FAIL: the strap of u_pad_vss_east does not join its pad to the VSS ring: 1 of 2 pieces
        from the pad's bus, TopMetal1 (2177.64, 1375.00) (2200.00, 1405.00)
    IR FAIL: the strap of u_pad_vss_west does not join its pad to the VSS ring: 1 of 2 pieces
        from the pad's bus, TopMetal1 (300.00, 1519.00) (322.20, 1549.00)

The earlier report took any strap piece that came within 5 um of its pad, so
it fed VSS at the crossings of the two loose TopMetal2 pieces as well. The
power grid script of release 2.1 starts the TopMetal2 piece 6 um inside
the pad, so that it overlaps the TopMetal1 piece and takes a via, and both
pads feed their ring (signoff_07).

The report also fails when a supply pad of the pad list has no feed point or
lies on another side, when a strap crosses its ring other than once, when a
source lies on no feed point and when a feed point has no source. The last
check is needed because the solver moves a source that lies off the grid to
the nearest node without a message.

Power
-----

The bench runs its workload (``+test=workload +seed=1``) on the routed
netlist with the kit's cell, pad and memory models. A first run gives the
verdict and the peak window, in which four lanes accumulate the preamble and
a CIR dump runs. A second run counts every net's toggles over that window,
and each net's rate and duty are given to every pin on the net. Power is
taken at the typical corner (1.2 V, 25 C) with the routed parasitics. The
layer resistances are the kit's sheet and via resistances from its
technology file, because the routed database holds the flow's wire
estimates in their place.

The pads draw from their own ring, which the supply pads feed outside the
core ring, so their power is left out of the grid. The second solve sets
every cell's power to 1.25 times its own. The drop of a resistive grid is
linear in its currents, and the report fails when the two solves differ from
that ratio by more than 1 %.

On route_06 the window runs from 30,395.5 ns to 110,413.3 ns. Of the 190,352
signal pins, 182,198 take the simulation's activity and the 8,154 clock pins
their clock's rate, which equals the simulated rate of each. The report
fails below 95 %.

=============  ========
Group          mW
=============  ========
sequential     34.32
clock tree     22.48
combinational  5.14
memories       31.13
pads           8.76
total          101.83
=============  ========

The grid carries 93.07 mW, the total less the pads.

Sign-off's power check recorded 124.2 mW for route_06. The difference lies in
the two tools' reading of the cells' state-dependent internal power, not in
the activity. ``make power-compare`` prices the same routed netlist with the
same activity in the router and in OpenROAD, which sign-off's power check
runs, and finds 101.83 mW and 125.52 mW, of which 34.3 mW and 56.9 mW in the
sequential cells.
A scan flop (``sg13g2_sdfrbpq_1``) whose clock alone toggles at 133 MHz draws
2.88 uW in the router and 5.81 uW in OpenROAD. Its clock pin has internal
power groups for each state and a default group. The router takes the
default only in states that no group covers, as Liberty defines it, while
OpenROAD adds it to the matching group and so counts each clock edge twice.
The second solve, at 116.3 mW on the grid and about 125 mW with the pads,
therefore stands close to sign-off's power.

Comparison with sign-off
------------------------

Sign-off's drop check feeds each rail at the pads' terminals on TopMetal2,
prices every cell with the power of sign-off's power check and solves at the
typical corner with the kit's resistances, as the report does. On signoff_06
it gave VDD 1.015 % (12.2 mV) and VSS 1.287 % (15.4 mV, at ``max_cap4032``,
(1574.4, 1209.4)), above the earlier report's VSS figure at 1.25 times the
workload's power (0.785 %). The parts of the model were exchanged one at a
time on signoff_06's routed database, in sessions of the report script that
took their feed points from the earlier or the present rule and their
instance powers from the router or from sign-off's IR script:

=======================  ===================  ================  ================
Feed points              Power on the grid    VDD               VSS
=======================  ===================  ================  ================
five crossings a rail    router, 80.08 mW     10.43 mV, 0.869%  7.53 mV, 0.628%
five crossings a rail    sign-off, 96.82 mW   12.83 mV, 1.069%  9.13 mV, 0.761%
joined straps (5 and 3)  router, 80.08 mW     10.43 mV, 0.869%  12.43 mV, 1.035%
joined straps (5 and 3)  sign-off, 96.82 mW   12.83 mV, 1.069%  14.65 mV, 1.221%
sign-off's drop check    sign-off, 96.82 mW   12.2 mV, 1.015%   15.4 mV, 1.287%
=======================  ===================  ================  ================

The feed points make most of the difference: without the two open straps
the VSS drop is 1.65 times what five crossings gave, and the worst VSS pin
moves to a clock buffer at (1560.0, 1209.3), beside sign-off's. Sign-off's
power is 1.21 times the router's on the grid, for the reason given under
Power, and the solve at 1.25 times the router's power covers it. The rest,
+0.8 mV on VSS and -0.6 mV on VDD against sign-off, lies in where the rails
are fed, since sign-off carries the current through the straps and the
pads' pin shapes, which the report leaves outside its grid. Corner, layer
resistances and mesh are the same in both.

With the corrected feed points the report's VSS figure at 1.25 times the
workload's power, 1.294 % on signoff_06, lies 0.007 points above sign-off's
at the workload's own power.

Results
-------

The figures come from ``make ir-report`` inside ``make signoff`` of run
signoff_02 (commit ab75701, the ring of this note), and for comparison from
the same script with the scripts of commit 9c3786f on copies of the routed
databases, parasitics and netlists of route_06 and route_07, which had the
earlier ring (a second Vss on the south side, no second Vss on the north
side). All rest on the typical corner alone and are estimates. Drops are the
largest at any instance pin.

==========  ====  ==========  ========  =======  ==========  ========  =======
Run         Rail  Grid power  Drop      Drop     1.25 power  Drop      Drop
==========  ====  ==========  ========  =======  ==========  ========  =======
route_06    VDD   93.07 mW    8.11 mV   0.676 %  116.34 mW   10.14 mV  0.845 %
route_06    VSS   93.07 mW    6.65 mV   0.554 %  116.34 mW   8.31 mV   0.692 %
route_07    VDD   93.01 mW    9.06 mV   0.755 %  116.26 mW   11.33 mV  0.944 %
route_07    VSS   93.01 mW    7.70 mV   0.642 %  116.26 mW   9.62 mV   0.802 %
signoff_02  VDD   93.02 mW    9.05 mV   0.754 %  116.28 mW   11.31 mV  0.943 %
signoff_02  VSS   93.02 mW    7.86 mV   0.655 %  116.28 mW   9.82 mV   0.819 %
signoff_03  VDD   93.02 mW    9.05 mV   0.754 %  116.28 mW   11.31 mV  0.943 %
signoff_03  VSS   93.02 mW    7.86 mV   0.655 %  116.28 mW   9.82 mV   0.819 %
signoff_05  VDD   80.08 mW    10.43 mV  0.869 %  100.10 mW   13.03 mV  1.086 %
signoff_05  VSS   80.08 mW    7.53 mV   0.628 %  100.10 mW   9.41 mV   0.785 %
signoff_06  VDD   80.08 mW    10.43 mV  0.869 %  100.10 mW   13.03 mV  1.086 %
signoff_06  VSS   80.08 mW    12.43 mV  1.035 %  100.10 mW   15.53 mV  1.294 %
route_09    VDD   80.09 mW    10.42 mV  0.868 %  100.11 mW   13.02 mV  1.085 %
route_09    VSS   80.09 mW    12.44 mV  1.036 %  100.11 mW   15.54 mV  1.295 %
signoff_07  VDD   80.12 mW    10.83 mV  0.903 %  100.15 mW   13.54 mV  1.128 %
signoff_07  VSS   80.12 mW    7.81 mV   0.651 %  100.15 mW   9.76 mV   0.814 %
limit                                   1.6 %                          2.0 %
==========  ====  ==========  ========  =======  ==========  ========  =======

On signoff_02 the worst VDD pin is a clock buffer at (1658.6, 1749.6), in
the channel between lane 1's two accumulation SRAMs below the notch, far
from the north and east feed points, as on route_06 and route_07. The worst
VSS pin is a delay-line flop at (864.1, 1814.7), in the north arm, between
the west side's Vss pad and the north side's two, which are 686 um and
1,026 um to its east. With the south side's second Vss turned into an IOVdd
pad, the VSS drop rose by 0.2 mV against route_07, and the second Vss on
the north side keeps it at that. route_07 holds each rail's via stack
between the mesh and the rails to four columns of cuts, which raised both
drops by about 1 mV against route_06. Sign-off's drop check, which feeds each
rail at the pads' terminals at its own power, gave 0.81 % on route_06, 0.90 %
on route_07 and 0.91 % (10.87 mV) on signoff_02.

Run signoff_03 gave release 1.1 and its metal revision 1 the same figures,
each from its own routed database, parasitics and workload run
(``make ir-report`` and, at commit be6a1fb, ``make eco1-ir``), and sign-off 0.91 % at both
levels. The table's signoff_03 rows hold for both, which agreed to the report's
0.01 mV and 0.01 mW.

The rows up to signoff_05 come from the earlier feed rule, which fed VSS at
the two open straps as well. The grids before release 2.0 were not checked
for open straps. The signoff_06 and route_09 rows come from ``make
ir-report`` at commit 9686cfd, the first on signoff_06's database
(``IR_FLOW`` set to it) and the second on route_09's, and both reports ended
``IR FAIL`` on the two open straps alone.

In release 2.1 (signoff_07, commit 18f8bca) both Vss straps feed, and the
report passed inside ``make signoff``. Sign-off's drop check gave 0.99 %
(11.85 mV) at 105.6 mW there, against 1.29 % on signoff_06. The worst VDD
pin is a clock buffer at (1610.6, 1123.2) and the worst VSS pin a spare
group's clock gate at (1454.9, 1580.4), beside the corner's west edge.

In release 2.0 (signoff_05, commit f7a3155) the grid carries 80.08 mW,
less than release 1.2's 93.02 mW because of the recovered cells, but the
mesh covers an L of 2.730 mm2 in place of 3.043 mm2. The worst VDD pin is a
clock buffer at (1615.9, 1357.5), just below the corner's south edge, where
the nearest Vdd feed points are the east side's at y = 870 um and the north
side's at x = 790 um, and the worst VSS pin a
delay-line flop at (1449.1, 1686.2), beside the corner's west edge. VDD
drop rose from 0.754 % to 0.869 % at the workload's power.

The VSS ring's north leg, which route_06 and route_07 had cut for 131 um
beside the notch, is whole in signoff_02. The two changes to the ring came
in the same run, so their shares of the VSS figure were not separated.

.. figure:: ir_vdd.png

   VDD drop on signoff_07 at the workload's power

.. figure:: ir_vss.png

   VSS drop on signoff_07 at the workload's power, fed from five pads

Both maps are those that ``scripts/ir_map.py`` drew in the report of run
signoff_07, copied from its build.
Each pixel is 5 um square and shows the largest drop of the pins in it, on a
scale up to the limit of 1.6 %. The white squares are the feed points, and
the cross marks the worst pin.

Estimates and open points
-------------------------

The analysis is static, at the typical corner, and the 1.25 times case scales
every cell's power rather than running another workload. The straps between
each pad's bus and the ring, the pads' own buses and the bond wires lie
outside the solved grid. A strap is about 2.5 squares of TopMetal2, or
0.04 ohm, which adds about 0.6 mV at a fifth of the grid's 67 mA, and about
0.9 mV on a VSS strap that carries a third of it while two straps are open. Of the
workload's nets, 1,018 stay unknown through the whole window and 3,595 for
part of it, mostly registers that are never written, an output buffer SRAM's
read data and the template unit's products. Changes to and from unknown count
as no toggle, so their switching power can be low.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make ir-report``
     - the report in ``build/ir/``: ``ir_report.txt``, the feed points (``feeds.csv``), each rail's source file (``VDD.vsrc``, ``VSS.vsrc``), pin voltages (``VDD.voltage.csv``, ``VSS.voltage.csv``) and drop map (``ir_vdd.png``, ``ir_vss.png``), which fails over the budget, on a missing feed point or on a strap that does not join its pad to the ring
   * - ``make ir-pictures``
     - the report, then both drop maps copied to ``doc/``
   * - ``make ir-report-bad``
     - three spoiled source files in ``tests/cases/``, each one change from the source files that the report writes for release 2.1's layout (the first south VDD pad's feeds alone, the east VSS pad's first source moved 20 um inward, one VDD line cut short), each of which must fail
   * - ``make power-compare``
     - the routed netlist and one scan flop priced in the router and in OpenROAD

``IR_FLOW`` names the layout folder to read (the hand-off's, else
``build/flow``), ``IR_DIR`` the folder to write and ``RUN_NAME`` the run.
The run takes about 50 s at four threads, most of it in the two bench runs.

Run signoff_02 ran ``make ir-report`` inside ``make signoff`` on its own
layout.
