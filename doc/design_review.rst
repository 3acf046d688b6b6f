Design review
=============

The plan was read against the requirements by readers who had no part in
writing it. Each finding below is a concrete case that the plan as first
written would have failed. Severity is high where a requirement could not
have been met, medium where a redesign or a failed sign-off item would have
followed, and low where a late fix would have been cheap. The last column
names the bench run, script or sign-off check that covers the case. Bench
runs are named by their ``+test`` argument.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 6 34 30 26

   * - Id
     - Sev.
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - high
     - A preamble that starts 1.5 us into the reception still gives a good CIR, but bins give time only modulo one symbol, so the data windows land a whole symbol off.
     - The delimiter is followed symbol by symbol at the first-path bin, and the data phase is timed from its match.
     - ``frames``: preamble starts of -300, -1, 0, +247, +249 and +600 samples, bits and ts checked
   * - R2
     - high
     - A 1 ppm carrier offset at 6.5 GHz rotates 0.041 rad a symbol and wipes out most of the coherent gain over 256 symbols.
     - None in the datapath, since accumulation is coherent on the filter outputs and the front end is off chip. The residual offset is limited to 1 kHz as a front-end requirement in the Integration notes.
     - ``impairments``: 1 kHz offset, peak within 1 dB of the clean case
   * - R3
     - medium
     - A loop update issued from one window reaches the tap select in the middle of a window, and early and late values from the empty window are noise.
     - Early and late energy are summed over both windows, and the offset changes only between symbols.
     - formal proof of the loop latency and the in-window alignment (``make formal``)
   * - R4
     - medium
     - The despreader's rate against its tap count and span was not derived; a 496-bin span would need 32 taps.
     - The span is at most 64 bins; a symbol's two windows need 2 L 16 / (4 T) cycles, 64 at T = 8, within 120 valid cycles.
     - ``make sim-taps``: the bench's data runs at ``DESPREAD_TAPS`` 8, 16 and 32
   * - R5
     - medium
     - A 20 ppm chip-rate offset drifts about 100 samples over a 10 ms frame, more than a fixed tap select can follow.
     - Rotation of 0 to 3 samples at the tap select, and whole groups of four move the window schedule.
     - ``impairments``: 20 ppm over the longest frame that the run allows
   * - R6
     - medium
     - ``time_sync`` synchronized on the core clock picks up the FIFO's variable latency.
     - ``time_sync`` is synchronized on the sample clock and travels as a mark in the FIFO word; the index counts sample periods.
     - ``timing``: edges at random clock phases
   * - R7
     - medium
     - Static chip signs despread at the wrong position in seven of eight symbols.
     - A 15-bit scrambler gives chip signs and hop position per symbol.
     - ``frames``: bursts at every hop position
   * - R8
     - medium
     - A core reset reaches the host halves two to three host cycles late, so bytes are still accepted; a Gray pointer can be caught mid-change; with the sample clock stopped the FIFO's write half is never reset.
     - Reset bridges carry each reset to the far half as a request that is set asynchronously, seen through a synchronizer and cleared by the far half; port flops are also cleared asynchronously.
     - ``resets``: each reset alone, in every cycle of a transfer, with the far clock stopped; assertion at every host edge
   * - R9
     - medium
     - A host reset during a packet leaves the parser mid-packet; a host reset mid-dump leaves a headless packet; a short sample reset shifts later symbols.
     - Reset outcome table in the Interface document; marker framing in both directions; reception aborted with an event.
     - ``resets``: mid-packet, mid-dump and mid-accumulation resets, each followed by a correct exchange
   * - R10
     - medium
     - A size limit of twice the estimate lets a netlist far larger than planned pass.
     - None in the limits, because synthesis settings alone move the count by half. The project's size report holds the count to the 32,000 estimate through ``DESPREAD_TAPS``.
     - synthesis cell count in the runs table
   * - R11
     - low
     - A 0.63 mm notch leaves an L on which placement starts at 54%.
     - Notch area = core area - (cells + macros) / 0.52, fixed at RTL freeze.
     - floorplan check on the placed database
   * - R12
     - low
     - Every output pad's Liberty capacitance limit is below the 10 pF board load.
     - 16 mA pads; their pad pins are listed as macro pins with the board load as the reason.
     - sign-off electrical check
   * - R13
     - low
     - A chain hops from a core-tree flop to a sample-tree flop clocked 1 ns later and misses hold in shift.
     - Chains ordered by domain, with a lockup latch at each change.
     - sign-off hold in ``shift``; the scan shift simulation
   * - R14
     - low
     - Power taken over the whole workload run is about 0.9 of the peak.
     - The bench prints the peak phase's start and end, and sign-off's power window uses them.
     - sign-off power and IR drop
   * - R15
     - low
     - A rate figure can only just reach 499.2, and a design with less capacity would still pass.
     - Rate counted over whole sample-clock periods; a separate run near 532 MS/s checks that no sample is lost.
     - ``workload`` and ``capacity``
   * - R16
     - low
     - A 4-word FIFO looks 5 to 7 words full in steady state.
     - Eight words and a sticky lost-word flag.
     - ``workload`` and ``capacity`` hold the flag clear
   * - R17
     - low
     - A noise window at fixed bins covers the channel when the peak lands beside it.
     - Noise window placed relative to the peak, modulo 496; the search back wraps.
     - ``frames``: peak near bin 0 and near bin 495
   * - R18
     - low
     - Accumulation that starts with the sample stream writes partial sums in the first symbol.
     - Accumulation starts after 121 valid groups.
     - ``frames``: reception started with the sample stream
   * - R19
     - low
     - Offset-binary samples overflow 8 bits with a dense code.
     - Samples are two's complement, -4 to 3.
     - ``frames``: extreme samples with all 31 chips non-zero
   * - R20
     - low
     - The leading-edge and template passes fit a short delimiter only if they win port A from a dump.
     - Leading edge and template build take priority over a dump.
     - ``frames``: shortest delimiter gap with a dump pending

Second review
-------------

A second reading of the plan found six more cases. Each holds for the plan
as first written; the fixes are in the Specification and the Interface
document.

.. list-table::
   :header-rows: 1
   :widths: 4 6 34 30 26

   * - Id
     - Sev.
     - Failing case
     - Fix or reason for none
     - Covered by
   * - S1
     - high
     - A frame that starts four symbols before a window ends is detected late, after part of its delimiter has passed. The delimiter search never matches, accumulation never restarts, and the receiver stays deaf until reset.
     - The search ends after ``sfd_timeout`` symbols with event 0x02 and listening restarts.
     - ``frames``: late detection, time-out, next frame received
   * - S2
     - high
     - At 1 kHz the template's phase is 49 degrees off when data starts and passes 90 degrees about 112 data symbols in, after which every polarity bit is inverted.
     - A phase reference follows the decided symbols and the polarity decision is taken against it.
     - ``impairments``: a frame of several hundred data symbols at 1 kHz
   * - S3
     - medium
     - A foreign reset clears the far FIFO half asynchronously while that domain's clock gates, counters and parser keep running, so a flop can take a mixture of old and new values.
     - Far halves are cleared synchronously after a synchronized request; only the port flops are cleared asynchronously.
     - ``resets``; sign-off crossing check
   * - S4
     - medium
     - With the first path near the start of the span, the loop's six-cycle update lands inside the window that is still being despread.
     - A tracking correlator forms the early and late values after the window's last span bin, from samples still in the delay line.
     - formal proof (``make formal``)
   * - S5
     - medium
     - After a core reset alone, the host and the die disagree on where packets start in both directions, and a payload byte can be taken as a header.
     - Marker byte 0x7E at every packet start, escaping inside packets, a check byte, resynchronization on markers.
     - ``resets`` and ``config``
   * - S6
     - medium
     - FIFO words carry no valid bit, so gaps in ``sample_valid`` shift timestamps by the gap and can drop the time-sync mark.
     - A word enters the FIFO in every sample clock with its valid bit; the index counts every sample period; a gap during a reception ends it with event 0x03.
     - ``timing``: gaps, time sync in a gap

After the freeze
----------------

Cases found after the RTL was frozen are answered in the documents or the
layout. The one later change to the RTL (F4) moves supply pad cells in the
chip top and changes no logic.

.. list-table::
   :header-rows: 1
   :widths: 4 6 34 30 26

   * - Id
     - Sev.
     - Failing case
     - Fix or reason for none
     - Covered by
   * - F1
     - medium
     - A host that writes only the code receives with ``fp_ratio`` at three times the noise and ``dll_thresh`` at 64. A noise bin is then taken as the first path in 14 of 200 frames at the testbench's noise, and the loop steps away from the true position about six times a frame without any drift.
     - None in the RTL, because a change after the freeze would redraw the sign-off mutants and redo the layout. The Interface document (Registers, Recommended settings) and the Integration notes give 48 and 512 with their measured effect, and the testbench runs every frame at them.
     - ``make measure-defaults``: 200 frames a setting on the model, at three ratios and three thresholds
   * - F2
     - low
     - Global routing of route_06 ended with 2 overflowed gcell edges at the first route and 5 after repair, each under a TopMetal1 mesh strap whose via stack to the Metal1 rails was as wide as the strap and took most vertical tracks of the gcell.
     - The rail via stacks are held to four columns of cuts. Global routing then ends with no overflowed edge, and the drop rose from 0.81 % to 0.90 % against 1.6 %.
     - route_07 and signoff_01: the global route stage's overflow counts, sign-off ir
   * - F3
     - medium
     - The pad cells carry no passivation opening, so the die could not be bonded. The kit's 80 um bond pad cell placed on every pad would touch its neighbour where pads abut at an 80 um pitch.
     - A 70 um bond pad made from the kit's bond pad cell, 10 um off each pad cell's outer edge and joined to its TopMetal2 strip, on all 88 pads. Centres are in the pad list.
     - bond pad check of ``make gds`` (fails on four spoiled copies); sign-off drc and lvs of signoff_01
   * - F4
     - medium
     - The south side's nine host outputs, 16 mA cells into 10 pF that switch on one ``clk_host`` edge, had an IOVss pad beside them but no IOVdd, so about 58 mA (slow corner) to 150 mA (fast corner) of edge current came through the pad ring from the IOVdd pads of the east and west sides.
     - The south side's second core Vss pad becomes an IOVdd pad among the outputs, and the north side's second IOVdd, which serves only inputs, a core Vss pad. Every side with output drivers has an IOVdd and an IOVss. The Integration notes give each side's drivers, their I/O supply pads and the switching current.
     - floorplan check (supply pads by side, fails on a spoiled copy); ``make ir-report``; sign-off drc, lvs and ir of signoff_02
   * - F5
     - medium
     - Sign-off timed the cells with the layout flow platform's Liberty (revision 0.1.3), while synthesis, the layout and the hand-off read the kit's (0.1.4), whose input capacitance ranges make setup slower: the release 1.0 layout read +1.067 ns of setup in sign-off and +0.825 ns in the hand-off. Its LVS read the platform's cell CDL in the same way.
     - Sign-off's corners read the kit's cell Liberty and its LVS the kit's cell CDL; the layout and the hand-off extract with the kit's rules, and the hand-off scales them for its corners as sign-off does. The Hand-off notes list every view with its source and revision.
     - sign-off slack and lvs of signoff_02; the views table in the Hand-off notes
   * - F6
     - low
     - The Activ fill keep-out beside the bond pads also took the kit filler's poly fill, which it places only where its Activ can go: GatPoly fell to 15.52 % of the die against a minimum of 15 %, a margin that a later metal ECO or the chip's own fill could use up.
     - The keep-out is drawn from each passivation opening by Pad.d1R, and poly fill in the filler's pattern is drawn inside it. GatPoly is 18.26 % and Activ 39.03 %. Activ stays below its 44 % before the bond pads, because Pad.d1R is applied to fill Activ as well.
     - ``make density`` and ``make density-windows`` (lowest 800 um windows, fails on three spoiled copies); sign-off drc of signoff_02

Area recovery review
--------------------

The plan of release 2.0, which recovers cell area so that the north-east
corner can hold the next revision's ADC, was read against the requirements,
the specification, the locked testbench and the layout flow of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 6 34 30 26

   * - Id
     - Sev.
     - Failing case
     - Fix or reason for none
     - Covered by
   * - A1
     - high
     - A smaller despreader at 8 taps picks the tap count nearest the size, but at 8 taps the gap from a loop update to the next window's first step falls to one cycle, so an update changes the alignment inside a window (R3). The loop proof covered only the latency at 16 taps, and the testbench still passes at 8.
     - The 8-tap saving counts only once the window schedule is mended and the proof shows both the six-cycle loop and the six-cycle spacing at the tap count chosen; otherwise the parameter stays at 16.
     - ``DESPREAD_TAPS`` stays 16 in release 2.0, where the spacing is at least 8 cycles in simulation and the loop proof covers the latency; the proof with the spacing ran only on the 8-tap design, which did not enter the release because its spoiled copy was not seen to fail (area plan, C9)
   * - A2
     - high
     - RTL steps judged by placed timing before the flow was corrected: placement extracted vias at a tenth of the kit's resistance, the corner was sized again from each step's netlist, the sample capture around a larger corner could not be judged without clock trees, and a simulator-dependent cycle left for later could reopen a frozen RTL.
     - Every stage estimates and extracts with the kit's via resistance; the simulator difference is traced (run record simulators, in the testbench); a trial floorplan holds the corner at 540 um and is built through the clock trees with the port budgets reported.
     - ``make trial``: placement, clock-tree and port-budget timing of each RTL step on the held floorplan
   * - A3
     - medium
     - Function bounded by the Interface document alone, which gives no leading-edge timing. The specification allows a pass of up to 22 symbols, but the locked testbench's ``edges`` run has a 40-symbol preamble sized for 16, so a pass of 17 to 22 symbols meets the plan and fails a testbench that can't be changed.
     - Function is bounded by the specification, the bit-exact model and the locked testbench, with the testbench's 16-symbol pass for this release.
     - each candidate screened on ``edges``, ``frames``, ``timing`` and the test-mode runs before its saving counts
   * - A4
     - medium
     - With the testbench locked at release 1.2's, releases 1.0 to 1.2 rebuilt from their commits fail sign-off's ``lock`` item, and revision 1's patch steps fail once the RTL carries the patch.
     - The revision 1 level left the tree in the commit that merged its patch; an old release is judged on every other check and on its figures against its own ``runs/signoff.csv``.
     - CI of that commit; the README's note on rebuilding a release
   * - A5
     - medium
     - Each RTL step was to pass ``make formal``, whose proofs of release 1.1's mutant survivors edit the old units by line and stop when an edit no longer applies, so the first rewrite fails the gate by construction.
     - The loop proof alone (``make formal-loop``) gates each step; the survivors of the new mutant draw get their tests at RTL freeze.
     - ``make formal-loop`` on every step; at the freeze ``make formal`` holds the new draw's survivor proofs, and ``make scan-shift-mutant23`` the scan shift of survivor 23 (mutant record, release 2.0 draw)

Release 2.1 review
------------------

The plan of release 2.1, which completes the testbench, fixes what it finds
in the RTL, adds a revision register and signs the die off, was read against
the requirements, the sign-off command's rules for benches and run records,
and release 2.0's testbench, RTL and run records.

.. list-table::
   :header-rows: 1
   :widths: 4 6 34 30 26

   * - Id
     - Sev.
     - Failing case
     - Fix or reason for none
     - Covered by
   * - B1
     - high
     - The plan bound the leading-edge pass to 16 symbols at the ``capacity`` run's rate too. At 530.8 MS/s accumulation reads port A in about 124 of every 124.3 core cycles and the leading edge is granted only in free cycles, so once the first symbol of the next half has passed, a pass of 142 to 175 reads takes up to about 180 more symbols. That run would fail for good, and with it the bench, gate simulation and the mutant count.
     - The 16-symbol bound stays at the nominal rate. The specification states the pass length at the capacity rate, and the ``capacity`` run checks what it derives there.
     - ``capacity`` run against the Specification, section Leading edge
   * - B2
     - medium
     - Each weakness was to get a run of its own, and the time budget was read as a bound on each run. Sign-off allows twelve runs at most, all under 40 s together; nine runs took about 11 s, and eight more would fail the design check.
     - New cases are folded into existing runs, at most three runs are added, and the measured total is stated.
     - sign-off's design and bench checks; bench record of release 2.1 with the total
   * - B3
     - medium
     - The loop's window spacing was to be asserted by the testbench, which may not reach inside the design, and the spoiled copy's counterexample needs about 130 cycles, beyond the bounded searches (area plan, C9). A gate that can't finish fails every RTL step.
     - The assertion is placed in the RTL of the loop, and the spoiled copy uses a span or window schedule short enough for a shallow counterexample.
     - the RTL assertion over every data run and the extended loop proof, each failing on its spoiled copy
   * - B4
     - medium
     - The release run holds the figures to the checkout's ``runs/signoff.csv`` within 2 %. Run from a commit that still carries release 2.0's figures, a new RTL and a rebalanced test-mode tree can move setup, power or wire length past 2 % and fail the release.
     - A whole run with ``--record`` on the final layout, its figures committed, then the clean-checkout run and the release run of that commit.
     - run records signoff_07 (recorded figures, commit 18f8bca), signoff_08 (clean checkout of commit ccc7427, which holds them) and release_2_1 (the release run on signoff_08's build)
   * - B5
     - medium
     - A case judging the sample path with ``scan_en`` at 1 would also run in gate simulation of the final netlist, whose chains are stitched from the sample pins, so the words go into the chains and the case fails there. The behaviour checked was not in the Interface document either.
     - The case judges only where the chains are not stitched (RTL and synthesized netlist) and resets afterwards, as the test-mode run does for host transmit. The Interface document's Test mode section gives the behaviour.
     - the case catching release 2.0's mutant 23 on the RTL, and gate simulation passing on the final netlist

Release 3.0 review
------------------

The plan of the 160 MHz speed grade was read against the requirements, the
sign-off command's rules for locks, pending lists and levels, release 2.1's
RTL, testbench, floorplan check and run records, and the kit's SRAM and flop
timing. Five faults were reported. Three held and the plan was changed for
each. Two did not hold when the sign-off command (1.6d) was run on a scratch
copy of the project with a locked pending list, and the plan keeps them as
they were. The review also found the
SRAM read path's margin at 160 MHz to be about 0.3 ns, not 0.6 ns, once the
capturing flop's setup of about 0.31 ns at the slow corner is counted; the
Specification gives the corrected figure.

.. list-table::
   :header-rows: 1
   :widths: 4 6 34 30 26

   * - Id
     - Sev.
     - Failing case
     - Fix or reason for none
     - Covered by
   * - G1
     - high, did not hold
     - The grade's limits file is the project's own, and the lock check asks that a configuration include locked limits, so level ``uwbrx_160`` would fail ``lock`` on every run.
     - None. With a configuration that includes only its own limits file, ``lock`` passes and notes that the limits are the configuration's own. The grade's limits stay a later target outside the lock and differ from the specification's only in the core clock's functional period and setup uncertainty.
     - ``lock`` at ``uwbrx_160`` in CI (``make bench-160``), which passes with the note "this configuration includes no locked ``*.limits.toml``, so its limits are its own"; the limits compared with the specification's in run record trial_160
   * - G2
     - medium
     - Every testbench bound was to follow the core period. The first host byte after a core reset is taken on a host edge, so at 6.25 ns release 2.1 takes it 120.0 ns after the release, above the 118.75 ns that scaling gives, and the testbench fails with no RTL change allowed.
     - Each bound that follows the clocks is derived from the logic that sets it. For this one the core part is rounded up to the next host edge and the rest counted in whole host periods. The Interface document states the bound at both grades.
     - ``resets`` run at both periods on several seeds, and its fault files at 6.25 and 7.518 ns (run record bench_3_0)
   * - G3
     - medium
     - The ADC corner is held at its coordinates and release 2.1 starts placement at 52.03 %. The floorplan check allows 52 +/- 0.5 %, about 12,700 um2 of growth. One copy of the code registers per lane adds about 11,900 um2, one per tree about 27,800 um2 (53.05 %, failing), and synthesis at 6.25 ns adds more.
     - Release 3.0 has about 12,700 um2 of cells at the start of placement in all. Timing is closed first by means that add no synthesized cells, and a pipeline stage or register copy is paid for by area recovered elsewhere.
     - the floorplan check on every RTL step; the trial layout's cells at 6.25 ns, 719,952 um2 at 52.08 % with 11,347 um2 left (run record trial_160)
   * - G4
     - medium, did not hold
     - A locked pending row ``*`` has no colon, so it would cover no sign-off item, and a row ``uwbrx_160:slack`` listed while closing would fail ``lock``.
     - None. With the locked row ``*`` a project row ``uwbrx_160:slack`` passes ``lock`` at both levels, and with an empty locked list the same row fails with "1 pending rows are not on the locked list".
     - the scratch copy's ``lock`` runs: a row ``uwbrx_160:slack`` passed at both levels under a locked row ``*`` and failed under an empty locked list; later ``lock`` in CI while the testbench is locked
   * - G5
     - medium
     - Production test is stuck-at scan at 40 ns, which screens no delay defect. A die with a resistive via that adds 0.2 ns to a path signed off at +0.05 ns passes test and fails at 160 MHz, where at 133 MHz it would keep about 1.2 ns.
     - Every die is tested at speed by a functional pattern at 6.25 ns, written from chosen testbench runs with the expected host bytes compared in order on valid, so that the crossings' latency may vary, and reported with the share of the worst setup paths whose launching flop it toggles. What the testbench needs for it lands before the testbench is locked.
     - ``make at-speed-replay`` at 6.25 ns on the RTL and the trial's netlist, and ``make at-speed-replay-bad`` failing on a spoiled expected byte; the toggle share on the trial layout (run record at_speed_3_0); later the replay on the final netlist
