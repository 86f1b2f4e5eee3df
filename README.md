# PUKU-RNG carrier and ranging tracker

PUKU-RNG is the coherent carrier and ranging tracker of a deep-space relay
transponder, in IHP SG13G2 at 125 MHz. Four lanes of 12-bit I/Q samples enter
at the west edge on their own recovered clocks, pass elastic buffers into the
core clock, and are aligned on their frame markers with a latency that is fixed
in the RTL. Tracking channels follow each link's carrier and CCSDS PN range
code and drive the downlink phase word and the regenerated range chip out of
the east edge. Two acquisition engines search the range code phases, and
software reaches every register and memory through an AHB-Lite port at the
south edge.

Release 2.0 carries eight channels and twelve SRAM macros in two levels. The
tracking channel `puku_channel`, with its history SRAM, is hardened once and
placed eight times (`g_channel[0..7].u_channel`, north row R0, south row MX),
and the top `puku_rng` holds the lane receivers, deskew, router spines,
register bus, both acquisition engines with their four SRAMs, the tap selects
and the turnaround pin registers. The specification is in `doc/` (start at
`doc/index.rst`), and chip integration starts at `doc/integration.rst`.

![Routed layout of the top, run 19](doc/images/puku_rng_routed.png)

## State

**Release 2.1 is signed off at both levels.** It mends seven functional
faults that testing release 2.0 at its ports found, and both levels were laid
out again from the changed RTL (RTL freeze at `36cb456`). One `make signoff`
from a clean checkout of commit `666f257` (run 19,
`runs/19_kit_liberty.rst`, 99 minutes) gave SIGNOFF PASS for `puku_channel`
(30 checks passed) and for `puku_rng` (31 passed, the `levels` check among
them), and the project's measurements of the assembled layout, the flat
timing among them, the hand-off views and the SRAM pin check passed. The
figures below come from run 19. In the same checkout, `signoff run` with
`--release` gave SIGNOFF PASS for both levels (3,775 s and 4,125 s, each with
its own `--out`). Release 2.0 stays signed off at `19f17e1`, and releases 1.0
(`27824a7`) and 1.1 (`642c7f0`) stay buildable from their commits.

Mended in release 2.1, each with a test that fails on release 2.0:

- The range code's component C3 and its vote are those of the CCSDS PN
  ranging code (C3 = `+++---+-++-`, voted with -C3). Release 2.0's chips
  differed on 5.6% of T4B and 22.7% of T2B chips.
- A channel steps through a lane stop in full, within one sample: an outage
  starts when the lane is missing or has been silent for more than two sample
  intervals and the release jitter, not at the deskew's 48-cycle drop.
- A span change while coasting starts the run again, so the slope is 0 and
  the prediction is the last confirmed rate until a new run is long enough.
- A restart during a predicted update leaves the update on the predictions
  of its first cycle, for both rates.
- A reset of the reference lane sets no `DRIFT` on a lane in step with the new
  reference.
- Engine `STATUS.DWELL_INDEX` keeps the last dwell reached after a search.
- The history SRAM's address and data registers have no reset, so a core
  reset can at most cut the write in flight (`make sram-pins`, no simulation
  can show it).

Every step now reads the kit's own standard-cell Liberty: synthesis, both
flows, the channel's views, the view check, the project's measurements and
sign-off (a `[[corner]]` entry for each corner in both configurations). The
flows and sign-off had read an older copy that ships with the flow's
platform, which timed the channel's worst path 0.39 ns faster. That
difference, not the hierarchy, was run 18's flat timing miss. To close on the
kit's Liberty, synthesis runs at high effort, hold repair aims at 0.1 ns at
both levels, and the channel's outline is derived with a growth of 12% at
1.20:1 (Floorplan and clocking, section 9.2).

Open: nothing stands in `signoff/pending`. The weaknesses below are known and
not closed.

## Targets and results

The following table gives the targets of release 2.1 against run 19 (commit
`666f257`, `make signoff` from a clean checkout). Timing is sign-off's, with
extracted parasitics, the 5% derate, the locked uncertainty and the kit's
Liberty.

| Target | Limit | Result | Source |
|---|---|---|---|
| Sign-off, channel | SIGNOFF PASS | **SIGNOFF PASS**, 30 passed | run 19 |
| Sign-off, top | SIGNOFF PASS | **SIGNOFF PASS**, 31 passed | run 19 |
| Cells at first synthesis | about 21,800 (channel), 26,000 (top) | 21,120 and 21,130 without buffers | run 19 derivation tables |
| Outline | goal at most 997,000 µm² (channel), 9,360,000 µm² (top) | 868,905 µm² (1,017.12 x 854.28 µm), 9,123,718 µm² (4,249.44 x 2,147.04 µm, 1.98:1) | sign-off `goals`, run 19 |
| Utilization | 62% of the outline | flat 63.08% (floor 61.53%), channel 69.80% (at most 70%), top 47.18% (at most 48%) | `make measure-utilization`, run 19 |
| Setup, every clock, both modes | no negative slack | channel +0.743 ns, top +0.466 ns, flat +0.428 ns | sign-off `slack`, `make measure-flat-timing` |
| Hold | no negative slack | channel +0.094 ns, top +0.080 ns, flat +0.080 ns | as above |
| Core clock insertion and skew, flat | 3.0 ns and 0.6 ns | 2.775 ns and 0.418 ns slow, 1.260 ns and 0.240 ns fast | `make measure-clock-tree` |
| Lane clock insertion and skew | 2.7 ns and 0.5 ns | 1.407 to 1.571 ns and 0.346 to 0.391 ns slow | `make measure-clock-tree` |
| Gray pointer bus delay and skew | 6.0 ns and 1.0 ns | 0.425 ns and 0.080 ns slow, 0.167 ns and 0.019 ns fast | `make measure-gray-bus` |
| Latest marker at its pin to release | at most 24 cycles, spread within one | 9.425 to 10.363 cycles over 20 resets on the routed netlists | `make measure-latency` |
| Carrier NCO to `ta_*` pin | at most 5 stages, equal per channel | 3 on every bit of every channel | `make measure-ta-latency` |
| Static IR drop | 1.0% (channel), 2.0% (top) | 0.066% and 0.059%; 0.071% and 0.091% (estimate, typical-corner activity) | sign-off `ir` |
| Power | | 71.61 mW on the workload, 6.49 mW a channel (estimate, typical corner) | sign-off `power` |
| Slew, capacitance, fanout | Liberty and SDC limits | clean at both levels | sign-off `electrical` |
| DRC, LVS, antennas, routing | clean | clean at both levels | sign-off, run 19 |
| Equivalence | proved | both levels | sign-off `equiv` |
| Mutants | 85% of 30, 70% of 20 | top 96.7% and 75%, channel 90% and 90% | sign-off `mutants` |
| Coverage | 90% of lines and branches | top 98.59% and 96.77%, channel 98.58% and 96.62% | sign-off `coverage` |
| Bench | every run passes | 12 of 12 runs, 20 of 20 items | sign-off `bench` |
| Channel updates per sample, release interval | 100%, at most 4.17 cycles | 100%, 4.168 | bench `workload` |
| Scan | every chain shifts | 21 chains, longest 2,043 flops | `make measure-scan-shift` |
| SRAM address and data registers | no asynchronous reset | none on 12 macros, planted reset caught | `make sram-pins sram-pins-faults` |
| Hand-off views | every view read back | pass at both levels, every corner and mode | `make views views-check` |
| Planted faults of the measurements | every fault caught | every fault caught on this layout | `make measure-faults` |
| CI | well inside 180 minutes, aim 30 | 17 of 17 steps in 27.6 minutes | `.ci/run` on a clean clone of `6cbc82e` with an empty HOME |

## Open weaknesses

These are known and not closed.

- The PN range code's components and vote (Code generator and coast
  predictor, section 5.2) agree with a public implementation of the CCSDS PN
  ranging code, but were not checked against the text of CCSDS 414.1-B
  itself, and the T4B weight rests on the specification alone.
- A `SLIP_CHIP` write that meets the take of a pending slip, or a `SLIP_FRAC`
  write while a slip is pending, is no longer reached at the ports on a
  running channel, since the outage rule leaves no quiet gap long enough. The
  bench tests the replacement of a pending slip only on a stopped channel.
- The shorter bench runs leave out what the verification chapter lists
  (R21), and the model run's least window margin is 2 samples. The twelve
  runs took 60 s and 61 s inside the whole runs of run 19, against the 32 s
  aim.
- The RTL bench starts from zeros; random start states are simulated only in
  the sign-off command's gate simulations.
- Six mutants of the top and five of the channel level survive without a
  test (Verification, section 10.13).
- While a backlog of about 1.5 samples is worked off after a short lane stop,
  up to about 16 real samples are replaced by substitutes, so the correlators
  get nothing for them, and a present but silent lane coasts.
- The channel flow still reads the platform's via resistance (2 ohm a cut)
  in its repair estimates and final SPEF, while its views and the top flow
  use the technology's 20 ohm; its timing passes on sign-off's extraction.
- The flows keep the platform's LEF files of the cells and the technology,
  which differ from the kit's. The difference was not traced; the cells' GDS
  files are the same.
- The channel's contents fill 69.80% of its core against the 70% ceiling, and
  the top's 47.18% against 48%, so a larger repair on either level needs a
  new outline.
- Gray buses are measured in mode `func` only, and the release latency
  simulation has no cell or wire delays.
- DRC is run without the density rules.

## Building and testing

The test command is `make ci`. It runs, in order: the reference model
self-tests and unit testbenches; the check that no SRAM address or data input
comes from a register with an asynchronous reset, with its planted fault; the
sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks on the top, beside the other steps;
the channel's flow through placement, its early check of the constraints, its
flow through detailed routing to GDS and its views; the channel's `placement`,
`macros`, `grid`, `routing` and `slack` checks and its equivalence with its
RTL, beside the later steps; the top's flow through placement on the channel's
views, its early check, the project's floorplan and scan check with its planted
faults, the top's flow through detailed routing to GDS, the top's layout checks
and the equivalence of the routed top with its RTL. A sign-off miss fails the
step unless `signoff/pending` lists it. The last line counts the steps passed
and failed.

| Target | What it does |
|---|---|
| `make ci` | the integration steps above |
| `make lint`, `make model`, `make unit`, `make bench` | lint of the RTL, reference model self-tests, unit testbenches, top-level bench in the four-state simulator |
| `make channel-synth` ... `make channel-final`, `make channel-views` | the channel's flow stage by stage, then its abstract and one Liberty view per corner in `build/channel/views/` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the top's flow on the channel's views; `final` leaves DEF, GDS, netlist and SPEF in `build/flow/routed/` |
| `make channel-early`, `make early`, `make channel-layout-checks`, `make layout-checks` | sign-off's early check and layout checks at each level |
| `make measure`, `make measure-channel`, `make measure-faults` | the project's own checks on the assembled layout, and their planted faults (`tests/measure.mk`) |
| `make equiv-channel`, `make equiv-top` | equivalence of each level's routed netlist with its RTL |
| `make sram-pins`, `make sram-pins-faults` | no SRAM address, data or mask input behind a register with an asynchronous reset (`tests/sram_pins/run.py`), and the same check on a copy with the history address register's reset put back |
| `make views`, `make views-check` | the hand-off views of both levels in `build/views/` (GDS, LEF, Liberty per corner and mode, netlists with and without supplies, SPEF per corner, SDC per mode), read back and compared with the layouts |
| `make readme-picture` | the placed and routed pictures of the top |
| `make signoff` | from a clean checkout: both levels to GDS, the whole sign-off of the channel and then of the top, the measurements with sign-off's extraction, the hand-off views and the SRAM pin check; every step runs even after a failure |

Earlier releases are rebuilt from their own commits: `git checkout 27824a7`
(release 1.0), `git checkout 642c7f0` (release 1.1) or `git checkout 19f17e1`
(release 2.0), then `make signoff` as that commit's README describes. Release
1.1's ECO stage, patches and sign-off configuration stand in `eco/` for the
record. They run at commit `642c7f0` (`make eco`), and neither the build nor
CI reads them on later commits.

The project needs the machine's `signoff` command, which is its sign-off:
only its verdict SIGNOFF PASS signs a level off. It also needs the synthesis,
layout, simulation and equivalence tools that `tools/README.rst` lists with
their versions and steps, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator,
KLayout, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`. Every command of
those four tools stands in `tools/`. Build output goes to `build/`, which is
never committed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `designs/` | the channel level's design file (the top's is `design.json`) |
| `tb/` | self-checking top-level testbench, which tests the channel where it stands |
| `model/` | bit-accurate Python reference models |
| `tests/` | unit testbenches, vector generators, the project's own checks and their cases |
| `constraints/` | one SDC per level and mode (`func`, `shift`) |
| `flow/` | the top's floorplan generator, grid, pins, scan and layout hooks; `flow/channel/` the channel's |
| `tools/` | synthesis script, tool make includes and tool notes |
| `signoff/` | sign-off configurations of both levels, locked limits, feed points and the list of open items |
| `doc/` | the specification, integration notes and measurements (reStructuredText) |
| `runs/` | the table of runs and the records of runs that decided something |
| `eco/` | release 1.1's ECO on the release 1.0 layout, kept for the record; it runs at commit `642c7f0` |
