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
routed layout by the project's own scripts. Two of them time the layout: the
delay and bit-to-bit skew of the eight Gray pointer buses, and the insertion
delay and skew of every clock tree. They read the routed DEF, the functional
mode constraints and parasitics at the slow corner, and time the layout in
OpenROAD's timer with every clock propagated. Three more read the final
netlist or the DEF: the release latency simulation, the register stages from
each channel's NCO to the east pins, and the utilization.

================================ ================================================
Script                           Measures
================================ ================================================
``tests/gray_bus/run.py``        delay of every bit and skew of every Gray bus
``tests/clock_tree/run.py``      insertion delay and skew of every clock
``tools/latency.py``             release latency over 20 resets, final netlist
``tests/ta_latency/run.py``      register stages from the NCO to the ``ta_*``
                                 pins, final netlist
``tests/utilization/run.py``     cell and macro area over the core area
================================ ================================================

The limits are those of the statement of work (Requirements) and are the
following. A figure above its limit is a miss.

========================================== =================================
Quantity                                   Limit
========================================== =================================
Gray bus delay, every bit                  6.0 ns
Gray bus skew, every bus                   1.0 ns
``core_clk`` insertion delay               3.0 ns
``core_clk`` skew                          0.6 ns
``rclk0`` to ``rclk3`` insertion delay     2.7 ns
``rclk0`` to ``rclk3`` skew, each clock    0.5 ns
``hclk`` insertion delay and skew          reported
Release latency, latest lane               24 core cycles
Release latency spread over 20 resets      one core cycle
NCO to ``ta_*`` pins, every channel        5 register stages, all equal
Utilization, cells and macros              62%
========================================== =================================

Timing conditions
-----------------

Every figure is taken in mode ``func`` at the slow corner (1.08 V, 125 C)
from late arrivals, so the 5% late derate of the constraints applies to cells
and wires alike. The views are the following.

================ ==============================================================
View             Source
================ ==============================================================
Cells            the kit's slow Liberty and cell LEF (``sg13g2_stdcell``)
SRAM macros      the kit's slow Liberty and LEF of the three macros
Technology       the technology LEF that the layout was made with
Constraints      ``constraints/puku_rng_func.sdc``, read with
                 ``::clock_tree_built`` set, so every clock is propagated
Parasitics       a SPEF given to the script, or extracted from the DEF
================ ==============================================================

The technology LEF is the flow platform's copy
(``$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef``) by default, because
the routed DEF names its generated via rules, which the kit's own copy lacks.
Without a SPEF the script extracts the DEF with the platform's RC rules, writes
``slow.spef`` and reads it back. The read-back is needed because parasitics
that extraction leaves in the database do not reach the timer. The rules hold
one set of values with no separate maximum, so a SPEF of the sign-off slow
corner (maximum RC) should be given where one exists. Every loaded net must
carry parasitics, or the run fails.

Gray pointer buses
------------------

Each lane has two Gray pointer buses of five bits, one into each clock domain.
Both registers of a bus lie in the lane receiver ``g_lane[N].u_lane_rx``, where
the script finds them by the following names.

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
of the launching tree is included.

The number of lanes is ``LANES`` of ``puku_pkg`` and the pointer width follows
from ``DEPTH`` of ``puku_lane_rx`` (16 entries, 5 bits). A bus fails when any
bit lacks its pointer register, its first stage or a timed path between the
two, or when a bit beyond the pointer width is found. A missing bit is never
skipped.

Clock trees
-----------

The sinks of a clock are every register clock pin that it reaches, the
``A_CLK`` pins of the SRAM macros included. Clock gates and tree buffers are
part of the tree and are not sinks. The insertion delay of a clock is the
latest arrival at any of its sinks, counted from the clock port (the
constraints set no source latency). Its skew is the latest minus the earliest
arrival, both late, so it shows the balance of the tree. The spread between
early and late arrivals that the derate adds is left to timing sign-off.
Every clock of the constraints must have sinks, and a register clock pin that
no clock reaches, or that two clocks reach, fails the run.

Running
-------

Both scripts run from any folder and need ``openroad`` on the path. The Gray
bus script extracts when no SPEF is given, and the clock script can then reuse
that SPEF:

.. code-block:: sh

   python3 tests/gray_bus/run.py --def routed.def --out build/measure/gray_bus
   python3 tests/clock_tree/run.py --def routed.def \
     --spef build/measure/gray_bus/slow.spef --out build/measure/clock_tree

The options are the following.

================ =================================================== ==============================
Option           Meaning                                             Default
================ =================================================== ==============================
``--def``        routed DEF                                          required
``--spef``       SPEF of the slow corner                             extracted from the DEF
``--sdc``        functional mode constraints                         ``constraints/puku_rng_func.sdc``
``--tech-lef``   technology LEF of the layout                        the flow platform's
``--out``        folder for tables, logs and the extracted SPEF      ``build/measure/<script>``
``--threads``    threads of the timer session                        4
``--faults``     plant these faults and check that each is caught    none
================ =================================================== ==============================

Each script writes a table of every measured pin (``gray_bus.tsv``,
``clock_sinks.tsv``), the session log and a summary (``gray_bus.txt``,
``clock_tree.txt``) that ends with one ``PASS`` or ``FAIL`` line and prints
its figures as ``FIGURE`` lines. The exit code is one of the following.

====== ==================================================================
Code   Meaning
====== ==================================================================
0      every figure within its limit, and with ``--faults`` every fault caught
1      a miss, or a missing bit or sink, or with ``--faults`` a fault missed
2      the layout could not be measured: a missing input, a failed timer
       session, or a table that is cut short or cannot be read
====== ==================================================================

Planted faults
--------------

With ``--faults`` each script measures the layout as given, then plants the
listed faults in copies of its DEF and SPEF and measures the copies. A fault
counts as caught only when its failure shows on the copy and not on the layout
as given. The cases stand in ``tests/cases/gray_bus_faults.json`` and
``tests/cases/clock_tree_faults.json`` and are the following.

=========== ========================================================= ========== ===================
Script      Fault                                                     Planted in Caught as
=========== ========================================================= ========== ===================
Gray bus    first stage of ``rd1`` bit 3 renamed                      DEF copy   ``rd1:missing``
Gray bus    2.0 pF on the output of ``wr2`` bit 0                     SPEF copy  ``wr2:delay``
Gray bus    0.3 pF on the output of ``rd3`` bit 4                     SPEF copy  ``rd3:skew``
Clock tree  clock pin of ``g_lane[0].u_lane_rx.wr_bin_q[0]`` unhooked DEF copy   ``unclocked``
Clock tree  0.6 pF on one ``rclk1`` leaf net                          SPEF copy  ``rclk1:skew``
Clock tree  1.5 pF on one ``rclk2`` leaf net                          SPEF copy  ``rclk2:insertion``
=========== ========================================================= ========== ===================

Release latency on the netlist
------------------------------

The latency run of the top-level testbench (``+test=latency +seed=2``) is
repeated on the final netlist of the layout by ``tools/latency.py``. The
netlist is simulated at gate level in four states from an unknown start, with
the kit's cell and SRAM models and no delays. The testbench, its files, the
seed and the core period are those of ``design.json``, so the run is the one
that the testbench makes on the RTL with the netlist in place of the RTL.

The testbench finds the release of every word from the ``ta_phase`` changes at
the east pins, as the chapter Verification describes in Release latency at the
pins, and prints the shortest and the longest latency of the latest lane
over 20 core resets. The latency is counted from the marker valid at its pin,
with the lane clocks at random offsets within +/-300 ppm and at random phases.
The script prints the following figures, the first two as the testbench
prints them.

============================ =================================================
Figure                       Meaning
============================ =================================================
``latency_min_cycles``       shortest latency of the latest lane, core cycles
``latency_max_cycles``       longest latency of the latest lane, core cycles
``latency_spread_cycles``    longest less shortest, over all 20 resets
============================ =================================================

The run passes when the testbench passes, all 20 resets are measured, the
longest latency is at most 24 core cycles and the spread is within one core
cycle. The spread limit and the reset count are read from the testbench
packages, so the tolerance is the one that the chapter Verification gives in
Tolerances. Because the cells have no delay, the figure holds the
pipeline of the layout's logic, its scan flip-flops, clock gates and hold
buffers included, but not the insertion of the lane trees and the delay of
the Gray buses, which the two timing scripts measure.

The script is run as follows, and with ``--cases`` it runs the netlist as
given and then every planted fault of the file.

.. code-block:: sh

   python3 tools/latency.py --netlist build/flow/routed/puku_rng.v
   python3 tools/latency.py --cases tests/cases/latency_faults.json

A planted fault makes one release register of the deskew a two-stage delay,
with one more flip-flop on the same clock and reset in a copy of the netlist.
The cases are the following.

======================== ================================================ ==========================
Case                     Register made a two-stage delay                  Caught as
======================== ================================================ ==========================
``delay_release_lane0``  ``u_deskew.g_lane[0].u_lane.strobe_q``           a marker released apart
                                                                          from the group's
``delay_release_lane3``  ``u_deskew.g_lane[3].u_lane.strobe_q``           a marker released apart
                                                                          from the group's
======================== ================================================ ==========================

Since the latency run checks that every marker of a group is released in the
group's cycle (commit ``b1bf68f``), it catches both faults there, at each of
the 20 resets. The spread does not catch them: on the layout of run 07 it
reads 0.915 and 0.928 cycles with the faults, because the delay moves one
lane's release by a whole cycle at every reset.

The script ends with one ``LATENCY PASS`` or ``LATENCY FAIL`` line and exits
with 1 on a failure, a missing input or a run that did not end within 15
minutes.

NCO to pin register stages
--------------------------

``tests/ta_latency/run.py`` counts the register stages from each channel's
NCO to its ``ta_phase``, ``ta_chip`` and ``ta_lock`` pins in the final
netlist. The kit's Liberty gives the direction of every pin and tells which
cells are flip-flops, latches, clock gates or memories. Of a scan flip-flop
only the functional data pin (D) is followed, and clock, reset and scan pins
are not.

A path starts at one of the following registers of the channel. The chapter
Tracking channel counts P and G as the first stage in Downlink phase and chip,
and the channel output register takes ``ta_chip`` and ``ta_lock`` from the other two.

================================== ==========================================
Register, below ``g_channel[n]``   Holds
================================== ==========================================
``u_nco.carr_phase``               carrier NCO phase P
``u_nco.ta_accum``                 downlink accumulator G, for ``ta_phase``
``u_code_gen.range_chip``          range chip of the sample, for ``ta_chip``
``u_nco.lock_applied_q``           lock of the applied update, for ``ta_lock``
================================== ==========================================

The script finds every register in the fan-in of the ``ta_*`` outputs through
the logic. A register that lies on a feedback loop of two or more registers
holds tracking or control state (the loops, the lock detector, the code
generator and the channel control), so a path through it has no fixed length
and is not counted. A register's hold path to itself is not a loop. Every
other path from a start register to an output is counted, with the start
register and the pin register included, so the path from G through the
channel output register and the ``puku_ta_out`` register counts 3. The carrier
NCO phase P reaches the pins only through the tracking loop, because the
downlink phase is kept in G, which the same step updates, and the report
states this in a note.

The run passes when every ``ta_*`` bit is reached from a start register of
its own channel, no count exceeds 5, every bit of a port group counts the
same, and every channel gives the same count. A failure is reported with the
following labels.

===================== =========================================================
Label                 Cause
===================== =========================================================
``GROUP:limit``       a path of more than 5 register stages
``GROUP:spread``      the bits of one channel's port group differ
``GROUP:unequal``     the channels differ
``GROUP:unreached``   a bit that no start register reaches through pipeline
                      registers
``GROUP:crossing``    a bit reached from another channel's register
===================== =========================================================

The script prints the fewest and the most stages of every channel and port
group, and ``FIGURE`` lines such as ``ta_phase_stages_max``. With ``--faults``
each fault is planted in its own copy of the netlist, and it counts as caught
only when its label shows on the copy and not on the netlist as given. The
cases stand in ``tests/cases/ta_latency_faults.json`` and are the following.

=============================================== ========================== =====================
Register                                        Fault                      Caught as
=============================================== ========================== =====================
``u_ta_out.ta_phase[29]``                       one flip-flop added        ``ta_phase:unequal``
``g_channel[2].u_channel.u_nco.ta_phase[7]``    stage removed              ``ta_phase:unequal``
``u_ta_out.ta_lock[3]``                         three flip-flops added     ``ta_lock:limit``
=============================================== ========================== =====================

.. code-block:: sh

   python3 tests/ta_latency/run.py --netlist build/flow/routed/puku_rng.v \
     --faults tests/cases/ta_latency_faults.json

The exit code is 0 for a pass, 1 for a miss or a missed fault, and 2 when the
netlist or a Liberty file is missing, a cell has no Liberty view, or a planted
register is not found.

Utilization
-----------

``tests/utilization/run.py`` reads the routed DEF and the LEF of every cell
and macro (by default the kit's cell LEF and the LEFs of the three SRAMs). The
core area is the bounding box of the placement rows. Every component is
counted with its LEF size, and the groups are the following.

===================== =========================================================
Group                 Components
===================== =========================================================
Macros                masters of class BLOCK
Fill                  masters of class CORE SPACER or CORE WELLTAP, not counted
Clock tree            cells that the clock tree and repair steps inserted
                      (``SOURCE TIMING``) with one input and one output, whose
                      output is on a clock net (``USE CLOCK``)
Repair                the other inserted cells with one input and one output
                      (buffers, inverters and hold delay cells)
Logic                 every other standard cell, tie cells and remapped gates
                      included
===================== =========================================================

The script prints ``FIGURE`` lines of the core area, the cell area with and
without the clock tree and repair cells, each of those two groups, the macro
area, and the utilization of cells and macros over the core area with and
without the clock tree and repair cells. It passes when the utilization of
all cells and macros is at most 62%, and fails with exit 2 on a missing DEF or
LEF, a master that no LEF defines, or a component that is not placed.

.. code-block:: sh

   python3 tests/utilization/run.py --def build/flow/routed/puku_rng.def

Results of the released layout
------------------------------

The figures below come from the routed layout of run 07, which a clean
checkout of commit ``bbe9cc5`` rebuilds byte for byte, measured by
``make measure`` (``tests/gray_bus/run.py`` with the flow's extracted SPEF at
the slow corner, and ``tools/latency.py`` on the routed netlist). Run 08
measured the same layout again from a clean checkout (commit ``27824a7``) and
gave the same worst Gray bus figures and the same latency range.

The following table gives the delay of every bit of the eight Gray pointer
buses and the bit-to-bit skew of each bus, against 6.0 ns and 1.0 ns. The
worst delay is 0.398 ns (``wr2`` bit 0) and the worst skew 0.079 ns (``rd1``),
and every bus passes.

====== ========== ========== ========== ========== ========== ============
Bus    Bit 0 (ns) Bit 1 (ns) Bit 2 (ns) Bit 3 (ns) Bit 4 (ns) Skew (ns)
====== ========== ========== ========== ========== ========== ============
wr0    0.360      0.376      0.356      0.361      0.359      0.020
wr1    0.348      0.359      0.355      0.355      0.352      0.013
wr2    0.398      0.366      0.349      0.363      0.370      0.050
wr3    0.367      0.355      0.367      0.359      0.371      0.016
rd0    0.392      0.359      0.349      0.358      0.352      0.041
rd1    0.367      0.354      0.368      0.355      0.338      0.079
rd2    0.347      0.358      0.341      0.345      0.353      0.017
rd3    0.364      0.360      0.373      0.357      0.362      0.018
====== ========== ========== ========== ========== ========== ============

The release latency run simulates 20 core resets of the routed netlist, each
with the four lane clocks at random offsets within +/-300 ppm and at random
phases. The following table gives one row per reset, with each lane's offset,
the latest lane, and that lane's latency from its marker valid at the pin to
the release, and from the ``rclkN`` edge that captured the marker, in core
cycles.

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
11    242.6    300.0    -300.0   244.9    1      9.5068       7.0914
12    -74.0    141.8    -238.1   25.9     0      10.3400      7.9230
13    245.6    94.4     300.0    -300.0   0      9.5193       7.1036
14    117.9    -252.7   -120.2   133.3    3      9.8631       7.4470
15    -300.0   -220.4   -160.3   300.0    2      10.1382      7.7209
16    -240.0   -170.4   50.0     202.5    0      9.9352       7.5175
17    300.0    -300.0   -120.3   283.3    1      9.6538       7.2357
18    39.1     141.0    -204.1   63.9     2      10.0460      7.6285
19    -283.8   300.0    -300.0   81.1     1      10.2436      7.8282
===== ======== ======== ======== ======== ====== ============ ============

The latency from the pin runs from 9.4250 to 10.3400 core cycles, a
spread of 0.9150 cycle, against one core cycle and at most 24
cycles. From the capturing edge it runs from 7.0074 to 7.9230
cycles, a spread of 0.9156 cycle. The testbench's run on the
RTL gives the same rows. The simulation has no cell or wire delay, so the
lane tree insertion (at most 1.084 ns in run 07) and the Gray bus delay (at
most 0.398 ns) shift the window by at most 1.5 ns and do not widen it.

The fast corner, mode ``shift`` and the sign-off command's corners of maximum
RC were not measured by these scripts, and the SRAM figures rest on the
macros' own slow Liberty views.
