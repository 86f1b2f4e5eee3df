.. ============================================================================
.. 16_closure_signoff.rst  Whole sign-off of both levels from a clean checkout
.. ============================================================================

Run 16: whole sign-off of both levels from a clean checkout
===========================================================

``make signoff`` ran twice, each time in a fresh clone of the project with
an empty ``build/`` and an empty ``HOME``: both levels from synthesis to GDS
and their views at the flow's default thread counts (6 for the channel, 8 for
the top), the sign-off command whole on the channel and then on the top, the
project's measurements of the assembled layout with sign-off's extraction of
both levels, and the hand-off views with their check. The layouts are those
of runs 14 and 15.

First pass, commit ``d82a00d``
-------------------------------

The first pass took 87 minutes. The channel passed and the top failed one
check.

.. code-block:: text

   SIGNOFF PASS puku_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  crossings    10 of 11 items passed, 118 s
           fail synchroniser/u_ahb.u_bridge.req_toggle_q: u_ahb.u_bridge.req_toggle_q to
           u_ahb.u_bridge.u_req_sync.stage1: stage 1 of 2 (u_ahb.u_bridge.u_req_sync.stage1)
           must feed one flip-flop of its own clock and nothing else, and feeds g_channel[5]. ...
   SIGNOFF FAIL puku_rng (not signed off): 30 passed; failed: crossings; not applicable: frozen, rebuilt, faults
   MEASURE CHANNEL FAIL views
   MEASURE PASS 9 checks
   VIEWS PASS

The top's stitch splits the core flip-flops of each chain in two halves, one
before the channel's chain and one after it. The split kept a synchronizer's
two stages together everywhere but at that cut, where the first half of the
chain through channel 5 ended on the first stage of the AHB bridge's request
synchronizer, whose output then also drove the channel's ``scan_in[1]``
through two buffers. The split now moves past the second stage whenever the
first half would end on a first stage (commit ``6d8c9ab``), and on the
rebuilt layout ``crossings`` passes 11 of 11. The top's figures moved by up to
2.8% (cell area), so its sign-off record was written again (``19f17e1``).

The channel's view check of ``make measure-channel`` read the channel flow's
final SPEF at every corner. That file keeps the platform's via resistance of
2 ohm a cut, a tenth of the technology's, and the views, which come from an
extraction of the routed DEF, read up to 199 ps pessimistic against it. The
check now reads the flow's own extraction of each corner where the flow
writes one (``31afb49``), and passes 148 items.

Second pass, commit ``19f17e1``
-------------------------------

The second pass took 4,774 s (80 minutes) and passed every step. Its clone
and build folder were new, so every stage of both levels ran from the
committed files.

.. code-block:: text

   SIGNOFF PASS puku_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  crossings    11 of 11 items passed, 82 s
   PASS  drc          3 of 3 items passed, 2476 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS puku_rng: 31 passed; not applicable: frozen, rebuilt, faults
   MEASURE CHANNEL PASS
   MEASURE PASS 9 checks
   VIEWS PASS
   make signoff exit 0 after 4774 s

The following table gives the main figures of each level from its sign-off
report, and the project's measurements of the assembled layout with
sign-off's extraction of both levels.

=================================== ======================== ========================
Figure                              Channel                  Top
=================================== ======================== ========================
Die                                 1,036.32 x 850.50 µm     4,326.24 x 2,139.48 µm
                                    (881,390 µm²)            (9,255,904 µm²)
Setup, hold (worst of both modes)   +0.550 ns, +0.132 ns     +0.581 ns, +0.107 ns
Static drop, VDD and VSS            0.064%, 0.049% (1.0%)    0.070%, 0.085% (2.0%)
Power on the workload (typical)     6.18 mW                  68.95 mW
Mutants, all and control            90% and 85%              100% and 80%
Coverage, lines and branches        98.78%, 96.60%           98.70%, 96.75%
DRC, LVS, router, antennas          clean                    clean
=================================== ======================== ========================

================================================ ======================================
Project check                                    Result
================================================ ======================================
Flat timing                                      setup +0.183 ns (slow, ``func``), hold
                                                 +0.087 ns (fast)
Core clock, flat over 32,152 sinks               2.690 ns and 0.426 ns at slow, 1.229
                                                 and 0.211 ns at fast (limits 3.0, 0.6)
Lane clocks                                      1.467 to 1.629 ns and 0.324 to 0.404 ns
                                                 at slow (limits 2.7, 0.5)
Gray buses                                       0.422 ns and 0.080 ns at slow, 0.168 and
                                                 0.032 ns at fast (limits 6.0, 1.0)
Release latency, 20 resets                       9.425 to 10.244 cycles, spread 0.819
NCO to pin                                       3 stages on every bit
Utilization                                      channel 69.65%, top 46.92%, flat 62.91%
Scan shift, four-state                           21 chains, 40 outputs known
Channel views, hand-off views                    pass at both levels
================================================ ======================================

Before and after
----------------

The following table compares the first whole sign-off of release 2.0 with
this run.

=================================== ======================== ========================
Figure                              Run 13                   Run 16
=================================== ======================== ========================
Verdicts                            FAIL at both levels      PASS at both levels
Die                                 10,563,669 µm²           9,255,904 µm² (goal at
                                                             most 9,360,000)
Utilization, flat                   54.90%                   62.91% (floor 61.53%)
Flat core clock skew, slow          0.611 ns                 0.426 ns
Slew pins over 0.75 ns              14                       0
DRC markers                         1,248 (NW.b)             0
Channel gate simulation             0 of 24                  24 of 24
=================================== ======================== ========================

Not run or not checked
----------------------

The bench's own runs took 59 s in the channel's run and 44 s in the top's,
beside the run's other checks, against 37.6 s alone and the 32 s aim of the
design review (R21). The channel level's seven surviving mutants still have
no test or written reason (Verification, section 10.12). Gray buses were not
measured in mode ``shift``, and the release latency simulation has no cell
or wire delays. DRC was run without the density rules, as in every run. The
release runs (``--release``) follow in the release record.
