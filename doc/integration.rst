Toadflax-DEMOD integration notes
================================

Toadflax-DEMOD is delivered as a hard block for the ground receiver chip, one per die,
between the digital down-converter (west) and the LDPC decoder (east). This page is
for you if you place the block, close timing to it, or connect its test ports.

Views
-----

``make views`` builds every hand-off view from a clean checkout into ``build/views/``.

=========  =====================================  ======================================
View       File                                   Use
=========  =====================================  ======================================
GDS        ``toadflax_demod.gds``                 layout, with the SRAM macros merged
LEF        ``toadflax_demod.lef``                 abstract: outline, pins, obstructions
Liberty    ``toadflax_demod_<corner>.lib``        one timing view for each corner
Netlist    ``toadflax_demod.v``                   routed netlist with scan
SPEF       ``toadflax_demod_<corner>.spef``       extracted parasitics
SDC        ``toadflax_demod_func.sdc``,           constraints by mode
           ``toadflax_demod_shift.sdc``
=========  =====================================  ======================================

Each Liberty view is written in a session with that corner alone loaded, from
constraints without the driving-cell lines, so the fast view carries the fast
clock-to-output.

Placement and pins
------------------

The block is a rectangle of aspect 1.3:1, wider than tall. The sample port
(``s_axis_*``) is on the west edge, the bit port (``bit_*``) on the east edge, and
the APB port, interrupt, clocks, resets and scan ports on the south edge. Signals use
met1 to met4 only. You can route over the block on met5 only where the block's own
met5 supply straps leave room.

Power
-----

The supply pins are the block's horizontal met5 straps, ``VPWR`` and ``VGND``, at a
pitch of at most 190 um. Connect them to your met5 or higher grid along their length.
The static drop budget of the requirements is 3% for each rail, and the block and the
chip grid share it because their drops add. The block's own figure is reported by
sign-off with the straps fed along their full length, so leave at least the remainder
to the chip grid above it.

Clocks and resets
-----------------

``clk`` (78 MHz) and ``apb_clk`` (25 MHz) are asynchronous. Each has its own reset,
``rst_n`` and ``apb_rst_n``, asserted asynchronously and released inside the block
through two-flop synchronizers. You may reset either domain alone, with a pulse of any
length, while the other domain runs. A core reset keeps the programmed control
registers. An APB reset returns the core's copy of them to the defaults within four
``clk`` cycles. Inside the block each reset reaches the other domain only as a
synchronous clear, so the running domain never sees a register change between its
clock edges. Avoid asserting ``apb_rst_n`` within three ``clk`` cycles of a control
write, since the core's copy can then hold a mix of old and new bits until the
defaults load.

Drive every input with the equivalent of sky130_fd_sc_hd__buf_2. Every output is
timed into 10 fF.

============  ==========  ==============================================
Port group    Clock       Budget outside the block (func)
============  ==========  ==============================================
``s_axis_*``  core_clk    4.6 ns in and out
``bit_*``     core_clk    5.1 ns in and out
``apb_*``     apb_clk     16 ns in and out
``irq``       apb_clk     40% of the period
============  ==========  ==============================================

Budgets count from the mean clock arrival at the block's port registers, so match
your clock tree's insertion delay at the block's clock pins to the latency in the
Liberty views.

Test
----

Mode ``shift`` holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at
25 MHz. There are nine scan chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7
are clocked by ``clk`` and chain 8 by ``apb_clk``, so no chain crosses a clock
domain. ``test_mode`` bypasses the reset synchronizers, so the reset pins control
every flop during capture. Hold ``scan_en`` and ``test_mode`` at 0 in function.

Memories
--------

The six SRAM macros have typical-corner timing views only. Sign-off derates them by
10%, and figures that rest on them are estimates until the memories are
characterized at the slow and fast corners.
