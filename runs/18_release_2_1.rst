.. ============================================================================
.. 18_release_2_1.rst  Release 2.1, the functional faults of release 2.0
.. ============================================================================

Run 18: release 2.1
===================

Release 2.1 mends seven functional faults that testing release 2.0 at its
ports found: the range code's component C3, samples lost through a lane
stop, a span change while coasting, a restart during a predicted update,
DRIFT at a change of reference, the engines' ``DWELL_INDEX`` after a search,
and the history SRAM's address and data registers at a core reset. Each
mend has a test in the project's testbench that fails on the release 2.0
RTL and passes on release 2.1, except the last, which a structural check
covers.

New layout, not an ECO
----------------------

The mends change five modules on both levels. In the channel they change
the code generator's constants, the coast predictor (66 new flip-flops,
wider strobe arithmetic) and the loop's update, and in the top the deskew
lane and the acquisition engine. The channel's synthesized area grew from
354,277 to 362,874 µm² (2.4%) and its flip-flops from 3,451 to 3,519. The
channel's core is derived at 70% and holds no such room, so a functional
ECO would have had to grow the hardened channel anyway, and the same cells
would have to be copied into eight placed copies. Both levels are laid out
again from the changed RTL instead, with the scripts of release 2.0. The
flows take about 1 minute (channel) and 2 minutes (top).

The outline is derived by the scripts of release 2.0, which follow the
cell area. At the channel's aspect of 1.23:1 the larger channel (1,045.44 x
858.06 µm) gave a die of 9,399,917 µm², over the goal of 9,360,000. The top's
width is four channels, the window and the gaps, and its height two channels
and the 423.36 µm band, so a taller channel costs the top less area but
leaves the top's own cells less room in the band. The following table gives
the channel's floorplan script at each aspect on the release 2.1 netlist,
with the top's contents of the routed layout at 1.10:1 (994,712 µm²).

====== ====================== ============== ======= ====================
Aspect Channel die (µm)       Top die (µm²)  Top     Top contents over
                                             aspect  its own core
====== ====================== ============== ======= ====================
1.10   989.28 x 907.20        9,322,598      1.84    48.37% (routed)
1.12   997.92 x 899.64        9,337,367      1.87    48.08%
1.14   1,007.04 x 892.08      9,355,358      1.89    47.79%
1.13   1,002.24 x 895.86      9,344,360      1.88    47.81% (routed)
1.15   1,011.36 x 888.30      9,361,814      1.91    47.65%
1.23   1,045.44 x 858.06      9,399,917      2.03    46.59%
====== ====================== ============== ======= ====================

The rows without a routed layout use the contents of the routed top at
1.10:1 and are estimates. Only 1.13 and 1.14 meet both the goal and the
top's ceiling of 48%. The channel is laid out at 1.13:1, where the routed top
reads 47.81% with contents of 991,869 µm².

Faults, causes and tests
------------------------

The following list gives each fault, its cause and mend, and the test that
fails on the release 2.0 RTL and passes on release 2.1. The failing lines are
from the simulator's runs of the bench on the release 2.0 RTL with the
release 2.1 bench.

1. Range code C3 (``puku_code_gen``). Release 2.0 drew C3 as the 11-chip
   Barker code (``+++---+--+-``) and voted +C3, as its own table gave. The
   PN ranging code has C3 = ``+++---+-++-`` and votes -C3, so ``ta_chip``
   differed from it on 5.6% of T4B chips and 22.7% of T2B chips over a
   period. The balance and C1 correlation figures of the code section are the
   same for both codes, which is why the model's self-test passed. Two
   constants change (C3's chips and its vote inversion), with the table, the
   reference model and the bench's code. A new part of the registers run
   compares ``ta_chip`` on every channel in both codes at about one chip a
   sample with random slips:

   .. code-block:: text

      CODE pass 0 channel 0 T4B: ta_chip differs on 30 of 467 samples compared
      CODE pass 0 channel 4 T2B: ta_chip differs on 93 of 468 samples compared
      RESULT 2497 checks, 121 failed

   In all, 245 of 3,737 T4B samples and 780 of 3,737 T2B samples differ on
   release 2.0, and none on release 2.1.

2. Samples lost through a lane stop (``puku_coast``). A stopped lane stays in
   the group until the deskew unit's 48-cycle liveness drop, and release 2.0
   issued substitute strobes only after that drop, with less than one cycle
   of the silent time carried, so a channel ended about 10 samples behind the
   lane for good. An outage now starts when the lane is missing or has been
   silent for more than two sample intervals and 2 cycles of release jitter,
   and a substitute is issued whenever one interval is due and the 4-cycle
   slot is free, until a real strobe takes the counter back. The coast run
   stops lane 0 for 3, 20, 200 and 320 samples and counts the channel's real
   and substitute samples through ``ta_phase``:

   .. code-block:: text

      ERROR 185397.3 ns coast: stop of 3 samples leaves the channel 3 samples short of the lane's time
      ERROR 188730.6 ns coast: stop of 20 samples leaves the channel 10 samples short of the lane's time
      ERROR 197263.9 ns coast: stop of 200 samples leaves the channel 10 samples short of the lane's time
      ERROR 210063.9 ns coast: stop of 320 samples leaves the channel 11 samples short of the lane's time

   Release 2.1 ends 1, 0, 0 and 1 samples short, with every two samples at
   least 4 cycles apart. A lane that misses a single sample gets no
   substitute and loses that sample, which the bench uses as its anchor: the
   anchor pause is now 1 sample, found as a gap of more than 6.5 cycles.

3. Span change while coasting (``puku_coast``). The new span was taken at
   every update, but the run length and slope sums started again only at the
   next confirmed update, so the slope of the old run was shifted by the new
   span. An unconfirmed update that takes a new span now sets the run length
   to 0 and returns the prediction to the last confirmed rates, which two
   32-bit registers keep. The coast run writes ``SPAN_LOG2`` = 1 while
   channel 0 coasts with S = 16:

   .. code-block:: text

      ERROR 171528.4 ns coast: update 1 after SPAN_LOG2 1 predicts 0x05716579 0x00000000 with
            RUN_LENGTH 46 and SLOPE_VALID 1, expected the last confirmed rates 0x0573a70b
            0x00000000, 0 and 0

4. Restart during a predicted update (``puku_chan_loop``). The update read
   ``pred_valid`` and the carrier prediction in its third cycle and the code
   prediction when the aiding multiplier ended, so a restart in between left
   the code rate at Ac + Id. ``pred_valid`` is now taken in the update's first
   cycle, and both predictions are parked in that cycle in two result
   registers that are free until the update computes them, one flip-flop in
   all. The track run writes ``RESTART`` 5 cycles into a predicted update with
   aiding off, so that the prediction and Ac + Id differ:

   .. code-block:: text

      ERROR 144132.0 ns restart: CODE_RATE 0x00000000 CODE_INTEG 0x00000000, prediction
            0x00007ff0 at the update start

5. DRIFT at a change of reference (``puku_deskew_lane``). The cycle of a
   reference change cleared every lane's lead flag, so a lane whose marker had
   just been released while it waited for the old reference forgot it, and
   the new reference's next marker marked it as lagging. A reference marker
   now marks a lane as lagging only when the lane's own last marker is more
   than W samples old. The lanes run resets lane 0 three times while lanes 2
   and 3 run 3.5 to 7 samples ahead at +3,000 ppm:

   .. code-block:: text

      ERROR 164858.7 ns reference reset 0: lanes 2 and 3 3.8 samples ahead, DRIFT bits 1100, expected 0000

   The lanes unit testbench's new ``reference`` run sweeps 72 reset instants
   and failed 53 of them on release 2.0 (``EVENTS = 00108001``).

6. Engine ``DWELL_INDEX`` (``puku_acq``). The dwell counter was cleared at the
   end of every component, the last one included. It now holds at the end of
   a search, and a start still clears it, so a start with no component reads
   0. The registers and acquire runs read ``STATUS`` after searches:

   .. code-block:: text

      ERROR ... search status: engine 0 STATUS 0x00020010 after a search of C2, expected C2 done at dwell 6
      ERROR ... search: engine 0 STATUS 0x003f0050, expected all six done and C6 at dwell 22

7. History SRAM pins at a core reset (``puku_coast``). The macro's
   ``A_ADDR`` and ``A_DIN`` came from registers that the channel's
   asynchronous reset cleared, each bit on its own path, so a reset inside
   the setup and hold window of a write could mix the address or data of the
   entry. Both registers now have no reset, and enable and write keep theirs,
   so a reset can at most cut the write in flight. Zero-delay simulation
   cannot show this fault. It was checked by ``make sram-pins``
   (``tests/sram_pins/run.py``), which reads the RTL with Yosys and follows
   every macro's address, data and mask pins back to their registers. On the
   release 2.0 RTL (``--commit 19f17e1``) it reports 16 findings, two for each
   history macro, and on release 2.1 none:

   .. code-block:: text

      g_channel[0].u_channel.u_coast.u_history.u_macro.A_ADDR <- ...u_coast.mem_addr_q ($aldff)
      SRAM PINS FAIL 16 asynchronously reset registers drive SRAM address or data pins

   The engines' replica and bins wrappers already kept address and data in
   registers without reset. ``make sram-pins-faults`` gives the history
   address register its reset back in a copy and sees it caught.

The bench needed two more changes for the outage rule. The slip trials wrote
into a 9-sample pause, which is now an outage whose substitute strobes take
the slip, and two writes land at least about 25 cycles apart, so a second
write now meets the first take 22 to 34 cycles after it. The trials ask for 8
such distances and compare every outcome with the model. A write that meets
the take of a pending slip, or a ``SLIP_FRAC`` write while a slip is pending,
needs a quiet gap that only a stopped channel gives, and the bench no longer
reaches these cases on a running channel. The latency run's group check now
holds each marker's own latency in its lane's window, since the words of the
measured span may miss it (0.11 cycle in round 7 after the anchor moved); a
recorded wait one cycle long still fails it in 15 of 20 rounds.

Latencies
---------

Both latencies are calibrated on the ground, so each was measured again on
the new layout. The following table sets them beside release 2.0's.

=========================================== ======================== ========================
Figure                                      Release 2.0 (run 16)     Release 2.1 (run 18)
=========================================== ======================== ========================
Release latency over 20 resets, routed      9.425 to 10.244 cycles   9.425 to 10.363 cycles
                                                                     (spread 0.938)
netlists (``make measure-latency``)         (spread 0.819)
Release latency over 20 resets, RTL bench   9.425 to 10.244 cycles   9.425 to 10.363 cycles
                                                                     (spread 0.938)
Carrier NCO to ``ta_*`` pin                 3 stages on every bit    3 stages on every bit
(``make measure-ta-latency``)
=========================================== ======================== ========================

The greatest release latency moved by 0.119 cycle in the bench. The latency
run's lane phases are random and follow from the bench's earlier steps, and
the anchor pause of 1 sample in place of 3 moved them. The same bench on the
release 2.0 RTL gives the same figures, 9.4250 to 10.3631 cycles, so the
release logic did not change, and both ranges lie within the simulated 9.4 to
10.4 cycles of the specification (Lanes, deskew and sample router, section
3.7).
The NCO-to-pin stage count did not move.

Sign-off
--------

``make signoff`` ran in a fresh clone of commit ``281c040`` with an empty
``build/`` and an empty ``HOME``, in 5,159 s (86 minutes). An earlier start at
``2993d4c`` stopped after 186 s at the check of the committed feed points,
which still followed the outline of release 2.0. Both levels passed the
whole sign-off, the view checks and the SRAM pin check passed, and the
project's flat timing of the assembled layout failed.

.. code-block:: text

   SIGNOFF PASS puku_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS puku_rng: 31 passed; not applicable: frozen, rebuilt, faults
   MEASURE CHANNEL PASS
   func   slow      -0.112     -3.302       56      0.227     0.000        0  FAIL func:slow:setup
   shift  fast       5.219      0.000        0     -0.018    -0.018        1  FAIL shift:fast:hold
   MEASURE FAIL flat-timing
   VIEWS PASS
   SRAM PINS PASS
   make signoff exit 2 after 5159 s

The following table gives the main figures of each level from its sign-off
report and the project's measurements, beside those of run 16.

=================================== ======================== ========================
Figure                              Run 16 (release 2.0)     Run 18 (release 2.1)
=================================== ======================== ========================
Channel die                         1,036.32 x 850.50 µm     1,002.24 x 895.86 µm
Top die                             4,326.24 x 2,139.48 µm   4,189.92 x 2,230.20 µm
                                    (9,255,904 µm²)          (9,344,360 µm²)
Utilization, channel, top, flat     69.65%, 46.92%, 62.91%   69.83%, 47.81%, 63.42%
Setup, channel and top alone        +0.550 ns, +0.581 ns     +0.277 ns, +0.386 ns
Hold, channel and top alone         +0.132 ns, +0.107 ns     +0.128 ns, +0.111 ns
Flat setup (func, slow)             +0.183 ns                -0.112 ns (56 endpoints)
Flat hold (shift, fast)             not failing              -0.018 ns (1 endpoint)
Core clock, flat, slow              2.690 ns, skew 0.426 ns  2.905 ns, skew 0.466 ns
Gray buses, slow                    0.422 ns, skew 0.080 ns  0.425 ns, skew 0.078 ns
Static drop, top VDD and VSS        0.070%, 0.085%           0.071%, 0.076%
Power on the workload (typical)     68.95 mW, 6.18 mW a      68.86 mW, 6.12 mW a
                                    channel                  channel
Mutants, top and channel            100%/80%, 90%/85%        96.7%/75%, 90%/90%
Coverage, top lines and branches    98.70%, 96.75%           98.59%, 96.77%
DRC, LVS, router, antennas          clean                    clean
=================================== ======================== ========================

The flat setup miss is the channel's worst path, from ``u_corr.corr[55]`` to
``u_loop.mag_early_q[27]``, in every copy. The channel alone times it at
+0.277 ns, and flat timing, with the top's clock tree and its derate, costs
it 0.389 ns, about what it cost release 2.0's channel (0.550 ns alone, +0.183
ns flat). The new channel closes with 0.27 ns less margin than release 2.0's,
so the channel's own repair must keep about 0.4 ns of setup for the flat
figure. The flat hold miss is the scan output ``scan_out[10]`` in mode
``shift`` at the fast corner, 18 ps. Neither is in ``signoff/pending``,
because the sign-off command passes both levels; the project's flat timing
check is the one that fails.

Trial after run 18
------------------

A trial on the same RTL, not committed, gave the channel flow a setup margin
of 0.45 ns in its repair (``SETUP_SLACK_MARGIN``) and rebuilt both levels.
Flat timing then passed, but the repair's cells broke both utilization
ceilings, and a channel grown to hold them would take the die past its goal.

=================================== ======================== ========================
Figure                              Run 18                   Trial, margin 0.45 ns
=================================== ======================== ========================
Channel setup alone (sign-off)      +0.277 ns                +0.588 ns
Flat setup (func, slow)             -0.112 ns                +0.236 ns
Flat hold (shift, fast; func, fast) -0.018 ns; +0.091 ns     +0.101 ns; +0.016 ns
Utilization, channel and top        69.83%, 47.81%           70.77%, 48.15%
=================================== ======================== ========================

The flat figure costs the channel's worst path about 0.39 ns against the
channel timed alone, as it cost release 2.0's (0.367 ns). Where that cost
comes from, the clock pin's slew from the top's buffer against the channel's
own port driver or the derate on the top's tree, was not found here. Run 19
found it in the standard-cell Liberty: the flows and sign-off read an older
copy than the project's flat timing, and on the same library flat and alone
agree.

Not run or not checked
----------------------

Release 2.1 is not signed off: the project's flat timing fails, and no layout
that mends it has passed a whole run. No ``--release`` run was made. CI passed
17 of 17 steps in 1,626 s on a clean clone of ``ab98db2`` with an empty
``HOME``. ``make measure-faults`` was not run on this layout, so the planted
faults of the measurements were last caught on the layout of run 16. The text
of CCSDS 414.1-B could not be read here, so the component table and vote were
checked against a public implementation of the code and the issue's statement
of the standard, not against the standard itself. The top's power row of
``runs/signoff.csv`` keeps release 2.0's whole-run figure (67.62 mW), since a
partial run counts no channel power; run 18 read 68.86 mW, 1.8% above it. The
bench's twelve runs took 48 s and 53 s inside the whole runs, against the 32 s
aim (R21).
