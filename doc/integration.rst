.. ============================================================================
.. integration.rst  Notes for chip integration
.. ============================================================================

Integration notes
=================

.. sectnum::
   :prefix: 11.

Block view
----------

PUKU-RNG is delivered as one hardened block, ``puku_rng``, with ``CHANNELS``
set to 4. The chip places it with its long side west to east. The lanes and
their recovered clocks enter at the west edge, the turnaround outputs leave at
the east edge, and the AHB-Lite port, the core and fabric clocks, the resets
and the test pins sit in one window at the centre of the south edge. The block
uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its supply grid.
TopMetal2 belongs to the chip, and nothing of the block is drawn on it.

Release 1.1 is a functional ECO on the routed layout of release 1.0, which is
the layout of run 07 (commit ``bbe9cc5``). The ECO adds one gate to each
channel and keeps the outline, pins, placement and clock trees of release 1.0.
Unless a section says otherwise, the figures below come from the layout of
run 07, which the run records describe. The outline, pin, supply strap and
scan figures hold for both releases. The measured figures (static drop,
latencies) are those of release 1.0.

Clocks
------

Six clocks enter the block. They are asynchronous to each other in both
modes, and the block needs no phase relation between any two of them. The
following table gives each clock's source and the frequencies that the block
is timed for.

============== ========================================= ============ ================ ==========
Clock          Source                                    Function     Tolerance        Shift
============== ========================================= ============ ================ ==========
``core_clk``   transponder synthesizer                   125 MHz      not specified    25 MHz
``rclk0`` .. 3 receive PHY of lane N on the front-end     30 MHz       +/-300 ppm       25 MHz
               die, recovered from that lane
``hclk``       fabric clock                              50 MHz       not specified    25 MHz
============== ========================================= ============ ================ ==========

The specification gives ``core_clk`` and ``hclk`` no tolerance. They are timed
at their nominal periods (8.000 ns and 20.000 ns), which are therefore the
shortest periods that they may have. The lane clocks are timed at 30 MHz plus
300 ppm (33.323 ns), and each may sit anywhere in its tolerance independently
of the others. A lane clock may stop. The deskew unit then drops that lane,
and the channels that track it coast until it returns (Lanes, deskew and
sample router, section 3.4).

In mode ``shift`` all six clocks run at 25 MHz with ``scan_en`` and
``test_mode`` high, as the section on scan gives. The chip must meet the port
budgets of Timing constraints, section 8.3, outside the block. The lane data
are timed against ``rclkN`` at its pin, and every other port against the mean
arrival of its clock at the registers.

Resets
------

Each clock domain has its own active-low reset, and Design, section 1.4 gives
what each does alone. The resets need no order among themselves and may
overlap. Each is asserted asynchronously. ``hresetn`` must be released in step
with ``hclk``, as AHB-Lite requires, while ``core_rst_n`` and ``lrstN_n`` may
be released at any time. ``core_clk`` and ``hclk`` must run throughout every
reset, because the minimum lengths count their edges. A lane clock may be
stopped, because the lane's write side is cleared without an ``rclkN`` edge.

The minimum lengths are those of Design, section 1.4, which the following
table quotes together with the sections that derive them.

================ ========== ====================================================
Reset            Minimum    Derived in
================ ========== ====================================================
``core_rst_n``   80 ns      Host interface, section 7.6.3
``lrstN_n``      40 ns      Lanes, deskew and sample router, section 3.9
``hresetn``      160 ns     Host interface, section 7.6.3
================ ========== ====================================================

At power-up the chip brings the block into operation as follows.

1. ``core_clk`` and ``hclk`` run, with ``scan_en`` and ``test_mode`` low.
2. All resets are asserted, and each is held for at least its minimum length.
3. ``hresetn`` is released in step with ``hclk``. The other resets are
   released in any order.
4. Software reads a global register until the transfer is answered OKAY, since
   transfers after a core reset get ERROR until the bridge has reloaded its
   handshake (Host interface, section 7.6.2).
5. The lanes align on their first markers without software, and channels are
   then started through their registers.

Outline and pins
----------------

The outline is a rectangle with its origin at the south-west corner. The
following table gives its sizes.

=================================== ===========================================
Quantity                            Value
=================================== ===========================================
Die                                 3,228.48 x 1,625.40 µm (5.248 mm², 1.986:1)
Core (rows)                         from (5.28, 7.56) to (3,223.20, 1,617.84) µm
Margin, west and east               5.28 µm, pins and their access only
Margin, north and south             7.56 µm, pins and their access only
=================================== ===========================================

Every signal pin is a rectangle at the die edge, 1.0 µm deep and 0.2 µm wide,
with its centre 0.5 µm inside the outline. The following table gives the pins
by group, with the span of their centres along the edge. The order of the pins
within each group is that of Floorplan and clocking, section 9.4.

=============== ======= ======== ======= ====== ====================================
Group           Edge    Layer    Pitch   Pins   Pin centres
=============== ======= ======== ======= ====== ====================================
Lane 0          west    Metal3   1.68 µm 27     y = 1,236.06 to 1,279.74 µm
Lane 1          west    Metal3   1.68 µm 27     y = 939.12 to 982.80 µm
Lane 2          west    Metal3   1.68 µm 27     y = 642.60 to 686.28 µm
Lane 3          west    Metal3   1.68 µm 27     y = 345.66 to 389.34 µm
Channel 0       east    Metal3   1.68 µm 26     y = 1,236.90 to 1,278.90 µm
Channel 1       east    Metal3   1.68 µm 26     y = 939.96 to 981.96 µm
Channel 2       east    Metal3   1.68 µm 26     y = 643.44 to 685.44 µm
Channel 3       east    Metal3   1.68 µm 26     y = 346.50 to 388.50 µm
South window    south   Metal2   0.96 µm 139    x = 1,548.00 to 1,680.48 µm
=============== ======= ======== ======= ====== ====================================

A lane group holds ``rclkN``, ``lrstN_n``, ``laneN_mark``, ``laneN_i`` and
``laneN_q``. A channel group holds that channel's ``ta_lock``, ``ta_chip`` and
24 bits of ``ta_phase``. The south window holds the scan and test pins, the
resets, ``core_clk``, ``hclk``, the AHB-Lite port and ``irq``. The north edge
carries no pin.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at the core voltage
(1.20 V nominal, 1.08 V at the slow corner). The supply pins are the block's
TopMetal1 straps, which run north to south over the whole height of the
outline, the two nets alternating. The SRAMs' array supply (``VDDARRAY!``) is
joined to ``VDD`` inside the block. The following table gives the straps.

======= ========== ========= ========= ======================== ========
Net     Layer      Width     Pitch     First strap centre (x)   Straps
======= ========== ========= ========= ======================== ========
``VSS`` TopMetal1  2.20 µm   75.6 µm   18.88 µm                 43
``VDD`` TopMetal1  2.20 µm   75.6 µm   56.68 µm                 42
======= ========== ========= ========= ======================== ========

The chip reaches the straps from its own TopMetal2 straps, which run west to
east, with a via array at every crossing of straps of the same net. The
block's static drop was computed with a feed point at each such crossing for
the chip grid of the following table. A chip grid that is coarser than this,
or that crosses fewer block straps, must be checked again.

============== ========= ========= ================================== ============
Net            Layer     Pitch     First strap above the south edge   Feed points
============== ========= ========= ================================== ============
``VDD``        TopMetal2 150 µm    37.5 µm                            462
``VSS``        TopMetal2 150 µm    112.5 µm                           473
============== ========= ========= ================================== ============

The block's limit is 3% static drop on each rail, from these feed points. On
the layout of run 07, sign-off (run 08) measured a worst drop of 0.760 mV
(0.063%) on ``VDD`` and 0.673 mV (0.056%) on ``VSS`` at 38.4 mW, the bench
workload at the typical corner. The chip's own grid drop adds to the
block's, so the chip budget must leave the block its 3%.

Keep-outs
---------

The layers over the outline are divided between the block and the chip as
follows.

* Metal1 to TopMetal1 over the whole outline belong to the block. The chip
  routes no wire over the block on these layers, and its vias from TopMetal2
  land only on the block's TopMetal1 straps of the same net.
* TopMetal2 over the block is the chip's, for its supply straps and any
  routing across the block. Nothing of the block is drawn on it.
* Each signal pin is reached from outside the outline, on the pin's own layer
  (Metal3 on the west and east edges, Metal2 on the south edge).
* The block's GDS carries no metal fill shapes.

Scan
----

The block has full scan. In mode ``shift`` the tester holds ``scan_en`` and
``test_mode`` high, every reset inactive, and runs all six clocks at 25 MHz.
Every reset synchronizer then passes its pin and every clock gate is open.
The tester takes 40% of the shift period on each side of the block (Timing
constraints, section 8.3). The following table gives the chains as the scan
stitch of the placement reports them.

=========== ========================== ============== ==========================
Chains      Ports                      Clock          Flip-flops each
=========== ========================== ============== ==========================
0 to 15     ``scan_in[0..15]``,        ``core_clk``   1,110, or 1,111 on chains
            ``scan_out[0..15]``                       0, 5 and 10
16 to 19    ``scan_in[16..19]``,       ``rclk0`` to   425
            ``scan_out[16..19]``       ``rclk3``
20          ``scan_in[20]``,           ``hclk``       115
            ``scan_out[20]``
=========== ========================== ============== ==========================

The 21 chains hold all 19,578 flip-flops. A load of the longest chain takes
1,111 shift cycles, 44.44 µs at 25 MHz. Each chain ends on its ``scan_out``
through an AND gate with ``scan_en``, so every ``scan_out`` is low in mode
``func``.

Ranging calibration
-------------------

The ranging delay is calibrated on the ground, so two latencies are fixed in
the RTL and do not move after hand-off. The following table gives each with
the limit and count of the specification and the measured figures.

============= ========================================== ======================================
Item          Release latency                            NCO to pin
============= ========================================== ======================================
Path          latest lane's marker valid at its pin      carrier NCO phase register to the
              to the aligned release (``rel_strobe``)    ``ta_*`` pin register
Limit         at most 24 core cycles, repeating          at most 5 register stages, equal for
              within one cycle                           every channel
Specified     9.6 to 12.5 core cycles (Lanes, deskew     3 register stages (Tracking channel,
              and sample router, section 3.7)            section 4.7)
Measured      9.425 to 10.340 core cycles over 20        3 stages on every channel and every
              core resets                                port group
Spread        0.915 core cycle (0.916 from the capturing none, every channel equal
              lane clock edge)
Runs          bench run ``latency`` (seed 2) on the      ``tests/ta_latency/run.py`` on the
              RTL of commit ``bbe9cc5``, and             routed netlist of run 07
              ``tools/latency.py`` on the routed
              netlist of run 07
============= ========================================== ======================================

Both release latency runs give the same figures. They simulate without cell
or wire delay, so they leave out the lane tree insertion and the Gray bus
delay, which on run 07 are at most 1.084 ns and 0.398 ns (Floorplan and
clocking, section 9.9). These move the one-cycle window by at most 1.5 ns
(0.19 core cycle) and do not widen it. Every other lane's latency is that of
the latest lane plus its own skew to the latest lane at the pins.

After its release a sample reaches the east pins 6 core cycles later, 2 in
the sample router and 4 from the channel input to the ``ta_phase`` pins
(Tracking channel, section 4.10). The whole path from a marker valid at its
lane pin to the ``ta_phase`` change that it causes is therefore 15.425 to
16.340 core cycles in the same runs. From one core reset or realignment to
the next the latency falls anywhere within its one-cycle window, because the
synchronizers sample the lane clocks at a random phase. The calibration must
allow for that cycle.

Hand-off views
--------------

The hand-off views of release 1.1 are built from the ECO layout, and
``make views`` writes them to ``build/views/``. The views are never committed.
The following table lists them.

=================================== ================================================ ==========================================
File                                Contents                                         Corners and modes
=================================== ================================================ ==========================================
``gds/puku_rng.gds``                merged layout of the cells, fillers and SRAMs,   one
                                    each SRAM checked for its full content
``lef/puku_rng.lef``                outline, signal pins on their edges and layers,  one
                                    ``USE CLOCK`` on the six clock pins,
                                    Metal1 to Metal5 blocked over the outline,
                                    ``VDD`` and ``VSS`` pins on their TopMetal1
                                    straps, nothing on TopMetal2
``lib/puku_rng_CORNER.lib``         timing model of the routed block in mode         slow (1.08 V, 125 °C), typical (1.20 V,
                                    ``func``, each corner written in a session of    25 °C), fast (1.32 V, -40 °C), with the
                                    its own                                          SRAMs' own fast view at -55 °C
``lib/puku_rng_shift_CORNER.lib``   timing model of the routed block in mode         slow, typical and fast, as in mode
                                    ``shift``, each corner written in a session of   ``func``
                                    its own
``verilog/puku_rng.v``,             Verilog of the routed block without and with     one
``verilog/puku_rng.pg.v``           supply pins, fill cells left out
``spef/puku_rng.spef``              parasitics of the routed block                   one rule set for every corner
``sdc/puku_rng_{func,shift}.sdc``   each mode's constraints in one file              ``func`` and ``shift``
=================================== ================================================ ==========================================

The kit holds one calibrated extraction rule set, and the sign-off command's
timing uses it at every corner too, so one SPEF serves the slow, typical and
fast corners. The delay arcs of the Liberty models leave out the block's 5%
derate, which the chip applies, and the setup and hold arcs include it. Each
SDC copy counts its port budgets from a named register clock pin near the
mean clock arrival, as the project's own constraints do, and is self-contained.
The clock pins are ``core_clk``, ``rclk0`` to ``rclk3`` and ``hclk``. The
models of mode ``shift`` are written one corner to a session, as those of
mode ``func`` are, because a session that holds several corners takes the
slow corner's clock-to-output into the others.

``make views-check`` reads every view back. The LEF is read in OpenROAD and
checked for its outline, the count, edge, layer and use of every pin group
(``USE CLOCK`` on exactly the six clock pins), the obstructions and the
absence of TopMetal2. The GDS is read in KLayout, with its top cell, its
outline against the LEF and the content of every SRAM. Each SDC copy is read
alone in OpenSTA and must write the same constraints as the project's own
file. Each Liberty model is read back with its library name and pins, and
compared in OpenSTA with the routed netlist and SPEF under the project's
constraints of its mode, within 20 ps: the clock-to-output of every
``ta_phase`` bit and the setup and hold of every AHB, lane and scan input
(544 figures a corner) in both modes, and in mode ``shift`` also the
clock-to-output of every ``scan_out`` (42 figures more). ``make views-check-faults`` plants 13 faults (a TopMetal2
shape, a moved pin, two clock pins given as signals and a signal pin given as
a clock, an empty SRAM cell, four changed arcs, a missing model and two
swapped models) and fails unless each is caught.

The port buffers of ``scan_in[16]`` to ``scan_in[19]``, the scan inputs of
the lane chains, stand in the lane fences, about 2.5 mm from their pins. In
the first views of the ECO layout each of these pins therefore carried 0.18
to 0.25 pF of wire, which a Liberty model can give only as a lumped pin
capacitance, without the wire's resistance. Those models asked up to 75.5 ps
more setup and 61.5 ps less hold than the routed netlist with its SPEF at
the slow corner, and the check failed on them. Release 1.1 therefore places
an ``sg13g2_buf_4`` beside each of the four pins, 23 to 30 µm away, which
drives the long wire from inside the block. Their pin capacitance is now 6.7
to 9.0 fF, and the check passes on every figure, with the four pins within
4.6 ps of the layout at each corner and in both modes (run 10).

Changes from release 1.0
------------------------

Release 1.0 is commit ``27824a7``. Release 1.1 corrects one fault at the
ports, buffers four scan inputs at their pins, marks the clock pins in the
LEF and adds timing models of mode ``shift``. It changes nothing else that
the chip sees. The following table
compares the two releases.

=========================== =========================================== ===========================================
Item                        Release 1.0                                 Release 1.1
=========================== =========================================== ===========================================
``SLIP_CHIP`` write in the  the slip is made with the new offset, and   the write replaces the slip, which is taken
cycle in which a sample     the new offset is applied again (Ports and  once, at the first step after the write,
takes a pending slip        registers, section 2.9)                     with the last offset written
Ports, pins, outline        as in section 11.4                          unchanged
Port timing budgets         as in Timing constraints, section 8.3       unchanged
Register map, reset values  as in Ports and registers                   unchanged
Scan chains, clock trees    as in section 11.7 and Floorplan and        unchanged, because no register is added
                            clocking
Cells                       as placed in run 07                         one gate more in each channel, placed in
                                                                        free sites beside its slip logic, and a
                                                                        buffer beside each of ``scan_in[16..19]``
Capacitance of              0.18 to 0.25 pF, mostly wire to the port    6.7 to 9.0 fF
``scan_in[16..19]``         buffers in the lane fences
Clock pins in the LEF       ``USE SIGNAL``                              ``USE CLOCK``
Liberty models              mode ``func`` at slow, typical and fast     modes ``func`` and ``shift`` at slow,
                                                                        typical and fast
=========================== =========================================== ===========================================

Software sees the slip change only when it writes ``SLIP_CHIP`` while
``STATUS.SLIP_PENDING`` is 1. Software that follows the avoidance of the
erratum runs on release 1.1 unchanged and gets the same slips.

The released sources stay as they are, so ``make final`` on them rebuilds the
routed database of release 1.0 byte for byte (DEF MD5
``2890c158191a4025858f257a37047e68`` in run 08). Release 1.1 is an ECO stage
on that database. Its RTL change is a patch that is applied to a copy of the
released sources, and ``make eco`` builds the ECO layout in
``build/eco/routed/`` from the routed layout of release 1.0. ``make signoff``
builds both layouts and signs both off, each with its own configuration under
the same limits. The sign-off of release 1.1 also holds the ECO layout to the
ports, pins, pin order, outline, clock trees and placement of release 1.0.
