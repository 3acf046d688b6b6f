bench_2_1: testbench of release 2.1 on release 2.0's RTL
========================================================

Release 2.1 completes the testbench on release 2.0's frozen RTL before the
RTL changes. The bench now counts its data decisions in sign-off's
simulator, takes one random draw a statement, times the time-sync pin as
the design sees it, and builds template spans and a weak data phase at a
carrier offset that the bench of release 2.0 never built. The RTL is
unchanged. The number of runs in the design file stays at nine.

Changes
-------

Every change to ``tb/`` and ``design.json`` since commit 198103c is listed
below. ``design.json`` is unchanged.

=========================================  ================================================  ==========================================
Change                                     Where                                             Reason
=========================================  ================================================  ==========================================
Scrambler seed and data offset drawn in    ``frame_setup``                                   Verilator evaluates the two draws in
two statements, the seed first                                                               ``configure``'s arguments right to left and
                                                                                             the four-state simulator left to right, so
                                                                                             the two ran other frames from one seed.
                                                                                             Verilator's order was kept, so its runs
                                                                                             are unchanged.
Register patterns drawn one a statement    ``run_config``                                    Verilator stored zeros for the three draws
                                                                                             of one assignment pattern, so ``config``
                                                                                             wrote zero in place of its random patterns.
Counts of decided symbols, mismatches      ``check_data``                                    In Verilator 5.046 the task's mismatch
and packets kept in queues                                                                   counter read as zero after its packet
                                                                                             loop, although each mismatch was noted
                                                                                             inside it. A decision that differed from
                                                                                             the model's or the sent one therefore
                                                                                             never failed a run under sign-off. The
                                                                                             four-state simulator counted right.
Wait for the ``time_sync`` pin before      ``pulse_time_sync``                               A rise set in the time step of a sample
counting the next sample edge                                                                edge was counted at that edge, which the
                                                                                             design samples before the pin changes, so
                                                                                             the expected word was one low (``timing``,
                                                                                             seed 17).
Template spans                             ``template_spans`` in ``frames``                  Seven frames with ``tmpl_groups`` 1, 2, 3,
                                                                                             4 and 16 and ``tmpl_pre`` 3 to 15: four
                                                                                             weak single paths whose span peaks at 64
                                                                                             to 127 (scale 4), and three of the usual
                                                                                             frames with a span that ends before the
                                                                                             first path (scale 1 or 2). A check fails
                                                                                             the run if the builds did not reach scale
                                                                                             4 at odd and even ``tmpl_groups`` and a
                                                                                             scale of 1 or 2 at an odd one.
Weak data phase at 1 kHz                   ``phase_reference`` in ``impairments``,           400 data symbols with phase tracking, the
                                           ``tx_frame.data_gain``                            data chips at 0.08 of the preamble's gain,
                                                                                             so that D and E stay small, the reference
                                                                                             is taken at a small scale and its low bits
                                                                                             decide later polarities. Decisions are
                                                                                             judged against the model only.
=========================================  ================================================  ==========================================

Faults
------

``make bench-faults`` applies each ``tests/cases/bench_fault_*.sed`` to a
copy of the RTL, builds the bench in Verilator and requires the run that the
file names to fail with a ``BENCH FAIL`` line that holds the expected text.
On the bench of this record it gave:

=============================  ===============================  ====================  ==================================================================
Fault file                     Fault                            Run                   Outcome
=============================  ===============================  ====================  ==================================================================
``template_range_bit6``        every reader of ``range_bits``   ``frames``, seed 3    ``BENCH FAIL [1687592.4 ns] template of 4 groups from 15 bins
                               bit 6 sees its complement                              ahead: 2 of 48 decided symbols differ from the model``
                               (mutant 6 of release 2.0)
``phase_update_lsb``           the real part of the phase       ``impairments``,      ``BENCH FAIL [2699899.5 ns] weak data at 1 kHz: 18 of 400 decided
                               reference moves one LSB more     seed 5                symbols differ from the model``
                               at each update
``template_late_finishing``    ``template_late`` raised only    ``edges``, seed 4     not caught: the run passes, and the target fails on it
                               while the frame is finishing
                               (control mutant 110)
=============================  ===============================  ====================  ==================================================================

With only the counting and time-sync changes (commit b329e63), both of the
first two faults passed their runs. The new frames are therefore what
catches them. The script was also seen to fail on a sed script that changes
nothing, a header that names a missing RTL file, a file without a header and
a missing fault file.

Template not ready (event 0x06)
-------------------------------

No case of the bench raises event 0x06, and the fault of control mutant 110
is not caught. A probe outside the design file's runs received 35 frames
with the delimiter search at its earliest possible end: ``sfd_pattern`` 0
and ``sfd_len`` 4, so that the delimiter matches on the first symbol judged,
``data_offset`` 496, ``tmpl_groups`` 16, ``tmpl_pre`` 15 and a scrambler
seed whose first hop position is 0. The match came between 28 samples
before and 448 samples after the search start by the bench's estimate, 23
of them at the sample clock of the ``capacity`` run (9.42 ns). Every frame
ended with event 0x01. Within the specification's settings the build was
therefore never seen to be late, and whether it can be was not settled. The
probe is not part of the bench.

Two data packets lost back to back
----------------------------------

Not done. The bench has no case in which two data packets are dropped in
consecutive cycles, and the ``lost`` field is checked only in the
``config`` run's stall, where all four data packets of the frame are lost.

Simulators
----------

``make bench-simulators THREADS=1 SIM_JOBS=4`` builds the bench in
Verilator as sign-off does, registers starting at zero, runs the nine runs
of the design file on seeds 1 to 9 and ``frames``, ``edges`` and ``timing``
on seeds 11 to 20 in both Verilator and the four-state simulator (111 runs
each), and compares every line that the bench prints. The same script was
run on worktrees of the earlier commits.

==============================  ==================  ===========================================
Bench                           runs that differ    verdicts
==============================  ==================  ===========================================
release 2.0 (198103c)           84 of 111           110 pass in both; ``timing`` seed 17 fails
                                                    in the four-state simulator alone
one draw a statement (c1dea5b)  19 of 111           111 pass in both
this record (81c3172)           0 of 111            111 pass in both
==============================  ==================  ===========================================

On release 2.0's bench only ``workload``, ``capacity`` and ``defaults``
printed the same lines, as the record of the simulators found. With one
draw a statement every run gave the same events at the same times in both.
The 19 runs that still differed were the ``frames`` runs, whose
first-path window labels Verilator padded (``peak   at bin 3`` against
``peak at bin 3``). The labels are now built in a string variable.

The four-state simulator failed ``timing`` seed 17 of release 2.0's bench on
the time-sync check (``time sync 9: time-sync idx 61735 is word 12363, the
edge at the pin allows words 12361 to 12362``). The draw order taken here
is Verilator's, so seed 17 no longer raises ``time_sync`` on a sample edge,
and with one draw a statement that run passed in both before the time-sync
change. The change was therefore seen to act on release 2.0's bench alone:
with only the wait for the pin added to a scratch copy of that bench, the
four-state simulator passed ``timing`` seed 17 and accepted the same word
(``time sync 9: time-sync idx 61735 marks the word 3 sample clocks after the
edge``).

Run time
--------

The nine runs of the design file were run one after another in Verilator,
built as ``scripts/sim_taps.sh`` builds the bench, on an otherwise idle share
of the machine, and each run was timed from its start to its exit by the
shell (wall time, build excluded).

===============  ===========  ===========
Run              release 2.0  this record
===============  ===========  ===========
workload         0.34 s       0.23 s
capacity         0.39 s       0.31 s
frames           2.03 s       3.17 s
edges            2.50 s       1.38 s
impairments      5.31 s       4.68 s
timing           1.19 s       0.62 s
resets           1.67 s       0.96 s
config           1.13 s       0.87 s
defaults         2.79 s       2.39 s
total            17.35 s      14.61 s
===============  ===========  ===========

The two columns were taken while other work loaded the machine differently, and
release 2.0's bench took 11.3 s in a later run beside this record's 14.61 s,
so the added frames cost about 3 s. Sign-off's bench check took 31 s for
the nine runs with its build, at four jobs.

Mutants
-------

``signoff run signoff/uwbrx.toml --only design,bench,mutants -j 4`` at
commit fcb5991, whose bench differs from this record's only in the text of
the first-path window labels, drew the same 50 mutants as release 2.0's whole run
signoff_06, with the same changes. Mutant 6 is now caught by ``frames``,
seed 3, and every other verdict is signoff_06's. The all draw meets its bar,
and the mutants check passed (2 of 2 items, 513 s). Sign-off noted that
nothing fails under the pending row ``uwbrx:mutants:all``, which was left
in place for the integration of this branch.

=======  ========================  ========================  ====  ====================================
Draw     signoff_06                this bench                bar   survivors
=======  ========================  ========================  ====  ====================================
all      25 of 30, 4 equivalent    26 of 30, 4 equivalent    26    10, 23, 24, 33
control  15 of 20, 1 equivalent    15 of 20, 1 equivalent    14    92, 98, 99, 103, 110
=======  ========================  ========================  ====  ====================================

Control mutant 110 still survives, as the section on event 0x06 explains.

Not checked
-----------

- The int counter fault was found in ``check_data`` alone. Other tasks that
  count in a loop around a timed task were not examined for it.
- Sign-off's ``lock`` item had no lock to compare against in the clone and
  was not applicable. ``signoff run signoff/uwbrx.toml --only
  lock,design,bench -j 4`` at commit fcb5991 otherwise passed design and
  bench (14 of 14 items each), and was not run again after the label
  change.
- Gate simulation and coverage were not run on this bench.
- The faults were seen to fail on the design file's seeds only. The
  template spans check guards that the stimulus reaches scale 4 and the
  small scales on any seed, but whether a spoiled bit 6 is caught on other
  seeds was not tried.
- ``make bench-faults`` fails, because the fault of control mutant 110 is not
  caught. The file stays in as a listed miss.
