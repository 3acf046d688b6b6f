signoff_04: release 2.0's first whole run
=========================================

``make signoff THREADS=4 SIGNOFF_JOBS=10 RUN_NAME=signoff_04`` ran on
2026-12-24 from 13:51 UTC, from a clean checkout of commit 75e8261 with an
empty build folder: the frozen RTL of release 2.0 with the capture
registers' own clock tree. The layout reached its hand-off views, and the
sign-off command ran whole with ``--record``. It ended ``SIGNOFF FAIL`` on
the crossings check, with mutants open as ``signoff/pending`` lists them::

    FAIL  crossings    11 of 12 items passed, 79 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry:
            u_core.u_out_buffer.publish[9] (clk_core) to
            u_core.u_out_buffer.g_publish_sync[9].u_sync.u_stage1 (clk_host),
            u_core.u_out_buffer.read_bin[9] (clk_host) to
            u_core.u_out_buffer.g_read_sync[9].u_sync.u_stage1 (clk_core)
    PASS  clocks       18 of 18 items passed, 153 s
    OPEN  mutants      1 of 2 items passed, 656 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2323 s
    SIGNOFF FAIL uwbrx (not signed off): 26 passed; failed: crossings; open: mutants;
    not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed, among them slack (63 of 63), electrical, grid,
IR drop, LVS and DRC on the final GDS with pad ring, bond pads, seal ring and
fill. The clocks check, which failed on route_08's port skew, passed with the
capture registers on their own tree (``runs/route_08.rst``). The lock check
was not applicable, because the checkout stood outside the project's own
folder, where no lock is found.

Causes and fixes
----------------

Area step 5 sends the top bit of each of the output buffer's two Gray
pointers from the binary pointer's own register (a Gray code's top bit
equals the binary one), so the crossing's source register no longer has
``gray`` in its name. The two registers were added to the Gray pointer entry
of ``signoff/uwbrx.toml`` with that reason (commit 6a225b8).

The east side's core Vss pad stood at position 15 (y = 1550 um), beside the
685 um corner, where its ring segment has no mesh under it. It was moved to
position 13 (y = 1390 um), below the corner, in the same commit. A layout of
that commit taken to the final database passed sign-off's clocks,
crossings, slack, electrical and grid checks (``--only``, 236 s).

The project's own checks were stopped before their end, once the sign-off
command's verdict was known. ``make formal`` failed there on three proofs of
release 1.2's survivors, which were removed with the answers to release
2.0's survivors (``runs/mutants.rst``). The layout picture's stamp had also
dropped the GDS and hand-off stamps, so the density check began to build the
GDS a second time; the stamp rule now lets a picture drop only its own
stamps (commit f7a3155).

Figures
-------

==========================================  ==================
Figure (sign-off, signoff_04)               value
==========================================  ==================
setup slack, func, slow                     +0.836 ns
hold slack, worst (func and capture, fast)  +0.079 ns
power over the peak workload                106.3 mW
static IR drop at that power                1.27 % (15.2 mV)
utilization over the L at placement         51.98 %
corner                                      685.44 um x 684.18 um
==========================================  ==================

The run was replaced by signoff_05 on the fixed commit.
