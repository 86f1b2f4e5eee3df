.. ============================================================================
.. index.rst  PUKU-RNG specification
.. ============================================================================

PUKU-RNG carrier and ranging tracker
====================================

PUKU-RNG is the coherent carrier and ranging tracker of a deep-space relay
transponder, one flat block in IHP SG13G2 at 125 MHz. This edition of the
specification describes release 1.1, and the integration notes give what
changed from release 1.0. The specification is made of the following
chapters.

1. `Design <plan.rst>`__
2. `Ports and registers <interface.rst>`__
3. `Lanes, deskew and sample router <lanes.rst>`__
4. `Tracking channel <channel.rst>`__
5. `Code generator and coast predictor <code_and_coast.rst>`__
6. `Acquisition engines <acquisition.rst>`__
7. `Host interface <host.rst>`__
8. `Timing constraints <constraints.rst>`__
9. `Floorplan and clocking <physical.rst>`__
10. `Verification <verification.rst>`__
11. `Integration notes <integration.rst>`__
12. `Design review <design_review.rst>`__
13. `Layout measurements <measurements.rst>`__
14. `Scan and reset checks <test_scripts.rst>`__
