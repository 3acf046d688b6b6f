mutants: the mutant bar on the frozen RTL
=========================================

Sign-off draws 30 mutants over all modules of the RTL, of which the bench must
catch 26, and 20 more in control logic, of which it must catch 14. A mutant
that sign-off's own proof shows unable to change an output is replaced by
another from the same draw. One that the proof leaves undecided stays in the
count as a survivor. From release 2.1 on both bars are met, and
``signoff/pending`` holds no mutant row.

Release 3.0 with time-sync packets first
----------------------------------------

The output buffer's two last changes (the time-sync mark taken in its own
cycle and time-sync packets first when they fit, and the dump's abort over
its whole request state) changed the draw. Sign-off's mutants check ran at
both levels on commit 9adb2d9 (``signoff run signoff/uwbrx.toml --only
design,bench,mutants -j 4``, 439 s, and the same with
``signoff/uwbrx_160.toml``, 510 s). Both drew the same 54 mutants with the
same verdicts, and both bars are met.

=======  ========  ====  ===========  ====================================
Draw     caught    bar   proved       survivors
                         equivalent
=======  ========  ====  ===========  ====================================
all      28 of 30  26    3            10, 24
control  16 of 20  14    1            91, 97, 98, 104
=======  ========  ====  ===========  ====================================

The survivors are sites of the table below, with control mutant 103 now
numbered 104, and each is answered by the same job. Mutant 110 of the former
draw (``seg_pause``) is not drawn, and control mutant 103 is now the owed
flag's condition inverted (rx_control.v:538), caught by ``test=timing``. ``make formal`` passed on this tree with
every job, ``segment_abort`` and ``time_sync_room`` among them.

Release 3.0 with two time-sync stores
-------------------------------------

Sign-off's mutants check ran at both levels on the RTL and bench of this
tree, unchanged since commit 6558c8b (``signoff run signoff/uwbrx.toml
--only design,bench,mutants -j 4`` and the same with
``signoff/uwbrx_160.toml``). It caught 28 of 30 in the all draw and 15 of 20
in control logic at both levels, so both bars are met. The check was not
run again on this tree.

=======  ========  ====  =============================
Draw     caught    bar   survivors
=======  ========  ====  =============================
all      28 of 30  26    10, 24
control  15 of 20  14    91, 97, 98, 103, 110
=======  ========  ====  =============================

The first six survivors are those of the first step, where control mutants
91, 97, 98 and 103 were numbered 92, 98, 99 and 104, and each is answered by
the same job as before. Mutant 110 is new.

====  =======  ==============================================  ======================  ======================
No.   Draw     Mutation                                        Outcome                 Test or proof
====  =======  ==============================================  ======================  ======================
10    all      template reader granted while accumulation      no output changes in    ``formal-monitor``
               reads (accumulator.v:168)                       the bench runs
24    all      capture ``word`` never reset                    no output changes       ``sample_word_reset``
               (sample_capture.v:31)
91    control  ``sym_pos`` loaded in every cycle but the       no port can show it     ``sym_pos_load``
               last decision step (template_unit.v:732)
97    control  abort ignored by ``peak`` alone                 no port can show it     ``peak_abort``
               (leading_edge.v:222)
98    control  ``error_high_imag`` loaded in every cycle but   no port can show it     ``error_high_load``
               its own step (template_unit.v:720)
103   control  template build's term lost from ``use0``        no port can show it     ``build_half_use``
               (rx_control.v:204)
110   control  ``in_segment`` held at 1 in the pause term of   no output changes,      ``seg_pause_segment``
               ``seg_pause`` (out_buffer.v:551)                proved
====  =======  ==============================================  ======================  ======================

The lines of the first six are those of this tree. Only mutant 110's line
was taken from the draw, so the others were matched by their logic. Each
job's script was applied to this tree's file, and it changes the drawn
register or term and nothing else: the grant of ``rd_req[1]`` at line 168,
the reset of ``word`` at line 33, ``sym_pos`` in the ``UPDATE_HIGH`` step
(line 734), ``peak`` under the abort at line 222, ``error_high_imag`` in the
``ERROR_HIGH`` step (line 722) and the build's term of ``use0`` at line 204.
Every one of them still targets the site that it answers.

Mutant 110 raises ``seg_pause`` for a packet that waits outside a CIR
segment too. The output buffer reads the pause only in its stream state,
where it decides whether a packet may start, and the CIR dump reads it only
in its own stream state, where it holds back the next read. The buffer's
stream state is entered from the header or the last word of a packet behind
the segment, and the dump's from the cycle of the buffer's grant, in which
the buffer writes the header. In every one of these cycles ``in_segment`` is
set, so the pause that either unit reads is the original's.

The proof ``seg_pause_segment`` runs the original and the mutated buffer,
each with a dump of its own, on the same free inputs. By induction, every
output of the two pairs and every write to the output memory are equal in
every cycle. The pause between the units is left out, and its copies may
differ only while neither unit is in its stream state. The auxiliary claims
hold the dump's words in step with the segment, 124 words counted over the
buffer's count, the dump's held words and its reads to come. The dump's
read is granted in any cycle that it asks and returns two cycles later, as
read in the accumulator's RTL. The host clock is the core clock, the
macros' read data are zero, and the slot stores load in every cycle, so the
memory's write ports are compared in place of its contents.

=================  ======  =====  ======  =======================================  ===========
Job                Mutant  Depth  Proof   Spoiled copy                             Spoiled
                                                                                   failure
=================  ======  =====  ======  =======================================  ===========
seg_pause_segment  110     4      3 s     pause never raised, so a waiting packet  step 5
                                          no longer holds the dump's reads
=================  ======  =====  ======  =======================================  ===========

``make formal THREADS=4`` at commit 5ddd278 passed in 228 s on 2026-12-25,
with the eleven proofs, the grant monitor over the ten runs of
``design.json`` and its spoiled case, and the eleven spoiled tasks, each
ending in a counterexample.

Two further searches were run by hand and are not part of ``make formal``.
The proof task on the spoiled copy, with every auxiliary claim, does not pass
(its induction step fails). A bounded search that compares the two pauses
alone ends at step 3, so the mutant does change the register.

With the dump's abort free, the harness also showed a case outside the
mutant. An abort in the cycle in which the buffer takes the dump's segment
request stops the dump before the grant, because ``seg_abort`` covers a
request only in the grant's own cycle. The buffer then writes the header and
waits in its stream state for words that never come, and a bounded search
held it there for eight cycles with the dump idle. Only a clear of the core
half ends that wait. The abort is ``stop_all`` registered in reception
control. Whether it can be raised in that cycle was not checked at the die's
ports, and the RTL was not changed.

Release 3.0 first step, both grades
-----------------------------------

The bench now runs at both core clocks (``runs/bench_3_0.rst``) on release
2.1's RTL with ``REV`` at 0x0000_3000. Sign-off's mutants check ran at each
level on the RTL and bench of commit 7c6625d, in a clone without the lock
(``signoff run signoff/uwbrx.toml --only design,bench,mutants -j 4`` and the
same with ``signoff/uwbrx_160.toml``, side by side, 2026-12-25, 463 s and
493 s)::

    uwbrx      all: 90 % (at least 85), 27 of 30 caught (4 others proved equivalent)
               control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
    uwbrx_160  all: 90 % (at least 85), 27 of 30 caught (4 others proved equivalent)
               control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

The bench then gained plusargs for the at-speed pattern's tester clocks
(host period, watchdog scale, and a measuring window that grows with a
slower host clock), which change no run of the design files. The same check
on the RTL and bench of commit 26b7622 (2026-12-25, 351 s and 362 s) gave
the same verdicts at both levels, mutant by mutant.

Both levels drew the same 55 mutants (30 and 20 counted, five proved
equivalent) with the same verdicts. Eight were caught by a different run at
6.25 ns than at 7.518 ns. The survivors are release 2.1's, 10, 24 and 33 in
the all draw and 92, 98, 99 and 104 in control logic, each answered by the
test or proof in the table below. Mutant 103 is caught at both clocks by
``test=timing,seed=6``. The run that catches it at 6.25 ns was not
re-probed for its read and gap times, which a probe chose at 7.518 ns
(``runs/bench_2_1.rst``).

Release 2.1 draw
----------------

The draw on release 2.1's frozen RTL (commit 18f8bca) was read from the
whole run signoff_07 (``build/signoff/uwbrx/mutants/mutants.csv`` of that
run). The mutants check passed in 2,727 s. The all draw holds release 2.0's
30 mutants at the same numbers, and the bench now catches mutant 6
(``frames``, seed 3, template spans) and mutant 23 (``resets``, seed 7,
``scan_en`` at 1 on every sample FIFO entry). The control draw moved with
the new lines of reception control: release 2.0's survivor 103 is 104 here,
release 2.0's survivor 110 (``template_late``) was not drawn, and a new
survivor 103 lies on the lost count's owed flag.

=======  ========  ====  ===========  ======================
Draw     caught    bar   proved       survivors
                         equivalent
=======  ========  ====  ===========  ======================
all      27 of 30  26    4            10, 24, 33
control  15 of 20  14    1            92, 98, 99, 103, 104
=======  ========  ====  ===========  ======================

====  =======  ==============================================  ======================  ==========================
No.   Draw     Mutation                                        Outcome                 Test or proof
====  =======  ==============================================  ======================  ==========================
10    all      template reader granted while accumulation      no output changes in    ``formal-monitor``
               reads (accumulator.v:168)                       the bench runs
24    all      capture ``word`` never reset                    no output changes       ``sample_word_reset``
               (sample_capture.v:31)
33    all      ``le_start`` never reset (rx_control.v:336)     no output changes       ``le_start_reset``
92    control  ``sym_pos`` loaded in every cycle but the       no port can show it     ``sym_pos_load``
               last decision step (template_unit.v:716)
98    control  abort ignored by ``peak`` alone                 no port can show it     ``peak_abort``
               (leading_edge.v:221)
99    control  ``error_high_imag`` loaded in every cycle but   no port can show it     ``error_high_load``
               its own step (template_unit.v:704)
103   control  owed flag set whenever a waiting data packet    a port can show it      ``lost after waiting``
               does not meet an event or a stop                when a data packet      (``timing``), after
               (rx_control.v:533)                              waits behind another    release 2.1's sign-off
                                                               write and then finds
                                                               no room
104   control  template build's term lost from ``use0``        no port can show it     ``build_half_use``
               (rx_control.v:203)
====  =======  ==============================================  ======================  ==========================

Mutant 103 keeps a data packet's later loss out of the frame's count. A
data packet is dropped at once when it finds no room, in the cycle in which
it is offered, and the owed flag then plays no part. Only a packet that waits
while the buffer writes another packet, and then finds no room, is dropped
later, and release 2.1's stalled frame never builds that case
(``runs/bench_2_1.rst``, Data packets lost back to back). The proof
``lost_count`` holds the owed flag exact on the RTL.

After release 2.1's sign-off the ``timing`` run gained the case ``lost after
waiting``, in which the packet of data symbols 0 to 15 waits behind CIR
segment 0 and then finds no room (``runs/bench_2_1.rst``, Data packet lost
after waiting). Sign-off's mutants check on commit 25a1147, which adds that
case to release 2.1's bench and changes no RTL (``signoff run
signoff/uwbrx.toml --only design,bench,mutants -j 4``, 2026-12-25, 414 s),
drew the same 50 mutants and caught 103 with ``test=timing,seed=6``::

    all: 90 % (at least 85), 27 of 30 caught (4 others proved equivalent)
    control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

The same check on commit ba670ae, whose ``config`` run also gained the case
``lost owed at the event`` (2026-12-25, 425 s), gave the same verdicts, 27
of 30 and 16 of 20. The release run of release 2.1 reads its own commit's
bench, so its mutant record stays at 15 of 20 in control logic. Survivors 99 and 104 (release 2.0's 99 and 103) each rest on an
assumption of their proof: window 1's last groups at least 26 cycles apart
(the symbol timing gives 99), and no accumulation completing while the
template build runs, read in the RTL and not proved.

Release 2.0 draw
----------------

The draw on release 2.0's RTL was read from CI's function check in the run
at commit f40d5e5 (``build/ci/function/mutants/mutants.csv`` of that run,
whose RTL equals this tree's file by file). The bench caught 25 of 30 in the
all draw, four others being proved equivalent, and 15 of 20 in control
logic, one other being proved equivalent. The mutants check took 473.5 s.
The all draw is one short of its bar, and the control draw passes.
The whole runs signoff_04 and signoff_05 drew the same 50 mutants with the
same verdicts (mutants check 656 s and 651 s). In signoff_05 sign-off's
second proof of survivors 6, 10 and 33 stopped at its CPU limit, and that of
23 and 24 ended with an output of its miter asserted in frames 12 and 7, on
a model that holds the registers away from the mutant at zero.

=======  ========  ====  ===========  ====================
Draw     caught    bar   proved       survivors
                         equivalent
=======  ========  ====  ===========  ====================
all      25 of 30  26    4            6, 10, 23, 24, 33
control  15 of 20  14    1            92, 98, 99, 103, 110
=======  ========  ====  ===========  ====================

Survivors
~~~~~~~~~

====  =======  ============================================  ====================  =========================
No.   Draw     Mutation                                      Outcome               Job
====  =======  ============================================  ====================  =========================
6     all      ``range_bits[6]`` of the template unit read   a port can show it,   none, listed as a bench
               inverted (template_unit.v:294)                the bench never does  weakness
10    all      template reader granted while accumulation    no output changes in  ``formal-monitor``
               reads (accumulator.v:168)                     the bench runs
23    all      scan enable of sample FIFO entry 6's clock    shows in scan shift   ``scan-shift-mutant23``
               gate held at 0 (clock_gate.v:8)               only
24    all      capture ``word`` never reset                  no output changes     ``sample_word_reset``
               (sample_capture.v:31)
33    all      ``le_start`` never reset (rx_control.v:332)   no output changes     ``le_start_reset``
92    control  ``sym_pos`` loaded in every cycle but the     no port can show it   ``sym_pos_load``
               last decision step (template_unit.v:716)
98    control  abort ignored by ``peak`` alone               no port can show it   ``peak_abort``
               (leading_edge.v:221)
99    control  ``error_high_imag`` loaded in every cycle     no port can show it   none
               but its own step (template_unit.v:704)
103   control  template build's term lost from ``use0``      no port can show it   none
               (rx_control.v:199)
110   control  ``template_late`` only while the frame is     a port can show it    none, open
               finishing (rx_control.v:183)                  at event 0x06, the
                                                             bench never does
====  =======  ============================================  ====================  =========================

Mutant 10 is release 1.2's survivor 10 at its new line. Mutant 12, which
sign-off proved equivalent, is release 1.2's survivor 13 limited to the
streaming state, and ``dump_start_busy`` still covers it. Release 1.2's
survivor 34 is mutant 29 here, and the bench now catches it (``resets``,
seed 7).

Proofs in make formal
~~~~~~~~~~~~~~~~~~~~~

The jobs follow the pattern of release 1.2 (see `Proofs of the survivors`_).
A mutation that removes a register's reset is rebuilt with the register in a
block of its own that loads the non-reset value in every cycle, as a flop
whose reset pin is tied off does. The original register sits beside the
mutated unit in the wrapper, with its reset. The reset is free in every
cycle after the first, so resets may come at any time. Control mutants 92
and 98 change the condition under which a register loads, and are rebuilt
in the same way from their descriptions. The template unit reads
``position_bit`` above its declaration, which the formal front end takes only
with ``--allow-use-before-declare``. The RTL is frozen, so ``sym_pos_load``
sets that option.

=================  ======  =====  ======  =======================================  ===========
Job                Mutant  Depth  Proof   Spoiled copy                             Spoiled
                                                                                   failure
=================  ======  =====  ======  =======================================  ===========
dump_start_busy    12      3      1 s     dump for every tested half, also during  step 7
                                          a dump, fill of one group
le_start_reset     33      2      1 s     ``le_start`` kept through a reset        step 2
sample_word_reset  24      2      1 s     ``word_valid`` also out of the reset     step 2
sym_pos_load       92      4      1 s     ``sym_pos`` loaded with the live energy  step 28
                                          bit
peak_abort         98      3      0 s     ``peak`` also kept through the start     step 8
loop_check         none    12     2 s     none, skipped                            none
=================  ======  =====  ======  =======================================  ===========

``make formal THREADS=4`` at commit 4006442 passed in 140 s on 2026-12-24,
with the six proofs, the five spoiled tasks, the grant monitor over the nine
runs of ``design.json`` and its spoiled case. The spoiled task of
``sym_pos_load`` took 85 s of that, a search to step 28 over a whole
decision, and every other part took 2 s or less beside the monitor.

In mutant 33, ``le_start`` is loaded under reset too. Reception control reads
as idle under reset, so ``half_done`` is low and the register loads 0 at a
clock edge in reset. The proof shows that it then equals the original in
every cycle outside a reset. ``le_start`` is read nowhere inside the unit.
The proof needs every reset to cover a core clock edge. In functional mode
the core reset's synchronizer holds the core in reset until the second clock
edge after the pin's release, and
in test mode the Interface document (Resets) gives ``rst_core_n`` a least
low time of 60 ns, eight core periods.

In mutant 24, the capture word is loaded under reset too, so it differs from
the original while ``word_valid`` is low. The flag is cleared at once by the
reset and set at the first edge after the release, at which both words load
the same sample. The proof shows the flags equal and the words equal whenever
the flag is set. The sample FIFO writes an entry and counts a lost word only
with ``wr_valid``, so it never takes the mutant's word. This holds for a
reset of any length, also with the sample clock stopped.

Mutant 23 in scan shift
~~~~~~~~~~~~~~~~~~~~~~~

With the scan enable of the gate held at 0, the 32 flops of sample FIFO entry
6 take no shift clock while their write enable is low. ``make
scan-shift-mutant23`` ties the pin SCE of
``u_core.u_sample_fifo.g_entry[6].u_clock_gate.u_cell`` low in a copy of the
stitched netlist, finds the chains that hold a flop on that gate's clock, and
requires the shift simulation to fail those chains and pass the others. On
the placed netlist of this tree (``make place THREADS=4``, eight chains of
922 flops) it took 6.7 s::

    chain 6 length 922 lockups 2 expected 922 flush 922 pattern 922 PASS
    chain 7 length 922 lockups 2 expected 922 flush none pattern none FAIL
    SCAN SHIFT FAIL: 7 of 8 chains shift correctly
    PASS: the shift simulation caught mutant 23 in chain 7 and passed the others

Run by hand on a copy of the unchanged netlist, the same commands passed all
eight chains, and the target's test printed its failure line.

Mutant 6, a bench weakness
~~~~~~~~~~~~~~~~~~~~~~~~~~

``range_bits`` collects the magnitude bits of the template span, and the
scale ``kt`` follows its leading one (bit p gives p - 2, from bit 3 up). In
the mutant every reader of bit 6 sees its complement, the register's own
feedback included. The bit that the mutant reads is 1 after the build's start
and becomes the complement of itself OR the word's bit 6 at each word. The
scale differs from the original in two cases.

- The span's largest magnitude is 64 to 127 and an even number of words,
  possibly none, follow the last word with bit 6 set. The mutant reads bit 6
  as 0 and takes a smaller scale.
- The span's largest magnitude is 8 to 63 and ``tmpl_groups`` is odd, so an
  even number of words is read. The mutant reads bit 6 as 1 and takes a scale
  of 4.

A smaller scale wraps template values of 8 or more in their four bits, and
a larger one drops their low bits. Either changes D and E and can change the
position and polarity decisions in the data packets. No run showed a changed packet, because the bench is locked.

A monitor bound to the template unit by hand, outside ``make formal``,
recorded the leading one of every build over the nine runs of
``design.json`` with the project's simulator. Of 49 builds, two in
``frames`` had it at bit 6 (``range_bits`` 0x007f, 8 groups), and in both
the mutant's bit 6 ends at 1, so its scale is the original's 4. The other
47 had it at bit 7 to 14. A copy of the RTL with the mutation made by hand
passed ``frames`` and ``edges`` with scale 4 in both of those builds. No
build of the bench meets either case, so the mutant's scale always equals
the original's.

Mutant 10, grant monitor
~~~~~~~~~~~~~~~~~~~~~~~~

In the mutant, ``grant[1]`` is 1 whenever the leading edge does not request.
The template reader takes a grant only with its own request, and its data
flag only two cycles after such a grant, so the mutant changes nothing unless
the template reader requests during an accumulation read. The monitor flags
that meeting. It ran over the nine runs, 44 s in the simulator, and every
run ended BENCH PASS with the two never together.

===========  ================  ============  ===============  ===============
Run          template request  accumulation  least gap,       least gap,
             cycles            reads         template to      accumulation to
                                             accumulation     template
===========  ================  ============  ===============  ===============
workload     0                 11,989        none             none
capacity     0                 13,020        none             none
frames       270               34,002        7,615            1
edges        144               57,118        5,492            1
impairments  180               37,283        13,953           1
timing       72                12,001        10,700           1
resets       54                18,286        10,976           1
config       36                42,529        10,656           1
defaults     126               58,393        7,478            1
===========  ================  ============  ===============  ===============

On the copy of reception control in which a detection no longer stops
accumulation, the ``frames`` run met the two 3,960 times and the monitor
failed it, while the bench alone reported BENCH PASS.

Control survivors
~~~~~~~~~~~~~~~~~

Mutant 92 loads ``sym_pos`` from ``position_bit`` in every cycle except the
last decision step, where the original loads it. ``position_bit`` changes
only in the step COMPARE_HIGH, seventeen cycles before the last step, so the
mutant holds the decided position when ``sym_valid`` rises. Reception control
reads ``sym_pos`` only in a decision, which needs ``sym_valid``. No port can
show it. ``sym_pos_load`` proves the register equal to the original whenever
``sym_valid`` is set, with the template memory's data free, and uses the
one-hot steps and the held position in the last step as auxiliary claims.

Mutant 98 lets ``peak`` change in an abort cycle, raised by a magnitude of
the peak state or cleared by a start in the idle state. ``peak`` leaves the
leading edge only in report word 2, sent after a delimiter match, and is
compared only in the decide state of a pass. Both need a new pass after the
abort, whose start clears ``peak`` in both units. In search and data the
leading edge is idle and gets no start. No port can show it. ``peak_abort``
proves the register equal to the original except from an abort until the
next start is taken, and the unit idle in that time.

Mutant 99 loads ``error_high_imag`` in every cycle except ERROR_HIGH, where
the original loads it. It is read in UPDATE_LOW (bits 1 and 0) and
UPDATE_HIGH (bits 8 to 2). The mutant's value in those cycles was formed in
WAIT and UPDATE_LOW, from ``imag1``, bits 18 to 11 of ``phase_imag`` and
``error_carry_imag``. None of these change from ERROR_HIGH to UPDATE_LOW.
``imag1`` changes last at NEGATE and next at the following symbol's window,
bits 18 to 10 of ``phase_imag`` change only at UPDATE_HIGH, and the carry
only at ERROR_LOW. An abort or data start clears the step. No port can show
it.

Mutant 103 drops the template build from ``use0``. ``use0`` is read when a
half completes in listen and when accumulation restarts. The build runs from
a detection, which leaves listen, until its end in the delimiter search or a
time-out or template-late event, which restarts accumulation in the same
cycle. At such a restart accumulation's half differs from the build's,
so ``use0`` is read only when the build holds half 1, where the
lost term is 0 anyway. No port can show it. This is release 1.2's mutant 103
on the same logic.

Mutant 110 raises ``template_late`` only while the frame is finishing. Both
forms need ``build_done`` low in the data state, and ``build_done`` stays set
from the build's end until the next build start or abort. The original
raises the event only when the first data window comes before the build is
done (event 0x06, template not ready). The mutant then goes on with the
frame instead. A port can show it in such a reception. The bench has no
case that delays the build, so no run raises event 0x06. The build reads at
most 34 words with accumulation stopped and the leading edge idle, and the
first data window comes at least ``data_offset`` (496 samples or more) after
the first path of the matched delimiter symbol. The search history starts
at zero, so a pattern whose highest set bit is bit h can match after h + 1
judged symbols. A pattern of 0x0001 can thus match on the first, less than
a symbol after the build starts, while the default 0xB4 needs eight. Whether such a setting
makes the build late was not settled.

Jobs removed from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make formal`` failed on the rewritten units. ``noise_sum_reset`` edited a
``noise_sum`` register that the rewritten leading edge no longer has, and
its sed script changed nothing. ``reference_load`` still applied its edit
by text, but the edit matches no mutant of release 2.0's draw and its
induction failed on the rewritten unit. ``gearbox_count`` no longer
elaborated, and the bench now catches its mutation as mutant 29. The three
jobs and their six sed scripts were removed.

Not checked
~~~~~~~~~~~

Sign-off's mutants check was not run again, so its count stays at 25 of 30.
The project's checks answer survivors 10, 23, 24 and 33 but do not change
that count, and survivor 6 is a bench weakness that no check answers. No
proof was written for control survivors 99, 103 and 110, whose outcomes rest
on the RTL as read above. Mutant 99 holds only because no window of the next
symbol reaches ``imag1`` during a decision, which the despreader's timing
gives and the template unit's free inputs do not. Mutant 103 holds only
because accumulation's half differs from the build's, which needs the
accumulator's ``acc_done_half`` beside reception control. Mutant 10 is shown by simulation only. The proof of mutant 33
does not cover a reset in test mode with the core clock stopped from before
the reset to after its release. There the mutant keeps a ``le_start`` pulse
from before the reset, and whether a port shows that was not studied.
Whether the template build can be late within the specification, which
would let a port show mutant 110, was not settled.
``scan-shift-mutant23`` is not part of ``make ci`` or of the project's checks
in ``make signoff``.

Release 1.2 attempts
--------------------

Three attempts on release 1.2's frozen RTL took the all draw from 23 to 25
of 30, one short of its bar, while the control draw passed at 16 of 20.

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
~~~~~~~~~

The sign-off of the frozen RTL in ``runs/route_06.rst`` caught 23 of the 30
counted mutants of the all draw and 16 of 20 in control logic::

    OPEN  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (6 others proved equivalent)

Seven mutants of the all draw survived every run of the bench (3, 10, 13, 17,
22, 29 and 34).

Attempt 2
~~~~~~~~~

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
~~~~~~~~~

The third attempt tried to give sign-off's proofs more time and read the four
control survivors for a bench check. Neither moved a count.

Longer proofs
^^^^^^^^^^^^^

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

Release 1.2 survivors
^^^^^^^^^^^^^^^^^^^^^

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
~~~~~~~~~~~~~~~~~~~~~~~

The four survivors that no output can show were proved in ``make formal``,
and survivor 10 is checked by a monitor over the bench. Of these jobs only
``dump_start_busy`` and the monitor remain in release 2.0 (see `Jobs removed
from release 1.2`_). The text of the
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
~~~~~~~~~~~~~~~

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

Not checked in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

No proof was run for mutants 92, 97, 103 and 107. Their outcomes rest on the
RTL as read above and on the monitored copies, over the eight runs and, for
mutant 97, the 20 variants of the ``timing`` run. The bench still ends no
reception while the leading edge reads a half. ``patience`` was tried at 15
alone. Sign-off's gate simulation was not run in attempt 3, because the bench
did not change. Run final was made with the working copy of
``signoff/uwbrx.toml``, whose uncommitted lines at the time changed only its
``[platform]`` views, which these four checks do not read.
