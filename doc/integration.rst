.. ============================================================================
.. integration.rst  Notes for chip integration
.. ============================================================================

Integration notes
=================

.. sectnum::
   :prefix: 11.

Block view
----------

PUKU-RNG is delivered as one hardened block, ``puku_rng``, with ``CHANNELS``
set to 4. The chip places it with its long side west to east: the lanes and
their recovered clocks enter at the west edge, the turnaround outputs leave at
the east edge, and the AHB-Lite port, the core and fabric clocks, the resets
and the test pins sit in one window at the centre of the south edge. The block
uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its supply grid.
TopMetal2 belongs to the chip, and nothing of the block is drawn on it.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at the core voltage. The
supply pins are the block's TopMetal1 straps, which run north to south across
the whole outline. The chip reaches them from its own TopMetal2 straps, which
run west to east, with a via array at every crossing. The SRAMs' array supply
(``VDDARRAY!``) is joined to ``VDD`` inside the block.

The block's static drop limit is 3% of the supply on each rail, measured from
feed points at the crossings of the chip's TopMetal2 straps with the block's
TopMetal1 straps. The chip's own grid drop adds to this figure, so the chip
budget must leave the block its 3%.

The chip's grid over the block is assumed as in the following table. Sign-off
places a feed point at every crossing of these straps with a block strap of
the same net, and a chip grid that is coarser than this must be checked again.

============== ========= ======================= ====================================
Net            Layer     Pitch                   First strap above the south edge
============== ========= ======================= ====================================
``VDD``        TopMetal2 150 µm                  37.5 µm
``VSS``        TopMetal2 150 µm                  112.5 µm
============== ========= ======================= ====================================

Clocks and resets
-----------------

The six clocks are asynchronous to each other, and the block needs no phase
relation between them. Each must meet the periods of the section on clocks and
modes. Each reset must be held for at least the minimum length of the section
on resets, with ``core_clk`` and ``hclk`` running. A lane clock may be
stopped, because the asynchronous assertion of the reset synchronizers clears
the lane's write side without an ``rclkN`` edge. ``hresetn`` must be
released in step with ``hclk``, as AHB-Lite requires. The other resets may be
released at any time.

The lane data must be valid at the block's pins no later than 14 ns after the
rising edge of their ``rclkN`` at the pin, and must stay valid until that edge
has passed the pin. The ``ta_*`` outputs are launched by ``core_clk`` and need
4.0 ns of output delay budget at most outside the block. The AHB inputs may
arrive up to 9 ns after ``hclk``, and the outputs are given 8 ns outside the
block.

Ranging calibration
-------------------

Two latencies are fixed in the RTL and do not move after hand-off. The latency
from a marker valid at its lane pins to its release is set by the pipeline and
repeats within one core cycle, and a channel's downlink phase word reaches the
east pins a fixed number of core cycles after its carrier NCO steps. Their
figures are given in the sections on the lanes and on the tracking channel,
and the chip's ground calibration may rely on them.

Test
----

The block has full scan. In scan shift ``test_mode`` and ``scan_en`` are
held high, every reset synchronizer passes its pin and every clock gate is
open. The chip's test controller drives ``scan_in[20:0]`` and reads
``scan_out[20:0]``. Chains 0 to 15 shift on ``core_clk``, chains 16 to 19 on
``rclk0`` to ``rclk3`` and chain 20 on ``hclk``, all at 25 MHz.
