drop_reset: a core reset in the cycle of a drop, and ERRORS after power-up
============================================================================

The Interface document (Resets) has a core reset return every counter to
its reset value, and lets it be asserted in any cycle. The output buffer
passes each dropped report, event or time-sync packet to ``ERRORS.dropped``
as a one-cycle pulse from a register (``dropped`` in ``rtl/out_buffer.v``),
and the counter counts on the edge after the pulse. If that register had
no reset value, two things would show at the pins:

- a core reset asserted in the pulse's cycle would leave it high through
  the reset, and the counter would count it on the first core edge after
  the release, so ``ERRORS.dropped`` would read 1 after the reset;
- after power-up the register's start value would be counted in the same
  way.

Verilator, which runs the bench for sign-off and CI, starts every register
at zero, so there only a core reset in the pulse's cycle shows the first
face; the four-state simulator and gate simulation start from unknown or
random values and can show the second. The ``resets`` run holds one case
for each, and the fault files ``dropped_no_reset`` and
``dropped_no_reset_160`` (the reset value deleted) are seen to fail it.
Both design files list the same ten runs.

Cases
-----

``drop_through_core_reset`` (after the clock-stop cases, before test mode):

- A pass reads ``ERRORS``, holds the host reset, and sends three
  ``time_sync`` marks, which wait in the output buffer. Words with
  ``sample_valid`` low then empty the gearbox, the sample clock stops while
  the core empties the sample FIFO, and the core clock stops. A fourth mark
  is raised, the sample clock runs for five edges (the mark's word and the
  words around it enter the FIFO) and stops, and the core clock starts
  again. The fourth mark replaces the third, which counts one drop.
- The first pass asserts no core reset. It must give three time-sync
  packets after the host reset and a count one higher than before.
- Passes 0 to 23 assert the core reset (60 ns) a quarter period after
  rising core edge k of the restart, the first edge being edge 0, then
  release the host reset. After each, the port must open within its bound
  and ``ERRORS.dropped`` must read 0.

Without the gap words the gearbox holds between none and three samples when
the FIFO runs empty, and the mark's word is taken one edge earlier or later
from pass to pass, so that a pass can step past the drop's cycle. A copy of
the bench that printed the output buffer's ``dropped`` register (not
committed, because the bench reads only pins) showed the pulse at the same
edge after the restart in each of the passes 8 to 23 without a core reset
in its way, at 7.518 and at 6.25 ns, with the gap words.

``ERRORS after power-up``: the run reads register 0x11 right after
``power_up`` and expects 0.

Results
-------

On commit 87f90e2 (bench) with the RTL of commit 9adb2d9, unchanged since:

================================================  ==================================================
Check                                             Result
================================================  ==================================================
``resets`` seeds 1 to 20, Verilator               20 pass at 7.518 ns and 20 at 6.25 ns
``resets`` seeds 1 to 20, fault                   40 of 40 fail at rising core edge 7 of the scan:
``dropped_no_reset``, Verilator                   ``ERRORS.dropped`` reads 1 after the core reset
``resets`` seed 7, four-state simulator           passes at both periods; with the fault it fails at
                                                  both after power-up, register 0x11 reading
                                                  0x00010000
``make bench-faults THREADS=3``                   22 of 24 caught; the listed misses
                                                  ``lost_increment_late`` and
                                                  ``template_late_finishing`` as before
sign-off lock, design, bench                      pass at both levels (``make bench``, ``make
                                                  bench-160``); the runs took 43 s and 49 s in all
                                                  while other simulations loaded the machine
sign-off mutants and coverage, both levels        28 of 30 and 16 of 20 at each; lines and branches
                                                  98.6 / 97.1 % (uwbrx) and 98.7 / 97.2 % (uwbrx_160)
``make bench-simulators THREADS=1 SIM_JOBS=4``    117 of 120 print the same lines; ``impairments``
                                                  seeds 1, 4 and 6 fail in both, as before
================================================  ==================================================

The read after power-up moves every later time of the ``resets`` run. Its
core reset after a partial write falls where the host port opens 88.0 ns
after the release at 6.25 ns, and 108.0 ns with the fault
``ready_after_clear`` (the port opens a host period late after every
reset), inside the bound of 120.0 ns. That fault is first caught by the
host reset after the partial write (129.9 ns), the line that its file
expects.

Not checked
-----------

- The scan drops a time-sync mark. A report or event dropped for want of
  room passes through the same register and pulse, but a core reset in
  their cycles was not tried.
- The core-reset case after a partial write catches ``ready_after_clear``
  only at some phases of the reset against the host clock; the run now
  meets one that it does not catch there.
- Gate simulation ran this bench in run signoff_11 and passed on the RTL's
  netlists. It was not run on a netlist of the fault, where the read after
  power-up is the case that its starts from random values and from all ones
  could fail.
- The at-speed pattern was not recorded again: its runs are ``workload``,
  ``frames``, ``config`` and ``impairments``, which did not change.
