Runs
====

Every run is a clean build with ``make all`` of the RTL at the named commit.
Slack is at the slow corner (1.08 V, 125 C) with the functional constraints,
their 5% derates and the setup uncertainty of the limits, on placement
estimates with ideal clocks, so hold is only indicative until the clock tree is
built. Area is standard cells and macros without pads, decap or fill. From
the clock tree on, WNS is extracted setup slack of clk_core at the slow corner,
and hold is the worst extracted hold of any clock at the fast corner in the
functional mode, both from the flow's own reports. Overflow is that of global
routing after its extra passes, and DRC the router's violations on the final
database. RTL ``8c90ab7+`` is the checkout with edits in five RTL files that
were not yet committed when the run started, and ``7163a05+`` likewise.

==========  ========  ======  ===============  ======  =======  ========  =======  =========
Run         RTL       Stage   WNS clk_core ns  TNS ns  Hold ns  Overflow  DRC      Area um2
==========  ========  ======  ===============  ======  =======  ========  =======  =========
place_01    6d5fd3d   placed  -0.746           -5.74   -0.512   not run   not run  1,558,432
place_02    6d5fd3d   placed  +0.638           0.00    -0.435   not run   not run  1,548,607
route_01    8c90ab7+  routed  +0.61 at tree    0.00    not run  0         145      not run
route_02    8c90ab7+  GDS     +1.137           0.00    +0.135   0         0        not run
route_03    8c90ab7+  GDS     +1.149           0.00    +0.101   0         0        1,654,957
route_04    8c90ab7+  GDS     +1.273           0.00    +0.101   0         0        1,662,671
route_05    7163a05+  GDS     +1.302           0.00    +0.101   1         0        1,714,549
route_06    922a051   GDS     +0.895           0.00    +0.101   2         0        1,708,053
route_07    922a051   routed  +0.919           0.00    +0.100   0         0        1,708,068
signoff_01  922a051   GDS     +0.919           0.00    +0.100   0         0        1,708,068
signoff_02  2ef198c   GDS     +0.907           0.00    +0.101   0         0        1,707,984
signoff_03  2ef198c   GDS     +0.907           0.00    +0.101   0         0        1,707,984
eco_1       2ef198c+  GDS     +0.769           0.00    +0.101   not run   0        1,707,984
trial_01    9e521cf   GDS     +1.173           0.00    +0.100   0         0        1,715,959
route_08    f0a537e   GDS     +0.836           0.00    +0.101   0         0        1,549,663
signoff_04  75e8261   GDS     +0.956           0.00    +0.101   0         0        1,555,479
signoff_05  f7a3155   GDS     +0.875           0.00    +0.100   0         0        1,546,338
signoff_06  198103c   GDS     +0.875           0.00    +0.100   0         0        1,546,338
route_09    198103c+  GDS     +0.807           0.00    +0.101   0         0        1,545,409
signoff_07  18f8bca   GDS     +1.167           0.00    +0.100   0         0        1,553,348
signoff_08  ccc7427   GDS     +1.167           0.00    +0.100   0         0        1,553,348
trial_160   4693b39   GR      -0.178 at GR     -0.35   +0.100   0         not run  1,551,478
signoff_09  46f0397   GDS     +0.885           0.00    +0.100   0         0        1,561,976
signoff_10  9adb2d9   GDS     +0.835           0.00    +0.100   0         0        1,567,508
signoff_11  a9b428f   GDS     +0.835           0.00    +0.100   0         0        1,567,508
==========  ========  ======  ===============  ======  =======  ========  =======  =========

Sign-off timing (slack, electrical and clocks alone) failed on route_02 in the
test modes' hold and in clock slew, and passed on route_03 and route_04. On
route_05   the routing, antenna, grid, placement, macro, slack, electrical and
clock checks of sign-off passed. The kit's density rules fail on the GDS of
route_04   on Metal2 to Metal4 (``runs/route_04.rst``) and pass on that of
route_05  . route_06 is the frozen RTL at commit 922a051 with the flow at commit
0e4d340; its sign-off record is ``runs/route_06.rst``.

signoff_01 is ``make signoff`` from a clean checkout of commit e1ba55a: route_07's
layout, equal in every flow report, with bond pads added at the merge, and one
whole sign-off run (``runs/signoff_01.rst``).

signoff_02 is ``make signoff`` from a clean checkout of commit ab75701: the RTL
of the freeze with the new supply pad ring of commit 2ef198c, the flow of that
commit and one whole sign-off run (``runs/signoff_02.rst``). Its area is the
final stage's design area.

signoff_03 is ``make signoff`` from a clean checkout of commit be6a1fb: release
1.1's layout again, equal to signoff_02's in every recorded figure, and on
it revision 1 (row eco_1), whose RTL is that of commit 2ef198c with
``eco/config_regs.patch`` applied. eco_1 is the metal-only change on
release 1.1's final database: placement, clock tree and area are the
release's, its slack and hold come from its own stage's timing of each mode
in a session of its own, and no global route with overflow figures was run,
only an incremental one of the 24 changed nets (``runs/eco_1.rst``). Both
levels' sign-off records are in ``runs/signoff_03.rst``.

trial_01 is release 1.2's RTL (the tree at commit 9e521cf) on the floorplan
of release 2.0 with the corner held at 540 um (``runs/trial_01.rst``), and
route_08 the RTL of release 2.0's first five area steps with the corner
that the rule gives for it, 685 um (``runs/route_08.rst``). Both extract
with the kit's via resistance, which the earlier runs did not.

signoff_04 and signoff_05 are ``make signoff`` from clean checkouts of the
frozen RTL of release 2.0 (RTL equal to commit f40d5e5) with the 685 um
corner. signoff_04 failed sign-off's crossings check on two unlisted Gray
pointer bits (``runs/signoff_04.rst``); signoff_05 is the release's run
(``runs/signoff_05.rst``).

signoff_06 is release 2.0's run from a clean checkout of commit 198103c
(``runs/signoff_06.rst``). route_09 is release 2.0's RTL with the test-mode
taps of the clock multiplexers (``runs/route_09.rst``), and signoff_07
``make signoff`` from a clean clone of commit 18f8bca, the frozen RTL of
release 2.1 with its layout (``runs/signoff_07.rst``). signoff_08 is
``make signoff`` from a clean clone of commit ccc7427, whose design inputs
equal those of 18f8bca; its 62 flow reports equal signoff_07's byte for byte
(``runs/signoff_08.rst``).

trial_160 is the RTL of commit 4693b39 synthesized and laid out at 160 MHz
(``make GRADE=160 global_route``) on release 2.1's floorplan, through global
route alone. Its slack and hold are estimates on the global routes with the
160 grade's constraints, and its WNS and TNS are those of the scan inputs'
one-period bound, while the ``clk_core`` group alone has +0.034 ns. Its area
is at the global route, without decap (``runs/trial_160.rst``).

The record of each run is ``runs/<run>.rst``.
