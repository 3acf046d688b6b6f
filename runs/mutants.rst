mutants: bench checks for the survivors of the mutant draw
==========================================================

The last sign-off of the frozen RTL (``runs/route_06.rst``) caught 23 of the 30
counted mutants of its "all" draw, against a bar of 26, and 16 of 20 in control
logic. Seven survived every run of the bench. Two new checks in the ``resets``
run now catch two of them. The other five can't change any output of the die,
so the bar of 26 can't be met on this draw by the bench.

The figures below come from
``signoff run signoff/uwbrx.toml --only design,bench,mutants -j 4 --out build/mut2/so_1``,
started on 2026-12-23 at 15:56 UTC at commit 18c2294, whose RTL, bench and
``design.json`` are those of commit f44b3fc::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        13 of 13 items passed, 39 s
    OPEN  mutants      1 of 2 items passed, 404 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (6 others proved equivalent)

=======  =================  ============  ===
Draw     before (route_06)  after (so_1)  Bar
=======  =================  ============  ===
all      23 of 30           25 of 30      26
control  16 of 20           16 of 20      14
=======  =================  ============  ===

Survivors
---------

====  ===============================================  ==================================================
No.   Mutation                                         Outcome
====  ===============================================  ==================================================
3     ``noise_sum`` of the leading edge never reset    not reachable, equivalent at the unit's outputs
10    template reader granted while accumulation       not reachable, the two never request together
      reads (accumulator.v:165)
13    dump start in a running dump loads its half      not reachable, no start arrives while a dump runs
      (cir_dump.v:71)
17    first stage of publish-pointer synchronizer      caught in ``test=resets,seed=7``
      bit 7 not cleared by the host reset
22    read enable of ``u_out0`` not held off by        caught in ``test=resets,seed=7``
      ``scan_en``
29    ``ref_i`` of the leading edge also loaded in     not reachable, equivalent where the reference is used
      the peak state (leading_edge.v:246)
34    ``count[3]`` read as 0 in ``count - 4`` of the   equivalent at the gearbox's outputs
      gearbox
====  ===============================================  ==================================================

Caught
------

Mutant 22 lets ``u_out0`` read while ``scan_en`` is 1. The RTL ties the scan
outputs low until the chains are stitched, so a shift there runs the logic with
the SRAM enables held off. The bench now shifts 1,400 ones and 1,400 zeros from
``sample_i[7:0]`` in test mode. Where ``host_tx_data`` stays low throughout, it
leaves two register replies of 0x7E7E_0001 waiting with the host stalled and
takes their bytes with ``scan_en`` at 1. Both fetches made then must repeat the
last word read, so the second packet leaves with that value as its header and
two escapes longer, 26 bytes in all. The mutant reads the real words and sends
24::

    BENCH FAIL [562531.3 ns] test mode: bytes sent with scan_en at 1, where two fetches repeat the last word read: expected 26, seen 24

Where the eight chains pass the shifted level, on a netlist after placement,
the shift overwrites the host half. The fetch is then not judged, which the run
log says.

Mutant 17 leaves the first stage of bit 7 of the published pointer's
synchronizer out of the host reset. Outside test mode the host half opens only
after the pointer has passed the synchronizer again, so nothing shows. In test
mode the bridges are bypassed and a host reset keeps the core half's packets,
so irq comes back as soon as the host half sees the pointer. The bench now
resets the host in test mode with 8, 200 and 336 words published, which between
them set Gray bits 2 to 8, and requires irq back on the same core clock edge
each time (4 on the RTL). With bit 7 set, the mutant shows the pointer a cycle
early::

    BENCH FAIL [624002.3 ns] test mode: irq back 4 3 3 core clock edges after host resets at 8 200 336 words published

Both checks were also seen to fail on copies of the RTL with the mutation made
by hand, from zero, all-ones and random starts, while the previous bench passed
those copies. The ``resets`` run passed on route_06's synthesized and final
netlists as sign-off's gate simulation had flattened them, built with its
Verilator command. The synthesized netlist ran from all-ones and one random
start and took the RTL's path. The final netlist ran from all-ones and three
random starts, where the chains were found and the fetch check was skipped.

Not reachable
-------------

In mutant 3, ``noise_sum`` is still cleared on every start, before it is read
in the noise and product states. A proof by induction over ``leading_edge``
alone, with a second copy of the register that has no reset, shows that the two
agree whenever the unit is not idle.

For mutant 10, the Interface gives accumulation the first claim on port A. The
template build starts at a detection, which stops accumulation, and reads at
most 34 groups. Accumulation restarts only after the frame, and its first
symbol writes without reading. A bench copy with monitors on ``rd_req[1]`` and
``acc_read`` ran the eight runs and a directed case with zero data symbols, a
four-symbol delimiter of zeros that matches on the first symbol judged and a
template of 16 groups. The two never met. The least gap from a template read to
the next accumulation read was 121 cycles, in the directed case.

For mutant 13, reception control asks for a dump only while no dump runs and
none was just started. A proof by induction over ``rx_control`` and
``cir_dump`` together shows that a start never meets a busy dump unit. The
Interface gives no outcome for a dump request while a dump runs.

In mutant 29, the extra load in the peak state is overwritten in the reference
state of the same pass, and the delimiter search takes ``ref_i`` only in the
cycle after the leading edge reports a detection. A proof by induction over
``leading_edge`` shows that the loaded copy and ``ref_i`` agree in that cycle
and the one before.

In mutant 34, ``count`` reaches 8 at most, and then the mutant holds 12 for one
cycle where the original holds 4. Both then emit a group with nothing kept. A
proof by induction over the two gearboxes side by side shows equal outputs.

The proofs were run with SymbiYosys from the build folder and are not part of
``make formal``. Each of them failed once the copy or the unit was spoiled on
purpose.

Bench run times
---------------

Wall times of one run each, from sign-off's bench in so_1 (Verilator) and from
the project's simulator on the same sources with four threads.

===========  ==========  ==========
Run          Verilator   simulator
===========  ==========  ==========
workload     0.27 s      1.14 s
capacity     0.29 s      1.18 s
frames       1.66 s      6.86 s
edges        1.60 s      6.10 s
impairments  2.60 s      9.75 s
timing       0.57 s      2.34 s
resets       1.11 s      5.17 s
config       1.15 s      3.64 s
===========  ==========  ==========

The ``resets`` run now simulates 748 us instead of 566 us. Built alike and run
three times each, the RTL run took 0.54 s to 0.57 s before the change and 0.62
s to 0.68 s after it. On the final netlist it takes 14.1 s of CPU time in place
of 12.9 s.

Not checked
-----------

Sign-off's own gate simulation was not run on the new bench, only the netlists
of route_06 as described above, and no later layout's netlist. The test-mode
reopen check compares the latencies with one another and sets no bound of its
own. The Specification says that with ``dump_every_half`` set every half that
the leading edge finishes is dumped, while reception control skips a half that
finishes during a running dump. That case was read in the RTL and not
simulated.
