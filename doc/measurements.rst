.. ============================================================================
.. measurements.rst  Measured results from the routed layout
.. ============================================================================

Layout measurements
===================

.. sectnum::
   :prefix: 13.

Design
------

The targets that the sign-off command does not judge are measured on the
assembled layout of both levels by the project's own scripts (Project
scripts). The statement of work asks for two of them as results: a delay and
skew report of the Gray pointer buses from the routed parasitics, and a
simulation in which the release latency repeats within one core cycle over
20 resets with the lane clocks at +/-300 ppm and random phases. Both are given
first, followed by the other measurements.

Every figure of this chapter comes from the layout of the first full pass of
release 2.0: the top's routed layout of commit ``96bd110`` (run 12) with the
channel's routed layout of run 11 in place of all eight copies. The following
table gives the inputs.

================ ==============================================================
Input            Source
================ ==============================================================
Top              routed netlist and DEF of commit ``96bd110``
Channel          routed netlist, DEF and views of run 11
Parasitics       sign-off's extraction at each corner, of the top from its
                 whole sign-off run at commit ``96bd110`` and of the channel
                 from run 13
Constraints      ``constraints/puku_rng_func.sdc`` and
                 ``constraints/puku_rng_shift.sdc``, with every clock
                 propagated
Cells and SRAMs  the kit's Liberty views of each corner
================ ==============================================================

Sign-off's extraction uses the kit's calibrated rule set and scales its
capacitance by 1.12 at the slow corner and by 0.88 at the fast corner. The
parasitics are read with ``TOP_PARASITICS`` and ``CHANNEL_PARASITICS`` set to
the two sign-off folders, for example:

.. code-block:: sh

   make measure TOP_PARASITICS=<top sign-off folder> \
     CHANNEL_PARASITICS=<channel sign-off folder>
   make measure-channel

Unless a section says otherwise, a timing figure is taken in mode ``func`` at
the slow corner (1.08 V, 125 °C) from late arrivals, with the 5% late derate
of the constraints on cells and wires alike.

Gray pointer buses
------------------

Each lane has two Gray pointer buses of five bits, one into each clock domain.
Both registers of a bus lie in the lane receiver ``g_lane[N].u_lane_rx`` at
the top, where ``make measure-gray-bus`` finds them by the following names.

====== ==================== ============================== ============ ============
Bus    Pointer register     First synchronizer stage       Launch       Capture
====== ==================== ============================== ============ ============
wrN    ``wr_gray_q[4:0]``   ``u_wr_gray_sync.stage1[4:0]`` ``rclkN``    ``core_clk``
rdN    ``rd_gray_q[4:0]``   ``u_rd_gray_sync.stage1[4:0]`` ``core_clk`` ``rclkN``
====== ==================== ============================== ============ ============

The delay of a bit is its data arrival at the D pin of the first stage less the
clock arrival at the clock pin of its pointer register. It contains clock to
output and the wire, which is what ``set_max_delay -ignore_clock_latency``
bounds. The skew of a bus is the largest minus the smallest data arrival at its
five D pins, counted from the launching clock's edge at its port, so the skew
of the launching tree is included. A bus fails when any bit lacks its pointer
register, its first stage or a timed path between the two.

The following table gives the delay of every bit and the skew of every bus,
against 6.0 ns and 1.0 ns. The worst delay is 0.388 ns (``rd0`` bit 3 and
``rd2`` bit 0) and the worst skew 0.040 ns (``rd2``), and every bus passes.

====== ========== ========== ========== ========== ========== ============
Bus    Bit 0 (ns) Bit 1 (ns) Bit 2 (ns) Bit 3 (ns) Bit 4 (ns) Skew (ns)
====== ========== ========== ========== ========== ========== ============
wr0    0.360      0.374      0.354      0.382      0.364      0.028
wr1    0.381      0.352      0.354      0.365      0.355      0.029
wr2    0.349      0.384      0.356      0.355      0.364      0.035
wr3    0.353      0.348      0.360      0.340      0.346      0.019
rd0    0.372      0.357      0.359      0.388      0.356      0.032
rd1    0.356      0.366      0.360      0.362      0.370      0.025
rd2    0.388      0.347      0.355      0.368      0.380      0.040
rd3    0.362      0.369      0.358      0.352      0.369      0.035
====== ========== ========== ========== ========== ========== ============

The buses were measured at the slow corner only. The fast corner and mode
``shift`` were not measured, since the bound is a maximum delay.

Release latency
---------------

``make measure-latency`` (``tools/latency.py``) repeats the latency run of the
testbench (``+test=latency +seed=2``) on the routed netlists. The top's
netlist is simulated with the channel's netlist in place of every copy, in
four states from an unknown start, with the kit's cell and SRAM models and no
delays. The testbench, its files, the seed and the core period are those of
``design.json``, so the run is the one that the testbench makes on the RTL
with the netlists in place of the RTL.

The testbench finds the release of every word from the ``ta_phase`` changes at
the east pins (Verification, Release latency at the pins) and measures the
latest lane's latency over 20 core resets. Before each reset every lane clock
is set to a random offset within +/-300 ppm and a random phase. The latency
is counted from the marker valid at its pin, and also from the ``rclkN`` edge
that captured the marker. The run passes when the testbench passes, all 20
resets are measured, the longest latency is at most 24 core cycles and the
spread is within the limit that Verification gives in Tolerances. The script
reads the limits and the reset count from the testbench packages.

The following table gives one row per reset, with each lane's offset, the
latest lane and its latency in core cycles.

===== ======== ======== ======== ======== ====== ============ ============
Reset Lane 0   Lane 1   Lane 2   Lane 3   Latest From pin     From edge
      (ppm)    (ppm)    (ppm)    (ppm)    lane   (cycles)     (cycles)
===== ======== ======== ======== ======== ====== ============ ============
0     -185.9   -195.4   103.6    -198.0   2      10.0644      7.6481
1     300.0    -300.0   -176.5   146.9    1      9.5976       7.1796
2     -26.6    258.8    -295.8   244.7    1      9.4916       7.0760
3     -128.5   300.0    -300.0   106.0    1      10.0662      7.6509
4     -188.2   -146.9   3.3      -224.8   3      9.4250       7.0074
5     -265.9   -156.5   300.0    -300.0   3      9.4292       7.0114
6     38.6     160.0    58.8     100.6    3      9.5680       7.1518
7     -300.0   111.2    73.9     300.0    2      10.0206      7.6043
8     97.6     152.9    -52.3    270.7    3      10.0829      7.6674
9     300.0    -300.0   -276.0   -98.2    1      9.7051       7.2871
10    -145.4   169.1    -244.1   216.6    0      10.0376      7.6202
11    242.6    300.0    -300.0   244.9    1      10.0068      7.5914
12    -74.0    141.8    -238.1   25.9     0      9.8400       7.4230
13    245.6    94.4     300.0    -300.0   0      10.0193      7.6036
14    117.9    -252.7   -120.2   133.3    3      9.8631       7.4470
15    -300.0   -220.4   -160.3   300.0    2      10.1382      7.7209
16    -240.0   -170.4   50.0     202.5    0      9.9352       7.5175
17    300.0    -300.0   -120.3   283.3    1      9.6538       7.2357
18    39.1     141.0    -204.1   63.9     2      10.0460      7.6285
19    -283.8   300.0    -300.0   81.1     1      10.2436      7.8282
===== ======== ======== ======== ======== ====== ============ ============

The latency from the pin runs from 9.425 to 10.244 core cycles, a spread of
0.819 cycle, against one core cycle and at most 24 cycles. From the capturing
edge it runs from 7.007 to 7.828 cycles, a spread of 0.821 cycle. The
testbench's run on the RTL in the bench check of run 13 gives the same
figures. The run passed 2,266 checks with none failed over 32,866 core
cycles.

The simulation has no cell or wire delay, so the figures hold the pipeline of
the layout's logic, its scan flip-flops, clock gates and hold buffers
included, but not the insertion of the lane trees (at most 1.707 ns) and the
delay of the Gray buses (at most 0.388 ns). These shift the window by at most
2.1 ns and do not widen it.

Flat timing
-----------

``make measure-flat-timing`` times both levels in one session, with the top's
netlist and the channel's netlist in place of every copy, each with its own
parasitics, in both modes at the slow and fast corners. The following table
gives the worst slack of each mode and corner.

====== ======= ============ ============ ================ ================
Mode   Corner  Setup (ns)   Hold (ns)    Setup across     Hold across
                                         channel pins     channel pins
====== ======= ============ ============ ================ ================
func   slow    +0.140       +0.292       +0.587           +0.665
func   fast    +2.756       +0.101       +5.180           +0.227
shift  slow    +3.672       +0.292       +31.627          +0.665
shift  fast    +5.119       +0.101       +36.220          +0.227
====== ======= ============ ============ ================ ================

No path fails. The worst setup path lies inside every channel copy, at
``u_loop.new_code_integ[31]``, against +0.437 ns at the channel level alone
(run 13). The worst setup path across the channel pins is the register
response of channel 4 (``u_reg_slice.bus_rdata[29]`` to
``u_reg_bus.cresp_rdata_q[29]``), and the worst hold path across them runs
from ``u_reg_bus.unit_sel_q[2]`` into channel 2's register slice. The worst
hold path at the fast corner lies at the top, at the scan input of
``g_acq[0].u_acq.bins_hold[39]``.

Clock trees
-----------

``make measure-clock-tree`` finds the sinks of every clock at both levels:
every register clock pin that the clock reaches, the ``A_CLK`` pins of the
SRAMs included. Clock gates and tree buffers are part of the tree and are not
sinks. The insertion delay is the latest arrival at any sink, counted from the
clock port, and the skew is the latest minus the earliest arrival, both late.
A register clock pin that no clock reaches, or that two clocks reach, fails the
run. The following table gives each clock.

========== ======== ======= =============== ======= ========== ======= ==========
Clock      Sinks    SRAMs   Insertion (ns)  Limit   Skew (ns)  Limit   Result
========== ======== ======= =============== ======= ========== ======= ==========
core_clk   32,152   12      2.828           3.0     0.611      0.6     skew miss
rclk0      425      0       1.442           2.7     0.282      0.5     pass
rclk1      425      0       1.569           2.7     0.393      0.5     pass
rclk2      425      0       1.573           2.7     0.422      0.5     pass
rclk3      425      0       1.707           2.7     0.364      0.5     pass
hclk       115      0       0.838                   0.019              reported
========== ======== ======= =============== ======= ========== ======= ==========

The core clock misses its skew limit by 0.011 ns. Of its sinks, 4,536 lie at
the top and 27,616 in the eight channels. The top's sinks arrive from 2.217 ns
(the clock pin of engine 0's replica SRAM) to 2.692 ns, and the channels'
sinks as follows, so the latest sinks are in the channels and the earliest at
the top.

========== ================== ========== ==================
Channel    Arrival (ns)       Channel    Arrival (ns)
========== ================== ========== ==================
0          2.447 to 2.824     4          2.445 to 2.822
1          2.421 to 2.798     5          2.450 to 2.828
2          2.419 to 2.796     6          2.436 to 2.813
3          2.384 to 2.762     7          2.386 to 2.764
========== ================== ========== ==================

NCO to pin register stages
--------------------------

``make measure-ta-latency`` counts the register stages from each channel's
NCO to its ``ta_phase``, ``ta_chip`` and ``ta_lock`` pins, through the top's
netlist and the channel's netlist made flat in every copy. A path starts at
the downlink accumulator (``u_nco.ta_accum``) for ``ta_phase``, at the range
chip (``u_code_gen.range_chip``) for ``ta_chip`` and at the applied lock
(``u_nco.lock_applied_q``) for ``ta_lock``, and counts the start register and
the pin register. A register on a feedback loop of two or more registers holds
tracking or control state and is not counted through.

Every one of the 24 port groups (8 channels, 3 ports) counts exactly 3
stages on every bit, against at most 5 and equal for every channel. The
carrier NCO phase reaches the pins only through the tracking loop, because
the downlink phase is kept in the accumulator, which the same step updates.

Utilization
-----------

``make measure-utilization`` counts every placed cell and SRAM by its LEF
size and leaves out fill cells. The following table gives each level.

=========== ============== ============== ============ ======== ======
Level       Used (µm²)     Core (µm²)     Utilization  Limit    Result
=========== ============== ============== ============ ======== ======
channel     594,042.5      970,223.2      61.23%       62%      pass
top         994,837.6      2,498,581.2    39.82%       reported
flat        5,747,177.9    10,469,298.5   54.90%       62%      pass
=========== ============== ============== ============ ======== ======

The channel counts its cells and SRAM over its own core. The top counts its
own cells and SRAMs over its core less the eight channel outlines. The flat
figure counts every cell and SRAM of the block, each channel by its contents,
over the top's core. The channel holds 26,914 standard cells (679 in the clock
tree, 3,829 repair buffers and delay cells) and the top 42,037 (1,574 and
15,254).

Other checks
------------

The following table gives the remaining checks of the assembled layout and of
the channel's views, on the same layout.

================== ====================== ==========================================
Check              Target                 Result
================== ====================== ==========================================
Scan shift         ``measure-scan-shift`` pass, 21 of 21 chains, 2,008 or 2,009
                                          flip-flops on each core chain, 425 on each
                                          lane chain, 115 on the ``hclk`` chain,
                                          4,082 shift cycles at 40 ns
Four-state         ``measure-four-state`` pass, 40 watched outputs known over 7,031
                                          samples after the last reset release
                                          (179 ns)
Annotation         ``measure-annotation`` pass, no net of either level without
                                          parasitics or with part of them
Channel views      ``measure-views``      pass, 84 of 84 items, every Liberty figure
                                          within 6.5 ps of the layout's binding mode
                                          and none more optimistic
Channel            ``measure-channel``    pass, 61.23%
utilization
Equivalence        ``equiv-channel``,     pass, the last netlist of each level
                   ``equiv-top``          against its RTL
================== ====================== ==========================================

The scan shift run was repeated after its trace was extended to follow a mode
port's buffer path up to 256 cells, because repair had left 31 cells between
``scan_en`` and a channel's pin and the first run stopped at 24. Sign-off's
own equivalence check also passes, 6 of 6 on the top's layout of commit
``96bd110`` and 6 of 6 on the channel in run 13, with ``scan_en`` and the
channels' scan inputs held low.

The planted faults of every check (Project scripts) were not run again on
this layout. The Gray buses and clock trees were measured at the slow corner
only, and flat timing at the slow and fast corners. The simulations run
without delays, so shift timing is left to sign-off.

Comparison with release 1.1
---------------------------

The following table compares the main figures with those of the four-channel
layout of runs 07 and 08, on which release 1.1 was built. Those were measured
with the flow's own extraction and not with sign-off's.

================================== ======================= =======================
Figure                             Runs 07 and 08          Release 2.0, ``96bd110``
================================== ======================= =======================
Gray bus delay, worst bit          0.398 ns                0.388 ns
Gray bus skew, worst bus           0.079 ns                0.040 ns
Release latency from the pin       9.425 to 10.340 cycles  9.425 to 10.244 cycles
Release latency spread             0.915 cycle             0.819 cycle
``core_clk`` insertion, skew       2.142 ns, 0.451 ns      2.828 ns, 0.611 ns
Lane clock insertion, worst        1.084 ns                1.707 ns
NCO to pin                         3 stages                3 stages
Utilization, flat                  61.91%                  54.90%
================================== ======================= =======================
