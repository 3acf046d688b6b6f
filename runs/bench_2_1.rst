bench_2_1: testbench of release 2.1 on release 2.0's RTL
========================================================

Release 2.1 completes the testbench on release 2.0's frozen RTL before the
RTL changes, except the ``REV`` read, which lands beside the RTL change. The bench now counts its data decisions in sign-off's
simulator, takes one random draw a statement, times the time-sync pin as
the design sees it, and builds template spans and a weak data phase at a
carrier offset that the bench of release 2.0 never built. It also checks every clock gate's scan
enable at the ports in test mode. The number of runs in the design file
stays at nine.

Changes
-------

Every change to ``tb/`` and ``design.json`` since commit 198103c is listed
below. ``design.json`` changed in one line: its RTL file list gained
``rtl/revision_ties.v``, the wrapper of the revision register's tie cells,
read before ``rtl/config_regs.v``, which instantiates it. Its bench runs,
seeds and time limit are release 2.0's.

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
Data packets lost back to back             ``lost_back_to_back`` in ``timing``               Reads are sent until one waits for room,
                                                                                             so the buffer is full through a frame of
                                                                                             33 data symbols. All three data packets
                                                                                             are lost, the last two one data symbol
                                                                                             apart, and the event must count 3. The
                                                                                             lost field was judged before only in
                                                                                             ``config``, as more than zero.
Clock gates with ``scan_en`` at 1          ``sample_fifo_gates``,                            The Interface document (Test mode) gives
                                           ``hold_sample_words``,                            what the ports show with ``scan_en`` at 1
                                           ``receive_path_gates``,                           before the chains are stitched. The
                                           ``leave_test_mode_keeping_core``,                 ``resets`` run checks every sample FIFO
                                           ``return_to_test_mode`` in ``resets``             entry, every host receive FIFO entry and
                                                                                             its head byte, the parser's data word,
                                                                                             registers 0x01 to 0x0A and the three
                                                                                             ``ERRORS`` counters, only where the chains
                                                                                             are not stitched, and resets every domain
                                                                                             afterwards. Release 2.0's bench set
                                                                                             ``scan_en`` at 1 only on the host transmit
                                                                                             path.
Revision register                          ``check_revision`` in ``config``,                 ``REV`` (0x13) read at reset and after a
                                           ``revision`` in the model                         write against the model's value, set in
                                                                                             one place. It fails on release 2.0's RTL,
                                                                                             which reads 0 there.
Dumped halves near capacity                ``stream_and_measure`` in ``capacity``            The run listens until three dumps have
                                                                                             arrived. Consecutive dumped halves must
                                                                                             lie a multiple of 16 symbols and at least
                                                                                             48 symbols apart, and each first segment
                                                                                             must arrive after symbol first + 32 has
                                                                                             begun (see the section on the capacity
                                                                                             run). It saw 80 symbols twice.
=========================================  ================================================  ==========================================

Faults
------

``make bench-faults`` applies each ``tests/cases/bench_fault_*.sed`` to a
copy of the RTL, builds the bench in Verilator and requires the run that the
file names to fail with a ``BENCH FAIL`` line, or a failed assertion of the
RTL, that holds the expected text.
On the bench of this record it gave:

================================  ===============================  ====================  ==================================================================
Fault file                        Fault                            Run                   Outcome
================================  ===============================  ====================  ==================================================================
``template_range_bit6``           every reader of ``range_bits``   ``frames``, seed 3    ``BENCH FAIL [1687592.4 ns] template of 4 groups from 15 bins
                                  bit 6 sees its complement                              ahead: 2 of 48 decided symbols differ from the model``
                                  (mutant 6 of release 2.0)
``phase_update_lsb``              the real part of the phase       ``impairments``,      ``BENCH FAIL [2699899.5 ns] weak data at 1 kHz: 18 of 400 decided
                                  reference moves one LSB more     seed 5                symbols differ from the model``
                                  at each update
``template_late_finishing``       ``template_late`` raised only    ``edges``, seed 4     not caught: the run passes, and the target fails on it
                                  while the frame is finishing
                                  (control mutant 110)
``lost_first_only``               only the first loss of a frame   ``timing``, seed 6    ``BENCH FAIL [699161.5 ns] lost back to back: expected event
                                  moves the lost count                                   0x01 with 33 symbols and 3 lost, seen 0x01 with 33 symbols and
                                                                                         2 lost``, on release 2.0's and on the fixed reception control
``lost_increment_late``           release 2.0's increment and      ``timing``, seed 6    not caught: the run passes, see the section on lost packets
                                  full flag, a cycle behind the
                                  count, on the fixed RTL
``discard_no_restart``            a half discarded while the       ``capacity``, seed 2  ``BENCH FAIL [258804.1 ns] capacity: 1 cir dumps matched the
                                  other is read is not                                   model, three are needed for their spacing``
                                  accumulated again
``sample_fifo_entry6_scan_en``    scan enable of sample FIFO       ``resets``, seed 7    ``BENCH FAIL [587318.0 ns] test mode: full sample FIFO with
                                  entry 6's clock gate at 0                              time_sync marks from word 0, rewritten with scan_en at 1: bytes
                                  (mutant 23 of release 2.0)                             sent after the core reset, where no word keeps a mark: expected
                                                                                         0, seen 14``
``sample_fifo_entry0_scan_en``    the same on entry 0              ``resets``, seed 7    ``BENCH FAIL [648246.6 ns] test mode: sample FIFO rewritten with
                                                                                         scan_en at 1 as time_sync toggles: 7 and 0 marked words, where
                                                                                         every entry takes the last word's mark``
``host_rx_entry3_scan_en``        the same on host receive FIFO    ``resets``, seed 7    ``BENCH FAIL [700716.6 ns] test mode: receive FIFO head at entry
                                  entry 3                                                3, host_rx_data 0x96 through 111 edges of scan_en: register 0x01
                                                                                         reads 0x00000000, expected 0x16969696``
``template_gate_scan_en``         the same on the ``TEMPLATE``     ``resets``, seed 7    ``BENCH FAIL [661526.6 ns] test mode: receive FIFO head at entry
                                  register's gate                                        0, host_rx_data 0xa5 through 12 edges of scan_en: register 0x08
                                                                                         reads 0x00000408, expected 0x00000505``
``dropped_gate_scan_en``          the same on                      ``resets``, seed 7    ``BENCH FAIL [663126.6 ns] ... register 0x11 reads 0x00000c0c,
                                  ``ERRORS.dropped``'s gate                              expected 0x000c0c0c``
``window_spacing``                window 1 placed 22 groups after  ``frames``, seed 3    ``%Error: despreader.v:853: Assertion failed ... despreader: first
                                  window 0, within the loop's                            bin of a window 5 cycles after a tracking output, under six``
                                  six cycles
``window_offset``                 the rotation moved at the        ``frames``, seed 3    ``%Error: despreader.v:843: Assertion failed ... despreader: window
                                  tracking step                                          offset changed inside a window (offset 0 rot 3, window began at
                                                                                         offset 0 rot 2)``
================================  ===============================  ====================  ==================================================================

With only the counting and time-sync changes (commit b329e63), both of the
first two faults passed their runs. The new frames are therefore what
catches them. The script was also seen to fail on a sed script that changes
nothing, a header that names a missing RTL file, a file without a header and
a missing fault file. The three faults added with the lost and capacity
cases were run alone (``scripts/bench_faults.sh`` with the three files) on
this tree's RTL and on a copy with the reception control of commit eee90a0
of the RTL branch, with the outcomes above on both. ``discard_no_restart``
passes the ``capacity`` run of commit 333fc82, which checked one dump only.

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

Data packets lost back to back
------------------------------

The ``timing`` run ends with ``lost_back_to_back``. With the host reading
nothing, reads of ``ID`` are sent until ``host_rx_ready`` has stayed low for
5 us, which by the Interface document (Configuration packets) means that a
reply waits for room. A frame of 33 data symbols then runs with the buffer
full. Its three data packets (after symbols 16, 32 and 33) find no room, and
the event must count 3 lost and 33 symbols. The frame's report and all
replies must arrive once the host reads again, and no data packet may.

On the RTL of this tree (release 2.0) and on a copy with the reception
control of commit eee90a0 (the RTL branch's lost-count fix), both built as
the fault script builds the bench, the run passed with the same line:

====================  ===================  ===========================================================
RTL                   Run                  Line
====================  ===================  ===========================================================
release 2.0           ``timing``, seed 6   ``[699161.5 ns] ok   lost back to back: event 0x01, 33
                                           symbols, 3 lost``, BENCH PASS
eee90a0's control     ``timing``, seed 6   the same line, BENCH PASS
====================  ===================  ===========================================================

The last two packets are lost one data symbol apart (141 core cycles in a
probe on a 17-symbol frame that printed the drop cycles inside the
design), not in consecutive
cycles, so the case does not show release 2.0's fault. No arrangement at
the ports was found that does. Two data packets are ready at most once a
data symbol (about 136 core cycles at 499.2 MS/s and 128 at 530.8 MS/s).
Two losses in consecutive cycles therefore need a packet that has waited
while the writer was busy for a whole data symbol, and that becomes free in
the very cycle in which the next packet is ready. The longest write, a CIR
segment of 125 words, takes about 126 cycles when port A is free, which it
is in the data phase. The fault file ``lost_increment_late``, which puts
release 2.0's increment into the fixed reception control, stays in as a
listed miss. On this tree its sed script adds release 2.0's two lines a
second time, which changes nothing, so it is reported as passing there too.

Dumped halves near capacity
---------------------------

The ``capacity`` run sets ``dump_every_half`` at 530.8 MS/s and 16 symbols a
half, with no detection. By the Specification (Datapath, Leading edge), a
pass that begins when half H completes ends in the first symbol of the half
after next, so the next half is discarded and H's dump starts in symbol
first + 32 at the earliest. That pass uses more than 13 of the free cycles
of symbol first + 32, and a half then leaves at most 257 - R free cycles
for R reads (115 or fewer), fewer than the 124 reads of a dump. The half
from first + 32 therefore completes while the dump runs and is neither
tested nor dumped. Halves are accumulated back to back, so the next dumped
half starts a multiple of 16 symbols after H, at least 48 symbols after.
The run now listens until three dumps have arrived and checks these two
bounds and that each first segment reaches the host after symbol first +
32 has begun, the halves being found in the model. It saw halves from
symbols 6, 86 and 166 (80 symbols apart), and first segments 13,910 to
13,925 samples after that symbol began. The exact spacing follows from the
dump's read rate, which the specification does not give, and is therefore
not checked. The run now simulates 267 us against its 300 us watchdog.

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

The bench of commit 8f1f9e6 (the lost and capacity cases) and that of
commit 333fc82 were timed in the same way, one after the other:

===============  ===========  ===========
Run              333fc82      8f1f9e6
===============  ===========  ===========
workload         0.31 s       0.35 s
capacity         0.30 s       0.68 s
frames           3.25 s       3.16 s
edges            1.38 s       1.56 s
impairments      3.94 s       3.70 s
timing           0.65 s       1.00 s
resets           1.01 s       1.00 s
config           0.16 s       0.10 s
defaults         2.23 s       1.15 s
total            13.23 s      12.70 s
===============  ===========  ===========

``config`` stops at the REV check on release 2.0's RTL in both. Without that
check it took 1.14 s, so the nine runs come to about 13.7 s once REV reads
right. The lost case adds about 0.35 s to ``timing`` and the dump spacing
about 0.4 s to ``capacity``. ``defaults`` varied by 1 s between the two
columns with the same run, so the machine's load moved the totals by about
that much. ``signoff run signoff/uwbrx.toml --only lock,design,bench -j 4``
at commit f775032 took 24 s: design passed (14 of 14 items) and bench
failed 13 of 14 items, on the ``config`` run alone (``BENCH FAIL [48988.0
ns] REV: register 0x13 reads 0x00000000, expected 0x00002100``). The lock
item had no lock to compare against and was not applicable.

On release 2.1's frozen RTL, where ``config`` runs whole, sign-off's own
measure of the nine runs in whole run signoff_07 (figure
``rtl_simulation_s``) was 18.1 s against its limit of 40 s.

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

- Every task of ``tb/tb_uwbrx.sv`` was read for the int counter fault. In
  small cases built with Verilator 5.046, a local of a class task that
  changes inside a loop whose body holds a timed statement and a ``break``
  or ``continue`` of that loop reads its value from before the loop once the
  loop ends. A ``return``, a ``break`` of an inner loop, an output argument,
  a queue, a fork branch and a module task were not affected. Besides
  ``check_data``, only ``first_path_windows`` (its ``break`` after a frame
  without a half) and ``check_report`` (a ``continue`` in an inner loop)
  have such loops, and neither reads a local changed in them after the
  loop. None was mended, so no fault was found that passed before and fails
  now. The new cases count in queues.
- Cycle-adjacent losses of data packets were not produced at the ports, and
  release 2.0's lost count is not caught, as the section on lost packets
  explains.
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
- ``make bench-faults`` fails, because the fault of release 2.0's control
  mutant 110 and release 2.0's lost-count increment are not caught. Both
  files stay in as listed misses. On the frozen RTL of release 2.1 (commit
  18f8bca, run in the tree at commit ca75bfb) it caught 11 of its 13
  faults, the despreader's two through the RTL's own assertions, and failed
  on those two alone.
- Release 2.1's own mutant draw (run signoff_07, ``runs/mutants.rst``) did
  not draw ``template_late`` again. Its new control survivor 103, on the
  lost count's owed flag, needs a data packet that waits behind another
  write and then finds no room, which no case builds.

Data packet lost after waiting, after release 2.1's sign-off
------------------------------------------------------------

Control mutant 103 of release 2.1's draw (run signoff_07) survived sign-off.
It inverts the condition that sets the lost count's owed flag in the
reception control, so a data packet that waits while the output buffer
writes another packet and then finds no room is dropped without being
counted in its frame's ``lost``. A packet dropped in the cycle in which it
is offered is still counted, and the stalled frame of ``lost_back_to_back``
builds only that kind. The ``timing`` run now ends with
``lost_after_waiting``, which builds the other kind from the Interface
document (Output packets, Output buffer, Configuration packets) and the
Specification (Reception sequence). The design file still lists nine runs.

The frame has 20 data symbols and ``dump_on_detect`` set. It gives a report,
a dump of four segments of 125 words, data packets after symbols 16 and 20
and an event. With the host reading nothing, reads of ``ID`` are sent until
one waits for room. A read is taken to wait when 16 bytes sent after it,
outside any packet, are not all taken within 3 us. Such bytes are discarded
at once unless a read ahead of them waits, in which case they fill the
receive FIFO. The full buffer then leaves r words, 0 or 1, and from then on
the host reads whole replies only:

==============================================  ===========  ==============================================
Step                                            Room after   Written
==============================================  ===========  ==============================================
reads until one waits                           r            replies
61 replies read before the frame                r + 120      the waiting reply
delimiter search and match                      r + 115      the report, while segment 0 waits for room
4 replies read once ``status`` shows data       r + 123      nothing
last reply read                                 r            segment 0
packet of symbols 0 to 15                       r            nothing, the packet waits behind segment 0 and
                                                             is then lost
packet of symbols 16 to 19                      r            nothing, the packet is lost at once
event                                           r            nothing, the event waits
==============================================  ===========  ==============================================

The model's ``out_buffer_model`` steps through these writes by the Interface
document's rules and predicts 2 lost for r = 0 and for r = 1. The run fails
if the two predictions differ, if the model writes segment 0 before the
data phase or if it leaves segment 0 waiting after the last reply. Once the
host reads again, every reply, the report against the model, the dump
against the model's detected half and the event with 20 symbols and 2 lost
must arrive, and no data packet may. ``ERRORS.malformed`` must not change.

The documents give neither the time from a data window to its packet nor
the rate at which a segment is written, so the time of the last read comes
from a probe outside the bench. A scratch version of the case read the last
reply at offsets from the arrival of window 1 of data symbol 15 at the pins,
on seeds 6 and 11 to 20, on this RTL and on a copy with mutant 103:

=================  ===============================================  ===============================================
Offset (samples)   This RTL                                         Mutant 103
=================  ===============================================  ===============================================
-250, -200         passes on all 11 seeds                           passes on all 11 seeds
-150 to +250       passes on all 11 seeds                           fails on all 11 seeds, 1 lost where 2 are due
+300               fails on seeds 6, 16 and 19 with a data packet   the same three fail with a data packet, the
                   written and 0 lost                               other eight with 1 lost
=================  ===============================================  ===============================================

The case reads at +50 samples, 200 samples inside either end of that span.
A read that comes too late lets the first packet be written and fails the
run. One that comes too early lets segment 0 end before the packet is
ready, which loses the packet at once. The count is then the same, so only
the fault file shows that the packet waited.

With the host reading nothing, 257 replies were written and read 258 waited,
so the die held 514 words of replies where the Interface document gives a
512-word buffer. The host port takes up to two words out of the buffer
ahead of the bytes that it sends, and those no longer count against the
room, which the Interface document (Output buffer) now states. The case
does not depend on it, because it fills until a read waits and then
counts only whole packets read. ``report_behind_data`` assumes that 256
replies fill the buffer exactly. Its checks hold with either count, and it
was not changed.

======================================================  ==========================================================
Run (commit 96e7782)                                    Result
======================================================  ==========================================================
``timing``, seed 6                                      ``[950377.5 ns] ok   lost after waiting: event 0x01, 20
                                                        symbols, 2 lost``, BENCH PASS, 956 us simulated (704 us
                                                        before) against the watchdog's 1,200 us
``timing``, seeds 1 to 20                               pass, and fail on all 20 with mutant 103
``timing`` at 8 and 32 taps                             pass in ``scripts/sim_taps.sh``, and fail with mutant
                                                        103 at both
``make bench-faults THREADS=4``                         14 faults, 12 caught, ``lost_owed_any_wait`` among them;
                                                        ``lost_increment_late`` and ``template_late_finishing``
                                                        not caught, as before
``make bench-simulators THREADS=1 SIM_JOBS=4``          111 runs print the same lines in both simulators, all
                                                        pass
four-state simulator, mutant 103, seed 6                ``BENCH FAIL [950377.5 ns] lost after waiting: expected
                                                        event 0x01 with 20 symbols and 2 lost, seen 0x01 with 20
                                                        symbols and 1 lost``
``signoff run ... --only lock,design,bench -j 4``       design 14 of 14 items and bench 14 of 14 items (23 s),
                                                        ``rtl_simulation_s`` 17.4 s against 40 s, lock not
                                                        applicable with no lock in the clone
======================================================  ==========================================================

The ``timing`` run took 1.13 s before and 1.71 s after the change, the
median of three runs of each in Verilator one after the other on a loaded
machine. Sign-off's 17.4 s for the nine runs compares with 18.1 s in whole
run signoff_07, taken at another load.

The case's checks were seen to fail on scratch copies of the bench. The
model's three checks failed with the reads before the frame raised from 122
to 126 words and with the last read set to 1 or 3 words. With the host
reading during the fill, the run failed with ``no read waited for room
after 270 reads``, and with the last read set 9,000 samples early, with
``the reads before the last one ran past its time``. The late offsets of
the probe failed with ``a data packet was written``, and mutant 103 fails
the event's count. The checks that a read is taken, that the receiver
enters the data phase, that every reply arrives and that
``ERRORS.malformed`` stays unchanged were not seen to fail.

Not checked:

- That the packet of symbols 0 to 15 waited behind segment 0 is not seen
  at the pins. It follows from the mutant's outcome over the probe's span.
- The last read's time was probed at the core, sample and host periods of
  the ``timing`` run only, and at 16 taps with seeds 6 and 11 to 20. At 8
  and 32 taps only seed 6 was run.
- Sign-off's mutant check was not run, so mutant 103's verdict in a
  sign-off draw was not seen to change. The fault file applies the same
  change to a copy of the RTL.

Loss owed to an event raised while the packet waits
---------------------------------------------------

By the Interface document (Output packets), the last data packet of a frame
can still be waiting when the frame's event is raised, and if it is then
dropped it counts in that event. The output buffer adds such a loss to the
event that it holds. With that addition removed (fault file
``lost_owed_at_event``), every one of the nine runs passed on commit
0e6227f's bench. The ``config`` run now ends with ``lost_owed_at_event``,
built from the Interface document (Output packets, Output buffer) and the
Specification (Reception sequence). The design file still lists nine runs.

The case shares its steps with ``lost after waiting``, which is now one
call of the same task, ``lost_behind_segment``, and prints the same lines
as before. The frame has 20 data symbols and ``dump_on_detect`` set. The
host fills the buffer with replies until a read waits, reads 61 replies
before the frame and 4 once ``status`` shows data, and reads the last reply
from 125 samples after window 1 of data symbol 15 reaches the pins. That
reply makes room for segment 0 alone, and the packet of symbols 0 to 15
waits while segment 0 is written. A gap of one sample word reaches the
pins 575 samples after the same window. It ends the frame in symbol 16
with event 0x03 while the packet still waits. The packet then finds no
room and must count in that event:

==============================================  ===========  ==============================================
Step                                            Room after   Written
==============================================  ===========  ==============================================
as in ``lost after waiting``, to the last read  r            segment 0
packet of symbols 0 to 15                       r            nothing, the packet waits behind segment 0
gap in ``sample_valid``, event 0x03             r            nothing, the event is raised while the packet
                                                             waits
end of segment 0                                r            nothing, the packet is lost and the event
                                                             waits
==============================================  ===========  ==============================================

``out_buffer_model`` predicts 1 lost for r = 0 and r = 1, with the
checks of ``lost after waiting`` on its steps. Once the host reads again,
every reply, the report, the dump against the model's detected half and
event 0x03 with 16 symbols and 1 lost must arrive, and no data packet
may. ``ERRORS.malformed`` must not change, and no further packet may
follow.

A frame that ends on its last symbol was tried first and not kept. With 12
data symbols, one short packet, and the last read at offsets of -400 to
+600 samples in steps of 50 from window 1 of data symbol 11, on seeds 8 and
11 to 20, this RTL and the fault gave the same outcome at every offset:
1 lost up to +300, and a data packet written from +350. On seed 8 the
receiver left the data state 643 samples after the last read began at
+250 and at +300, and 473 samples after the window when the packet was
written at once. The event 0x01 therefore came only after the last packet
had been written or dropped, and no read time made that packet wait across
it. The documents do not say which comes first, so event 0x01 was not
pursued further. A gap ends the reception at once (Specification,
Reception sequence), so the case uses event 0x03.

The documents give neither the time from a window to its data packet nor
the delay of a gap's event, so both offsets come from a probe outside the
bench. A scratch version of the case, run after ``power_up`` alone, varied
one offset with the other fixed, on seeds 8 and 11 to 20, on this RTL and
on a copy with the fault:

====================  ====================  ==========================================  ==========================================
Last read (samples)   Gap (samples)         This RTL                                    Fault
====================  ====================  ==========================================  ==========================================
-100 to -50           +575                  passes on all 11 seeds                      passes on all 11 seeds
-25                   +575                  passes on all 11 seeds                      fails on 10 seeds, 0 lost where 1 is due,
                                                                                        and passes on seed 11
0 to +275             +575                  passes on all 11 seeds                      fails on all 11 seeds, 0 lost where 1 is
                                                                                        due
+300                  +575                  seeds 13 and 20 fail with a data packet     the same two fail with a data packet, the
                                            written                                     other nine with 0 lost
+325                  +575                  fails with a data packet written            fails with a data packet written
+125                  +400, +425            fails, event 0x03 with 15 symbols           fails, event 0x03 with 15 symbols
+125                  +450 to +725          passes on all 11 seeds                      fails on all 11 seeds, 0 lost where 1 is
                                                                                        due
+125                  +750 to +800          passes on all 11 seeds                      passes on all 11 seeds
====================  ====================  ==========================================  ==========================================

The offsets went in steps of 25 samples. The case reads at +125 and places
the gap at +575, at least 125 samples inside each end of both spans. A gap
that comes too early ends the frame before symbol 15 is decided and fails
the symbol count. One that comes too
late finds the packet already lost, and the count is then the same, so only
the fault file shows that the event was raised while the packet waited. A
read that comes too early has the same effect, and one too late lets the
packet be written and fails the run.

======================================================  ==========================================================
Run (commits c095206 and 1415d38)                       Result
======================================================  ==========================================================
``config``, seed 8                                      ``[925388.0 ns] ok   lost owed at the event: event 0x03,
                                                        16 symbols, 1 lost``, BENCH PASS, 931 us simulated (679
                                                        us before) against the watchdog's 1,500 us
``config``, seeds 1 to 20                               pass, and fail on all 20 with the fault
``config`` at 8 and 32 taps                             pass in ``scripts/sim_taps.sh``, and fail with the fault
                                                        at both
``timing``, seed 6                                      the same lines as on commit 0e6227f
``make bench-faults THREADS=4``                         15 faults, 13 caught, ``lost_owed_at_event`` among them;
                                                        ``lost_increment_late`` and ``template_late_finishing``
                                                        not caught, as before
``make bench-simulators THREADS=1 SIM_JOBS=4``          111 runs print the same lines in both simulators, all
                                                        pass (2 minutes)
four-state simulator, fault, ``config`` seed 8          ``BENCH FAIL [925388.0 ns] lost owed at the event:
                                                        expected event 0x03 with 16 symbols and 1 lost, seen 0x03
                                                        with 16 symbols and 0 lost``
``signoff run ... --only lock,design,bench -j 4``       design 14 of 14 items and bench 14 of 14 items (22 s),
                                                        ``rtl_simulation_s`` 19.1 s against 40 s, lock not
                                                        applicable with no lock in the clone
======================================================  ==========================================================

The ``config`` run took 1.06 s before and 1.79 s after the change, the
median of three runs of each in Verilator one after the other on a loaded
machine. Sign-off's figure moves with the load: a second bench check of
this branch gave 18.1 s, and one of commit 0e6227f, run between the two,
22.1 s.

The two waiting cases hold different faults. On ``config`` seed 8 the
fault ``lost_owed_any_wait`` (mutant 103) passes ``lost owed at the
event``, and on ``timing`` seed 6 the fault ``lost_owed_at_event`` passes
``lost after waiting``. The new case loses one packet only, so
``lost_increment_late`` passes it as well and stays a listed miss.

Not checked:

- That the packet waited while event 0x03 was raised is not seen at the
  pins. It follows from the fault's outcome over the probe's span.
- A frame that ends on its last symbol, and events 0x04 and 0x05, do not
  reach this part of the count in the bench. Event 0x01 was not seen to be
  raised while a packet waits, and the others were not tried.
- The offsets were probed at the core, sample and host periods of the
  ``config`` run only, and at 16 taps. At 8 and 32 taps only seed 8 was
  run.

After both waiting cases were on the main line, sign-off's checks ran on
it on 2026-12-25, the gate simulation with the netlists of run signoff_08
(release 2.1):

* ``--only design,bench,mutants -j 4`` on commit ba670ae: mutants 27 of 30
  and 16 of 20 in control logic, mutant 103 caught by ``timing`` seed 6
  (``runs/mutants.rst``);
* ``--only design,bench,gatesim,coverage -j 8`` on commit 074edfd: every
  run passes on the synthesized and the final netlist from each of the four
  starts (gatesim 18 of 18 items), and coverage is 98.65 % of lines and
  97.08 % of branches (98.5 % and 96.7 % in signoff_08).
