defaults: reset values of the first-path ratio and the loop threshold
=====================================================================

The reset values of ``LE.fp_ratio`` (24, three times the noise) and
``DLL.dll_thresh`` (64) are what a host gets if it writes only the code,
while the bench runs every frame at 48 (six times) and 512. The RTL is
frozen, so the reset values stay, and the two registers are recommended
instead (Interface, Registers). Every figure below comes from one run of
``make measure-defaults`` (``measure.mk``) at the commit that adds this
record, 200 frames a setting and seed 1, and took 59 s. The harness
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

Not run
-------

The RTL was not driven by this harness. The model is the one that the bench
compares with the RTL bit for bit in every frame, but the bench does so only
at 48 and 512. Drift above 20 ppm was not measured. A trial at 50 ppm lost the
delimiter in 27 of 30 frames before the data phase, so it gave no loop
figure.
Carrier offset, the data phase's own first-path errors and other seeds were
not varied. ``make measure-defaults-bad`` moves the true first-path bin by
one, and the harness then fails its noise-free setting, which must find
every first path.
