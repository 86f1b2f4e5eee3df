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

Release 2.1 is signed off. In run 19 (commit ``666f257``, ``make signoff``
from a clean checkout) the sign-off command gave SIGNOFF PASS for the channel
and for the top, and the project's measurements of the assembled layout and
the view checks passed on the same layout. The release runs of both levels
(``--release``) passed in the same checkout. These notes describe release 2.1.
Release 2.0 stays signed off at commit ``19f17e1``, whose notes give its own
figures. The clocks, resets, port budgets and latencies are those of release
1.1.

Every figure of this chapter that comes from the layout is taken from run 19.
The following table gives the steps of that run that the figures come from.

=============== ==============================================================
Step            Source
=============== ==============================================================
Layout          the channel and the top as the run built them from the
                committed files, with outline, pins, straps and feed points
                read from the top's routed DEF
Sign-off        the sign-off command on each level, for static drop and power
Measurements    ``make measure-channel measure`` with sign-off's extraction of
                both levels (``TOP_PARASITICS`` and ``CHANNEL_PARASITICS``)
Views           ``make views views-check``
=============== ==============================================================

The Layout measurements chapter gives the measurements in full.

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

Every clock pin drives one buffer beside the pin, so the chip's clock net
ends at one cell input. The following table gives the insertion delay and
skew of each tree inside the block at the slow corner. The core
clock's figures cover every core sink, the eight channels' included.

============== ======== ================ ======= ============ =======
Clock          Sinks    Insertion (ns)   Limit   Skew (ns)    Limit
============== ======== ================ ======= ============ =======
``core_clk``   32,696   2.775            3.0     0.418        0.6
``rclk0``      425      1.410            2.7     0.346        0.5
``rclk1``      425      1.478            2.7     0.391        0.5
``rclk2``      425      1.407            2.7     0.351        0.5
``rclk3``      425      1.571            2.7     0.372        0.5
``hclk``       115      0.713                    0.019
============== ======== ================ ======= ============ =======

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

Inside the block the synchronized core reset reaches every core unit through
a reset branch register, the register bus and the bridge included, so every
core unit leaves reset in the same core cycle. The branches add nothing to the
minimum lengths, because they are asserted with their source without a clock
edge. The following table gives the minimum lengths, with the sections that
derive them. They are those of release 1.1.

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

The outline is a rectangle with its origin at the south-west corner. Its
width is set by four channel outlines, the gaps between them and the south
pin window, and its height by two channel outlines and the centre band
(Floorplan and clocking, section 9.3). The following table gives its sizes.

=================================== ===========================================
Quantity                            Value
=================================== ===========================================
Die                                 4,249.44 x 2,147.04 µm (9.124 mm², 1.98:1)
Core (rows)                         4,238.88 x 2,131.92 µm, from (5.28, 7.56) µm
Margin, west and east               5.28 µm, pins and their access only
Margin, north and south             7.56 µm, pins and their access only
Channel outline                     1,017.12 x 854.28 µm, north row at
                                    y = 1,285.20 µm, south row at y = 7.56 µm
Centre band                         423.36 µm high, y = 861.84 to 1,285.20 µm
South window                        130.08 µm wide, x = 2,059.68 to 2,189.76 µm
=================================== ===========================================

Every signal pin is a rectangle at the die edge, 1.0 µm deep and 0.2 µm wide,
with its centre 0.5 µm inside the outline. The west pins are centred at
x = 0.50 µm, the east pins at x = 4,248.94 µm and the south pins at
y = 0.50 µm. The north edge carries no pin. The following table gives the
455 signal pins by group, with the span of their centres along the edge.

=============== ======= ======== ========== ====== ====================================
Group           Edge    Layer    Pitch      Pins   Pin centres (µm)
=============== ======= ======== ========== ====== ====================================
Lane 0          west    Metal3   1.68 µm    27     y = 1,195.32 to 1,239.00
Lane 1          west    Metal3   1.68 µm    27     y = 1,099.56 to 1,143.24
Lane 2          west    Metal3   1.68 µm    27     y = 1,003.80 to 1,047.48
Lane 3          west    Metal3   1.68 µm    27     y = 908.04 to 951.72
Channel 0       east    Metal3   1.68 µm    26     y = 1,220.10 to 1,262.10
Channel 1       east    Metal3   1.68 µm    26     y = 1,172.22 to 1,214.22
Channel 2       east    Metal3   1.68 µm    26     y = 1,124.34 to 1,166.34
Channel 3       east    Metal3   1.68 µm    26     y = 1,076.46 to 1,118.46
Channel 4       east    Metal3   1.68 µm    26     y = 1,028.58 to 1,070.58
Channel 5       east    Metal3   1.68 µm    26     y = 980.70 to 1,022.70
Channel 6       east    Metal3   1.68 µm    26     y = 932.82 to 974.82
Channel 7       east    Metal3   1.68 µm    26     y = 884.94 to 926.94
South window    south   Metal2   0.648 µm   139    x = 2,079.84 to 2,169.12
                                 (mean)
=============== ======= ======== ========== ====== ====================================

A lane group holds, from north to south, ``rclkN``, ``lrstN_n``,
``laneN_mark``, then ``laneN_i`` and ``laneN_q``, each from its top bit. A channel
group holds, from north to south, that channel's ``ta_lock``, ``ta_chip`` and
its 24 bits of ``ta_phase`` from the top bit, so the east edge carries 208
pins. The south pins stand on the Metal2 tracks (0.48 µm), one or two tracks
apart, over the 90 µm that the window leaves between its keep-outs. The
following table gives their order from west to east.

======================================= ====== ==============================
Ports                                   Pins   Pin centres, x (µm)
======================================= ====== ==============================
``scan_in[0..20]``                      21     2,079.84 to 2,092.80
``scan_out[0..20]``                     21     2,093.28 to 2,106.24
``scan_en``, ``test_mode``              2      2,107.20, 2,107.68
``core_rst_n``, ``core_clk``            2      2,108.16, 2,109.12
``hclk``, ``hresetn``                   2      2,109.60, 2,110.08
``ahb_hsel``, ``ahb_hwrite``,           8      2,111.04 to 2,115.36
``ahb_hready``, ``ahb_htrans[1:0]``,
``ahb_hsize[2:0]``
``ahb_haddr[15:0]``                     16     2,116.32 to 2,125.92
``ahb_hwdata[31:0]``                    32     2,126.40 to 2,146.56
``ahb_hreadyout``, ``ahb_hresp``,       3      2,147.04 to 2,148.48
``irq``
``ahb_hrdata[31:0]``                    32     2,148.96 to 2,169.12
======================================= ====== ==============================

Each bus runs from bit 0 in the west to its top bit in the east.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at the core voltage
(1.20 V nominal, 1.08 V at the slow corner). The supply pins are the block's
TopMetal1 straps, which run north to south, the two nets alternating. Inside,
each TopMetal1 strap joins the Metal5 straps of every channel that it crosses,
and the SRAMs' array supply (``VDDARRAY!``) is joined to ``VDD``. The
following table gives the straps that run over the whole height of the core,
from y = 7.34 to 2,139.70 µm.

======= ========== ========= ========= ======================== ========
Net     Layer      Width     Pitch     Strap centres, x         Straps
======= ========== ========= ========= ======================== ========
``VSS`` TopMetal1  2.20 µm   75.6 µm   18.88 to 4,176.88 µm     56
``VDD`` TopMetal1  2.20 µm   75.6 µm   56.68 to 4,214.68 µm     56
======= ========== ========= ========= ======================== ========

The ``VDD`` straps lie half a pitch (37.8 µm) east of the ``VSS`` straps. The
``VSS`` strap at x = 2,135.68 µm, in the column of the south window, runs
from y = 6.93 to 2,140.11 µm. The LEF carries 59 pin shapes on ``VDD`` and
61 on ``VSS``, because a few more straps cover only part of the height. The
following table gives them.

======= ================= ============================= ================================
Net     Centre, x (µm)    Extent, y (µm)                Place
======= ================= ============================= ================================
``VDD`` 1,446.98          1,008.63 to 1,138.41          between the SRAMs of engine 0
``VDD`` 3,213.98          7.34 to 869.62 and            gap between channels 6 and 7,
                          1,277.42 to 2,139.70          and between channels 2 and 3
``VSS`` 1,029.74          6.93 to 870.03 and            gap between channels 4 and 5,
                          1,277.01 to 2,140.11          and between channels 0 and 1
``VSS`` 3,218.54          6.93 to 870.03 and            gap between channels 6 and 7,
                          1,277.01 to 2,140.11          and between channels 2 and 3
``VSS`` 3,316.58          1,004.85 to 1,142.19          between the SRAMs of engine 1
======= ================= ============================= ================================

The chip reaches the straps from its own TopMetal2 straps, which run west to
east, with a via array at every crossing of straps of the same net. The
block's static drop is computed with a feed point at each crossing of the
chip grid of the following table with the full-height straps only, 15
``VDD`` and 14 ``VSS`` chip straps over 56 block straps of each net. A chip
grid that is coarser than this, or that crosses fewer block straps, must be
checked again.

============== ========= ========= ================================== ============
Net            Layer     Pitch     Chip straps over the block, y      Feed points
============== ========= ========= ================================== ============
``VDD``        TopMetal2 150 µm    37.5 to 2,137.5 µm                 840
``VSS``        TopMetal2 150 µm    112.5 to 2,062.5 µm                784
============== ========= ========= ================================== ============

The block's limit is 3% static drop on each rail, from these feed points,
shared as 1.0% inside each channel and 2.0% at the top, because the drops of
the two levels add. The chip's own grid drop adds to the block's, so the chip
budget must leave the block its 3%.

The following table gives the static drop of each level against its share,
from the whole sign-off of run 19. The channel's drop is computed with ideal
supplies at its 20 ``VDD`` and 21 ``VSS`` pin shapes on Metal5, and the top's
with ideal supplies at the 840 ``VDD`` and 784 ``VSS`` feed points.

=========== ========== ====================== ======================
Level       Limit      ``VDD``                ``VSS``
=========== ========== ====================== ======================
channel     1.0%       0.066% (0.79 mV)       0.059% (0.71 mV)
top         2.0%       0.071% (0.85 mV)       0.091% (1.09 mV)
=========== ========== ====================== ======================

The top's sign-off gives the block 71.61 mW on the workload, with each
channel counted at the 6.49 mW of its own sign-off. The power and both drops
rest on the activity of the workload run at the typical corner, without
glitch power, so they are estimates.

Keep-outs
---------

The layers over the outline are divided between the block and the chip as
follows.

* Metal1 to TopMetal1 over the whole outline belong to the block. Its
  abstract blocks Metal1 to Metal5 over the whole outline, and TopMetal1
  everywhere except on its straps. The chip routes no wire over the block on
  these layers, and its vias from TopMetal2 land only on the block's TopMetal1
  straps of the same net.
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
Core chain k passes through chain k mod 2 of channel k / 2 (rounded down),
and begins and ends on flip-flops of the top. The following table gives the
chains, with their lengths from the chain reports of both levels, which the
scan shift check confirms by shifting through every chain.

=========== ========================== ============== ==========================
Chains      Ports                      Clock          Flip-flops each
=========== ========================== ============== ==========================
0 to 15     ``scan_in[0..15]``,        ``core_clk``   2,042 on chains 8, 10, 12
            ``scan_out[0..15]``                       and 14, 2,043 on the
                                                      others, of which 1,759 in
                                                      the channel on an even
                                                      chain and 1,760 on an odd
                                                      one
16 to 19    ``scan_in[16..19]``,       ``rclk0`` to   425
            ``scan_out[16..19]``       ``rclk3``
20          ``scan_in[20]``,           ``hclk``       115
            ``scan_out[20]``
=========== ========================== ============== ==========================

The 34,499 flip-flops on the chains are 28,152 in the channels and 6,347 at
the top. Each chain ends on its ``scan_out`` through an AND gate with
``scan_en``, so every ``scan_out`` is low in mode ``func``. A load of the
longest chain takes 2,043 shift cycles, or 81.7 µs at 25 MHz.

Ranging calibration
-------------------

The ranging delay is calibrated on the ground, so two latencies are fixed in
the RTL and do not move after hand-off. Releases 2.0 and 2.1 keep both as
release 1.1 has them. The following table gives each with the limit and count
of the specification and the measured figures.

================== ========================================= ======================================
Item               Release latency                           NCO to pin
================== ========================================= ======================================
Path               latest lane's marker valid at its pin     carrier NCO phase register to the
                   to the aligned release (``rel_strobe``)   ``ta_*`` pin register
Limit              at most 24 core cycles, repeating         at most 5 register stages, equal for
                   within one cycle                          every channel
Specified          9.6 to 12.5 core cycles (Lanes, deskew    3 register stages (Tracking channel,
                   and sample router, section 3.7)           section 4.7)
Release 1.1        9.425 to 10.340 core cycles over 20       3 stages on every channel
(runs 07 and 08)   core resets, spread 0.915 core cycle
Release 2.0        9.425 to 10.244 core cycles over 20       3 stages on every bit of all 8
(run 16)           core resets, spread 0.819 core cycle      channels
Release 2.1        9.425 to 10.363 core cycles over 20       3 stages on every bit of all 8
(run 19)           core resets, spread 0.938 core cycle      channels
================== ========================================= ======================================

The release latency of release 2.1 is simulated on the routed netlists of both
levels, with the lane clocks at random offsets within +/-300 ppm and random
phases before each reset (Layout measurements, section 13.3). The simulation
has no cell or wire delay, so it leaves out the lane tree insertion and the
Gray bus delay. These move the one-cycle window by their sum, at most 1.571 ns
and 0.425 ns, or 0.25 core cycle, and do not widen it. Every other lane's
latency is that of the latest lane plus its own skew to the latest lane at the
pins.

After its release a sample reaches the east pins 6 core cycles later, 2 to
the output of the channels' input registers and 4 from there to the
``ta_phase`` pins (Tracking channel, section 4.10). From one core reset or
realignment to the next the latency falls anywhere within its one-cycle
window, because the synchronizers sample the lane clocks at a random phase.
The calibration must allow for that cycle.

Hand-off views
--------------

``make views`` writes the hand-off views to ``build/views/`` (``VIEWS_DIR``),
and they are never committed. The chip receives the views of the whole block
and, because the top's netlist instantiates ``puku_channel`` eight times, the
channel's netlist, parasitics, abstract and Liberty views beside them. The
following table gives each view with the target that writes it and its
inputs. Every Liberty view is written in a session with only its own corner
loaded, because with several corners loaded a fast view takes the slow
delays.

=================================== ================================================ ==============================================
File                                Contents                                         Made by, from
=================================== ================================================ ==============================================
``gds/puku_rng.gds``                merged layout of the cells, fillers, channels    ``make views``, from the top's final GDS,
                                    and SRAMs                                        which the final stage merges with the
                                                                                     channel's GDS and the SRAMs', and both
                                                                                     routed DEFs
``gds/puku_channel.gds``            the channel's layout with its SRAM               ``make views``, from the channel's final GDS
``lef/puku_rng.lef``                outline, signal pins on their edges and layers,  ``make views``, from an abstract session on
                                    ``USE CLOCK`` on the six clock pins, Metal1 to   the top's routed DEF
                                    Metal5 blocked, ``VDD`` and ``VSS`` pins on
                                    their TopMetal1 straps, nothing on TopMetal2
``lef/puku_channel.lef``            the channel's abstract, 275 pins on its south    ``make channel-views``, copied by
                                    edge on Metal2, Metal5 supply straps as pins     ``make views``
``verilog/LEVEL.v``,                Verilog of each level without and with supply    ``make views``, from a session on each
``verilog/LEVEL.pg.v``              pins, fill cells left out                        level's routed DEF
``spef/LEVEL_CORNER.spef``          parasitics of each level at slow, typical and    ``make views``, from one extraction of each
                                    fast                                             routed DEF, capacitance scaled by 1.12,
                                                                                     1.00 and 0.88 with resistance kept, as
                                                                                     sign-off's corners
``sdc/LEVEL_{func,shift}.sdc``      each mode's constraints in one file              ``make views``, from the project's
                                                                                     constraints of the mode and the
                                                                                     reference register found in the layout
``lib/puku_rng_CORNER.lib``         timing model of the routed top in mode           ``make views``, one session for each corner,
                                    ``func``                                         on that corner's SPEF and the channel's
                                                                                     Liberty view of the corner
``lib/puku_rng_shift_CORNER.lib``   timing model of the routed top in mode           ``make views``, as in mode ``func``
                                    ``shift``
``lib/puku_channel_CORNER.lib``     the channel's timing model, valid in both        ``make channel-views``, one session for each
                                    modes (``scan_en`` free)                         corner on the channel's own extraction at
                                                                                     that corner, copied by ``make views``
=================================== ================================================ ==============================================

The corners are slow (1.08 V, 125 °C), typical (1.20 V, 25 °C) and fast
(1.32 V, -40 °C, with the SRAMs' own fast view at -55 °C). LEVEL is
``puku_rng`` or ``puku_channel``. The delay arcs of the top's Liberty models
leave out the block's 5% derate, which the chip applies, and the setup and
hold arcs include it. Each SDC copy counts its port budgets from a named
register clock pin near the mean clock arrival, as the project's own
constraints do, and is self-contained.

``make views-check`` reads every view back against the layout. In run 19 it
passes 149 of 149 items at the top and 152 of 152 at the channel. The top's
Liberty models are within 9.4 ps of the layout at every port in both modes
and all three corners, and the channel's within 17.8 ps of its
binding mode and never more optimistic. The merged GDS holds all 8 channels
and 12 SRAMs, and every library cell in it is drawn as its library draws it.

Changes from release 1.1
------------------------

Release 1.1 is commit ``642c7f0``, and its own edition of this specification
gives its changes from release 1.0. Release 2.0 carries eight channels and
changes the following for the chip. Release 2.1 keeps the ports and the
register map of release 2.0 and is laid out again, which moves the outline,
every pin, the straps and the feed points.

=========================== =========================================== =========================================== ===================================
Item                        Release 1.1                                 Release 2.0                                 Release 2.1
=========================== =========================================== =========================================== ===================================
Channels, SRAMs             4 channels, 8 SRAMs                         8 channels, 12 SRAMs                        as release 2.0
Levels                      one flat level                              hardened channel placed 8 times in the top  as release 2.0
Outline                     3,228.48 x 1,625.40 µm (5.248 mm²)          4,326.24 x 2,139.48 µm (9.256 mm²)          4,249.44 x 2,147.04 µm (9.124 mm²)
Turnaround ports            ``ta_phase[95:0]``, ``ta_chip[3:0]``,       ``ta_phase[191:0]``, ``ta_chip[7:0]``,      as release 2.0
                            ``ta_lock[3:0]``, 104 east pins             ``ta_lock[7:0]``, 208 east pins
Other ports                 as in Ports and registers                   unchanged                                   unchanged
Pin positions               as in its integration notes                 as in section 11.4, every group moved       as in section 11.4, every group moved
TopMetal1 straps            85, over the block                          114 over the whole height and 8 shorter,    112 over the whole height and 8
                                                                        over the block and every channel            shorter
Feed points                 on its own outline                          798 on each rail                            840 on ``VDD``, 784 on ``VSS``
Static drop limit           3% per rail in one level                    1.0% in each channel and 2.0% at the top    as release 2.0
Register map                history 0x0000 to 0x3FFF, channel           history 0x0000 to 0x7FFF, channel           as release 2.0
                            registers 0xD000 to 0xD3FF, ``ID``          registers 0xD000 to 0xD7FF, ``ID``
                            0x50524204                                  0x50524208
``SLIP_FRAC`` write while   changes the fraction of the pending slip    changes only the register, and the pending  as release 2.0
a slip is pending           until its take                              slip keeps the fraction of its own
                                                                        ``SLIP_CHIP`` write
Scan chains                 21, ports as in Ports and registers         21, same ports, each core chain through     2,043 flip-flops at most
                                                                        one channel chain, 2,009 flip-flops at most
Hand-off views              one SPEF for every corner                   one SPEF per corner and level, and the      as release 2.0
                                                                        channel's views beside the top's
Latencies, reset lengths,   as in this specification                    unchanged                                   unchanged
port budgets
=========================== =========================================== =========================================== ===================================

Software that writes ``SLIP_FRAC`` and then ``SLIP_CHIP`` (Tracking channel,
section 4.9), and writes them to a running channel only while
``STATUS.SLIP_PENDING`` reads 0, as the errata ask for release 1.1 (Ports and
registers, section 2.9), gets the same slips on both releases. A
``SLIP_FRAC`` write while a slip is pending no longer reaches that slip
(Ports and registers, section 2.8.4).
