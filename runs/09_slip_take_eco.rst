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

