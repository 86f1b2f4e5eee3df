.. ============================================================================
.. 17_release_2_0.rst  Release runs of release 2.0
.. ============================================================================

Run 17: release 2.0
===================

Release 2.0 is made from commit ``19f17e1``, the commit of run 16, in the
same clean clone after its ``make signoff``. The RTL is that of the freeze
(``96bd110``), and the commits after ``19f17e1`` change only the documents,
the records and the project's checks. Each level then ran the sign-off
command with ``--release``, which holds the release bars and allows nothing
open, each with its own output folder:

.. code-block:: text

   signoff run signoff/puku_channel.toml --release --out build/signoff/release_puku_channel
   signoff run signoff/puku_rng.toml --release --out build/signoff/release_puku_rng

Verdicts
--------

Both levels passed with the release bars. The channel's run took 1,765 s
and the top's 1,998 s, one after the other.

.. code-block:: text

   signoff 1.6d: puku_channel (block, ihp-sg13g2)
   PASS  drc          3 of 3 items passed, 1087 s
   PASS  mutants      2 of 2 items passed, 1567 s
   PASS  gatesim      24 of 24 items passed, 1652 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS puku_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff 1.6d: puku_rng (block, ihp-sg13g2)
   PASS  drc          3 of 3 items passed, 985 s
   PASS  mutants      2 of 2 items passed, 1995 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS puku_rng: 31 passed; not applicable: frozen, rebuilt, faults

The following table gives both verdicts with the figures of run 16, which
the release runs' ``record`` checks found within 2% of ``runs/signoff.csv``.

=============== ============================ ==================================
Level           Release verdict              Figures (run 16)
=============== ============================ ==================================
``puku_channel`` SIGNOFF PASS, 30 passed       die 881,390 µm², setup +0.550 ns,
                                             hold +0.132 ns, 6.18 mW
``puku_rng``     SIGNOFF PASS, 31 passed       die 9,255,904 µm², setup +0.581 ns,
                                             hold +0.107 ns, 68.95 mW
=============== ============================ ==================================

Release 2.0 is signed off at commit ``19f17e1``. The project's own checks
and the hand-off views passed in the same clone's ``make signoff`` (run 16).
No item is open in ``signoff/pending``. Releases 1.0 (``27824a7``) and 1.1
(``642c7f0``) stay buildable from their commits.

What the release leaves open is listed in the README: the channel level's
seven surviving mutants without test or written reason, the bench's time
inside the whole runs against the 32 s aim, the unchecked CCSDS code tables,
and the channel flow's repair estimates on the platform's via resistance.
