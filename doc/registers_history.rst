.. ============================================================================
.. registers_history.rst  History memory window of a tracking channel
.. ============================================================================

History memory
--------------

Channel n has its history memory at ``0x0000 + n*0x1000``. The window holds
the 512 entries of the coast predictor, 8 bytes each, so every offset of the
window is a register. The following table gives the words of entry e
(0 to 511), whose fields the section on the code generator and coast
predictor defines.

========== ============= ====== ===== ===========================================================
Offset     Name          Access Reset Fields
========== ============= ====== ===== ===========================================================
8e + 0x0   ``HIST_LO``   RW     none  [5:0] CARR_PHASE_RES, [31:6] CARR_RATE_DIFF
8e + 0x4   ``HIST_HI``   RW     none  [5:0] CODE_PHASE_RES, [31:6] CODE_RATE_DIFF
========== ============= ====== ===== ===========================================================

The memory is not cleared by reset, so an entry reads as the SRAM holds it
until the first update writes it. The rate differences are two's complement,
so a difference is its word shifted right by 6 with its sign.

The entry is read low word first. A read of ``HIST_LO`` returns the low word of
entry e from the SRAM and loads the high word into a holding register. A read
of ``HIST_HI`` at any entry returns that holding register, so the two reads
give one entry even when the unit writes it between them. The holding
register is 0 after reset.

The entry is written low word first. A write of ``HIST_LO`` is held in a
second holding register and changes no entry. A write of ``HIST_HI`` writes
entry e as a whole, with the held low word. That holding register is 0 after
reset.

The channel's own updates always take the SRAM before the host. A read of
``HIST_LO`` of the entry that an update writes returns the new entry when the
update reaches the coast predictor no later than one cycle after the request,
and the previous entry otherwise. It never returns part of each. The
response comes in the cycle after the request for ``HIST_HI`` and for a
write of ``HIST_LO``, and within 16 cycles for the other two accesses.
