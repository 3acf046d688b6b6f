trial_160: release 2.1's floorplan at 160 MHz, through global route
====================================================================

The 160 MHz grade was tried on the RTL of commit 4693b39 (release 2.1's RTL
with ``REV`` at 0x0000_3000) and release 2.1's floorplan, ADC corner, pads,
macros and grid, with no change for timing. ``make GRADE=160 THREADS=4
global_route`` ran in an empty build folder with the flow of commit 80efb66:
synthesis at 6.25 ns, then floorplan, scan, macros, grid, placement, spares,
clock tree and global route, each stage's database kept in ``build/flow``.
All slack below is at the slow corner with the 160 grade's functional
constraints, their 5% derates, 0.1875 ns of setup uncertainty, the scan flops
and the clock gates, on parasitics estimated from the global routes, so every
figure of this run is an estimate. Detailed routing, extraction and sign-off
were not run.

Constraints at both grades
--------------------------

Each grade's functional file (``constraints/uwbrx_func.sdc`` at 7.518 ns and
``constraints/uwbrx_func_160.sdc`` at 6.25 ns) sets the core period and its
setup uncertainty and then sources ``constraints/uwbrx_func_common.sdc`` from
its own folder. Every crossing bound and the status outputs' two periods are
written in terms of the period there. ``make GRADE=160`` picks the 160 file,
``signoff/uwbrx_160.toml`` and ``design_160.json`` for synthesis, layout,
sign-off, the hand-off and the IR report, and the default stays 133.

At 133 MHz the new files were compared with the single file of commit
4693b39 on release 2.1's layout (signoff_08's build):

=====================================================  =================================
Reader                                                 Old file against new files
=====================================================  =================================
router session on ``final.odb`` with ``final.spef``    ``write_sdc`` output, clock table,
                                                       WNS, TNS and worst hold, setup and
                                                       hold endpoints, max-delay checks:
                                                       equal
synthesis of the RTL of commit 4693b39                 netlist byte-equal, cell counts
                                                       equal
sign-off ``--early`` on ``5_place.def``                sdc 31 of 31, constrained 26 of
                                                       26, exceptions 3 of 3 both; audit
                                                       and timing tables equal but for
                                                       the file and line of each command
``scripts/check_constraints.tcl`` on ``5_place.odb``   PASS, 5 findings, 5 waived, every
                                                       report equal
unmatched-name case (``make constraints-bad``)         fails on
                                                       ``u_no_such_sync`` at both grades
=====================================================  =================================

At 160 MHz the same router session reports ``clk_core`` at 6.25 ns, the
setup uncertainty at 0.1875 ns, the four clock crossings, ``time_sync`` and
the reset pins bounded at 6.2500 ns and the status outputs at 12.5000 ns.
Sign-off's early run of ``signoff/uwbrx_160.toml`` passes sdc, constrained
and exceptions with ``max_delays_ns=18.75``, against 22.554 at 133 MHz.
Release 2.1's routed layout timed at 6.25 ns with its own SPEF has a setup
WNS of -0.140 ns and a TNS of -0.808 ns, so it misses the grade by about
0.15 ns, as planned.

The grade's limits differ from the specification's in two lines:

.. code-block:: text

   $ diff signoff/uwbrx.limits.toml signoff/uwbrx_160.limits.toml
   33,34c33,34
   < period_ns = 7.518
   < uncertainty_ns = [0.05, 0.2256]
   ---
   > period_ns = 6.25
   > uncertainty_ns = [0.05, 0.1875]

``signoff validate`` reads both configurations and both limits files, and
``signoff run signoff/uwbrx_160.toml --only lock``, with the locked files
in place, passes with this note::

    PASS  lock         1 of 1 items passed, 0 s
            note: this configuration includes no locked *.limits.toml, so its limits are its own

The power workload of the grade is named ``test=workload,seed=1,period_ns=6.25``,
the name that sign-off gives the run of design_160.json. Its bench step,
``make bench-160``, fails on main's bench at commit 4693b39 in the runs
capacity, edges, timing and resets, which the bench changes of this step
address.

Area and utilization
--------------------

=================================================  ===============  ===============
Figure                                             Release 2.1      This trial
=================================================  ===============  ===============
synthesis: cells / buffers / flops                 33,725 / 1,284   33,874 / 1,242
                                                   / 7,379          / 7,379
cell area with scan flops (floorplan's count)      718,575 um2      719,952 um2
utilization over the L at placement                52.03 %          52.08 %
utilization over the L placed                      53.69 %          53.84 %
cells and macros at global route                   1,552,679 um2    1,551,478 um2
=================================================  ===============  ===============

The L holds 2,730,447 um2 by the placement log. The floorplan check's upper
bound of 52.5 % is reached at 731,299 um2 of cells, which is 12,724 um2
above release 2.1. Synthesis at 6.25 ns took 1,377 um2 of that, and
11,347 um2 remain for the second step's RTL changes. ``scripts/check_floorplan``
passes all 29 checks on this placement.

Setup by class of path
----------------------

``make GRADE=160 setup-classes`` (``scripts/setup_classes.tcl``) classes every
setup endpoint within 0.5 ns of failing by its start and end instances. The
same script was run on release 2.1's global-route database with the 160 file,
which shows what synthesis and repair at 6.25 ns had to remove. The classes
are the crossings and asynchronous inputs, the code registers into the
matched filter, the accumulators' read-modify-write from SRAM outputs, the
leading edge's magnitude sum, the matched-filter trees, the delay-locked
loop and the rest. Cells count the gates that the data passes, the launching
register left out.

=================  ==============  ======================  ==============
Class              2.1 at 6.25 ns  This trial: failing,    Worst slack,
                   failing, worst  TNS, within 0.5 ns      cells
=================  ==============  ======================  ==============
crossings          7, -0.195       3, -0.353, 7            -0.178, 3
code registers     15, -0.156      0, 0, 29                +0.011, 23
read-modify-write  0, +0.014       0, 0, 128               +0.076, 2
leading edge       24, -0.139      0, 0, 41                +0.176, 30
trees              0, +0.237       0, 0, 2                 +0.243, 12
loop               none within     none within 0.5 ns      none
                   0.5 ns
the rest           6, -0.061       0, 0, 50                +0.034, 2
all                52              3                       -0.178
=================  ==============  ======================  ==============

The worst path of each class in this trial:

=================  =============================================  ================================================
Class              Startpoint                                     Endpoint
=================  =============================================  ================================================
crossings          ``sample_i[6]``                                ``u_core.u_gearbox.buffer_q[18]`` (SCD)
code registers     ``u_core.u_config_regs.code_pos[25]``          ``u_core.u_matched_filter.g_tree[7].part_2[5]``
read-modify-write  ``u_core.u_accumulator.u_acc_l3_i.u_macro``    ``u_core.u_accumulator.u_acc_l3_i.rd_data[1]``
                   (``A_DOUT[1]``)
leading edge       ``u_core.u_leading_edge.mags[64]``             ``u_core.u_leading_edge.peak_bin[4]``
trees              ``u_core.u_delay_line.g_block[8].block_i[2]``  ``u_core.u_matched_filter.g_tree[0].part_0[4]``
the rest           ``u_core.u_template_unit.u_template.u_macro``  ``u_core.u_template_unit.u_template.rd_data[30]``
                   (``A_DOUT[30]``)
=================  =============================================  ================================================

The flow's own slack report (``global_route_timing.rpt``) gives ``clk_core``
+0.034 ns, because it reads only the path groups named after clocks. The
three failing endpoints lie in the group of the ``set_max_delay`` bounds,
which only the class report shows. The report of each stage must read that
group too before the second step judges closure by it.

Fixes by class
--------------

Crossings. The three failing endpoints, and four more within 0.1 ns, are
the scan inputs ``sample_i[0]`` to ``sample_i[7]`` into the scan data pin
of each chain's first flop, a port of ``clk_sample`` into ``clk_core`` under
the one-period bound. After the 4.5 ns input delay the bound leaves 1.75 ns,
and the input pad alone takes 1.324 ns at 1.0 ns of input transition, with
0.352 ns of setup at the scan pin, so 0.074 ns are left for the wire and the
repair's two inverters. At 7.518 ns the same path had 1.27 ns more. Without
new cells, the stitch can start each chain at the flop nearest its sample
pad, placed against the pad and driven without buffers, which leaves a few
tens of picoseconds at best. The sound fix is a functional-mode false path
from ``sample_i[*]`` to the chain heads' scan pins, with its reason: the
functional mode holds ``scan_en`` at 0 by case analysis, so the scan pin
selects nothing there, and the shift mode times the same path at 40 ns.
No RTL change is needed.

Code registers into the matched filter. None fails, 29 endpoints lie within
0.5 ns and the worst has +0.011 ns over 23 cells. The code registers sit
behind the clock gates ``u_code_pos_gate`` and ``u_code_neg_gate``, and
their clock arrives 1.75 to 1.86 ns after the edge, about 0.55 ns later than
the matched-filter flops' (1.19 to 1.29 ns). Their inputs keep +3.14 ns of
setup and +1.79 ns of hold, so clocking them earlier, by building the gated
branch from a higher level of the tree, gains up to about 0.5 ns with no
synthesized cell. A code-register copy per lane costs about 11,900 um2 and
would take all but 1,400 um2 of the room left, so it is kept for the case
that skew does not hold after extraction.

Accumulator read-modify-write. None fails, and all 128 output bits of the
eight accumulator SRAMs lie within 0.5 ns, the worst at +0.076 ns. Each SRAM
output already goes straight into a flop, through two inverters that repair
added. On the worst bit the SRAM is clocked at 1.27 ns and its capturing
flop 0.15 ns earlier (with the early derate), while the paths out of the
capturing flops keep +0.222 ns and their hold +0.465 ns. Delaying the capturing flops' leaf by about 0.07 ns
balances the two sides at about +0.15 ns, and placing the flops at the
SRAMs' pin edge removes the inverters.

Leading edge's magnitude sum. Release 2.1's netlist misses here by up to
0.139 ns at 6.25 ns (24 endpoints). Synthesis at 6.25 ns and repair met it,
with +0.176 ns over 30 cells, so this class needs no fix at this stage.

Matched-filter trees and the loop. The trees keep +0.243 ns over 12 cells.
No endpoint of the delay-locked loop lies within 0.5 ns, so its six cycles
need no change.

The rest. Its 50 endpoints within 0.5 ns are nearly all the template SRAM's
reads, the worst at +0.034 ns. On that path the SRAM is clocked 0.175 ns
after its capturing flop, whose outputs keep +0.578 ns and whose hold keeps
+0.496 ns, so delaying their leaf by about 0.25 ns brings both sides to
about +0.3 ns.

No class of this trial needs an RTL stage or a register copy, and the G3
budget stays unspent. The margins of the code registers and of the SRAM
reads are within what detailed routing and extraction can move, so each
no-cell fix above must be judged again on extracted parasitics. None of
them was tried in this run.

Hold
----

After the global route's hold repair (margin 0.1 ns, 389 buffers), hold is
+0.241 ns for ``clk_core``, +0.332 ns for ``clk_sample`` and +0.302 ns for
``clk_host`` at the slow corner, and +0.100, +0.100 and +0.102 ns at the fast
corner. Release 2.1's global route had +0.100 ns at the fast corner. Before
that repair the fast corner stood at -0.005 ns on the template SRAM's
address. Setup at the fast corner is +3.313 ns.

Power and IR drop
-----------------

``make GRADE=160 stage-views ir-report IR_STAGE=5_3_global_route
IR_DIR=build/trial_ir RUN_NAME=trial_160`` wrote the global route's netlist
and estimated SPEF, ran the workload (``+test=workload +seed=1
+period_ns=6.25``) on that netlist and solved the grid at the typical
corner. The router's power rests on placement and global-route parasitics
and on the typical corner alone, so it is an estimate. Release 2.1's column
is the same script on signoff_08's final layout at 7.518 ns.

==========================================  ===================  ===================
Figure                                      Release 2.1, final   This trial, global
                                            at 7.518 ns          route at 6.25 ns
==========================================  ===================  ===================
total power over the peak window            88.90 mW             88.59 mW
clock / sequential / macro                  17.20 / 25.67 /      19.59 / 27.52 /
                                            31.14 mW             26.24 mW
VDD drop at the workload / at 1.25 times    0.903 % / 1.128 %    0.984 % / 1.230 %
VSS drop at the workload / at 1.25 times    0.651 % / 0.814 %    0.653 % / 0.816 %
==========================================  ===================  ===================

The clock tree and the registers grew by 14 % and 7 %, but the macros'
group fell by 16 %, so the total is unchanged, against the plan's 115 to
125 mW. Why the SRAMs draw less at the faster clock was not traced, so
power at 6.25 ns stays open until sign-off measures it on a routed layout.
The IR report passes at both powers.

At-speed pattern
----------------

The share of the 1,000 worst setup paths whose launching flop the at-speed
pattern toggles was measured by ``make at-speed-toggle`` on a copy of this
trial's global-route database, with the pattern on harmonic tester clocks
(``runs/at_speed_3_0.rst``, section Harmonic tester clocks). The replay of
the global-route netlist passed, and 865 of the 1,000 paths (86.5 %) start
at a launching net that toggles. The paths from the leading edge's
``mags[64]`` and from the sample FIFO's ``sample_reset_event`` are the ones
that the pattern does not reach. A toggling launching net does not show
that the whole path was exercised, so the share is an upper bound.
