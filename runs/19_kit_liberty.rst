.. ============================================================================
.. 19_kit_liberty.rst  Release 2.1 closed on the kit's Liberty
.. ============================================================================

Run 19: release 2.1 on the kit's Liberty
========================================

Run 18 left release 2.1 with one miss, the project's flat timing of the
assembled layout (setup -0.112 ns, hold -0.018 ns), while sign-off passed both
levels. This run found the cause in the standard-cell Liberty, made every
step read the kit's own, and laid both levels out again from the same RTL
(freeze at ``36cb456``).

Cause
-----

The flows and sign-off read the cell Liberty that ships with the flow's
platform, and the project's flat timing read the one in the kit
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``). The two are revisions
0.1.3 and 0.1.4 of the same library. The later one gives pin capacitances as
ranges and has new delay and constraint tables (1,820 table rows differ in
the slow file). The following table times run 18's layout both ways, with
sign-off's extraction and each level's own constraints.

=========================================== ============== ==============
Timing of run 18's layout                   Platform copy  Kit (0.1.4)
                                            (0.1.3)
=========================================== ============== ==============
Channel alone, setup (func, slow)           +0.276 ns      -0.112 ns
Flat, setup (func, slow)                    +0.276 ns      -0.112 ns
Flat, hold (shift, fast)                    +0.024 ns      -0.018 ns
Channel alone, hold endpoints under 0.15    100            846
ns (fast, ``scan_en`` free)
=========================================== ============== ==============

So the flat figure does not cost the channel's worst path anything. The
0.389 ns that run 18 put down to the top's clock tree and derate is the
difference between the two libraries on the path from ``u_corr.corr[55]`` to
``u_loop.mag_early_q[27]``, and the hold miss at ``scan_out[10]`` is the fast
library's 42 ps. The layout met timing only on the older characterization.

Every step now reads the kit's Liberty: both flows (``SLOW_LIB_FILES``,
``FAST_LIB_FILES`` and ``TYP_LIB_FILES``), the channel's views, the view check
and sign-off, whose configurations name the kit's file for each corner.
Synthesis and the project's measurements read it already. The flows keep the
platform's LEF files, which differ from the kit's and which the DEFs and the
technology settings name. That difference was not traced. The GDS files of
the cells are the same.

Closing on the kit's Liberty
----------------------------

On the kit's Liberty the release 2.1 channel filled its core to 71.9%, over
its 70% ceiling. Hold repair to 0.15 ns at the fast corner took 1,133 delay
cells at the tree and 194 after global routing (599 and 139 in run 18), and
setup repair sized 2,989 cells up and down for +1.3% of area. The following
table gives the trials on the channel, each with both levels rebuilt from
scratch at the fixed thread counts, and the channel's own sign-off slack
(``signoff run ... --only slack``).

===== ================================== ========== =============== ==========
Trial Change                             Channel    Channel setup,  Top
                                         contents   hold
===== ================================== ========== =============== ==========
A     kit's Liberty                      71.9%      not timed       --
                                         (flow)
B     A, hold repair to 0.1 ns           70.8%      not timed       --
                                         (flow)
C     B, setup repair at the tree on     69.97%     +0.077, +0.088  47.71%
      failing paths only
D     C, the top's wire estimates in     70.97%     +0.166, +0.080  --
      the channel's repair
E     C, those estimates at the tree     70.02%     +0.064, +0.089  --
      only
F     C, setup margin 0.15 ns at the     70.02%     +0.047, +0.084  --
      tree
G     B, synthesis at high effort        70.40%     +0.560, +0.085  --
H     G, growth 12%                      69.90%     +0.503, +0.090  48.46%
I     H, core at 1.20:1                  69.80%     +0.743, +0.094  47.18%
===== ================================== ========== =============== ==========

Trials C to F kept the default synthesis and moved the worst path by tens of
picoseconds either way, with the contents at or over the ceiling. In trial
C the channel's Liberty view gave a minimum period of 8.006 ns at
``core_clk``, which failed the top's ``slack`` check, since the view's
extraction reads the channel's worst path a little slower than sign-off's.
The global-route estimates with the technology's via resistance (trial D)
read the channel 0.95 ns short before repair, against +0.19 ns after
extraction, and the repair spent 1.2% of area on it. None of C to F was kept.
On trial C's channel the top filled 48.79% of its own core with hold repair
to 0.15 ns and 47.71% with 0.1 ns.

Synthesis at high effort (trial G) took the channel from 23,784 cells and
519,588 µm² with its SRAM to 21,757 cells and 497,860 µm², and its estimate
from 0.55 ns short of 8 ns to met. The outline follows the synthesized area,
so the channel's core shrank with it, and the growth measured on the kit's
Liberty, 11.9% from the scan netlist (393,408 µm²) to routing (440,232 µm²),
was over the 10.8% of run 14. With 12% (trial H) the channel's contents fit
its ceiling, but the smaller channels left the top's own cells at 48.46% of
their core. A wider channel widens the band that holds them, and at 1.20:1
(trial I) they read 47.18% with a die of 9.12 mm² (1.98:1). Trial I is the
committed layout. The hold repair of both levels aims at 0.1 ns, which the
history SRAM's data pins need at the fast corner.

The floorplan check read chain 19 of the new top as broken, because the
chain's last flop feeds two repair buffers and the check followed only the
first. It now follows every buffer, and still catches its 12 planted faults.
The scan shift simulation passed all 21 chains on the same layout.

Latencies
---------

Both latencies were measured again on the new layout. The following table
sets them beside release 2.0's and run 18's.

=========================================== ================= ================= =================
Figure                                      Release 2.0       Run 18            Run 19
                                            (run 16)
=========================================== ================= ================= =================
Release latency over 20 resets, routed      9.425 to 10.244   9.425 to 10.363   9.425 to 10.363
netlists (``make measure-latency``)         cycles            cycles            cycles
Carrier NCO to ``ta_*`` pin                 3 stages          3 stages          3 stages
(``make measure-ta-latency``)
=========================================== ================= ================= =================

Neither moved from run 18. The release latency follows the RTL and the
bench's lane phases, which this run did not change.

Sign-off
--------

Both levels passed a whole sign-off with ``--record`` on the committed
layout, which wrote the figures of ``runs/signoff.csv`` (commit ``666f257``),
and ``make measure-faults`` caught every planted fault of the measurements on
the same layout. ``make signoff`` then ran in a fresh clone of commit
``666f257`` with an empty ``build/`` and an empty ``HOME``, in 5,968 s (99
minutes). It rebuilt both routed DEFs byte for byte, and its measurements
gave the same figures as those of the committed layout.

.. code-block:: text

   SIGNOFF PASS puku_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS puku_rng: 31 passed; not applicable: frozen, rebuilt, faults
   MEASURE CHANNEL PASS
   func   slow       0.428      0.000        0      0.183     0.000        0  pass
   shift  fast       5.161      0.000        0      0.080     0.000        0  pass
   FLAT TIMING PASS
   MEASURE PASS 9 checks
   VIEWS PASS
   SRAM PINS PASS
   make signoff exit 0 after 5968 s

The following table gives the main figures of each level from its sign-off
report and the project's measurements, beside those of run 18.

=================================== ======================== ========================
Figure                              Run 18                   Run 19
=================================== ======================== ========================
Channel die                         1,002.24 x 895.86 µm     1,017.12 x 854.28 µm
Top die                             4,189.92 x 2,230.20 µm   4,249.44 x 2,147.04 µm
                                    (9,344,360 µm²)          (9,123,718 µm²)
Utilization, channel, top, flat     69.83%, 47.81%, 63.42%   69.80%, 47.18%, 63.08%
Setup, channel and top alone        +0.277 ns, +0.386 ns     +0.743 ns, +0.466 ns
Hold, channel and top alone         +0.128 ns, +0.111 ns     +0.094 ns, +0.080 ns
Flat setup (func, slow)             -0.112 ns (56 endpoints) +0.428 ns
Flat hold (worst of both modes)     -0.018 ns (1 endpoint)   +0.080 ns
Core clock, flat, slow              2.905 ns, skew 0.466 ns  2.775 ns, skew 0.418 ns
Gray buses, slow                    0.425 ns, skew 0.078 ns  0.425 ns, skew 0.080 ns
Static drop, top VDD and VSS        0.071%, 0.076%           0.071%, 0.091%
Power on the workload (typical)     68.86 mW, 6.12 mW a      71.61 mW, 6.49 mW a
                                    channel                  channel
Mutants, top and channel            96.7%/75%, 90%/90%       96.7%/75%, 90%/90%
Coverage, top lines and branches    98.59%, 96.77%           98.59%, 96.77%
DRC, LVS, router, antennas          clean                    clean
=================================== ======================== ========================

Run 18's timing figures were read on the platform's Liberty and run 19's on
the kit's, so the two columns of slack are not on the same library. The power
rises by 6%, which is the kit's power tables as much as the layout. The top's
global routing ends with 10,489 tracks over the adjusted capacity on 5,741
gcell edges (4,578 on 2,941 in run 18), all with free tracks, and detailed
routing ends with no violation.

Not run or not checked
----------------------

In the same checkout, ``signoff run signoff/puku_channel.toml --release`` and
``signoff run signoff/puku_rng.toml --release``, each with its own ``--out``
and side by side, gave SIGNOFF PASS (30 and 31 passed, the record compared)
in 3,775 s and 4,125 s. CI passed 17 of 17 steps in 1,657 s on a clean clone
of ``6cbc82e`` with an empty ``HOME``, and later commits change only documents
and the record. The platform's LEF files, which the
flows and sign-off still read, differ from the kit's, and the difference was
not traced. The channel's repair still estimates wires with the platform's
via resistance. The channel's contents fill 69.80% of its core and the top's
47.18% of theirs, so neither level has room for a larger repair within its
ceiling. The text of CCSDS 414.1-B could not be read here (run 18).
