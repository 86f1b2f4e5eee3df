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

``make views views-check`` on the new ECO layout passed every item (78 of
78). The following table gives the model less layout figures of the four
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
``func`` as in ``shift``. On the views of this layout it passes all 81 items,
the scan inputs within 4.6 ps in both modes.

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
