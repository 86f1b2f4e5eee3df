.. ============================================================================
.. 08_release.rst  Whole sign-off from a clean checkout and release 1.0
.. ============================================================================

Run 08: whole sign-off and release 1.0
======================================

Run 08 signs off the layout of run 07 whole, from clean checkouts, and makes
release 1.0. The RTL, constraints and flow are those of commit ``bbe9cc5``;
the commits after it changed the testbench, the record and the documents.

Attempt on commit a00a4f5
-------------------------

A clean clone of commit ``a00a4f5`` ran ``make signoff`` (flow from synthesis
to GDS, then ``signoff run signoff/puku_rng.toml --out build/signoff/puku_rng``).
It ended SIGNOFF FAIL on one item: ``record`` listed the two latency spread
figures that the bench prints since commit ``b1bf68f``
(``bench_latency_spread_cycles``, ``bench_latency_edge_spread_cycles``) as
missing from ``runs/signoff.csv``. Every other check passed, with the figures
below. ``signoff run --only bench --record`` then renewed the bench's
figures in the file (commit ``170593c``). Because ``make signoff`` stops at a
failed sign-off, that attempt ran neither ``make measure`` nor the views.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4438 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       20 of 21 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_latency_edge_spread_cycles, bench_latency_spread_cycles
   SIGNOFF FAIL puku_rng (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Whole sign-off on commit 368d488
--------------------------------

A clean clone of commit ``368d488``, which adds the renewed record and
documents, ran ``make signoff``. The flow rebuilt the layout to the same DEF,
byte for byte, as the clean builds of commit ``a00a4f5`` and of CI
(MD5 ``2890c158191a4025858f257a37047e68``). The whole sign-off run ended
SIGNOFF PASS after 4,714 s; DRC ended last, 3,010 s after the other checks. Its figures equal those of
the attempt on ``a00a4f5`` but for the bench's simulation time (31.4 s
against 25.4 s). The following lines are from its
summary.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 562 s
   PASS  bench        20 of 20 items passed, 638 s
   PASS  coverage     3 of 3 items passed, 758 s
   PASS  parasitics   3 of 3 items passed, 797 s
   PASS  slack        36 of 36 items passed, 800 s
   PASS  lvs          12 of 12 items passed, 1097 s
   PASS  clocks       40 of 40 items passed, 1195 s
   PASS  gatesim      24 of 24 items passed, 1288 s
   PASS  mutants      2 of 2 items passed, 1667 s
   PASS  ir           2 of 2 items passed, 1702 s
   PASS  drc          3 of 3 items passed, 4714 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS puku_rng: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff`` then stopped in ``make measure``: the self-test of
``tools/latency.py`` found that its two planted release delays were caught
by the latency run's check that each marker leaves in its group's cycle, not
by the spread that the case file named. Commit ``27824a7`` names that check
in the case file and changes nothing else that the flow or sign-off reads.
The same checkout, moved to that commit, then ran ``make -o final measure
views views-check`` (the flow's results kept, not remade) beside the
release run.

Release run
-----------

The same checkout, at commit ``27824a7``, then ran ``signoff run
signoff/puku_rng.toml --release --out build/signoff/release`` once, with the
release bars, under which an open item fails. It ended SIGNOFF PASS, and its
report is marked as a release. Its figures equal those of the whole run of
commit ``368d488`` but for the bench's simulation time (26.7 s). Release 1.0
is commit ``27824a7``. The following lines are from its summary.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  parasitics   3 of 3 items passed, 719 s
   PASS  slack        36 of 36 items passed, 720 s
   PASS  bench        20 of 20 items passed, 1113 s
   PASS  lvs          12 of 12 items passed, 1143 s
   PASS  coverage     3 of 3 items passed, 1179 s
   PASS  drc          3 of 3 items passed, 1217 s
   PASS  gatesim      24 of 24 items passed, 1236 s
   PASS  rtl          7 of 7 items passed, 1532 s
   PASS  mutants      2 of 2 items passed, 1594 s
   PASS  ir           2 of 2 items passed, 1950 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS puku_rng: 30 passed; not applicable: frozen, rebuilt, levels, faults

The four items that are not applicable have nothing to judge in this
configuration: it freezes nothing, lists no rebuilt view, holds no hardened
block, and lists no fault of its own.

Figures
-------

The following figures are sign-off's, from the report of the attempt on
commit ``a00a4f5``; the whole run of commit ``368d488`` gave the same.

=============================== ============================= ==================
Figure                          Value                         Limit
=============================== ============================= ==================
Setup slack                     +0.209 ns, ``func``, slow     0
Hold slack                      +0.042 ns, ``func``, fast     0
Setup slack, ``shift``          +3.890 ns, slow               0
Hold slack, ``shift``           +0.042 ns, fast               0
Recovery slack                  +1.521 ns, ``func``, slow     0
Die area                        5,247,571 µm²                 5,260,000 µm² (goal)
Utilization                     61.91%                        62%
Cells without buffers and ties  109,648                       330,000
Wire length                     7,167,210 µm, 1,019,798 vias  n/a
Power, bench workload, typical  38.45 mW (clock 12.75 mW)     n/a
Static drop                     0.063% VDD, 0.056% VSS        3%
Coverage                        98.69% lines, 96.84% branches 90%
Mutants, draw 1                 30 of 30, 16 of 20 control    85%, 70%
Bench                           20 of 20 items, 25.4 s        40 s
DRC                             0 violations, 862 rules       0
LVS                             0 opens, 0 shorts             0
Core clock port skew            0.065 ns, slow                0.5 ns
=============================== ============================= ==================

The project's own measurements ran on that layout (``make -o final measure``
on commit ``27824a7``), all at the slow corner in mode ``func``, and each
passed:

* the four-state check: all 32 outputs known after reset;
* scan shift through all 21 chains, the longest 1,111 flops;
* Gray buses: at most 0.398 ns of delay and 0.079 ns of skew;
* clock trees: ``core_clk`` 2.142 ns insertion and 0.451 ns skew, lane clocks
  at most 1.084 ns and 0.213 ns;
* annotation: 0 partial nets;
* release latency on the routed netlist: 9.425 to 10.340 cycles over 20
  resets, and both planted faults caught;
* NCO to ``ta_*`` pins: 3 register stages on every channel, and 3 of 3
  planted faults caught;
* utilization 61.91% (57.39% without the clock tree and repair cells).

``make views views-check`` built every view and read it back (``VIEWS
PASS``). The Liberty models at each corner agree with the layout's own port
timing within 5.0 ps (slow corner, hold of ``lane2_i[4]``); each corner's model is written in a session of its own, and the fast model's clock-to-output of ``ta_phase[0]`` (1.369 ns) matches the fast layout (1.368 ns).

CI
--

``make ci`` from a clean clone of commit ``a00a4f5`` passed its 10 steps in
29 minutes: function checks 13.1 minutes, layout checks 10.1, flow to GDS 1.1,
the rest under 2 each. From a clean clone of commit ``5ac6ab3``, after the
release, it passed its 10 steps in 35.2 minutes (function checks 15.3, layout
checks 12.4, flow to GDS 1.2).
