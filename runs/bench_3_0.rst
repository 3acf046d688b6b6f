bench_3_0: testbench at 133 and 160 MHz on release 2.1's RTL
============================================================

Release 3.0 adds a grade at a core clock of 160 MHz, so the bench must hold
at a core period of 6.25 ns as well as at 7.518 ns. On commit 4693b39
(release 2.1's RTL with ``REV`` at 0x0000_3000) every run passed at
7.518 ns, and four of the nine runs failed at 6.25 ns. The model now derives
from the core period what the core clock sets, and the runs that failed
take their stimulus and bounds from it. Every check at 7.518 ns is as strict
as before or stricter. No RTL was changed, and both design files still list
nine runs.

Runs that failed at 6.25 ns
---------------------------

=============  ==================================================  ==================================================
Run            Failure on commit 4693b39 at 6.25 ns                Cause
=============  ==================================================  ==================================================
``capacity``   ``dumped halves from symbols 6 and 22 are 16        The run's sample clock of 9.42 ns gives 530.8 MS/s,
               symbols apart, where a multiple of 16 from 48 up    83 % of the 640 MS/s capacity at 160 MHz. A symbol
               is due``                                            then leaves 25.5 port A cycles free, a pass ends
                                                                   within the next half, and consecutive halves are
                                                                   dumped.
``edges``      ``short delimiter: unexpected cir packet (field     At 160 MHz every half that completes while no dump
               0x00)``                                             runs is tested, and the dumps keep the output
                                                                   buffer full. The frame's report and event reach
                                                                   the host about 20 us after the data phase ended,
                                                                   and the half that listening accumulated after the
                                                                   frame had been tested and dumped before the stop.
                                                                   The stop abandoned that dump after two segments.
``timing``     ``sample overflow while listening: no event 0x04``  The overflow case drove 8.5 ns (588 MS/s), which is
                                                                   below capacity at 160 MHz, so no word was lost.
``resets``     ``core reset with the host clock stopped: first     The bound was three core periods and five host
               byte taken 120.0 ns after the release, bound        periods, so it fell with the core period. The port
               118.8 ns``                                          opens on host edges, and with the host clock
                                                                   stopped through the reset it opened six host
                                                                   periods after the clock started again, at either
                                                                   core period.
=============  ==================================================  ==================================================

Changes
-------

=========================================  ================================================  ==========================================
Change                                     Where                                             Reason
=========================================  ================================================  ==========================================
Core clock timing in the model             ``uwbrx_model``: ``capacity_msps``,               The model gives capacity, core cycles and
                                           ``symbol_cycles``, ``free_cycles``,               free port A cycles a symbol, the reads of
                                           ``pass_reads``, ``pass_end_symbol``,              a leading-edge pass, the symbol in which a
                                           ``dump_spacing``, ``overflow_ns``,                pass ends, the least spacing of dumped
                                           ``least_detection_samples``                       halves and the time in which the sample
                                                                                             FIFO fills, from ``core_period``, which
                                                                                             the bench sets from ``+period_ns``.
Capacity run at each grade's margin        initial block, ``stream_and_measure``             The sample clock is 9.42 ns times the core
                                                                                             period over 7.518 ns, so every grade runs
                                                                                             at 99.76 % of its capacity with 124.30
                                                                                             core cycles a symbol. The first segment of
                                                                                             each dump must arrive after the model's
                                                                                             pass end, and dumped halves must lie the
                                                                                             model's least spacing apart or more. A
                                                                                             check fails the run when the model's pass
                                                                                             ends within the next half, which would
                                                                                             mean the run is not near capacity.
Overflow above each grade's capacity       ``sample_overflow``                               The burst's sample clock is 8.5 ns times
                                                                                             the core period over 7.518 ns, 10.6 %
                                                                                             above capacity at either clock. A check
                                                                                             fails the run when the model's FIFO does
                                                                                             not fill within half the 3 us burst.
First host byte after a reset              ``access_after_release``                          Derived from the host half's logic for
                                                                                             either reset (see below): 120.0 ns at both
                                                                                             clocks, where 122.6 ns (core reset) and
                                                                                             147.5 ns (host and sample resets) were
                                                                                             allowed at 133 MHz.
Longest delimiter time-out for the short   ``run_edges``                                     ``sfd_timeout`` 255 in place of 64. At
delimiter                                                                                    160 MHz the half detected can hold the
                                                                                             first preamble symbols alone, and the
                                                                                             search starts sooner after it, so on seed
                                                                                             11 the time-out expired ahead of the
                                                                                             delimiter, and a later detection matched
                                                                                             on the data.
Dump cut by the stop after a frame         ``dump_cut_by_stop`` in ``run_edges``             CIR segments left after the frame must be
                                                                                             the first segments of one dump, equal to
                                                                                             the model's half of 16 symbols that
                                                                                             listening accumulated after the frame
                                                                                             (from one symbol before to one after the
                                                                                             restart that the status pins give), and
                                                                                             that half must have completed before the
                                                                                             stop. Anything else still fails as an
                                                                                             unexpected packet.
Detected half found after a whole pass     ``check_report``,                                 The report is matched to the latest half
in the model                               ``least_detection_samples``                       of the model whose peak, noise and first
                                                                                             path equal it. That half must now have
                                                                                             completed a whole pass before the
                                                                                             delimiter search began, at least its 143
                                                                                             reads at one a core cycle or the model's
                                                                                             earliest end in symbols, whichever is
                                                                                             longer. Before, its last filter output had
                                                                                             only to come first. Inside a long preamble
                                                                                             two halves one symbol apart can read the
                                                                                             same, and at 6.25 ns the search begins so
                                                                                             soon after the detected half that the next
                                                                                             one qualified (``defaults``, seed 28).
Core period of a fault                     ``scripts/bench_faults.sh``                       A fault file's ``period`` field sets the
                                                                                             run's core period, and design.json's
                                                                                             first clock stays the default.
=========================================  ================================================  ==========================================

The new checks and notes print these lines at 6.25 ns::

    capacity: 124.297 core cycles a symbol, 0.30 of them free; a pass of 140 reads ends in symbol 32
      of its half's count and the next half is tested 48 symbols after a dumped one at the earliest
    ok   capacity: at 638.47 MS/s, 99.76% of capacity, a pass outlasts the next half, which is discarded
    ok   capacity: dumped halves from symbols 7 and 87, 5 halves apart
    ok   capacity: first segment of the half from symbol 7 arrived 15009 samples after symbol 39 began
    ok   short delimiter: segments 0 to 1 of the dump of symbols 710 to 725, the half after listening
      restarted, equal the model, and the stop abandoned the rest
    ok   sample overflow while listening: 707.58 MS/s against a capacity of 640.0 MS/s fills the
      sample FIFO in 592 ns
    ok   core reset with the host clock stopped: first byte taken 120.0 ns after the release (bound 120.0)

Figures from the core period
----------------------------

The model's figures, at the sample clock of each case:

===============================================  ==================  ==================
Figure                                           7.518 ns            6.25 ns
===============================================  ==================  ==================
capacity, four samples a core cycle              532.06 MS/s         640.0 MS/s
core cycles a symbol at 499.2 MS/s               132.15              158.97
free port A cycles a later symbol at 499.2 MS/s  8.15                34.97
capacity run's sample clock                      9.42 ns             7.8312 ns
core cycles a symbol in the capacity run         124.30              124.30
pass of 140 reads in the capacity run, N = 16    ends in symbol 32   ends in symbol 32
least spacing of dumped halves there             48 symbols          48 symbols
overflow above a sample clock of                 9.398 ns            7.8125 ns
overflow case's sample clock                     8.5 ns              7.066 ns
sample FIFO full from empty in                   712 ns              592 ns
first host byte after any reset, at most         120.0 ns            120.0 ns
===============================================  ==================  ==================

A pass begins in the cycle after its half's last group, when the next
accumulation starts, and that accumulation's first symbol writes without
reading. The model counts that symbol's cycles less five as free, and each
later symbol's cycles less 124. A pass of R reads on half H (symbols 0 to
N-1 of its count) ends in symbol N + k for the least k whose free cycles
reach R. When none within the next half does, that half completes while the
pass runs, is discarded and accumulated again, and the pass ends in that
accumulation's first symbol, 2N. The model leaves out the pass's steps
without reads, so this is the earliest end. A dump of H starts when the
pass ends and needs one read a group. If the free cycles left in the half
then accumulating fall short of 124, that half completes while the dump
runs and is discarded too. The dump also waits for room in the output
buffer, so the spacing is a least value.

The host half of the port opens on host edges alone. After a core reset the
core's reset synchronizer releases within two core periods. The request of
the host half is set at the next host edge, which is at most the second
host edge after the release because two core periods are shorter than one
host period. Two host edges then see the request released, one registers
``host_rx_ready``, and the next takes the byte. With the host clock stopped
through the reset, two more host edges see the request before it is set,
and the byte is taken six host periods after the clock starts again. The
bound is therefore the core part rounded up to whole host periods and five
host periods after it, 120.0 ns at both clocks. After a host reset the core
part is the core edge that releases the request, which falls between the
second and third host edge, and the bound is the same.

Before and after
----------------

Checks passed in each run, the design file's seeds:

=============  =======================  =======================  =======================  =======================
Run            4693b39 at 7.518 ns      this bench at 7.518 ns   4693b39 at 6.25 ns       this bench at 6.25 ns
=============  =======================  =======================  =======================  =======================
workload       6, pass                  6, pass                  6, pass                  6, pass
capacity       11, pass                 12, pass                 5, fail                  12, pass
frames         133, pass                133, pass                133, pass                133, pass
edges          57, pass                 57, pass                 50, fail                 59, pass
impairments    78, pass                 78, pass                 78, pass                 78, pass
timing         71, pass                 72, pass                 41, fail                 72, pass
resets         158, pass                158, pass                84, fail                 158, pass
config         135, pass                135, pass                135, pass                135, pass
defaults       66, pass                 66, pass                 66, pass                 66, pass
=============  =======================  =======================  =======================  =======================

At 7.518 ns every run prints the lines that it printed on commit 4693b39,
apart from the new checks and notes and the reset bounds. The time-out of
the short delimiter changed no line of ``edges`` at either period on seed 4.

Faults
------

Each new or re-derived check was seen to fail on a fault at the period where
it changed. ``make bench-faults`` runs a fault at the period that its file
gives, and at 7.518 ns otherwise. Five fault files were added:

======================================  ======================================  ==========================  ==============================================================
Fault file                              Fault                                   Run                         Outcome
======================================  ======================================  ==========================  ==============================================================
``ready_after_clear``                   ``host_rx_ready`` waits a host edge     ``resets``, seed 7,         ``BENCH FAIL [1290.6 ns] core reset after a partial write:
                                        more after the host half is cleared,    6.25 ns                     first byte taken 128.0 ns after the release, bound 120.0 ns``
                                        after any reset
``host_open_late``                      the opening after a host reset passes   ``resets``, seed 7,         ``BENCH FAIL [3430.6 ns] host reset after a partial write:
                                        one more host flop                      7.518 ns                    first byte taken 129.9 ns after the release, bound 120.0 ns``,
                                                                                                            within the 147.5 ns that the bench allowed before
``overflow_no_event``                   a lost sample word does not end the     ``timing``, seed 6,         ``BENCH FAIL [413617.5 ns] sample overflow while listening:
                                        reception                               6.25 ns                     no event 0x04``
``discard_no_restart_160``              ``discard_no_restart`` in the capacity  ``capacity``, seed 2,       ``BENCH FAIL [252744.1 ns] capacity: 1 cir dumps matched the
                                        run at 160 MHz                          6.25 ns                     model, three are needed for their spacing``
``abandon_keeps_words``                 a CIR segment that a stop abandons      ``edges``, seed 4,          ``BENCH FAIL [1029046.1 ns] output packet of unknown type
                                        keeps its words in the output buffer    6.25 ns                     0xff``, after the segments of the dump that the stop cut had
                                                                                                            passed; the run passes with this fault at 7.518 ns, where no
                                                                                                            stop cuts a dump
======================================  ======================================  ==========================  ==============================================================

``make bench-faults THREADS=4`` then caught 18 of its 20 faults, with the
same lines on commits 32a1dae and a52b81c. The two listed misses,
``template_late_finishing`` and ``lost_increment_late``, passed their runs
as before. On commit d8e5520, whose bench also holds the at-speed pattern's
plusargs, the same target gave the same 18 of 20 in 4 min 13 s.

The checks that guard the stimulus against the model were seen to fail on
scratch copies of commit 32a1dae's bench (not committed), each at 6.25 ns:

======================================================  ==========================================================
Scratch change                                          Result
======================================================  ==========================================================
capacity run at a fixed 9.42 ns                         ``capacity: at 530.79 MS/s, 82.94% of capacity, a pass
                                                        ends in symbol 16, within the next half, so the run is
                                                        not near capacity``
overflow case at a fixed 8.5 ns                         ``sample overflow while listening: 588.24 MS/s against a
                                                        capacity of 640.0 MS/s does not fill the sample FIFO
                                                        within half the burst``
stop taken eight symbols earlier than it came           ``short delimiter: segments 0 to 1 of the dump of symbols
                                                        710 to 725, a half that completes at sample 360423,
                                                        after the stop at 359032``
listening's restart taken two symbols late              ``short delimiter: 2 cir segments after the frame equal
                                                        no half of 16 symbols from listening's restart near
                                                        symbol 712``
======================================================  ==========================================================

The fifteen earlier fault files and ``host_open_late`` were also run at
6.25 ns on commit 32a1dae, from scratch copies that gave each a ``period``
of 6.25. Each was caught by the run and the line
that it names at 7.518 ns, apart from the two listed misses, which passed,
and ``window_spacing``, whose run failed without the despreader's assertion
firing, on the decisions of its first frame (``start -300: 16 of 24 decided
symbols differ from the model``). Why the assertion held there was not
looked into.

Sign-off
--------

``signoff run signoff/uwbrx.toml --only lock,design,bench -j 4`` and the
same with ``signoff/uwbrx_160.toml`` were run on commit a52b81c, the second
with an uncommitted copy of the functional SDC as
``constraints/uwbrx_func_160.sdc`` so that the design check finds the file
that design_160.json names.

=============  =================  =================  ======================  ==============================================
Level          design             bench              ``rtl_simulation_s``    clocks applied
=============  =================  =================  ======================  ==============================================
``uwbrx``      14 of 14 items     14 of 14 items     23.2 s against 40 s     ``clk_core`` 7.518 ns, ``clk_sample`` 9.42,
                                  (28 s)                                     10.01 and 10.02 ns
``uwbrx_160``  14 of 14 items     14 of 14 items     25.1 s against 40 s     ``clk_core`` 6.25 ns, ``clk_sample`` 7.832 and
                                  (29 s)                                     10.02 ns
=============  =================  =================  ======================  ==============================================

The figure moves with the machine's load. On commit 32a1dae, one commit
earlier with the same runs, the same checks gave 21.2 s and 18.0 s. The lock
item had no lock beside the clone to compare against and was not applicable
at either level.

Mutants
-------

``signoff run ... --only design,bench,mutants -j 4`` on commit a52b81c drew
the same mutants at both levels, with the same verdict for each, and five
that its proof showed equivalent were replaced. The mutants check passed at
both (477 s and 471 s)::

    all: 90 % (at least 85), 27 of 30 caught (4 others proved equivalent)
    control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

The bars are 26 of 30 and 14 of 20. The survivors are 10, 24 and 33 in the
all draw and 92, 98, 99 and 104 in control logic, those of commit ba670ae,
each with its test or proof in ``runs/mutants.rst``. Mutant 103 on the lost
count's owed flag was caught by ``timing`` seed 6 at both periods, so the
case ``lost after waiting`` still builds a packet that waits behind a segment
at 160 MHz, although its read offset was probed at 133 MHz only. The check
on commit 32a1dae gave the same verdicts.

Seeds
-----

The runs that changed were also run on other seeds in Verilator, built as
``scripts/bench_faults.sh`` builds the bench, on commit a52b81c:

====================  ==========  ==========================  ==========================
Run                   Seeds       7.518 ns                    6.25 ns
====================  ==========  ==========================  ==========================
``capacity``          1 to 20     20 pass                     20 pass
``resets``            1 to 20     20 pass                     20 pass
``edges``             1 to 60     60 pass                     60 pass
``timing``            1 to 60     60 pass                     59 pass, 18 fails
``defaults``          1 to 60     52 pass, 8 fail             54 pass, 6 fail
====================  ==========  ==========================  ==========================

Every capacity run dumped halves 80 symbols apart at both periods. The first
host byte came at most 120.0 ns after a release, in the case with the host
clock stopped, on every seed. The dump cut by the stop appeared after the
short-delimiter frame in 57 of the 60 ``edges`` runs at 6.25 ns and in none
at 7.518 ns, and matched the model in each.

Every failure on these seeds was ``decided symbols differ from the sent
ones``, with the die's decisions equal to the model's, apart from one run
at 7.518 ns (``defaults`` seed 44) whose frame with a first path of 0.07
gave ``no report``. The bench notes that the model itself decides the symbol
otherwise. ``defaults`` sends its frames at the reset values, and at either
period about one seed in eight loses a data symbol to the noise (seeds 26,
29, 30, 44, 49, 50, 55 and 56 at 7.518 ns, 8, 16, 26, 30, 50 and 56 at
6.25 ns). ``timing`` seed 18 failed at 6.25 ns alone, on the frame after the
overflow, whose detected half held only the first symbols of the preamble
(peak 401, the delimiter 80 symbols after the half), so its template was
weak. The design file's seeds pass at both periods. The check was not
relaxed.

Before the bound on the detected half changed, ``defaults`` seed 28 failed
at 6.25 ns with ``reset values, first path of 0.07 13 samples ahead: 1 of
16 decided symbols differ from the model``. The halves of symbols 657 to
720 and 658 to 721 both gave peak 3626 in bin 11, noise 21 and first path
11. The die had detected the first (its half completed at bench sample
358330, and the search began at 359070), and the bench took the second,
whose template differs from the die's in bins 8 and 12. With the new bound
the run passes, and the design file's runs print the same lines as before
at both periods.

Simulators
----------

``make bench-simulators THREADS=1 SIM_JOBS=4`` on commit a52b81c ran the
nine runs on seeds 1 to 9 and ``frames``, ``edges`` and ``timing`` on seeds
11 to 20 in Verilator and in the four-state simulator at design.json's
7.518 ns. All 111 runs passed in both and printed the same lines (2 min 33 s).

The same script in a scratch clone whose design.json was design_160.json
ran the same 111 runs at 6.25 ns (2 min 39 s). 109 passed in both with the
same lines. ``defaults`` seed 8 and ``timing`` seed 18 failed in both on the
same check, the first one's ``1 of 16 decided symbols differ from the sent
ones``, and the script counts them as differing because Verilator stops at
that failure, where the four-state simulator runs on and prints its verdict.

Not checked
-----------

- The lock item had no lock to compare against in the clone, and the
  grade's functional SDC was a copy of release 2.1's.
- A fault that keeps a dump running after the stop passes ``edges``,
  because the whole dump then matches the model's half. That the stop
  abandons the rest of the dump is not judged.
- The cases ``lost after waiting`` and ``lost owed at the event`` read and
  cut at offsets that a probe found at 133 MHz. At 6.25 ns they pass and
  their faults (``lost_owed_any_wait``, ``lost_owed_at_event``) and mutant
  103 are caught on the design file's seeds, but their spans were not probed
  again, and other seeds were not tried with the faults.
- The model's pass and dump figures are the earliest ends. They leave out
  the pass's steps without reads and the output buffer's room, so only
  their lower bounds are checked, not the 80-symbol spacing that both
  periods show.
- In the loop of resets at every point of a byte transfer, the release time
  is taken when the transfer's fork has joined, after the reset, so those
  16 cases read 36.0 ns and do not test the bound. They were left as they
  are.
- The noise losses of ``defaults`` and ``timing`` on other seeds, above,
  were not mended.
- The bench's own run times were not measured apart from sign-off's
  ``rtl_simulation_s``, and gate simulation and coverage were not run.
