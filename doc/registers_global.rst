.. ============================================================================
.. registers_global.rst  Address map and global registers
.. ============================================================================

Global registers
----------------

Address decoding
~~~~~~~~~~~~~~~~

The register bus decodes every word address into one unit, the global
registers, or no window at all. The following table lists the windows.
*C* stands for ``CHANNELS`` and *n* for a channel or engine index.

==============================  ===================================  ======================================
Window                          Byte addresses                       Unit (number)
==============================  ===================================  ======================================
History memory of channel *n*   0x0000 + *n* x 0x1000, 4 KiB each    channel *n* (*n*), for *n* < *C*
Replica table of engine *n*     0xA000 + *n* x 0x400, 1 KiB each     engine *n* (*C* + 1 + *n*)
Bins memory of engine *n*       0xA800 + *n* x 0x800, 2 KiB each     engine *n* (*C* + 1 + *n*)
Global registers                0xC000 to 0xC0FF                     register bus
Deskew registers                0xC100 to 0xC1FF                     deskew (*C*)
Registers of engine *n*         0xC200 + *n* x 0x100                 engine *n* (*C* + 1 + *n*)
Registers of channel *n*        0xD000 + *n* x 0x100                 channel *n* (*n*), for *n* < *C*
==============================  ===================================  ======================================

Every other address gets an ERROR response from the register bus, and no unit
sees the transfer. At 8 channels these are 0x8000 to 0x9FFF, 0xB800 to
0xCFFF except the global, deskew and engine register windows, and 0xD800 to
0xFFFF. The register bus selects the unit, a channel included, with its own
``reg_sel``. Within a unit's windows the unit decides what each offset holds, and
an offset that holds no register reads 0 and ignores writes.

The register bus strobes the unit and waits for its acknowledge. A unit must
acknowledge within 64 core cycles. If no acknowledge arrives within 128 core
cycles of the strobe, the transfer ends with ERROR, ``BUS_STATUS.TIMEOUT`` is
set, and a later acknowledge from that unit is ignored while no request is
waiting. The time-out guards against a unit that has stopped answering and
never ends a correct access.

Registers
~~~~~~~~~

The following table lists the global registers. Offsets are from 0xC000.
Offsets that hold no register read 0 and ignore writes. Unit *u* is numbered
as in the address map, so at 8 channels bits 0 to 7 belong to the channels,
bit 8 to the deskew unit and bits 9 and 10 to the engines.

======  ==============  ======  ===========  ====================================================
Offset  Name            Access  Reset        Fields
======  ==============  ======  ===========  ====================================================
0x00    ``ID``          RO      0x50524208   [31:16] design code 0x5052, [15:12] ``LANES``,
                                             [11:8] ``ENGINES``, [7:0] ``CHANNELS``
0x04    ``IRQ_STATUS``  RO      0            [*u*] interrupt level of unit *u*, for *u* up to
                                             ``CHANNELS`` + 2
0x08    ``IRQ_ENABLE``  RW      0            [*u*] unit *u* drives ``irq``, other bits read 0
0x0C    ``SCRATCH``     RW      0            [31:0] free for software
0x10    ``BUS_STATUS``  W1C     0            [0] ``TIMEOUT``, a unit did not acknowledge in time
======  ==============  ======  ===========  ====================================================

``irq`` is high while any bit of ``IRQ_STATUS`` is high with its bit of
``IRQ_ENABLE`` set. ``IRQ_STATUS`` shows the units' levels as they are, so an
interrupt is cleared at the unit that raised it. A core reset clears every
global register. A fabric reset leaves them as they are.
