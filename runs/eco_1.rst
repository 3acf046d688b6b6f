eco_1: metal revision 1 on release 1.1
=====================================

Revision 1 changes the reset values of two configuration registers,
``fp_ratio`` from 0x18 to 0x30 and ``dll_thresh`` from 64 to 512
(``runs/defaults.rst`` gives the reasons). It is made on release 1.1's final
database with spare cells alone, so that the base layers of release 1.1 stay
as they are and only the metal and via masks of the signal routing change.
The RTL change is ``eco/config_regs.patch``, and the bench and model change
``eco/bench.patch``; ``make eco1-sources`` applies both to a copy of the
frozen sources. The layout stage is ``flow/eco1.tcl`` (``make eco1-layout``),
its GDS step ``flow/eco_gds.py`` (``make eco1-gds``), and ``make eco1``
builds both with the revision's hand-off views. The figures below are from
run signoff_03 (``runs/signoff_03.rst``).

Registers
---------

The stage synthesizes the patched RTL with the release's script and compares
the register types of the two netlists. Exactly four registers differ, and
each only in its reset value, which the stage checks before it changes
anything. Synthesis builds a register that resets to 1 from a resetting flop
that holds the complement, with an inverter on each side, so a changed reset
value is a changed polarity of the stored bit.

==================  ==============  ============  ====================
Register            Release 1.1     Revision 1    Flop in the database
==================  ==============  ============  ====================
``fp_ratio[3]``     resets to 1     resets to 0   (1413.8, 1014.9)
``fp_ratio[5]``     resets to 0     resets to 1   (1444.8, 943.1)
``dll_thresh[6]``   resets to 1     resets to 0   (1264.1, 803.2)
``dll_thresh[9]``   resets to 0     resets to 1   (1280.9, 803.2)
==================  ==============  ============  ====================

Each flop is found in the database by its name. Its data input's net and
driver are its fan-in, and its output's net, followed through buffers and
inverters to the next scan data input, is its fan-out.

The change
----------

Each flop gets two inverting spare gates. The first sits between the data
net and the flop's D pin, so that the flop stores the complement of what it
stored before and its reset value turns over. The second sits between the
flop and its functional loads, so that they see the value they saw before.
The path from the flop to the next flop's scan data input keeps its cells
and pins, so the chain shifts with the same polarity as in release 1.1. For
``fp_ratio[3]`` that path runs through two inverters (``_56289_`` and
``rebuffer9801``), and the five functional loads hang on the net between
them, which is where the second gate is put.

An inverter, a NOR with one input left on its tie cell and an AOI with two
left on theirs can each serve as an inverter, and every spare group holds
one of each. The inverter drives the output net, which reaches five loads,
and the AOI the one D pin. A first version used the NOR on the D pin; in
group 25 its input pin lay under another net's Metal2, and the router moved
that net (``_28803_``) to reach it, so the NOR was given up. A group serves
one register. Of the orders in which the registers take their nearest free
group, the stage uses the one with the shortest longest distance and then
the shortest sum, which gives two registers their nearest group and two
their second nearest.

==================  =====  ============  ============  ===============
Register            Group  Distance um   Data input    Output
==================  =====  ============  ============  ===============
``fp_ratio[3]``     35     95.7 (2nd)    spare_35_aoi  spare_35_inv
``fp_ratio[5]``     36     75.8 (1st)    spare_36_aoi  spare_36_inv
``dll_thresh[6]``   24     116.4 (2nd)   spare_24_aoi  spare_24_inv
``dll_thresh[9]``   25     43.0 (1st)    spare_25_aoi  spare_25_inv
==================  =====  ============  ============  ===============

Distances run from the flop's centre to the centre of the group's first
free inverting gate. Taking each register's nearest group in a fixed order
would have given 133.1 um at the longest and 411 um in sum, against 116.4 um
and 331 um.

No cell is added, removed, moved or resized, and sign-off's frozen check
counts none of either. The eight spare gates lose their ``dont_touch``, since
they now carry logic.

Routing
-------

Only the nets whose pins changed lose their wires and are routed again, in
an incremental global route and a detailed route: the four data nets and
the four output nets of the flops, the eight new nets behind the spare gates
and eight tie nets, 24 in all (``build/eco1/flow/eco1_nets.txt``). The
change report (``scripts/def_changes.py``) compares the revision's DEF with
the release's and fails if a chip pin, a special net or the placement
changed, a net was lost, or a net outside that list changed. The router
left every other net as it was, with no violation and no antenna fault.

Layers
------

The GDS step streams the revision's DEF as the release's is streamed, adds
the seal ring, checks by a flat XOR that every layer outside Metal1 to
Metal5 and Via1 to Via4 equals the release's, takes the kit's Activ,
GatPoly and top metal fill from the release's GDS, and cuts the project's
own metal fill again (``flow/fill_metal.py``). Fill is cut from the free
area in 5 um slits, so it changes only beside changed wires. The step's
report compares every layer of the two final GDS files by flat XOR.

Eight masks change: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and
Metal5. Every other layer, Metal1 and the base layers among them, is equal
to the release's.

==========  =========================================================
Mask        Why it changes
==========  =========================================================
Via1        new connections to the pins of the spare gates and of the
            flops and loads that moved
Metal2,     the new nets, and the old wires of the rerouted nets, which
Metal3      ran on them
Via3,       the old wires of three output nets (``_23417_``,
Metal4      ``fp_ratio[5]``, ``dll_thresh[9]``) ran on Metal4, and the
            new output nets cross 100 to 200 um
Via4,       as above on Metal5 (``_23417_`` and ``fp_ratio[5]``)
Metal5
==========  =========================================================

The Metal1 mask is unchanged because every new Via1 lands inside a cell
pin's own Metal1. Sign-off's frozen check counts those landings as Metal1
changes, so ``signoff/uwbrx_eco1.toml`` names only TopVia1, TopMetal1,
TopVia2 and TopMetal2 among the unchanged layers. The old wires of three
nets ran on Metal4 and Metal5 and have to come off those masks, so routing
the new nets lower would not spare Metal4 to Via4. Keeping them would need
the router to keep part of a rerouted net, which it does not do.

Timing
------

Each mode is timed on the revision's database in a session of its own
(``flow/mode_timing.tcl``), at the slow and fast corners, and sign-off
times every mode at every corner. The ECO stage of release 1.1 repaired
capture-mode hold in a mode that ``set_mode`` added without scenes of its
own, and ``make eco-mode-probe`` shows that this repair was timed on the
shift mode's scenes (the capture constraints were read, and the 431 memory
pins that only capture times were never seen). The revision's stage repairs
nothing and so cannot repeat that fault.

In the stage's own timing the worst ``func`` setup at the slow corner moved
from +0.907 ns to +0.769 ns, and every hold figure stayed as it was.
Sign-off gave +0.716 ns against release 1.1's +0.875 ns, on a path from
``fp_ratio[3]`` through ``spare_35_inv`` (67 fF, five loads) into
``fp_product[24]``, and every other slack of every mode and corner equal to
the release's (``runs/signoff_03.rst``). The stage's own extraction
carries the flow platform's via resistance, a tenth of the kit's, which
sign-off and the hand-off put back (``doc/handoff.rst``), so its setup
figure is the more optimistic one. With NOR gates on the output nets the
stage's timing had given +0.617 ns (groups taken in a fixed order) and
+0.558 ns (the assignment above), so the inverter took the output side.

Spares after the change
-----------------------

A spare cell whose output drives a load now counts as in use and leaves
its group (``scripts/check_spares``). The four groups keep a NAND, a NOR,
an OAI and a mux besides their flop and clock gate, so each still counts,
and every point of the L lies within 142.2 um of a group whose cells are
unused, the figure that the next change starts from. Counting only groups
with no cell in use, the farthest point is 205.6 um from a group, at
(1315.4, 848.0). Groups 24, 25, 35 and 36 now have one spare inverting gate
left each (the NOR).

Not checked
-----------

The revision's sign-off and own checks are in ``runs/signoff_03.rst``.
Not run on the revision: the kit's stricter antenna deck, the pad ring's
switching noise and the project's formal proofs, which read the RTL that
the revision leaves as it was outside ``config_regs``. The equivalence job
pairs no registers and lets the reference start in any state, so it does
not judge reset values; the bench on the revision's netlist, in sign-off's
gate simulation, and the four-state reset check do.
