route_07: no overflow at global route
=====================================

Global routing of route_06 ended its first route with 2 overflowed gcell
edges and its repaired route with 5, each short by one track, which detailed
routing then cleared. Every edge but one lay under a 6 um TopMetal1 mesh
strap, where the strap's via stack down to the Metal1 rail was 14 cuts wide
on Via1 to Via4::

    swire VSS TopMetal1 1251.6 422.73 1257.6 605.43
    vias: via4_5_6000_440_1_14_410_410 ... via1_2_6000_440_1_14_410_410
    comment: capacity:6 usage:7 congestion:1

Each stack took about 6 um of Metal2 to Metal5 in every row under every
strap, so a 7.2 um gcell under a strap kept 3 to 8 vertical tracks. The grid
now holds each rail stack to four columns of cuts (about 1.5 um), and the
global route stage writes both counts to ``global_route_checks.rpt``.

The run is the frozen RTL (922a051) with the flow at commit a25874e, built
from the floorplan on with ``THREADS=4``; synthesis was unchanged.

==================================  ==========  ==========
Figure                              route_06    route_07
==================================  ==========  ==========
overflowed edges, first route       2           0
overflowed edges, after repair      5           0
global route wire length (um)       3,826,994   3,812,940
router, antenna and wiring faults   0, 0, 0     0, 0, 0
flow setup, clk_core slow (ns)      +0.895      +0.919
flow hold, fast (ns)                +0.101      +0.100
sign-off setup, func slow (ns)      +1.061      +1.067
sign-off hold, func fast (ns)       +0.090      +0.083
static IR drop, workload power      0.81 %      0.90 %
workload power (mW)                 124.2       124.2
==================================  ==========  ==========

The sign-off figures of route_07 come from a partial run (``--only
slack,electrical,clocks,grid,power,ir,routing,antenna``), in which all eight
checks passed. The drop rose by 0.09 points with fewer cuts between the mesh
and the rails, against a limit of 1.6 %.
