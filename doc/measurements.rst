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

Every figure of this chapter comes from run 19 (commit ``666f257``, ``make
signoff`` from a clean checkout), in which the sign-off command passed both
levels of release 2.1 and every measurement of this chapter passed. The run
built the channel and the top from the committed files, signed off each level
and measured the assembled layout with ``make measure-channel measure`` on
sign-off's extraction of each level. The release runs of both levels passed
in the same checkout. The following table gives the inputs.

================ ==============================================================
Input            Source
================ ==============================================================
Top              routed netlist and DEF of run 19
Channel          routed netlist, DEF and views of run 19
Parasitics       sign-off's extraction of each level at each corner, the
                 same as in the whole sign-off of that level in the same run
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

   make measure MEASURE_THREADS=3 TOP_PARASITICS=<top sign-off folder> \
     CHANNEL_PARASITICS=<channel sign-off folder>

Unless a section says otherwise, a timing figure is taken in mode ``func`` at
the slow corner (1.08 V, 125 °C) from late arrivals, with the 5% late derate
of the constraints on cells and wires alike. The fast corner is 1.32 V,
-40 °C.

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
register, its first stage or a timed path between the two. The limits are
6.0 ns of delay on every bit and 1.0 ns of skew on every bus, at both corners.

The following table gives every bit's delay and every bus's skew at the slow
corner. The worst delay is 0.425 ns (``rd0`` bit 1) and the worst skew
0.080 ns (``rd0``), and every bus passes.

====== ========== ========== ========== ========== ========== ============
Bus    Bit 0 (ns) Bit 1 (ns) Bit 2 (ns) Bit 3 (ns) Bit 4 (ns) Skew (ns)
====== ========== ========== ========== ========== ========== ============
wr0    0.367      0.393      0.378      0.370      0.380      0.038
wr1    0.380      0.364      0.392      0.381      0.386      0.027
wr2    0.377      0.380      0.349      0.359      0.362      0.036
wr3    0.343      0.397      0.349      0.396      0.365      0.057
rd0    0.383      0.425      0.368      0.388      0.371      0.080
rd1    0.355      0.372      0.363      0.362      0.365      0.017
rd2    0.358      0.369      0.366      0.375      0.358      0.017
rd3    0.369      0.362      0.384      0.364      0.371      0.040
====== ========== ========== ========== ========== ========== ============

The following table gives the same figures at the fast corner. The worst
delay is 0.167 ns (``rd0`` bit 1) and the worst skew 0.019 ns (``rd0``), and
every bus passes.

====== ========== ========== ========== ========== ========== ============
Bus    Bit 0 (ns) Bit 1 (ns) Bit 2 (ns) Bit 3 (ns) Bit 4 (ns) Skew (ns)
====== ========== ========== ========== ========== ========== ============
wr0    0.152      0.160      0.155      0.152      0.155      0.013
wr1    0.156      0.151      0.159      0.156      0.158      0.009
wr2    0.155      0.156      0.145      0.149      0.150      0.013
wr3    0.144      0.162      0.145      0.161      0.151      0.018
rd0    0.154      0.167      0.151      0.158      0.152      0.019
rd1    0.147      0.153      0.149      0.149      0.150      0.007
rd2    0.148      0.152      0.151      0.154      0.148      0.012
rd3    0.151      0.149      0.156      0.150      0.152      0.014
====== ========== ========== ========== ========== ========== ============

Mode ``shift`` was not measured, because the bound is a maximum delay and
the buses take the same paths in both modes.

Release latency
---------------

``make measure-latency`` (``tools/latency.py``) repeats the latency run of the
testbench (``+test=latency +seed=2``) on the routed netlists. The top's
netlist is simulated with the channel's netlist in place of every copy, in
four states from an unknown start, with the kit's cell and SRAM models and no
delays. The testbench, its files, the seed and the core period (8.000 ns) are
those of ``design.json``, so the run is the one that the testbench makes on
the RTL with the netlists in place of the RTL.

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
3     -128.5   300.0    -300.0   106.0    1      9.5662       7.1509
4     -188.2   -146.9   3.3      -224.8   3      9.4250       7.0074
5     -265.9   -156.5   300.0    -300.0   3      9.9292       7.5114
6     38.6     160.0    58.8     100.6    3      9.5680       7.1518
7     -300.0   111.2    73.9     300.0    2      9.5206       7.1043
8     97.6     152.9    -52.3    270.7    3      10.0829      7.6674
9     300.0    -300.0   -276.0   -98.2    1      10.2051      7.7871
10    -145.4   169.1    -244.1   216.6    0      9.5376       7.1202
11    242.6    300.0    -300.0   244.9    1      10.0068      7.5914
12    -74.0    141.8    -238.1   25.9     0      10.3400      7.9230
13    245.6    94.4     300.0    -300.0   0      10.0193      7.6036
14    117.9    -252.7   -120.2   133.3    3      10.3631      7.9470
15    -300.0   -220.4   -160.3   300.0    2      10.1382      7.7209
16    -240.0   -170.4   50.0     202.5    0      9.4352       7.0175
17    300.0    -300.0   -120.3   283.3    1      10.1538      7.7357
18    39.1     141.0    -204.1   63.9     2      9.5460       7.1285
19    -283.8   300.0    -300.0   81.1     1      9.7436       7.3282
===== ======== ======== ======== ======== ====== ============ ============

The latency from the pin runs from 9.425 to 10.363 core cycles, a spread of
0.938 cycle, against one core cycle and at most 24 cycles. From the capturing
edge it runs from 7.007 to 7.947 cycles, a spread of 0.940 cycle. The run
passed 2,265 checks with none failed over 32,201 core cycles. Sign-off's own
bench on the RTL records the same figures (9.425 to 10.363 cycles).

The simulation has no cell or wire delay, so the figures hold the pipeline of
the layout's logic, its scan flip-flops, clock gates and hold buffers
included, but not the insertion of the lane trees (at most 1.571 ns,
section 13.5) and the delay of the Gray buses (at most 0.425 ns, section
13.2). These shift the window by at most 2.0 ns and do not widen it.

Flat timing
-----------

``make measure-flat-timing`` times both levels in one session, with the top's
netlist and the channel's netlist in place of every copy, each with its own
parasitics, in both modes at the slow and fast corners. The following table
gives the worst slack of each mode and corner, over all paths and over the
paths that cross a channel's pins.

====== ======= ============ ============ ================ ================
Mode   Corner  Setup (ns)   Hold (ns)    Setup across     Hold across
                                         channel pins     channel pins
====== ======= ============ ============ ================ ================
func   slow    +0.428       +0.183       +1.092           +0.635
func   fast    +3.062       +0.080       +5.230           +0.207
shift  slow    +3.799       +0.183       +32.132          +0.635
shift  fast    +5.161       +0.080       +36.270          +0.207
====== ======= ============ ============ ================ ================

Every figure passes. The worst setup path lies in acquisition engine 1 at the
top, from ``u_bank.window[14]`` to ``clipped_late``. The channel's sign-off
times its worst path at +0.743 ns alone, and the flat run agrees, because
none of its ten worst core clock paths, up to +0.548 ns, lies inside a
channel. The worst setup path across the channel pins is the register
response of channel 4 (``u_reg_slice.bus_rdata[26]`` to
``u_reg_bus.cresp_rdata_q[26]``). The worst hold path at the top runs into
the scan input of a buffer register of lane 1 at the fast corner, and the
worst across the channel pins from channel 3's ``ta_phase`` output into its
turnaround register at the east edge.

Clock trees
-----------

``make measure-clock-tree`` finds the sinks of every clock at both levels:
every register clock pin that the clock reaches, the ``A_CLK`` pins of the
SRAMs included. Clock gates and tree buffers are part of the tree and are not
sinks. The insertion delay is the latest arrival at any sink, counted from the
clock port, and the skew is the latest minus the earliest arrival, both late.
A register clock pin that no clock reaches, or that two clocks reach, fails the
run. The following table gives each clock at both corners, against the limits
of the slow corner.

========== ======== ======= ============ ============ ======= =========== =========== =======
Clock      Sinks    SRAMs   Insertion,   Insertion,   Limit   Skew,       Skew,       Limit
                            slow (ns)    fast (ns)            slow (ns)   fast (ns)
========== ======== ======= ============ ============ ======= =========== =========== =======
core_clk   32,696   12      2.775        1.260        3.0     0.418       0.240       0.6
rclk0      425      0       1.410        0.578        2.7     0.346       0.118       0.5
rclk1      425      0       1.478        0.592        2.7     0.391       0.131       0.5
rclk2      425      0       1.407        0.564        2.7     0.351       0.123       0.5
rclk3      425      0       1.571        0.631        2.7     0.372       0.134       0.5
hclk       115      0       0.713        0.312                0.019       0.020
========== ======== ======= ============ ============ ======= =========== =========== =======

Every clock passes. Of the core clock's sinks, 4,536 lie at the top and
28,160 in the eight channels. The top's sinks arrive from 2.358 ns (the clock
pin of engine 1's replica SRAM) to 2.775 ns (a register of lane 0's
receiver), so both the earliest and the latest core sink are at the top. The
following table gives each channel's sinks at the slow corner.

========== ================== ========== ==========================
Channel    Arrival (ns)       Mean (ns)  Spread (ns)
========== ================== ========== ==========================
0          2.619 to 2.735     2.680      0.116
1          2.589 to 2.705     2.650      0.116
2          2.636 to 2.752     2.697      0.116
3          2.512 to 2.628     2.573      0.116
4          2.639 to 2.755     2.700      0.116
5          2.611 to 2.727     2.672      0.116
6          2.600 to 2.715     2.661      0.116
7          2.635 to 2.751     2.696      0.116
========== ================== ========== ==========================

The channel means lie within 0.127 ns of each other at the slow corner and
0.090 ns at the fast corner.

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
size and leaves out fill cells. The channel is held to its routing ceiling
of 70%, the top to its ceiling of 48% and the flat figure to the
specification's 62% less 0.47 points of outline rounding (Floorplan and
clocking, section 9.12). The following table gives each level.

=========== ============== ============== ============ ============ ======
Level       Used (µm²)     Core (µm²)     Utilization  Limit        Result
=========== ============== ============== ============ ============ ======
channel     589,610.0      844,664.9      69.80%       at most 70%  pass
top         983,938.5      2,085,710.9    47.18%       at most 48%  pass
flat        5,700,818.2    9,036,953.0    63.08%       at least     pass
                                                       61.53%
=========== ============== ============== ============ ============ ======

The channel counts its cells and SRAM over its own core. The top counts its
own cells and SRAMs over its core less the eight channel outlines. The flat
figure counts every cell and SRAM of the block, each channel by its contents,
over the top's core. The channel holds 25,262 standard cells (731 in the clock
tree, 3,407 repair buffers and delay cells) and the top 40,497 (1,506 and
14,089). The top's figure lies 0.82 points below its ceiling.

Other checks
------------

The following table gives the remaining checks of the assembled layout and of
the hand-off views in run 19.

================== ========================== ==========================================
Check              Target                     Result
================== ========================== ==========================================
Scan shift         ``measure-scan-shift``     pass, 21 of 21 chains, 2,042 or 2,043
                                              flip-flops on each core chain, 425 on each
                                              lane chain, 115 on the ``hclk`` chain,
                                              4,150 shift cycles at 40 ns
Four-state         ``measure-four-state``     pass, 40 watched outputs known over 7,031
                                              samples after the last reset release
                                              (179 ns)
Annotation         ``measure-annotation``     pass, no net of either level without
                                              parasitics or with part of them
Equivalence        sign-off ``equiv``         pass at each level in the whole sign-off,
                                              6 of 6 items each
Views              ``views-check``            pass, 149 of 149 items at the top and 152
                                              of 152 at the channel
Channel            ``measure-channel``        pass, 148 of 148 items of the channel's
                                              views check, utilization 69.80%
================== ========================== ==========================================

The views check holds the top's Liberty models within 9.4 ps of the layout at
every port in both modes and all three corners, and the channel's within
17.8 ps of its binding mode and never more optimistic. Each delivered SPEF is
one extraction of the routed DEF scaled by 1.12, 1.00 and 0.88 in
capacitance. At the top that extraction reads 8.703 Mohm of wire resistance,
as the final stage's does. At the channel it reads 4.400 Mohm where the
channel flow's final SPEF reads 0.935 Mohm, because that file still takes the
platform's via resistance.

``make measure-channel`` reads the channel's views from the channel flow and
times the layout on the flow's own extraction of each corner, from which the
views were written, and not on the final SPEF. The channel's Liberty views
are within 17.8 ps of the binding mode and never more optimistic.

The planted faults were run on the layout of run 19, with the same sign-off
extraction of both levels (``make measure-faults``, ``MEASURE FAULTS PASS``).
The following table gives the faults caught.

=================== ========== =====================================================
Check               Caught     Note
=================== ========== =====================================================
Flat timing         1 of 1
Clock trees         8 of 8
Gray buses          6 of 6
Annotation          2 of 2     one cut net at each level
Release latency     2 of 2     a release delayed on lane 0 and on lane 3
NCO to pin          3 of 3
Utilization         3 of 3
Scan shift          3 of 3     a flip-flop skipped on chains 1, 5 and 20
Four-state          2 of 2
Channel views       8 of 8
Equivalence         2 of 2     one gate swapped at each level
=================== ========== =====================================================

The simulations run without delays, so shift timing is left to sign-off.

Comparison with earlier releases
--------------------------------

The following table compares the main figures of runs 18 and 19 (release 2.1)
with those of the four-channel layout of runs 07 and 08, on which release 1.1
was built, and with the first full pass and run 16 of release 2.0. Runs 07
and 08 were measured with the flow's own extraction, the other columns with
sign-off's.

================================== ======================= ======================= ======================= ======================= =======================
Figure                             Runs 07 and 08          First full pass,        Run 16, ``19f17e1``     Run 18, ``281c040``     Run 19, ``666f257``
                                                           ``96bd110``
================================== ======================= ======================= ======================= ======================= =======================
Gray bus delay, worst bit          0.398 ns                0.388 ns                0.422 ns                0.425 ns                0.425 ns
Gray bus skew, worst bus           0.079 ns                0.040 ns                0.080 ns                0.078 ns                0.080 ns
Release latency from the pin       9.425 to 10.340 cycles  9.425 to 10.244 cycles  9.425 to 10.244 cycles  9.425 to 10.363 cycles  9.425 to 10.363 cycles
Release latency spread             0.915 cycle             0.819 cycle             0.819 cycle             0.938 cycle             0.938 cycle
``core_clk`` insertion, skew       2.142 ns, 0.451 ns      2.828 ns, 0.611 ns      2.690 ns, 0.426 ns      2.905 ns, 0.466 ns      2.775 ns, 0.418 ns
Lane clock insertion, worst        1.084 ns                1.707 ns                1.629 ns                1.593 ns                1.571 ns
Flat setup, hold (func)            not measured            +0.140 ns, +0.101 ns    +0.183 ns, +0.087 ns    -0.112 ns, +0.091 ns    +0.428 ns, +0.080 ns
NCO to pin                         3 stages                3 stages                3 stages                3 stages                3 stages
Utilization, flat                  61.91%                  54.90%                  62.91%                  63.42%                  63.08%
Die                                5.248 mm²               10.56 mm²               9.256 mm²               9.344 mm²               9.124 mm²
================================== ======================= ======================= ======================= ======================= =======================
