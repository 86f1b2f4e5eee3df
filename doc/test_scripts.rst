.. ============================================================================
.. test_scripts.rst  Project scripts on the assembled layout
.. ============================================================================

Project scripts
===============

.. sectnum::
   :prefix: 14.

Design
------

The targets that the sign-off command does not judge are checked by the
project's own scripts. They run on the assembled two-level layout: the top's
routed netlist, DEF and parasitics with the channel's beside them, so that
every channel copy is seen as the layout holds it. Timing scripts read both
levels' netlists and SPEF into one timer session, and simulations run the
top's netlist with the channel's netlist in place of each copy. The methods of
the timing checks and the figures of release 2.1 are given in Layout
measurements.

The following table gives the checks and their make targets. The scripts that
call a tool by name stand in ``tools/``, the others in ``tests/``.

================== =================================== =========================== ==============================================
Check              Script                              Target                      Judges
================== =================================== =========================== ==============================================
Flat timing        ``tests/flat_timing/run.py``        ``measure-flat-timing``     setup and hold in modes ``func`` and ``shift``
                                                                                   at the slow and fast corners, across both
                                                                                   levels, with the worst path through each
                                                                                   channel copy's pins
Clock trees        ``tests/clock_tree/run.py``         ``measure-clock-tree``      insertion and skew of every clock at every
                                                                                   sink, the core sinks inside every channel
                                                                                   copy included
Gray buses         ``tests/gray_bus/run.py``           ``measure-gray-bus``        delay of every bit and skew of each of the
                                                                                   eight Gray pointer buses
Release latency    ``tools/latency.py``                ``measure-latency``         latest lane's latency over 20 core resets and
                                                                                   its spread, on the routed netlists
NCO to pin         ``tests/ta_latency/run.py``         ``measure-ta-latency``      register stages from each channel's NCO
                                                                                   across both netlists to its ``ta_*`` pins
Utilization        ``tests/utilization/run.py``        ``measure-utilization``     cells and SRAMs over the core, for the
                                                                                   channel, the top and the whole block
Scan shift         ``tools/scan_shift.py``             ``measure-scan-shift``      a pattern through every chain, through every
                                                                                   channel copy
Four-state         ``tools/four_state.py``             ``measure-four-state``      no control output unknown after the resets
Channel views      ``tests/views/channel.py``          ``measure-views``           the channel's Liberty view of each corner and
                                                                                   its abstract against its routed layout
Equivalence        ``tools/equiv.py``                  ``equiv-channel``,          each level's last netlist against its RTL
                                                       ``equiv-top``
================== =================================== =========================== ==============================================

``make measure`` runs the first eight checks on the assembled layout, and
``make measure-channel`` runs the view check and the channel's utilization on
the channel level alone. Every check runs even when an earlier one fails, and
the target fails after the last one. Each script writes below
``build/measure/``, runs from the checkout's root and exits with 0 only when
its check passes. A missing input, a report section that cannot be read, a
tool that is not installed or a run that does not end in its time is a
failure. The layout paths default to ``build/flow/routed/`` and
``build/channel/routed/``, and ``TOP_PARASITICS`` and ``CHANNEL_PARASITICS``
can point the timing checks at a sign-off run's extraction of each corner.

Limits
------

The checks hold the layout to the following limits of the specification. A
figure above its limit is a miss.

========================================== ================================= ==========================
Quantity                                   Limit                             Check
========================================== ================================= ==========================
Setup and hold, both modes, slow and fast  no negative slack                 flat timing
``core_clk`` insertion, every core sink    3.0 ns                            clock trees
``core_clk`` skew, every core sink         0.6 ns                            clock trees
``rclk0`` to ``rclk3`` insertion           2.7 ns                            clock trees
``rclk0`` to ``rclk3`` skew, each clock    0.5 ns                            clock trees
Gray bus delay, every bit                  6.0 ns                            Gray buses
Gray bus skew, every bus                   1.0 ns                            Gray buses
Release latency, latest lane               24 core cycles                    release latency
Release latency spread over 20 resets      one core cycle                    release latency
NCO to ``ta_*`` pins                       3 register stages on every        NCO to pin
                                           channel, at most 5
Utilization, channel                       at most 70% of its core           utilization
Utilization, whole block                   at least 61.53% (62% less the     utilization
                                           outline's rounding), each
                                           channel by its contents
Utilization, top less the channels         at most 48%                       utilization
Channel view against its layout            no more optimistic in either      channel views
                                           mode, within 20 ps of the
                                           binding one
========================================== ================================= ==========================

Scan shift simulation
---------------------

The script writes the netlist of the routed top and simulates it with the
channel's routed netlist in place of every copy, with the kit's cell and SRAM
models and without cell delays. It reads both levels' chain reports. Each of
the 21 top chains is followed backwards from its ``scan_out`` through every
flip-flop's scan input, through the channel copy that it passes, to its
``scan_in``, and its length must equal the top's report with the channel
chain's length from the channel's report.

The testbench holds ``test_mode`` and ``scan_en`` at 1, the resets inactive
and every other input at 0, and drives all six clock ports from one 40 ns
clock. Each ``scan_in[k]`` receives its own 15-bit pseudo-random sequence,
seeded by the chain number, and the run lasts 2 *L*\ :sub:`max` + 64 cycles.
From cycle *L*\ :sub:`k` on, ``scan_out[k]`` must equal the bit driven into
``scan_in[k]`` exactly *L*\ :sub:`k` cycles earlier, and an unknown value
counts as wrong. When a chain fails, the testbench reports the delay at which
its output does match.

Four-state reset check
----------------------

The block is simulated in four states, from the RTL or from the routed top
netlist with the channel's netlist in place. Every register and every SRAM
word starts unknown. The clocks run at their functional periods from time 0,
``test_mode`` and ``scan_en`` are held at 0, and every reset is asserted at
time 0 and released after its minimum length: ``lrst0_n`` to 3 at 40 ns,
``core_rst_n`` at 80 ns and ``hresetn`` 2 ns after the first ``hclk`` edge
after 160 ns. After the release the testbench reads ``ID``, writes and reads
``SCRATCH``, enables every interrupt and starts channel 0 on lane 0, and the
block then runs for 20 µs. The watched outputs are ``ahb_hreadyout``,
``ahb_hresp``, ``irq``, all eight bits of ``ta_lock`` and ``ta_chip``, and
every ``scan_out``. Each bit that is unknown at any sample after the last
release fails the check, and so does a host transfer that gets no response
within 200 ``hclk`` cycles.

Planted faults
--------------

Each check is seen to fail on a bad input. ``make measure-faults`` and
``make measure-views-faults`` run every check on the layout as built and then
on copies with the faults of its case file, and fail unless each fault is
caught by the item that it names. ``make equiv-faults`` does the same for the
equivalence of each level.

=================== ================================================== ==============================================
Check               Fault                                              Caught by
=================== ================================================== ==============================================
Flat timing         3 pF on an output register of channel 0's NCO      setup in mode ``func`` at the slow corner
Clock trees         a clock pin unhooked at the top and in a channel   unclocked sinks of that level
Clock trees         extra load on lane clock and channel clock pins    ``rclk1`` skew, ``rclk2`` and ``core_clk``
                                                                       insertion
Gray buses          a synchronizer stage renamed, loads on pointer     missing bus, ``wr2`` delay, ``rd3`` skew
                    bits
Release latency     release strobe of lane 0 or lane 3 held a cycle    a marker released apart from its group
NCO to pin          a stage added at a pin register or taken out of    unequal count, count above the limit
                    channel 2
Utilization         an outline one channel pitch wider, a channel      flat, channel and top utilization
                    filled to 72%, the top's contents filled to 64%
Scan shift          a flop dropped from chain 5, from chain 20, and    the chain's length, and top chain 3 through
                    from chain 1 of a channel                          that channel chain
Four-state          ``core_rst_n`` or ``hresetn`` never asserted       unknown outputs, lost transfers
Channel views       a TopMetal1 shape, a moved pin, changed, missing   abstract layers and pins, each corner's model
                    and swapped Liberty views
Equivalence         a gate swapped in each level's netlist             not equivalent
=================== ================================================== ==============================================

Results
-------

The following table gives the result of each check on the assembled layout
of run 19, the top and channel that ``make signoff`` built from a clean
checkout, measured by ``make measure`` and ``make measure-channel`` with
sign-off's own extraction of both levels. The figures of earlier releases are
compared in Layout measurements, section 13.9.

================== ============ ==================================================
Check              Result       Figures
================== ============ ==================================================
Flat timing        pass         setup +0.428 ns and hold +0.183 ns in ``func`` at
                                the slow corner, +3.062 ns and +0.080 ns at the
                                fast corner, and in ``shift`` +3.799 ns and
                                +0.183 ns slow, +5.161 ns and +0.080 ns fast
Clock trees        pass         ``core_clk`` 2.775 ns of insertion and 0.418 ns
                                of skew over 32,696 sinks at slow, 1.260 ns and
                                0.240 ns at fast, lane clocks 1.407 to 1.571 ns
                                and 0.346 to 0.391 ns, ``hclk`` 0.713 ns and
                                0.019 ns at slow
Gray buses         pass         at most 0.425 ns of delay and 0.080 ns of skew at
                                slow, 0.167 ns and 0.019 ns at fast
Release latency    pass         9.425 to 10.363 core cycles over 20 resets,
                                spread 0.938 cycle
NCO to pin         pass         3 stages on every bit of every channel
Utilization        pass         channel 69.80%, top 47.18%, whole block 63.08%
Scan shift         pass         21 of 21 chains, the longest 2,043 flip-flops,
                                28,152 of the 34,499 flip-flops inside channels
Four-state         pass         40 watched outputs known
Channel views      pass         every corner and mode against the channel
                                flow's own extraction of that corner
Equivalence        pass         channel and top, by sign-off's equivalence check
                                of each level (6 of 6 items each), ``make equiv``
                                not run
Planted faults     pass         ``make measure-faults`` on this layout, 40 of 40
                                faults caught by the item that each names
================== ============ ==================================================

The scan shift check first failed at chain 2, because the script stopped
following the buffer path from ``scan_en`` to a channel pin after 24 cells
where repair had left 31. It passed once the limit was raised to 256 cells.

The simulations run without cell delays, so shift timing and hold in shift
are left to timing sign-off, and the scan shift run exercises no capture
cycle. The four-state check runs one seed and one order of reset releases,
and RTL simulation resolves an unknown condition to one branch, so the
netlist run is the stronger check.
