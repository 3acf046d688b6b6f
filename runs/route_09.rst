route_09: test-mode port skew of the capture registers
======================================================

Release 2.0 (run signoff_06) passed sign-off's port skew in the test modes
at the slow corner by 17 ps::

    port_skew/shift/slow_1p08V_125C/clk_core: 1.1834 ns (at most 1.2),
    u_core.u_sample_capture.word[23]$_DFF_PN0_/CLK at 2.958, mean 1.774

In shift and capture every domain runs on ``clk_core``, and the sample and
host domains reach it through the ``A1`` inputs of ``u_sample_clk_mux`` and
``u_host_clk_mux``. The tree builder treated each ``A1`` as one more sink of
the core tree and gave it a leaf of its own, so the test clock entered each
multiplexer at the full core insertion delay. On signoff_06's routed database
(slow corner, no derates) the sample multiplexer's ``A1`` was at 1.254 ns
and its functional input ``A0`` at 0.442 ns, and the host multiplexer's at
1.231 ns and 0.349 ns. Every register below the multiplexers was therefore
about 0.8 ns later in the test modes than in normal operation. The capture
registers' own tree, balanced to the sample domain in normal operation,
followed the whole domain, and against the mean of the core registers they
stood 1.18 ns late.

Fix
---

The clock tree stage (``flow/cts.tcl``) now takes each test input off its
leaf after the tree is built and removes the leaf cell that served it alone.
A tap cell (``sg13g2_buf_4``, or ``sg13g2_inv_4`` on an inverted net) then
feeds the test input from the branch above the old leaf, beside that net's
pin nearest the multiplexer. The tap moves up the branch until the domain's
registers come out at the core registers' mean arrival in the test modes,
within 0.1 ns, or as near it as the tree allows. Delay cells follow if the
test input comes too early, and the stage stops if it comes later than both
the target and the functional input. The pad's own net is left out, because
a load there delays the whole core tree. The tree itself is built as before,
so the capture registers keep their balance to the sample domain in normal
operation. The stage reports (estimates after the tree)::

    u_core.u_sample_clk_mux.u_cell: test input at 0.685 ns with 0 delay cells, functional input at 0.803 ns,
        clk_sample registers at 2.589 ns in normal operation and about 2.470 ns in the test modes against 1.870 ns for clk_core
    u_core.u_host_clk_mux.u_cell: test input at 0.766 ns with 0 delay cells, functional input at 0.392 ns,
        clk_host registers at 1.446 ns in normal operation and about 1.819 ns in the test modes against 1.870 ns for clk_core

The sample domain cannot come down to the core mean, because even the root
buffer's net arrives 0.6 ns later than the target. Its tap stands on
``clknet_0__00474_`` beside ``clkbuf_1_0_0__00474_`` and drives about 1 mm of
wire to the multiplexer at the corner. The host domain's tap stands on
``clknet_1_0_0__00474_``.

Results
-------

The layout was rebuilt with ``make final THREADS=4`` at commit 9141845 from
signoff_06's build folder. The new settings redid every stage from the
floorplan on, and the stages up to the spares wrote the same DEF files as
signoff_06's, so the change starts at the clock tree. Global and
detailed routing ended with 0 overflowed edges and 0 violations, and the
final stage's antenna check found none. Sign-off's items come from
``signoff run signoff/uwbrx.toml --only slack,electrical,clocks -j 4 --out
build/so_slack``, which passed 3 of 3 (63, 28 and 18 items). Margins are
the bar less the port skew at the slow corner, the binding one in every
mode.

===========================================  ==============  ==============
Figure                                       signoff_06      route_09
===========================================  ==============  ==============
port skew, shift (bar 1.2 ns)                1.183 ns        0.667 ns
port skew, capture (bar 1.2 ns)              1.183 ns        0.667 ns
port skew, func ``clk_sample`` (bar 0.5 ns)  0.109 ns        0.107 ns
port skew, func ``clk_host`` (bar 0.6 ns)    0.454 ns        0.457 ns
margin, shift and capture                    0.017 ns        0.533 ns
margin, func ``clk_sample``                  0.391 ns        0.393 ns
sign-off setup, func slow                    +0.862 ns       +0.784 ns
sign-off hold, every mode (fast)             +0.069 ns       +0.054 ns
test-mode setup, slow                        +16.480 ns      +17.084 ns
hold buffers added by the shift ECO          42              19
===========================================  ==============  ==============

The clock table of ``make clock-report`` (run route_09) gives the spread in
the test modes at the slow corner:

========  ======================  =======  =======  =======
Mode      Run                     mean ns  max ns   skew ns
========  ======================  =======  =======  =======
shift     signoff_06              1.816    3.014    1.793
shift     route_09                1.772    2.442    1.223
func      signoff_06 (core)       1.748    2.364    1.143
func      route_09 (core)         1.749    2.379    1.160
========  ======================  =======  =======  =======

Functional setup fell by 78 ps. The clock arrivals on the worst path (from
``u_leading_edge.mags[34]`` to ``u_leading_edge.sum[23]``) lie within 4 ps
of signoff_06's, and the loss lies in the data path that the tree stage's
repair rebuilt, which was 0.07 ns worse already at global route. The worst
hold is now in shift and capture at the fast corner, from
``u_host_rx.read_gray[0]`` into its synchronizer (+0.054 ns), and stays above
the ECO stage's test-mode margin of 0.05 ns, so that stage left those modes
unrepaired.

On the same layout ``make check``, ``make check-bad``, ``make check-layout``
and ``make check-bad-layout`` passed, and ``make ir-report`` gave VDD
0.868 % and VSS 1.036 % at the workload's power and ended ``IR FAIL`` on the
open east and west Vss straps of release 2.0's grid (IR note, section Feed
points). Later commits (the spares stage's revision pairs, the frozen notch)
rebuilt the layout to the same final DEF.

Not run: the GDS, DRC, LVS, sign-off's power and IR checks, the bench on the
routed netlist and a whole sign-off run. The equivalence of the routed
netlist was not checked again, since the change adds and removes only clock
buffers.
