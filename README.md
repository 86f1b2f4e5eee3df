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
specification is in `doc/` (start at `doc/index.rst`).

![Routed layout](doc/images/puku_rng_routed.png)

## Targets and results

The figures below come from the routed layout of commit `af36ca8` and the
whole sign-off runs on it (runs 05 and 06 in `runs/`), unless a row says
otherwise. A clean checkout rebuilds that layout byte for byte. Timing is sign-off's, with extracted parasitics, the 5% derate and
the locked uncertainty, in both modes at the slow, typical and fast corners.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, every clock (`core_clk` 125 MHz) | no negative slack | +0.257 ns worst, slow corner | sign-off `slack`, run 05 |
| Hold, every clock | no negative slack | +0.068 ns worst, fast corner | sign-off `slack`, run 05 |
| Channel updates per lane sample | at least 100% | 100% | bench `workload` |
| Mean core cycles between releases | at most 4.17 | 4.168 | bench `workload` |
| Latest lane's marker at its pin to release | at most 24 cycles, repeating within one | 9.416 to 10.417 cycles over 20 resets, on the RTL and on the routed netlist | bench `latency`, `tools/latency.py` |
| Carrier NCO to `ta_*` pin | at most 5 register stages, equal per channel | 3 stages on every channel | `tests/ta_latency` |
| Gray pointer bus delay and skew | 6.0 ns and 1.0 ns | 0.419 ns and 0.073 ns | `tests/gray_bus`, run 05 |
| Core clock insertion and skew | 3.0 ns and 0.6 ns | 1.977 ns and 0.496 ns | `tests/clock_tree`, run 05 |
| Lane clock insertion and skew | 2.7 ns and 0.5 ns | 1.084 ns and 0.135 ns at most | `tests/clock_tree`, run 05 |
| Utilization | 62% | 59.86% (cells 44.09%, SRAMs 15.77%) | `tests/utilization`, run 05 |
| Outline | about 2:1, under 5 mm2 (estimate) | 3,286.1 x 1,655.6 um, 1.985:1, 5.44 mm2 (over, review finding R8) | run 05 |
| Size | about 110,000 cells (estimate) | 110,653 cells without tree and repair buffers, 108,597 synthesized without buffers | `tests/utilization`, run 04 |
| Static IR drop | 3% per rail | 0.063% `VDD`, 0.057% `VSS` at 38.94 mW | sign-off `ir`, run 05 |
| Coverage | 90% of lines and branches | 96.8% and 93.1% | sign-off `coverage`, run 05 |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% (29 of 30) and 80% (16 of 20) | sign-off `mutants` in CI from a clean clone of `1d6361c` (bench of `b96cb46`) |
| DRC, LVS, antennas, routing | clean | clean | sign-off, run 05 |
| Sign-off | SIGNOFF PASS | **SIGNOFF OPEN** on run 06: 27 checks pass; `parasitics` is a tool item and `mutants` was open on that run's bench (since passed, above) | run 06 |

## Status

Both milestones so far are met but for sign-off's `parasitics` item. The
routed full-size layout, its GDS and two whole sign-off runs in both modes
(runs 05 and 06) have landed. Run 06 ends SIGNOFF OPEN with 27 checks passed.
Its `mutants` item was open on the bench of that checkout, and the bench of
commit `b96cb46` now catches 29 of 30 and 16 of 20 (CI from a clean clone). The one listed item,
`parasitics`, is a `tool:` row in `signoff/pending`: the sign-off extractor
reads one net in two pieces while sign-off's own routing check and the layout
tool's extraction read it whole, and `tools/annotation.py` stands in for it.
The project's own measurements pass on the routed layout. The block is not
signed off. `doc/verification.rst` lists what the bench does not yet check.

**RTL freeze** is declared at commit `b96cb46`. The RTL has not changed since
commit `1063636`, and no report, review or failing test has called for a
change. From here an RTL change needs such a reason. At the freeze the routed
layout measures 2,351,279 um2 of standard cells (2,117,158 um2 without the
clock tree and repair buffers) and 841,086 um2 of SRAMs. At 62% utilization
these need a core of 5.149 mm2, which at 2:1 is a core of 3,209 x 1,605 um
and an outline of 3,229 x 1,627 um (5.25 mm2). The block keeps its outline of
3,286.1 x 1,655.6 um (5.44 mm2, 59.9%), because the row of two history SRAMs
with the south pin window sets its width (review finding R8).

## Building and testing

The test command is `make ci`. It runs, in order: the reference model
self-tests and unit testbenches; the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks; synthesis, floorplan, power grid,
scan and placement at full size; the early check of the constraints and the
project's floorplan and scan check with its planted faults; the flow through
clock trees, routing and GDS; the sign-off command's `constrained`, `sdc`,
`exceptions`, `placement`, `macros`, `grid`, `routing` and `slack` checks on the
routed layout (a miss fails unless `signoff/pending` lists it); and the
equivalence of the routed netlist with the RTL. The last line counts the steps
passed and failed.

| Target | What it does |
|---|---|
| `make ci` | the integration steps above |
| `make lint` | lint of the whole RTL |
| `make model` | self-tests of the reference models |
| `make unit` | unit testbenches of every unit |
| `make bench` | the top-level testbench runs in the four-state simulator |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stage by stage, each restartable; `final` leaves DEF, GDS, netlist and SPEF in `build/flow/routed/` |
| `make layout-checks` | sign-off's layout and timing checks on the routed layout |
| `make equiv` | equivalence of the flow's last netlist with the RTL |
| `make measure` | the project's own measurements on the routed layout |
| `make readme-picture` | the placed and routed pictures |
| `make signoff` | from a clean checkout: the flow to GDS, the whole sign-off run, then `make measure` |

The project needs the machine's `signoff` command (its sign-off), the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists with their versions, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Verilator, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`. Every command of the
four team tools stands in `tools/`. Build output goes to `build/`, which is
never committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-accurate Python reference models |
| `tests/` | unit testbenches, vector generators, the project's own checks and their cases |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | floorplan generator, grid, pins, scan and layout hooks |
| `tools/` | synthesis script, tool make includes and tool notes |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | the specification (reStructuredText) |
| `runs/` | the table of runs and the records of runs that decided something |
