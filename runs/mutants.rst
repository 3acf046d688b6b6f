mutants: the mutant bar on the frozen RTL
=========================================

Sign-off draws 30 mutants over all modules of the RTL, of which the bench must
catch 26, and 20 more in control logic, of which it must catch 14. A mutant
that sign-off's own proof shows unable to change an output is replaced by
another from the same draw. One that the proof leaves undecided stays in the
count as a survivor. Three attempts on the frozen RTL have taken the all draw
from 23 to 25 of 30, one short of its bar, while the control draw passes at 16
of 20. The row ``uwbrx:mutants:all`` stays open in ``signoff/pending``.

=======  ====================================  ========  ========  =============
Attempt  Run                                   all       control   mutants check
=======  ====================================  ========  ========  =============
1        sign-off of route_06                  23 of 30  16 of 20  not recorded
2        so_1, two new checks in ``resets``    25 of 30  16 of 20  404 s
3        final, bench of attempt 2             25 of 30  16 of 20  457 s
bar                                            26        14
=======  ====================================  ========  ========  =============

The three runs of attempt 3 drew the same 50 mutants, and the survivors of
attempts 1 and 2 carry the same numbers and places. Between the first and the
last of those runs the RTL changed only in supply pad instances of the chip
top, which hold no expression to draw from.

Attempt 1
---------

The sign-off of the frozen RTL in ``runs/route_06.rst`` caught 23 of the 30
counted mutants of the all draw and 16 of 20 in control logic::

    OPEN  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (6 others proved equivalent)

Seven mutants of the all draw survived every run of the bench (3, 10, 13, 17,
22, 29 and 34).

Attempt 2
---------

Two checks were added to the ``resets`` run, and each catches one survivor.

Mutant 22 lets ``u_out0`` read while ``scan_en`` is 1. The RTL ties the scan
outputs low until the chains are stitched, so during a shift the logic keeps
running with the SRAM enables held off. The bench shifts 1,400 ones and 1,400
zeros from ``sample_i[7:0]`` in test mode. Where ``host_tx_data`` stays low
throughout, it leaves two register replies of 0x7E7E_0001 waiting with the
host stalled and takes their bytes with ``scan_en`` at 1. Both fetches made
then must repeat the last word read, so the second packet leaves with that
value as its header and two escapes longer, 26 bytes in all. The mutant reads
the real words and sends 24::

    BENCH FAIL [562531.3 ns] test mode: bytes sent with scan_en at 1, where two fetches repeat the last word read: expected 26, seen 24

Where the eight chains pass the shifted level, on a netlist after placement,
the shift overwrites the host half, and the run log says that the fetch is
not judged.

Mutant 17 leaves the first stage of bit 7 of the published pointer's
synchronizer out of the host reset. In test mode the reset bridges are
bypassed and a host reset keeps the core half's packets, so ``irq`` comes back
as soon as the host half sees the pointer. The bench resets the host in test
mode with 8, 200 and 336 words published, which between them set Gray bits 2
to 8, and requires ``irq`` back on the same core clock edge each time (4 on
the RTL). With bit 7 set, the mutant shows the pointer a cycle early::

    BENCH FAIL [624002.3 ns] test mode: irq back 4 3 3 core clock edges after host resets at 8 200 336 words published

Both checks failed on copies of the RTL with the mutation made by hand, from
zero, all-ones and random starts, and the previous bench passed those copies.
Run so_1 (``signoff run signoff/uwbrx.toml --only design,bench,mutants -j 4
--out build/mut2/so_1`` at commit 18c2294, whose RTL, bench and
``design.json`` are those of commit f44b3fc) gave::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        13 of 13 items passed, 39 s
    OPEN  mutants      1 of 2 items passed, 404 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (6 others proved equivalent)

Attempt 3
---------

The third attempt tried to give sign-off's proofs more time and read the four
control survivors for a bench check. Neither moved a count.

Longer proofs
~~~~~~~~~~~~~

On this design the survivors' proofs stop at CPU limits that each command
line sets. The limits were the same with ``patience = 15`` at the top level
of ``signoff/uwbrx.toml`` as without it. From
``mutants/proofs/*.log.cmd`` of all three runs below::

    prlimit --cpu=20 --core=0 yosys-abc -c '... dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
    prlimit --cpu=22 --core=0 yosys-abc -c '... pdr'

The second proof of mutants 3, 10, 13, 29, 92, 97, 103 and 107 stopped at
its limit without a result in every run. That of mutant 34 ended after 1.8 s
with an output of its miter asserted in frame 8
(``mutants/proofs/spread34.log``), so more time would not replace it either.

==================  ========  ========  ========  =============  ==============
Run                 commit    all       control   mutants check  whole command
==================  ========  ========  ========  =============  ==============
run1, patience 15   458af89   25 of 30  16 of 20  461 s          462 s
run0, no patience   458af89   25 of 30  16 of 20  424 s          425 s
final, no patience  37fc4bc   25 of 30  16 of 20  457 s          458 s
==================  ========  ========  ========  =============  ==============

The runs were made with ``signoff run CONFIG --only design,bench,mutants -j 4``
(``design,bench,mutants,coverage`` for final) on 2026-12-23 from 22:20 UTC,
with ``--out`` in folders named run1, run0_nopatience and final. CONFIG was
``signoff/uwbrx.toml`` for run1, with the setting added, and for final. For
run0 it was the committed file copied out of the tree. Every mutant got the
same verdict in all three runs. The machine was shared with other jobs, and
the two runs without the setting took 424 s and 457 s, so the 461 s with it
shows no cost. The setting gives the proofs no time either, so it was left
out of the configuration.

Survivors
~~~~~~~~~

=====  =======  =================================================  ==============================
No.    Draw     Mutation                                           Outcome
=====  =======  =================================================  ==============================
3      all      ``noise_sum`` of the leading edge never reset      no output changes (attempt 2)
                (leading_edge.v:168)
10     all      template reader granted while accumulation reads   no output changes (attempt 2)
                (accumulator.v:165)
13     all      dump start in a running dump loads its half        no output changes (attempt 2)
                (cir_dump.v:71)
29     all      ``ref_i`` also loaded in the peak state            no output changes (attempt 2)
                (leading_edge.v:246)
34     all      ``count[3]`` read as 0 in ``count - 4`` of the     no output changes (attempt 2)
                gearbox (gearbox.v:32)
92     control  ``sym_pos`` loaded in every decision step but      no port can show it
                the last (template_unit.v:782)
97     control  abort ignored by ``peak`` alone                    no port can show it
                (leading_edge.v:225)
103    control  template build's term lost from ``use0``           no port can show it
                (rx_control.v:197)
107    control  ``sym_next`` never reset (rx_control.v:280)        no port can show it
=====  =======  =================================================  ==============================

Each control survivor was read in the RTL and then made by hand in a copy of
the RTL, with a monitor beside the mutated logic that reports when the
mutant's value differs from the original's and when that value is read. The
eight runs passed on every copy.

Mutant 97 is not the abort ignored by the whole leading-edge unit. Only the
multiplexer that feeds ``peak`` loses the abort, while the state, the read
counters and the read pipeline still abort. In the abort cycle ``peak`` can
thus be cleared by a start or raised by a magnitude of the peak state. The
search state does not write ``peak``, so an abort during the search changes
nothing. ``peak`` leaves the unit only in the report, whose words the output
buffer copies five cycles after a delimiter match. A match needs a detection
after the abort, and that needs a new pass, whose start clears ``peak``. The
eight runs never end a reception while the unit reads a half. A copy of the
``timing`` run with its gap in listen moved to 15.0 us to 18.8 us after
listening starts, in steps of 0.2 us, hit the peak state in five runs and
raised ``peak`` under the abort in one (from 0 to 15, with the gap at 15.8
us). The log of that run, every output packet and check included, was
identical to the original RTL's.

In mutant 92, ``sym_pos`` follows ``position_bit`` in every cycle but the last
step of a decision, instead of in that step alone. The steps are one-hot,
and ``position_bit`` changes only in the choose step, seven steps before the
last, so in the one cycle with ``sym_valid`` at 1 both hold the decided
position. Reception control reads ``sym_pos`` only with ``sym_valid``. In the
copy, ``sym_pos`` differed from the original in six runs, in more than 7,000
cycles in ``impairments``, and never with ``sym_valid`` at 1.

In mutant 103, ``use0`` loses the term of a template build that reads half 0.
``use0`` is read when a half completes in listen and when accumulation
restarts at the start of listening or at the end of a search or frame. The
build runs only from a detection until its own end, or until the time-out or
template-late event that restarts accumulation in the same cycle, so it never
runs in listen. At the detection, the build takes the detected half and
accumulation was filling the other one, so a restart reads ``use0`` only when
accumulation's half is 0 and the build reads half 1. In the copy, ``use0``
differed in 690 cycles over six runs, all in the delimiter search, and in none
of them was it read.

In mutant 107, ``sym_next`` keeps its value through a core reset. It is
loaded in all 40 bits at the end of every fill, and it is read, into the start
index of the time of arrival, only at a counted bin group 0, which comes after
a fill. Before the first fill after a reset it feeds only itself. In the copy,
seven core resets in the ``resets`` run left ``sym_next`` at 199,961, and no
bin was counted before the next fill.

Proofs of the survivors
-----------------------

This section is reserved for the proofs that mutants 3, 10, 13, 29 and 34 of
the all draw change no output. Until they are entered here, those five
outcomes rest on the induction proofs of attempt 2, which were run from a
build folder and are not kept in the repository.

Bench run times
---------------

The bench is that of attempt 2, unchanged. Wall times of one run each, from
sign-off's bench in Verilator in runs final and so_1, and from the project's
simulator with four threads in attempt 2.

===========  =========  =========  ==========
Run          final      so_1       simulator
===========  =========  =========  ==========
workload     0.24 s     0.27 s     1.14 s
capacity     0.27 s     0.29 s     1.18 s
frames       1.49 s     1.66 s     6.86 s
edges        1.84 s     1.60 s     6.10 s
impairments  2.40 s     2.60 s     9.75 s
timing       0.78 s     0.57 s     2.34 s
resets       1.15 s     1.11 s     5.17 s
config       0.70 s     1.15 s     3.64 s
all eight    8.87 s     9.25 s     36.18 s
===========  =========  =========  ==========

Coverage in run final reached 98.772 % of lines (2,092 of 2,118) and
97.232 % of branches (843 of 867).

Not checked
-----------

No proof was run for mutants 92, 97, 103 and 107. Their outcomes rest on the
RTL as read above and on the monitored copies, over the eight runs and, for
mutant 97, the 20 variants of the ``timing`` run. The bench still ends no
reception while the leading edge reads a half. ``patience`` was tried at 15
alone. Sign-off's gate simulation was not run in attempt 3, because the bench
did not change. Run final was made with the working copy of
``signoff/uwbrx.toml``, whose uncommitted lines at the time changed only its
``[platform]`` views, which these four checks do not read.
