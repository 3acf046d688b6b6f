at_speed_3_0: the at-speed pattern at 6.25 ns, its replay and its toggle share
===============================================================================

This run wrote the at-speed pattern of release 3.0's first step from the
bench at ``+period_ns=6.25``, replayed it on the RTL and on the 160 MHz
trial layout's netlist, saw the replay fail on each spoiled copy, and
measured the share of the trial's 1,000 worst setup paths whose launching
flop the pattern toggles. The RTL is that of commit 4693b39 (release 2.1's
with ``REV`` at 0x0000_3000), and the scripts those of commit 841a59e, to
which 0fa5a68 adds the clock margins. The last section records the pattern
on the tester's clock grid, made at commit 24cef12 on the same RTL.
Every simulation ran in the four-state simulator at four threads on
2026-12-25. The pattern and the replays are described in the at-speed test
document.

Pattern
-------

``make at-speed-pattern`` recorded four runs of the design file, each of
which passed its bench at 6.25 ns::

    burst workload (seed 1): 126.2 us, 12599 sample words, 6310 host edges, 84 bytes in, 5022 bytes out
    burst frames (seed 3): 2329.9 us, 232618 sample words, 116495 host edges, 1404 bytes in, 13186 bytes out
    burst config (seed 8): 930.3 us, 92886 sample words, 46516 host edges, 4792 bytes in, 11501 bytes out
    burst impairments (seed 5): 2704.7 us, 270041 sample words, 135237 host edges, 5974 bytes in, 14214 bytes out
    build/at_speed/uwbrx_at_speed.pat: 4 bursts, 6091.2 us of clocks, 608144 sample words, 43923 host bytes out
    664434 lines, 13131609 bytes

A tester applies it in about 6.1 ms a die, with 1 us between bursts and the
replay's 2 us after each. Its records, less the two comment lines that name
the commit, have the SHA-256 prefix c3dea136538b083d in every run below.

Of the nine runs, ``capacity``, ``edges``, ``timing`` and ``resets`` failed
their bench at 6.25 ns on this bench and were not candidates. The
``resets`` run also leaves the functional mode: recorded anyway as a probe,
its replay on the RTL gave 101 wrong bytes from 648 us on, in its test-mode
cases, where the bench drives ``host_rx_data`` with ``host_rx_valid`` low
and the host clock from the core clock. The recorder now refuses such a run
(``make at-speed-pattern-bad``)::

    AT-SPEED RECORD FAIL [430417.561 ns] test_mode 1, scan_en 0: the pattern holds the functional mode alone
    PASS: the recorder refused the resets run

Replay
------

On the RTL (``make at-speed-replay``), every byte came at its recorded host
edge::

    at_speed_replay: burst workload (seed 1), 126.2 us, 12599 sample words, 84 bytes in, 5022 of 5022 bytes out compared, 0 to 0 host edges from the recording, 0 failures
    at_speed_replay: burst frames (seed 3), 2329.9 us, 232618 sample words, 1404 bytes in, 13186 of 13186 bytes out compared, 0 to 0 host edges from the recording, 0 failures
    at_speed_replay: burst config (seed 8), 930.3 us, 92886 sample words, 4792 bytes in, 11501 of 11501 bytes out compared, 0 to 0 host edges from the recording, 0 failures
    at_speed_replay: burst impairments (seed 5), 2704.7 us, 270041 sample words, 5974 bytes in, 14214 of 14214 bytes out compared, 0 to 0 host edges from the recording, 0 failures
    at_speed_replay: 43923 of 43923 host bytes compared, 0 failures
    AT-SPEED PASS

``make at-speed-replay-bad`` failed every spoiled copy with its message::

    spoiled_byte: AT-SPEED FAIL [45750.741 ns] burst workload: host byte 999 at host edge 2287 is 0xff, expected 0xfe (recorded at edge 2287)
    no_end: AT-SPEED FAIL build/at_speed/bad/no_end.pat ends inside burst impairments, with no end line
    nothing_out: AT-SPEED FAIL build/at_speed/bad/nothing_out.pat expects no host byte out, so it compares nothing
    missing: AT-SPEED FAIL can't read the pattern build/at_speed/bad/missing.pat
    PASS: the replay failed every spoiled pattern

The trial layout's netlist was written from its global-route database (see
below) and replayed with the kit's cell models, untimed, with the same
result, 43,923 of 43,923 bytes at their recorded edges, in 23 min 25 s
including the toggle counts.

Clock phases
------------

The bench draws each clock's phase from its seed, and the 10.016 ns sample
clock shares no grid with the 6.25 ns core clock. ``make at-speed-pattern``
at 0fa5a68 printed how close the other clocks' rising edges come to a core
clock edge::

    burst workload: clk_sample 0.001 ns from clk_core, 1212 edges within 0.3 ns, clk_host 0.000 ns from clk_core, 1262 edges within 0.3 ns
    burst frames: clk_sample 0.001 ns from clk_core, 22322 edges within 0.3 ns, clk_host 0.416 ns from clk_core, 0 edges within 0.3 ns
    burst config: clk_sample 0.000 ns from clk_core, 8883 edges within 0.3 ns, clk_host 0.231 ns from clk_core, 9303 edges within 0.3 ns
    burst impairments: clk_sample 0.000 ns from clk_core, 25831 edges within 0.3 ns, clk_host 0.279 ns from clk_core, 27048 edges within 0.3 ns

Where a crossing's source edge is that close, a synchronizer on the die may
take the change a cycle early or late, and the expected bytes change with
it. A probe showed how far: with the host clock's runs moved 1 ns later in a
copy of the pattern, the RTL replay gave 3,670 wrong bytes of 43,923
(3,656 in ``frames``, 14 in ``impairments``), and with 3 ns and 7 ns later
7,745 and 14,264. A whole frame's output moves by up to 3,845 host edges,
because the enable lands on another sample word. Verilator, built as
sign-off builds the bench, gave 15 wrong bytes in ``impairments`` (6 with
that burst alone), the report fields of two frames, where poppy gave none
on the same pins. The pattern as recorded is therefore right for the
simulator and the recorded phases only, and a good die can fail it on a
tester. The at-speed test document gives the rule for a production pattern
(clocks on a 1.25 ns grid, every edge 0.5 ns or more from a core clock
edge), which the section `Common clock grid`_ applies.

Toggle share
------------

``make at-speed-toggle`` ran on a copy of the trial's
``5_3_global_route.odb`` (SHA-256 prefix 98338c016326ee47), written on
2026-12-25 at 04:46 UTC by the trial layout's flow, with the grade's
functional constraints that the trial used (``uwbrx_func_160.sdc``, which
sets the period and sources ``uwbrx_func_common.sdc``), at the slow corner
with propagated clocks and parasitics from the global routes. The 1,000
worst setup paths, one an endpoint, run from -0.178 ns to +1.627 ns::

    launching net toggles             850 of 1000 paths    85.0 %
    distinct launching nets           254 of 257 toggle

    launching nets that never toggle, worst path of each
      +0.176 ns    26 paths  u_core.u_leading_edge.mags[64]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      +0.814 ns   109 paths  u_core.u_sample_fifo.sample_reset_event$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      +0.821 ns    15 paths  u_core.u_gearbox.head_low[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)

.. list-table::
   :header-rows: 1

   * - Netlist and paths
     - Bursts
     - Replay
     - Share
   * - synthesized at 6.25 ns, ideal clocks, no wires
     - workload, frames
     - pass, 18,208 bytes
     - 96.9 %
   * - trial, global routes
     - workload, frames
     - pass, 18,208 bytes
     - 83.0 %
   * - trial, global routes
     - all four
     - pass, 43,923 bytes
     - 85.0 %

The synthesized netlist was made with the project's synthesis script and a
copy of the functional SDC with the core period, its crossing bounds and
uncertainty set for 6.25 ns. Its list is led by the unbuffered core reset
net into the clock gates' enables (-90.2 ns), so its share is not a figure
for the layout. Adding the ``config`` and ``impairments`` runs reached the
configuration registers (data length, noise gap, data offset) and the
parser's address register, which the first two runs never change: their
163 of 178 paths became 178 of 178.

Left unreached
--------------

- The sample FIFO's ``sample_reset_event`` (109 paths, into reception
  control and the gearbox's clear) changes only when the sample reset is
  asserted while the core runs. The ``resets`` run does that, but it fails its bench's reset bound
  at 6.25 ns and leaves the functional mode, so it can't be recorded. A
  functional run with a sample reset alone, once the bench passes at
  6.25 ns, would reach these paths.
- The leading edge's ``mags[64]`` is bit 13 of the 17-bit fourth
  magnitude (26 paths into the peak and its bin). No frame of the four runs
  is strong enough to set it.
- The gearbox's ``head_low[1]`` (15 paths into its sync index) moves by
  four a group and changes bit 1 only when a gap or clear realigns the head.
  The ``config`` run's gap did not.
- The seven port paths from ``sample_i`` end on scan inputs (``SCD``) of
  delay-line and gearbox flops. They count as toggled, but the functional
  mode does not use them, and the three failing paths of the trial are
  among them.

Not run or not checked
----------------------

- A toggle counts a launching net that changed, not a path sensitized along
  its length, so 85.0 % is an upper bound on the paths that the pattern
  tests.
- Every replay was untimed. No replay ran with delays from the layout, and
  the final netlist does not exist yet.
- ``irq``, ``status`` and ``fe_ctrl`` are not compared, and the pattern
  holds no sample rate near the grade's capacity. Its ``time_sync`` pulses,
  four in the ``config`` burst, are compared only through the events that
  they mark.
- The pattern was recorded in the four-state simulator. Built in
  Verilator, the recorder read the bench's times to the nanosecond only, so
  no pattern was taken from it.

Common clock grid
-----------------

The bench now takes ``+core_phase_ns``, ``+sample_phase_ns`` and
``+host_phase_ns``, which replace the drawn phases after the draws, and
``+sample_period_ns``, which sets the sample period before the steady period
is taken from it (commit 7c6625d). Without them the nine runs print the same
lines as before. ``signoff run --only design,bench`` passed 14 of 14 bench
items at both levels before and after the change, and the 18 run logs
differ only in the bench's path and the wall time.

``make at-speed-pattern`` at 24cef12 recorded the four runs with
``+sample_period_ns=10.0 +core_phase_ns=1.125 +sample_phase_ns=7.375
+host_phase_ns=16.125``, and each passed its bench at 6.25 ns::

    burst workload: clk_sample 0.625 ns from clk_core, 0 edges within 0.500 ns, clk_host 0.625 ns from clk_core, 0 edges within 0.500 ns, pins 2.712 ns from their clock (rst_core_n at clk_core)
    burst frames: clk_sample 0.625 ns from clk_core, 0 edges within 0.500 ns, clk_host 0.625 ns from clk_core, 0 edges within 0.500 ns, pins 1.631 ns from their clock (rst_core_n at clk_core)
    burst config: clk_sample 0.625 ns from clk_core, 0 edges within 0.500 ns, clk_host 0.625 ns from clk_core, 0 edges within 0.500 ns, pins 1.268 ns from their clock (rst_sample_n at clk_sample)
    burst impairments: clk_sample 0.625 ns from clk_core, 0 edges within 0.500 ns, clk_host 0.625 ns from clk_core, 0 edges within 0.500 ns, pins 1.608 ns from their clock (rst_core_n at clk_core)
    AT-SPEED MARGINS PASS: every sample and host edge, reset release and time_sync rise 0.500 ns or more from the edges that take it
    burst workload (seed 1): 126.2 us, 12614 sample words, 6307 host edges, 84 bytes in, 5022 bytes out
    burst frames (seed 3): 2326.3 us, 232626 sample words, 116313 host edges, 1404 bytes in, 13184 bytes out
    burst config (seed 11): 928.8 us, 92882 sample words, 46440 host edges, 4792 bytes in, 11500 bytes out
    burst impairments (seed 5): 2700.2 us, 270020 sample words, 135010 host edges, 5958 bytes in, 14176 bytes out
    build/at_speed/uwbrx_at_speed.pat: 4 bursts, 6081.5 us of clocks, 608142 sample words, 43882 host bytes out

Its records, less the three comment lines, have the SHA-256 prefix
d1380e58c8a5cf88, as at an earlier commit of the same scripts, whose pattern
the netlist replays below used. The phases were chosen from the reset
release times of the four runs, which the seeds set: every phase on a 0.125
ns step that keeps the sample and host edges 0.625 ns from the core edges
was tried, and this one kept each release 1.6 ns or more from its clock's
edges. With the ``config`` run on seed 11 the least is 1.27 ns
(``rst_sample_n``). The ``config`` run on seed 8 could not be recorded: the
bench raises ``time_sync`` a drawn time after a sample edge, and its fourth
rise came 0.143 ns before the next edge at each of ten placements tried.
Seeds 9, 10 and 13 had a rise or a release within 0.5 ns as well, and seed
11 is the first that passed.

``make at-speed-pattern-bad`` recorded the ``workload`` run with the
phases at 0 and the 10.016 ns sample clock and saw it refused::

    AT-SPEED MARGINS FAIL: burst workload: 2014 clk_sample edges within 0.500 ns of a clk_core edge
    PASS: the recorder refused the 10.016 ns sample clock

On the RTL the pattern passed with every byte at its recorded edge, 43,882
of 43,882, and ``make at-speed-replay-bad`` failed each spoiled copy with its
own message. ``make at-speed-shifts`` moved one or two clocks against
the rest, and ``make at-speed-shifts-bad`` moved the sample clock past
the nearest core edge::

    sample:+0.4: at_speed_replay: 43882 of 43882 host bytes compared, 0 failures
    sample:-0.4: at_speed_replay: 43882 of 43882 host bytes compared, 0 failures
    host:+0.4: at_speed_replay: 43882 of 43882 host bytes compared, 0 failures
    host:-0.4: at_speed_replay: 43882 of 43882 host bytes compared, 0 failures
    sample:+0.2,host:-0.2: at_speed_replay: 43882 of 43882 host bytes compared, 0 failures
    sample:-0.4,host:+0.4: at_speed_replay: 43882 of 43882 host bytes compared, 0 failures
    sample:+0.4,host:+0.4: at_speed_replay: 43882 of 43882 host bytes compared, 0 failures
    core:+0.4: at_speed_replay: 43882 of 43882 host bytes compared, 0 failures
    core:-0.4: at_speed_replay: 43882 of 43882 host bytes compared, 0 failures
    PASS: the pattern held with every clock moved
    AT-SPEED FAIL [1146776.250 ns] burst frames: host byte 12509 at host edge 50880 is 0xa5, expected 0xa1 (recorded at edge 50880)
    PASS: the expected bytes changed with the sample clock 0.7 ns later

Three of the shifts were replayed by hand on the pattern of 0fa5a68 (records
c3dea136538b083d), and larger ones on the grid pattern:

.. list-table::
   :header-rows: 1

   * - Figure
     - Seeded phases, 10.016 ns
     - Grid, 10.0 ns
   * - least distance of a sample edge from a core edge
     - 0.000 ns
     - 0.625 ns
   * - sample edges within 0.5 ns of a core edge
     - 97,209
     - 0
   * - least distance of a host edge from a core edge
     - 0.000 ns
     - 0.625 ns
   * - host edges within 0.5 ns of a core edge
     - 60,912
     - 0
   * - least distance of a reset release or ``time_sync`` rise from its clock
     - 0.453 ns
     - 1.268 ns
   * - wrong bytes, host clock 0.4 ns later
     - 14
     - 0
   * - wrong bytes, sample clock 0.4 ns later
     - 6
     - 0
   * - wrong bytes, host clock 0.4 ns earlier
     - 0
     - 0
   * - wrong bytes, host clock 0.7 ns later
     - not run
     - 9
   * - wrong bytes, host clock 1 ns later
     - 3,670
     - 9
   * - wrong bytes, sample clock 0.7 ns later and earlier
     - not run
     - 24 and 23,583

A shift of 0.7 ns or more takes an edge past the nearest core edge, and the
grid pattern's bytes then change as the old one's did with 0.4 ns.

The trial layout's global-route netlist (the trial's ``5_3_global_route.v``,
SHA-256 prefix d866334dbed9b9db) replayed the grid pattern untimed with the
kit's cell models in 66 s, 43,882 of 43,882 bytes at their recorded edges,
and so it did with the host clock 0.4 ns later and with the sample clock
0.4 ns earlier.

``make at-speed-toggle`` on the same copy of ``5_3_global_route.odb``
(98338c016326ee47) took 20 min 32 s in all. Its replay with toggle counts
passed, 43,882 of 43,882 bytes, and the share is that of the first
pattern::

    launching net toggles             850 of 1000 paths    85.0 %
    distinct launching nets           254 of 257 toggle

The same three launching nets never toggle (``mags[64]``,
``sample_reset_event`` and ``head_low[1]``), and ``config`` on seed 11
reaches the configuration registers' 178 paths as seed 8 did.

The clock latencies that the margin must cover were read from the trial's
global-route database with the grade's functional SDC, propagated clocks and
global-route parasitics at the slow corner (``report_clock_latency`` and the
arrival at each crossing flop's clock pin). The at-speed test document gives
them. Within a crossing the launching and capturing trees differ by 0.28 ns
at most, inside the 0.5 ns margin. Each crossing path itself takes 0.41 to
0.88 ns from the launching clock pin to the synchronizer, whose setup is
0.36 to 0.52 ns, at the same corner. That is more than the grid leaves, so a
slow die may take a crossing a core cycle later than the RTL where the
source edge comes 0.625 ns before a core edge. The shifts above move the
clocks at the pins of an untimed model and do not show this. A sample clock
of 12.5 ns, two core periods, would allow 3.125 ns for the sample crossings,
but the ``frames`` run then overran the bench's 2,500 us watchdog, and the
bench of that commit could not set the host clock from outside. The bench
has both plusargs since, and the section `Harmonic tester clocks`_ uses
them.

Not run here: a replay with delays from a layout, a replay in Verilator, the
other seven shifts on the netlist, and the toggle share of the synthesized
netlist.

Harmonic tester clocks
----------------------

The grid pattern keeps every sample and host edge 0.625 ns from a core edge,
less than a crossing needs on a slow die (above). With a sample clock of two
core periods and a host clock of four, every such edge falls 3.125 ns from
the nearest core edge, and the pattern is now recorded that way.

The bench takes ``+host_period_ns``, which sets the host period before its
phase is drawn, and ``+watchdog_scale``, which multiplies the watchdog that
each run sets (commit b2af648). Without them the nine runs print the same
lines as before. ``signoff run --only design,bench`` passed 14 of 14 bench
items at both levels before and after the change, and the 18 run logs
differ only in the bench's path, the line of its ``$finish`` and the wall
time.

The first recording, with ``clk_sample`` at 12.5 ns, ``clk_host`` at 25 ns
and every phase at 1.125 ns, passed the ``frames``, ``config`` and
``impairments`` runs and failed the ``workload`` run::

    tb_uwbrx: test workload, seed 1, clk_core 6.250 ns, clk_sample 12.500 ns, clk_host 25.000 ns
    BENCH FAIL [131492.6 ns] workload: only 1 cir dumps arrived

The cause is the host clock and not the sample clock. The workload run
measures over a fixed window of 80 us, and at 25 ns the host port moves
a fifth fewer bytes in it, so the second dump had not left when the window
closed. The run passed at 12.5 and 20 ns and failed in the same way at
10.0 and 25 ns and at 9.375 and 25 ns, so a sample clock of 9.375 ns does
not help. A host clock harmonic of 6.25 ns and within the specification's
50 MHz has to be 25 ns, so the window of the workload and capacity runs now
grows by the host period over 20 ns (commit 26b7622). At 20 ns nothing
changes, and the 18 sign-off logs at both levels were again the same.

A replay with the sample clock 2.5 ns later then gave 2 wrong bytes in the
``config`` burst on seed 11, because its third ``time_sync`` rise comes
2.387 ns after a sample edge at 12.5 ns and the shift moves that edge past
it, so the event counts the word before. The bench draws each rise a time
after a sample edge, so the distance is set by the seed and no phase moves
it. Of seeds 8 to 34, only seed 17 keeps all four rises 3.0 ns or more from
a sample edge (3.347 ns), and the ``config`` burst now takes it. The
margins script checks ``time_sync`` rises at the clocks' margin of 3.0 ns.
The phases were then chosen from the four runs' reset release times.
Every core phase on a 0.125 ns step, with the sample and host phases that
keep their edges 3.125 ns from the core edges, was tried, and 1.625 ns
keeps every release 1.131 ns or more from its clock's edges (the ``frames``
run's ``rst_core_n``). Resets are checked at a margin of their own, 1.0 ns.

``make at-speed-pattern`` at f413f35 recorded the four runs with
``+sample_period_ns=12.5 +host_period_ns=25 +core_phase_ns=1.625
+watchdog_scale=1.5 +sample_phase_ns=7.875 +host_phase_ns=7.875``, and each
passed its bench at 6.25 ns::

    burst workload: clk_sample 3.125 ns from clk_core, 0 edges within 3.000 ns, clk_host 3.125 ns from clk_core, 0 edges within 3.000 ns, pins 3.038 ns from their clock (rst_core_n at clk_core)
    burst frames: clk_sample 3.125 ns from clk_core, 0 edges within 3.000 ns, clk_host 3.125 ns from clk_core, 0 edges within 3.000 ns, pins 1.131 ns from their clock (rst_core_n at clk_core)
    burst config: clk_sample 3.125 ns from clk_core, 0 edges within 3.000 ns, clk_host 3.125 ns from clk_core, 0 edges within 3.000 ns, pins 1.176 ns from their clock (rst_core_n at clk_core)
    burst impairments: clk_sample 3.125 ns from clk_core, 0 edges within 3.000 ns, clk_host 3.125 ns from clk_core, 0 edges within 3.000 ns, pins 2.108 ns from their clock (rst_core_n at clk_core)
    AT-SPEED MARGINS PASS: every sample and host edge and time_sync rise 3.000 ns or more from the edges that take it, and every reset release 1.000 ns or more
    burst workload (seed 1): 151.5 us, 12119 sample words, 6060 host edges, 84 bytes in, 4822 bytes out
    burst frames (seed 3): 2906.4 us, 232515 sample words, 116258 host edges, 1404 bytes in, 13186 bytes out
    burst config (seed 17): 1100.8 us, 88063 sample words, 44031 host edges, 4791 bytes in, 11501 bytes out
    burst impairments (seed 5): 3373.7 us, 269895 sample words, 134948 host edges, 6730 bytes in, 16107 bytes out
    build/at_speed/uwbrx_at_speed.pat: 4 bursts, 7532.4 us of clocks, 602592 sample words, 45616 host bytes out

Its records, less the three comment lines, have the SHA-256 prefix
cbe6469116c35a32. The replays on the RTL below ran on this file.

``make at-speed-pattern-bad`` saw the resets run and four margin cases
refused::

    AT-SPEED RECORD FAIL [430417.561 ns] test_mode 1, scan_en 0: the pattern holds the functional mode alone
    PASS: the recorder refused the resets run
    AT-SPEED MARGINS FAIL: burst workload: 12091 clk_sample edges within 3.000 ns of a clk_core edge
    AT-SPEED MARGINS FAIL: burst workload: 10091 clk_sample edges within 3.000 ns of a clk_core edge
    AT-SPEED MARGINS FAIL: burst config: time_sync rises at 578829.012 ns, 2.387 ns from a clk_sample edge
    AT-SPEED MARGINS FAIL: burst workload: rst_sample_n is released at 145.518 ns, 0.143 ns from a clk_sample edge
    PASS: the recorder refused the seeded, grid, config_seed_11 and sample_release clocks

The second line is the former grid (10.0 ns, phases 1.125, 7.375 and
16.125 ns), which the raised margin now refuses.

On the RTL the pattern passed with every byte at its recorded edge, 45,616
of 45,616, and ``make at-speed-replay-bad`` failed each spoiled copy with its
own message (``spoiled_byte``: ``host byte 999 at host edge 2237 is 0xff,
expected 0xfe``). ``make at-speed-shifts`` and ``make at-speed-shifts-bad``
gave::

    sample:+2.5: at_speed_replay: 45616 of 45616 host bytes compared, 0 failures
    sample:-2.5: at_speed_replay: 45616 of 45616 host bytes compared, 0 failures
    host:+2.5: at_speed_replay: 45616 of 45616 host bytes compared, 0 failures
    host:-2.5: at_speed_replay: 45616 of 45616 host bytes compared, 0 failures
    sample:+1.25,host:-1.25: at_speed_replay: 45616 of 45616 host bytes compared, 0 failures
    sample:-2.5,host:+2.5: at_speed_replay: 45616 of 45616 host bytes compared, 0 failures
    sample:+2.5,host:+2.5: at_speed_replay: 45616 of 45616 host bytes compared, 0 failures
    core:+2.5: at_speed_replay: 45616 of 45616 host bytes compared, 0 failures
    core:-2.5: at_speed_replay: 45616 of 45616 host bytes compared, 0 failures
    PASS: the pattern held with every clock moved
    AT-SPEED FAIL [31370.375 ns] burst workload: host byte 16 at host edge 1254 is 0x00, expected 0x09 (recorded at edge 1254)
    PASS: the expected bytes changed with the sample clock 3.5 ns later

With the sample clock 3.5 ns later, 30,195 bytes were wrong. The shifts of
2.5 ns of the core clock move the ``rst_core_n`` release of the ``frames``
and ``config`` bursts, 1.131 and 1.176 ns from a core edge, by a core cycle,
and no byte changed. On the pattern with ``config`` on seed 11, a shift of
3.5 ns gave 29,859 wrong bytes with the sample clock, 15,777 with the host
clock and none with the core clock, and shifts of 1.5 and 2.0 ns gave none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grid, 10.0 and 20 ns
     - Harmonic, 12.5 and 25 ns
   * - least distance of a sample or host edge from a core edge
     - 0.625 ns
     - 3.125 ns
   * - least distance of a ``time_sync`` rise from a sample edge
     - 1.268 ns or more
     - 3.347 ns
   * - least distance of a reset release from its clock
     - 1.268 ns
     - 1.131 ns
   * - margins checked (edges and ``time_sync``, resets)
     - 0.5 ns, 0.5 ns
     - 3.0 ns, 1.0 ns
   * - ``config`` seed
     - 11
     - 17
   * - clocks, sample words, bytes out
     - 6,081.5 us, 608,142, 43,882
     - 7,532.4 us, 602,592, 45,616
   * - largest shift held on the RTL, first shift failed
     - 0.4 ns, 0.7 ns
     - 2.5 ns, 3.5 ns
   * - wrong bytes, sample clock moved past the nearest core edge
     - 24 (0.7 ns)
     - 30,195 (3.5 ns)

The trial layout's global-route netlist (SHA-256 prefix d866334dbed9b9db)
replayed the pattern untimed with the kit's cell models in 53 s, 45,616 of
45,616 bytes at their recorded edges.

``make at-speed-toggle`` ran on the same copy of ``5_3_global_route.odb``
(98338c016326ee47) with ``uwbrx_func_160.sdc``, as above, and took 13 min
56 s in all. Its replay with toggle counts passed, 45,616 of 45,616 bytes::

    launching net toggles             865 of 1000 paths    86.5 %
    distinct launching nets           255 of 257 toggle

    launching nets that never toggle, worst path of each
      +0.176 ns    26 paths  u_core.u_leading_edge.mags[64]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      +0.814 ns   109 paths  u_core.u_sample_fifo.sample_reset_event$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)

The gearbox's ``head_low[1]`` (15 paths) now toggles, so the share rises
from 850 to 865 paths. The ``config`` burst on seed 17 reaches the
configuration registers' 178 paths as seeds 8 and 11 did. The other two
launching nets stay unreached for the reasons given above.

Not run with the harmonic pattern: a replay with delays from a layout, a
replay in Verilator, the shifts on the netlist, the toggle share of the
synthesized netlist. ``make at-speed-toggle-bad`` refused both spoiled
inputs of the new share. The pattern's sample
rate of 400 MS/s is 20 % below the nominal rate, so the matched filter and
the accumulators run with more idle core cycles a symbol than in operation,
which the grid pattern's 500 MS/s did not.
