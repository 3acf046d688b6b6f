# Eder-UWBRX

Eder-UWBRX is an impulse-radio UWB ranging and data receiver die on IHP
SG13G2. It takes 3-bit complex baseband at 499.2 MS/s from an off-chip front
end, correlates it against a length-31 ternary preamble code, accumulates a
496-bin channel impulse response in eight SRAMs, finds the first path and the
start-of-frame delimiter, and despreads and decides the data symbols. A
byte-wide host port carries the configuration in and reports, data bits,
CIR dumps and time-sync captures out. The core runs at 133 MHz; the die is
2.5 mm square with an 88-pad ring, seal ring and fill.

![Routed die](doc/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
pins, registers, packets and resets are in
[doc/interface.rst](doc/interface.rst), the board-level notes in
[doc/integration.rst](doc/integration.rst) and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The source tree holds the RTL of release
2.0 as it stands, which recovers cell area so that the north-east corner can
hold the next revision's ADC, on release 1.2's function (release 1.1's RTL
with the two reset values of revision 1, `fp_ratio` 0x30 and `dll_thresh`
512, and the bench of release 1.2 with its `defaults` run). Release 2.0 has
no whole run yet; its state is in the section below.

The last whole sign-off, run signoff_03 (`make signoff` from a clean
checkout of commit be6a1fb, record in `runs/signoff_03.rst` and
`runs/signoff.csv`), built release 1.1's database and then revision 1's on
it, and ended `SIGNOFF OPEN` at both levels: 28 checks passed for `uwbrx`
and 29 for `uwbrx_eco1`, DRC (the kit's main, extra and density rules) and
LVS among them, on each final GDS with pad ring, bond pads, seal ring and
fill. At each level the one open check was mutants, which caught 25 of 30
mutants against a bar of 26 (`signoff/pending`, `runs/mutants.rst`). Every
one of the project's own checks passed at both levels.

Closed in release 1.2: the RTL and its testbench, constraints in three
modes, scan with eight chains, the floorplan with the notch, the pad ring
with an IOVdd and an IOVss pad on every side that drives outputs, the power
grid with both core rings whole, clock trees, routing with no overflow at
global route, ECO, bond pads, fill, seal ring, the GDS and the hand-off
views; timing in every mode and corner, electrical limits, power and IR
drop, crossings and equivalence. Sign-off, the layout and the hand-off read
the same kit views (`doc/handoff.rst`).

The die is 2500 um by 2500 um (6.25 mm2) and the core 1749.6 um by
1746.4 um (3.055 mm2); in release 1.2 the notch at the core's north-east
corner is 111.4 um by 109.6 um, sized so that placement starts at 52% over
the L.

Open:

- The mutant bar. The row in `signoff/pending` starts with `tool:`:
  sign-off proves each mutant under fixed CPU limits of 20 s and 22 s, which
  its `patience` setting does not raise, so on release 1.2 it left five
  survivors undecided and counted them. The project's own proofs and monitor
  stood in (`make formal`): four of the five are proved unable to change an
  output, and the condition of the fifth never arises in any bench run. The
  mutants are drawn again on release 2.0's RTL.
- The size is 42,020 instances against the estimate of 32,000
  (`runs/size_units.rst`), which leaves a notch of 111 um square where the
  plan had 540 um. Release 2.0 is the work on this.
- Sign-off's early run on a placed DEF (CI's `early` step) adds the layout
  flow platform's pad and bond pad LEF to the configured views, which its
  configuration cannot change; whole runs read the kit's views alone.
- The design is flat with one level, so there is no flat timing across
  levels to check.

## Release 2.0, in progress

Release 2.0 keeps every function of release 1.2 and gives the ADC corner at
least 540 um each way at 52 % utilization (`runs/area_plan.rst`). So far:

- The layout's stages estimate and extract with the kit's via resistance,
  and the ECO stage repairs each mode in a session of its own, as
  `make eco-mode-probe` shows.
- The core ring stands 5 um from the pads in place of 25 um, which grows
  the core to 1789.4 um by 1787.9 um (3.199 mm2), and the north side's second
  core Vss pad is moved clear of the corner.
- Five RTL steps took the cells from 879,226 um2 to 717,539 um2 (18.4 %):
  the leading edge, the template unit, the matched filter, clock gates in
  place of hold multiplexers, and the output buffer, accumulator, sequence
  control and dump. Each passed the locked bench (14 of 14), the reset check
  and the loop proof, and was timed on the trial floorplan (`make trial`,
  corner held at 540 um): placement starts at 48.83 %, and the clock-tree
  stage gives +0.719 ns of setup at the slow corner, sample inputs
  +0.678 ns and host outputs +3.766 ns.
- A sixth step removed an unknown from the template unit's reference bit
  select, after which the project's equivalence job proves the placed
  netlist equal to the RTL again; cells are 717,042 um2.
- At that cell area the corner's rule gives 684.96 um by 684.18 um. Run
  route_08 (`runs/route_08.rst`, RTL of commit f0a537e) took that floorplan
  to GDS: +0.836 ns of setup at the slow corner and +0.086 ns of hold at the
  fast corner in the flow's own extraction, no overflow and no router
  violation, and sign-off's slack (63 of 63) and electrical checks passed.
  Its clocks check failed on the sample port registers' skew (0.608 ns
  against 0.5): the capture registers beside the pads now wrap around a
  685 um corner and need a tree balanced for them, which is open.
  The corner is sized again at the RTL freeze, which has not been reached:
  the despreader at 8 taps (design review, A1) is still open, and the
  mutants are drawn again at the freeze (`signoff/pending`).

Not yet done for release 2.0: the RTL freeze, the layout to GDS, the whole
sign-off run, the release run and the hand-off views. `make formal` passes
on the present RTL with the proofs of release 2.0's survivors 24 and 33 and
control survivors 92 and 98, and `make scan-shift-mutant23` shows survivor 23 in scan shift
(`runs/mutants.rst`). Survivor 6 is a bench weakness that no check answers.

## Rebuilding a release

Releases 1.0 to 1.2 are rebuilt from their own commits (1.0 e1ba55a,
1.1 ab75701, 1.2 be6a1fb, which builds release 1.1 and then revision 1 with
`make signoff`). The locked testbench has moved on to release 1.2's bench
since, so sign-off's `lock` item fails on those commits. Such a rebuild is
judged on every other check and on its figures against that commit's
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
  the Interface document recommends, so a host that writes only the code
  receives frames as well as one that writes all registers
  (`runs/defaults.rst`). The two revisions read the same `ID`; `LE` and
  `DLL` after a reset tell them apart.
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

Figures are from run signoff_03 (commit be6a1fb): `signoff` is the sign-off
command's run at the level named, and the project's own checks ran in the
same `make signoff`. Release 1.1's figures equal those of signoff_02. The
revision's own checks (`make eco1-*`) and `scripts/def_changes.py` are
those of commit be6a1fb; they left the tree with the revision's patches.

| Target | Limit | Release 1.1 (`uwbrx`) | Revision 1 (`uwbrx_eco1`) | Source |
|---|---|---|---|---|
| Core clock 133 MHz, setup at the slow corner with 5% OCV, every mode | slack >= 0 | +0.875 ns (func), +15.840 ns (shift, capture) | +0.716 ns (func), +15.840 ns (shift, capture) | `signoff` slack |
| Hold at slow and fast, every mode | slack >= 0 | +0.051 ns (fast, shift and capture), +0.081 ns (fast, func), +0.253 ns (slow) | the same | `signoff` slack |
| Setup uncertainty 3% of each period, hold 50 ps | as the limits | applied in every mode | applied in every mode | `signoff` sdc |
| Sample and host port budgets | limits file | met, port skew 0.757 ns | met, port skew 0.757 ns | `signoff` sdc, clocks |
| Slew, capacitance, fanout | Liberty and SDC | met (board-facing pad pins held to their tables) | met, likewise | `signoff` electrical |
| Sustained sample rate of the peak workload | >= 499.2 MS/s | 499.201 MS/s | 499.201 MS/s | bench `workload`, `signoff` goals |
| No sample lost near the 532 MS/s capacity | none lost | none lost | none lost | bench `capacity` |
| Static IR drop at the workload's power | <= 1.6% per rail | 0.91% (10.87 mV) at 125.4 mW | 0.91% (10.87 mV) at 125.4 mW | `signoff` ir |
| Static IR drop at 1.25 times the workload's power | < 2% per rail | VDD 0.943%, VSS 0.819% (typical corner, estimate) | the same | `make ir-report`, `make eco1-ir` |
| Spare group within 150 um of every point of the L | <= 150 um | 142.2 um, 109 groups | 142.2 um over the unused cells of 109 groups; 205.6 um counting only the 105 untouched groups | `scripts/check_spares` |
| Decap in free row sites | >= 4% of cell area | 5.00% | 5.00% | `scripts/check_decap` |
| Utilization over the L at the start of placement | 52% | 52.00% | the release's placement | `scripts/check_floorplan` |
| Notch empty but for fill | no cell, wire or grid | empty | empty | `scripts/check_floorplan` |
| Supply pads | 5 Vdd and 5 Vss, one of each a side, 10 I/O supply | met, with an IOVdd and an IOVss on every side with outputs | the release's ring | `scripts/check_floorplan` |
| Global route | no overflow | 0 gcell edges, first and repaired route | incremental route of 24 nets, no router violation | flow report |
| Antenna | no violation | 0 | 0 | `signoff` antenna |
| Fill density in every window, notch included | kit rules | no violation; Activ 39.03% (lowest window 35.62%), GatPoly 18.26% | the same | kit density deck and `signoff` drc, `make density-windows`, `make eco1-density-windows` |
| Bond pads | one on every pad | 88, at the pad list's centres | 88, at the pad list's centres | bond pad check of the GDS steps |
| DRC on the final GDS with pad ring, bond pads and seal ring | no marker | no marker, 3 of 3 items | no marker, 3 of 3 items | `signoff` drc |
| LVS on the final GDS | clean | clean, 20 of 20 items | clean, 20 of 20 items | `signoff` lvs |
| Routing layers | signals on Metal1 to Metal5 | met | met | `signoff` routing |
| Metal-only change | no cell added, removed, moved or resized; base layers and top metals kept | | 0, 0, 0, 0; ports, pins, outline, placement, base layers, clock tree and TopVia1 to TopMetal2 unchanged; 24 nets rerouted | `signoff` frozen, `scripts/def_changes.py` |
| Size | about 32,000 instances (estimate) | 42,020 (`DESPREAD_TAPS` 16, the smallest of 8, 16 and 32) | the release's cells | `make size`, `runs/size_units.rst` |
| Die outline at RTL freeze | <= 6,250,000 um2 | 6,250,000 um2 | 6,250,000 um2 | `signoff` goals |
| Bench on RTL and netlists | every run passes | 8 of 8 runs, from random and all-ones starts | 9 of 9 runs with `defaults`, likewise | `signoff` bench, gatesim |
| Coverage | 90% of lines and branches | 98.8% lines, 97.2% branches | 98.8% lines, 97.2% branches | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open, `tool:` row), 16 of 20 | 25 of 30 (open, `tool:` row), 16 of 20 | `signoff` mutants, `make formal` |
| Equivalence of the final netlist with the synthesized netlist | proved | 6 of 6 items | 6 of 6 items | `signoff` equiv |
| Match of the final netlist with the RTL | every compare point | 29,211 of 29,262 points proved, 51 bits of the despreader's `partial_i2` on 20,000 random cycles (the check's note) | the same | `signoff` rtl |
| Equivalence job of the project | proved | the placed, scan-stitched netlist against the RTL | the routed netlist against the patched RTL | `make equivalence`, `make eco1-equiv` |
| Data phase at `DESPREAD_TAPS` 8, 16 and 32 | every data run passes | 12 of 12 runs | RTL unchanged there | `make sim-taps` |
| Scan shift through every chain | every chain | 8 of 8 chains of 1,127 to 1,128 flops on the routed netlist | 8 of 8 on the revision's routed netlist | `make scan-shift`, `make eco1-scan-shift` |
| No control output unknown after reset | none | none, 85 edges checked | none, 85 edges checked on the patched RTL | `make xcheck`, `make eco1-xcheck` |
| Loop from tracking output to applied offset, alignment unchanged inside a window | <= 6 core cycles | proved by induction (DESPREAD_TAPS 16); the same proof fails on a despreader three cycles slower | RTL unchanged there | `make formal` |

The equivalence job of the project pairs no registers and lets the
reference start in any state, with `scan_en` and `test_mode` at 0 and the
scan outputs not compared, so it does not judge reset values; the bench in
gate simulation and the four-state reset check do.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `uwbrx_chip` is the top with the pads |
| `tb/` | self-checking testbench, the bit-exact reference model and the reset value measurement |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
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
| `make scan-shift-mutant23` | that the scan shift simulation fails the chain through sample FIFO entry 6's flops when that entry's clock gate has its scan enable tied low |
| `make eco-mode-probe` | that each mode's repair in the ECO stage reads that mode's constraints and is timed on its own scenes, and (`eco-mode-probe-bad`) that the probe flags the capture mode of a single session as timed on the shift mode's scenes |
| `make signoff` | the whole layout, a whole sign-off run with `--record`, and the project's own checks |
| `make size-units`, `make measure-defaults` | the size of each unit against the plan (`runs/size_units.rst`), and the effect of the reset values of `fp_ratio` and `dll_thresh` (`runs/defaults.rst`) |

## Test

`make ci` runs every check that a change must pass and ends with a line
that counts the steps, such as `ci: 12 passed, 0 failed`. `.ci/run` installs
the distribution packages that the checks need where they are missing,
makes `build/` a real folder and runs `make ci THREADS=4 CI_JOBS=3`; a fresh
clone of commit f40d5e5 took 8 min 27 s on 2026-12-24. Each step is a make target of its
own and writes to `build/ci/`.

| Target | What is checked | Passes when |
|---|---|---|
| `bench` | sign-off's lock, design and bench checks | every bench run passes |
| `function` | sign-off's mutants and coverage | the bars are met or the shortfall is listed as open |
| `place` | synthesis and layout to the placed database | every stage completes |
| `constraints`, `constraints-bad` | the functional constraints on the placed database (every timing setup category, queries that match nothing), legal placement, macros on grid inside the core, every supply pin on its net; and a constraint on a missing synchronizer | no finding outside `scripts/check_constraints.waivers`; the bad case fails |
| `equivalence` | the placed, scan-stitched netlist against the RTL with `scan_en` and `test_mode` at 0 and `host_tx_data` not compared | proved equivalent |
| `early` | sign-off's early run on the placed DEF | SIGNOFF PARTIAL |
| `check`, `check-bad` | floorplan, supply pad and scan targets on the placed layout, and three spoiled layouts | the layout passes, each spoiled one fails |
| `xcheck`, `xcheck-bad` | four-state simulation in which every control output is known after reset, and the same without a reset | the first passes, the second fails |
| `size` | synthesized instances against the 32,000 estimate | the report is read |

Outside CI: `make signoff` builds the layout with its hand-off views and
runs the sign-off command and the project's own checks (`check-layout`,
`check-bad-layout`, `scan-shift`, `xcheck`, `formal` with its spoiled cases,
`size`, `density`, `density-windows`, `sim-taps`, `clock-report`, and through
the hand-off `ir-report` and the bond pad check of the GDS stage). `make equivalence-bad`, `make ir-report-bad`,
`make handoff-bad`, `make size-units-bad` and `make measure-defaults-bad`
show those checks failing on spoiled inputs. The tool behind each step is
named in `tools/README.rst`.
