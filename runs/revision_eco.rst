revision_eco: a metal revision of REV on release 2.1's layout
=============================================================

``REV.metal`` (register 0x13, bits 3:0) is read from four tie-cell pairs,
``u_core.u_config_regs.u_revision.g_bit[k].u_high`` (``sg13g2_tiehi``) and
``.u_low`` (``sg13g2_tielo``), which the spares stage fixes side by side
beside the gate that reads the bit. On release 2.1 every bit's load is on
the tie-low cell and the tie-high cell's output is open. This run shows on a
copy of the routed database that a later metal revision can set bit 0 by
moving that load to the tie-high cell, with every cell left where it is and
only metal and via shapes changed. It is not a release, and the edited
database, GDS and netlist stay in ``build/revision_eco/``.

The figures below the next section are from a first build of commit
756a274, whose RTL lacks the final fix in reception control. The target was
then run on release 2.1's own database, as the next section gives.

On release 2.1's database
-------------------------

``make -j2 revision-eco THREADS=4`` ran on 2026-12-25 from 00:33 to 00:56
UTC in a clone of commit eb71349, on a copy of the synthesis, flow and
stamp folders of run signoff_07 (commit 18f8bca, release 2.1). The gds stage
ran again in the copy because the include line in the Makefile changes its
key, and its GDS came out equal on every layer to signoff_07's
(``scripts/layer_xor.py`` on the two found no difference and failed as a
missing edit, as it must). Bit 0 was set::

    metal_revision_before 0
    metal_revision_after 1
    nets_rerouted 2
    cells_before 130236
    cells_after 130236
    cells_changed 0
    router_violations 0
    antenna_violations 0
    unrouted_nets 0

    cells compared 603, changed 0, top placements not in both 2
    layer      name                      xor_um2  texts verdict
    10/0       Metal2.drawing             0.8730      0 allowed
    10/22      Metal2.filler              3.7764      0 allowed
    19/0       Via1.drawing               0.0722      0 allowed
    LAYER XOR PASS: 3 layers differ, all metal or via

    REVISION READ PASS: build/flow/final.v reads REV 0x00002100
    REV reads 0x00002101, expected 0x00002101
    PASS: metal revision 1 on metal and vias alone, REV 00002100 and 00002101

Only Metal2, its fill and Via1 changed, and no base layer, contact or top
metal.

The sign-off command's DRC, LVS and antenna checks then ran on the edited
layout on 2026-12-25, from 01:08 to 01:48 UTC: ``signoff run
signoff/uwbrx.toml --only drc,lvs,antenna -j 4`` in a clean clone of commit
ccc7427 whose build folder held only the edited ``final.def`` and
``final.gds`` of this section. Each check passed, with the pad ring and
SRAM macros read as black boxes as in a whole run::

    PASS  antenna      1 of 1 items passed, 44 s
    PASS  lvs          20 of 20 items passed, 1276 s
    PASS  drc          3 of 3 items passed, 2376 s
    SIGNOFF PARTIAL uwbrx (not signed off): 3 passed; not run: lock, ...

LVS compared 130,236 instances, 46,380 nets and 72 ports with 0 opens and
0 shorts, and DRC ran the kit's 863 rules with density. The sections below
describe the steps, with the figures of the first build.

The edit
--------

``flow/revision_eco.tcl`` reads ``build/flow/final.odb``, finds the four
pairs by name and reads the revision that their connections give. A bit
whose load hangs on both cells or on neither stops the script. For each bit
that ``METAL_REVISION`` (1 here) sets otherwise, the loads are disconnected
from the one cell and connected to the other, the wires of both nets are
destroyed, and the nets are routed again by an incremental global route and
a detailed route with the routing layers and adjustments of the layout
flow. The script then compares every instance's master, location,
orientation and placement status against those read before the edit and
stops on any difference, as it does on a router or antenna violation, an
unrouted net or a revision other than the one asked for. Only then are the
database, DEF and netlist written. The netlist leaves out fill and decap
cells, as ``flow/final.tcl`` does.

One pin moved (``_48212_ B2``, an ``sg13g2_a221oi_1``)::

    bit 0: _48212_ B2 from _21930_ to _26906_
    metal_revision_before 0
    metal_revision_after 1
    nets_rerouted 2
    cells_before 130388
    cells_after 130388
    cells_changed 0
    router_violations 0
    antenna_violations 0
    unrouted_nets 0

The detailed route took 1.2 s. The edited DEF differs from
``build/flow/final.def`` in the two nets alone. ``_26906_`` now runs from
the tie-high cell over Metal2, Metal3 and Metal2 to the gate, and
``_21930_`` keeps only the tie-low cell's pin. The antenna check warns that
``_21930_`` keeps its global route guides with no wire, which is harmless on
a net with one pin. A trial with ``METAL_REVISION = 6``
moved the loads of bits 1 and 2 in the same way, with no violation and no
cell changed, and its netlist read REV as 0x00002106.

Layers
------

The edited DEF is streamed by the gds stage's own steps and settings:
``flow/gds.py``, the kit's seal ring, the kit's fill with ``-rd no_metal``
and ``flow/fill_metal.py`` on Metal1 to Metal5. The fill is the real one,
and it took 18 minutes for the kit's fill and 2.4 minutes for the metal
fill. The bond pad checks of the gds stage are left out, because the XOR
covers every pad layer.

``scripts/layer_xor.py`` compares the result with ``build/flow/final.gds``.
Cells below the top are compared by name, shapes and placements, and each
placement of a cell that differs is compared flat. In the top, every layer
is XORed flat over the bounding boxes of the top's own shapes and
placements that are not in both files. Outside those boxes the two layouts
are equal by construction, so the areas are those of a flat XOR of the
whole die. The check fails on a difference on any layer but the drawing,
pin and fill datatypes of Metal1 to Metal5 and Via1 to Via4, and also when
the two layouts are equal.

==========  ===================  ===============
Layer       Name                 XOR area (um2)
==========  ===================  ===============
10/0        Metal2.drawing       0.5418
10/22       Metal2.filler        0.4032
19/0        Via1.drawing         0.0722
29/0        Via2.drawing         0.0722
30/0        Metal3.drawing       0.3840
==========  ===================  ===============

Of 601 cells compared none differs, and 4 top placements (vias) are not in
both files. Each via figure is one cut of 0.19 um by 0.19 um that moved.
The metal fill on Metal2 gave up a small piece beside the new wire. Activ,
GatPoly, the implants, Cont, TopMetal1, TopMetal2 and their fill are equal.
The XOR of the two final GDS files took 33 s.

Register reads
--------------

``scripts/revision_read.sh`` runs a netlist with the kit's cell, pad and
memory models as the scan shift simulation reads them (untimed, from X).
The testbench holds the three resets low for 20 host cycles, releases
them, and sends a read packet of register 0x13 (0x7E 0x02 0x13 0x11) over
the host port. It then takes the die's packets, unescaped and checked,
until the register reply, and compares its payload word with the expected
value. An unknown ``host_tx_valid``, ``host_rx_ready`` or transmitted byte
after reset fails the run.

====================================  ==========  ===========  =======
Netlist                               Expected    Read         Result
====================================  ==========  ===========  =======
``build/flow/final.v`` (release)      0x00002100  0x00002100   pass
``build/revision_eco/final.v``        0x00002101  0x00002101   pass
====================================  ==========  ===========  =======

Each run took under a second and ended at 1.9 us of simulated time.

Spoiled inputs
--------------

``make revision-eco-bad`` gives each check an input that it must refuse, and
every one was refused.

* The edit with a router that also moves one cell by a site
  (``tests/cases/revision_eco_moved.tcl``) stops with ``cells_changed 1``.
* A 1 um square added to the release's merged GDS on Activ, GatPoly, nSD,
  Cont or TopMetal1 (``tests/cases/bad_revision_gds.py``) fails the XOR on
  that layer's row.
* The release's merged GDS against itself fails as an edit that is missing.
* The release's netlist read with 0x00002101 expected fails with
  ``REVISION READ FAIL: REV 0x00002100, not 0x00002101``.

The target took 3 minutes, most of it in the seven XORs of the merged
files.

Design rules around the edit
----------------------------

The kit's DRC (``run_drc.py``, default rules without density) was run by
hand on a 30 um by 30 um window from (1206, 780) to (1236, 810) um, cut
flat from each final GDS. Both windows gave 304 markers, the same markers
in both, and every one lies within 2 um of the window's edge, where the
cut leaves shapes narrower than the rules allow. No marker lies inside,
where the tie cells, the gate and both nets stand. The window cut and the
comparison of the markers are not part of the target.

Commands
--------

::

    make revision-eco THREADS=4
    make revision-eco-bad THREADS=4

``METAL_REVISION`` in ``revision.mk`` gives the revision to make, and the
expected REV value of the edited netlist follows from it. The tool that
runs each step is given in ``tools/README.rst``.

Not checked
-----------

* DRC, LVS and antenna checks of the first build's edited GDS were not run
  (those of release 2.1's edited GDS passed, as given above).
* Timing of the edited database was not reported. The moved pin is held at
  a constant, so only the two nets' capacitance changed.
* The edited netlist was not proved equal to the RTL built with
  ``METAL_REVISION = 1``, and neither the scan shift simulation nor
  sign-off's checks other than DRC, LVS and antenna were run on it.
* The register read covers REV alone. No other register, packet or
  reception was simulated on either netlist.

On run signoff_09's database
----------------------------

``make -j2 revision-eco THREADS=4`` ran on 2026-12-25 in the working
folder at commit d7b8c1e, on the database of run signoff_09 (release 3.0's
mended RTL at 133 MHz). The edit set bit 0 with two nets routed again and
none left unrouted::

    metal_revision_before 0
    metal_revision_after 1
    nets_rerouted 2
    unrouted_nets 0
    REVISION READ PASS: build/flow/final.v reads REV 0x00003000
    REVISION READ PASS: build/revision_eco/final.v reads REV 0x00003001
    LAYER XOR PASS: 4 layers differ, all metal or via
    PASS: metal revision 1 on metal and vias alone, REV 00003000 and 00003001

The layers that differ are Metal2, Via1, Via2 and Metal3. As on release
2.1's database, the edited GDS was not run through sign-off's checks.

On the database of run signoff_10 (the layout of commit 9adb2d9), ``make
revision-eco THREADS=4`` ran in the working folder at commit 0c017e1::

    metal_revision_before 0
    metal_revision_after 1
    nets_rerouted 2
    unrouted_nets 0
    REVISION READ PASS: build/revision_eco/final.v reads REV 0x00003001
    LAYER XOR PASS: 5 layers differ, all metal or via
    PASS: metal revision 1 on metal and vias alone, REV 00003000 and 00003001

The layers that differ are Metal2 with its fill, Via1, Via2 and Metal3.
The edited GDS was not run through sign-off's checks.
