Integration notes
=================

These notes are for the board, package and system that carry the
Eder-UWBRX die. Pins, packets, registers and resets are given in the
Interface document.

Pads
----

The die is 2.5 mm square with 88 pads, 22 a side: 68 signal pads and 20
supply pads. The pad cells are 80 um wide and abut along each side between
180 um corner cells, with a 10 um filler on both sides of every supply pad,
so each pad row is 1,860 um long. A band of 140 um between the pad cells and
the die edge is kept for the bond pads and the seal ring. The sample bus sits on
the north and east sides with ``clk_sample`` at the north-east corner, the
host port on the south side and the bottom of the west side, and the
clocks, resets, test pins, ``irq`` and ``status`` on the west side.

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
     - core supply, 1.2 V
   * - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - 5 each
     - I/O supply

Every one of the 88 pad cells carries one bond pad, made at the GDS merge
from the kit's bond pad cell as a 70 um square (TopMetal2 under a
passivation opening). It sits in the band outside the pad cell, 10 um off the
cell's outer edge on the axis of the cell's TopMetal2 strip, and a TopMetal2
bridge joins the two. The kit's 80 um cell is not used, because at the 80 um
pad pitch neighbouring bond pads would touch. Corner cells and fillers carry
none. The pad list (``doc/pad_list.csv``) gives every pad by side and
position with its cell, its signal and the centres of the pad cell and of
its bond pad. It is written from the layout by ``scripts/pad_list.tcl``, and
bond wires and package design should take positions from it.

Supply pads
~~~~~~~~~~~

Each side holds five supply pads. Positions are counted west to east on
the north and south sides and south to north on the east and west sides.
The core ring and the pad ring's supply rails run through every pad cell,
filler and corner, so each supply is common to all four sides.

.. list-table::
   :header-rows: 1

   * - Side
     - IOVdd
     - IOVss
     - Vdd
     - Vss
   * - north
     - 3
     - 9
     - 6
     - 11, 13
   * - east
     - 11
     - 3, 19
     - 7
     - 13
   * - south
     - 19
     - 11
     - 3, 15
     - 7
   * - west
     - 3, 19
     - 11
     - 7
     - 15

Every side has at least one core supply pad of each polarity. The south
side holds a second Vdd, beside the accumulation memories of its arm, and
the north side a second Vss. Every side with output drivers has an IOVdd
and an IOVss pad among its supply pads, placed between or beside those
drivers. The north side drives no output, and its IOVdd and IOVss serve the
sample inputs. No core supply pad faces the ADC corner. The north side's
second Vss (position 13) and the east side's Vss (position 13) stand just
beyond its west and south edges, where their ring legs have the L's mesh
under them.

.. list-table::
   :header-rows: 1

   * - Side
     - Output drivers (position)
     - I/O supply pads (position)
   * - north
     - none
     - IOVdd (3), IOVss (9)
   * - east
     - ``fe_ctrl[1:0]`` (1, 2), static
     - IOVss (3), IOVdd (11), IOVss (19)
   * - south
     - ``host_tx_valid`` (12), ``host_tx_data[7:0]`` (13, 14, 16, 17, 18,
       20, 21, 22)
     - IOVss (11), IOVdd (19)
   * - west
     - ``host_rx_ready`` (4), ``irq`` (16), ``status[4:0]`` (17, 18, 20,
       21, 22)
     - IOVdd (3), IOVss (11), IOVdd (19)

The nine south outputs can all switch on one rising edge of ``clk_host``.
Into 10 pF, the 16 mA output cell's Liberty gives a 10 to 90 % transition
of 3.75 ns rising and 3.55 ns falling at the slow corner (3.0 V I/O
supply). The load current over that ramp is 10 pF x 2.4 V / 3.75 ns =
6.4 mA for a rising output and 6.8 mA for a falling one, so the nine
together draw about 58 mA from IOVdd, or sink about 61 mA into IOVss, for
3.5 to 3.8 ns. At the fast corner (3.6 V, transitions of 1.73 and 1.61 ns)
the same edge gives about 150 mA and 161 mA. These are averages over the
ramp from the characterized transition, with the driver's own
shoot-through current left out, and so are estimates. The board should
decouple IOVdd to IOVss next to the south side's IOVdd (position 19) and
IOVss (position 11) pads. The noise that this current makes across the
bond wires and the pad ring was not simulated.

ADC corner
----------

The north-east corner of the core is kept for the front end's
analog-to-digital converter of the next revision. In release 2.0 it holds
no cell, wire, via or supply grid, only the kit's fill, and every layer
from Metal1 to TopMetal2 has a routing obstruction over it in the layout.
Coordinates are in microns from the die's lower-left corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left
     - Upper right
     - Size
   * - die
     - (0, 0)
     - (2500, 2500)
     - 2500 x 2500
   * - core
     - (355.20, 355.32)
     - (2144.64, 2143.26)
     - 1789.44 x 1787.94
   * - ADC corner (keep-out)
     - (1459.20, 1459.08)
     - (2144.64, 2143.26)
     - 685.44 x 684.18
   * - VSS ring, north leg (TopMetal2)
     - (340.20, 2148.26)
     - (2159.64, 2158.26)
     - 10 wide
   * - VSS ring, east leg (TopMetal1)
     - (2149.64, 340.32)
     - (2159.64, 2158.26)
     - 10 wide
   * - VDD ring, north leg (TopMetal2)
     - (327.00, 2163.26)
     - (2173.00, 2173.26)
     - 10 wide
   * - VDD ring, east leg (TopMetal1)
     - (2164.64, 325.32)
     - (2174.64, 2173.26)
     - 10 wide

The corner is whole rows and sites, and the row just below it also ends at
its west edge. The standard-cell rows, the mesh and the Metal1 rails stop at its
west and south edges. The VSS ring (inner) and the VDD ring (outer) run
whole past it on its north and east sides, 5 um and 20 um outside the core,
and are the nearest supply metal. A converter placed in the corner can take
its core supply from those two legs, and must keep its own wiring clear of
them and of the pad ring beyond them.

The sample bus faces the corner. On the north side, positions 14 to 22
(``sample_i[8]`` to ``sample_i[14]``, ``sample_valid`` and ``clk_sample``,
pad centres at x = 1500 to 2140 um) stand above it, and on the east side
positions 14 to 22 (``sample_q[7]`` to ``sample_q[0]`` and the IOVss pad at
position 19, centres at y = 1480 to 2140 um) beside it. Their wires run
around the corner to the capture registers along its west and south edges,
and ``clk_sample`` enters at its inner corner. The nearest core supply pads
are the north side's Vss at position 13 (x = 1410 um) and the east side's
Vss at position 13 (y = 1390 um). The next revision, which puts the front
end's converter here, will change which pads the sample bus needs, so these
positions describe release 2.0 alone.

Board loads
-----------

The host outputs are timed into 10 pF: a byte is valid at most 12 ns after
the rising edge of ``clk_host`` at its pad. The 16 mA output cell's own
Liberty limit is about 2.1 pF at the slow corner, below the board load, but
its delay tables reach 15 pF and the timing above is taken from them. A
load above 15 pF is outside the characterized range. The other outputs
(``fe_ctrl``, ``status``, ``irq``) change rarely and may carry the same
load. The constraints assume a 1 ns transition at every input pad.

A board that reads ``status`` without ``clk_core`` must allow for a step
that changes several pins at once, such as the state step from 3 to 4, which
changes all three. The three bits of ``status[2:0]`` change within two core
periods of one ``clk_core`` edge, so read without that clock a value holds
when two reads two core periods apart agree.

Clocks
------

``clk_core``, ``clk_sample`` (99.84 MHz, forwarded by the front end with the
sample bus) and ``clk_host`` (50 MHz) are independent. Any phase relation
between them is allowed. ``clk_sample`` may stop, for example while the front
end is off; the die then receives nothing and resumes when the clock
returns.

The board drives ``clk_core`` at one of the two clocks that the die is
specified for. Release 3.0 runs at either, and every earlier release at
133 MHz alone. The other clocks and every pin are the same at both.

.. list-table::
   :header-rows: 1

   * - ``clk_core``
     - Period
     - Releases
     - Capacity
   * - 133 MHz
     - 7.518 ns
     - every release
     - 532 MS/s
   * - 160 MHz
     - 6.25 ns
     - 3.0
     - 640 MS/s

The core must have capacity for the sample rate, so ``clk_core`` must not
run below 499.2 / 4 = 124.8 MHz while samples arrive. A faster core clock
leaves more free cycles for the leading edge and the CIR dumps, so a pass
ends sooner and more halves can be dumped, but every reported index and
timestamp is the same at either clock (Specification, section Exact figures
and bounds).

Resets and power-up
-------------------

Each clock domain has its own reset pin, and the three may be asserted and
released in any order and at any time, with any clock stopped. A reset must
stay low for at least three periods of the slowest clock that it reaches.

.. list-table::
   :header-rows: 1

   * - Reset
     - Least low time
     - Port open again after the release, at most
   * - ``rst_core_n``
     - 60 ns
     - 120.0 ns
   * - ``rst_sample_n``
     - 31 ns
     - host port not affected
   * - ``rst_host_n``
     - 60 ns
     - 120.0 ns on the host port

Both columns hold at either core clock. The reopen times are six periods of
``clk_host``, counted from the release at the pin, or from the first edge of
a clock that was stopped through the reset, and hold once every clock of the
crossing runs. The Interface document (section Resets) derives them. Until
then the die holds ``host_rx_ready`` and ``host_tx_valid`` low.

After power-up, hold all three resets low until every clock runs, then
release them. The order of release does not matter. A reset cuts packets in
either direction, so host software must discard bytes until the next 0x7E
marker after resetting the die or after seeing ``host_rx_ready`` fall for
longer than a normal wait. A sample reset during a reception ends it with
event 0x05, and the receiver returns to fill.

Front end
---------

The front end delivers five samples per ``clk_sample`` edge, 3-bit two's
complement I and Q (-4 to 3), valid from 4.5 ns to 11.0 ns after the rising
edge at the die's pad. ``sample_valid`` low marks a word with no samples. A
word with ``sample_valid`` low during a reception ends it with event 0x03,
so the front end should hold ``sample_valid`` high for the whole of a
frame.

``time_sync`` must stay high and low for at least two ``clk_sample`` periods
each, because a shorter pulse can be lost without a count. An edge while
``clk_sample`` is stopped is seen only if the pin is still high when the
clock returns.

The die has no carrier rotator. Accumulation is coherent over up to 256
preamble symbols, so the front end must hold the residual carrier offset at
the die's input to at most 1 kHz (0.15 ppm at 6.5 GHz). At that offset the
coherent loss over 256 symbols is about 1 dB, and the die's phase references
follow the remaining rotation through the delimiter search and the data
phase.

Host software
-------------

A typical start-up writes ``CODE_POS``, ``CODE_NEG``, ``ACC``, ``LE``,
``PEAK_MIN``, ``SFD``, ``DATA``, ``TEMPLATE``, ``SCRAMBLER`` and ``DLL``
with ``rx_enable`` clear, reads them back, and then sets ``CTRL.rx_enable``.

On a release 1.1 die two reset values must not be kept. ``LE`` should be
written as 0x0820_3030, which raises ``fp_ratio`` from three to six times
the noise, and ``DLL`` as 512. At the reset values a noise bin ahead of the
first path is taken as the first path in 14 of 200 frames at the
testbench's noise, and the delay loop steps away from the true position
about six times a frame without any drift. At the recommended values
neither was seen in 200 frames. Their cost is a first path more than 10 dB
below the noise per sample that can be missed, and a loop that takes about
17 data symbols, against 3, to correct a start one sample off. It follows a
20 ppm drift with no symbol a whole sample off. The Interface document
(Registers, Recommended settings) gives the figures.

Revision 1 resets ``fp_ratio`` to 0x30 and ``dll_thresh`` to 512, so a host
may leave ``LE`` and ``DLL`` as they come out of reset. Writing them as above
is harmless on either revision, and software that must serve both should
keep doing so. Writing only the code is not enough on any release, because
at the reset ``sfd_timeout`` of 64 no preamble is received at every arrival.
``SFD`` must be written with an ``sfd_timeout`` of at least the preamble's
length in symbols plus ``sfd_len`` (Interface, Recommended settings). The
two revisions read the same ``ID``, and only ``LE`` and
``DLL`` read after a reset tell them apart.

Software that serves several releases reads ``REV`` (0x13) first. It reads
0x0000_3000 on release 3.0, 0x0000_2100 on release 2.1 and 0 on every
earlier release, where the address is unused. Software for release 2.1 runs
unchanged on release 3.0 at either core clock. ``REV.metal`` counts metal revisions of a release and is 0 on its
first tape-out.

Configuration writes while the receiver runs are rejected. The host should
read the output whenever ``irq`` is high: data packets that find the output
buffer full are lost, and a register read waits for room, holding
``host_rx_ready`` low.

Test
----

``test_mode`` and ``scan_en`` must be tied low in normal operation. With
``test_mode`` high, the clock multiplexers give every flop ``clk_core``, and
the reset synchronizers and bridges are bypassed, so each reset pin drives
its own domain's asynchronous resets directly. ``scan_en`` high then shifts
eight chains, and low captures.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - scan inputs
     - ``sample_i[7:0]``, chain n on ``sample_i[n]``
   * - scan outputs
     - ``host_tx_data[7:0]``, chain n on ``host_tx_data[n]``
   * - scan clock
     - ``clk_core``, 25 MHz in shift and capture
   * - chains
     - 8, of 1,127 to 1,128 flops each (run route_06)
   * - lockup latches
     - ``sg13g2_dllrq_1``, one at each change of clock domain inside a chain
   * - memories
     - enables held off while ``scan_en`` is 1, built-in self-test inputs held off

Every flop is a scan flop. A chain is ordered by clock domain, because the
three clock trees are balanced separately. A lockup latch is open while the
clock of the domain before it is low, so it passes that domain's last bit
on in the low half of the period and the next domain's first flop takes it
at the following edge. The latches add no shift cycle, and a chain's
latency equals its number of flops.

In the RTL and in a netlist before its chains are stitched, ``scan_en`` high
in test mode opens every clock gate instead. The Interface document (Test
mode) gives what the ports then show, and the testbench checks it there.

Known limitations
-----------------

The delay loop's integrator has no decay. It returns to 0 only when the
offset steps, so noise and the chip signs' own early and late sidelobes add
up over the whole data phase. In 400-symbol frames at the testbench's noise
no step was seen at a threshold of 512, but a long enough frame will step
on them. Longer frames were not measured.

A host reset in test mode clears only the host domain's flops, because the
reset bridges are bypassed. It does not empty the output buffer: the core
half and the packets that it holds stay as they were. Only a core reset
empties the buffer in test mode, and until then the host port's output has
no defined outcome (Interface, Test mode).

The loop's update reaches the tap select at most six cycles after the later
tracking output, and the window layout leaves at least six cycles before the
next window's first step. From release 2.1 the loop proof covers both at
``DESPREAD_TAPS`` 16 (the die's value), and the despreader's simulation
checks hold them in every data run. At 8 taps the spacing fell to one cycle
in simulation, so a revision at 8 taps needs the window schedule mended
first.

On release 2.0 and earlier the ``lost`` field of an event can read low when
the host stalls: a second data packet lost in the cycle after a loss, one
lost in the event's own cycle and the frame's waiting packet lost after its
event are not counted. Release 2.1 counts them (Interface document,
Releases). The testbench's stalled frame loses its packets one data symbol
apart, so it does not show release 2.0's miss, and the counting in release
2.1 is held by a proof of reception control. The output buffer's part of it,
which adds a loss that follows the event, is covered by neither the proof
nor a testbench case.

Revision 1
----------

Revision 1 is a metal revision of release 1.1: Via1, Metal2, Via2, Metal3,
Via3, Metal4, Via4 and Metal5 change, and every base layer, Metal1, the top
metals, the pad ring, the bond pads and the pin positions stay as they
were. It changes the reset values of ``fp_ratio`` and ``dll_thresh`` with
eight spare gates and nothing else (``runs/eco_1.rst``), and is release
1.2. Its RTL change is merged into this tree's RTL, which builds release
1.2's function as a new all-layer layout. Pads, board loads,
clocks, resets, scan chains and test pins are those of release 1.1, and the
chains keep their polarity. Its hand-off views are built beside the
release's (``doc/handoff.rst``).

Sign-off figures
----------------

The figures of release 2.1 come from run signoff_07, the whole sign-off
from a clean clone of commit 18f8bca, which ended ``SIGNOFF PASS``, and
which run signoff_08 from a clean clone of commit ccc7427 repeated figure
for figure, and
those of release 2.0 from run signoff_06 (commit 198103c), which ended
``SIGNOFF OPEN`` on the mutant bar.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.0
   * - ADC corner
     - 685.44 um x 684.18 um
     - 685.44 um x 684.18 um
   * - setup slack, functional mode, slow corner with 5 % OCV
     - +1.087 ns
     - +0.862 ns
   * - hold slack, worst of every mode and corner
     - +0.066 ns (shift and capture, fast corner)
     - +0.069 ns (fast corner)
   * - port skew, host port, functional mode (limit 0.6 ns)
     - 0.435 ns
     - 0.454 ns
   * - port skew, test modes (limit 1.2 ns)
     - 0.643 ns
     - 1.183 ns
   * - power over the peak workload
     - 105.6 mW
     - 105.6 mW
   * - static IR drop at that power
     - 0.99 % (11.85 mV)
     - 1.29 % (15.44 mV)
   * - static IR drop at 1.25 times that power (typical corner, estimate)
     - VDD 1.128 %, VSS 0.814 %
     - VDD 1.086 %, VSS 0.785 %
   * - DRC and LVS of the final GDS with bond pads
     - no marker, clean
     - no marker, clean
   * - fill density, Activ and GatPoly (minimum 35 % and 15 %)
     - 39.56 % and 18.39 %
     - 39.54 % and 18.41 %
   * - sustained sample rate
     - 499.201 MS/s
     - 499.201 MS/s
