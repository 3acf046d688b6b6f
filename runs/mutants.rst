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

The four survivors that no output can show are proved in ``make formal``,
and survivor 10 is checked by a monitor over the bench. The text of the
drawn mutants was not kept. Each mutation is rebuilt from its description as
a sed script in ``tests/cases`` and applied at run time to a copy of the
unit, and the copy fails to build where the script changes nothing. The
proofs use SymbiYosys in prove mode with smtbmc and Yices. No proof assumes
anything beyond the reset, and every input of the units is free in every
cycle after it.

Each job also has a spoiled task, a bounded search on a copy changed so that
the claim truly breaks, and ``make formal-bad`` requires it to end in a
counterexample. The figures are from ``make formal THREADS=4`` at commit
c68f16a, 39 s in all. Every proof took 2 s or less.

====  ==================  =====  =================================================
No.   Job                 Depth  Spoiled copy and failure
====  ==================  =====  =================================================
3     noise_sum_reset     3      no reset and no clear at the start: noise_sum
                                 differs in the peak state, step 3 of 6
13    dump_start_busy     3      dump for every tested half, also during a dump,
                                 fill of one group: a start meets a busy unit,
                                 step 7 of 20
29    reference_load      3      ref_i loaded in the peak state only, windows of
                                 one group: ref_i differs in the cycle that
                                 reports the detection, step 24 of 30
34    gearbox_count       3      count[2] read as 0: fifo_pop differs, step 3 of 8
====  ==================  =====  =================================================

Mutant 3 is proved on the mutated leading edge beside a copy of the original
``noise_sum``, which keeps its reset. The two agree in every state but idle.
The unit reads the register only in the noise and product states, which was
read in the RTL and is not part of the proof. Two whole units side by side
did not finish the induction step in five minutes, because of the product
multipliers.

Mutant 29 is proved on the mutated unit beside a copy of the original
``ref_i``, loaded in the reference state only. The two agree in the cycle
with ``done`` and ``detected`` and in the cycle after it. In that second
cycle reception control asserts ``sfd_start`` and the delimiter search takes
``ref_i``. Nothing else reads ``ref_i``, which was read in the RTL. The proof
also shows that ``detected`` is clear from the peak to the decide state, and
that ``done`` comes only in the idle state.

Mutant 13 is proved on reception control driving the original dump unit,
whose ``busy`` it reads as in the core, with the mutated copy on the same
requests. A start never meets a busy unit, and both units' outputs and
registers are equal. The word register has no reset, so it is compared only
once a read has returned.

Mutant 34 is proved on the original and mutated gearboxes side by side.
Their outputs are equal and ``count`` never exceeds 8. The mutant holds 12
for one cycle where the original holds 4, and every other register is equal.
Sign-off's own second proof of this mutant ends with an output of its miter
asserted in frame 8. That proof keeps only the registers near the mutant and
holds the others at zero, so its counterexample may rest on states that the
whole design never reaches, and it is not a trace at the die's ports.

The spoiled copies of mutants 13 and 29 also have a fill of one group and
peak and noise windows of one group, because full-length traces (about 160
cycles) were too deep. A bounded search on the spoiled leading edge at full
length reached step 112 in five minutes with smtbmc, and frame 161 in ten
minutes with ABC's bmc3. Copies with only the shortening passed the proofs
and the same bounded searches, which was run by hand and is not part of
``make formal``.

For mutant 10, a monitor bound to ``accumulator`` raises an error when
``rd_req[1]`` and ``acc_read`` are high in the same cycle. It ran over the
eight runs of ``design.json`` with the project's simulator, 21 s in all, and
every run ended BENCH PASS with the two never together.

===========  ================  ============  ===============  ===============
Run          template request  accumulation  least gap,       least gap,
             cycles            reads         template to      accumulation to
                                             accumulation     template
===========  ================  ============  ===============  ===============
workload     0                 11,989        none             none
capacity     0                 13,020        none             none
frames       270               33,598        7,642            1
edges        144               56,928        5,519            1
impairments  180               37,040        13,980           1
timing       72                11,900        10,737           1
resets       54                18,235        10,999           1
config       36                42,479        10,683           1
===========  ================  ============  ===============  ===============

The gap of one cycle is the last accumulation read in the cycle after a
detection, when ``acc_abort`` is raised. The template's first request comes
in the next cycle, when accumulation is no longer active. On a copy of
reception control in which a detection no longer stops accumulation, the
``frames`` run met the two 3,890 times and the monitor failed it, while the
bench alone still reported BENCH PASS on that copy.

Mutant 10 is shown by simulation only, not proved, and its mutated RTL was
not simulated. The monitor covers every cycle in which the mutant's grant
could differ from the original's. The loop proof in ``make formal`` has no
spoiled case and ``make formal-bad`` lists it as skipped. These proofs do
not change sign-off's count.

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
