.. ============================================================================
.. integration.rst  Notes for chip integration
.. ============================================================================

Integration notes
=================

.. sectnum::
   :prefix: 11.

Block view
----------

PUKU-RNG is delivered as one hardened block, ``puku_rng``, with eight
tracking channels. Inside, the channel is a hardened block of its own, placed
eight times, but the chip sees one block with one abstract, one GDS and one
timing model per corner and mode. The chip places it with its long side west to
east. The lanes and their recovered clocks enter at the west edge, the
turnaround outputs leave at the east edge, and the AHB-Lite port, the core and
fabric clocks, the resets and the test pins sit in one window at the centre of
the south edge. The block uses Metal1 to Metal5 for signals and Metal5 and
TopMetal1 for its supply grid. TopMetal2 belongs to the chip, and nothing of
the block is drawn on it.

Release 2.0 is in progress and not signed off. Its outline, pin positions,
supply straps, scan chain lengths and measured figures below come from its
first full pass through the flow, the top's layout of commit ``96bd110``
(run 12) on the channel's layout of run 11. The clocks, resets, port budgets
and latencies are those of release 1.1.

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

Each clock domain has its own active-low reset, and Design, section 1.5 gives
what each does alone. The resets need no order among themselves and may
overlap. Each is asserted asynchronously. ``hresetn`` must be released in step
with ``hclk``, as AHB-Lite requires, while ``core_rst_n`` and ``lrstN_n`` may
be released at any time. ``core_clk`` and ``hclk`` must run throughout every
reset, because the minimum lengths count their edges. A lane clock may be
stopped, because the lane's write side is cleared without an ``rclkN`` edge.

The minimum lengths are those of Design, section 1.5, which the following
table quotes together with the sections that derive them. They are those of
release 1.1.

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

The outline is a rectangle with its origin at the south-west corner. The plan
puts it near 4.5 x 2.2 mm (Floorplan and clocking, section 9.3). The following
table gives its sizes.

=================================== ===========================================
Quantity                            Value
=================================== ===========================================
Die                                 4,673.28 x 2,260.44 µm (10.56 mm²)
Core (rows)                         4,662.72 x 2,245.32 µm, from (5.28, 7.56) µm
Margin, west and east               5.28 µm, pins and their access only
Margin, north and south             7.56 µm, pins and their access only
=================================== ===========================================

Every signal pin is a rectangle at the die edge, 1.0 µm deep and 0.2 µm wide,
with its centre 0.5 µm inside the outline. The following table gives the pins
by group, with the span of their centres along the edge. The order of the pins
within each group is that of Floorplan and clocking, section 9.5.

=============== ======= ======== ======= ====== ====================================
Group           Edge    Layer    Pitch   Pins   Pin centres (µm)
=============== ======= ======== ======= ====== ====================================
Lane 0          west    Metal3   1.68 µm 27     y = 1,263.36 to 1,307.04
Lane 1          west    Metal3   1.68 µm 27     y = 1,160.04 to 1,203.72
Lane 2          west    Metal3   1.68 µm 27     y = 1,056.72 to 1,100.40
Lane 3          west    Metal3   1.68 µm 27     y = 953.40 to 997.08
Channel 0       east    Metal3   1.68 µm 26     y = 1,290.24 to 1,332.24
Channel 1       east    Metal3   1.68 µm 26     y = 1,238.58 to 1,280.58
Channel 2       east    Metal3   1.68 µm 26     y = 1,186.92 to 1,228.92
Channel 3       east    Metal3   1.68 µm 26     y = 1,135.26 to 1,177.26
Channel 4       east    Metal3   1.68 µm 26     y = 1,083.18 to 1,125.18
Channel 5       east    Metal3   1.68 µm 26     y = 1,031.52 to 1,073.52
Channel 6       east    Metal3   1.68 µm 26     y = 979.86 to 1,021.86
Channel 7       east    Metal3   1.68 µm 26     y = 928.20 to 970.20
South window    south   Metal2   0.96 µm 139    x = 2,270.40 to 2,402.88
=============== ======= ======== ======= ====== ====================================

The west pins are centred at x = 0.50 µm, the east pins at x = 4,672.78 µm and
the south pins at y = 0.50 µm.

A lane group holds ``rclkN``, ``lrstN_n``, ``laneN_mark``, ``laneN_i`` and
``laneN_q``. A channel group holds that channel's ``ta_lock``, ``ta_chip`` and
24 bits of ``ta_phase``, so the east edge carries 208 pins. The south window
holds the scan and test pins, the resets, ``core_clk``, ``hclk``, the AHB-Lite
port and ``irq``. The north edge carries no pin.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at the core voltage
(1.20 V nominal, 1.08 V at the slow corner). The supply pins are the block's
TopMetal1 straps, which run north to south over the whole height of the
outline, channels included, the two nets alternating. Inside, each TopMetal1
strap joins the Metal5 straps of every channel that it crosses, and the SRAMs'
array supply (``VDDARRAY!``) is joined to ``VDD``. The following table gives
the straps.

======= ========== ========= ========= ======================== ========
Net     Layer      Width     Pitch     First strap centre (x)   Straps
======= ========== ========= ========= ======================== ========
``VSS`` TopMetal1  2.20 µm   75.6 µm   18.88 µm                 62
``VDD`` TopMetal1  2.20 µm   75.6 µm   56.68 µm                 61
======= ========== ========= ========= ======================== ========

Each of these straps runs over the whole height of the core. One more strap
of each net stands in the 20 µm gaps between channels 0 and 1 and between
channels 4 and 5, and another in the gaps between channels 2 and 3 and
between channels 6 and 7. These cover the two channel rows but not the centre
band, and the static drop is computed without feed points on them.

The chip reaches the straps from its own TopMetal2 straps, which run west to
east, with a via array at every crossing of straps of the same net. The
block's static drop is computed with a feed point at each such crossing for
the chip grid of the following table. A chip grid that is coarser than this,
or that crosses fewer block straps, must be checked again.

============== ========= ========= ================================== ============
Net            Layer     Pitch     First strap above the south edge   Feed points
============== ========= ========= ================================== ============
``VDD``        TopMetal2 150 µm    37.5 µm                            915
``VSS``        TopMetal2 150 µm    112.5 µm                           930
============== ========= ========= ================================== ============

The block's limit is 3% static drop on each rail, from these feed points,
shared as 1.0% inside each channel and 2.0% at the top, because the drops of
the two levels add. The chip's own grid drop adds to the block's, so the chip
budget must leave the block its 3%.

The following table gives the static drop of each level against its share,
from run 13 for the channel and from the top's whole sign-off run at commit
``96bd110``.

=========== ========== ====================== ==============================
Level       Limit      ``VDD``                ``VSS``
=========== ========== ====================== ==============================
channel     1.0%       0.051%                 0.047%
top         2.0%       0.057%                 0.070%
=========== ========== ====================== ==============================

The top's run gives the block 67.8 mW on the workload, of which 48.1 mW are
the eight channels, each counted with the 6.0 mW of its own run. The power and
both drops rest on the activity of the workload run at the typical corner,
without glitch power, so they are estimates.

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
Every reset synchronizer and reset branch then passes its pin and every clock
gate is open. The tester takes 40% of the shift period on each side of the
block (Timing constraints, section 8.3). The ports are those of release 1.1.
Each core chain passes through one chain of one channel and begins and ends
on flip-flops of the top. The following table gives the chains.

=========== ========================== ============== ==========================
Chains      Ports                      Clock          Flip-flops each
=========== ========================== ============== ==========================
0 to 15     ``scan_in[0..15]``,        ``core_clk``   2,008 or 2,009
            ``scan_out[0..15]``
16 to 19    ``scan_in[16..19]``,       ``rclk0`` to   425
            ``scan_out[16..19]``       ``rclk3``
20          ``scan_in[20]``,           ``hclk``       115
            ``scan_out[20]``
=========== ========================== ============== ==========================

Each chain ends on its ``scan_out`` through an AND gate with ``scan_en``, so
every ``scan_out`` is low in mode ``func``. A load of the longest chain takes
as many shift cycles as the chain has flip-flops, 2,009 cycles or 80.4 µs at
25 MHz.

Ranging calibration
-------------------

The ranging delay is calibrated on the ground, so two latencies are fixed in
the RTL and do not move after hand-off. Release 2.0 keeps both as release 1.1
has them. The following table gives each with the limit and count of the
specification and the measured figures.

================== ========================================= ======================================
Item               Release latency                           NCO to pin
================== ========================================= ======================================
Path               latest lane's marker valid at its pin     carrier NCO phase register to the
                   to the aligned release (``rel_strobe``)   ``ta_*`` pin register
Limit              at most 24 core cycles, repeating         at most 5 register stages, equal for
                   within one cycle                          every channel
Specified          9.6 to 12.5 core cycles (Lanes, deskew    3 register stages (Tracking channel,
                   and sample router, section 3.7)           section 4.7)
Release 1.0        9.425 to 10.340 core cycles over 20       3 stages on every channel
                   core resets, spread 0.915 core cycle
Release 2.0        9.425 to 10.244 core cycles over 20       3 stages on every channel
                   core resets, spread 0.819 core cycle
================== ========================================= ======================================

The figures of release 2.0 come from the routed netlists of both levels of
the first full pass at commit ``96bd110`` (Layout measurements). Both release
latency runs simulate without cell or wire delay, so they leave out the lane
tree insertion and the Gray bus delay. These move the one-cycle window by
their sum, at most 1.707 ns and 0.388 ns on the layout of release 2.0, and do
not widen it. Every other lane's latency is that of the latest lane plus its
own skew to the latest lane at the pins.

After its release a sample reaches the east pins 6 core cycles later, 2 to
the output of the channels' input registers and 4 from there to the
``ta_phase`` pins (Tracking channel, section 4.10). From one core reset or
realignment to the next the latency falls anywhere within its one-cycle
window, because the synchronizers sample the lane clocks at a random phase.
The calibration must allow for that cycle.

Hand-off views
--------------

``make views`` writes the hand-off views to ``build/views/``, and they are
never committed. The chip receives the views of the whole block, with the
channels inside it. The following table lists them as release 1.1 delivers
them.

=================================== ================================================ ==========================================
File                                Contents                                         Corners and modes
=================================== ================================================ ==========================================
``gds/puku_rng.gds``                merged layout of the cells, fillers, channels    one
                                    and SRAMs
``lef/puku_rng.lef``                outline, signal pins on their edges and layers,  one
                                    ``USE CLOCK`` on the six clock pins,
                                    Metal1 to Metal5 blocked over the outline,
                                    ``VDD`` and ``VSS`` pins on their TopMetal1
                                    straps, nothing on TopMetal2
``lib/puku_rng_CORNER.lib``         timing model of the routed block in mode         slow (1.08 V, 125 °C), typical (1.20 V,
                                    ``func``, each corner written in a session of    25 °C), fast (1.32 V, -40 °C), with the
                                    its own                                          SRAMs' own fast view at -55 °C
``lib/puku_rng_shift_CORNER.lib``   timing model of the routed block in mode         slow, typical and fast, as in mode
                                    ``shift``                                        ``func``
``verilog/puku_rng.v``,             Verilog of the routed block without and with     one
``verilog/puku_rng.pg.v``           supply pins, fill cells left out
``spef/puku_rng.spef``              parasitics of the routed block                   one rule set for every corner
``sdc/puku_rng_{func,shift}.sdc``   each mode's constraints in one file              ``func`` and ``shift``
=================================== ================================================ ==========================================

The views of release 2.0 have not been written yet, so their read-back
check has not run. At two levels the top's netlist instantiates
``puku_channel`` eight times, and the channel's netlist and parasitics must be
delivered beside the top's. The final stage already merges the channel's GDS
into the top's. The channel's own abstract and Liberty views, which the top
reads, pass their check against the channel's layout (Layout measurements).

The kit holds one calibrated extraction rule set, so one SPEF serves the
slow, typical and fast corners. The delay arcs of the Liberty models leave out
the block's 5% derate, which the chip applies, and the setup and hold arcs
include it. Each SDC copy counts its port budgets from a named register clock
pin near the mean clock arrival, as the project's own constraints do, and is
self-contained.

Changes from release 1.1
------------------------

Release 1.1 is commit ``642c7f0``, and its own edition of this specification
gives its changes from release 1.0. Release 2.0 carries eight channels and
changes the following for the chip.

=========================== =========================================== ===========================================
Item                        Release 1.1                                 Release 2.0
=========================== =========================================== ===========================================
Channels, SRAMs             4 channels, 8 SRAMs                         8 channels, 12 SRAMs
Levels                      one flat level                              hardened channel placed 8 times in the top
Outline                     3,228.48 x 1,625.40 µm (5.248 mm²)          4,673.28 x 2,260.44 µm (10.56 mm²)
Turnaround ports            ``ta_phase[95:0]``, ``ta_chip[3:0]``,       ``ta_phase[191:0]``, ``ta_chip[7:0]``,
                            ``ta_lock[3:0]``, 104 east pins             ``ta_lock[7:0]``, 208 east pins
Other ports                 as in Ports and registers                   unchanged
Pin positions               as in its integration notes                 as in section 11.4
TopMetal1 straps            85, over the block                          123, over the block and every channel
Static drop limit           3% per rail in one level                    1.0% in each channel and 2.0% at the top
Register map                history 0x0000 to 0x3FFF, channel           history 0x0000 to 0x7FFF, channel
                            registers 0xD000 to 0xD3FF, ``ID``          registers 0xD000 to 0xD7FF, ``ID``
                            0x50524204                                  0x50524208
``SLIP_FRAC`` write while   changes the fraction of the pending slip    changes only the register, and the pending
a slip is pending           until its take                              slip keeps the fraction of its own
                                                                        ``SLIP_CHIP`` write
Scan chains                 21, ports as in Ports and registers         21, same ports, each core chain through
                                                                        one channel chain
Latencies, reset lengths,   as in this specification                    unchanged
port budgets
=========================== =========================================== ===========================================

Software that writes ``SLIP_FRAC`` and then ``SLIP_CHIP`` (Tracking channel,
section 4.9), and writes them to a running channel only while
``STATUS.SLIP_PENDING`` reads 0, as the errata ask for release 1.1, gets the
same slips on both releases. A ``SLIP_FRAC`` write while a slip is pending no
longer reaches that slip (Ports and registers, section 2.9).
