.. ============================================================================
.. 09_slip_take_eco.rst  Run 09, slip take ECO on the release 1.0 layout
.. ============================================================================

Run 09: slip take ECO on the release 1.0 layout
===============================================

1 Cause
-------

In release 1.0 a ``SLIP_CHIP`` write whose strobe lands in the cycle in which
a sample takes the pending slip lets both happen. The write sets
``pending_q`` again (the write has priority), while the take starts the slip
sums one cycle later from the offset register, which by then holds the new
offset. That slip is therefore made with the new offset, and the new offset
stays pending, so the next step after the load applies it a second time. The
range code phase moves twice and the regenerated chips on the ``ta_*`` pins are
wrong by the offset.

2 Change
--------

The take of ``puku_chan_slip`` is also gated by the write strobe
(``eco/01_slip_take.patch``, one term in one expression). A write therefore
never meets a take. It replaces a slip that has not been taken, which is then
made once, at the first step after the write, with the last offset written,
since the first slip stage reads the offset register in the cycle after the
take. No register is added.

Reading the RTL shows one limit of the gate. A slip reads ``SLIP_FRAC`` in the
cycle after its take, and a ``SLIP_FRAC`` write does not hold off a take. A
replacement written as ``SLIP_FRAC`` and then ``SLIP_CHIP``, with a take
between the two writes, makes the old slip with the new fraction and then a
second slip. Closing this needs state that remembers the first write, which
the ECO does not add, so the ports chapter states the outcome.

In the synthesized and routed netlists the first slip stage register of each
channel takes ``!stop & take`` from one gate, and the write strobe is the
enable of the slip offset register's clock gate
(``u_regs.u_slip_chip.u_gate.u_cell``, pin ``GATE``). The ECO stage
(``eco/slip_take.tcl``, ``make eco``) puts one ``sg13g2_nor2b_1`` a channel
between that gate and the register, with the write strobe on ``A``. It is run
on the release 1.0 database (``6_final.odb``) as the fill step of flow variant
``eco1``, so the stock final stage then extracts the layout and merges the GDS.

3 Placement and routing
-----------------------

Each gate takes the nearest filler run in its register's fence that lies
under no other net's Metal1 or Metal2 wire. The first version took the
nearest run alone. Two gates then sat under a Metal2 wire of another net, and
the router moved two nets that the ECO did not touch
(``_013547_`` and ``g_channel[2].u_channel.u_loop.dll_disc[2]``) to clear three
Metal2 shorts, so 14 nets were rerouted. With the wire test it routed 12.

The following table gives the gates of the final version.

======= ======================= ======================== ==================
Channel Gate                    Place (µm)               From the register
======= ======================= ======================== ==================
0       ``eco1_take_gate_0``    774.24, 1,152.90         10.0 µm
1       ``eco1_take_gate_1``    2,518.08, 1,130.22       6.2 µm
2       ``eco1_take_gate_2``    1,589.28, 699.30         7.1 µm
3       ``eco1_take_gate_3``    2,661.12, 480.06         14.8 µm
======= ======================= ======================== ==================

Four filler cells gave way and eight smaller fillers close the gaps. The
router reported 0 violations after its first pass, and ``check_antennas``
found 0 net and 0 pin violations.

4 Frozen figures
----------------

The goals on the frozen figures follow the plan of one gate a channel, no cell
of the release removed, and three nets a channel (the take, the write strobe
and the gated take). They were written into the configuration after the first
``frozen`` run, which gave the 14 nets of section 3. The following table gives
the figures of the sign-off's ``frozen`` check.

================ ====== =============== ===============
Figure           Goal   First version   Final version
================ ====== =============== ===============
cells_added      4      4               4
cells_removed    0      0               0
cells_resized    none   0               0
cells_moved      none   0               0
nets_rerouted    12     14              12
================ ====== =============== ===============

``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and
``placement`` are unchanged (0 changes each). Filler cells are not counted.

5 Timing and checks
-------------------

``signoff run signoff/puku_rng_eco1.toml --only`` with the layout and logic
checks on the ECO layout of commit ``040c195`` passed ``frozen``, ``equiv``,
``rtl``, ``placement``, ``macros``, ``grid``, ``routing``, ``antenna``,
``slack``, ``clocks``, ``electrical``, ``constrained``, ``sdc``,
``exceptions``, ``parasitics``, ``corners``, ``structure`` and ``crossings``.
Its ``goals`` failed only on the two bench figures, because that run left the
bench out. The worst slack is that of release 1.0.

========================== ============= =============
Figure                     Release 1.0   ECO
========================== ============= =============
Setup, slow corner         +0.209 ns     +0.209 ns
Hold, fast corner          +0.042 ns     +0.042 ns
Die area                   5,247,571 µm2 5,247,571 µm2
========================== ============= =============

``equiv`` and ``rtl`` compare the ECO netlist with the synthesized patched RTL
and with the patched RTL. The project's own equivalence run
(``make eco-equiv``) proves the ECO database equal to the patched RTL in 34 s.
The same run against the release 1.0 RTL did not prove it and failed
(``EQUIVALENCE FAIL``, inconclusive after 856 s with the slice registers as
suspects), as it must.

6 Latencies and layout figures
------------------------------

``make eco-measure`` repeats the project's measurements on the ECO layout. The
following table puts them beside release 1.0's (run 08). No figure differs.
The clean clone of section 8 ran ``make measure`` on release 1.0's layout and
``make eco-measure`` on the ECO layout within ``make signoff``, and both gave
every figure of the table again.

===================================== ===================== =====================
Figure                                Release 1.0           ECO
===================================== ===================== =====================
Release latency, 20 resets, routed    9.425 to 10.340       9.425 to 10.340
netlist (cycles)                      (spread 0.915)        (spread 0.915)
NCO to ``ta_*`` stages                3 on every channel    3 on every channel
Core clock insertion and skew         2.142 ns, 0.451 ns    2.142 ns, 0.451 ns
Lane clock insertion and skew, worst  1.084 ns, 0.213 ns    1.084 ns, 0.213 ns
Gray bus delay and skew               0.398 ns, 0.079 ns    0.398 ns, 0.079 ns
Utilization                           61.91% (57.39%)       61.91% (57.39%)
Four-state outputs after reset        32 known              32 known
Scan shift                            21 chains pass        21 chains pass
===================================== ===================== =====================

7 Bench tests
-------------

The bench tests of the new outcome are patches in ``eco/``:
``eco/02_bench_slip.patch`` adds them to the registers run
(``+test=registers +seed=11``) and ``eco/03_model_slip.patch`` gives the
bench's model the outcome of section 2. Verification, section Slip writes
around the take, describes them. They were run with the sign-off command's
bench check (``signoff run signoff/puku_rng_eco1.toml --only bench``), once on
the patched RTL and once on a copy whose RTL patch was left out.

On the patched RTL every run passed: 12 of 12 runs, 26.2 s of simulation.
On the release 1.0 RTL the registers run failed at distance 0 on every
channel and nowhere else, and the other eleven runs passed. The following
lines are from its log.

.. code-block:: text

   SLIP strobe 12 and 12 cycles after the start of a write, from 20 slips
   ERROR 525429.0 ns slip: channel 0 second write 0 cycles from the take of the first: ta_chip 111111111100111111 from sample 571, expected 111111111110000000
   ERROR 526110.6 ns slip: channel 0 second write 0 cycles from the take of the first: code phase 125589 + 0x2cf00000 read at samples 588 to 608 matches no sample of the model
   ERROR 558429.0 ns slip: channel 1 second write 0 cycles from the take of the first: ta_chip 111111111100111111 from sample 1354, expected 111111111110000000
   ERROR 563229.0 ns slip: channel 2 second write 0 cycles from the take of the first: ta_chip 111111111100111111 from sample 1443, expected 111111111110000000
   ERROR 568629.0 ns slip: channel 3 second write 0 cycles from the take of the first: ta_chip 111111111100111111 from sample 1550, expected 111111111110000000
   SLIP 34 trials, distances -4 to 4 on channel 0: 1 2 4 1 2 4 1 1 1, 2 at -7 or less, 5 differ from the model
   ERROR 570950.6 ns slip: 5 of 34 trials differ from the model
   RESULT 2184 checks, 11 failed, 71369 core cycles
   BENCH FAIL

Channel 0 met distance 0 twice; the log has a ``ta_chip`` line and a code
phase line for each of the five failing trials, of which the lines above
leave out three code phase lines and the second trial on channel 0.

The sign-off command's ``mutants`` check (``--only mutants``, the first
draw's seed) on the ECO bench and the patched RTL caught 30 of 30 mutants
over all modules and 16 of 20 in control logic, as release 1.0's first draw
did. Its four survivors are that draw's survivors (``puku_deskew_lane.sv``
lines 379 and 403, ``puku_chan_aid.sv`` line 51 and ``puku_sram_256x32.sv``
line 55), which Verification, section Mutants, argues cannot be caught at
the ports with inputs that the specification allows.

8 Whole sign-off from a clean checkout
--------------------------------------

A clean clone of commit ``af61dd8`` ran ``make signoff`` alone. The flow
rebuilt the routed DEF of release 1.0 byte for byte (MD5
``2890c158191a4025858f257a37047e68``). The whole sign-off of
``signoff/puku_rng.toml`` then ended SIGNOFF PASS after 4,362 s, ``make
measure`` passed, ``make eco`` built the ECO layout, and the whole sign-off
of ``signoff/puku_rng_eco1.toml`` ended SIGNOFF PASS after 6,538 s; in both,
DRC ended last.

That checkout did not lie beside the locked files, so both runs gave
``lock`` as not applicable. ``signoff run --only lock`` of both
configurations on the same checkout, with the locked files in place, then
passed (35 locked files, none missing or changed), and so did the release
run below.

The following lines are from the summary of the ECO run.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 384 s
   PASS  equiv        6 of 6 items passed, 217 s
   PASS  slack        36 of 36 items passed, 208 s
   PASS  bench        20 of 20 items passed, 1717 s
   PASS  coverage     3 of 3 items passed, 1872 s
   PASS  rtl          7 of 7 items passed, 1884 s
   PASS  routing      6 of 6 items passed, 2008 s
   PASS  lvs          12 of 12 items passed, 2196 s
   PASS  mutants      2 of 2 items passed, 2879 s
   PASS  gatesim      24 of 24 items passed, 2991 s
   PASS  drc          3 of 3 items passed, 6538 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS puku_rng_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

The release 1.0 run ended ``SIGNOFF PASS puku_rng: 29 passed; not
applicable: lock, frozen, rebuilt, levels, faults``. The following table
gives the figures of both runs.

============================== ===================== =====================
Figure                         Release 1.0           ECO
============================== ===================== =====================
Setup slack, ``func``, slow    +0.209169 ns          +0.209072 ns
Setup slack, ``func``, typical +2.276 ns             +2.276 ns
Hold slack, ``func``, fast     +0.041662 ns          +0.041662 ns
Setup, hold, ``shift``         +3.890 ns, +0.042 ns  +3.890 ns, +0.042 ns
Cells added, removed           n/a                   4, 0 (goals 4, 0)
Cells resized, moved           n/a                   0, 0
Nets rerouted                  n/a                   12 (goal 12)
Placed cells                   136,561               136,565
Wire length                    7,167,210 µm          7,167,326 µm
Power, bench workload, typical 38.4546 mW            38.4544 mW
Static drop                    0.063% VDD            0.063% VDD
Synthesized cells              113,082               113,569
Coverage, lines and branches   98.69%, 96.84%        98.69%, 96.84%
Mutants, draw 1                30 of 30, 16 of 20    30 of 30, 16 of 20
Bench simulation               36.6 s                25.2 s
============================== ===================== =====================

The worst setup path is the same in both runs, from
``g_slice[1].u_reg_slice.unit_addr[3]`` to bit 29 of channel 1's read data
register, and is 0.1 ps slower on the ECO layout. The path runs through
channel 1's register decode, which also makes the slip write strobe that now
drives a gate input more; that cause was not traced further. No other slack
of the table moved by more than 0.5 ps. The synthesized cell count
of the ECO is that of the patched RTL synthesized anew, which the ``equiv``
and ``size`` checks read; the layout holds the cells of release 1.0 and the
four gates. The mutant draw of the ECO run left the four survivors of
section 7.

9 Hand-off views
----------------

``make signoff`` on the clean clone then built the views of the ECO layout
(``make views VIEWS_SOURCE=build/eco/routed``) and ran ``make views-check``
on them. The LEF gives ``USE CLOCK`` on exactly ``core_clk``, ``hclk`` and
``rclk0`` to ``rclk3``, and the check read the six shift models back with
their library names. 72 items passed and 3 failed, so ``make signoff``
ended with an error at this, its last step. The following lines are from its
log.

.. code-block:: text

   pass  lef:use                USE CLOCK on core_clk hclk rclk0 rclk1 rclk2 rclk3, clocks of the constraints core_clk hclk rclk0 rclk1 rclk2 rclk3
   pass  liberty:shift:slow:library library puku_rng_shift_slow, expected puku_rng_shift_slow
   pass  liberty:shift:slow:scan_out 42 figures, worst model - layout +6.5 ps (scan_out[18] late), within 20 ps
   FAIL  liberty:shift:slow:scan_in 42 figures, worst model - layout +75.5 ps (scan_in[16] setup), within 20 ps
   FAIL  liberty:shift:typ:scan_in 42 figures, worst model - layout +61.0 ps (scan_in[16] setup), within 20 ps
   FAIL  liberty:shift:fast:scan_in 42 figures, worst model - layout +45.6 ps (scan_in[16] setup), within 20 ps
   failed checks: liberty:shift:fast:scan_in liberty:shift:slow:scan_in liberty:shift:typ:scan_in

Only ``scan_in[16]`` to ``scan_in[19]``, the scan inputs of the lane chains,
exceed the tolerance. Their model less layout figures at the slow corner are
+75.5, +64.5, +44.9 and +40.0 ps for setup and -61.5, -50.2, -35.6 and
-34.5 ps for hold (from ``build/views/check/model_shift_slow.tsv`` and
``reference_shift_slow.tsv``). Each pin carries up to 0.25 pF of wire to a
port buffer about 2.5 mm away in its lane fence. The model gives that wire as
a lumped pin capacitance, so the chip's driver (the ``sg13g2_buf_4`` of the
constraints) is timed into it without the wire's resistance, which makes the
data path about 60 to 75 ps slower than in the layout: the setup figure is
pessimistic and the hold figure optimistic. An exploratory comparison of the
``func`` models on an earlier build of the views gave the same gap on these
pins; the check compares scan ports in mode ``shift`` only. The port buffers
cannot move in an ECO that freezes the placement, so the item stays listed in
``signoff/pending``, and the integration notes tell the chip to time these
four pins from the netlist and SPEF or to add 65 ps to their hold
requirement.

Run 10 later placed a buffer beside each of these pins in the same ECO
stage, and the check then passed.

10 Release run
--------------

The same checkout, moved to commit ``ba76cfb``, which changes only
documents, this record and the README after ``af61dd8``, ran ``signoff run
signoff/puku_rng_eco1.toml --release --out build/signoff/release11`` once, with the release bars and
the locked files in place. It ended SIGNOFF PASS after 3,860 s, and its
report is marked as a release. Its figures equal those of the ECO's whole run
of section 8 but for the bench's simulation time (32.0 s). The following
lines are from its summary.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 300 s
   PASS  frozen       6 of 6 items passed, 554 s
   PASS  equiv        6 of 6 items passed, 2120 s
   PASS  bench        20 of 20 items passed, 2385 s
   PASS  coverage     3 of 3 items passed, 2604 s
   PASS  rtl          7 of 7 items passed, 2607 s
   PASS  drc          3 of 3 items passed, 2623 s
   PASS  lvs          12 of 12 items passed, 2717 s
   PASS  routing      6 of 6 items passed, 2901 s
   PASS  mutants      2 of 2 items passed, 3130 s
   PASS  gatesim      24 of 24 items passed, 3501 s
   PASS  ir           2 of 2 items passed, 3860 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS puku_rng_eco1: 31 passed; not applicable: rebuilt, levels, faults

The sign-off command thus passes the ECO layout of commit ``ba76cfb`` with the
release bars. Release 1.1 is still not signed off as a whole, because its
hand-off views miss the project's view check (section 9), which stays listed
in ``signoff/pending``. Once that item is closed, commit ``ba76cfb`` is the
layout that release 1.1 would name, unless the fix changes the layout.
