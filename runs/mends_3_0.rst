mends_3_0: six receiver defects of release 2.1 mended before release 3.0's layout
=================================================================================

Six defects were found by driving the die's ports against the Interface
document and the specification, at 133 and 160 MHz. Each was given a bench
case that fails on the RTL of commit 14525f1 (release 2.1's RTL with
``REV`` at 0x0000_3000), the RTL was mended at its cause, and the
specification, the Interface document and the reference model were changed
where the rule changed. The bench files left the lock for this, with the
locked pending list of one row ``*`` kept.

Defects, cases and mends
------------------------

.. list-table::
   :header-rows: 1

   * - #
     - Defect
     - Case and its failure on 14525f1 (both grades)
     - Mend
   * - 1
     - ``irq`` fell while the last packet's check byte was offered and not taken
     - ``edges``: a monitor on every run and a held last byte for every packet kind. ``irq low at a clk_host edge while host_tx_valid offers byte 0x71, the last byte of a type 0x13 packet``
     - ``host_tx`` counts a byte offered and not yet taken as busy, so ``irq`` stays 1 until the check byte of the last complete packet has moved.
   * - 2
     - The template's rounding toward minus infinity biased D and E and flipped decisions of clean frames
     - ``data`` (new run): ten clean frames at the reset values and four with ``tmpl_pre`` 15 and ``tmpl_groups`` 16, checked against what was sent. ``clean frame 10, template of 16 groups from 15 bins ahead: 4 of 128 decided symbols differ from the sent ones``
     - The template and the delimiter's reference round toward zero (``template_unit``, ``leading_edge``), taken from the magnitudes that both units already form.
   * - 3
     - A frame's event reached the host before its report
     - ``edges``: a ranging-only frame; ``timing``: a gap one core cycle after the match. ``ranging-only frame: the frame's event came out ahead of its report (event 0x01, report 0x00)``
     - The output buffer takes a frame's event but does not write it until reception control has requested the frame's report (``report_due``), so the report goes first by priority. This covers every event raised after the match.
   * - 4
     - The loop's offset held at +255 and -256
     - ``data``: two frames of 680 data symbols drifting +0.4 and -0.4 samples a symbol; ``make bench-long``: 27,000 symbols at 20 ppm. ``STATUS reads 0x00ff0102 (loop offset 255), expected 0x01110102 (offset 273)``
     - ``dll_offset`` is 11-bit two's complement, -1024 to 1023, and every register of the despreader's window arithmetic carries it. ``STATUS`` bits 26:16 read it.
   * - 5
     - A report, event or time-sync packet was dropped although the buffer had room
     - ``timing``: a gap one core cycle after a frame's end, and six ``time_sync`` edges at the least spacing across a ranging-only frame's report and event; ``config``: edges 0.8 us apart and six at the least spacing while a segment streams, and a stop behind a written time-sync packet. ``time-sync packets for 2 edges: expected 2, seen 1``, ``gap after the frame: no event 0x03``
     - A CIR segment is given its 125 words when its header is written, packets that become ready while it streams are written behind it, and the dump holds back its reads while they are written. Time-sync packets go next after data. An event that finds the event place taken waits in reception control, and a time-sync request in its request register. A stop abandons an open segment, or completes it with words of 0 when packets were written behind it.
   * - 6
     - At the permitted 1 kHz carrier offset a late delimiter or data phase failed
     - ``impairments``: ``ACC`` 256, delimiter at the bound plus three symbols with ``data_offset`` 65535, and a delimiter about 150 symbols after the detecting half. ``100 of 100 decided symbols differ from the sent ones``; the second frame gave no report at 160 MHz and a false match at 133
     - The delimiter search keeps a reference that follows the judged symbols, and the data phase's phase reference starts at the rotation from the template to the delimiter.

The failing lines were taken with the simulator's error limit raised, so
that every check of a run is reported. Sign-off stops each run at its first
failure.

Changes along the way
---------------------

The first form of the output buffer's mend kept two time-sync stores
behind the old priority (data, report, event, time sync). The timing run's
case of six ``time_sync`` edges at the least spacing across a ranging-only
frame's report and event then lost one packet in three frames of four at
7.518 ns (``time-sync packets for 6 edges: expected 6, seen 5``), because a
time-sync packet could wait about 21 core cycles behind a report, two
events and a segment's drain. Time-sync packets now go next after data,
which leaves at most one other packet and one data packet ahead of the
first. A third 40-bit store then held every edge but put the cells at the
start of placement at 731,464 um2, 165 um2 above the floorplan check's band,
so the third place is now the request register in reception control,
which holds a request until the buffer takes it (727,222 um2). A request
that the next mark replaces is counted in ``ERRORS.dropped``. At 133 MHz
the derivation left no cycle to spare when the shortest spacing met a
segment's drain and a data packet at once, which the next section takes up.
No bench case makes packets hold the writer that long. The
``resets`` run reaches the request register another way, with a host reset
held through three and then four ``time_sync`` edges at the least spacing,
which keeps the writer closed (the Interface document, Resets, gives what
a held host reset keeps); the faults ``time_sync_third_place`` and
``time_sync_replaced_uncounted`` show the case failing when a full store
drops the request or a replaced request goes uncounted.

The datapath's first forms cost 15,821 um2. Forming the rounding from the
magnitudes that both units already compute, reusing the delimiter search's
two products for the data phase's starting reference, one adder for both
rails of the reference, and the loop's step formed in its update cycle
brought them to 3,677 um2.

The output buffer no longer makes a data packet wait behind a streaming
segment, so release 2.1's cases ``lost after waiting`` and ``lost owed at
the event`` stopped catching their faults (``lost_owed_any_wait``,
``lost_owed_at_event``). The cases ``lost while waiting`` (``timing``) and
``lost while waiting at the event`` (``config``) fill the buffer with
replies and search, frame by frame, for the ``time_sync`` edge and the gap
that make the frame's first data packet wait for the writer and then find
no room; every frame checks the event's ``lost`` exactly. The search finds
its cycle on the design files' seeds at both clocks; on other seeds or
after a change of latency it may not, and the fault files name the offsets
that it found.

After the first layout
----------------------

Two further RTL changes followed the layout of run signoff_09, and the die
was laid out again with them (run signoff_10).

The time-sync case left open above was checked from reset with a bounded
model check of the output buffer and the CIR dump (``time_sync_room`` in
``make formal``), with marks at the fastest spacing that the ``time_sync``
rule allows at the core: rising edges four sample words apart, each mark
one word late at the synchronizer, and one word a cycle at most when gap
words are queued (``burst``) or four valid words in five cycles (``valid``).
With the request reaching the buffer a cycle after its mark, both lost a
request with room left, at depths 18 and 20. Taking the mark in its own
cycle was not enough: ``burst`` still lost the third request behind a
segment's drain and a data packet (marks in cycles 7, 11, 15 and 18), and
``valid`` lost it when the dump was aborted at the end of its drain, which
takes the writer through an idle cycle. A time-sync packet that fits now
goes ahead of a data packet, and one without room lets the data packet be
written or dropped as before. Putting time sync first in every case was
tried and failed the ``config`` run's stalled frame (``event 0x01 counts 1
lost, 0 of 4 data packets arrived``), because a time-sync packet that waits
for room then held the data packets back and they were never counted. With
both changes both profiles pass.

The proof harness of mutant 110 had found that a dump abort in the cycle in
which the idle buffer takes the segment request left the buffer streaming
for words that never came. The dump's abort now covers its whole request
state, and the buffer does not take a segment request in the abort's cycle
(``segment_abort`` in ``make formal``, whose spoiled task restores the old
logic).

The bench run ``abort_scan`` drives that stop from the pins. With
``CTRL.dump_every_half`` set and ``ACC`` at 16, a dump starts after the
first half of every reception, and no frame is sent. The buffer takes the
request of segment 2 in the cycle after the last word of segment 1, and the
first bytes of segment 0 reach the host port as segment 1 starts. Each
attempt is a new reception whose ``CTRL`` write clearing ``rx_enable``
is sent a whole number of ``clk_host`` periods after those bytes. Whether
segment 1 came out tells on which side of its end the stop landed, and the
next attempt moves toward that end by a step of 32 periods that halves at
each turn. The clocks meet in a new phase at every enable, so the attempts
at the two periods around the end land on different core cycles. After
every stop the host port must send the first segments of the dump alone and
in order, and then answer a read of ``ID`` within 5 us. The run makes 64
attempts, about 2.5 ms of simulated time, so it is kept out of the design
files (``make bench-abort``). ``make bench-abort-bad`` applies the spoiled
task's sed script to a copy of the RTL and expects the run to fail. The
figures below are from both targets at both grades on commit f959fe2, whose
RTL is that of 9adb2d9.

=====================  ==========================================  ==========================================
RTL, seed 12           7.518 ns                                    6.25 ns
=====================  ==========================================  ==========================================
9adb2d9                pass, 64 attempts, 2,593 us simulated,      pass, 64 attempts, 2,331 us simulated,
                       2.9 s                                       3.4 s
before the mend        fails at attempt 14 (stop 166 periods       fails at attempt 10 (42 periods after
                       after segment 0's first byte)               segment 0's first byte)
=====================  ==========================================  ==========================================

On the logic before the mend the failing attempt prints ``abort scan,
attempt 14: no reply to the read of ID within 5 us, 2 segments before it``.
Over seeds 12 to 36 every run fails on the old logic, first at attempts 10
to 36 at 7.518 ns and 10 to 18 at 6.25 ns, and on 9adb2d9 every one of them
passes at both clocks. Times are Verilator's on the shared machine, with
the build of about 16 s not counted. The four-state simulator prints the
same lines as Verilator for seed 12 at both clocks. Sign-off's design and bench checks pass at
both levels with this bench (ten runs each, unchanged). The run was not
added to ``make bench-simulators``, ``make bench-faults`` or CI.

Results on the final RTL and bench
----------------------------------

The RTL of commit 9adb2d9, laid out in run signoff_10 (``runs/signoff_10.rst``).

=========================================  ===========================================================
Check                                      Result
=========================================  ===========================================================
sign-off lock, design, bench               pass at both levels (10 runs each)
sign-off mutants, both levels              28 of 30 and 16 of 20; survivors 10, 24, 91, 97, 98 and
                                           104, each answered in ``runs/mutants.rst``
``make bench-faults``                      20 of 22 caught, the two faults of the third time-sync
                                           place among them; ``lost_increment_late`` and
                                           ``template_late_finishing`` stay listed misses
``make bench-simulators``                  117 of 120 runs print the same lines; ``impairments``
                                           seeds 1, 4 and 6 fail in both simulators (below)
``make formal``, ``make xcheck``           pass (in signoff_10), with ``segment_abort`` and
                                           ``time_sync_room`` and their spoiled tasks
``make sim-taps``                          15 of 15 runs at 8, 16 and 32 taps (in signoff_10)
``make bench-long``                        20 ppm over 27,000 data symbols at 7.518 and 6.25 ns: every
                                           decision equal to the model, offset up to 276
``make at-speed-replay``                   the pattern recorded again at 6.25 ns and replayed on the
                                           RTL: 77,481 of 77,481 host bytes equal
cells at the start of placement            727,152 um2, 52.35 % (release 2.1: 718,575 um2)
=========================================  ===========================================================

With the template rounded toward zero the 20 ppm frame of the
``impairments`` run loses 7, 5 and 5 of 400 symbols against what was sent
on seeds 1, 4 and 6, above its allowance of 4 (29 of 3,600 over seeds 1 to
9, against 19 before the mend, and 30 with the rounding mend alone). The
die equals the model on every seed. The allowance was not raised, so these
runs stay failing in ``make bench-simulators``. The data phase's starting
reference is far smaller than the former 16384, so the first decided
symbols weigh more in it; the rounding mend alone gave the same losses, so
the start was not scaled.

Not run on this RTL: the at-speed replay on a netlist and its toggle share.

The ``defaults`` run over seeds 1 to 96 (Verilator, the bench binary of
``make bench-simulators`` on this RTL and bench, run on signoff_09's RTL
and again on 9adb2d9's with the same outcome) passes 95 at 7.518 ns and
94 at 6.25 ns. Seed 44 at 7.518 ns and seeds 79 and 90 at 6.25 ns give no
report for the frame whose first path is 0.07 of the strongest (-23 dB),
a delimiter time-out that the RTL of 14525f1 shows as well. Before the
rounding mend 15 and 14 of 96 failed, mostly with one data symbol lost.
