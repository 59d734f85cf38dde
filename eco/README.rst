Metal-only change
=================

This folder holds release 1.3's change to release 1.2 (STATUS[1] and ID 0x54460101,
*Toadflax-DEMOD specification*, section "Metal-only change of release 1.3"). Release 1.2's
sources stay as they are, so that ``make`` rebuilds its routed database, and every change to
them is a patch here. ``make eco-sources`` copies ``rtl/``, ``tb/``, ``model/``,
``tests/unit/`` and ``design.json`` to ``build/eco/src/``, applies the patches in name order
with ``patch -p1``, and points the copied ``design.json`` at the copies. The layout change is
the stage ``flow/eco_metal.tcl`` (see the layout flow's notes, section "Metal-only change").

=========================  ===================================================================
File                       Contents
=========================  ===================================================================
``rtl.patch``              ``input_wait`` in the sequencer, bit 166 of the status snapshot,
                           STATUS[1] and ID 0x54460101
``model.patch``            the identifier, and the stop windows of STATUS 0x3 for a case
``tb.patch``               the testbench: the new identifier and the run ``input_wait``
``design.patch``           the run ``input_wait`` in the bench's list
``unit.patch``             the sequencer's unit testbench and its script
``base.txt``               checksums of release 1.2's final DEF and GDS (run r21), written by
                           ``scripts/base_check.py --write``
``base.mk``                ``check-base`` and ``check-base-fails``
``checks.mk``              the cell audit, hold share and spare checks of the changed layout
``eco.mk``                 the patched bench, the sequencer testbench and its faulty copies
``faults/``                bad inputs that each check or stage must be seen rejecting
=========================  ===================================================================

Changed lines of the patches (added and removed, without the file headers):

==================  =====  =======
Patch               Added  Removed
==================  =====  =======
``rtl.patch``       14     3
``model.patch``     78     1
``tb.patch``        468    8
``design.patch``    3      2
``unit.patch``      304    0
==================  =====  =======

The RTL patch adds one register and its D logic in ``symbol_sequencer.sv``, one port and
one wire in ``toadflax_demod.sv``, and in ``apb_regs.sv`` the input, the snapshot field, the
STATUS read term and the identifier. The testbench patch changes the identifier's expected
value and adds the run; every check of release 1.2's testbench is kept.
