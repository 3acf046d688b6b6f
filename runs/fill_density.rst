fill_density: poly fill back in the bond pad band
=================================================

The GDS of commit 458af89 passed the kit's density deck with GatPoly at
15.52 % against a minimum of 15 % and Activ at 38.96 % against 35 %. Before
the bond pads were added (route_06) the same deck gave 18.58 % and 44.01 %.
The merge step drew an Activ fill keep-out (Activ:nofill) of the bond pad
and 10 um on every side, reaching the pad cell's edge. At the 80 um and
90 um pad pitch these boxes join into four strips of 1870 x 90 um, which
cover 673,200 um2 (10.8 % of the die). The kit's filler places its Activ
and its poly fill in one common area, the die less the exclusions of both
layers, so the Activ:nofill also took all the poly fill out of the band.

The pad rules of the kit's deck keep Activ 11.2 um from the pad, which is
the passivation opening within dfpad (Pad.d1R), and allow no device under
it (Pad.jR). The bond pad's opening is 65.8 um square (the 70 um pad less
its 2.1 um passivation enclosure), so Pad.d1R keeps Activ out of an 88.2 um
square around each pad. The deck checks Pad.d1R on drawn Activ alone. The
flow holds fill Activ to it as well, because fill is made on the same mask.
No pad rule concerns GatPoly away from Activ.

The keep-out is now drawn from the opening itself, sized by Pad.d1R. At the
80 um pitch the squares still join, so Activ gains only the fill rows next
to the seal ring that the 0.9 um narrower strip lets in. Inside the
keep-out the merge step now draws the filler's own poly pattern (5 x 1.4 um
pieces on a 10 x 2.5 um grid, alternate rows offset by 5 um), 1.1 um clear
of drawn Activ, GatPoly, Cont, pSD, nSD:block, SalBlock, NWell, nBuLay and
TRANS (GFil.d, GFil.e, GFil.f). No GatPoly:nofill is drawn, so the 400 um
limit of GFil.i does not arise. The bond pads, their gap and their bridges
are unchanged.

Density windows
---------------

The deck has window rules for Activ alone: AFil.g2 (at least 25 %) and
AFil.g3 (at most 65 %) in every 800 um window, stepped by 400 um from the
die's lower left, with one more row and column ending on the top and right
edges (36 windows on this die). GatPoly has only the global GFil.g.
``scripts/density_windows.py`` computes both layers in these windows and
lists the lowest. The ``density-windows`` target in ``density.mk`` also
runs it on three spoiled copies (no fill, no GatPoly, one overfilled
window). Its global figures equal the deck's to the um2 on both GDS files.
On a copy with solid Activ in two corners it found the same five AFil.g3
windows as the deck, with the same ratios to 0.01 %.

The lowest Activ window is in the core, (800,1200)-(1600,2000), at 35.62 %
before and after. It is set by the drawn Activ of the cells and memories,
and the pad band does not reach it. The lowest GatPoly windows are the die's
corners, where two pad bands cross one window. The top right corner window
(1700,1700)-(2500,2500) was the lowest at 12.04 % and is still the lowest,
now at 15.53 %.

Figures
-------

Both columns are the same final DEF, streamed, sealed and filled with the
Makefile's GDS commands, and measured with the kit's density deck and the
window script.

=====================================  ====================  ====================
Figure                                 458af89               fill_density
=====================================  ====================  ====================
Activ global (35 % to 55 %)            38.96 %               39.03 %
GatPoly global (at least 15 %)         15.52 %               18.26 %
lowest Activ window (at least 25 %)    35.62 %               35.62 %
highest Activ window (at most 65 %)    48.60 %               48.71 %
lowest GatPoly window (no rule)        12.04 %               15.53 %
Activ:nofill at the pads (um2)         673,200               652,751
GatPoly fill in the keep-out (um2)     0                     168,784
density deck violations                none                  none
bond pad check, spoiled copies         pass, 4 of 4          pass, 4 of 4
=====================================  ====================  ====================

From the deck's log of fill_density::

    Activ      Density % = 39.03%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 18.26%  [Min = 15.00%]

GatPoly stays 0.32 points below route_06 because only whole poly pieces are
drawn inside each keep-out piece, and none in the 1.8 um gaps where the pitch
is 90 um. Activ stays near 39 %. Bringing it back to 44 % would need Activ
fill within 11.2 um of the openings, which the deck would pass but Pad.d1R
rules out as the flow reads it.

Rule checks
-----------

The kit's deck ran the activ, activfiller, gatpoly, gatpolyfiller, pad and
passiv tables on the whole GDS of both columns and found nothing. Its offgrid
table found 512 metal1_pin_Offgrid markers on both, on Metal1 pin shapes that
this change does not touch. The kit's extra rules (the deck that holds
Pad.d1R, Pad.jR and GFil.a, b, c, f and j) ran on a clip of the south pad
band, (0,0)-(1300,420), of both GDS files. No Pad, GFil or AFil rule found
anything, and the count of every rule was the same on both. The clip's cut
edges give markers of 29 other rules, and they too were the same.

The sign-off command's drc check was started on the fill_density GDS with
four cores and stopped at a 45 minute limit before it gave a verdict, so it
counts as not run. The KLayout reports it had written by then (front end,
back end, wells, density and the six parts of the extra rules) hold no
marker.

Not checked: the sign-off drc verdict, with Magic's rules and the hold of
the GDS to the database, LVS of the new GDS, and the other sign-off checks.
Outside the south clip, the extra rules ran only within the unfinished
sign-off run.
