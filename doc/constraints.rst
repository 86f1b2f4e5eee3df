.. ============================================================================
.. constraints.rst  Timing constraints by mode
.. ============================================================================

Timing constraints
==================

.. sectnum::
   :prefix: 8.

Design
------

Each level is timed in two modes, each with its own SDC file. Every mode file
defines the clocks of its mode, holds the mode pins by case analysis and then
reads the level's common file, which holds the port budgets, the crossings and
the memory paths. The same files serve synthesis, placement and sign-off of
their level. The following table gives the files by level and mode.

======= ======================================== ====================================================
Level   File                                     Contents
======= ======================================== ====================================================
channel ``constraints/puku_channel_func.sdc``    ``core_clk`` at 8 ns, ``scan_en`` held at 0 or free
channel ``constraints/puku_channel_shift.sdc``   ``core_clk`` at 40 ns, ``scan_en`` and
                                                 ``core_rst_n`` held at 1
channel ``constraints/puku_channel_common.sdc``  derates, drivers, loads, port budgets, scan ports,
                                                 reset and scan enable, history SRAM
top     ``constraints/puku_rng_func.sdc``        functional clocks, mode pins, lane inputs
top     ``constraints/puku_rng_shift.sdc``       shift clocks, mode pins, lane inputs
top     ``constraints/puku_rng_common.sdc``      derates, drivers, loads, channel clock pins,
                                                 budgets, crossings, engine SRAMs
======= ======================================== ====================================================

The top sees each channel as a macro through the channel's timing model, one
Liberty view per corner that holds in both modes. The project's flat timing
script applies the top's files to the top netlist with the channel netlists
and parasitics in place, so every path across the boundary is also timed
without the model.

Every clock is asynchronous to every other in both modes. No clock groups
and no clock-to-clock false paths are used. Each path between clocks is
named by its source registers and its first synchronizer stage, and is
bounded by ``set_max_delay 6.0 -ignore_clock_latency`` with
``set_false_path -hold``. Any other path between clocks is therefore timed as
an ordinary path and fails, which is how a missing crossing shows. The channel
has one clock and no crossing.

Clocks and modes
----------------

The clocks are defined on their ports with the following periods and
uncertainties. Setup uncertainty is 3% of each period.

============== ============ ============ ============= =============
Clock          Func period  Func setup   Shift period  Shift setup
============== ============ ============ ============= =============
``core_clk``   8.000 ns     0.240 ns     40.000 ns     1.200 ns
``rclk0`` .. 3 33.323 ns    1.000 ns     40.000 ns     1.200 ns
``hclk``       20.000 ns    0.600 ns     40.000 ns     1.200 ns
============== ============ ============ ============= =============

Hold uncertainty is 0.050 ns on every clock in both modes. The lane period
is that of 30 MHz at +300 ppm, the fastest that a lane can run. Cell and net
delays carry a derate of 0.95 early and 1.05 late. The three SRAM macros have
slow, typical and fast views, so no further derate applies to them.

The channel has ``core_clk`` alone, with the periods and uncertainties of the
table. The mode pins are held by case analysis as the following table gives.

======= =============================== ======== =========================================
Level   Pin                             Func     Shift
======= =============================== ======== =========================================
top     ``scan_en``                     0        1
top     ``test_mode``                   0        1
top     ``core_rst_n``, ``lrstN_n``     free     1, held inactive by the tester
top     ``hresetn``                     free     1, held inactive by the tester
channel ``scan_en``                     0        1
channel ``core_rst_n``                  free     1, held inactive by the tester
======= =============================== ======== =========================================

In shift every flip-flop takes its scan input, every clock gate is open and
every reset synchronizer passes its pin. The resets must stay inactive for
the whole shift, because each reset pin then reaches its flip-flops directly.

Ports of the top
----------------

Every input, clocks included, is driven by an ``sg13g2_buf_4``, and every
output drives 10 fF. The load is the input of an ``sg13g2_buf_4`` (3.5 fF)
and about 37 um of signal wire at 0.173 fF/um, which covers the port buffer
of a neighbour across a routing channel of that width.

The port budgets are the following. A budget against the mean counts from the
mean arrival of its clock at the registers (``at_mean_arrival`` of the
sign-off command's SDC library), so the clock tree's insertion delay cancels. A budget against
the pin counts from the clock at its port.

===================== ============ ========= ============ ============ =============
Ports                 Clock        Against   Input, ns    Output, ns   Modes
===================== ============ ========= ============ ============ =============
``laneN_*``           ``rclkN``    pin       0 to 14.0                 func
``laneN_*``           ``rclkN``    mean      0 to 14.0                 shift
``ta_*``              ``core_clk`` mean                   0 to 4.0     both
``ahb_*`` inputs      ``hclk``     mean      0 to 9.0                  both
``hresetn``           ``hclk``     mean      0 to 9.0                  both
``ahb_*`` outputs     ``hclk``     mean                   0 to 8.0     both
``irq``               ``hclk``     mean                   0 to 8.0     both
``scan_in[k]``        chain clock  mean      0 to 40%                  both
``scan_out[k]``       chain clock  mean                   0 to 40%     both
===================== ============ ========= ============ ============ =============

The share left inside the block after the budget and the setup uncertainty is
the following, at the slow corner before clock-to-output, setup time and
derate.

=================================== ====================================
Path                                Time left in the block
=================================== ====================================
Lane pin to first register          33.323 - 14.0 - 1.0 = 18.3 ns
``ta_*`` register to pin            8.0 - 4.0 - 0.24 = 3.76 ns
AHB pin to first register           20.0 - 9.0 - 0.6 = 10.4 ns
Register to AHB pin                 20.0 - 8.0 - 0.6 = 11.4 ns
Scan pin to chain, shift            40.0 - 16.0 - 1.2 = 22.8 ns
=================================== ====================================

The lane inputs change as early as the ``rclkN`` edge at the pin, while the
clock reaches the capturing registers only after the lane tree's insertion
(at most 2.7 ns). Every lane input path must therefore be longer than the
insertion plus 0.050 ns and the register's hold time, and delay cells at the
west edge give that. In shift the lane inputs reach no register, so their
budget there counts from the mean arrival like every other.

Scan chains 0 to 15 run on ``core_clk``, chains 16 to 19 on ``rclk0`` to
``rclk3`` and chain 20 on ``hclk``. The tester takes 40% of the shift period
on each side of the block, 16 ns at 25 MHz, for its own skew and the board.

The channel's timing model counts from its clock pin. The built tree reaches
that pin earlier than the top's own registers by the channel's own insertion
delay, 1.11 ns on average at the slow corner in the channel's routed tree.
Until the top's tree is built, the eight channel clock pins are therefore
given an ideal latency of -1.11 ns, so that paths into and out of the channels
are timed as the built tree will time them. Once the tree is built that
latency is dropped and the propagated clock counts.

``scan_en`` changes only between shift and capture, and the tester changes it
at least one shift period (40 ns) before the next clock edge. The block must
carry it from the pin to every scan multiplexer and clock gate within 6.0 ns,
which leaves the rest of the period for setup in every domain. Both sign-off
modes hold ``scan_en`` by case analysis, so this bound is timed where the
flow leaves it free, as for an asynchronous input without a hold check.
``test_mode`` is static during a test and has no budget.

Ports of the channel
--------------------

Every channel input enters a register beside its pin and every output leaves
from one, so each path across the boundary runs from a register on one side
to a register on the other. The channel's budgets divide the 8 ns cycle at the
pin: 5.0 ns belong to the top and the rest, less the uncertainty, to the
channel. All of them count from the mean arrival of ``core_clk`` at the
channel's registers, and they stand in the channel's sign-off configuration as
the specification's port budgets of that level. Every input is driven by an
``sg13g2_buf_4`` and every output drives 10 fF, as at the top.

=========================================== =========== ============ ========== ===========
Ports                                       Input, ns   Output, ns   Modes      Inside, ns
=========================================== =========== ============ ========== ===========
``in_*``, ``reg_sel``, ``reg_write``,       0 to 5.0                 both       2.76
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``, ``irq``,                    0 to 5.0     both       2.76
``tap_*``, ``ta_*``
``core_rst_n``                              0 to 3.0                 func       4.76
``scan_en``                                 0 to 3.0                 where free 4.76
``scan_in``                                 0 to 40%                 both       22.8 shift
``scan_out``                                            0 to 40%     both       22.8 shift
=========================================== =========== ============ ========== ===========

The last column is the time left inside the channel at 8 ns (40 ns in shift)
before clock-to-output, setup time and derate. ``core_rst_n`` comes from the
top's reset branch register for the channel and is released in step with
``core_clk``, so its recovery and removal are timed, and the rest of the cycle
is left to the reset tree inside the channel. The channel's chains pass
between top flip-flops, which take 40% of the period on each side.

Resets
------

``core_rst_n`` and ``lrstN_n`` are asynchronous at the top's pins. They reach only reset
synchronizers and the first stage of ``puku_sync`` chains, and every path
from them is bounded to 6.0 ns from the pin with its hold check dropped. The
bound holds the wire from the pin to each synchronizer below one core period,
so the domains that a reset clears start to clear within 6.0 ns of each
other. The synchronized core reset and the reset branches behind it are core
registers, so their paths to the flip-flops that they clear are ordinary
recovery and removal paths without an exception.

``hresetn`` is released in step with ``hclk`` and clears the AHB slave
directly. It is therefore timed as an AHB input, 0 to 9.0 ns from the mean
arrival of ``hclk``, and recovery and removal are checked at every
flip-flop that it clears. The core copy of ``hresetn`` must be taken from an
``hclk`` register that ``hresetn`` clears and that loads 1, not from the pin,
because the 9.0 ns input delay is part of every path from the pin and such a
path cannot meet the 6.0 ns bound. Only that register's path into
``u_host_reset_sync`` is then a crossing.

Crossings
---------

The following table lists every path between clocks. Each is bounded at
6.0 ns of wire and logic, with the clock latencies ignored and the hold check
dropped. The same entries stand in the sign-off configuration with the
scheme that the crossing check verifies.

============================================ ================================ ============== ============
Source                                       Destination                      Direction      Scheme
============================================ ================================ ============== ============
``u_lane_rx.wr_gray_q``                      ``u_wr_gray_sync``               rclkN to core  synchronizer
``u_lane_rx.rd_gray_q``                      ``u_rd_gray_sync``               core to rclkN  synchronizer
``u_lane_rx.overflow_toggle_q``              ``u_overflow_sync``              rclkN to core  synchronizer
``u_lane_rx.buffer_q``                       ``head_q``                       rclkN to core  qualified
``u_bridge.req_toggle_q``                    ``u_req_sync``                   hclk to core   synchronizer
``u_bridge.ack_toggle_q``                    ``u_ack_sync``                   core to hclk   synchronizer
``u_bridge.req_addr_q``, ``req_wdata_q``,    ``u_reg_bus.request_*_q``        hclk to core   qualified
``req_write_q``
``u_bridge.resp_rdata_q``, ``resp_error_q``  ``u_ahb`` response registers     core to hclk   qualified
``u_reg_bus.irq_q``                          ``u_ahb.u_irq_sync``             core to hclk   synchronizer
``hclk`` reset state register                ``u_host_reset_sync``            hclk to core   synchronizer
``core_rst_n``, ``lrstN_n`` pins             reset synchronizers              pin            reset
============================================ ================================ ============== ============

The bounds follow from the rates of change. A write pointer changes once per
lane period (at least 33.3 ns) and a read pointer at most once per four core
cycles (32 ns). The bits of a Gray bus may differ by at most 1.0 ns at the
first synchronizer stage, far below either interval, so a sample sees either
the old or the new pointer and never a mix of two changes. The 6.0 ns bound is
below one core period less its setup uncertainty, so a pointer change is
taken by the first or second core edge after it is launched, at most 14 ns
later. The release latency of the lanes section counts this figure.

A buffer word is launched at the same ``rclkN`` edge as its write pointer.
The core copies it into ``head_q`` only after the pointer has passed both
synchronizer stages and the two further delay stages, at least three core
cycles (24 ns) after the first stage took it, so a word path of 6.0 ns
settles with 18 ns to spare. The bridge payload is launched with or before
its toggle and held until the other side has acknowledged it, and is read
behind the toggle's synchronizer and delay stages in the same way.

The bit-to-bit skew of the Gray buses is not an STA check. The project's own
script measures it from the routed parasitics, against the 1.0 ns of the
specification.

Memories
--------

Every SRAM read takes two core cycles, so a multicycle path of 2 for setup
and 1 for hold is set from every SRAM macro, found by its master name. The
channel's file sets it on the history SRAM and the top's file on the four
engine SRAMs. The
512x64 macro's clock-to-output is 6.4 to 6.7 ns at the slow corner and that
of the 256x32 and 256x48 macros 5.1 to 5.6 ns. A single cycle would leave
8.0 - 1.05 x 6.7 - 0.24 = 0.7 ns for setup, wire and skew, which the
floorplan cannot hold. The read enables are asserted in the first cycle only
and the address is held for both cycles, so the macro does not read again at
the middle edge, and an assertion in each SRAM wrapper checks that no enable
follows a read in the next cycle.

Use in the flow
---------------

The flow of each level reads its ``_func.sdc`` with ``::flow_scan_free`` set
to 1, which leaves ``scan_en`` free, so the shift paths get hold repair at the
functional clocks and ``scan_en`` gets a buffer tree within its bound. After
the clock tree it sets ``::clock_tree_built`` to 1 and reads the file again,
so that the port budgets take the reference pin nearest the mean clock
arrival and the top drops the ideal latency of the channel clock pins. The
file must also be read again after the scan flip-flops are swapped in, because
the exceptions name the registers that the swap replaces. Synthesis must be
allowed to read the sign-off command's SDC library folder, which the common
constraints files source.

The channel's timing views are written from its functional file without its
``set_driving_cell`` line, with ``scan_en`` free and the tree built, so that
one view per corner holds in both modes and the top's own drivers take the
place of the port driver.

Every file here can be checked before routing by the early run of the
sign-off command on the placed design of its level, which reads both modes at
every corner. Slack, clock latencies and the reference pins are judged only by
the whole run on the routed design.
