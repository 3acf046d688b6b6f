defaults: reset values of the first-path ratio and the loop threshold
=====================================================================

The reset values of ``LE.fp_ratio`` (24, three times the noise) and
``DLL.dll_thresh`` (64) in release 1.1 are what a host gets if it writes
only the code, while the bench runs every frame at 48 (six times) and 512.
Release 1.1's RTL is frozen, so there the two registers are recommended
instead (Interface, Registers), and its metal revision 1 resets them to 48
and 512 (section Revision 1). Every figure of the sections First path and
Loop comes from one run of ``make measure-defaults`` (``measure.mk``) at the
commit that adds this record, 200 frames a setting and seed 1, and took 59 s. The harness
(``tb/measure_defaults.sv``) drives the bit-exact model of the testbench with the bench's own
frame, channel, noise and quantization classes. All other registers keep
their reset values, except the code, which a host must always write, and
the accumulation length of the loop runs (below).

First path
----------

Each frame is one accumulated half of 64 symbols. The first path falls in a
random bin, and the leading-edge pass is run on the same half at each ratio.
A noise bin won where ``fp_bin`` lies ahead of the true first-path bin, and
the first path was missed where it lies behind it. The bench's channel is a
first path of amplitude 2.7 followed by paths of 1.2 and 0.7. The weak
channel is a first path of the given amplitude ahead of a stronger one of
2.7, 6 to 24 bins later, as in the bench's own two-path frames. Noise is
per rail and per sample before the 3-bit quantization, and the bench uses
0.35. Every half was detected.

====================  ======  =====  ==========  =========  =========  ==========
Channel, first path   Noise   dB     3x noise    4x noise   6x noise   6x missed
====================  ======  =====  ==========  =========  =========  ==========
bench, 2.7            0       none   0 of 200    0 of 200   0 of 200   0 of 200
bench, 2.7            0.35    17.7   14 of 200   0 of 200   0 of 200   0 of 200
bench, 2.7            0.70    11.7   16 of 200   0 of 200   0 of 200   0 of 200
bench, 2.7            1.00    8.6    8 of 200    1 of 200   0 of 200   0 of 200
weak, 1.1             0.35    9.9    6 of 200    0 of 200   0 of 200   0 of 200
weak, 0.5             0.35    3.1    11 of 200   0 of 200   0 of 200   0 of 200
weak, 0.5             0.70    -2.9   7 of 200    0 of 200   0 of 200   0 of 200
weak, 0.5             1.00    -6.0   5 of 200    0 of 200   0 of 200   0 of 200
weak, 0.3             0.70    -7.4   4 of 200    0 of 200   0 of 200   0 of 200
weak, 0.3             1.00    -10.5  4 of 200    0 of 200   0 of 200   19 of 200
weak, 0.2             0.70    -10.9  6 of 200    0 of 200   0 of 200   52 of 200
weak, 0.2             1.00    -14.0  5 of 200    0 of 200   0 of 200   166 of 200
====================  ======  =====  ==========  =========  =========  ==========

The columns headed by a ratio count the frames in which a noise bin won.
The dB column is the first path's amplitude over the noise. At the reset
value a noise bin won in 2% to 8% of the frames at every noise level,
including the bench's (14 of 200). At four and six times the noise none won
at the bench's level. The cost of the higher ratio is a weak first path
that is missed. Six times missed none down to -7.4 dB and 19, 52 and 166 of
200 below -10 dB, where four times missed 0, 1 and 36, and three times
missed 4 of 200 only at -14.0 dB. A missed first path puts ``fp_bin`` on a
later path, so the arrival time is late by that path's delay.

Loop
----

Each frame is received in full on the model (an accumulated half of 32
symbols, the leading-edge pass at six times the noise, the delimiter search
and 400 data symbols, as in the bench's 20 ppm run), and its data phase is
run once at each threshold on the same samples. A symbol is counted off
where the loop's offset is a whole sample or more from the true first path.
At 0 ppm the true offset is 0 throughout, so every step of the loop is a
step away from it. At 20 ppm the frame drifts 4.1 samples, which takes four
steps. No frame lost its delimiter.

=================  ======  ==========  ============  ===========  ============  ==========  ============
Noise, case        Thresh  Frames off  Steps         Symbols off  Worst sample  Wrong       Pull-in
=================  ======  ==========  ============  ===========  ============  ==========  ============
0.35, 0 ppm        64      190         1,168         1,239        1.00          657
0.35, 0 ppm        192     45          96            248          1.00          134
0.35, 0 ppm        512     0           0             0            0.00          6
0.70, 0 ppm        64      198         1,740         1,871        1.00          1,060
0.70, 0 ppm        192     81          177           467          1.00          281
0.70, 0 ppm        512     0           0             0            0.00          22
0.35, 20 ppm       64      39          10,212        88           1.22          646
0.35, 20 ppm       192     14          3,098         68           1.22          417
0.35, 20 ppm       512     0           800           0            0.80          138
0.70, 20 ppm       64      68          9,828         170          1.27          1,415
0.70, 20 ppm       192     27          2,878         143          1.34          934
0.70, 20 ppm       512     0           800           0            0.79          546
0.35, 1 sample     64      200         1,424         1,915        1.00          747         3.1 (4)
0.35, 1 sample     192     200         314           1,915        1.00          396         7.0 (9)
0.35, 1 sample     512     200         200           3,389        1.00          895         16.9 (24)
=================  ======  ==========  ============  ===========  ============  ==========  ============

Every row covers 200 frames and 80,000 data symbols. Frames off counts the
frames with at least one symbol off, Steps the changes of the offset, Wrong
the data symbols whose position or polarity bit was wrong, and Pull-in the
mean (and largest) number of data symbols before the offset came within half
a sample of the true one. The last three rows start the data phase one
sample late, as a first-path bin one bin late would.

At the reset value the loop stepped away from the true position 5.8 times a
frame at the bench's noise (1,168 steps over 200 frames) and 8.7 times at
twice that noise, and it went back and forth 51 times a frame at 20 ppm
where four steps were needed. That gave nearly five times the wrong data
symbols at 20 ppm (646 against 138 at 512) and multiplied them by about a hundred at 0 ppm
(657 against 6). At 512 the loop never left the true position without a
drift and followed 20 ppm with exactly the four steps, never a whole sample
off. Its cost is a slower response to a real offset. From one sample off it
took 16.9 symbols on average and 24 at most to correct, against 3.1 and 4 at
64, and it decided 895 symbols wrong against 747 in those frames.

Revision 1
----------

Revision 1's bench is release 1.1's with ``eco/bench.patch``, which ``make
eco1-sources`` applies beside the RTL patch. The model resets the two fields
to 48 and 512, and the ``config`` run reads them back after reset as it
reads every other register. A frame setup writes ``LE`` and ``DLL`` only
where the model holds other values, so after reset the other runs now
receive at the reset values as well. A new run, ``defaults`` (seed 9), reads
the two registers back, writes ``CODE_POS`` and ``CODE_NEG`` and nothing
else, and receives seven frames at noise 0.35, each with a preamble of 100
symbols and 16 data symbols. Each frame starts near a fresh enable, because
the reset delimiter time-out of 64 symbols, counted from a search that
begins after a half of 64 symbols, leaves no room for a frame that arrives
in the middle of listening. Every frame is judged as in the other runs: the
report against the model's half and the sent first path, each decided
symbol against the model and against what was sent, the loop offset read
every 200 ns through the data phase against the model's steps, and
``STATUS`` afterwards. Only the frame with a first path of 0.07 is not
judged against the sent first path, because at 48 such a path is passed
over in most frames (First path).

==================================  ====================================  ==========================================
Frame                               Revision 1 RTL                        Release 1.1 RTL
==================================  ====================================  ==========================================
``LE`` and ``DLL`` after reset      0x0820_3030 and 512                   0x0820_1830 and 64, two failures
bench channel, four starts          first path found, 16 of 16 right,     the same
                                    loop held at 0
first path 1.1, 7 samples ahead     ``fp_bin`` on it, 16 of 16 right,     the same
                                    loop held at 0
first path 0.07, 23 samples ahead   ``fp_bin`` 16 on the later path       no report, delimiter time-out (event
                                    (first path in bin 489), 16 decided   0x02)
                                    symbols equal the model
second path 1.5, one sample behind  loop held at 0, 16 of 16 right        loop stepped to +1 and stayed, the model
                                                                          held at 0
verdict                             66 checks passed                      6 of 62 checks failed
==================================  ====================================  ==========================================

The revision 1 column is from sign-off's bench check (``make eco1-sources``,
then ``signoff run signoff/uwbrx_eco1.toml --only design,bench``), where
the ``defaults`` run took 1.7 s of the 40 s that a run is given and every
other run passed as well, and again from ``make eco1-bench-runs``, which runs
every run of the revision's design file in the simulator (all nine passed,
28 s in all, 3 s for ``defaults``). The release 1.1 column is from ``make
eco1-bench-bad``, which runs the patched bench's ``config`` and
``defaults`` runs in the simulator on ``rtl/`` and passes only if both fail
on the two reset values, and ``defaults`` also on the frames with the weak
first path and the second path. It took 7 s, and it fails when it is given
revision 1's RTL instead. From its logs::

    BENCH FAIL [1495.9 ns] reset value: register 0x04 reads 0x08201830, expected 0x08203030
    BENCH FAIL [2035.9 ns] reset value: register 0x0a reads 0x00000040, expected 0x00000200
    BENCH FAIL [927035.9 ns] reset values, first path of 0.07 23 samples ahead: no report
    BENCH FAIL [1184114.6 ns] reset values, second path one sample behind: loop offset went through 1 over 60 reads, the model through
    BENCH FAIL 6 of 62 checks

The four frames of the bench's channel and the one with a first path of 1.1
gave the same results at both pairs of values, which agrees with a noise bin
winning in 14 of 200 frames at 24. The weak first path is the case that
separates the ratios. At 48 it was passed over and ts came 23 samples late,
the cost measured above. At 24 the frame was lost, since the receiver timed
out in the delimiter search, which the measurement did not show because it
judged the delimiter at 48 alone. A second path one sample behind the first
pulls the loop late, and at 64 it left the true position within the 16 data
symbols, where 512 held it.

In the simulator (``make eco1-bench-runs``) the revision's ``impairments``
run first failed in one frame (loop threshold 30, 20 ppm: 2 of 64 decided
symbols differ from the model), while sign-off's bench passed it. The bench
had taken the detected half to be symbols 1609 to 1624, which gave the same
``peak``, ``peak_bin``, ``noise`` and ``fp_bin`` as the report but ended
after the delimiter search began, so its model built a different template
from the die's. The bench now seeks the detected half only among halves that
ended before the search began. It then finds symbols 1576 to 1591, and all
64 symbols equal the model. Release 1.1's bench in ``tb/`` keeps the old
search.

Not run
-------

The RTL was not driven by this harness. The model is the one that the bench
compares with the RTL bit for bit in every frame, and release 1.1's bench
does so only at 48 and 512. Revision 1's ``defaults`` run drives the RTL at
the reset values with seven frames of one seed, which shows that the two
values change a frame's outcome, not how often. Its data phases are the 16
symbols of the reset ``DATA``, so it does not exercise drift. Drift above 20
ppm was not measured. A trial at 50 ppm lost the delimiter in 27 of 30
frames before the data phase, so it gave no loop figure.
Carrier offset, the data phase's own first-path errors and other seeds were
not varied. ``make measure-defaults-bad`` moves the true first-path bin by
one, and the harness then fails its noise-free setting, which must find
every first path.
