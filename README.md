# PUKU-RNG carrier and ranging tracker

PUKU-RNG is the coherent carrier and ranging tracker of a deep-space relay
transponder, in IHP SG13G2 at 125 MHz. Four lanes of 12-bit I/Q samples enter
at the west edge on their own recovered clocks, pass elastic buffers into the
core clock, and are aligned on their frame markers with a latency that is fixed
in the RTL. Tracking channels follow each link's carrier and CCSDS PN range
code and drive the downlink phase word and the regenerated range chip out of
the east edge. Two acquisition engines search the range code phases, and
software reaches every register and memory through an AHB-Lite port at the
south edge. The block is one flat level, `puku_rng`. `CHANNELS` is set to 4,
the value whose synthesized size comes nearest the planned 110,000 cells, and
the block then holds 8 SRAM macros (4 history, 2 replica, 2 bins). The
specification is in `doc/` (start at `doc/index.rst`), and chip integration
starts at `doc/integration.rst`.

![Routed layout](doc/images/puku_rng_routed.png)

## State

**Release 1.1 is commit `642c7f0`, signed off.** It corrects a fault of
release 1.0: a `SLIP_CHIP` write whose strobe met the take of the pending
slip made that slip twice (ports chapter, errata). The correction is a
functional ECO on the routed database of release 1.0: the RTL change is a
patch in `eco/`, and `make eco` adds one gate a channel in free sites, a
buffer beside each of `scan_in[16]` to `scan_in[19]`, and routes only the 20
touched nets (runs 09 and 10 in `runs/`).

- A clean clone of commit `23d66f7`, beside the locked files, ran `make
  signoff` alone. The flow rebuilt release 1.0's routed DEF byte for byte,
  and the whole sign-off of `signoff/puku_rng.toml` and then that of
  `signoff/puku_rng_eco1.toml` each ended **SIGNOFF PASS**, `lock`
  included. The project's measurements passed on both layouts, and the views
  of the ECO layout passed their check, 78 of 78 items (run 10, sections 6
  to 8).
- Release run: `signoff run signoff/puku_rng_eco1.toml --release` on the same
  checkout at commit `642c7f0` ended **SIGNOFF PASS** with the release
  bars, 31 passed, after 3,467 s (run 10, section 9). Nothing is
  pending.
- The buffers close the item that run 09 left open. The port buffers of
  those four pins stand in the lane fences, up to 2.5 mm away, and their
  Liberty models missed the view check by up to 75.5 ps. With a buffer 23 to
  30 um from each pin, the four pins are within 4.6 ps of the layout, in
  both modes, which the check now compares.
- Bench tests of the new outcome (slip writes from 4 cycles before the take
  to 4 after it, two slips written while stopped, a bins high half read after
  a reset) are patches in `eco/`. They pass on the patched RTL and fail at
  distance 0 on the release 1.0 RTL (run 09, section 7).
- The ECO keeps every figure of release 1.0 that the chip calibrates or
  times: ports, pins, outline, placement and clock trees are unchanged
  (`frozen`), and the release latency over 20 resets, the NCO-to-pin stages,
  the clock trees, Gray buses and utilization are equal (run 10, section 7).

Release 1.0 stays as it was built: `make final` from this checkout rebuilds
its routed DEF byte for byte (MD5 `2890c158191a4025858f257a37047e68`, as in
run 08 and in the clean clones of `af61dd8` and `23d66f7`, runs 09 and 10).

**Release 1.0 is commit `27824a7`.** The whole sign-off of commit `368d488`
from a clean checkout (`make signoff`) ends **SIGNOFF PASS**, and
`signoff run --release` on the same checkout at commit `27824a7` ends
**SIGNOFF PASS** with the release bars (run 08). The two commits differ only
in the case file of the project's latency self-test and in documents.
`make signoff` itself stopped after its sign-off in that self-test, whose
case file named the wrong check for its planted faults; commit `27824a7`
corrects it, and the measurements, views and view check then passed on the
same layout. Nothing was open in release 1.0's sign-off.

Closed:

- The outline is at the goal of at most 5,260,000 um2 (3,228.48 x 1,625.40 um),
  61.91% full after routing, with global routing 5 tracks over the adjusted
  capacity and no edge without a free track (run 07).
- Timing is met in both modes at the slow, typical and fast corners, with the
  core clock at 2.142 ns insertion and 0.451 ns skew.
- The coast history entries hold 26-bit rate differences, and the coast runs
  that failed on the 16-bit entries pass (an RTL change after the freeze,
  commit `37805c8`).
- The release latency spread is 0.915 cycles at the latest marker's pin
  against one cycle, and the bench holds it to the derived 1.0025.
- The hand-off views (`make views`: GDS, LEF, Liberty at three corners,
  netlists, SPEF, SDC of each mode) are rebuilt and read back by
  `make views-check`; the integration notes (`doc/integration.rst`), the
  ports chapter (`doc/interface.rst`) and the two measured results
  (`doc/measurements.rst`) describe the layout of run 07.

Open: nothing is pending (`signoff/pending` is empty). The weaknesses below
remain.

## Targets and results

The figures below come from the whole sign-off run of commit `368d488`
from a clean checkout (run 08 in `runs/`), and from the project's own
measurements on that layout, unless a row says otherwise. The rows of
release 1.1 come from the clean clone of commit `23d66f7` (run 10), whose
release 1.0 run gave the same figures as run 08 but for the bench's
simulation time; where the ECO layout's figure differs it is given in the
row. That commit's
layout is the layout of run 07: the RTL, constraints and flow are those of
commit `bbe9cc5`, and a clean checkout rebuilds the layout byte for byte.
Timing is sign-off's, with extracted parasitics, the 5% derate and the locked
uncertainty, in both modes at the slow, typical and fast corners.

| Target | Limit | Result | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks passed, 4 not applicable | `make signoff`, run 08 |
| Release | SIGNOFF PASS with `--release` | **SIGNOFF PASS** at commit `27824a7`: release 1.0 | `signoff run --release`, run 08 |
| Sign-off, release 1.1 (ECO) | SIGNOFF PASS | **SIGNOFF PASS**, 31 checks passed, 3 not applicable | `make signoff` on a clean clone of `23d66f7`, run 10 |
| Release 1.1 | SIGNOFF PASS with `--release`, nothing pending | **SIGNOFF PASS** at commit `642c7f0`: release 1.1 | `signoff run signoff/puku_rng_eco1.toml --release`, run 10 |
| ECO changes | goals: 8 cells added, 0 removed, 20 nets rerouted | 8 added, 0 removed, 0 resized, 0 moved, 20 nets rerouted; ports, pins, pin order, outline, clock tree and placement unchanged | sign-off `frozen`, `goals`, run 10 |
| Hand-off views of release 1.1 | `make views-check` passes | passes, 78 of 78 items; `scan_in[16]` to `scan_in[19]` within 4.6 ps of the layout (75.5 ps before their buffers, run 09) | `make views-check` on the views of the ECO layout, run 10 |
| Setup, every clock (`core_clk` 125 MHz) | no negative slack | +0.209 ns worst, `func` at the slow corner (ECO +0.209 ns, 0.2 ps less) | sign-off `slack` |
| Hold, every clock | no negative slack | +0.042 ns worst, `func` at the fast corner (ECO the same) | sign-off `slack` |
| Outline | at most 5,260,000 um2 (goal), about 2:1 | 3,228.48 x 1,625.40 um, 5,247,571 um2, 1.99:1 | sign-off `goals` |
| Utilization | at most 62% | 61.91% (57.39% without the clock tree and repair cells) | `tests/utilization`, sign-off |
| Channel updates per lane sample | at least 100% | 100% | bench `workload`, sign-off `goals` |
| Mean core cycles between releases | at most 4.17 | 4.168 | bench `workload`, sign-off `goals` |
| Latest lane's marker at its pin to release | at most 24 cycles, spread within one | 9.425 to 10.340 cycles over 20 resets, spread 0.915 (0.916 from the capturing edge), on the RTL and on the routed netlist | bench `latency`, `tools/latency.py` |
| Carrier NCO to `ta_*` pin | at most 5 register stages, equal per channel | 3 stages on every channel | `tests/ta_latency` |
| Gray pointer bus delay and skew | 6.0 ns and 1.0 ns | 0.398 ns and 0.079 ns at most, slow corner | `tests/gray_bus` |
| Core clock insertion and skew | 3.0 ns and 0.6 ns | 2.142 ns and 0.451 ns, slow corner | `tests/clock_tree` |
| Lane clock insertion and skew | 2.7 ns and 0.5 ns | 1.084 ns and 0.213 ns at most, slow corner | `tests/clock_tree` |
| Static IR drop | 3% per rail | 0.063% `VDD`, 0.056% `VSS` at 38.45 mW (typical corner) | sign-off `ir` |
| Size | about 110,000 cells (estimate) | 109,648 cells without buffers and ties, 113,082 synthesized | sign-off `size` |
| Coverage | 90% of lines and branches | 98.69% and 96.84% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | draw 1: 100% (30 of 30) and 80% (16 of 20); draw 2: 86.7% and 90% | sign-off `mutants` (draw 2 with `--seed 2` on commit `a00a4f5`) |
| DRC, LVS, antennas, routing | clean | clean (862 rules, 0 opens, 0 shorts, 0 antenna nets, 0 router violations) | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Bench | every run passes, at most 12 runs | 12 of 12 runs, 20 of 20 items, 25.4 s and 31.4 s of simulation in the whole runs of a00a4f5 and 368d488 (at most 40 s) | sign-off `bench` |
| CI | well inside 180 minutes | passed in 24, 31 and 22 minutes (landings of `83d44e5`, `088319f` and `4f387dc`) | `make ci` |

## Open weaknesses

These are known and not closed. Each is described where it is cited.

- The CCSDS PN range code tables (the component sequences of C2 to C6) were
  written from the specification and have not been checked against the
  CCSDS standard itself (Range code generator, section 6.2, and
  `doc/verification.rst`).
- The ECO gates the take with the `SLIP_CHIP` write strobe only. A
  `SLIP_FRAC` write does not hold off a take, so a replacement written as
  `SLIP_FRAC` then `SLIP_CHIP` with a take between the two writes makes the
  old slip with the new fraction and then a second slip. The ports chapter
  states this outcome; it was found by reading the RTL and is not simulated.
  Closing it needs a register, which the ECO does not add.
- Ten mutants survive on release 1.0, four of draw 1 and six of draw 2; the
  ECO bench's draw 1 leaves the same four. For each, the verification chapter gives the reason why no input
  that the specification allows shows it at the ports; these are arguments,
  and one of them (the T2B vote count) rests on a proof that did not finish
  in its time.
- The project's own measurements (clock trees, Gray buses, latency on the
  routed netlist) were made at the slow corner in mode `func` only.
- One SPEF and one set of extraction rules serve every corner in the views,
  as in sign-off (`doc/integration.rst`).
- The top-level bench runs the workload for 16,000 samples, and lane drift is
  tested in one direction at a time.

## Building and testing

The test command is `make ci`. It runs, in order: the reference model
self-tests and unit testbenches; the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks; synthesis, floorplan, power grid,
scan and placement at full size; the early check of the constraints and the
project's floorplan and scan check with its planted faults; the flow through
clock trees, routing and GDS; the sign-off command's `constrained`, `sdc`,
`exceptions`, `placement`, `macros`, `grid`, `routing` and `slack` checks on the
routed layout (a miss fails unless `signoff/pending` lists it); the ECO
stage of release 1.1 on the layout that it routed, with that layout's
`routing` and `slack` checks; and the equivalence of the routed netlist and of
the ECO netlist with their RTL. The function checks and the ECO layout's
checks run beside the other steps. The last line counts the steps passed and
failed. The landings of commits `83d44e5`, `088319f` and `4f387dc` passed CI
in 1,443 s (24 minutes), 1,846 s (31 minutes) and 1,323 s (22 minutes) on a
clean clone, with the same steps. CI keeps no output of a run that passed, so
its step times are not known. `.ci/run` on a clean clone of `4f387dc` on the
build machine took 1,281 s (21 minutes). Its longest steps were the
function checks (19.5 minutes) and the ECO layout's routing and slack
(14.5 minutes), which run beside the others, and the layout checks (12.4
minutes). The serial steps took 21.3 minutes in all. The spread of the CI
times was not traced.

| Target | What it does |
|---|---|
| `make ci` | the integration steps above |
| `make lint` | lint of the whole RTL |
| `make model` | self-tests of the reference models |
| `make unit` | unit testbenches of every unit |
| `make bench` | the top-level testbench runs in the four-state simulator |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stage by stage, each restartable; `final` leaves DEF, GDS, netlist and SPEF in `build/flow/routed/` |
| `make layout-checks` | sign-off's layout and timing checks on the routed layout, and the feed point check |
| `make equiv` | equivalence of the flow's last netlist with the RTL |
| `make measure` | the project's own measurements on the routed layout |
| `make views`, `make views-check` | the hand-off views in `build/views/`, and their read-back check |
| `make readme-picture` | the placed and routed pictures |
| `make eco` | release 1.1: the patched sources in `build/eco/src`, their synthesis, and the ECO stage on the routed database of release 1.0, leaving DEF, GDS, netlist and SPEF in `build/eco/routed/` |
| `make eco-checks`, `make eco-equiv`, `make eco-measure` | sign-off's `routing` and `slack` on the ECO layout, its equivalence with the patched RTL, and the project's measurements on it |
| `make signoff` | from a clean checkout: the flow to GDS, the whole sign-off run of release 1.0, `make measure`, `make eco`, the whole sign-off run of the ECO, `make eco-measure`, then the views of the ECO layout and their check |

The project needs the machine's `signoff` command, which is its sign-off:
only its verdict SIGNOFF PASS signs the block off. It also needs the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists with their versions and steps, OpenROAD-flow-scripts in `$FLOW_HOME`,
Verilator, KLayout, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`. Every
command of those four tools stands in `tools/`. Build output goes to
`build/`, which is never committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file (locked) |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate Python reference models |
| `tests/` | unit testbenches, vector generators, the project's own checks and their cases |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | floorplan generator, grid, pins, scan, layout hooks and view scripts |
| `tools/` | synthesis script, tool make includes and tool notes |
| `signoff/` | sign-off configurations of release 1.0 and of the ECO, locked limits and the list of open items |
| `eco/` | release 1.1: the RTL, bench and model patches, the ECO stage and its flow variant |
| `doc/` | the specification, integration notes and measurements (reStructuredText) |
| `runs/` | the table of runs and the records of runs that decided something |
