r10: whole sign-off with both-sided padding and the 0.68 ns slew aim
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 5b1cd66, in 53 minutes from the
sources. Placement changed with the padding, so the whole layout was new. The ECO needed a
single round: the routed design's -0.052 ns, 58 pins over the slew aim and one tree pin
became +0.042 ns, none and none by the flow's extraction, with five capture registers
clocked later.

The verdict was SIGNOFF FAIL with 27 checks passed, among them slack, clocks and the
record, and two misses::

    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tvalid
    FAIL  drc          fail rule/npc.2: 13 of 'npc.2 : min. npc spacing ...'

================================  =======================  =======================
Figure (sign-off's measure)       r09                      r10
================================  =======================  =======================
setup, func ss                    +0.123 ns                +0.176 ns
hold, worst (ff)                  +0.038 ns                +0.087 ns
slew over 0.75 ns                 2 pins                   none
npc.2 markers                     30                       13
ports without a buffer            none                     1
cell area                         950,540 um2              958,360 um2
power at tt (estimate)            127.8 mW                 128.8 mW
================================  =======================  =======================

Causes and fixes
----------------

* Port buffer. The setup repair at placement removed 11,266 buffers, the input buffer of
  ``s_axis_tvalid`` among them, and those of three APB write-data bits, which later
  repairs happened to buffer again. After each setup repair every port that meets logic
  other than a buffer or inverter now gets a ``buf_8`` at its pin again.
* npc.2. Every marker is a decap against an ``and2_0``. The padding keeps a free site, but
  that site is often part of a wider gap, which the filler closed with a decap right up to
  the cell. The finish stage now puts ``fill_1`` into the free site on each side of every
  padded cell before the decaps go in. On this run's database that left each of the 552
  padded cells with fill or nothing beside it.
