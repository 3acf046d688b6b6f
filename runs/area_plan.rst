area plan: cell area for the ADC corner of release 2.0
======================================================

Release 1.2 leaves the next revision's ADC a corner of 111.4 um by
109.6 um. The die is pad-limited, so the corner is what the L does not need
at 52 % utilization at the start of placement:

    corner area = core area - (cell area + macro area) / 0.52

with flops counted at their scan twins (``sg13g2_sdfrbpq_1``, 63.504 um2).
The eleven macros are 702,186 um2. Release 2.0 must give a corner of at
least 540 um each way in whole sites and rows, without giving up any
function of release 1.2 (specification, Interface document, the bit-exact
model and the locked testbench, whose ``edges`` run bounds a leading-edge
pass to 16 symbols).

Target
------

=====================================  ==============  ==============  =====================
Core                                   Core area       Cells allowed   Saving needed
=====================================  ==============  ==============  =====================
release 1.2, 1749.6 x 1746.4 um        3,055,501 um2   734,900 um2     144,300 um2 (16.4 %)
release 2.0, 1789.4 x 1787.9 um        3,199,424 um2   809,700 um2     69,500 um2 (7.9 %)
=====================================  ==============  ==============  =====================

The corner is 540.00 um by 540.54 um in whole sites and rows (291,892 um2).
The second row's core comes from the floorplan (below). Cell areas are from
``make size-units`` at commit 9e521cf (879,226 um2, 41,945 instances,
9,022 flops, of which the size record's 880,182 um2 differs by one
synthesis).

Where the area is
-----------------

Flops are 573,000 um2 of the 879,000, and 2,904 of the 9,022 flops are the
delay line, whose width the requirements fix. Logic is 306,000 um2.

========================  =====  =========  =========  =========================================================
Unit                      Flops  Flops um2  Logic um2  Function
========================  =====  =========  =========  =========================================================
``delay_line``            2,904  184,416    347        121 stages of four samples, gated by stage groups
``template_unit``         1,360  86,365     75,419     template build, weighting of both windows, decision, phase reference
``despreader``            843    53,536     50,976     window schedule on a 40-bit index, scrambler, 16 taps, tracking pair
``matched_filter``        524    33,276     55,700     eight trees of 31 ternary taps in three stages
``leading_edge``          455    28,902     38,732     magnitudes, peak, noise, detection, first path, reference scale
``rx_control``            507    32,197     13,731     sequence, 40-bit symbol start and timestamps, events
``out_buffer``            490    31,117     12,770     packet writer and its stores, 512-word buffer, host read
``sample_fifo``           315    20,004     8,729      eight words in flops across the sample clock
``accumulator``           313    19,877     7,994      bin count, read-add-write, port A arbitration
``gearbox``               303    19,242     8,056      five to four samples, 40-bit word and group index
``config_regs``           249    15,820     5,470      registers, clamping, counters, read multiplexer
other units               763    48,393     27,148     loop, dump, parser, host ports, delimiter, capture, bridges
========================  =====  =========  =========  =========================================================

Further figures from the same netlist:

- 3,667 flops hold their value under an enable, on 200 distinct enables,
  and 3,341 of them lie in 137 groups of four bits or more. Their hold
  logic is 35,486 um2 (9.7 um2 a bit) of cells that read the flop's own
  output and serve nothing else. Synthesis inferred no clock gate in this
  flow, so a gate has to be written in the RTL, behind ``clock_gate``.
  The net saving a bit was 10.1, 14.9, 16.9 and 18.0 um2 for groups of 4,
  8, 16 and 32 bits in a synthesized test, and 14.4 um2 for
  ``config_regs`` with 14 gates (20,147 um2 to 16,566).
- With registers allowed to merge, synthesis gives 1,306 fewer instances
  (3.1 %, 24,165 um2): 113 flops in the despreader (the sign extension of
  ``base_adjust``, scrambler copies, tracking bytes equal to ``zs`` at 16
  taps), 75 in the output buffer (constant fields of report, time and
  event stores), 21 in ``rx_control`` and fewer elsewhere. They are kept
  apart because synthesis runs with its register policy at ``keep``:
  sign-off's ``rtl`` check pairs registers by name and can't follow a merged
  one. The saving has to come from the RTL, by not writing the copies.
- Registers that carry no state and only retime, with their routed slack
  from run signoff_03: the matched filter's third stage (321 bits), a second
  copy of the template SRAM's port register (129), the accumulator's write
  register before port B (128), the template unit's weight stage (99) and
  40-bit index copies in ``rx_control`` and the gearbox.
- Widths beyond need: the despreader's start index and distance (40 bits
  where 21 are enough, because the difference is clamped to 20 bits),
  ``d0_index`` (40 where 21), template products and lane sums (one bit
  each), ``host_tx.words_left`` (16 where 7).
- The 40-bit sample index is counted in three units, 64,000 um2 together.
  Its width is the Interface document's timestamp, so it stays.

Candidates
----------

Each saving below was measured by synthesizing the whole design with the
change (``make size-units``), or is marked as an estimate. Each candidate is
screened on the testbench's ``edges``, ``frames``, ``timing`` and test-mode
runs before it counts, with the whole bench run on every step.

====  ==========================================================  ==========  ======================================================  ======
Id    Candidate                                                   Saving um2  Evidence                                                Risk
====  ==========================================================  ==========  ======================================================  ======
C1    Ring 5 um from the pads in place of 25 um                   74,800 (a)  trial floorplan, 54.39 % at 540 um on release 1.2       low
C2    ``leading_edge``: one shift-and-add product, magnitudes     26,300      four changes, each synthesized; pass 7.2 of 16 symbols  medium
      from the port register, one group counter
C3    ``matched_filter``: three partial sums a tree in stage one   18,000      variants synthesized on eight seeds                     medium
C4    ``template_unit``: port register copy, weight stage,        15,000 (e)  register removals synthesized (9,294 and 5,411)         medium
      shared arithmetic of the decision and reference
C5    Clock gates on enable groups of 8 bits and more             22,600 (e)  calibrated on ``config_regs`` and a test; up to 39,800  medium
C6    Copies and constants not written: despreader at 16 taps,    13,800 (e)  merged synthesis, flop area only                        low
      output buffer stores, ``rx_control`` event bits
C7    Retiming registers: accumulator write, ``rx_control``       12,200      synthesized (7,639, 2,394, 2,154)                       medium
C8    Widths: start index, ``d0_index``, products, counters       8,900 (e)   widths derived from the clamps and the Interface        low
C9    ``despreader`` at 8 taps                                    none        larger at 8 than at 16 today, A1 below                  high
====  ==========================================================  ==========  ======================================================  ======

(a) C1 saves no cell: it adds 143,900 um2 of core, which at 52 % takes
74,800 um2 off the saving needed. (e) estimate.

C9 counts only once the window schedule is mended and the loop proof shows
both the six-cycle loop and the six-cycle spacing at 8 taps (design review,
A1); until then ``DESPREAD_TAPS`` stays 16 and C9 leaves the sum.

Against release 1.2's core the cell candidates C2 to C8 sum to about
117,000 um2, of which 56,000 um2 were measured: short of the 144,300 um2,
and short by more without C5. With the ring moved (C1) the saving needed
is 69,500 um2, which C2 and C3 alone nearly reach and which C2 to C4 pass.

Steps
-----

Each RTL step is a commit of its own with the locked testbench passing,
``make formal-loop`` passing, the unit table regenerated, and placement and
clock-tree timing on the trial floorplan (``make trial``, corner held at
540 um, slow corner with scan, clock gates, OCV and uncertainty).

====  ===========  ==========  ===========  =============  ==============  ===============
Step  Candidate    Estimate    Measured     Cells um2      Utilization     Tree setup, ns
====  ===========  ==========  ===========  =============  ==============  ===============
0     C1 (flow)                             879,226        54.39 %         +1.045
1     C2           26,300      31,052       848,174        53.32 %         +0.789
2     C4           15,000      65,375       782,799        51.07 %         +0.948
3     C3           18,000      16,961       765,838        50.49 %         +0.984
4     C5, C8       in C5       20,247       745,591        49.79 %         +0.863
5     C5 to C7     in C5, C7   28,052       717,539        48.83 %         +0.719
6     (fix)        none        497          717,042        not run         not run
====  ===========  ==========  ===========  =============  ==============  ===============

Step 6 makes the template unit's reference bit select read sign bits past
bit 19 in place of an unknown, which the project's equivalence job needed;
its area change is within one synthesis's spread.

The RTL of release 2.0 was frozen after step 6. The cells fell by 162,184
um2 (18.4 %), more than the 144,300 um2 that a 540 um corner needs even on
release 1.2's core. With the core of release 2.0 the rule gives a corner of
684.96 um by 684.18 um, which route_08 took to GDS (``runs/route_08.rst``).
The measured savings exceeded the estimates where a unit's arithmetic could
be spread over more cycles (C2, C4) and fell short of none by more than
their spread.

C9 did not enter the release. An 8-tap despreader with fixed-stage reads in
three passes a window was built outside the main line: 5,418 instances and
90,566 um2 against 6,169 and 104,040 um2 at 16 taps, 41,101 instances in the
core against 41,990. The locked testbench, the data runs at 8, 16 and 32 taps
and the four-state reset check passed on it, and the loop proof with a new
assertion of the six-cycle window spacing passed at 8 and 16 taps. The
spacing assertion was not seen to fail on a spoiled copy, because its
counterexample needs about 130 cycles and the bounded searches on such a
copy ran out of time, so the proof is not yet a check. ``DESPREAD_TAPS``
stays 16 in release 2.0, and the 13,474 um2 of C9 are not in the sum.
