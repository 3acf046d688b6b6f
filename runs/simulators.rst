simulators: the bench in Verilator and in the four-state simulator
==================================================================

The testbench gave other figures and event times in Verilator, which
sign-off runs, than in the four-state simulator. The cause lies in the
testbench, whose files are locked, so it is listed here and not mended. No
race and no unknown was found in the RTL, which is unchanged.

Runs
----

All nine runs of the design file on seeds 1 to 9, and the ``frames``,
``edges`` and ``timing`` runs on seeds 11 to 20, were run in both tools
(111 runs, at commit 9e521cf). Verilator was built as
``scripts/sim_taps.sh`` builds it, with registers starting at zero as in
sign-off. ``workload``, ``capacity`` and ``defaults`` printed the same lines
in both on every seed. Every other run differed, never by one cycle alone:
from the first data packet on, times differ by tens of nanoseconds to about
a microsecond, and every later figure, peak, bin and event follows.

==============================  ==========================================  ==========================================
Run                             Verilator                                   four-state simulator
==============================  ==========================================  ==========================================
``frames``, seed 1              data packet, 16 symbols, at 109690.7 ns     data packet, 16 symbols, at 109770.7 ns
first frame's settings          data offset 0x026d, seed 0x5432             data offset 0x0284, seed 0x5462
``config``, any seed            register 0x01 written and read as 0         register 0x01 written 0xeb80e55e, reads 0x6b80e55e
``timing``, seed 17             passes                                      fails, time-sync index is word 12363, 12361 to 12362 allowed
==============================  ==========================================  ==========================================

Cause
-----

The core's ports first differ at 1975 ns, where the bench writes the first
frame's settings. Two statements of the testbench take more than one draw
of its random generator:

- ``frame_setup`` passes ``random.range`` twice in the argument list of
  ``configure`` (the data offset and the scrambler seed). The language
  leaves the order of evaluation of arguments to the tool: Verilator 5.046
  takes them right to left and the simulator left to right, so the two
  draws swap, and every later draw of the run differs.
- ``run_config`` fills its list of register patterns with three
  ``random.next`` calls in one assignment pattern. Verilator stores zeros
  there and leaves the generator outside its own sequence, so under
  sign-off the ``config`` run writes zero in place of its random patterns
  and those register writes are never checked with other values.

Both were reproduced by a small test in each tool. A scratch copy of the
bench (not committed) that takes one draw a statement in a fixed order made
both tools print the same lines in all 111 runs, except the ``timing`` run
on seed 17, and left the simulator's output as it was. Waveforms of every
core signal in ``resets`` seed 7 and ``timing`` seed 6 were then equal from
9.024 ns to the end, with no unknown after time 0. Before the first clock
edge Verilator's asynchronously reset registers read 0 in place of their
reset values, because their reset net starts low and sees no falling edge;
the bench observes nothing in that window.

The failure of ``timing`` seed 17 is a third bench fault. ``pulse_time_sync``
raises ``time_sync`` after a random delay that here fell exactly on a sample
clock edge (123804.252 ns). The bench's own ``@(posedge clk_sample)`` counts
that edge, while the pin, driven by a non-blocking assignment, reaches the
design one edge later, so the expected word is one too low. With the draw
order fixed both tools fail this run alike. Seed 17 is not a run of the
design file.

Listed, not mended
------------------

- Two draws in one statement in ``frame_setup`` and ``run_config``: the two
  simulators run other frames from one seed, and under Verilator the
  ``config`` run checks zero patterns only.
- ``time_sync`` raised on a sample clock edge: the check's expected word is
  one low. Seen on ``timing`` seed 17.
