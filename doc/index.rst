.. ============================================================================
.. index.rst  PUKU-RNG specification
.. ============================================================================

PUKU-RNG carrier and ranging tracker
====================================

PUKU-RNG is the coherent carrier and ranging tracker of a deep-space relay
transponder, in IHP SG13G2 at 125 MHz. This edition of the specification
describes release 2.0, which is in progress. Release 2.0 carries the planned
eight tracking channels and all twelve SRAMs, and is built in two levels: the
tracking channel is hardened once and placed eight times in the top level,
``puku_rng``. The integration notes give what changed from release 1.1.

Releases 1.0 and 1.1 carry four channels in one flat level. Each is built
from its own commit, 27824a7 for release 1.0 and 642c7f0 for release 1.1,
which holds its own edition of this specification. To rebuild one, check out
its commit (``git checkout 642c7f0``) and run ``make signoff`` as the README
of that commit describes.

The specification is made of the following chapters.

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
14. `Project scripts <test_scripts.rst>`__
