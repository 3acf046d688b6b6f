Hand-off
========

The hand-off carries the routed ``uwbrx_chip`` die to chip integration: the
GDS with pad ring, seal ring and fill, its abstract, the netlists, the
parasitics and a timing model at each corner, the constraints of each mode,
the pad list and the IR report, with timing and clock reports that show how
the views behave. ``make handoff`` builds it into ``build/handoff/`` from the
routed database of the layout run in ``build/flow/`` and the committed
sources. Nothing in it is committed.

Every report names the run and the commit that made it. The run name is the
make variable ``RUN_NAME`` (``unnamed`` unless given), and the commit is the
checked-out one, marked ``+uncommitted`` when tracked files differ from it.
``reports/inputs.sha256`` holds the checksums of the layout files that were
read, and ``SHA256SUMS`` those of every file handed off.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - File
     - Contents
     - Made by
   * - ``uwbrx_chip.gds``
     - the die as streamed, with seal ring and fill
     - copied from the layout run's ``final.gds``
   * - ``uwbrx_chip.lef``
     - abstract of the die with its 68 signal and 4 supply pins, occupied layers blocked
     - ``write_abstract_lef -bloat_occupied_layers`` in the typical session
   * - ``uwbrx_chip.v``
     - routed netlist, fill and decap cells left out
     - ``write_verilog`` in the typical session
   * - ``uwbrx_chip_pg.v``
     - the same netlist with the supply pins of every cell
     - ``write_verilog -include_pwr_gnd`` in the typical session
   * - ``uwbrx_chip_compared.v``
     - scan-stitched netlist of the placed database, as the equivalence check reads it
     - ``scripts/write_netlist.tcl`` on ``5_place.odb``, as CI's equivalence step writes it
   * - ``uwbrx_chip_CORNER.spef``
     - parasitics of every routed net at ``slow``, ``typ`` and ``fast``
     - ``extract_parasitics`` with the kit's rules, capacitance scaled to the corner
   * - ``uwbrx_chip_CORNER.lib``
     - timing model of the die at each corner, from the functional constraints
     - ``write_timing_model`` after reading that corner's SPEF
   * - ``sdc/uwbrx_MODE.sdc``
     - constraints of ``func``, ``shift`` and ``capture``; ``uwbrx_func.sdc`` is the built grade's file, which sets the core period and its setup uncertainty
     - copied from ``constraints/`` (``uwbrx_func_160.sdc`` is copied as ``uwbrx_func.sdc`` when the 160 MHz grade is built)
   * - ``sdc/uwbrx_func_common.sdc``
     - the functional constraints of both grades, which ``uwbrx_func.sdc`` reads from its own folder
     - copied from ``constraints/``
   * - ``pad_list.csv``
     - every pad with its side, position, cell and signal
     - copied from ``doc/pad_list.csv``
   * - ``ir/``
     - static drop on the core supply
     - copied from ``build/ir/``, which ``make ir-report`` writes
   * - ``reports/timing_MODE_CORNER.rpt``
     - slack of each path and port group, worst paths, clock insertion delay and skew
     - ``flow/handoff_timing.tcl``, a session for each mode and corner
   * - ``reports/clock.rpt``
     - insertion delay and skew of each clock, and the SRAM clock pins against their units
     - ``scripts/clock_report.tcl``, a session for each mode and corner
   * - ``reports/equivalence.txt``
     - verdict of the equivalence check on ``uwbrx_chip_compared.v``
     - CI's equivalence job, run in the hand-off

The corners read the kit's Liberty of the cells, pads and SRAMs in
``$PDK_ROOT``. Each corner is written in a session of its own, because a
session with several corners loaded gives the fast timing model the slow
corner's delays.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells and pads
     - SRAMs
     - Extraction rules
   * - ``slow``
     - ``slow_1p08V_125C``, pads at 3.0 V
     - ``slow_1p08V_125C``
     - capacitance times 1.12
   * - ``typ``
     - ``typ_1p20V_25C``, pads at 3.3 V
     - ``typ_1p20V_25C``
     - as given
   * - ``fast``
     - ``fast_1p32V_m40C``, pads at 3.6 V
     - ``fast_1p32V_m55C``
     - capacitance times 0.88

The 68 signal ports end on their pads' pins without metal of their own, so
extraction is told to accept those connections, and those nets carry no wire
outside the pads.

The layout's database carries the layer RC for estimates that the layout flow
platform's ``setRC.tcl`` writes into its technology, which puts Via1 to Via4
at 2 ohms and TopVia1 and TopVia2 at 0.4 and 0.22 ohms, a tenth of the kit's
values. Extraction takes via resistance from the technology and wire
resistance from the rules, so each corner session sets the cut layers back
to the resistance of the kit's technology LEF before it extracts, and stops
if that LEF gives none.

Netlists
--------

``uwbrx_chip.v`` is written with the same cells left out as the flow's own
``final.v``, and the recipe stops unless the two files are equal.
``uwbrx_chip_pg.v`` adds the supply pins, so that pads, corners, supply pads
and SRAMs appear with their supply nets. Fill and decap cells are in neither
netlist, but they are in the GDS.

``uwbrx_chip_compared.v`` is written from the placed database, before clock
trees and repair, with the scan outputs ``host_tx_data`` taken off and the
cells without signal pins left out. It is the netlist that CI proves equal to
the RTL with ``scan_en`` and ``test_mode`` at 0, and the hand-off runs the
same proof on its own copy and stops unless it passes. The routed netlist is
proved against the synthesized netlist and the RTL by sign-off's ``equiv``
and ``rtl`` checks, not by the hand-off.

Timing reports
--------------

Each report reads the routed database, the mode's constraints and the
corner's SPEF of the hand-off, with clocks propagated. It gives the worst
setup and hold slack of each path group, where setup includes recovery and
hold includes removal, and the number of failing endpoints. Port budgets are
those of the constraints, which take them from the Interface document
(section "Timing at the pins"). Each port group's worst setup and hold slack
is given for each clock at the far end of its paths, and each group's worst
paths are printed in full, so the external delays can be read there.

.. list-table::
   :header-rows: 1

   * - Port group
     - Ports
     - Constraint in ``func``
   * - sample bus
     - ``sample_i``, ``sample_q``, ``sample_valid``
     - input delay against ``clk_sample``
   * - host inputs
     - ``host_rx_data``, ``host_rx_valid``, ``host_tx_ready``
     - input delay against ``clk_host``
   * - host outputs
     - ``host_rx_ready``, ``host_tx_data``, ``host_tx_valid``, ``irq``
     - output delay against ``clk_host``, board load
   * - status, fe_ctrl
     - ``status``, ``fe_ctrl``
     - bound of two core periods to the pin, board load
   * - time_sync, resets
     - ``time_sync`` and the three reset pins
     - bound of one core period to the first flop, no hold check

In ``shift`` and ``capture`` the groups are the tester inputs and every
output, against ``clk_core`` at 40 ns. The sample bus also reaches the scan
inputs of the first flop of each chain. In ``func`` those paths cross from
``clk_sample`` to ``clk_core`` under the one-period bound of the
constraints, and they are the sample bus's worst setup path.

The reports end with the clock insertion delay and skew of each clock, as in
the clock report.

Clock report
------------

``reports/clock.rpt`` gives, for each mode, clock and corner, the least, mean
and greatest latency of the rising edge at the flops' clock pins, and the
skew as greatest less least. Latency counts from the clock port through its
pad and tree, with the corner's SPEF and without the derates, so that every
pin is taken at one delay. In ``shift`` and ``capture`` the test clock is
``clk_core``, which the clock multiplexers pass to every domain. Spare flops,
whose clocks are tied off, are left out, and any other flop without a clock
stops the report.

A second table gives each SRAM clock pin in ``func`` against the mean latency
of the flops of its unit on the same clock, the unit being the first two
levels of the SRAM's instance name (``u_core.u_accumulator``,
``u_core.u_template_unit``, ``u_core.u_out_buffer``). The output buffer's
port B is clocked by ``clk_host`` and compared with that unit's
``clk_host`` flops.

``make clock-report`` writes the same table into ``build/clock_report/`` for
a run record, with parasitics extracted there, so it needs no hand-off.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - View
     - Checked by
     - Not checked
   * - GDS
     - sign-off ``drc`` (the kit's main, extra and density rules) and ``lvs`` on the same file
     - the inside of the black boxes below
   * - LEF
     - the view list of the recipe (present, not empty)
     - pins and obstructions against the GDS
   * - ``uwbrx_chip.v``
     - equal to the flow's ``final.v``, and sign-off ``equiv``, ``rtl``, ``structure`` and ``gatesim`` on the netlist of the routed layout
     -
   * - ``uwbrx_chip_pg.v``
     - the view list of the recipe
     - supply connections against the layout
   * - ``uwbrx_chip_compared.v``
     - proved equal to the RTL in the hand-off run
     - ``host_tx_data``, which the scan chains drive
   * - SPEF
     - read back by every timing and clock session of the hand-off
     - sign-off extracts its own parasitics, and its ``parasitics`` check judges those
   * - Liberty models
     - the view list of the recipe
     - arcs against flat timing; paths under exceptions with ``-through`` or ``-to`` are left out of the model
   * - SDC
     - sign-off ``sdc``, ``constrained`` and ``exceptions`` on the committed files
     -
   * - timing reports
     - sign-off ``slack``, ``clocks`` and ``electrical`` judge the same design with their own parasitics
     - no bar is applied in the hand-off
   * - pad list
     - the view list of the recipe
     - the hand-off does not compare it with the layout
   * - IR report
     - the hand-off stops when ``build/ir/`` is missing, empty or holds an empty file; sign-off ``ir``
     - its figures, which the hand-off only copies

``make handoff-bad`` runs the recipe on spoiled inputs made by
``tests/cases/bad_handoff.sh``: a missing IR report, an IR report with an
empty file, and a routed netlist with one cell changed. Each must stop the
recipe with its own message.

LVS compares the kit's SRAMs (``RM_IHPSG13_1P_256x32_c2_bm_bist``,
``RM_IHPSG13_2P_256x16_c2_bm_bist``, ``RM_IHPSG13_2P_256x32_c2_bm_bist``),
pads (``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA``, ``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``), corners
(``sg13g2_Corner``) and I/O fillers (``sg13g2_Filler2000``) as black boxes,
at their pins only, and DRC leaves their insides out. The LVS run of
route_06 compared 154,964 instances, 54,744 nets and 72 ports in all.

Kit views
---------

Sign-off, the layout and the hand-off read the same files of the kit. Paths
are given from the installed kit (``$PDK_ROOT``) and layout flow
(``$FLOW_HOME``), and ``NAME`` stands for each of the three SRAMs
(``RM_IHPSG13_2P_256x16_c2_bm_bist``, ``RM_IHPSG13_1P_256x32_c2_bm_bist``,
``RM_IHPSG13_2P_256x32_c2_bm_bist``). The GDS merge places the cells', pads',
SRAMs' and bond pads' layouts from these files into the die, so the hand-off
reads them in ``uwbrx_chip.gds`` alone.

.. list-table::
   :header-rows: 1
   :widths: 16 40 10 14 20

   * - View
     - File
     - Source
     - Revision
     - Read by
   * - technology LEF
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef``
     - kit
     - 0.1.4
     - sign-off, layout, hand-off
   * - cell LEF
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef``
     - kit
     - 0.1.4
     - sign-off, layout, hand-off
   * - pad LEF
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef``
     - kit
     - none given
     - sign-off, layout, hand-off
   * - SRAM LEF
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/NAME.lef``
     - kit
     - none given
     - sign-off, layout, hand-off
   * - cell GDS
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds``
     - kit
     - 0.1.4
     - sign-off, layout
   * - pad GDS
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds``
     - kit
     - none given
     - sign-off, layout
   * - SRAM GDS
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/NAME.gds``
     - kit
     - none given
     - sign-off, layout
   * - bond pad
     - PCell ``bondpad`` of the kit's ``SG13_dev`` library in ``$PDK_ROOT/ihp-sg13g2/libs.tech/klayout``, 70 um square, no metal stack
     - kit
     - none given
     - layout
   * - cell Liberty, slow
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib``
     - kit
     - 0.1.4, 4 Nov 2025
     - sign-off, synthesis, layout, hand-off
   * - cell Liberty, typical
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib``
     - kit
     - 0.1.4, 4 Nov 2025
     - sign-off, hand-off
   * - cell Liberty, fast
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib``
     - kit
     - 0.1.4, 4 Nov 2025
     - sign-off, layout (hold), hand-off
   * - pad Liberty, slow
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib``
     - kit
     - 0.0.1, 8 May 2024
     - sign-off, synthesis, layout, hand-off
   * - pad Liberty, typical
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib``
     - kit
     - 0.0.1, 8 May 2024
     - sign-off, hand-off
   * - pad Liberty, fast
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib``
     - kit
     - 0.0.1, 8 May 2024
     - sign-off, layout (hold), hand-off
   * - SRAM Liberty, slow
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/NAME_slow_1p08V_125C.lib``
     - kit
     - 1.0.0, Aug 2025
     - sign-off, synthesis, layout, hand-off
   * - SRAM Liberty, typical
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/NAME_typ_1p20V_25C.lib``
     - kit
     - 1.0.0, Aug 2025
     - sign-off, hand-off
   * - SRAM Liberty, fast
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/NAME_fast_1p32V_m55C.lib``
     - kit
     - 1.0.0, Aug 2025
     - sign-off, layout (hold), hand-off
   * - extraction rules
     - ``$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``
     - kit
     - none given
     - sign-off, layout, hand-off
   * - layer RC for estimates
     - ``$FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl``
     - flow platform
     - none given
     - layout
   * - cell CDL
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl``
     - kit
     - 0.1.4
     - sign-off
   * - cell SPICE
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice``
     - kit
     - 0.1.4
     - sign-off, for cells that a CDL lacks
   * - cell models
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v`` and ``sg13g2_udp.v``
     - kit
     - 0.1.4
     - the project's gate-level simulations
   * - pad models
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v``
     - kit
     - none given
     - the project's gate-level simulations, equivalence
   * - SRAM models
     - ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/NAME.v``, ``RM_IHPSG13_1P_core_behavioral_bm_bist.v`` and ``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v``
     - kit
     - none given
     - sign-off, the project's gate-level simulations

The cell library's revision is that of the kit's release notes for the
standard cells, and the Liberty revisions and dates are those the files
state. The extraction rules and the layer RC file state none. Sign-off's gate
simulation builds the cells' and pads' models from the functions of the
typical Liberty, so it reads no cell or pad Verilog. No flow reads the pads'
or SRAMs' CDL. LVS takes the pads and SRAMs as black boxes because their
layouts in the die equal the kit's GDS, and it compares a cell at transistor
level, against the cell CDL, only where the cell's layout differs from the
kit's.

Sign-off's own views for this kit are the copies in
``$FLOW_HOME/platforms/ihp-sg13g2``, so ``signoff/uwbrx.toml`` names the
kit's LEF, GDS and cell CDL under ``[platform]`` and the cell Liberty of each
corner under ``[[corner]]``. The SRAM views come from the kit without an
entry, because the platform holds none of the three SRAMs, and sign-off's
extraction rules are the kit's file. The platform's copies differ from the
kit's as the table below shows. The cell and pad GDS, the pad CDL and the
extraction rules are equal in both.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Platform copy
     - Difference from the kit's file
   * - cell Liberty, revision 0.1.3 of 13 Jun 2025
     - Every input pin's rise and fall capacitance range is a single value in
       0.1.3. In 0.1.4 the ranges span about 0.9 to 1.1 times the pin's
       capacitance at the median (0.19 to 1.72 at the extremes, over the
       three corners), and the timer loads a setup path with the upper end and
       a hold path with the lower end. Delay tables agree within 0.25 %,
       setup and hold tables within 3 ps, 24 pin capacitances move by at most
       4.2 %, and the sequential and tristate cells gain ``sdf_edges``. The
       cells and their areas are the same.
   * - technology LEF
     - TopMetal1 pitch 2.28 um in place of 3.28 um, no wide-metal spacing
       table on TopMetal2, a wire extension on Metal2, and other enclosures
       in the TopVia1 and TopVia2 rules (0 and 0.61 um in place of 0.1 and
       0.42 um, 0.55 um in place of 0.5 um on TopMetal2)
   * - cell LEF
     - bus bits written ``<>`` in place of ``[]``
   * - pad LEF
     - no ``sg13g2_cornerSite``, which the floorplan places the corners on,
       and an 80 um wide obstruction in every I/O filler whatever its width
   * - pad Liberty
     - the same revision string, without the ``dont_use`` marks on the signal
       pads and without ``sg13g2_IOPadAnalog``
   * - cell CDL
     - other instance and inner net names, one width written in metres,
       with the same devices, sizes and pin connections in all 84 cells
   * - bond pad (``bondpad_70x70`` LEF and GDS)
     - a full stack of Metal2 to TopMetal2 with vias, drawn from its corner,
       where the layout's bond pad carries TopMetal2 and the opening alone

The layout's route, ECO, final and mode timing scripts extract with the
kit's ``IHP_rcx_patterns.rules`` as well. One reader still uses the
platform: sign-off's run on a placed DEF (``--early``, as CI runs it) adds the
platform's ``sg13g2_io.lef`` and ``bondpad_70x70.lef`` after the configured
LEF, and its configuration cannot change that. A whole sign-off run reads the
routed DEF with the configured LEF and the SRAMs' LEF alone.

The hand-off scales the one set of rules for the corners as sign-off does,
capacitance alone by 1.12 at the slow corner and 0.88 at the fast one.

DRC inside the SRAM
~~~~~~~~~~~~~~~~~~~

Sign-off's DRC leaves the inside of the SRAMs out, because their layouts are
the kit's own. The kit's DRC script was run directly, with its main, extra and
density decks, on a copy of the layout of run route_06 with bond pads, which
took 132 minutes. It found 512 ``metal1_pin_Offgrid`` markers and 6 ``M2.c1``
markers, every one inside ``RM_IHPSG13_1P_256x32_c2_bm_bist`` as the kit
delivers it. The off-grid markers lie in the 1P 256x32 SRAM and the ``M2.c1``
markers in its row decoder. The layout of route_06 without bond pads gave the
same count. Nothing was found in the pad, passivation, seal ring or TopMetal2
rules. This run was not repeated on the final GDS of this release. The
deck's off-grid group alone, run on the whole GDS of a layout of this release
before its final run (``runs/fill_density.rst``), again gave 512
``metal1_pin_Offgrid`` markers.

Estimates
---------

The kit gives one set of extraction rules, so the slow and fast SPEF, and
every slow and fast figure that rests on them, come from the typical rules
scaled as the corner table shows and are estimates. The Liberty models and
the LEF are abstracts of the die. The models leave out the paths under exceptions with
``-through`` or ``-to``, among them the crossings' bounds and the two-period
bound on ``status`` and ``fe_ctrl``, so they can be tighter than the die.
Sign-off takes power, and the drop that it judges, at the typical corner
alone, so those figures are estimates. The host and status outputs are timed
into 10 pF, above the 16 mA pad's Liberty limit but inside its delay tables.

Revision 1
----------

Release 1.2 is revision 1 of release 1.1. At commit be6a1fb, ``make eco1`` built its
hand-off into ``build/eco1/handoff/`` with the same recipe, from the revision's layout (``build/eco1/flow/``), its IR
report (``build/eco1/ir/``) and the patched RTL. The views are the same set
as the release's. The equivalence job there compares the revision's routed
netlist, which the recipe reads in place of a placed one, with the patched
RTL. Chip integration receives the revision's GDS, netlists, SPEF and
Liberty models in place of the release's; the LEF, the SDC and the pad list
are equal to the release's.

Figures of signoff_07 and signoff_08
------------------------------------

The hand-off that ``make signoff`` built in run signoff_07 (release 2.1,
commit 18f8bca) gave the worst slack below, in ns, with the kit's via
resistance in the SPEF. The run was started without ``RUN_NAME``, so its
reports name the run ``unnamed`` and the commit 18f8bca. Its equivalence job
proved the placed, scan-stitched netlist equal to the RTL. Release 2.1's
hand-off is that of run signoff_08 (commit ccc7427, ``RUN_NAME=signoff_08``),
a second build from a clean checkout: its LEF, netlists, SPEF and Liberty
files are equal byte for byte to signoff_07's, its GDS is equal on every
layer, and its reports equal line for line but for the run and commit that
they name, so the table holds for both. Sign-off gave
+1.087 ns of setup at the slow corner and +0.066 ns of hold at the fast
corner.

=======  ======  ================
Mode     Corner  setup / hold
=======  ======  ================
func     slow    +1.030 / +0.277
func     typ     +1.533 / +0.156
func     fast    +1.811 / +0.064
shift    slow    +17.187 / +0.210
shift    typ     +17.482 / +0.121
shift    fast    +17.685 / +0.068
capture  slow    +17.187 / +0.210
capture  typ     +17.482 / +0.121
capture  fast    +17.685 / +0.064
=======  ======  ================

The hand-off's setup at the slow corner lies 0.057 ns below sign-off's and
its worst hold 0.002 ns below, for the extraction difference given below.

Figures of signoff_06
---------------------

The hand-off that ``make signoff`` built in run signoff_06 (release 2.0,
commit 198103c, ``RUN_NAME=signoff_06``) gave the worst slack below, in ns,
with the kit's via resistance in the SPEF. Its reports name the commit
without ``+uncommitted``, and its equivalence job proved the placed,
scan-stitched netlist equal to the RTL. Sign-off gave +0.862 ns of setup at
the slow corner and +0.069 ns of hold at the fast corner.

=======  ======  ================
Mode     Corner  setup / hold
=======  ======  ================
func     slow    +0.775 / +0.283
func     typ     +1.503 / +0.168
func     fast    +1.802 / +0.068
shift    slow    +16.474 / +0.284
shift    typ     +17.031 / +0.156
shift    fast    +17.388 / +0.068
capture  slow    +16.474 / +0.283
capture  typ     +17.031 / +0.156
capture  fast    +17.388 / +0.068
=======  ======  ================

The hand-off's setup at the slow corner lies 0.087 ns below sign-off's and
its worst hold 0.001 ns below, for the extraction difference given below.

Figures of signoff_03
---------------------

The hand-offs that ``make signoff`` built in run signoff_03 (commit
be6a1fb, ``RUN_NAME=signoff_03``) gave the worst slack below, in ns, with
the kit's via resistance in the SPEF. Sign-off gave the release +0.875 ns of
setup at the slow corner and the revision +0.716 ns, and both +0.051 ns of
hold (shift and capture, fast corner).

=======  ======  ================  ================
Mode     Corner  Release 1.1       Revision 1
                 setup / hold      setup / hold
=======  ======  ================  ================
func     slow    +0.789 / +0.259   +0.645 / +0.259
func     typ     +1.512 / +0.160   +1.512 / +0.160
func     fast    +1.807 / +0.083   +1.807 / +0.083
shift    slow    +15.795 / +0.261  +15.795 / +0.261
shift    typ     +16.613 / +0.122  +16.613 / +0.122
shift    fast    +17.105 / +0.052  +17.105 / +0.052
capture  slow    +15.795 / +0.259  +15.795 / +0.259
capture  typ     +16.613 / +0.122  +16.613 / +0.122
capture  fast    +17.105 / +0.052  +17.105 / +0.052
=======  ======  ================  ================

The hand-off's setup at the slow corner lies 0.086 ns (release) and
0.071 ns (revision) below sign-off's, for the extraction difference given
below, and its worst hold 0.001 ns above. The clock tables of the two
levels are equal but for one SRAM clock pin's offset at the typical corner,
which moves by 1 ps. The revision's reports name commit be6a1fb as
``+uncommitted`` because ``make layout`` had rewritten the routed picture
in ``doc/`` before the revision's hand-off was built, with the same pixels
and other bytes.

Figures of signoff_02
---------------------

The hand-off built by ``make signoff`` in run signoff_02 (commit ab75701,
``RUN_NAME=signoff_02``) gave the slack below. It reads the same cell
Liberty (revision 0.1.4) and extraction rules as sign-off, which gave
+0.875 ns of setup at the slow corner and +0.051 ns of hold at the fast one
(shift and capture) for the same layout. Its IR report is the one in
``doc/ir_drop.rst`` for signoff_02.

=======  ==========  =========  ===========  ==========  ============
Corner   func setup  func hold  shift setup  shift hold  capture hold
=======  ==========  =========  ===========  ==========  ============
slow     +0.802      +0.264     +15.819      +0.294      +0.264
typ      +1.520      +0.162     +16.640      +0.155      +0.155
fast     +1.813      +0.088     +17.135      +0.085      +0.085
=======  ==========  =========  ===========  ==========  ============

The SPEF of this hand-off was extracted with vias at a tenth of the kit's
resistance, from the layout's technology as the Views section describes,
where sign-off puts the kit's via resistance back before it extracts. That
was the cause of its hold figures lying up to 0.041 ns above sign-off's. The
hand-off was built again with the kit's via resistance on the same layout
(release 1.1, commit ab75701, the layout of run signoff_02, hand-off scripts
of commit 318e726, ``RUN_NAME=signoff_02_rerun``). The table gives its
worst slack less sign-off's, in ns.

========  ======  ==============  =============  =============  ============
Mode      Corner  Setup as built  Hold as built  Setup rebuilt  Hold rebuilt
========  ======  ==============  =============  =============  ============
func      slow    -0.073          +0.008         -0.086         +0.003
func      typ     +0.006          +0.004         -0.002         +0.002
func      fast    +0.006          +0.007         0.000          +0.002
shift     slow    -0.021          +0.041         -0.045         +0.008
shift     typ     -0.007          +0.037         -0.034         +0.004
shift     fast    +0.001          +0.034         -0.029         +0.001
capture   slow    -0.021          +0.011         -0.045         +0.006
capture   typ     -0.007          +0.037         -0.034         +0.004
capture   fast    +0.001          +0.034         -0.029         +0.001
========  ======  ==============  =============  =============  ============

In the rebuilt hand-off the worst hold slack is +0.052 ns (shift and capture,
fast corner), against sign-off's +0.051 ns, and the worst setup slack is
+0.789 ns (``func``, slow corner), against +0.875 ns.

Both time with the same Liberty files, constraints, 5 % derates, clock
uncertainty, propagated clocks, clock reconvergence pessimism removal in
``same_pin`` mode, recovery, removal and clock gating checks, and neither sets
a driving cell or a slew limit of its own. The hand-off's timing sessions
read sign-off's SPEF files and gave sign-off's worst ``func`` setup and hold
slack within 0.3 ps at every corner. The remaining difference has two causes:

* Extraction. The router's extractor and sign-off's read the same rules
  and layout, and their resistances per net agree to 0.4 % at the median,
  but the router's gives a net 7.6 % more capacitance at the median (3.9 %
  more over the die). Each of the 32 gates of the slow ``func`` path from
  ``noise_sum[9]`` to ``peak_product[24]`` in the leading-edge unit is 1 ps
  to 7 ps slower for it, 0.085 ns over the path, while its launch and
  capture clocks are both about 11 ps later than sign-off's and cancel.
  Through this the hand-off is pessimistic for setup and at most 0.003 ns
  optimistic for hold.
* Clock reconvergence pessimism on paths that a scan lockup latch launches
  on the falling clock edge. On the worst ``shift`` setup path, from
  ``scan_lockup_7_7`` to ``u_sample_fifo.out_word[1]``, the router's timer
  credits 0.089 ns (the spread of the common path for the rising edge that
  captures) and sign-off's 0.125 ns, with identical arrival times. The two
  give 0.025 ns to 0.036 ns of setup in ``shift`` and ``capture`` with over
  15 ns of slack. In ``same_transition`` mode both credit nothing.

Away from the worst paths the two timers disagree by up to 0.1 ns on a few
endpoints that a long resistive net drives, where their delay calculation of
that net differs. This was not traced further. Sign-off's figures are the ones
that the die is judged by.

The clock table of signoff_02 gives ``clk_core`` a mean insertion delay of
1.586 ns and a skew of 1.187 ns at the slow corner (0.665 ns and 0.466 ns at
fast), ``clk_sample`` and ``clk_host`` under 0.03 ns of skew at every corner,
and the SRAM clock pins between 0.017 ns before and 0.035 ns after the mean
of their units' flops at the slow corner.

Figures of route_06
-------------------

The figures below come from the hand-off of run route_06, built from a copy
of its layout folder with the scripts of commit be45e9b. The IR report was
not yet written by the flow when this hand-off was built, so a placeholder
folder stood in for it, and the ``ir/`` of that build holds no figure.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - ``func`` setup
     - ``func`` hold
     - ``shift`` setup
     - ``shift`` hold
     - ``capture`` hold
   * - slow
     - +0.797
     - +0.260
     - +15.810
     - +0.304
     - +0.260
   * - typ
     - +1.521
     - +0.168
     - +16.635
     - +0.161
     - +0.162
   * - fast
     - +1.815
     - +0.078
     - +17.133
     - +0.089
     - +0.078

Sign-off gave route_06 +1.061 ns of setup slack at the slow corner and
+0.090 ns of hold slack at the fast one. The difference is the cells'
Liberty. The hand-off, like the flow, reads the kit's revision 0.1.4, while
sign-off read revision 0.1.3 from the layout flow's platform at the time. Read with
revision 0.1.3 in a session of its own, the hand-off's SPEF gave +1.062 ns
and +0.090 ns in ``func``, and setup and hold within 7 ps of sign-off's
figures at every corner. The worst ``func`` setup path at the slow corner
runs inside the leading-edge unit, from ``noise_sum[9]`` to
``fp_product[24]``. At the typical and fast corners it is a sample bus bit
into the first scan flop of a chain, which the Liberty revision hardly
moves.

.. list-table::
   :header-rows: 1

   * - Port group, ``func``
     - Clock
     - Setup slow
     - Hold fast
   * - sample bus
     - ``clk_sample``
     - +3.767
     - +0.668
   * - sample bus
     - ``clk_core``
     - +1.070
     - none
   * - host inputs
     - ``clk_host``
     - +6.386
     - +1.628
   * - host outputs
     - ``clk_host``
     - +3.659
     - +2.056
   * - status, fe_ctrl
     - ``clk_core``
     - +7.322
     - +2.237
   * - time_sync, resets
     - all three
     - +4.888 at least
     - none

.. list-table::
   :header-rows: 1

   * - Clock in ``func`` (ns)
     - Flops
     - Mean slow
     - Skew slow
     - Mean typ
     - Skew typ
     - Mean fast
     - Skew fast
   * - ``clk_core``
     - 8,387
     - 1.587
     - 1.160
     - 1.002
     - 0.715
     - 0.662
     - 0.460
   * - ``clk_sample``
     - 318
     - 1.164
     - 0.031
     - 0.735
     - 0.020
     - 0.487
     - 0.014
   * - ``clk_host``
     - 317
     - 1.300
     - 0.030
     - 0.816
     - 0.018
     - 0.537
     - 0.011

The skew of ``clk_core`` comes from the delay line. A session on the same
slow SPEF that grouped the flops by unit found its 2,904 flops, which sit
behind eleven clock gates, at 1.98 ns to 2.38 ns, and every other unit's
flops at 1.22 ns to 1.34 ns. In ``shift`` and ``capture`` the test clock
reaches 9,022 flops with the same spread. The SRAM clock pins lie between
0.019 ns before and 0.036 ns after the mean of their units' flops at the
slow corner, and closer at the others.

Two builds of the hand-off of route_06 took 45 s and 47 s with four
threads. The three corner sessions took about 12 s, the equivalence proof
17 s to 18 s, the nine timing sessions 8 s to 9 s and the nine clock
sessions 6 s.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make handoff``
     - the layout if it is out of date, the pad list, the IR report and then the hand-off in ``build/handoff/``
   * - ``make handoff-views``
     - the hand-off alone, from the layout folder as it stands
   * - ``make clock-report``
     - the clock report alone, in ``build/clock_report/``
   * - ``make handoff-bad``
     - the spoiled inputs, each of which must stop the hand-off

``HANDOFF_FLOW`` names the layout folder to read (``build/flow`` unless
given), ``HANDOFF_DIR`` the folder to write, ``IR_DIR`` the IR report to copy
and ``RUN_NAME`` the run. ``make handoff-views HANDOFF_FLOW=DIR`` builds a
hand-off from a copy of a layout folder, which must hold ``final.odb``,
``final.gds``, ``final.v`` and ``5_place.odb``.
