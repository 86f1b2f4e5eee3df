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
3,229 x 1,627 µm, against the 3,286.1 x 1,655.6 µm that the SRAM row and the
south window set.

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
=== ============================== ========= ======== ========= ========= ======== ======== ===== ==============
