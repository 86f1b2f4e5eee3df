.. ============================================================================
.. 13_first_signoff_both_levels.rst  Whole sign-off of both levels
.. ============================================================================

Run 13: first whole sign-off of both levels
===========================================

The sign-off command ran whole at each level, one level at a time, each from
a checkout of its commit with the layout of runs 11 and 12 copied beside it.
The channel ran at commit ``1e8b43d`` on the layout of run 11, with ``-j 4``,
in 89 minutes. The top ran at commit ``96bd110`` on the final layout of run
12, with ``-j 6`` and ``--record``, in 61 minutes. The project's own
checks then ran on the assembled layout of ``96bd110`` with sign-off's
per-corner parasitics of both levels.

Verdicts
--------

The following table gives both verdicts. Neither level is signed off.

=============== =============================== ===========================================
Level           Verdict                         Failed
=============== =============================== ===========================================
``puku_channel`` SIGNOFF FAIL, 27 passed          gatesim, record (no figures recorded yet)
``puku_rng``     SIGNOFF FAIL, 25 passed          equiv, rtl, drc, electrical, levels
=============== =============================== ===========================================

The following lines are from the top's summary.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 121 s
           fail slew/func/slow_1p08V_125C: 14 pins over; worst rebuffer21468/A 0.8283 ns (at most 0.75)
   PASS  slack        42 of 42 items passed, 122 s
   FAIL  equiv        5 of 6 items passed, 368 s
           fail macros: 16 of 2048 macro inputs differ from the synthesised netlist:
           g_channel[7].u_channel/scan_in[0], g_channel[7].u_channel/scan_in[1] ...
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 4 items passed, 3376 s
           fail rule/NW.b: 1248 of '5.1.NW.b : Min. NWell space or notch (same net)'
   FAIL  levels       0 of 1 items passed, 0 s
           fail puku_channel: build/signoff/puku_channel/report.json says FAIL, but changed
           since: rtl/puku_reset_branch.sv

The top's setup slack is +0.520 ns and hold +0.124 ns, power 67.8 mW on the
workload at the typical corner (each channel counted at 6.014 mW from its own
run), static drop 0.057% on ``VDD`` and 0.070% on ``VSS`` against 2.0%, the
channel's 0.051% and 0.047% against 1.0%. Mutants caught 29 of 30 over all
modules and 15 of 20 in control logic, and coverage reached 98.70% of lines
and 96.75% of branches. The twelve bench runs pass, and so does the gate
simulation of the top's netlists from every start.

Causes and what followed
------------------------

* ``equiv`` and ``rtl`` at the top compared the channels' scan inputs, which
  the RTL ties low and the stitch joins to the top's chains. The
  configuration now holds them low with ``scan_en`` (commit ``ebf7bf3``), and
  ``equiv`` then passed 6 of 6 on the same layout. ``rtl`` was not run again.
* ``drc`` found 1,248 NWell notches of 0.48 µm between the antenna diodes in
  front of the channels' input pins, which stand two sites apart on a pin
  pitch of 2.4 µm, and a diode's NWell reaches past its outline. Gaps under
  three sites now get fill cells, whose NWell joins the diodes (commit
  ``f5a3578``). On that layout the kit's wells deck, which holds the rule,
  found no marker. A ``--only drc`` run there was stopped after it, because
  without the channel's report beside it the check looked inside the channels
  and their kit SRAMs, so its other decks could not be compared with this
  run. The whole DRC check remains to be run on that layout.
* ``electrical`` found 14 pins over the top's own 0.75 ns slew limit, which
  the flow reads below it with its own estimates. They stay open.
* ``levels`` needs the channel's run to pass. The channel's ``gatesim`` runs
  the top around the channel as RTL, and from random starts (seeds 1 and 3)
  the turnaround pins stay set at the first fall of ``core_rst_n``. Commit
  ``96bd110`` ANDs each reset branch's source into its output, and a
  ``--only gatesim`` run on it failed the same way, while the top's own gate
  simulation of its netlists passes from the same starts. The cause is not
  found.
* The channel's figures were recorded afterwards by a run of ``placement,
  routing, slack, power, size, bench`` with ``--record`` on the same layout.

Own checks on the assembled layout
----------------------------------

The following table gives the project's checks of ``tests/measure.mk`` on the
layout of ``96bd110``.

===================== ======== ===================================================
Check                 Result   Figures
===================== ======== ===================================================
Flat timing           pass     setup +0.140 ns (``func``, slow), hold +0.101 ns
                               (fast), both modes
Clock trees           FAIL     ``core_clk`` insertion 2.828 ns (3.0), skew 0.611 ns
                               (0.6) over 32,152 sinks; lane clocks 1.442 to
                               1.707 ns and 0.282 to 0.422 ns
Gray buses            pass     at most 0.388 ns and 0.040 ns of skew
Release latency       pass     9.425 to 10.244 cycles over 20 resets on the routed
                               netlists
NCO to pin            pass     3 stages on every channel
Utilization           pass     channel 61.23%, top 39.82%, flat 54.90%
Scan shift            pass     21 chains, longest 2,009 (after the trace limit of
                               ``ac6a23d``; the first run stopped at chain 2)
Four-state            pass     40 outputs known after reset
Channel views         pass     84 of 84 items, within 6.5 ps of the layout
===================== ======== ===================================================

The clock skew misses by 11 ps. The channel's own flops span 0.46 ns, which
leaves the top 0.14 ns, and the channels nearest the west end read about
0.2 ns later than the others. A tighter tree inside the channel is the next
step. The hand-off views of release 2.0 were not written, and the project's
planted faults were not run again on this layout.
