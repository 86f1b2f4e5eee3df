.. ============================================================================
.. plan.rst  Design, levels, clocks, resets and sizes
.. ============================================================================

Design
======

.. sectnum::
   :prefix: 1.

Overview
--------

PUKU-RNG is the coherent carrier and ranging tracker of a deep-space relay
transponder. It tracks up to eight two-way links in IHP SG13G2 at 125 MHz.
Four lanes of 12-bit I/Q samples enter at the west edge, each on its own
recovered clock. Each lane passes a 16-entry elastic buffer into the core
clock. The deskew unit aligns the lanes on their frame markers and then
releases each lane's words at that lane's own rate, so every lane keeps the
latency that the alignment gave it. The sample router broadcasts every
released word to every tracking channel with one fixed latency. Each channel
tracks the lane that software assigns to it and drives its downlink phase word
and regenerated range chip out of the east edge. Two acquisition engines search
the range code phases of a channel's signal before that channel tracks.
Software reaches every register and memory through a 32-bit AHB-Lite port on
the fabric clock at the south edge.

Release 2.0 carries eight channels (``CHANNELS`` = 8) and twelve SRAMs. Its
function, registers and latencies are those of release 1.1, with one change to
the slip registers (Ports and registers, section 2.8.4).

Levels
------

The block is built in two levels. The tracking channel, ``puku_channel``, is
hardened once and placed eight times in the top level, ``puku_rng``, as
``g_channel[0].u_channel`` to ``g_channel[7].u_channel``. Every copy is the
same netlist, so the channel has no parameter. Its register window is chosen at
the top by ``reg_sel``. The north row holds channels 0 to 3 from west to east,
placed unmirrored (R0), and the south row channels 4 to 7, mirrored about the
x axis (MX), so that the pins of both rows face the centre band.

The following table gives the two levels.

======== ================= ====== ====================================================
Level    Module            Copies Contents
======== ================= ====== ====================================================
channel  ``puku_channel``  8      tracking channel, code generator, coast predictor
                                  with its 512x64 history SRAM, channel registers,
                                  port registers of the sample bus and register port
top      ``puku_rng``      1      lane receivers, deskew, sample router, acquisition
                                  engines with their tap selects and four SRAMs,
                                  turnaround pin registers, AHB-Lite slave, bridge,
                                  register bus and the register slices of the deskew
                                  and the engines, core reset distribution
======== ================= ====== ====================================================

Every channel input except ``core_clk``, ``core_rst_n`` and ``scan_en`` enters
a register beside its pin, and every output leaves from a register, so no path
runs through a channel from pin to pin and the top sees the channel as a macro
with registered ports. Both fixed latencies are decided at the top and are
those of release 1.1. The sample bus reaches the input register of every
channel after the same number of stages, and the carrier NCO of every channel
is 3 register stages from its east pins. Timing across the levels is also
checked flat, with both levels' netlists and parasitics.

Units
-----

Each unit is one module in its own file, with its sub-modules beside it. The
channel level holds the following units.

============================== ======================= ==============================
Unit                           Module                  Function
============================== ======================= ==============================
Sample bus input register      ``puku_channel``        stage 2 of the broadcast
Register port stage            ``puku_reg_slice``      request in, acknowledge out
Channel registers              ``puku_chan_regs``      register window of the channel
Carrier NCO and downlink       ``puku_chan_nco``       phase, downlink accumulator
Wipe-off and correlators       ``puku_chan_wipe``,     prompt-path rotation, six sums
                               ``puku_chan_corr``
Loop update                    ``puku_chan_loop``      PLL, DLL, lock detector
Code generator and slip        ``puku_code_gen``,      range code, code slip
                               ``puku_chan_slip``
Coast predictor                ``puku_coast``          history SRAM, prediction
============================== ======================= ==============================

The top level holds the following units.

============================== ======================= ========= ==============
Unit                           Module                  Instances Clock
============================== ======================= ========= ==============
Lane receiver                  ``puku_lane_rx``        4         ``rclkN``, ``core_clk``
Deskew and release             ``puku_deskew``         1         ``core_clk``
Sample router                  ``puku_router``         1         ``core_clk``
Tracking channel (hardened)    ``puku_channel``        8         ``core_clk``
Tap select                     ``puku_tap_select``     2         ``core_clk``
Acquisition engine             ``puku_acq``            2         ``core_clk``
Turnaround output stage        ``puku_ta_out``         1         ``core_clk``
AHB-Lite slave and bridge      ``puku_ahb``            1         ``hclk``, ``core_clk``
Register bus and interrupt     ``puku_reg_bus``        1         ``core_clk``
Register slice                 ``puku_reg_slice``      3         ``core_clk``
Reset branch                   ``puku_reset_branch``   10        ``core_clk``
============================== ======================= ========= ==============

SRAMs, clock gates, synchronizers and reset synchronizers stand behind the
wrappers ``puku_sram_512x64``, ``puku_sram_256x32``, ``puku_sram_256x48``,
``puku_clock_gate`` (on ``sg13g2_slgcp_1``), ``puku_sync`` and
``puku_reset_sync``.

Clocks and modes
----------------

Six clocks enter the block. They are asynchronous to each other in both
modes. Setup uncertainty is 3% of each period and hold uncertainty is
0.050 ns everywhere. The channel level has ``core_clk`` alone.

=============== ============ ============ ============== ===============================
Clock           Func period  Shift period Setup uncert.  Domain
=============== ============ ============ ============== ===============================
``core_clk``    8.000 ns     40.000 ns    0.240 ns       channels, deskew, router, engines, registers, SRAMs
``rclk0`` .. 3  33.323 ns    40.000 ns    1.000 ns       write side of one lane
``hclk``        20.000 ns    40.000 ns    0.600 ns       AHB slave, hclk side of the bridge
=============== ============ ============ ============== ===============================

The lane period is that of 30 MHz at +300 ppm. The two modes are ``func``
(``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (``scan_en`` = 1,
``test_mode`` = 1, all six clocks at 25 MHz), at both levels.

A lane at its fastest delivers a sample every 33.323 ns, which is 4.165 core
cycles. Every channel takes one sample in at most every 4 core cycles, so the
channel has no backlog at any lane rate within +/-300 ppm.

Resets
------

Each clock domain has its own active-low reset. It is asserted
asynchronously and released through a ``puku_reset_sync`` in every other domain
that it must clear, and in its own domain except for ``hresetn``. Only
``core_rst_n`` clears core flip-flops asynchronously. Its synchronized copy
reaches each channel and each engine through a reset branch register beside
that unit, which is asserted with its source and released one core cycle later
(Host interface, section 7.6.2). The copies of ``lrstN_n`` and ``hresetn`` in
the core domain pass a ``puku_sync`` and act in step with ``core_clk``, so
they never cut a release or a register write in half. In ``test_mode`` every
reset synchronizer and every reset branch passes its pin.

The following table gives each reset, what a reset of that domain alone does,
and its minimum length. The lengths come from the slowest clock and the
longest synchronizer chain that each reset must clear, as the sections on the
lanes and the host interface derive them.

================ ======================================================= ==========
Reset            Effect of this reset alone                              Minimum
================ ======================================================= ==========
``core_rst_n``   Clears the channels, engines, deskew, router and        80 ns
                 register bus at once, and the write side of every lane
                 buffer through its own synchronizer. The channels and
                 engines leave reset one core cycle after the register
                 bus. The hclk side answers every transfer with ERROR
                 until the core is out of reset, and then resumes with
                 nothing replayed.
``lrstN_n``      Lane N drops the words at its pins and empties its      40 ns
                 buffer. The deskew drops the lane and keeps its
                 recorded wait, and the other lanes release on time.
                 Channels on lane N coast on substitute strobes.
``hresetn``      Clears the AHB slave and the hclk side of the bridge.   160 ns
                 The core side finishes any access in progress and
                 discards its response. No core register changes.
================ ======================================================= ==========

``hresetn`` is released in step with ``hclk`` and clears the hclk domain
directly, so a transfer in the first cycle after the release is taken.

Register slices
---------------

The register bus crosses the whole outline from the south window, so every
unit is reached through one register stage each way. The stage registers the
request on its way to the unit and the acknowledge, read data and interrupt on
their way back. A channel holds this stage at its own pins (``u_reg_slice``
inside ``puku_channel``), and the deskew unit and each engine have a
``puku_reg_slice`` beside them at the top. Each unit access therefore takes two
core cycles more than the unit's own acknowledge, as in release 1.1.

Size and the channel count
--------------------------

``CHANNELS`` is the sizing parameter (4 to 10). Releases 1.0 and 1.1 set it to
4, because a channel came out at about 21,700 cells against the 12,000 of the
first estimate, mostly in its loop update, coast predictor and code generator.
The following table gives the synthesized size of each unit in release 1.1
(commit ``0ee0c2a``, 4 channels, slow corner, registers kept, counted without
buffers). Every flip-flop is counted once, before the scan swap.

================== ========== ========= ========== ============ ============
Unit               Instances  Cells     Flip-flops Clock gates  SRAMs
================== ========== ========= ========== ============ ============
Tracking channel   4          21,684    3,214      67           1
Acquisition engine 2          6,604     1,205      36           2
Lane receiver      4          1,024     500        18           0
Deskew             1          2,394     619        32           0
Register slice     7          125       82         2            0
Sample router      1          660       624        24           0
Register bus       1          522       147        4            0
AHB slave, bridge  1          222       162        4            0
Turnaround stage   1          104       104        0            0
Whole block                   108,820   19,498     490          8
================== ========== ========= ========== ============ ============

The transponder tracks up to eight links, so release 2.0 carries eight
channels. In one level they come to about 8 x 21,684 + 25,326 = 199,000 cells,
with the rest of the block as synthesized at 8 channels (commit ``bf30596``).
That is above the 150,000 cells that one level of the sign-off command fits at
130 nm, so the channel is hardened as a level of its own. The following table
gives the estimate of each level against its first synthesis. The channel
gains its register slice, the second stage of the sample bus and the held
slip fraction, and the top loses the channels' slices and router stages and
gains the tap selects and reset branches. Cells are counted without synthesis
buffers.

======== ========= ========================= ===================== ==================
Level    Copies    Cells, estimated          Cells, synthesized    Sign-off limit
======== ========= ========================= ===================== ==================
channel  8         21,800                    22,512, 3,451         44,000
                                             flip-flops (run 11)
top      1         26,000 without channels   21,623, 6,328         52,000
                                             flip-flops (run 12)
======== ========= ========================= ===================== ==================

With its buffers and SRAM the channel synthesizes to 23,191 cells. The top's
RTL of commit ``96bd110`` synthesizes to 21,576 cells and 6,347 flip-flops.

The block holds 12 SRAM macros: 8 history, 2 replica and 2 bins, with
1.44 mm2 of macro area.
