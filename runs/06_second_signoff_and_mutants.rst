.. ============================================================================
.. 06_second_signoff_and_mutants.rst  Second whole sign-off and the mutant score
.. ============================================================================

Run 06: second whole sign-off and the mutant score
==================================================

The layout of run 05 was signed off whole a second time, from a checkout of
commit ``b740d69``, which answers two misses of run 05 (``ahb_htrans[0]``
listed as an unread input, ``hresetn`` declared asynchronous) and writes the
record. The layout itself is unchanged: a clean checkout rebuilt it to the
same DEF byte for byte in CI. The run took 87 minutes at ``-j 10``, most of it
in DRC. The following lines are from its summary.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   OPEN  parasitics   0 of 3 items passed   (tool item in signoff/pending)
   OPEN  mutants      0 of 2 items passed   (bench of b740d69)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN puku_rng (not signed off): 27 passed; open: mutants, parasitics

Mutants
-------

The first draw's survivors were answered by two new bench runs. The model run
drives four channels, each on its own lane, through pull-in and lock, lock
loss and regain, code slips while running and while stopping, aiding ratio
writes to running channels, code jumps into every component and a coast
through a lane outage, and compares the ``ta_*`` pins and the channel
registers with the reference model. The registers run reads every register at
its own address, routes every unit's interrupt to ``irq``, checks the ports
after each reset, and resets the core while every lane clock is stopped. The
sign-off command's ``design``, ``bench``, ``coverage`` and ``mutants`` checks
on the bench of commit ``b96cb46``, run by CI from a clean clone of commit
``1d6361c``, gave the following. A run on the working tree a little before
that commit caught 28 of 30.

=========================== ============== =============== ==========
Figure                      First draw     Bench b96cb46   Bar
=========================== ============== =============== ==========
Mutants caught, all         13 of 30       29 of 30        85%
Mutants caught, control     11 of 20       16 of 20        70%
Bench runs                  9              11              at most 12
Simulation time             17.5 s         21.1 s          40 s
=========================== ============== =============== ==========

Five mutants still survive. One changes a bit of the code generator's
constant residue sum in component 5, and one the aiding unit's ratio load. Two
hold the deskew pacing register or drop its ``SHADOW`` state from the release
pop, which differs only for two arrivals three core cycles apart, and lane
clocks within 300 ppm never give that. One inverts the replica SRAM's
data-input clock gate, which changes the data register only while the macro is
idle or reading. The run before the commit also left a lane's core-reset
synchronizer stage without a reset, which the committed registers run
catches. No test was weakened and no
RTL changed.
