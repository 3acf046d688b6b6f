Eder-UWBRX specification
========================

Eder-UWBRX is an impulse-radio UWB ranging and data receiver die on IHP
SG13G2. An off-chip front end delivers complex baseband at 499.2 MS/s as
3-bit I and Q samples. The die correlates them against the preamble code,
accumulates a channel impulse response (CIR) of 496 bins, finds the first
path, follows the start-of-frame delimiter, and then despreads and decides
the data symbols. Reports, data, CIR dumps and time-sync captures leave
through a byte-wide host port, which also carries the configuration in.
The die is one flat level: the core logic ``uwbrx_core`` inside the chip
top ``uwbrx_chip`` with its 88-pad ring, seal ring and fill.

Pins, registers, packets, resets and the outcome wherever requests meet are
given in the Interface document. This document gives the clocks, the
datapath and its arithmetic, the reception sequence, the memories, test and
the floorplan. A reference model in the testbench implements the datapath
sections exactly, bit for bit.

This document holds for release 1.2, the metal revision 1 of release 1.1,
for every later release, and for the RTL in this tree, which carries release
1.2's reset values.
Release 1.1 differs only in two reset values. ``LE.fp_ratio`` resets to 24
in release 1.1 and to 48 in release 1.2, and ``DLL.dll_thresh`` to 64 and
to 512, the values recommended for release 1.1 (Interface, section
Recommended settings).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Logic
   * - ``clk_core``
     - 133 MHz or 160 MHz
     - 7.518 ns or 6.25 ns
     - everything not listed below
   * - ``clk_sample``
     - 99.84 MHz
     - 10.016 ns
     - capture registers, sample FIFO write half
   * - ``clk_host``
     - 50 MHz
     - 20 ns
     - host receive FIFO write half, output buffer read half, transmitter

The die is specified for two core clocks. Releases up to 2.1 run at
133 MHz. Release 3.0 adds the 160 MHz grade, and because it is signed off at
the slow corner, every die of release 3.0 runs at either clock, so no die is
sorted by speed. The sample and host clocks are the same at both.

The clocks are mutually asynchronous. Every crossing is a Gray-coded FIFO
pointer or a single-bit level through a two-stage synchronizer (module
``sync_2ff``), and data crosses only inside a FIFO whose read is qualified
by a synchronized pointer. In test mode the clock multiplexers
``u_sample_clk_mux`` and ``u_host_clk_mux`` select ``clk_core`` for the
sample and host domains, and the reset synchronizers are bypassed.

Throughput
~~~~~~~~~~

The front end gives 499.2 MS/s, five samples per sample clock. The gearbox
delivers at most four samples per core cycle, and one 496-chip preamble
symbol takes 124 cycles with a valid group. The remaining cycles of a
symbol are the only ones in which the accumulation SRAMs' read port is free
while accumulation runs, except in the first symbol of an accumulation,
which writes without reading and leaves every cycle free.

.. list-table::
   :header-rows: 1

   * - Figure
     - 133 MHz
     - 160 MHz
   * - capacity, four samples a core cycle
     - 532 MS/s
     - 640 MS/s
   * - core cycles a symbol at 499.2 MS/s
     - 132.15
     - 158.97
   * - share of core cycles with a valid group at 499.2 MS/s
     - 94%
     - 78%
   * - port A cycles left a symbol at 499.2 MS/s, after the first symbol of an accumulation
     - 8.15
     - 34.97
   * - sample FIFO overflow, sustained rate above
     - 532 MS/s (``clk_sample`` above 106.4 MHz)
     - 640 MS/s (``clk_sample`` above 128 MHz)
   * - the delay-locked loop's update, six core cycles at most
     - 45.1 ns
     - 37.5 ns

Capacity and the overflow point are the same figure. The sample FIFO
empties at four samples a core cycle, so it never overflows at a steady
rate at or below capacity, and at any steady rate above it the backlog
grows until words are lost with event 0x04. How soon the first word is lost
depends on the phase of the clocks.

Datapath
--------

Notation: x(n) is the complex sample with index n, I and Q each an integer
from -4 to 3. ``>>>`` is an arithmetic shift right (rounding toward minus
infinity) and all sums are exact.

Sample capture and FIFO
~~~~~~~~~~~~~~~~~~~~~~~

``sample_capture`` registers the 30 sample bits and ``sample_valid`` at every
rising edge of ``clk_sample`` in flops beside the pads. ``time_sync`` passes
a two-stage synchronizer and an edge detector on ``clk_sample``, and the
word registered in the cycle in which the synchronized rising edge is seen
carries the time-sync mark, two to three sample clocks after the edge at the
pin.

``sample_fifo`` takes one word in every sample clock, valid or not: the 30
sample bits, the valid bit and the mark. It is eight words deep. A word
that finds the FIFO full is lost, sets the sticky flag shown on
``status[3]`` and toggles a lost-word event bit that the core sees through a
synchronizer.

Gearbox and sample index
~~~~~~~~~~~~~~~~~~~~~~~~

The gearbox reads FIFO words and emits groups of four samples in order, with
a group-valid flag. Every word read advances the 40-bit sample index by
five, so the index counts sample periods whether the word was valid or not.
The index of the first word read after a core reset is 0. A sample reset
leaves the index counting, and the gearbox's groups start at the first word
read after it. A word with the valid bit clear discards the samples held in
the gearbox and is reported to the reception control as a gap. A marked
word's first sample index is the time-sync capture, sent in a time-sync
packet. Each group carries the index of its first sample.

Delay line
~~~~~~~~~~

The delay line is 121 stages of one group (four complex samples, 24 bits),
2,904 flops. It shifts when a group is valid, so stage 0 holds the newest
group and stage s the group s valid cycles older. It is clock-gated in
eleven blocks of eleven stages.

Matched filter
~~~~~~~~~~~~~~

The preamble code is c(m), m = 0 to 30, with c(m) = +1 where ``CODE_POS``
bit m is set, -1 where ``CODE_NEG`` bit m is set, and 0 where both or
neither are set. A preamble symbol is the 31 chips spread by 16: chip m sits
at sample 16m of the symbol and the other 15 samples are zero.

Each shift gives four correlations, one per lane j = 0 to 3. With n0 the
index of sample j of the group in stage 120,

    y_j = sum over m of c(m) x(n0 + 16m)

for I and Q separately. The taps of lane j are sample j of stages 120, 116,
..., 0. Each output is 8-bit two's complement (magnitude at most 124). The
filter is pipelined in three stages after the delay line.

Bins and accumulation
~~~~~~~~~~~~~~~~~~~~~

Bin counting starts with the first filter output after the fill (see
`Reception sequence`_). Let S0 be n0 of lane 0 of that output. The output of
lane j in the k-th output after it (k counted from 0, bin group g = k mod
124, symbol s = k div 124) is bin b = 4g + j of symbol s, and it correlates
from sample S0 + 496 s + b.

The accumulator holds two halves of 496 bins. Each bin is 16-bit I and 16-bit
Q. Accumulating ``acc_symbols`` (N) symbols into a half sets

    A(b) = sum over the N symbols of y(b)

where the first symbol writes without adding. 256 symbols of magnitude 124
sum to 31,744, so no sum overflows. Lane j, rail r (I or Q) lives in SRAM
``u_acc_l<j>_<r>``, address bit 7 the half and bits 6:0 the group.

The accumulation reads a bin on port A, adds one cycle after the read data
is registered, and writes on port B two cycles after the read. A bin is
revisited 124 valid cycles later, so no read meets a pending write.

Leading edge
~~~~~~~~~~~~

On a completed half, with I(b) and Q(b) its bins:

1. Magnitude: mag(b) = abs(I(b)) + abs(Q(b)), 17 bits.
2. Peak: ``peak`` is the largest mag(b); ``peak_bin`` the lowest bin that has
   it. Let pg = ``peak_bin`` div 4.
3. Noise: the window is the 64 bins of the 16 groups starting at group
   (pg + ``noise_gap``) mod 124. ``noise`` = (sum of mag over the window)
   >>> 6.
4. Detection: the half is detected when ``peak`` >= ``PEAK_MIN`` and
   8 ``peak`` > ``noise`` x ``peak_ratio``.
5. First path: thr = (``noise`` x ``fp_ratio``) >>> 3. The search window
   runs in time order from bin 4((pg - ``search_len``) mod 124) up to and
   including ``peak_bin``, wrapping at 496. ``fp_bin`` is the first bin in
   that order with mag(b) > thr, or ``peak_bin`` where none is.

The leading-edge unit reads each group of all eight SRAMs in one port-A read
and needs 124 reads for the peak, 16 for the noise, at most
``search_len`` + 1 for the search, and two more of the first-path group for
the reference's scale and the reference. A pass therefore makes R reads,
140 when the half is not detected and 143 to 175 when it is (151 at most at
the reset value of ``search_len``). The search issues its next read only
when the last one has been judged, at most one every four cycles. The pass
begins in the cycle after the half's last group, when the next accumulation
starts, so it has every cycle of that accumulation's first symbol and then
the free cycles of the later symbols.

.. list-table::
   :header-rows: 1

   * - Pass at 499.2 MS/s, from the half's completion to its end
     - 133 MHz
     - 160 MHz
   * - half not detected, 140 reads
     - about 2.9 symbols
     - about 1.0 symbol
   * - detection at ``search_len`` 8
     - about 4.3 symbols
     - about 1.5 symbols
   * - longest, 175 reads
     - about 7.3 symbols
     - about 2.5 symbols
   * - bound
     - 22 symbols
     - 5 symbols

The bound counts all 175 reads against the free cycles of the later
symbols alone, so an added pipeline stage in the unit leaves it true. At
the nominal rate and every accepted ``acc_symbols`` a pass ends before the
next half completes. The delimiter search begins when the pass ends, so the
first symbol judged and the symbol at which ``sfd_timeout`` ends the search
depend on the core clock. A frame's preamble must last for the bound beyond
the half that detects it, 22 symbols at 133 MHz and 5 at 160 MHz.

Near the core's capacity almost every free cycle comes from the first
symbol of an accumulation, which writes without reading. The testbench's
capacity rate is each clock's capacity less 0.23%, 530.8 MS/s at 133 MHz and
638.6 MS/s at 160 MHz. At either, a symbol of 124 valid groups takes 124.28
core cycles, so each later symbol leaves about 0.28 free cycles, and a half
of N symbols about 124 + 0.28 N. A pass of R reads that begins when a half
completes takes 1 + (R - 124) / 0.28 symbols, 58 to 183 at N = 256, when
the next half leaves that many cycles. Otherwise the next half completes
while the pass runs, is discarded and accumulated again, and the pass ends
in its first symbol. At N = 16 that is after 17 or 18 symbols, with one half
discarded. No sample is lost at that rate.

Delimiter detection
~~~~~~~~~~~~~~~~~~~

After a detection, the accumulated bin at ``fp_bin`` is scaled to 4 bits:
kf is the least k from 0 to 12 with max(abs(I), abs(Q)) >> k <= 7, and
(rI, rQ) = (I / 2^kf, Q / 2^kf) rounded toward zero, that is x >> kf for
x >= 0 and -((-x) >> kf) for x < 0. The search keeps a reference (gI, gQ),
12-bit two's complement, set to (128 rI, 128 rQ) when it starts.

For every later symbol, with (yI, yQ) the filter output of bin ``fp_bin``
and (qI, qQ) = (gI >>> 5, gQ >>> 5):

    d = yI qI + yQ qQ

and the symbol's sign bit is 1 when d < 0. The reference then moves toward
the symbol: with (uI, uQ) = (yI, yQ) for d >= 0 and (-yI, -yQ) for d < 0,

    gI = gI + ((8 uI - gI) >>> 3),  gQ = gQ + ((8 uQ - gQ) >>> 3)

so that it follows the carrier rotation from the detected half through the
search, whatever ``CTRL.phase_track`` is. Here >>> is the arithmetic shift,
which rounds toward minus infinity. The sign bits of the last
``sfd_len`` symbols are held newest in bit 0, cleared to zero when the search
starts. The delimiter matches when they equal ``sfd_pattern`` bits
``sfd_len``-1 to 0. Delimiter symbol i (i = 0 sent first) is the preamble
symbol times -1 where ``sfd_pattern`` bit ``sfd_len``-1-i is set, and times
+1 elsewhere. The first symbol judged is the first whose bin ``fp_bin``
output follows the detection. After ``sfd_timeout`` symbols without a match
the search ends with event 0x02.

The delimiter's last symbol must therefore come within ``sfd_timeout``
symbols of the first symbol judged, counting that symbol as the first.
Otherwise the search times out, and the next accumulation runs over the
delimiter. Let h be the fewest preamble symbols with which a half is
detected, a few symbols that depend on the signal, ``PEAK_MIN`` and
``peak_ratio``. The half that detects a frame ends from about h to about
``acc_symbols`` + h symbols into its preamble, and the first symbol judged
comes after the pass. A preamble of P symbols is received at every arrival
when it lasts the bound of section Leading edge beyond the latest of these
halves, P >= ``acc_symbols`` + h + bound, and

    ``sfd_timeout`` >= P + ``sfd_len`` - h

For the shortest such preamble this reads ``sfd_timeout`` >=
``acc_symbols`` + bound + ``sfd_len``, which is 94 at 133 MHz and 77 at
160 MHz with the reset values of ``acc_symbols`` and ``sfd_len``. At the
reset value of ``sfd_timeout``, 64, no preamble meets both conditions, so a
host must set ``sfd_timeout`` for its preamble.

At a match in symbol s, the frame's time of arrival is

    ts = S0 + 496 s + fp_bin

the index of the sample at which the first path of the last delimiter
symbol begins. It is sent in the report packet with ``peak``,
``peak_bin``, ``noise`` and ``fp_bin``.

Data symbols
~~~~~~~~~~~~

A data symbol is 512 chips, one chip a sample: two pulse-position windows
of 256 chips. Each symbol sends one burst of 16 consecutive chips with
individual signs, in one of eight hop positions in the first half of one
window. Data symbol d starts at D0 + 512 d, with D0 = ts + ``data_offset``.
The burst of window w and hop position h(d) begins at

    B(d, w) = D0 + 512 d + 256 w + 16 h(d) + delta(d)

where delta(d) is the delay-locked loop's offset in samples, 0 at the start
of the data phase.

Scrambler
~~~~~~~~~

A 15-bit linear feedback shift register with polynomial 1 + x^14 + x^15 gives
each data symbol's hop position and chip signs. The state s[14:0] is loaded
from ``SCRAMBLER`` when the data phase starts. Each step outputs
o = s[13] XOR s[14] and shifts: s becomes {s[13:0], o}. Each data symbol
takes 19 steps in order: the first three outputs are h(d), most significant
bit first, and the next sixteen are the chip sign bits e(d, i), i = 0 to 15,
the chip's sign being +1 for 0 and -1 for 1.

Despreading
~~~~~~~~~~~

The template span is L = 4 ``tmpl_groups`` bins, starting ``tmpl_pre`` bins
before the first path. For window w of data symbol d, with
A = B(d, w) - ``tmpl_pre``, the despread value of bin r is

    z(w, r) = sum over i of (1 - 2 e(d, i)) x(A + r + i)

for I and Q, an 8-bit value (magnitude at most 64). The weighting uses the
span bins, r = 0 to L-1, and the loop the tracking bins,
r = ``tmpl_pre`` - 1 and ``tmpl_pre`` + 1. The formulas hold for every
``tmpl_pre`` and ``tmpl_groups`` in range, also where the span holds neither
the first path nor a tracking bin. ``DESPREAD_TAPS`` (T)
taps per lane and rail form these sums; a burst takes 16 / T cycles per bin
group, or two bin groups per cycle at T = 32. Both windows of a symbol take
2 L 16 / (4 T) cycles, at most 64 of the symbol's 128, so every accepted T
keeps the rate. The offset A mod 4 is applied as a rotation of 0 to 3
samples at the tap select, and A div 4 sets the cycle at which the window's
groups pass the taps.

Template
~~~~~~~~

Once the delimiter search starts, the template unit reads the span's bins
(b0 + r) mod 496, r = 0 to L-1, b0 = ``fp_bin`` - ``tmpl_pre`` (mod 496),
from the detected half. With m the largest of abs(I) and abs(Q) over the
span and kt the least k from 0 to 12 with m >> k <= 7, the template is

    t(r) = (I / 2^kt, Q / 2^kt) rounded toward zero

4-bit two's complement each, from -7 to 7. Rounding toward zero keeps the
bins that hold only noise centred on zero, so they add no bias to D and E. Word g of the template SRAM holds span bins
4g to 4g+3, bin 4g+n with I in bits 8n+3 to 8n and Q in bits 8n+7 to 8n+4.

Weighting and decisions
~~~~~~~~~~~~~~~~~~~~~~~

For each window,

    D(w) = sum over r of tI(r) zI(w, r) + tQ(r) zQ(w, r)
    E(w) = sum over r of tI(r) zQ(w, r) - tQ(r) zI(w, r)

(the real and imaginary parts of the template-weighted sum). The position
bit is p = 1 when abs(D(1)) + abs(E(1)) > abs(D(0)) + abs(E(0)), else 0.

The polarity bit uses a phase reference (cR, cI), 19-bit two's complement,
set when the data phase starts to the rotation from the template to the
delimiter,

    cR = qI rI + qQ rQ,  cI = qQ rI - qI rQ

with (qI, qQ) the delimiter reference after the matching symbol and
(rI, rQ) the scaled bin of section Delimiter detection. With kc the least k from 0 to
12 with max(abs(cR), abs(cI)) >>> k <= 127 and (qR, qI) = (cR >>> kc,
cI >>> kc),

    v = D(p) qR + E(p) qI

and the polarity bit is 1 when v < 0. When ``CTRL.phase_track`` is 1 the
reference then moves toward the decided symbol: with u = (D(p), E(p)) for
polarity 0 and (-D(p), -E(p)) for polarity 1,

    cR = cR + ((uR - cR) >>> 3),  cI = cI + ((uI - cI) >>> 3)

This removes the slow carrier rotation that a residual offset of up to 1 kHz
leaves (0.37 degrees a data symbol). With ``phase_track`` at 0 the reference
stays at its starting value. Between the delimiter and the first data symbol
nothing follows the rotation, at most 47 degrees at 1 kHz with
``data_offset`` at 65535, which leaves the polarity decided.

Delay-locked loop
~~~~~~~~~~~~~~~~~

The loop compares energy one sample early and one sample late of the first
path. For each window a tracking correlator forms z(w, ``tmpl_pre`` - 1) and
z(w, ``tmpl_pre`` + 1) with the same chip signs, from samples still held in
the delay line, after the window's last span bin. With
e(w, r) = abs(zI(w, r)) + abs(zQ(w, r)),

    err = e(0, pre+1) + e(1, pre+1) - e(0, pre-1) - e(1, pre-1)

after window 1 of each data symbol. The integrator adds err. When it exceeds
``dll_thresh`` the offset delta increases by one sample, when it falls below
minus ``dll_thresh`` it decreases by one, and in either case the integrator
returns to 0. The offset is 11-bit two's complement and holds at -1024 and
1023, which covers a 20 ppm drift over 65535 data symbols (671 samples).
The new offset applies from the next data symbol. The
integrator and the offset are 0 when the data phase starts. With
``CTRL.dll_enable`` at 0 the offset stays 0.

The loop runs through these registers: the tracking correlator's outputs
(``track_early``, ``track_late``), the energy difference ``dll_err``, the
integrator ``dll_integ`` and the offset ``dll_offset``, whose change is
applied at the tap select. From the later tracking output to the applied
offset takes at most six core cycles, and the next window's first bin is
at least six cycles later, because the tracking correlator runs after the
last span bin and window 0 of the next symbol begins at least 144 samples
after window 1's span. An update therefore never changes the alignment
inside a window. A proof by induction over the ``despreader`` and ``dll``
modules (``make formal-loop``) shows both with ``DESPREAD_TAPS`` at 16: the
new offset is applied within six cycles of window 1's tracking output, and
the first bin of every window leaves the despreader at least six cycles
after the tracking output before it. The despreader also checks in
simulation that every step of a window is taken at the offset and rotation
of its first step, and that no window's first bin follows a tracking output
by fewer than six cycles. Both checks run in every bench run and in the
data runs at 8, 16 and 32 taps (``make sim-taps``). The proof does not
show that the next symbol's window arrives in time. A window whose first
group has passed the taps before the jump ends is not despread but ends
the data phase with a late error, so the 144-sample margin itself rests on
the timing above. The gap from an update to the next window's first step
was at least 8 cycles in simulation at 16 taps and 17 at 32, but as little
as one cycle at 8 taps, so at 8 taps that gap is shorter than the loop's
six cycles.

Reception sequence
------------------

The reception control runs these states, shown on ``status[2:0]``:

.. list-table::
   :header-rows: 1

   * - State
     - Runs until
     - Then
   * - idle
     - ``CTRL.rx_enable`` is set
     - fill
   * - fill
     - 121 valid groups without a gap have passed
     - listen, bin counting starts
   * - listen
     - a completed half is detected by the leading-edge unit
     - delimiter search
   * - delimiter search
     - the delimiter matches, or ``sfd_timeout`` symbols pass
     - data, or listen with event 0x02
   * - data
     - ``data_symbols`` symbols are decided and the last data packet, if any, has been written or lost
     - listen, with event 0x01

In listen, accumulation runs continuously into alternate halves. Each
completed half is handed to the leading-edge unit; if the other half is
still being read, the completed half is discarded and accumulated again. A
detection stops accumulation at once and the half in progress is
abandoned. Bin counting continues through the delimiter search and the data
phase. After a frame, a delimiter time-out or event 0x06, listening restarts
at the next bin group 0 in the half that no reader uses.

A gap in ``sample_valid`` or a lost sample word during listen, delimiter
search or data ends the reception with event 0x03 or 0x04 and returns to
fill. A gap during fill restarts the fill count. Clearing
``CTRL.rx_enable`` returns to idle at once without an event, also in a data
phase whose symbols are all decided while its last data packet still waits.

With ``dump_on_detect`` set, the detected half is dumped in four CIR
segments after the template build. With ``dump_every_half`` set, every half
that the leading-edge unit tests is dumped. With both set, the detected half
is dumped once. A half that completes while a dump
runs is neither tested nor dumped, because a dump starts only when none runs. A dump reads port A only in
cycles that accumulation, the leading-edge unit and the template build leave
free, at most one group every four cycles, and each segment waits for room
for its 125 words in the output buffer. It also holds back its reads while
another packet is written behind its segment (Interface, Output buffer).

Which halves are tested and dumped therefore depends on the core clock and on
how fast the host reads. At 499.2 MS/s a dump's 124 reads take about 14
symbols at 133 MHz and about 5 at 160 MHz while accumulation runs, and about
3 during a delimiter search or data phase, when it does not. With
``dump_every_half`` and N = 16, every other half is dumped at 133 MHz, and at
160 MHz consecutive halves are dumped for as long as the output buffer has
room, after which the host port sets the spacing. Every dumped half is a
complete half that was tested, and a host must not depend on which halves
those are.

Exact figures and bounds
~~~~~~~~~~~~~~~~~~~~~~~~

Every index that the die reports counts sample periods, so it is exact and
the same at either core clock: the report's ``ts``, ``peak``, ``peak_bin``,
``noise`` and ``fp_bin``, the time-sync index, the data symbols' positions and
the loop's offset. The contents and order of packets, the fill of 121 valid
groups and the capacity are exact too.

The following depend on the core clock, and the host may rely only on
their bounds:

- the length of a leading-edge pass, and with it the symbol at which the
  delimiter search begins and the symbol at which it times out
- which halves are tested and dumped, and how long a dump takes
- the time from a match, an event, a time-sync edge or a read packet to its
  packet at the host port
- the time from a reset's release to its port reopening (Interface, section
  Resets)
- the time from an overflow to its event

A pipeline stage added in a unit whose timing the host does not see changes
none of the exact figures and keeps every bound.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - ``u_acc_l{0..3}_{i,q}``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - accumulation, port A read, port B write, both on ``clk_core``
   * - ``u_template``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - template, words 0 to 15
   * - ``u_out0``, ``u_out1``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - output buffer of 512 words, port A write on ``clk_core``, port B read on ``clk_host``

Each macro stands behind a wrapper that ties ``A_DLY`` and ``B_DLY`` to 1,
holds the BIST inputs off, holds the enables off while ``scan_en`` is 1 and
registers the read data in flops at the macro pins. The slow-corner clock to
output of 5.07 to 5.21 ns, with a 5% derate, the setup uncertainty and about
0.31 ns of flop setup, leaves about 1.5 ns of the 7.518 ns period and about
0.3 ns of the 6.25 ns period, so no logic stands between a macro output and
its register. Read data is therefore available two cycles after the address.

The output buffer's write pointer, the end of the last complete packet and
the read pointer are 10-bit counters. The end of the last complete packet
crosses to the host domain and the read pointer to the core domain, each
as a Gray code through two-stage synchronizers.

Revision
--------

The register ``REV`` (Interface, Registers) reads the release in bits 15:8,
set in the RTL (0x21 for release 2.1 and 0x30 for release 3.0), and the metal
revision in bits 3:0.
Each metal-revision bit has a pair of tie cells in ``revision_ties``, an
``sg13g2_tiehi`` (``u_core.u_config_regs.u_revision.g_bit[k].u_high``) and
an ``sg13g2_tielo`` (``u_core.u_config_regs.u_revision.g_bit[k].u_low``),
and synthesis keeps both. The bit's net is joined to one of them, and the
other's output is left open, so a metal revision sets the bit by moving
that net in vias and metal alone. Releases 2.1 and 3.0 join every bit to its
``u_low`` cell.

Test
----

Every flop is a scan flop and the design has eight chains, from
``sample_i[7:0]`` to ``host_tx_data[7:0]`` while ``test_mode`` is 1. Chains
are stitched by placement and ordered by clock domain, with a lockup latch
(``sg13g2_dllrq_1``) at each change of domain because the three clock trees
are balanced separately. The first stage of every synchronizer is followed
in its chain by its own second stage, so that no chain ends on it and no
domain change or lockup latch follows it.
Clock gates are ``sg13g2_slgcp_1`` with the test enable on ``scan_en``. Shift
and capture run at 25 MHz on ``clk_core``. The SRAM enables are held off
while ``scan_en`` is 1.

Floorplan
---------

The die is pad-limited. Each side holds 22 pads of 80 um between 180 um
corners; with the fillers beside supply pads, the bond pads and the seal
ring, the die is about 2.5 mm square and the core inside the ring about
1.75 mm square. The north-east corner of the core is a notch reserved for
the front end's ADC in the next revision. It holds no cells, wires or
supply grid, only fill. Its size is fixed at RTL freeze so that placement
starts at 52% utilization over the L-shaped remainder:

    notch area = core area - (cell area + macro area) / 0.52

The first estimate of 0.74 mm2 of cells and 0.702 mm2 of macros gave an L of
2.77 mm2 out of a 3.06 mm2 core and a notch of 0.29 mm2, about 0.54 mm square.

The RTL of release 2.0 is frozen. At the freeze the netlist with scan flops
has 0.717 mm2 of cells, and with the 0.702 mm2 of macros this fixes the
notch at 685.44 um by 684.18 um (0.469 mm2), with placement starting at
51.98% over the L. The die is 2.5 mm square (6.25 mm2), and the core ring
stands 5 um inside the pads, so the core is 1789.44 um by 1787.94 um
(3.199 mm2). The notch spans (1459.20, 1459.08) to (2144.64, 2143.26) in die
coordinates. Release 1.2, with 0.880 mm2 of cells and the ring 25 um inside
the pads, left a notch of 111.4 um by 109.6 um; the area that release 2.0
recovered is given by unit in the run records.

Release 2.1 holds the notch at release 2.0's size and coordinates, because
the next revision's ADC is placed against them. Its frozen RTL (commit
18f8bca) has 0.719 mm2 of cells with scan flops, so placement starts at
52.03% over the L. The floorplan check fails on a notch smaller than
540 um either way or off these coordinates.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - band around the notch
     - ``sample_capture`` along the notch's west and south faces and beside the sample pads, ``clk_sample`` root at the notch's inner corner
   * - inner corner
     - ``sample_fifo``, ``gearbox``
   * - centre of the L
     - ``delay_line``, ``matched_filter``, ``despreader``
   * - four face-to-face pairs
     - accumulation SRAMs, I and Q of one lane facing each other across a channel of about 90 um for that lane's read-modify-write logic; two pairs in the south arm east of the centre, two in the west arm
   * - between centre and pairs
     - ``accumulator`` control, ``leading_edge``, ``dll``, ``rx_control``, ``config_regs``
   * - west of centre
     - template SRAM and ``template_unit``
   * - south edge
     - output buffer SRAMs side by side, pins facing south onto a strip of host logic beside the host pads

Every macro faces its pin edge to its logic, keeps a halo of at least 20 um
and a channel of 60 um to its neighbour, wider than the 40 um minimum so that
spare-cell rows reach every point of the L. A 20 um strip beside the west
macros holds spare cells for the same reason. Placement spreads the centre
of the L to a target density of 0.48, because the matched filter and delay
line otherwise leave the central windows too dense for metal fill to reach
the density rules. The supply is a core ring
on TopMetal1 and TopMetal2 around the square core, a mesh of TopMetal1 and
TopMetal2 straps over the L only, Metal1 followpins, and Metal5 straps
across each SRAM's Metal4 supply pins. Signals route on Metal1 to Metal5.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
   * - core period
     - 7.518 ns less 0.226 ns setup uncertainty, 5% derate and about 0.18 ns for the scan mux: about 6 ns of logic and wire at the slow corner. At 160 MHz, 6.25 ns less 0.1875 ns: about 4.8 ns
   * - SRAM read
     - 5.07 to 5.21 ns clock to output plus 5% derate and the capturing flop's setup leaves about 1.5 ns at 133 MHz and about 0.3 ns at 160 MHz
   * - matched filter
     - a 31-input tree is about eight carry-save levels and an 8-bit carry-propagate add: three pipeline stages
   * - host outputs
     - clock pad about 0.3 ns, tree about 1.5 ns, flop 0.4 ns, a 16 mA pad into 10 pF about 4.3 ns: about 6.5 ns against 12 ns
   * - sample inputs
     - data window 4.5 ns to 11.0 ns after the forwarded edge; capture flops beside the pads
   * - throughput
     - 499.2 MS/s needs 124.8 million groups of four a second, 94% of the core's 133 million cycles and 78% of 160 million
   * - IR drop
     - 2% at 1.25 times the peak workload's power is 1.6% at the workload's own power, on each rail
   * - size
     - 42,020 instances after synthesis of the frozen RTL, of which 9,022 flops, 88 pads and 11 macros, and 0.749 mm2 of cells or 0.880 mm2 with scan flops (``make size-units`` on the netlist of run route_06), at ``DESPREAD_TAPS`` 16, the tap count nearest the first estimate of about 32,000 instances, 7,300 flops and 0.74 mm2. The split by unit and the function added after the estimate are in the run record Size and the despreader's tap count, section Size by unit

The front end must hold the residual carrier offset at the die's input to at
most 1 kHz, because accumulation is coherent over up to 256 symbols and the
die has no carrier rotator. At 1 kHz the coherent loss over 256 symbols is
about 1 dB.
