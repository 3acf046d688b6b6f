Integration notes
=================

These notes are for the board and system that carry the Eder-UWBRX die.
Pins, packets and registers are given in the Interface document.

Pads
----

The die has 88 pads, 22 a side: 68 signal pads and 20 supply pads. The
order of every pad, side by side, is in ``doc/pad_list.csv``, which is
written from the placed layout by ``scripts/pad_list.tcl``. The sample bus
sits on the north and east sides with ``clk_sample`` at the north-east
corner, the host port on the south side and the bottom of the west side,
and the clocks, resets, test pins, ``irq`` and ``status`` on the west side.

.. list-table::
   :header-rows: 1

   * - Pad cell
     - Count
     - Use
   * - ``sg13g2_IOPadIn``
     - 50
     - every input
   * - ``sg13g2_IOPadOut16mA``
     - 18
     - every output
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - 5 each
     - core supply, 1.2 V, at least one of each on every side
   * - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - 5 each
     - I/O supply, beside the sample group and the host outputs

Board loads
-----------

The host outputs are timed into 10 pF: a byte is valid at most 12 ns after
the rising edge of ``clk_host`` at its pad. The 16 mA output cell's own
Liberty limit is about 2.1 pF at the slow corner, below the board load, but
its delay tables reach 15 pF and the timing above is taken from them. A
load above 15 pF is outside the characterized range. The other outputs
(``fe_ctrl``, ``status``, ``irq``) change rarely and may carry the same
load.

Clocks
------

``clk_core`` (133 MHz), ``clk_sample`` (99.84 MHz, forwarded by the front
end with the sample bus) and ``clk_host`` (50 MHz) are independent. Any
phase relation between them is allowed. ``clk_sample`` may stop, for example
while the front end is off; the die then receives nothing and resumes when
the clock returns. The core must have capacity for the sample rate, so
``clk_core`` must not run below 499.2 / 4 = 124.8 MHz while samples arrive.

Front end
---------

The front end delivers five samples per ``clk_sample`` edge, 3-bit two's
complement I and Q (-4 to 3), valid from 4.5 ns to 11.0 ns after the rising
edge at the die's pad. ``sample_valid`` low marks a word with no samples. A
word with ``sample_valid`` low during a reception ends it with event 0x03,
so the front end should hold ``sample_valid`` high for the whole of a
frame.

The die has no carrier rotator. Accumulation is coherent over up to 256
preamble symbols, so the front end must hold the residual carrier offset at
the die's input to at most 1 kHz (0.15 ppm at 6.5 GHz). At that offset the
coherent loss over 256 symbols is about 1 dB, and the die's phase reference
follows the remaining rotation through the data phase.

Resets and power-up
-------------------

Each clock domain has its own reset pin, and the three may be asserted and
released in any order and at any time. The least low times are 60 ns for
``rst_core_n`` and ``rst_host_n`` and 31 ns for ``rst_sample_n``. After
power-up, hold all three low until every clock runs, then release them. A
reset cuts packets in either direction, so host software must discard
bytes until the next 0x7E marker after resetting the die or seeing
``host_rx_ready`` fall for longer than a normal wait.

Host software
-------------

A typical start-up writes ``CODE_POS``, ``CODE_NEG``, ``ACC``, ``LE``,
``PEAK_MIN``, ``SFD``, ``DATA``, ``TEMPLATE``, ``SCRAMBLER`` and ``DLL``
with ``rx_enable`` clear, reads them back, and then sets ``CTRL.rx_enable``.

Two reset values must not be kept. ``LE`` should be written as 0x0820_3030,
which raises ``fp_ratio`` from three to six times the noise, and ``DLL`` as
512. At the reset values a noise bin ahead of the first path is taken as
the first path in 14 of 200 frames at the testbench's noise, and the delay
loop steps away from the true position about six times a frame without any
drift. At the recommended values neither was seen in 200 frames. Their cost
is a first path more than 10 dB below the noise per sample that can be
missed, and a loop that takes about 17 data symbols, against 3, to correct
a start one sample off. It follows a 20 ppm drift with no symbol a whole
sample off. The Interface document (Registers, Recommended settings) gives
the figures.
Configuration writes while the receiver runs are rejected. The host should
read the output whenever ``irq`` is high: data packets that find the output
buffer full are lost, and a register read waits for room, holding
``host_rx_ready`` low.

Test
----

With ``test_mode`` high, every flop is clocked from ``clk_core`` and the
reset pins drive the asynchronous resets directly. ``scan_en`` high shifts
eight chains from ``sample_i[7:0]`` to ``host_tx_data[7:0]``. Shift and
capture run at 25 MHz. ``test_mode`` and ``scan_en`` must be tied low in
normal operation.
