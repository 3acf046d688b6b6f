# Eder-UWBRX

Eder-UWBRX is an impulse-radio UWB ranging and data receiver die on IHP
SG13G2. It takes 3-bit complex baseband at 499.2 MS/s from an off-chip front
end, correlates it against a length-31 ternary preamble code, accumulates a
496-bin channel impulse response in eight SRAMs, finds the first path and the
start-of-frame delimiter, and despreads and decides the data symbols. A
byte-wide host port carries the configuration in and reports, data bits,
CIR dumps and time-sync captures out. The core runs at 133 MHz, and release 3.0
adds a grade at 160 MHz; the die is 2.5 mm square with an 88-pad ring, seal ring and fill.

![Routed die](doc/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
pins, registers, packets and resets are in
[doc/interface.rst](doc/interface.rst), the board-level notes in
[doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

## Status

Release 2.1 is the signed-off release: commit ccc7427 with the database of
run signoff_08 (`runs/signoff_08.rst`, `runs/release_2_1.rst`). Release 3.0
is in progress on this branch, and its figures below are from run
signoff_10 (`runs/signoff_10.rst`): the layout of commit 9adb2d9, signed
off on commit b2f32bf, whose design inputs are the same. Run signoff_11
(`runs/signoff_11.rst`) built the same layout again from commit a9b428f,
whose RTL, constraints and layout scripts are 9adb2d9's, and signed it off
on commit 7e9331a with the bench's core-reset drop scan
(`runs/drop_reset.rst`): every sign-off figure equals signoff_10's, and
the verdicts at both levels are those below. Later commits add records
alone.

Six receiver defects of release 2.1 were mended in the RTL, each with a
bench case that fails on the RTL before the mend (`runs/mends_3_0.rst`):
`irq` now stays high until the last packet's check byte has moved, a
frame's report comes before its event, the output buffer drops no report,
event or time-sync packet while it has room, the template and the
delimiter's reference round toward zero, the loop's offset spans -1024 to
1023, and the phase references follow a 1 kHz carrier offset through the
delimiter search into the data phase. After a first layout (run
signoff_09) the output buffer changed twice more: time-sync packets go
first when they fit, so that none is lost with room at either clock, and a
stop in the cycle in which the buffer takes a CIR segment's request no
longer leaves it waiting for the segment until a reset. The die was laid
out again at 133 MHz on release 2.1's floorplan, pads and macros (run
signoff_10, `make signoff` in the working folder). On that GDS the
sign-off command ended **`SIGNOFF PASS`** (29 checks passed, the lock compared) at level
`uwbrx`, and **`SIGNOFF OPEN`** at level `uwbrx_160` on slack alone (28 checks
passed), whose setup and reset recovery at 6.25 ns this layout, closed for
7.518 ns, does not meet (`signoff/pending`). Closing the RTL and
layout at 160 MHz is release 3.0's second step and has not been started.

## Release 3.0, receiver mends

Closed:

- The six defects, each mended at its cause, with its case in the bench
  and the rule in the Specification, the Interface document (Releases lists
  what a host sees differ) and the reference model (`runs/mends_3_0.rst`).
  The bench gained one run, `data`, so each design file lists ten. Sign-off's
  lock, design and bench pass at both levels, and at level `uwbrx` the
  bench, gate simulation, coverage and mutants passed in signoff_10 and
  again, with the drop scan, in signoff_11.
- Time-sync packets: a mark asks the output buffer in its own cycle, and a
  time-sync packet that fits goes ahead of a data packet (one without room
  lets the data packet be written or dropped as before). A bounded check
  from reset (`time_sync_room` in `make formal`, depth 41, nine marks at
  the fastest spacing that the `time_sync` rule allows at the core) finds
  no time-sync, report or event request lost while the buffer has room;
  beyond that depth the claim rests on the derivation in the output
  buffer's RTL. The same check fails on the request a cycle after its mark
  and on data ahead of time sync. Putting time sync first in every case was
  tried and failed the `config` run's stalled frame.
- A stop (`rx_enable` cleared) in the very cycle in which the output buffer
  took the dump's segment request left the buffer waiting for the segment's
  words until a reset; the same logic was in release 2.1. The dump's abort
  now covers its whole request state, and `segment_abort` in `make formal`
  proves by induction that the buffer never streams a segment that the
  dump is not serving (its spoiled task, the old logic, fails). The bench
  case `abort_scan` (`make bench-abort`, outside the design files) drives
  stops into that cycle from the pins. It passes at both clocks and fails
  on the old logic at both (`make bench-abort-bad`, `runs/mends_3_0.rst`).
- The documents give the delimiter time-out that every arrival needs
  (at the reset `sfd_timeout` of 64 no preamble is received at every
  arrival, so a host must write `SFD`), test mode's exceptions to a core
  reset, and fourteen rules that a host or board could not find before.
- Cells at the start of placement 727,152 um2 (52.35 % of the L, inside the
  floorplan check's band of 52 +/- 0.5 %), against 718,575 um2 in release
  2.1; 4,147 um2 are left below the band's top.
- CI: 14 of 14 steps on a fresh clone of commit 3cc8229 in 12 min 31 s. On a clone of the same commit with the fault `dropped_no_reset` applied, CI's `bench` step fails on the `resets` run at rising core edge 7.
- Mutants at both levels: 28 of 30 and 16 of 20 on the last RTL; the six
  survivors are answered by the project's proofs and monitor
  (`runs/mutants.rst`). `make bench-faults` catches 22 of 24 faults; the
  two listed misses of release 2.0 (`lost_increment_late`,
  `template_late_finishing`) stay.
- A core reset clears `ERRORS.dropped` in every cycle: the `resets` run
  scans a core reset over 24 core edges of one drop, with the clocks
  stopped in turn so that each pass restarts the core from the same
  state, and reads `ERRORS` right after power-up. The output buffer's
  drop pulse without its reset value fails the scan at both clocks in
  Verilator (fault files `dropped_no_reset` and `dropped_no_reset_160`)
  and the power-up read in the four-state simulator
  (`runs/drop_reset.rst`). Gate simulation passed this bench in
  signoff_11. A report or event drop was not scanned.

Open:

- Level `uwbrx_160` on signoff_10's GDS: setup at 6.25 ns is -0.499 ns at
  the slow corner in the functional mode (151 endpoints, a matched-filter
  sum into an accumulation SRAM's write data first; +0.222 ns typical,
  +0.528 ns fast), and the core reset's recovery to the accumulator's
  `add_select` registers is -0.224 ns (14 endpoints, +1.006 ns at
  7.518 ns), because the layout was closed for 7.518 ns. Every other check
  passed there. The row `uwbrx_160:slack` in `signoff/pending` lists both.
  Closing the RTL and layout at 160 MHz (constraints for the scan inputs'
  crossing bound, the flow's stage reports of every path group, clock skew
  on the SRAM and code registers, hand-off views at both grades, the
  at-speed replay on the final netlist and the release runs) is release
  3.0's second step and was not started.
- The worst static drop of signoff_09 (1.26 % on VDD, in the channel
  between the east accumulation SRAM pair, against release 2.1's 0.99 %)
  was not traced. On signoff_10's layout it is 1.12 % (13.4 mV) at a clock
  buffer in the same channel ([doc/ir_vdd.png](doc/ir_vdd.png)), where the
  project's map shows a narrow band of higher drop between the two
  macros.
- With the template rounded toward zero, the `impairments` run's 20 ppm
  frame loses more than its allowance of 4 of 400 symbols against what was
  sent on seeds 1, 4 and 6 (7, 5 and 5; 29 of 3,600 on seeds 1 to 9
  against 19 before the mend, on the RTL of signoff_09); the design file's
  seed 5 passes, and the die equals the model on every seed. `make
  bench-simulators` lists these runs as failing. It was not run again on
  the last RTL.
- The data phase's phase reference starts at the delimiter's rotation,
  whose magnitude is far smaller than the old start of 16384, so the first
  decided symbols weigh more in it with `phase_track` at 1. The rounding
  mend alone, with release 2.1's phase references, lost as many symbols in
  the 20 ppm frames above (30 of 3,600), so the start was not scaled.
- The `data` run's drift frames and `make bench-long` (the 20 ppm frame of
  27,000 data symbols, outside CI, about 50 s) allow one symbol in a
  hundred to differ from what was sent, as every frame with a rate offset
  does; every decision is checked against the model exactly.
- The bench's simulation time by sign-off's measure is 44 s in
  signoff_10, and 43 to 53 s in runs made while other simulations loaded
  the machine, above the 40 s that the design files declare, which
  sign-off reports as a note.
- No independent review of the mends' rule changes (the output buffer's
  priority among them) was held, so the design review has no entries for
  them.

## Release 2.1 and what followed it

Release 2.1 completes the testbench, fixes the lost count that it and the
proofs found wrong, adds the revision register `REV` and lays the die out
again on release 2.0's floorplan, with the ADC corner at release 2.0's
coordinates, (1459.20, 1459.08) to (2144.64, 2143.26), and the same pads
and macros. A host program written for release 2.0 runs unchanged; the
Interface document (Releases) gives what a host sees differ.

Since the release, the bench has gained two cases, each with a fault file
that it is seen to fail on (`runs/bench_2_1.rst`): `lost after waiting` in
the `timing` run, a data packet that waits behind CIR segment 0 and then
finds no room, and `lost owed at the event` in the `config` run, where a
gap in the sample stream ends the frame with event 0x03 while such a packet
waits, so that its loss must count in that event. With the first, sign-off's
mutant check on commit 25a1147, which changes no RTL, caught control mutant
103 as well: 27 of 30 and 16 of 20 (`runs/mutants.rst`). The release's own
record keeps 15 of 20. Release 3.0's output buffer writes a packet behind a
streaming CIR segment instead of holding it, so these two cases keep their
checks but no longer make a packet wait, and the faults are caught by
`lost while waiting` (`timing`) and `lost while waiting at the event`
(`config`) instead.

Open:

- The metal revision of `REV` (`make revision-eco`, `runs/revision_eco.rst`)
  was shown on a copy of signoff_07's database: bit 0 set with Metal2, its
  fill and Via1 alone changed, and `REV` read as 0x0000_2101 in gate
  simulation. Sign-off's DRC, LVS and antenna checks passed on the edited
  GDS; timing, equivalence and the other checks were not run on it. The
  same target ran on signoff_09's database at commit d7b8c1e and runs on
  signoff_10's at commit 0c017e1 (`REV` 0x0000_3000 to 0x0000_3001,
  Metal2 with its fill, Metal3, Via1 and Via2 changed); it stays outside
  the build and CI.
- Bench weaknesses, listed and not mended: the stalled frame loses its data
  packets one data symbol apart, so release 2.0's lost-count fault is held
  by the proof `lost_count` alone; no frame within the specification's
  settings was seen to raise event 0x06 (`runs/bench_2_1.rst`). `make
  bench-faults` therefore fails on two of its fifteen faults, which stay in
  as listed misses. The two waiting cases rested on read and gap times that a
  probe chose (release 3.0's `lost while waiting` cases search for theirs
  frame by frame), since the documents give no time from a data window to its
  packet; outside the probed spans a case still passes and no longer
  catches its fault, which only the fault files show. A frame that ends on
  its last symbol (event 0x01) raised its event only after its last data
  packet was settled in every probe, so the output buffer's part of the
  count is reached through event 0x03 alone; events 0x04 and 0x05 were not
  tried. With the host reading nothing the output
  buffer took 257 two-word replies (514 words) before a read waited: the
  host port's two words taken ahead no longer count against the 512-word
  room, which the Interface document (Output buffer) now states; the
  bench's `report_behind_data` case still assumes that 256 replies fill the
  buffer, and its checks hold.
- The test-mode cases judge four units' clock gates only (sample FIFO, host
  receive FIFO and parser, configuration registers, `ERRORS`); the
  Interface document gives no defined outcome for the others with
  `scan_en` at 1.
- The size is 33,824 instances against the estimate of 32,000
  (`runs/size_units.rst`). The 8-tap despreader stays out: its window
  schedule at 8 taps leaves one cycle where the loop needs six.
- The narrowest sign-off margin is the host port skew in the functional
  mode, 0.435 ns against 0.6 ns; the test modes' port skew is 0.643 ns
  against 1.2 ns.
- Sign-off's early run on a placed DEF (CI's `early` step) adds the layout
  flow platform's pad and bond pad LEF to the configured views, which its
  configuration cannot change; whole runs read the kit's views alone.
- The design is flat with one level, so there is no flat timing across
  levels to check.

## Release 3.0, first step

Release 3.0 is the same die closed for a core clock of 160 MHz as well as
133 MHz, signed off on one GDS at two levels: `uwbrx` with the
specification's limits, and `uwbrx_160` (`signoff/uwbrx_160.toml`), whose
own limits differ only in the functional period of `clk_core` (6.25 ns) and
its setup uncertainty (0.1875 ns). Its first step changes no RTL for timing
and readies the specification, bench and constraints for the second, which
closes the RTL and layout at 160 MHz against the bench as it now stands.
Figures below are from commit d8e5520 and the runs named.

Closed in this step:

- `REV` reads 0x0000_3000. The Specification, the Interface document and
  the integration notes give both clocks and every figure that follows the
  core clock, and say which are bounds. The host port is open again at most
  120.0 ns after a core or host reset at either clock (release 2.1's
  document gave 122.6 and 147.5 ns).
- The bench and model hold at both clocks (`runs/bench_3_0.rst`): all nine
  runs pass at 7.518 ns and 6.25 ns, every check at 7.518 ns is as strict as
  before or stricter, and sign-off's lock, design and bench pass at both
  levels in the working folder on d8e5520 (13.9 s and 14.9 s of simulation
  by sign-off's measure) and in CI. `make bench-faults` catches 18 of its 20
  faults, among them five for the checks that changed with the clock; the
  two misses are release 2.1's. Sign-off's mutants check catches 27 of 30
  and 16 of 20 at each level, the same 55 mutants with the same verdicts
  (`runs/mutants.rst`).
- Each grade's functional SDC sets the core period once over a common body,
  and `make GRADE=160` builds any target at the 160 MHz grade; the default
  stays release 2.1's 133 MHz build. CI runs `lock,design,bench` and the
  early constraint audit at both levels (14 of 14 steps on a fresh clone of d8e5520 in 6 min 54 s).
- The at-speed test (`doc/at_speed_test.rst`, `runs/at_speed_3_0.rst`):
  `make at-speed-pattern` writes a tester pattern at 6.25 ns from four bench
  runs on harmonic tester clocks (sample 12.5 ns, host 25 ns), which put
  every sample and host edge 3.125 ns from a core edge. Its replay passes on
  the RTL and on the trial netlist, holds with any clock moved by up to
  2.5 ns, and fails on a spoiled expected byte. It toggles the launching
  net of 865 of the trial's 1,000 worst setup paths (86.5 %). The bench
  gained the plusargs that such a pattern needs (clock phases, sample and
  host periods, a watchdog scale), which leave every run unchanged when
  they are absent. With `+time_sync_grid` its `time_sync` cases at the least
  spacing rise and fall in the middle of a sample period, so that the
  pattern keeps its margins (`runs/at_speed_time_sync.rst`).
- The trial layout at 160 MHz through global route (`runs/trial_160.rst`):
  719,952 um2 of cells at the start of placement (52.08 %, 11,347 um2 left
  in the floorplan check's band), three failing endpoints, all scan inputs
  into the chains' first flops under the one-period crossing bound
  (-0.178 ns), every other class met, the code registers' fanout into the
  matched filter at +0.011 ns and the SRAM reads at +0.034 to +0.076 ns,
  each with a fix that adds no synthesized cell. Hold +0.100 ns at the fast
  corner. Power (88.6 mW) and IR drop (0.98 %) there are estimates on
  global-route parasitics at the typical corner.

Open:

- Release 3.0 itself: RTL and layout closed at 160 MHz and sign-off at both
  levels on one GDS. Only `lock`, `design`, `bench` and `mutants` were run at
  level `uwbrx_160`.
- The flow's own stage slack reports read only the path groups named after
  clocks, so they showed `clk_core` at +0.034 ns in the trial and missed the
  failing crossing bounds, which only `make setup-classes` shows; the
  second step must judge closure by both.
- The trial's power did not rise with the clock (88.6 mW against release
  2.1's 88.9 mW by the same script), because the SRAMs' group fell by 16 %,
  which was not traced.
- The at-speed pattern's 3.125 ns between tester clock edges covers the
  1.68 ns that a crossing takes at the trial's slow corner by estimate;
  reset releases keep 1.131 ns from their clocks. No timed replay of a
  netlist was run, so the pattern is not yet shown to give the same bytes
  on every good die. It runs the samples at 400 MS/s, below the nominal
  rate, does not reach the sample FIFO's reset event or the leading edge's
  `mags[64]`, and compares no `irq`, `status` or `fe_ctrl`.
- The two waiting cases (`lost after waiting`, `lost owed at the event`) were
  probed for their read and gap times at 7.518 ns only; on release 2.1's RTL
  they caught their faults and mutant 103 at 6.25 ns on the design file's
  seeds, and with the mended output buffer the `lost while waiting` cases
  catch the faults instead (`runs/mends_3_0.rst`). The
  `window_spacing` fault is caught at 6.25 ns by the data decisions, not by
  the despreader's assertion. On other seeds the `defaults` run at reset
  values lost a data symbol on about one seed in eight at both clocks,
  which was the template's rounding (`runs/mends_3_0.rst`). With the
  rounding mended (the RTL and bench of signoff_09, Verilator), seeds 1 to
  96 fail once at 133 MHz (seed 44) and twice at 160 MHz (seeds 79 and 90).
  Each is a delimiter time-out of the frame whose first path is 0.07 of the
  strongest, which fails before the mend as well; at the reset
  `sfd_timeout` of 64 no preamble is received at every arrival (Interface
  document, Recommended settings).

## Release 2.1

Changed since release 2.0 (run signoff_06, commit 198103c):

- Testbench (`runs/bench_2_1.rst`): one random draw a statement, so that
  Verilator and the four-state simulator print the same lines on 111 runs;
  data decisions counted so that a wrong one fails under Verilator; template
  spans of 1 to 16 groups; a weak data phase at 1 kHz that catches a phase
  reference one LSB off; `scan_en` at 1 in test mode on every sample FIFO
  and host receive FIFO entry, the parser, registers 0x01 to 0x0A and
  `ERRORS`; a stalled frame's lost count; three dumps near capacity; the
  `REV` read. Still nine runs, 18.1 s by sign-off's measure (signoff_07;
  20.1 s in signoff_08 on a machine running other work).
- RTL: the event's `lost` counts every data packet lost in its frame;
  `REV` (0x13) reads 0x0000_2100, its four metal-revision bits from tie
  pairs placed for a metal-only change; `position_bit` declared before use;
  simulation checks in the despreader that the window offset never changes
  inside a window and that six cycles separate a tracking output from the
  next window. `make formal` proves the loop's six-cycle spacing at 16 taps,
  the lost count and control survivors 99 and 104.
- Layout: the east and west Vss pad straps reach their ring (release 2.0's
  stopped 0.64 and 0.8 um short, so those pads fed only the pad ring's bus),
  and sign-off's IR drop fell from 1.29 % to 0.99 %; the clock
  multiplexers' test inputs are tapped above the core tree's leaves, so the
  test modes' port skew fell from 1.183 ns to 0.643 ns; the capture tree's
  root sits on the sample multiplexer's output; the floorplan check holds
  the corner to 540 um and to release 2.0's coordinates; the IR estimate
  follows each strap from its pad.
- Setup at the slow corner +1.087 ns (2.0: +0.862 ns), worst hold
  +0.066 ns (+0.069 ns), power 105.6 mW (105.6 mW).

## Release 2.0

Release 2.0 is commit 198103c with the database of run signoff_06 (`make
signoff` from a clean checkout). Sign-off ended `SIGNOFF OPEN` on the
mutant bar (25 of 30 against 26) and its release run `SIGNOFF FAIL` on that
check alone, with 29 checks passed (`runs/release_2_0.rst`), so it is not
signed off. It recovered cell area for the ADC corner, 685.44 um by
684.18 um, from 880,182 um2 to 717,042 um2 of cells with release 1.2's
function, moved the core ring 5 um from the pads and no core supply pad
facing the corner, and gave the capture registers a clock tree of their own
(`runs/area_plan.rst`, `runs/route_08.rst`).

## Rebuilding a release

Releases 1.0 to 1.2 are rebuilt from their own commits (1.0 e1ba55a,
1.1 ab75701, 1.2 be6a1fb, which builds release 1.1 and then revision 1 with
`make signoff`), release 2.0 from commit 198103c and release 2.1 from commit
ccc7427 (c7c7df7 builds the same design). The lock now holds the
specification's limits alone, which no release has changed, so sign-off's
`lock` item passes on those commits again when they are checked out in the
project's working folder (2 of 2 items on be6a1fb and on 198103c,
2026-12-24). The testbench of each commit is that release's own. A rebuild
is judged on every check and on its figures against that commit's
`runs/signoff.csv`.

## Release 1.2

Release 1.2 is revision 1 of release 1.1, built by run signoff_03 from
commit be6a1fb: release 1.1's database rebuilt, and on it the metal-only
change of revision 1 with its own GDS, hand-off views (`build/eco1/handoff`,
`doc/handoff.rst`) and sign-off level `uwbrx_eco1`, through that commit's
`make eco1`. The release runs at each
level (`signoff run ... --release` on that build, record in
`runs/release_1_2.rst`) ended `SIGNOFF FAIL` on the mutant check alone, with 29 checks passed for
`uwbrx` and 30 for `uwbrx_eco1`, because a release admits no open item. Neither level is signed off:
every target of the specification is met at both but the mutant bar, which
sign-off's proof limits keep at 25 of 30 (`runs/mutants.rst`), and the
release goes on from these databases as release 1.1 did.

Changed since release 1.1:

- `fp_ratio` resets to 0x30 (48) and `dll_thresh` to 512, the values that
  the Interface document recommends, so a host need not write `LE` and `DLL`
  (`runs/defaults.rst`). Writing only the code is still not enough, because
  at the reset `sfd_timeout` of 64 no preamble is received at every arrival,
  so the host must write `SFD` for its preamble (Interface document,
  Recommended settings). The two revisions read the same `ID`; `LE` and `DLL` after a
  reset tell them apart.
- Eight spare gates of four groups carry the change, and only the 24 nets
  whose pins changed were routed again. Via1 to Metal5 change (eight masks);
  the base layers, Metal1, the top metals and the pad ring are release
  1.1's (`runs/eco_1.rst`).
- Setup at the slow corner reads +0.716 ns in place of +0.875 ns, on a path
  from `fp_ratio[3]` through its new output inverter; every other slack,
  power, IR drop and density figure is release 1.1's.
- The hand-off SPEF carries the kit's via resistance, ten times what the
  release 1.1 hand-off had; the hand-off's worst hold (+0.052 ns) now lies
  within 2 ps of sign-off's (`doc/handoff.rst`). The hand-off of both levels
  is built this way.
- The spare check counts a spare cell whose output drives a load as in use.

## Release 1.1

Release 1.1 is commit ab75701 with the database of run signoff_02. Its
release run (`signoff run signoff/uwbrx.toml --release` on that build, record
in `runs/release_1_1.rst`) ended `SIGNOFF FAIL`: 29 checks passed and the
mutant check failed, because a release admits no open item. The die is therefore
**not signed off**: every target of the specification is met but the mutant
bar, and the hand-off and the release go on from this database. The
hand-off of that run (`make handoff`, `doc/handoff.rst`) holds the GDS, its
abstract, the netlists, SPEF and a timing model per corner, SDC per mode,
timing, clock and IR reports and the pad list with pad and bond-pad centres.
The known limitations are listed in `doc/integration.rst`.

Changed since release 1.0 (commit e1ba55a, run signoff_01):

- Pad ring: the south side's second core Vss pad is now an IOVdd pad among
  the nine host outputs, and the north side's second IOVdd a core Vss pad;
  the integration notes give each side's drivers, their I/O supply pads and
  the switching current of the host outputs.
- Sign-off reads the kit's cell Liberty (0.1.4) and cell CDL; the layout and
  the hand-off extract with the kit's rules, and the hand-off scales them for
  its corners as sign-off does. Setup at the slow corner reads +0.875 ns in
  place of +1.067 ns, and the worst hold +0.051 ns in place of +0.083 ns.
- Both core rings run whole past the notch.
- Fill beside the bond pads: GatPoly 18.26 % in place of 15.52 %, Activ
  39.03 % in place of 38.96 %, and the lowest 800 um windows reported by
  `make density-windows`.
- The ECO and final stages report slack of each mode and clock in a session
  of its own.
- `make formal` holds the proofs of four mutant survivors and the monitor of
  the fifth.

## Targets and results

Figures of release 3.0's mended RTL at 133 MHz are from run signoff_10
(layout of commit 9adb2d9, sign-off on commit b2f32bf, whose design inputs
are the same; `runs/signoff_10.rst`), those of release 2.1 from run
signoff_07 (commit 18f8bca), which run signoff_08 (commit ccc7427) repeated
figure for figure. `signoff` is the sign-off command's run at level `uwbrx`,
and the project's own checks ran in the same `make signoff`. The figures of
level `uwbrx_160` on the same GDS are in the section on release 3.0 above.

| Target | Limit | Release 3.0 mends, signoff_10 | Release 2.1 | Source |
|---|---|---|---|---|
| Core clock 133 MHz, setup at the slow corner with 5% OCV, every mode | slack >= 0 | +0.731 ns (func), +16.476 ns (shift, capture) | +1.087 ns (func), +17.198 ns (shift, capture) | `signoff` slack |
| Hold at slow and fast, every mode | slack >= 0 | +0.050 ns (fast, shift), +0.184 ns (slow) | +0.066 ns (fast, shift and capture), +0.202 ns (slow) | `signoff` slack |
| Setup uncertainty 3% of each period, hold 50 ps | as the limits | applied in every mode | applied in every mode | `signoff` sdc |
| Sample and host port budgets and skew at port registers | limits file | met; sample 0.069 ns, host 0.506 ns (func, bars 0.5 and 0.6), 0.649 ns in shift and capture (bar 1.2) | met; sample 0.090 ns, host 0.435 ns, 0.643 ns in shift and capture | `signoff` sdc, clocks |
| Slew, capacitance, fanout | Liberty and SDC | met (board-facing pad pins held to their tables) | met, likewise | `signoff` electrical |
| Sustained sample rate of the peak workload | >= 499.2 MS/s | 499.201 MS/s | 499.201 MS/s | bench `workload`, `signoff` goals |
| No sample lost near the 532 MS/s capacity | none lost | none lost | none lost, three dumps spaced as the specification derives | bench `capacity` |
| Static IR drop at the workload's power (the 2 % target's measure) | <= 1.6% per rail | 1.12% (13.4 mV, VDD), VSS 0.80%, at 106.4 mW | 0.99% (11.85 mV) at 105.6 mW | `signoff` ir |
| Static IR drop at 1.25 times the workload's power | < 2% per rail | VDD 1.307%, VSS 0.810% (typical corner, estimate) | VDD 1.128%, VSS 0.814% (estimate) | `make ir-report` |
| ADC corner | >= 540 um each way, whole rows and sites, at release 2.0's coordinates | 685.44 um x 684.18 um at (1459.20, 1459.08) to (2144.64, 2143.26) | the same | `scripts/check_floorplan` |
| Utilization over the L at the start of placement | 52% +/- 0.5 | 52.35% | 52.03% | `scripts/check_floorplan` |
| Corner empty but for fill | no cell, wire or grid | empty | empty | `scripts/check_floorplan` |
| Spare group within 150 um of every point of the L | <= 150 um | 139.1 um, 110 groups | 143.1 um, 110 groups | `scripts/check_spares` |
| Decap in free row sites | >= 4% of cell area | 4.99% | 5.00% | `scripts/check_decap` |
| Supply pads | 5 Vdd and 5 Vss, one of each a side, 10 I/O supply | met, every core supply pad feeding its ring | met | `scripts/check_floorplan`, `make ir-report` |
| Global route | no overflow | 0 gcell edges | 0 gcell edges | flow report |
| Antenna | no violation | 0 | 0 | `signoff` antenna |
| Fill density in every window, corner included | kit rules | no violation; Activ 39.59% (lowest window 35.99%, highest 53.17%), GatPoly 18.33% | no violation; Activ 39.56% (35.97%, 53.17%), GatPoly 18.39% | kit density deck, `signoff` drc, `make density-windows` |
| Bond pads | one on every pad | 88, at the pad list's centres | 88 | bond pad check of the GDS step |
| DRC on the final GDS with pad ring, bond pads and seal ring | no marker | no marker, 3 of 3 items | no marker, 3 of 3 items | `signoff` drc |
| LVS on the final GDS | clean | clean, 20 of 20 items | clean, 20 of 20 items | `signoff` lvs |
| Routing layers | signals on Metal1 to Metal5 | met | met | `signoff` routing |
| Size | about 32,000 instances (estimate) | 34,391 (`DESPREAD_TAPS` 16) | 33,824 | `make size`, `runs/size_units.rst` |
| Die outline | <= 6,250,000 um2 | 6,250,000 um2 | 6,250,000 um2 | `signoff` goals |
| Bench on RTL and netlists | every run passes | 10 of 10 runs, from random and all-ones starts | 9 of 9 runs | `signoff` bench, gatesim |
| Coverage | 90% of lines and branches | 98.6% lines, 97.1% branches | 98.5% lines, 96.7% branches | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | 27 of 30, 15 of 20 | `signoff` mutants, `runs/mutants.rst` |
| Equivalence of the final netlist with the synthesized netlist | proved | 6 of 6 items | 6 of 6 items | `signoff` equiv |
| Match of the final netlist with the RTL | every compare point | 24,320 of 24,501 points proved, 181 (the despreader's `partial_i2` among them) on 64 random runs of 20,000 cycles (the check's note) | 24,178 of 24,333 proved, 155 on random cycles | `signoff` rtl |
| Equivalence job of the project | proved | the placed, scan-stitched netlist against the RTL | the same | `make equivalence` |
| Data phase at `DESPREAD_TAPS` 8, 16 and 32 | every data run passes | 15 of 15 runs, the `data` run among them | 12 of 12 runs | `make sim-taps` |
| Scan shift through every chain | every chain | 8 of 8 chains on the routed netlist | 8 of 8 chains of 922 to 923 flops | `make scan-shift` |
| No control output unknown after reset | none | none, 85 edges checked | none, 85 edges checked | `make xcheck` |
| Loop from tracking output to applied offset, alignment unchanged inside a window | <= 6 core cycles | proved by induction with the six-cycle window spacing (`DESPREAD_TAPS` 16) and the 11-bit offset; checked in every data run | proved likewise with the 9-bit offset | `make formal`, despreader's simulation checks |

The equivalence job of the project pairs no registers and lets the
reference start in any state, with `scan_en` and `test_mode` at 0 and the
scan outputs not compared, so it does not judge reset values; the bench in
gate simulation and the four-state reset check do.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `uwbrx_chip` is the top with the pads |
| `tb/` | self-checking testbench, the bit-exact reference model and the reset value measurement |
| `constraints/` | SDC for the modes `func` (one file for each grade, 133 and 160 MHz, over a common body), `shift` and `capture` |
| `flow/` | layout stages from floorplan to GDS, OpenROAD commands |
| `tools/` | tool command lines, the synthesis script and the equivalence job; `tools/README.rst` names the tool behind each step |
| `scripts/` | the project's own checks (floorplan, spares, decap, constraints, scan shift, reset X check, size, pad list, bond pads, IR drop, clock report, density windows) and the proofs under `scripts/formal/` |
| `signoff/` | sign-off configuration of each level, the specification's limits and the pending list |
| `runs/` | run table and records, and `signoff.csv` |
| `doc/` | specification, interface, integration and hand-off notes, design review, pad list, layout and drop pictures |
| `Makefile`, `*.mk` | the flow (`Makefile`), scan, hand-off, drop analysis, measurements, density windows, the mode probe of the ECO stage, the trial floorplan and CI |
| `tests/cases/` | inputs written for the checks, including the spoiled inputs that each check must reject |

## Building

The tools are the installed synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, the open tools (OpenROAD, Yosys, Verilator,
KLayout) and the sign-off command `signoff`, which the project needs for its
verdict. `build/` holds every result and can be a link to a cache folder.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist and cell count |
| `make place` | floorplan, scan insertion, macros, grid, placement and chain stitching |
| `make gds` | clock trees, spares, routing, ECO, bond pads, fill and the GDS with seal ring |
| `make ir-report` | static drop of each rail from the ten core supply pads, at the workload's power and 1.25 times it, with drop maps (`doc/ir_drop.rst`) |
| `make clock-report` | insertion delay and skew of each clock at each corner, and the SRAM clock pins against their logic |
| `make handoff` | the views for chip integration in `build/handoff/` (`doc/handoff.rst`) |
| `make trial` | the trial floorplan of release 2.0 with the corner held at 540 um, through the clock trees, with the port budgets (`build/trial/flow/cts_ports.rpt`) |
| `make formal-loop` | the loop proof alone, the gate of each RTL step |
| `make bench-faults` | each fault of `tests/cases/bench_fault_*.sed` applied to a copy of the RTL, and the bench run that it names seen to fail on it at the core period that it names (`runs/bench_2_1.rst`, `runs/bench_3_0.rst`, `runs/drop_reset.rst`) |
| `make bench-simulators` | the ten runs on seeds 1 to 9 and three runs on seeds 11 to 20 in Verilator and the four-state simulator, every printed line compared |
| `make bench-long` | the `drift_long` run outside the design files: 27,000 data symbols with the data timing drifting 20 ppm, every decision against the model (about 50 s) |
| `make bench-abort`, `make bench-abort-bad` | the `abort_scan` run outside the design files at the grade's core period: stops from the pins around the take of a CIR segment request, each followed by a read of `ID`, and the same run on a copy of the RTL with the abort before the mend, which must fail (about 20 s each with the build) |
| `make revision-eco` | a metal revision of `REV` on a copy of the routed database, its GDS compared layer by layer with the release's, and `REV` read on both netlists (`runs/revision_eco.rst`) |
| `make scan-shift-mutant23` | that the scan shift simulation fails the chain through sample FIFO entry 6's flops when that entry's clock gate has its scan enable tied low |
| `make eco-mode-probe` | that each mode's repair in the ECO stage reads that mode's constraints and is timed on its own scenes, and (`eco-mode-probe-bad`) that the probe flags the capture mode of a single session as timed on the shift mode's scenes |
| `make signoff` | the whole layout, a whole sign-off run with `--record`, and the project's own checks |
| `make GRADE=160 ...` | any target at the 160 MHz grade: its functional constraints (`constraints/uwbrx_func_160.sdc`), `design_160.json` and `signoff/uwbrx_160.toml`; the default is 133 |
| `make GRADE=160 global_route setup-classes` | the trial layout at 160 MHz and its setup endpoints by class of path (`runs/trial_160.rst`) |
| `make at-speed-pattern`, `make at-speed-replay` | the at-speed tester pattern at 6.25 ns from chosen bench runs, and its replay on the RTL or on the netlist that `AT_SPEED_NETLIST` names (`doc/at_speed_test.rst`); `at-speed-replay-bad`, `at-speed-pattern-bad` and `at-speed-shifts-bad` must fail |
| `make at-speed-toggle` | the share of the 1,000 worst setup paths whose launching net the replay toggles (`runs/at_speed_3_0.rst`) |
| `make size-units`, `make measure-defaults` | the size of each unit against the plan (`runs/size_units.rst`), and the effect of the reset values of `fp_ratio` and `dll_thresh` (`runs/defaults.rst`) |

## Test

`make ci` runs every check that a change must pass and ends with a line
that counts the steps, such as `ci: 14 passed, 0 failed`. `.ci/run` installs
the distribution packages that the checks need where they are missing,
makes `build/` a real folder and runs `make ci THREADS=4 CI_JOBS=3`; a fresh
clone of commit 0c017e1 took 10 min 0 s on 2026-12-26. Each step is a make target of its
own and writes to `build/ci/`.

| Target | What is checked | Passes when |
|---|---|---|
| `bench`, `bench-160` | sign-off's lock, design and bench checks at level `uwbrx` (7.518 ns) and `uwbrx_160` (6.25 ns) | every bench run passes at its level |
| `function` | sign-off's mutants and coverage | the bars are met or the shortfall is listed as open |
| `place` | synthesis and layout to the placed database | every stage completes |
| `constraints`, `constraints-bad` | the functional constraints on the placed database (every timing setup category, queries that match nothing), legal placement, macros on grid inside the core, every supply pin on its net; and a constraint on a missing synchronizer | no finding outside `scripts/check_constraints.waivers`; the bad case fails |
| `equivalence` | the placed, scan-stitched netlist against the RTL with `scan_en` and `test_mode` at 0 and `host_tx_data` not compared | proved equivalent |
| `early`, `early-160` | sign-off's early run on the placed DEF, with each grade's constraints | SIGNOFF PARTIAL |
| `check`, `check-bad` | floorplan, supply pad and scan targets on the placed layout, and three spoiled layouts | the layout passes, each spoiled one fails |
| `xcheck`, `xcheck-bad` | four-state simulation in which every control output is known after reset, and the same without a reset | the first passes, the second fails |
| `size` | synthesized instances against the 32,000 estimate | the report is read |

Outside CI: `make signoff` builds the layout with its hand-off views and
runs the sign-off command and the project's own checks (`check-layout`,
`check-bad-layout`, `scan-shift`, `scan-shift-mutant23`, `xcheck`, `formal`
with its spoiled cases, `size`, `density`, `density-windows`, `sim-taps`,
`clock-report`, `eco-mode-probe`, `eco-mode-probe-bad`, and through
the hand-off `ir-report` and the bond pad check of the GDS stage). `make equivalence-bad`, `make ir-report-bad`,
`make handoff-bad`, `make size-units-bad`, `make measure-defaults-bad` and
`make revision-eco-bad` show those checks failing on spoiled inputs. The tool behind each step is
named in `tools/README.rst`.
