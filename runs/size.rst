Size and the despreader's tap count
===================================

The first synthesis of the whole RTL (run place_01, RTL 6d5fd3d) gave 39,949
instances, about 25% over the estimate of 32,000. The despreader is the unit
whose size follows ``DESPREAD_TAPS``. Synthesized alone at 7.518 ns and the
slow corner, it came to these counts:

=================  ======  =========
``DESPREAD_TAPS``  Cells   Registers
=================  ======  =========
8                  7,443   472
16                 4,912   518
32                 10,680  744
=================  ======  =========

Fewer taps need a stage select that follows the window through the delay
line, which costs more than the taps it saves, so 16 is both the planned
count and the one that comes nearest 32,000. The frozen RTL at 16 taps has
42,020 instances after synthesis (``make size``, run route_06). These unit
counts come from one synthesis each and were not repeated on the frozen RTL.

Size by unit
------------

The frozen netlist (RTL 922a051, the synthesized netlist that runs route_06
and route_07 place) is split by unit below. Registers keep their hierarchical
names through synthesis, so each flop, clock gate, memory and pad belongs to
the unit that its name gives. Combinational cells carry no hierarchy, and each
goes to the unit that most of its loads belong to, followed through other
combinational cells. Loads that are pads do not vote, and a cell that reaches
no register is given to the unit of most of its drivers. Every instance of a
reset bridge, reset synchronizer or two-stage synchronizer is counted in a row
of its own, whichever unit holds it. The sums therefore equal the netlist's
own counts, and ``scripts/unit_size.py`` stops with a failure where they do
not. Area is the cells' outline as the floorplan counts it, with every flop
taken at its scan twin's size, so that the total is the 0.880 mm2 that sized
the notch. Without scan flops the cells cover 0.749 mm2.

The plan sized only the totals (about 32,000 instances, about 7,300 flops and
0.74 mm2 of cells) and, of the units, the delay line's 2,904 flops. The first
estimate per unit is therefore a split, not a figure of the plan. The delay
line, the 88 pads and the 11 macros keep their netlist sizes, because the
plan fixed them. The rest of each total is shared by the other rows in
proportion to their planned part, which is the unit's netlist size less the
function added after the plan (the last column, and the second table). By
construction every planned part then carries the same shortfall, so the split
shows where the added function sits but cannot say which unit's planned
function the plan underestimated.

.. include:: size_units.rst

The first table gives the estimate and the frozen netlist per unit, the
second the function that the second review of the plan added (Design review,
second review), measured as the register groups that hold it and the logic
that feeds them, and the third the same attribution against a synthesis of
the same RTL and script with the units' hierarchy kept. The last table gives
the frozen netlist against two other syntheses of the same RTL, one with the
register policy that keeps registers apart left out, and one with every
clock at twice its period.

The netlist is 10,020 instances, 1,722 flops and 0.140 mm2 over the estimate.
The function added after the plan accounts for 3,397 instances, 600 flops and
0.064 mm2 of it. Most of that is the phase reference and its stepped
multiplier in ``template_unit`` (2,472 instances), then the event packets with
their lost and error counts, the tracking correlator in ``despreader``, the
packet framing with 0x7E markers, escaping and check bytes, the reset bridges
and the delimiter time-out. These figures are a lower bound, because logic
that the added function shares with planned function (for example the
despreader's tap select, which also serves the tracking pair) stays with the
planned register that it feeds. The remaining 6,623 instances are planned
function that came out about 23% larger than its share of the estimate. It
holds the registers written into the RTL to meet the 7.518 ns period, such
as the template unit's decision in short steps and the incremented copies of
the sample index that the gearbox holds ahead, and widths that the plan did
not give, such as the 40-bit sample index itself.

Synthesis settings do not explain the growth. Letting synthesis join
registers that are equal or constant from reset removes 1,137 instances
(2.7%), doubling every clock period removes 268 (0.6%), and keeping the
units' hierarchy adds 508 (1.2%). The attribution agrees with the kept
hierarchy within 2.1% for every unit but four. The register read multiplexer
feeds ``packet_parser``'s reply register and is counted there (648 against
364), while the kept hierarchy leaves it in ``config_regs`` (908 against
1,189). The accumulator (1,110 against 1,280) and the output buffer (1,970
against 2,056) differ by more than that, and the cause was not traced.

``make size-units`` (in ``measure.mk``) runs the three other syntheses into
``build/measure/size/`` and writes the tables into ``runs/size_units.rst``
in about half a minute. ``make size-units-bad`` shows the script failing on a
cell count report with one flop too many.
