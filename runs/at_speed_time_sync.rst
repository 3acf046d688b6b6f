at_speed_time_sync: the at-speed pattern with time_sync at the least spacing
============================================================================

At commit 46f0397 ``make at-speed-pattern`` wrote no pattern. The ``config``
run on seed 17 now contains the cases with ``time_sync`` at the least
spacing (``lost while waiting at the event`` and ``time_sync while a segment
streams``). At the bench's own clocks each of their pulses starts 1 ns after
a sample edge or is high and low for two sample periods and 0.5 ns, so that
the edges slide against the sample clock. On the tester's 12.5 ns sample
clock 13 rises came within the 3.0 ns margin, the closest 0.250 ns from a
sample edge::

    AT-SPEED MARGINS FAIL: burst config: time_sync rises at 1256365.125 ns, 1.000 ns from a clk_sample edge
    AT-SPEED MARGINS FAIL: burst config: time_sync rises at 3620200.375 ns, 1.250 ns from a clk_sample edge
    AT-SPEED MARGINS FAIL: burst config: time_sync rises at 3620251.375 ns, 0.250 ns from a clk_sample edge
    AT-SPEED PATTERN FAIL: the bursts have edges within 3.0 ns or resets within 1.0 ns of the edges that take them

The margins script was left as it was. Commit fb9ecb1 adds the bench
plusarg ``+time_sync_grid``, and 73ce2ea passes it with the harmonic clocks.
With it every least-spacing pulse rises and falls in the middle of a sample
period and is high and low for exactly two sample periods. In the recorded
``config`` burst the 19 pulses of these cases are each high for 25.000 ns,
their rises and falls are 6.250 ns from the nearest sample edge, and the six
edges of the group rise 50.000 ns apart. Each of the six marks a word four
words after the one before (time-sync index 20 samples apart), and all 276
checks of the run passed. The four seeded rises of the burst come before
the first of these cases and are unchanged, the closest 3.347 ns from a
sample edge.

Results
-------

Every simulation ran on 2026-12-25 at four threads, the at-speed targets in
the four-state simulator and the sign-off bench in Verilator. ``make
at-speed-pattern`` at 73ce2ea::

    burst config: clk_sample 3.125 ns from clk_core, 0 edges within 3.000 ns, clk_host 3.125 ns from clk_core, 0 edges within 3.000 ns, pins 1.176 ns from their clock (rst_core_n at clk_core)
    AT-SPEED MARGINS PASS: every sample and host edge and time_sync rise 3.000 ns or more from the edges that take it, and every reset release 1.000 ns or more
    burst workload (seed 1): 151.5 us, 12119 sample words, 6060 host edges, 84 bytes in, 4822 bytes out
    burst frames (seed 3): 2906.4 us, 232515 sample words, 116258 host edges, 1404 bytes in, 13187 bytes out
    burst config (seed 17): 3740.6 us, 299245 sample words, 149622 host edges, 16784 bytes in, 43157 bytes out
    burst impairments (seed 5): 4652.0 us, 372163 sample words, 186082 host edges, 6890 bytes in, 16315 bytes out
    build/at_speed/uwbrx_at_speed.pat: 4 bursts, 11450.6 us of clocks, 916042 sample words, 77481 host bytes out
    1018877 lines, 20205247 bytes, sha256 94fe0cda44f97f8a

Its records, less the three comment lines, have the SHA-256 prefix
0416f4ecd59030ab. ``make at-speed-replay`` compared 77,481 of 77,481 host
bytes, every one at its recorded host edge, and ended ``AT-SPEED PASS``.

``make at-speed-pattern-bad``, ``at-speed-replay-bad``, ``at-speed-shifts``
and ``at-speed-shifts-bad`` ran on the tree that was then committed as
73ce2ea, and each ended with its ``PASS`` line. The new margin case records
the ``config`` run without ``+time_sync_grid`` and must see it refused::

    AT-SPEED MARGINS FAIL: burst config: time_sync rises at 1256365.125 ns, 1.000 ns from a clk_sample edge
    PASS: the recorder refused the seeded, grid, config_seed_11, sample_release and time_sync_sliding clocks

Every shift in ``AT_SPEED_SHIFTS`` kept 77,481 of 77,481 bytes, and the
sample clock 3.5 ns later failed on host byte 16 of the ``workload`` burst.

The sign-off bench (``--only design,bench``) passed at both levels, 15 of 15
items each. Every line of the ten run logs equals that of the same run on
46f0397 at 133 and at 160 MHz, apart from Verilator's closing lines (the
source line of ``$finish`` and the wall time). The ``timing`` run on seed 6
and the ``config`` run on seed 8 at 7.518 ns printed the same lines in the
four-state simulator as in sign-off's Verilator.

.. list-table::
   :header-rows: 1

   * - Figure
     - 46f0397
     - 73ce2ea
   * - pattern written
     - no
     - yes, 4 bursts
   * - ``time_sync`` rises within 3.0 ns of a sample edge
     - 13
     - 0
   * - closest ``time_sync`` rise
     - 0.250 ns
     - 3.347 ns
   * - least-spacing pulses, high and low
     - 25.5 ns and 25.5 ns, sliding
     - 25.0 ns and 25.0 ns, mid-period
   * - pattern length
     - none
     - 11,450.6 us, 1,018,877 lines, 20,205,247 bytes
   * - host bytes compared
     - none
     - 77,481 of 77,481
   * - sign-off bench logs, both levels
     - reference
     - same lines

The pattern is longer than the last one of the at-speed run record
(7,532.4 us) because the ``config`` burst has grown from 1,100.8 to
3,740.6 us with the bench's new cases, and not through this change.

Not checked
-----------

``make bench-simulators`` (111 runs in both simulators), the replay on a
netlist and ``make at-speed-toggle`` were not run. The ``timing`` run, which
holds ``time_sync at the least spacing`` and ``time_sync behind a report``,
is not in the pattern. With ``+time_sync_grid`` it passed those cases at
7.518 ns and on the harmonic clocks, but on the harmonic clocks it fails
its bench in ``lost back to back`` (260 of 261 replies), so it cannot be
recorded.

The seeded pulses of ``pulse_time_sync`` are high for 10 to 40 ns, and in
the ``config`` burst one of them is high for 17.718 ns, less than two sample
periods. Those pulses were left as they are, because a change would alter
the draws of every run at the bench's own clocks.
