At-speed test
=============

Production test of the die is stuck-at scan with the scan clock at 40 ns,
which screens no delay defect. At the grade's core clock of 160 MHz a die
keeps little slack, so every die of release 3.0 is also tested at speed by a
functional pattern with ``clk_core`` at 6.25 ns. The pattern is the pins of
chosen bench runs, written as the bench drove them, together with the host
bytes that the die sent. A tester drives the same pins and compares the bytes
that the die sends back, in order, wherever ``host_tx_valid`` and
``host_tx_ready`` are high at a host clock edge.

Pattern
-------

``make at-speed-pattern`` runs each chosen bench run at ``+period_ns=6.25``
with ``tb/at_speed_recorder.sv`` as the top, and with the clocks on the
tester's grid (see `Tester timing`_). The recorder instantiates
``tb_uwbrx`` unchanged and reads its pins from outside, because the bench may
not write files under sign-off. It is therefore not in the design files. A
run is taken only if the bench passes it (``BENCH PASS``) and the recorder
found the pins as the pattern can give them: every group of inputs driven
at one fixed time after its clock edge, every host byte offered to the die
held until the die took it, ``host_rx_data`` changed only with a byte
offered, and ``test_mode`` and ``scan_en`` low throughout. ``make
at-speed-pattern-bad`` records the ``resets`` run, whose test-mode cases
break the last rule, at 7.518 ns, where its bench passes, and must see it
refused.
Each run becomes a burst, and the bursts are joined into
``build/at_speed/uwbrx_at_speed.pat``.

The recorder reads these variables of ``tb_uwbrx`` by name, so the bench
must keep them:

.. list-table::
   :header-rows: 1

   * - Variables
     - Use
   * - ``clk_core``, ``clk_sample``, ``clk_host``
     - the clocks as driven
   * - ``rst_core_pin``, ``rst_sample_pin``, ``rst_host_pin``,
       ``test_mode_pin``, ``scan_en_pin``, ``time_sync_pin``,
       ``sample_i_pin``, ``sample_q_pin``, ``sample_valid_pin``,
       ``host_rx_data_pin``, ``host_rx_valid_pin``, ``host_tx_ready``
     - the die's inputs as driven
   * - ``rx_ready_now``, ``rx_ready_before``, ``rx_ready_changed`` and the
       same three of ``tx_valid`` and ``tx_data``
     - the die's host outputs as they stood before a host clock edge
   * - ``test_name``, ``seed``, ``core_period``, ``checks``, ``failures``,
       ``tx_bytes``, ``test_bytes``
     - the burst's name and period, and the bench's own counts, which the
       recording must match

The runs are chosen to drive the logic that limits the clock at 160 MHz:

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - What it exercises
   * - ``workload``
     - 1
     - listen on a preamble that is never detected, with a word on every
       sample clock: the matched filter and the accumulators' read-modify-write on
       every symbol, the leading-edge unit on each half and the dump of
       every half it tests (``dump_every_half``)
   * - ``frames``
     - 3
     - frames from idle at several start offsets and bins: acquisition, the
       leading edge, the delimiter, the tracking loop, the data phase and its
       packets, CIR dumps, hop positions in both windows
   * - ``config``
     - 17
     - registers written, clamped and read with escaped bytes, malformed
       packets, writes refused while receiving, the host port stalled with
       ``host_tx_ready`` low until the output buffer is full, data packets
       lost behind a full buffer and behind a CIR segment, and their counts
       in the events
   * - ``impairments``
     - 5
     - long frames with a 1 kHz carrier offset and phase tracking and with a
       20 ppm chip rate, then the loop's tracking and the phase reference,
       so that the loop and the data phase work through 300 and 400 data
       symbols

Each burst starts from the bench's own power-up, with all three resets
asserted, so a burst does not depend on the state that the one before it
left. Between bursts the three clocks are held low for 1 us.

Tester timing
-------------

Times in the pattern are in picoseconds from the start of the burst. Each
clock is given as runs of equal half periods. The tester's sample and host
clocks are harmonics of the core clock, so that every sample and host edge
falls half a core period from the nearest core edge. The recorder passes
these plusargs to every bench run (``AT_SPEED_CLOCKS_ARGS`` in
``at_speed.mk``). A phase plusarg replaces the phase after the bench has
drawn it, so the draws that follow are still those of the seed:

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Bench plusargs
     - First rising edge
   * - ``clk_core``
     - 6.25 ns
     - ``+period_ns=6.25 +core_phase_ns=1.625``
     - 4.750 ns
   * - ``clk_sample``
     - 12.5 ns, two core periods
     - ``+sample_period_ns=12.5 +sample_phase_ns=7.875``
     - 14.125 ns
   * - ``clk_host``
     - 25 ns, four core periods
     - ``+host_period_ns=25 +host_phase_ns=7.875``
     - 20.375 ns

The sample clock of 12.5 ns (400 MS/s) and the host clock of 25 ns (40 MHz)
are slower than the nominal 99.84 MHz and 50 MHz, which share no grid with
6.25 ns. The bench derives its expected results from the periods it runs at.
A run takes about 1.25 times as long, so ``+watchdog_scale=1.5`` stretches
every run's watchdog. The workload run's measurement window grows with the
host period, so that two whole dumps still leave the host port at 25 ns.

Every crossing from ``clk_sample`` or ``clk_host`` into ``clk_core`` and
back then has 3.125 ns between the launching edge and the nearest capturing
edge. At the slow corner of the trial layout the crossing itself takes 0.41
to 0.88 ns from the launching flop's clock pin to the first synchronizer
stage, that stage's setup is 0.36 to 0.52 ns, and the two clock trees differ
by up to 0.28 ns (see below), 1.68 ns at most in all. The remaining 1.44 ns
is left for the tester's edge placement. The pattern must keep these margins
(``AT_SPEED_MARGIN`` and ``AT_SPEED_RESET_MARGIN``):

.. list-table::
   :header-rows: 1

   * - Edge
     - Measured from
     - Margin
     - In the pattern
   * - every rising edge of ``clk_sample`` and ``clk_host``
     - the nearest rising edge of ``clk_core``
     - 3.0 ns
     - 3.125 ns
   * - every rise of ``time_sync``
     - the nearest rising edge of ``clk_sample``
     - 3.0 ns
     - 3.347 ns
   * - the release of each reset
     - the nearest rising edge of its clock (``rst_core_n`` at
       ``clk_core``, ``rst_sample_n`` at ``clk_sample``, ``rst_host_n`` at
       ``clk_host``)
     - 1.0 ns
     - 1.131 ns

The fall of ``time_sync`` is not checked, because only the synchronized rise
marks a word and each pulse lasts 10 ns or more. That word is compared
exactly in the event that reports it, so the rise keeps the clocks' margin.
In the shift replays a reset released one core cycle later moved no
compared byte (run record at_speed_3_0), so the releases have a margin of
their own. The seeds set the release times, and no single set of phases
keeps the four runs' releases more than 1.131 ns from their clocks. The
bench times each ``time_sync`` rise from a sample edge, so its distance is
set by the seed alone. On seeds 8 and 11 the ``config`` run has a rise
1.772 and 2.387 ns from a sample edge, so the pattern takes seed 17.

The cases with ``time_sync`` at the least spacing are the exception. At the
bench's own clocks their pulses are high and low for two sample periods and
0.5 ns, so that each edge lands 0.5 ns later against the sample clock than
the one before and the edges meet every phase of it. On the tester's clocks
some of them would land within the margin of a sample edge. With
``+time_sync_grid``, which the recorder passes with the harmonic clocks,
each of these pulses rises and falls in the middle of a sample period,
6.25 ns from the nearest sample edge, and is high and low for exactly two
sample periods. Its rises still come at the least spacing that the
Interface allows, one every four sample periods.

The clocks reach the crossing flops at these times from their pins in the
160 MHz trial layout (global-route database, slow corner with the derates,
propagated clocks):

.. list-table::
   :header-rows: 1

   * - Crossing
     - Launching flops
     - First synchronizer stage
   * - sample FIFO, write pointer into ``clk_core``
     - 1.21 to 1.38 ns
     - 1.10 to 1.27 ns
   * - sample FIFO, read pointer into ``clk_sample``
     - 1.10 to 1.27 ns
     - 1.21 to 1.38 ns
   * - host receiver, write pointer into ``clk_core``
     - 1.13 to 1.32 ns
     - 1.08 to 1.24 ns
   * - host receiver, read pointer into ``clk_host``
     - 1.07 to 1.23 ns
     - 1.13 to 1.32 ns
   * - output buffer, publish pointer into ``clk_host``
     - 1.06 to 1.26 ns
     - 1.13 to 1.31 ns
   * - output buffer, read pointer into ``clk_core``
     - 1.13 to 1.31 ns
     - 1.05 to 1.27 ns

``make at-speed-pattern`` prints each burst's least distances and writes no
pattern if any falls below its margin. ``make at-speed-pattern-bad`` must see
five recordings refused: the ``workload`` run with the seeded phases and the
10.016 ns sample clock, the same run on the former 1.25 ns grid (sample
clock 10.0 ns, every sample and host edge 0.625 ns from a core edge), the
``config`` run on seed 11, the ``workload`` run on the harmonic clocks
with the sample phase at 1.625 ns, which releases ``rst_sample_n`` 0.143 ns
from a sample edge, and the ``config`` run on seed 17 on the harmonic clocks
without ``+time_sync_grid``, whose least-spacing cases put a rise 1.0 ns
after a sample edge.

The synchronous inputs change a fixed time after a rising edge of their
clock and are taken by the next rising edge. The pattern gives that time once
for each group (``drive`` records):

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Driven after the rising edge of
   * - ``sample``
     - ``sample_i``, ``sample_q``, ``sample_valid``
     - ``clk_sample``, 6.5 ns
   * - ``host_rx``
     - ``host_rx_data``, ``host_rx_valid``
     - ``clk_host``, 4.5 ns
   * - ``host_tx_ready``
     - ``host_tx_ready``
     - ``clk_host``, 4.0 ns

The resets, ``test_mode``, ``scan_en`` and ``time_sync`` are given as
changes at their own times, since each enters a synchronizer or is static.
``test_mode`` and ``scan_en`` stay low in every burst.

Host port
---------

A tester cannot hold the die's clock-domain crossings to the exact cycle, so
the host port is driven and compared by its handshake and not by the cycle:

- Bytes into the die are offered in their recorded order. Byte k is driven
  with ``host_rx_valid`` high from the host edge at which the bench first
  offered it, or from the edge after byte k-1 was taken if that came later,
  and it is held until a rising edge of ``clk_host`` finds
  ``host_rx_ready`` high. The value of ``host_rx_ready`` is the one it had
  before that edge. ``host_rx_valid`` is low while no byte is due.
- ``host_tx_ready`` is an input of the die and follows the recording edge
  for edge.
- A byte out of the die is taken at each rising edge of ``clk_host`` where
  ``host_tx_valid``, as it stood before the edge, and ``host_tx_ready`` are
  both high. Byte k taken is compared with expected byte k. The edge at which
  it comes may differ from the recording.
- After the burst's last recorded edge the clocks run on for 2 us with the
  last inputs held. By then every expected byte must have come, every byte in
  must have been taken, and no further byte may come.

``host_tx_valid`` unknown at a host edge while ``rst_core_n`` and
``rst_host_n`` are both high fails the pattern. ``irq``, ``status`` and
``fe_ctrl`` are not compared.

Pattern file
------------

The file is text, one record a line. Lines that start with ``#`` name the
commit and runs that wrote it. The first other line is ``pattern
uwbrx_at_speed 1``.

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
     - Meaning
   * - ``burst``
     - test, seed, core period in ns
     - opens a burst
   * - ``clock``
     - clock, start, half period, count, level
     - ``count`` changes of the clock, the first at ``start`` to ``level``,
       then one every half period
   * - ``pin``
     - pin, time, value
     - a reset, test pin or ``time_sync`` changes
   * - ``s``
     - edge, ``sample_i``, ``sample_q`` (hexadecimal), ``sample_valid``
     - the word that rising edge ``edge`` of ``clk_sample`` takes, counted
       from 0 in the burst
   * - ``ready``
     - edge, value
     - ``host_tx_ready`` from host edge ``edge`` on
   * - ``in``
     - edge, byte
     - the next byte into the die, first offered at host edge ``edge``
   * - ``out``
     - edge, byte
     - the next expected byte out of the die, taken by the bench at host edge
       ``edge``
   * - ``drive``
     - group, time
     - the group's drive time after its clock edge
   * - ``end``
     - time, bench checks, failed checks, sample edges, host edges, recorder
       errors
     - closes the burst at the bench's last time step

Replay
------

``make at-speed-replay`` drives the pattern into ``uwbrx_chip`` with
``tb/at_speed_replay.sv`` as a tester would, with the RTL, and
``AT_SPEED_NETLIST=FILE`` replays a netlist instead (the final netlist,
say). The replay passes with ``AT-SPEED PASS`` only if every line of the
pattern parsed, each burst was written at ``clk_core`` 6.25 ns, at least one
byte is expected, and every expected byte came with its value. Anything else
ends in ``AT-SPEED FAIL`` with the reason, among them a missing or cut-off
pattern and one that expects nothing. Each burst's line gives how far, in host
edges, the bytes came from their recorded edges.

The plusargs ``+at_speed_shift_core_ns``, ``+at_speed_shift_sample_ns`` and
``+at_speed_shift_host_ns`` move every edge of one clock, and the drive
times of its inputs with it, against the pattern's other times. ``make
at-speed-shifts`` replays the pattern with each placement in
``AT_SPEED_SHIFTS``, up to 2.5 ns either way, and every expected byte must
still come with its value. ``make at-speed-shifts-bad`` moves the sample
clock by 3.5 ns, past the nearest core edge, and the replay must fail on a
host byte.

``make at-speed-replay-bad`` replays copies of the pattern that
``tests/cases/at_speed_spoil.py`` spoils, and each must fail with its own
message:

.. list-table::
   :header-rows: 1

   * - Case
     - Spoil
     - Message
   * - ``spoiled_byte``
     - expected byte 999 has its lowest bit changed
     - ``host byte 999 at host edge N is 0xV, expected 0xW``
   * - ``no_end``
     - the last burst's ``end`` record is cut off
     - ``ends inside burst B, with no end line``
   * - ``nothing_out``
     - every ``out`` record is removed
     - ``expects no host byte out, so it compares nothing``
   * - ``missing``
     - no pattern file
     - ``can't read the pattern``

Toggle share
------------

The pattern reaches a path only if it makes the path's launching flop
change. ``make at-speed-toggle`` reports the share of the 1,000 worst setup
paths whose launching flop the pattern toggles:

1. ``scripts/at_speed_paths.tcl`` times a layout database (``AT_SPEED_DB``)
   or, where none is named, the synthesized netlist, with the grade's
   functional constraints at the slow corner. It lists the worst setup path
   to each endpoint over every clock, worst first, with the instance that
   launches it and the net through which it leaves that instance, and writes
   the netlist of the same session. Recovery checks on reset pins are left
   out, because a reset is released once and not at the pattern's rate.
2. The pattern is replayed on that netlist, and the replay's toggle counts of
   every net are written.
3. ``scripts/at_speed_toggle.py`` checks each launching instance and net
   against the netlist and counts a path as reached if its launching net
   changed at least once during the pattern. It gives the share, the count
   for paths launched by registers, memories and ports, the count for each
   unit, and the launching nets that never toggle.

A missing or unparsed input, a launching instance or net that the netlist
does not hold, or a launching net without activity fails the report with
``AT-SPEED TOGGLE FAIL``.

Limits
------

The expected bytes hold in the RTL wherever the tester places each clock
within 2.5 ns of its recorded edges. A crossing on a slow die needs at most
1.68 ns of the 3.125 ns, so it should be taken on the same core edge as in
the RTL. That is an estimate from the trial layout's timing and the untimed
replays, and only a timed replay of the final netlist at the slow and fast
corners shows it for the die.

The pattern tests the die at 6.25 ns with a sample clock of 12.5 ns and a
host clock of 25 ns. It does not raise the sample rate to the nominal
499.2 MS/s or to the grade's capacity, so the core has more free port A
cycles a symbol than in operation, and it drives no test mode. A path that a toggle reaches need not be sensitized along its whole
length, so the share is an upper bound on the paths that the pattern tests
at speed.
