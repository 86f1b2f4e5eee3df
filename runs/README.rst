.. ============================================================================
.. README.rst  Table of runs
.. ============================================================================

Runs
====

Each run of the flow that decided something is recorded beside this table.
The following table lists them with the stage that they reached. Timing is
the worst setup slack of ``core_clk`` at the slow corner with ideal clocks,
unless the record says otherwise. From run 05 on it is sign-off's slack on the
routed layout, with hold at the fast corner.

Runs 01 to 10 are releases 1.0 and 1.1, one flat level of four channels.
Their RTL freeze was declared at commit ``b96cb46``. Run 05 gave the areas at
that freeze: 2,351,279 µm2 of standard cells, 841,086 µm2 of SRAMs, and at 62%
an outline of 3,229 x 1,627 µm, which run 07 reached (3,228.5 x 1,625.4 µm).

Runs 11 to 13 are release 2.0, eight channels on a hardened channel level.
Each row of release 2.0 gives the top's figures, except run 11, which is the
channel's. The RTL freeze of release 2.0 is declared at commit ``96bd110``,
after the RTL changes that the first full pass called for (the reset tree and
the registered column decode of ``448e800``, and the reset branch of
``96bd110``). The areas at the freeze follow.

============ ================================ ============== ================================
Level        Cells (no buffers) and area       SRAMs          Outline
============ ================================ ============== ================================
Channel      22,512 cells, 354,277 µm2         150,102 µm2    core 1,101.60 x 880.74 µm at
             synthesized, 451,349 µm2 with                    62%, die 1,112.16 x 895.86 µm
             scan flops and 11.5% growth
Top          21,576 cells, 0.557 mm2 with      240,677 µm2    die 4,673.28 x 2,260.44 µm
             scan flops, 0.622 mm2 with                       (10.56 mm2), band 453.6 µm set
             growth                                           by routing, not by area
============ ================================ ============== ================================

Run 18 is release 2.1, which mends seven functional faults of release 2.0
and lays both levels out again from the changed RTL, whose freeze is
declared at commit ``36cb456``. The channel is laid out at 1.13:1, which
keeps the larger channel's die within the top's outline goal. Run 19 lays
the same RTL out again with every step on the kit's standard-cell Liberty,
synthesis at high effort and the channel at 1.20:1.

The overflow column is real overflow (edges without a free track), except in
the rows of run 12, which give the tracks over the adjusted capacity after the
last global route of the flow, cleared by detailed routing.

=== ============================== ========= ======== ========= ========= ======== ======== ===== ==============
No. Run                            Commit    Stage    WNS (ns)  TNS (ns)  Hold     Overflow DRC   Area
=== ============================== ========= ======== ========= ========= ======== ======== ===== ==============
01  first integration, 8 channels  before    place    -4.31     n/a       n/a      n/a      n/a   8.90 mm2, 58%
                                   bf30596
02  scan swap lost crossing bounds bf30596   place    -1.84     -65.4     n/a      n/a      n/a   9.09 mm2, 58%
03  timing-driven placement        after     place    +0.543    0         n/a      n/a      n/a   9.09 mm2, 58%
                                   bf30596
04  four channels                  1063636   place    +0.129    0         n/a      n/a      n/a   5.44 mm2, 58%
05  first full pass                af36ca8   final    +0.257    0         +0.068   0 real   0     5.44 mm2, 60%
06  second sign-off, mutants       af36ca8   final    +0.257    0         +0.068   0 real   0     5.44 mm2, 60%
07  outline at the goal            bbe9cc5   final    +0.209    0         +0.042   0 real   n/a   5.25 mm2, 62%
08  release 1.0                    27824a7   final    +0.209    0         +0.042   0 real   0     5.25 mm2, 62%
09  slip take ECO on run 08        af61dd8   ECO      +0.209    0         +0.042   n/a      0     5.25 mm2, 62%
10  scan input buffers on run 08   23d66f7   ECO      +0.209    0         +0.042   n/a      0     5.25 mm2, 62%
11  channel, first layout          adc4b03   final    +0.437    0         +0.124   0 real   0     1.00 mm2, 61%
12  top, first full pass           3f6529d   final    -0.319    n/a       +0.052   5,972    0     10.53 mm2
12  top, reset tree and slew limit 96bd110   final    +0.520    0         +0.124   6,265    0     10.56 mm2
13  whole sign-off, both levels    96bd110   final    +0.520    0         +0.124   n/a      1,248 10.56 mm2
14  channel at 70% of its core     84e6626   final    +0.550    0         +0.132   0 real   n/a   0.88 mm2, 70%
15  top outline, mode trees, slew  a06ebb1   final    +0.578    0         +0.084   0 real   n/a   9.26 mm2
16  whole sign-off, clean checkout 19f17e1   final    +0.581    0         +0.107   0 real   0     9.26 mm2, 62.9%
17  release 2.0                    19f17e1   final    +0.581    0         +0.107   0 real   0     9.26 mm2, 62.9%
18  release 2.1, new layout        281c040   final    +0.386    0         +0.111   0 real   0     9.34 mm2, 63.4%
19  release 2.1, kit's Liberty     666f257   final    +0.466    0         +0.080   0 real   0     9.12 mm2, 63.1%
=== ============================== ========= ======== ========= ========= ======== ======== ===== ==============
