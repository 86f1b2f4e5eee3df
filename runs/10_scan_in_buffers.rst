.. ============================================================================
.. 10_scan_in_buffers.rst  Run 10, buffers at the lane chains' scan inputs
.. ============================================================================

Run 10: buffers at the lane chains' scan inputs
===============================================

1 Cause
-------

The views of the ECO layout of run 09 failed ``make views-check`` at
``scan_in[16]`` to ``scan_in[19]``, the scan inputs of the lane chains (run
09, section 9). The port buffer of each of these pins joined its chain's lane
fence in placement, 1.6 to 2.5 mm from the pin in the south window, so the
pin carried 0.18 to 0.25 pF of wire. The Liberty models give that wire as pin
capacitance, and the chip's driver is timed into it without the wire's
resistance. At the slow corner the models asked up to 75.5 ps more setup and
61.5 ps less hold than the routed netlist with its SPEF, where the check
allows 20 ps.

2 Change
--------

A buffer beside each pin takes the long wire inside the block, where the
models' arcs carry it. The ECO stage (``make eco``) now runs
``eco/eco1.tcl``, which adds the slip take gates of run 09 and then
``eco/port_buffers.tcl``: one ``sg13g2_buf_4`` a pin, in the nearest filler
run outside the fences that lies under no other net's Metal1 or Metal2 wire,
between the pin and its port buffer. No start cell moves, and the port
buffers stay where they are. The placement code of the gates moved into
``eco/free_sites.tcl``. Run with the gates alone, the new stage wrote the ECO
DEF of run 09 byte for byte (MD5 ``f903c9d6f4d9b896ecd45671aef4e24f``).

The port buffers and their nets are ``dont_touch`` in the release database,
and the first run stopped on that (``ODB-0370``). The stage lifts the
attribute for the reconnection and gives it to the new buffers and nets too.
The second run searched 40 µm either side of the pin and found no free run
for the second buffer (``FLW-0966``). With 150 µm the following sites were
found.

============= ========================== ================== ==================
Pin           Buffer                     Place (µm)         From the pin
============= ========================== ================== ==================
scan_in[16]   ``eco1_scan_buffer_16``    1,562.88, 22.68    22.7 µm
scan_in[17]   ``eco1_scan_buffer_17``    1,562.88, 26.46    27.4 µm
scan_in[18]   ``eco1_scan_buffer_18``    1,570.56, 22.68    27.5 µm
scan_in[19]   ``eco1_scan_buffer_19``    1,570.56, 26.46    30.3 µm
============= ========================== ================== ==================

Four more filler cells gave way. Global routing inserted 2 antenna jumpers,
the router reported 0 violations, and ``check_antennas`` found 0 net and 0
pin violations. The wire length rose by 138 µm, to 7,167,464 µm.

3 Frozen figures
----------------

The goals were raised before the first sign-off run of the change, from the
plan of one buffer a pin and two nets a pin (pin to buffer, buffer to port
buffer). The following table gives sign-off's ``frozen`` figures on the
layout of commit ``e99d151``.

================ ======== ======== ======== ========
Figure           Goal     Run 09   Goal     Run 10
                 run 09            run 10
================ ======== ======== ======== ========
cells_added      4        4        8        8
cells_removed    0        0        0        0
nets_rerouted    12       12       20       20
================ ======== ======== ======== ========

``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and
``placement`` are unchanged (0 changes each).

4 View check
------------

``make views views-check`` on the new ECO layout passed every item (75 of
75). The following table gives the model less layout figures of the four
pins in mode ``shift``, from ``build/views/check/model_shift_*.tsv`` and
``reference_shift_*.tsv``, with run 09's.

=========== ======= ========== ========== ========== ==========
Pin         Figure  Slow,      Slow,      Typical,   Fast,
                    run 09     run 10     run 10     run 10
=========== ======= ========== ========== ========== ==========
scan_in[16] setup   +75.5 ps   -2.9 ps    -3.4 ps    -3.2 ps
scan_in[16] hold    -61.5 ps   +3.2 ps    +3.2 ps    +3.3 ps
scan_in[17] setup   +64.5 ps   -2.8 ps    -3.2 ps    -3.0 ps
scan_in[17] hold    -50.2 ps   +3.0 ps    +3.0 ps    +3.1 ps
scan_in[18] setup   +44.9 ps   -4.0 ps    -3.4 ps    -4.1 ps
scan_in[18] hold    -35.6 ps   +4.5 ps    +4.5 ps    +4.6 ps
scan_in[19] setup   +40.0 ps   -3.5 ps    -2.3 ps    -1.9 ps
scan_in[19] hold    -34.5 ps   +4.1 ps    +2.8 ps    +2.5 ps
=========== ======= ========== ========== ========== ==========

The pins' capacitance in the models fell from 0.176 to 0.249 pF to 6.7 to
9.0 fF. ``make views-check-faults`` on the same views caught each of its 13
planted faults.

The check compared the scan inputs in mode ``shift`` alone. From commit
``b3f5172`` it compares them in mode ``func`` as well (42 figures a corner).
On the views of run 09 it then fails six items, the ``scan_in`` groups of
both modes at each corner, with the same +75.5 ps at ``scan_in[16]`` in
``func`` as in ``shift``. On the views of this layout it passes all 78 items,
the scan inputs within 4.6 ps in both modes. Run 09's record first gave 75
items passed and 3 failed for its views, counting three lines of the views
build as items, and now gives the check's own 72 passed and 3 failed.

5 Timing
--------

``signoff run signoff/puku_rng_eco1.toml --only slack,electrical,routing``
on the layout of commit ``e99d151`` passed all three checks (0 router
violations, 0 opens, 0 shorts). The following table compares its slack with
run 09's whole run.

============================ ============== ==============
Figure                       Run 09         Run 10
============================ ============== ==============
Setup, ``func``, slow        +0.209072 ns   +0.208941 ns
Hold, ``func``, fast         +0.041662 ns   +0.041664 ns
Setup, ``shift``, slow       +3.890 ns      +3.890 ns
Hold, ``shift``, fast        +0.042 ns      +0.042 ns
Wire length                  7,167,326 µm   7,167,464 µm
============================ ============== ==============

The worst setup path is still the one from
``g_slice[1].u_reg_slice.unit_addr[3]`` to bit 29 of channel 1's read data
register, now 0.13 ps slower. Its start and end registers stand at x =
2,184 and 2,042 µm, and every new net lies west of x = 1,590 µm, so the new
nets do not run beside it. The cause was not traced. The scan inputs of the lane chains time in mode
``shift`` against ``rclk0`` to ``rclk3`` (33.323 ns), where the buffer's
delay is far inside the budget of 40% of the period.

6 Whole sign-off from a clean checkout
--------------------------------------

A clean clone of commit ``23d66f7``, beside the locked files, ran ``make
signoff`` alone. The flow rebuilt release 1.0's routed DEF byte for byte
(MD5 ``2890c158191a4025858f257a37047e68``), and ``make eco`` gave the ECO
DEF of section 2 byte for byte (MD5 ``06a277d9830b112f6dd261f229f55f6d``).
The whole sign-off of ``signoff/puku_rng.toml`` ended SIGNOFF PASS after
4,649 s, and that of ``signoff/puku_rng_eco1.toml`` after 6,487 s, with
``lock`` passed in both. DRC ended last in each. ``make signoff`` then ran
the measurements on both layouts and the views with their check, and ended
with exit status 0. The following lines are from the summary of the ECO run.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 480 s
   PASS  rtl          7 of 7 items passed, 2198 s
   PASS  bench        20 of 20 items passed, 2475 s
   PASS  routing      6 of 6 items passed, 2581 s
   PASS  coverage     3 of 3 items passed, 2596 s
   PASS  lvs          12 of 12 items passed, 3011 s
   PASS  mutants      2 of 2 items passed, 3535 s
   PASS  gatesim      24 of 24 items passed, 3600 s
   PASS  ir           2 of 2 items passed, 3950 s
   PASS  drc          3 of 3 items passed, 6487 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS puku_rng_eco1: 31 passed; not applicable: rebuilt, levels, faults

The release 1.0 run ended ``SIGNOFF PASS puku_rng: 30 passed; not
applicable: frozen, rebuilt, levels, faults``. The following table gives the
figures of both runs.

============================== ===================== =====================
Figure                         Release 1.0           ECO
============================== ===================== =====================
Setup slack, ``func``, slow    +0.209169 ns          +0.208941 ns
Setup slack, ``func``, typical +2.276113 ns          +2.275724 ns
Hold slack, ``func``, fast     +0.041662 ns          +0.041664 ns
Setup, hold, ``shift``         +3.890 ns, +0.042 ns  +3.890 ns, +0.042 ns
Cells added, removed           n/a                   8, 0 (goals 8, 0)
Cells resized, moved           n/a                   0, 0
Nets rerouted                  n/a                   20 (goal 20)
Placed cells                   136,561               136,569
Wire length                    7,167,210 µm          7,167,464 µm
Power, bench workload, typical 38.4546 mW            38.4549 mW
Static drop                    0.063% VDD            0.063% VDD
Synthesized cells              113,082               113,569
Coverage, lines and branches   98.69%, 96.84%        98.69%, 96.84%
Mutants, draw 1                30 of 30, 16 of 20    30 of 30, 16 of 20
DRC violations                 0                     0
============================== ===================== =====================

The mutant draw of the ECO run left the four survivors of run 09, section 7.

7 Latencies and layout figures
------------------------------

``make eco-measure`` in the same ``make signoff`` gave every figure of
release 1.0 again on the ECO layout: the release latency over 20 resets on
the routed netlist 9.425 to 10.340 cycles (spread 0.915), 3 register stages
from the NCO to the ``ta_*`` pins on every channel, core clock insertion and
skew 2.142 ns and 0.451 ns, lane clocks at most 1.084 ns and 0.213 ns, Gray
bus delay and skew 0.398 ns and 0.079 ns, utilization 61.91% (57.39%
without the clock tree and repair cells), 32 outputs known after reset, and
21 scan chains passing. The four buffers add 58 µm2 of cells, which leaves
the utilization at 61.91% to two decimals.

8 Views
-------

The views of the ECO layout, built in the same ``make signoff``, passed
``make views-check`` with the check of commit ``b3f5172`` (78 of 78 items),
because the clone had moved to that commit for the release run below before
its last step. The scan inputs were within 4.6 ps of the layout in both
modes.

9 Release run
-------------

The same checkout, moved to commit ``642c7f0``, which after ``23d66f7``
changes the view check, the sign-off record, documents and this record, ran
``signoff run signoff/puku_rng_eco1.toml --release --out
build/signoff/release11b`` once, with the release bars and the locked files
in place. It ended SIGNOFF PASS after 3,467 s, and its report is marked as a
release. Its slack equals that of the whole run of section 6. The following
lines are from its summary.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  slack        36 of 36 items passed, 282 s
   PASS  frozen       6 of 6 items passed, 554 s
   PASS  bench        20 of 20 items passed, 2265 s
   PASS  lvs          12 of 12 items passed, 2328 s
   PASS  drc          3 of 3 items passed, 2470 s
   PASS  routing      6 of 6 items passed, 2622 s
   PASS  rtl          7 of 7 items passed, 2793 s
   PASS  mutants      2 of 2 items passed, 3006 s
   PASS  gatesim      24 of 24 items passed, 3467 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS puku_rng_eco1: 31 passed; not applicable: rebuilt, levels, faults

This release run replaces that of run 09, section 10, which was made on the
layout without the scan input buffers.
