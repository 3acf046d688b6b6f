Interface
=========

This document gives what is seen at the pins and in the registers of the
Eder-UWBRX die, release 3.0, which is the RTL of this tree, with ``clk_core``
at 133 MHz or at 160 MHz. The receiver's algorithms are given in the
Specification, sections Datapath and Reception sequence. Earlier releases
differ as `Releases`_ lists.

Pins
----

All signal pins are 1.2 V core-side logic behind the kit's I/O cells.
Directions are seen from the die.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - (133 or 160 MHz)
     - core clock; scan clock at 25 MHz in test mode
   * - ``clk_sample``
     - in
     - (99.84 MHz)
     - clock forwarded by the front end with the sample bus
   * - ``clk_host``
     - in
     - (50 MHz)
     - host port clock
   * - ``rst_core_n``, ``rst_sample_n``, ``rst_host_n``
     - in
     - async
     - domain resets, active low
   * - ``test_mode``
     - in
     - static
     - 1 selects scan; 0 in normal operation
   * - ``scan_en``
     - in
     - static
     - scan shift enable while ``test_mode`` is 1; 0 in normal operation
   * - ``sample_i[14:0]``, ``sample_q[14:0]``
     - in
     - ``clk_sample``
     - five samples a word, 3-bit two's complement; sample k (0 earliest) in bits 3k+2 to 3k
   * - ``sample_valid``
     - in
     - ``clk_sample``
     - the word on the bus is a sample word
   * - ``time_sync``
     - in
     - async
     - rising edge captures the sample index
   * - ``fe_ctrl[1:0]``
     - out
     - static
     - front-end controls from ``CTRL``
   * - ``host_rx_data[7:0]``, ``host_rx_valid``
     - in
     - ``clk_host``
     - received byte and its valid
   * - ``host_rx_ready``
     - out
     - ``clk_host``
     - the die accepts the byte
   * - ``host_tx_data[7:0]``, ``host_tx_valid``
     - out
     - ``clk_host``
     - transmitted byte and its valid
   * - ``host_tx_ready``
     - in
     - ``clk_host``
     - the host accepts the byte
   * - ``irq``
     - out
     - ``clk_host``
     - the output buffer holds a complete packet that has not been fully read
   * - ``status[4:0]``
     - out
     - ``clk_core``
     - receiver state and flags, see `Status pins`_

A byte moves on a rising edge of ``clk_host`` at which both valid and ready
are 1. Valid, once raised, is held with its data until the byte moves.
Ready may rise and fall freely.

``time_sync`` must stay high and low for at least two ``clk_sample`` periods
each, because a shorter pulse can be lost without a count. An edge while
``clk_sample`` is stopped is seen only if the pin is still high when the
clock returns.

In test mode (``test_mode`` = 1) ``sample_i[7:0]`` are the scan inputs and
``host_tx_data[7:0]`` the scan outputs of eight chains, and every flop is
clocked from ``clk_core``.

Status pins
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - ``status[2:0]``
     - receiver state: 0 idle, 1 fill, 2 listen, 3 delimiter search, 4 data
   * - ``status[3]``
     - a sample word was lost in the sample FIFO since the last sample reset
   * - ``status[4]``
     - the last reception ended with an error event (cleared when the receiver leaves idle for fill and when a half is detected)

Timing at the pins
~~~~~~~~~~~~~~~~~~

The sample bus is valid from 4.5 ns to 11.0 ns after the rising edge of
``clk_sample`` at its pin (input delay at most 4.5 ns, hold to at least
1.0 ns into the next period). The host port is system-synchronous to
``clk_host``: inputs arrive at most 9 ns after the clock and are held 2 ns,
and outputs are valid at most 12 ns after the clock into 10 pF.

Byte framing
------------

Both directions carry packets framed for byte streams. Every packet starts
with the marker byte 0x7E. Inside a packet the bytes 0x7E and 0x7D are sent
as 0x7D followed by the byte XOR 0x20 (0x7D 0x5E and 0x7D 0x5D). A 0x7D
followed by any byte but a marker stands for that byte XOR 0x20. The last
byte of every packet is a check byte, the XOR of all its unescaped bytes
after the marker. Packet lengths follow from their contents, so no end
marker is sent.

A receiver of this framing discards bytes until it sees a marker. A marker
inside a packet abandons that packet and starts a new one. After any reset
the die's receiver waits for a marker, and the host must do the same with
the die's output, because a reset can cut a packet in either direction.

Configuration packets (host to die)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Type byte
     - Bytes after the marker (unescaped)
     - Action
   * - 0x01 write
     - type, address, data[31:24], data[23:16], data[15:8], data[7:0], check
     - writes the register
   * - 0x02 read
     - type, address, check
     - sends a register reply packet

A packet acts only once its last byte has arrived and its check byte is
right. A packet with a wrong check byte, an unknown type byte, or a marker
before its end is discarded and counts in ``ERRORS.malformed``. A read
waits until the output buffer has room for its reply, so the die holds
``host_rx_ready`` low while the host does not read the output.

Output packets (die to host)
----------------------------

An output packet is a header word and a payload of 32-bit words, sent most
significant byte first, then the check byte. The header holds the type in
bits 31:24, a field in bits 23:16 and the payload length in words in bits
15:0.

.. list-table::
   :header-rows: 1

   * - Type
     - Header bits 23:16
     - Payload words
     - Sent
   * - 0x10 report
     - 0
     - 4: ``ts[31:0]``; ``{ts[39:32], 15'b0, fp_bin[8:0]}``; ``{6'b0, peak_bin[8:0], peak[16:0]}``; ``{15'b0, noise[16:0]}``
     - when the delimiter matches
   * - 0x11 data
     - symbols in the word, 1 to 16
     - 1: data symbol k of the word in bits 2k+1 (polarity) and 2k (position)
     - after every 16 data symbols and after the last
   * - 0x12 CIR segment
     - segment 0 to 3
     - 124: bin 124s + n as ``{q[15:0], i[15:0]}``
     - four segments make one dump
   * - 0x13 register reply
     - register address
     - 1: the register's value
     - for each read packet
   * - 0x14 time sync
     - 0
     - 2: ``idx[31:0]``; ``{24'b0, idx[39:32]}``
     - for each rising edge of ``time_sync``
   * - 0x15 event
     - event code
     - 1: ``{8'b0, lost[7:0], symbols[15:0]}``
     - at the end of every reception that passed the delimiter, and for every error

The event codes are 0x01 frame complete, 0x02 delimiter time-out, 0x03 gap
in ``sample_valid``, 0x04 sample FIFO overflow, 0x05 sample reset, 0x06
template not ready at the first data window. The event of a reception that
passed the delimiter is raised only once the frame's report has been
requested, so the report always comes first. ``symbols`` is the number of
data symbols decided and ``lost`` the number of data packets lost to a full
output buffer in that frame (saturating at 255). A data packet belongs to the
frame in which its symbols were decided. Because data packets are written
ahead of events, the frame's last packet can still be waiting when the event
is raised, and if it is then dropped it counts in that event. A packet that
is still waiting when ``CTRL.rx_enable`` is cleared counts in no event. When
event 0x03, 0x04 or 0x05 ends the data phase, the symbols decided since its
last data packet are not sent, and the event's ``symbols`` counts them.

Output buffer
~~~~~~~~~~~~~

Packets wait in a 512-word buffer. A packet is written only when the buffer
has room for all of it, and becomes visible to the host port only when its
last word is written, so the host never sees a partial packet unless a
reset cuts one during transmission. ``irq`` is 1 while the buffer holds a
complete packet that has not been fully read, and stays 1 until the check
byte of the last complete packet has moved. A byte offered on
``host_tx_data`` and not yet taken has not been read. The host port takes up to
two words out of the buffer ahead of the bytes that it sends, and a word
taken out no longer counts against the room, so with the host stalled at a
packet the die holds up to 514 words.

When several packets are ready, they are written in this order of priority:
time sync, data, report, event, register reply, CIR segment. A time-sync
packet goes ahead of a data packet only when the buffer has room for it, so
a waiting time-sync packet never holds back a data packet. A data packet
that finds no room is dropped and counted in ``lost``. A report, event or
time-sync packet that finds no room waits, and one that arrives while a
packet of its kind waits for room replaces nothing: the new one is dropped
and counted in ``ERRORS.dropped``. Two time-sync packets wait in the buffer
and a third in its request, one report, and two events. A time-sync request
still waiting when the next ``time_sync`` mark arrives is dropped and
counted. Within the input rules no report, event or time-sync packet is
dropped while the buffer has room, at either clock. A register reply and a
CIR segment wait for room.

A CIR segment is given room for all its 125 words when its header is
written. Packets that become ready while it streams are written behind that
room, and they and the segment become visible together with the segment's
last word, so the host receives them after the segment. The dump holds back
its reads while such a packet is written. Clearing ``CTRL.rx_enable``
abandons the segment being written. It is removed when no packet has been
written behind it, and otherwise it is completed with words of 0, so that
the packets behind it are kept. A segment that the buffer has not begun
when ``CTRL.rx_enable`` is cleared is not written.

Registers
---------

Registers are 32 bits wide. Unlisted bits read 0. Writes to addresses 0x01
to 0x0A are ignored while ``CTRL.rx_enable`` is 1 and count in
``ERRORS.rejected``, so the configuration of a running reception never
changes. ``CTRL`` can be written at any time. Writes to read-only or unused
addresses are ignored, and reads of unused addresses return 0. A core reset
restores the reset values.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Bits
     - Reset, release 1.1
     - Reset, release 1.2 and later
     - Meaning
   * - 0x00
     - ``CTRL``
     - 0 ``rx_enable``, 1 ``dump_on_detect``, 2 ``dump_every_half``, 3 ``dll_enable``, 4 ``phase_track``, 9:8 ``fe_ctrl``
     - 0x18
     - 0x18
     - receiver on, dump choices, tracking loops, front-end pins
   * - 0x01
     - ``CODE_POS``
     - 30:0
     - 0
     - 0
     - chip m of the preamble code is +1 where bit m is set
   * - 0x02
     - ``CODE_NEG``
     - 30:0
     - 0
     - 0
     - chip m is -1 where bit m is set; a chip with both bits or neither is 0
   * - 0x03
     - ``ACC``
     - 8:0 ``acc_symbols``
     - 64
     - 64
     - symbols per accumulation, 16 to 256; other values are clamped on write
   * - 0x04
     - ``LE``
     - 7:0 ``peak_ratio``, 15:8 ``fp_ratio``, 22:16 ``noise_gap``, 29:24 ``search_len``
     - 0x0820_1830
     - 0x0820_3030
     - detection and first-path thresholds in eighths, noise window offset in groups (0 to 123), search-back length in groups (1 to 32)
   * - 0x05
     - ``PEAK_MIN``
     - 16:0
     - 256
     - 256
     - least peak magnitude for a detection
   * - 0x06
     - ``SFD``
     - 15:0 ``sfd_pattern``, 20:16 ``sfd_len``, 31:24 ``sfd_timeout``
     - 0x4008_00B4
     - 0x4008_00B4
     - delimiter polarities, length (4 to 16), search limit in symbols (1 to 255)
   * - 0x07
     - ``DATA``
     - 15:0 ``data_symbols``, 31:16 ``data_offset``
     - 0x01F0_0010
     - 0x01F0_0010
     - data symbols per frame (0 to 65535), samples from the delimiter's first path to data symbol 0 (496 to 65535)
   * - 0x08
     - ``TEMPLATE``
     - 4:0 ``tmpl_groups``, 11:8 ``tmpl_pre``
     - 0x0000_0408
     - 0x0000_0408
     - template span in groups of four bins (1 to 16), bins before the first path (1 to 15)
   * - 0x09
     - ``SCRAMBLER``
     - 14:0
     - 0x0001
     - 0x0001
     - scrambler seed (0 is written as 1)
   * - 0x0A
     - ``DLL``
     - 15:0 ``dll_thresh``
     - 64
     - 512
     - loop integrator threshold
   * - 0x10
     - ``STATUS``
     - 2:0 state, 3 sample lost, 4 last error, 15:8 last event code, 26:16 loop offset
     - 0
     - 0
     - read only. The loop offset (two's complement, samples) holds the last data phase's final offset until the next data phase with at least one data symbol starts, and is 0 while ``dll_enable`` is 0.
   * - 0x11
     - ``ERRORS``
     - 7:0 ``malformed``, 15:8 ``rejected``, 23:16 ``dropped``
     - 0
     - 0
     - read only, saturating counters, cleared by a core reset
   * - 0x12
     - ``ID``
     - 31:0
     - 0x5557_4231
     - 0x5557_4231
     - read only
   * - 0x13
     - ``REV``
     - 15:8 ``release``, 3:0 ``metal``
     - (unused, reads 0)
     - (unused, reads 0)
     - read only, from release 2.1: 0x0000_2100 on release 2.1, 0x0000_3000 on release 3.0

Values outside a field's range are clamped to the range when written, and
the register reads back the clamped value.

``REV.release`` holds the release as two hexadecimal digits (0x21 for
release 2.1, 0x30 for release 3.0) and is set in the RTL. ``REV.metal`` is the metal revision,
0 on a release's first tape-out. Each of its four bits is driven by a tie
cell, so that a later revision made on via and metal layers alone can change
it. On release 2.0 and every earlier release address 0x13 is unused and
reads 0, so a host tells 2.1 and later from earlier dies by a non-zero
``REV``, and earlier dies apart by the values given in `Recommended
settings`_. ``ID`` reads 0x5557_4231 on every release.

Recommended settings
~~~~~~~~~~~~~~~~~~~~

The reset values are not a setting to receive with. On every release the
host must write ``SFD`` with an ``sfd_timeout`` that suits its preamble
before it sets ``rx_enable``, because at the reset values of ``ACC`` and
``SFD`` no preamble is received at every arrival (Specification, section
Delimiter detection). A host of a release 1.1 die must also write ``LE`` and
``DLL``. Release 1.2 resets these two to the recommended values and behaves
as release 1.1 otherwise, so writing them again changes nothing. ``ID``
reads the same on both, and a host that serves both tells them apart by
reading ``LE`` or ``DLL`` after a core reset. The testbench receives its
frames at the recommended values of ``LE`` and ``DLL``. On release 1.2 it also receives frames
with only the code written, whose preambles of 100 symbols begin within
about a symbol of the enable, so that the first half accumulated is nearly
all preamble (run record defaults, section Revision 1). The measured figures
below are from ``make measure-defaults``, 200 frames a setting on the
bit-exact model (run record defaults, reset values of the first-path ratio
and the loop threshold).

.. list-table::
   :header-rows: 1

   * - Field
     - Reset, release 1.1
     - Reset, release 1.2 and later
     - Recommended
     - Effect
   * - ``LE.fp_ratio``
     - 24 (three times the noise)
     - 48 (six times)
     - 48, ``LE`` = 0x0820_3030
     - At 24 a noise bin ahead of the first path is taken as the first path in 2% to 8% of frames at every noise level tried (14 of 200 at the testbench's), and at 48 in none. At 48 a first path more than 10 dB below the noise per sample can be missed (19 of 200 at -10.5 dB, 166 of 200 at -14 dB), which places ``fp_bin`` on a later path.
   * - ``DLL.dll_thresh``
     - 64
     - 512
     - 512
     - At 64 the loop steps away from the true position 5.8 times a frame without any drift and 51 times a frame at 20 ppm, where four steps are needed, and the wrong data symbols rise about a hundredfold without drift and nearly fivefold at 20 ppm. At 512 it never leaves the true position without drift and follows 20 ppm with four steps. From a start one sample off it takes 17 data symbols on average (24 at most) to correct, against 3 at 64.
   * - ``SFD.sfd_timeout``
     - 64
     - 64
     - P + ``sfd_len`` or more for a preamble of P symbols, at most 255
     - Derived, not measured. At 64, with ``acc_symbols`` at 64 and ``sfd_len`` at 8, a preamble long enough to outlast the half that detects it and the leading-edge pass brings its delimiter too late for the search when that half holds only the preamble's first few symbols, and the frame is lost with event 0x02. P + ``sfd_len`` meets the condition of the Specification (section Delimiter detection) at any signal level.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - configuration register
     - host write while a reception runs
     - ignored and counted, except ``CTRL``. Clearing ``rx_enable`` ends the reception at once without an event, abandons a CIR dump in progress (see `Output buffer`_) and returns the receiver to idle. The other ``CTRL`` bits act at once (``dll_enable`` at 0 clears the loop's offset in the middle of a frame), and the reception in progress then has no defined outcome for its data and dumps.
   * - accumulation SRAM port A
     - accumulation, leading edge, template build, CIR dump
     - fixed priority in that order, one read per cycle; accumulation reads in every cycle with a sample group, the others use the remaining cycles
   * - accumulation buffer half
     - a half completes while the other half is still read by the leading edge, the template build or a dump
     - the completed half is not tested and accumulation restarts in it; a half that a reader uses is never written
   * - CIR dump
     - a dump requested while a dump runs
     - never issued: reception control starts a dump only when none runs, so a half that completes during a dump is neither tested nor dumped
   * - template SRAM
     - template build and data-phase weighting
     - the build ends before the first data window or the frame ends with event 0x06; the build never runs during a data phase
   * - output buffer
     - several packets ready
     - priority and waiting as in `Output buffer`_
   * - output buffer
     - full while the host stalls
     - data packets are lost and counted, CIR segments and replies wait; a read packet then holds ``host_rx_ready`` low
   * - new reception
     - a frame ends while a CIR dump of its half continues
     - listening restarts in the other half; the dump continues unless that half completes first, in which case the completed half is discarded as above
   * - delimiter search
     - no match within ``sfd_timeout`` symbols
     - event 0x02 and listening restarts
   * - ``time_sync``
     - edge while a time-sync packet waits for room
     - the new edge's packet is dropped and counted in ``ERRORS.dropped``

Releases
--------

Release 3.0 is release 2.1 closed for a core clock of 160 MHz as well as
133 MHz, with six receiver defects of release 2.1 mended. Pins, pad order,
registers, reset values and packet formats are those of release 2.1. A host
program written for 2.1 runs unchanged on 3.0 at either clock as long as it
reads the loop offset from ``STATUS`` bits 26:16 and reads each packet by its
type rather than by its place among packets of other types. Every die
of release 3.0 runs at either clock, and the board sets which one. The
figures that follow the core clock, and the bounds that hold at each, are
given in the Specification (section Throughput and section Exact figures
and bounds) and in `Resets`_.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0
     - Release 2.1
   * - ``REV`` (0x13)
     - 0x0000_3000
     - 0x0000_2100
   * - ``clk_core``
     - 133 MHz or 160 MHz
     - 133 MHz
   * - ``irq``
     - stays 1 until the check byte of the last complete packet has moved
     - falls when the check byte is offered
   * - order of a frame's report and event
     - report first
     - the event can come first (ranging-only frame, or an error just after the match)
   * - output buffer
     - priority time sync (when it fits), data, report, event, reply, segment; packets that become ready during a CIR segment are written behind it; no report, event or time-sync packet is dropped while there is room (`Output buffer`_)
     - priority data, report, event, time sync, reply, segment; packets wait for a streaming CIR segment, and a second packet of a kind that waits is dropped even with room
   * - template and delimiter reference
     - rounded toward zero
     - rounded toward minus infinity, which biases decisions of clean frames
   * - phase references
     - follow the carrier through the delimiter search into the data phase
     - taken at the detected half, so a late delimiter or data phase fails at 1 kHz
   * - loop offset (``STATUS`` 26:16)
     - 11 bits, -1024 to 1023
     - 9 bits (``STATUS`` 24:16), held at 255 and -256

A host sees release 2.1 differ from release 2.0 in two places, and a host
program written for 2.0 runs unchanged on 2.1.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 2.0
   * - ``REV`` (0x13)
     - 0x0000_2100
     - unused address, reads 0
   * - ``lost`` in an event packet
     - every data packet of the frame lost to a full buffer, also two lost in consecutive cycles and one lost in the event's own cycle or while the event waits
     - a second loss in the cycle after a loss, a loss in the event's own cycle and a loss of the frame's waiting packet after its event are not counted, so the field can read low when the host stalls

Releases 1.2 and 2.0 behave alike at the pins and in the registers, with
release 1.2's reset values. Release 1.1 differs from 1.2 only in two reset
values (see `Recommended settings`_). Pins, packets, resets and the other
registers are the same on every release.

Resets
------

Each domain has its own reset pin. A reset is asserted asynchronously in its
own domain and released there through a two-stage synchronizer. It also
closes every port and FIFO half that it shares with another domain: the far
half holds a request that the reset sets asynchronously, sees the request
through a two-stage synchronizer on its own clock, clears itself
synchronously, and only then releases the request. The near half stays
closed after its release until it has seen the far half's request released.
This works with the far clock stopped, in which case the far half clears
when its clock starts. Only the host port's flops are also cleared
asynchronously by a core reset: those that drive ``host_rx_ready``,
``host_tx_valid`` and ``irq``, and one hold flop in each host half that
keeps them low until the half has cleared. No transfer is therefore
accepted or offered behind a reset, even when the host clock was stopped
through the reset and starts again before the half has cleared.

.. list-table::
   :header-rows: 1

   * - Reset
     - Least low time
     - Own domain
     - Other domains
   * - ``rst_core_n``
     - 60 ns
     - everything in the core clock domain returns to its reset value: configuration, counters, receiver idle, parser waiting for a marker, output buffer empty
     - sample FIFO write half cleared; outside test mode, words that arrive while the core is in reset are discarded and do not set ``status[3]``; host receive FIFO write half cleared and ``host_rx_ready`` low; output buffer read half and transmitter cleared, ``host_tx_valid`` and ``irq`` low; a packet in transmission is cut
   * - ``rst_sample_n``
     - 31 ns
     - capture registers and FIFO write half cleared, overflow flag cleared
     - FIFO read half and gearbox cleared; a reception past fill ends with event 0x05 and the receiver returns to fill
   * - ``rst_host_n``
     - 60 ns
     - receive FIFO write half, output buffer read half and transmitter cleared, ``host_rx_ready``, ``host_tx_valid`` and ``irq`` low
     - receive FIFO read half cleared and the parser waits for a marker, so a partial configuration packet is abandoned; the output buffer is emptied and a packet being written is abandoned; CIR segments and replies not yet written are dropped, while report, event and time-sync packets not yet written are kept and written once the reset has ended. The buffer writes nothing while the reset is held, so it keeps at most three time-sync marks then, and each further mark replaces the waiting request and counts in ``ERRORS.dropped``

The least low time is three periods of the slowest clock that the reset
reaches. That clock is never ``clk_core``, so the times are the same at
either core clock. A reset may be asserted at any time, in any cycle of a
transfer, and with any clock stopped.

In test mode the reset bridges are bypassed and every reset pin drives its
own domain's asynchronous resets directly, so a reset clears only its own
domain's flops, with these exceptions of ``rst_core_n``. It also clears the
flops behind ``host_rx_ready``, ``host_tx_valid`` and ``irq``, and sets both
hold flops of the host halves, which hold ``host_rx_ready`` low and clear the
output buffer's host read half and the transmitter until the first
host-domain clock edge after the release (an edge of ``clk_core`` in test
mode). A host reset leaves the output buffer's core half, and the packets
that it holds, as they were.

The host port has reopened at the first rising edge of ``clk_host`` at which
it takes a byte that the host offers. The time to it is counted from the
release at the pin, or from the first rising edge of a clock that was
stopped through the reset and starts after it. Every step after the release
is taken on a clock edge, and the host port's steps on edges of
``clk_host``:

- After ``rst_core_n`` the core's reset synchronizer takes two core periods,
  which end within one host period at either core clock. The host half's
  request is released at the next host edge, its release passes the host
  half's two-stage synchronizer at the two edges after that,
  ``host_rx_ready`` is registered at the third and the byte is taken at the
  fourth. This is at most two core periods and five host periods.
- When ``rst_host_n`` is released with ``rst_core_n``, the host half's
  synchronizer stays cleared until the host's own reset synchronizer
  releases at the second host edge, and the byte is taken at the sixth.
- When ``clk_host`` is stopped through a core reset, the host half sees the
  request at its first two edges and clears, releases the request at the
  third, and takes the byte at the seventh, six host periods after the first.
- After ``rst_host_n`` the host's reset synchronizer releases at the second
  host edge. The core half releases its request at the next core edge,
  which comes before the third host edge at either core clock, the host
  half sees that release at the third and fourth, ``host_rx_ready`` is
  registered at the fifth and the byte is taken at the sixth.
- When ``clk_core`` is stopped through a host reset, the core half sees the
  request at its first two edges and releases it at the third. The host
  half then takes the byte three host periods after its next edge.

The core part is therefore rounded up to the next host edge and the rest
counted in whole host periods, so neither bound follows the core period.
The host port is open again at most this long after the release:

.. list-table::
   :header-rows: 1

   * - Reset
     - 133 MHz
     - 160 MHz
     - Case that sets the bound
   * - ``rst_core_n``
     - 120.0 ns
     - 120.0 ns
     - ``clk_host`` stopped through the reset, or ``rst_host_n`` released with it
   * - ``rst_host_n``
     - 120.0 ns
     - 120.0 ns
     - ``clk_core`` running
   * - ``rst_sample_n``
     - not affected
     - not affected
     -

These are bounds, because the phase of the clocks sets where in them the
port reopens. Release 2.1's figures of 122.6 ns after ``rst_core_n`` and
147.5 ns after ``rst_host_n`` also hold at 133 MHz. After a core reset the
output buffer is empty, so the port offers its first byte only once a packet
has been written, and ``host_tx_valid`` and ``irq`` stay low until the host
half has cleared.

Test mode
---------

In test mode (``test_mode`` = 1) every flop is clocked from ``clk_core``, the
reset synchronizers are bypassed (see `Resets`_), and ``scan_en`` enables
the scan shift. In the design as written, and in a netlist before its chains
are stitched, ``sample_i[7:0]`` are not yet scan inputs and
``host_tx_data[7:0]`` is held low in test mode. There ``scan_en`` = 1 opens
every clock gate, so every register behind a gate loads in every core cycle
what it loads when its gate is enabled, and the SRAM enables are held off.
This is seen at the ports as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - While ``scan_en`` is 1
     - Seen afterwards
   * - sample FIFO
     - each of the eight entries takes the word captured in that cycle, with its ``sample_valid`` bit and its ``time_sync`` mark; the pointers, the full test and the overflow flag move as in normal operation
     - every entry written before and not yet read holds the last word captured while ``scan_en`` was 1, and is read in its turn
   * - host receive FIFO and packet parser
     - each of the eight entries takes ``host_rx_data`` in every cycle, the byte at the FIFO's head is loaded in every cycle, and the parser's data word shifts that byte in from the right in every cycle; the pointers move as in normal operation
     - with ``host_rx_valid`` at 0, no packet in progress and ``host_rx_data`` held at a byte b, after eight or more cycles the data word is {b, b, b, b}
   * - configuration registers
     - each register from 0x01 to 0x0A loads in every cycle the value that a write of the parser's data word gives it, whatever ``CTRL.rx_enable``; ``CTRL`` keeps its value
     - registers 0x01 to 0x0A read the value that a write of the last data word gives them
   * - ``ERRORS``
     - each of the three counters counts one in every cycle, and wraps from 255 to 0, because the counters saturate only on counted events
     - each field has grown by the number of rising ``clk_core`` edges at which ``scan_en`` was 1, modulo 256
   * - accumulation, template, delimiter search, output buffer
     - registers of a reception or of a waiting packet load values that have no defined meaning
     - a reception or packet in progress has no defined outcome; a core reset restores normal operation

A core reset in test mode clears the core domain, which holds the sample
FIFO's read half, and the host-port flops named in `Resets`_, but no other
flop of the sample and host domains. While ``rst_core_n`` is low after a sample reset, the FIFO therefore fills
with the first eight words captured and then counts the rest as lost
(``status[3]``). When ``rst_core_n`` rises the core reads
the eight held words in order, and a word that carries a ``time_sync`` mark
gives a time-sync packet. An entry rewritten while ``scan_en`` was 1 carries
the mark of the last word captured then, and none if ``time_sync`` had been
low for three or more cycles before it.

After a host reset in test mode the host port's output has no defined
outcome until a core reset, because the host half restarts at word 0 of the
buffer and sends again packets that it has sent before.

In a netlist whose chains are stitched, ``scan_en`` = 1 shifts every chain
from ``sample_i[7:0]`` to ``host_tx_data[7:0]`` and the table above does not
apply. A test-mode sequence ends with a reset of every domain.
