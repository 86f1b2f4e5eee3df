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

RTL freeze is declared at commit ``b96cb46``, with the RTL unchanged since
commit ``1063636``. Run 05 gives the areas at the freeze: 2,351,279 µm2 of
standard cells, 841,086 µm2 of SRAMs, and at 62% an outline of
3,229 x 1,627 µm. The outline of runs 05 and 06 (3,286.1 x 1,655.6 µm) was
larger because the floorplan script added 15% to the cell area for the clock
tree and repair where 11% was measured, and not, as their records said,
because the history SRAM row and the south window set its width. Run 07
brings the outline to 3,228.5 x 1,625.4 µm. The RTL changed once after the
freeze, at commit ``37805c8``, because the coast run failed on the 16-bit
rate differences of the history entries.

The overflow column is real overflow (edges without a free track). Run 05
also had 1,012 tracks over the adjusted capacity on 511 edges, and run 07 has
5 tracks on 5 edges (run 07 record).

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
=== ============================== ========= ======== ========= ========= ======== ======== ===== ==============
