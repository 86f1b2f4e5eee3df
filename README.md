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

![Routed layout of the top](doc/images/puku_rng_routed.png)

## State

**Release 1.1 is the signed-off release** (commit `642c7f0`, four channels
in one flat level). **Release 2.0 is in progress** and not signed off: both
levels have reached GDS and a whole sign-off run each, the project's own
checks have run on the assembled layout, and the RTL freeze of release 2.0 is
declared at commit `96bd110`. The figures below come from that commit's
layout unless a row says otherwise: the channel of run 11 (its layout is the
same at `adc4b03` and `96bd110`) and the top of run 12, the whole sign-off
runs and own checks of run 13, and the bench, mutant and coverage figures of
the top's whole run. The layout that the committed scripts build from commit
`f5a3578` on is that of `96bd110` with 2,496 fill cells between the channels'
antenna diodes, and its placement, grid, routing, antenna, macro and slack
checks give the same figures.

Closed in release 2.0:

- The channel is hardened once, without parameter, with a register at every
  pin, and placed eight times; its level passes every layout, timing, DRC,
  LVS, drop, equivalence, bench, coverage and mutant check (run 13).
- Both levels route with no router violation and meet setup and hold in both
  modes at every corner at sign-off, and flat across the levels (+0.140 ns
  setup, +0.101 ns hold).
- The core reset reaches every channel and engine through branch registers
  fed by a root and two spokes a side, 3 buffers and 1.25 ns to the farthest
  branch (about 50 repair buffers and 6.5 ns in the first layout).
- A `SLIP_FRAC` write no longer changes a pending slip. The bench shows the
  new outcome on every channel and fails on the release 1.1 RTL.
- The bench runs at eight channels and checks every channel, twelve runs in
  37.6 s; what the shorter runs leave out is listed in the verification
  chapter (R21).

Open (each stands in `signoff/pending` with its figure and cause):

- Flat `core_clk` skew is 0.611 ns against 0.6 over 32,152 sinks. The
  channel's own flops span 0.46 ns.
- 14 pins of the top exceed its 0.75 ns slew limit (worst 0.828 ns).
- DRC of the top found 1,248 NWell notches between the antenna diodes in
  front of the channels' pins (run 13). Commit `f5a3578` fills those gaps;
  the wells deck, which holds this rule, found no marker on that layout. The
  whole DRC check has not been run on it.
- The channel level's gate simulation, which runs the top as RTL, leaves the
  turnaround pins set at the first core reset from two random starts; the
  top's gate simulation of its netlists passes. The cause is not found, so
  the top's `levels` check fails.
- The top's `rtl` check compared the channels' scan inputs, which the
  configuration now holds low as `equiv` does; it has not been run again.
- The hand-off views of release 2.0 are not written yet.

## Targets and results

The following table gives the targets of release 2.0. Timing is sign-off's,
with extracted parasitics, the 5% derate and the locked uncertainty.

| Target | Limit | Result | Source |
|---|---|---|---|
| Sign-off, channel | SIGNOFF PASS | SIGNOFF FAIL, 27 passed; `gatesim` and `record` failed | whole run at `1e8b43d`, run 13 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL, 25 passed; `equiv`, `rtl`, `drc`, `electrical`, `levels` failed | whole run at `96bd110`, run 13 |
| Cells at first synthesis | about 21,800 (channel), 26,000 (top) | 22,512 and 21,576 without buffers (23,191 and 22,518 with) | runs 11 and 12 |
| Cells, sign-off limit | 44,000 (channel), 52,000 (top) | 23,190 and 22,506 | sign-off `size` |
| Outline | goal at RTL freeze | channel 1,112.16 x 895.86 um, die 4,673.28 x 2,260.44 um (10.56 mm2, 2.07:1) | runs 11 and 12 |
| Setup, every clock, both modes | no negative slack | channel +0.437 ns, top +0.520 ns, flat +0.140 ns | sign-off `slack`, `make measure-flat-timing` |
| Hold | no negative slack | channel +0.124 ns, top +0.124 ns, flat +0.101 ns | as above |
| Utilization | 62% of the outline | **miss**: flat 54.90% (channel 61.23% of its own core, top alone 39.82%) | `make measure-utilization` |
| Core clock insertion and skew, flat | 3.0 ns and 0.6 ns | 2.828 ns and **0.611 ns** | `make measure-clock-tree` |
| Lane clock insertion and skew | 2.7 ns and 0.5 ns | 1.707 ns and 0.422 ns at most | `make measure-clock-tree` |
| Gray pointer bus delay and skew | 6.0 ns and 1.0 ns | 0.388 ns and 0.040 ns at most | `make measure-gray-bus` |
| Latest marker at its pin to release | at most 24 cycles, spread within one | 9.425 to 10.244 cycles over 20 resets on the routed netlists | `make measure-latency` |
| Carrier NCO to `ta_*` pin | at most 5 stages, equal per channel | 3 on every channel | `make measure-ta-latency` |
| Static IR drop | 1.0% (channel), 2.0% (top) | 0.051% and 0.047%; 0.057% and 0.070% (estimate, typical-corner activity) | sign-off `ir` |
| Power | | 67.8 mW on the workload, 6.0 mW a channel (estimate, typical corner) | sign-off `power` |
| Slew, capacitance, fanout | Liberty and SDC limits | channel clean; top **14 pins** over 0.75 ns | sign-off `electrical` |
| DRC, LVS, antennas, routing | clean | channel clean; top LVS, antennas, routing clean, **DRC 1,248 NW.b** | sign-off, run 13 |
| Equivalence | proved | both levels (`make equiv-channel`, `make equiv-top`, sign-off `equiv` after `ebf7bf3`) | CI, run 13 |
| Mutants | 85% of 30, 70% of 20 | 96.7% (29 of 30), 75% (15 of 20) | sign-off `mutants` |
| Coverage | 90% of lines and branches | 98.70% and 96.75% | sign-off `coverage` |
| Bench | every run passes, at most 12, under 40 s | 12 of 12, 20 of 20 items, 37.6 s | sign-off `bench` |
| Channel updates per sample, release interval | 100%, at most 4.17 cycles | 100%, 4.168 | bench `workload` |
| Scan | every chain shifts | 21 chains, longest 2,009 flops | `make measure-scan-shift` |
| CI | well inside 180 minutes, aim 30 | 16 of 16 steps in 1,401 s (23 minutes) | `.ci/run` on a clean clone of `24c95f5` with an empty HOME |

## Open weaknesses

These are known and not closed.

- The CCSDS PN range code tables have not been checked against the CCSDS
  standard itself (Range code generator, section 6.2).
- The shorter bench runs leave out what the verification chapter lists
  (R21), and the model run's least window margin is 2 samples.
- Five control mutants and one over all modules survive release 2.0's draw.
  Four of the control survivors are those that release 1.1 argued to be
  unreachable; the bad-period match of the lock detector (channel 4) and bit 6
  of the quadrature magnitude (channel 1) have no new test yet.
- The repair of the top leaves long chains of small buffers on some nets
  (31 cells from `scan_en` to one channel's pin), which the reset star
  avoids only for the reset.
- The views of the channel are written with the flow's one extraction at
  every corner, and sign-off reads the slow corner 0.06 ns later.
- Gray buses and clock trees were measured at the slow corner only, and the
  planted faults of the own checks were not run again on the final layout.


## Building and testing

The test command is `make ci`. It runs, in order: the reference model
self-tests and unit testbenches; the sign-off command's `lock`, `design`,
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
| `make readme-picture` | the placed and routed pictures of the top |
| `make signoff` | from a clean checkout: both levels to GDS, the whole sign-off of the channel and then of the top, the measurements and the hand-off views |

Releases 1.0 and 1.1 are rebuilt from their own commits: `git checkout
27824a7` (release 1.0) or `git checkout 642c7f0` (release 1.1), then `make
signoff` as that commit's README describes. Release 1.1's ECO stage and
configuration live only in its commit.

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
