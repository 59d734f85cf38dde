Toadflax-DEMOD integration notes
================================

Toadflax-DEMOD is delivered as a hard block for the ground receiver chip, one per die,
between the digital down-converter (west) and the LDPC decoder (east). This page is
for you if you place the block, close timing to it, or connect its test ports.

Views
-----

``make views`` builds the hand-off views of the signed-off block into ``build/views/`` and
reads each of them back. It starts from the final layout database and from the reports
and parasitics of the last ``make signoff`` in the same build folder, and it does not
rebuild the layout.

=====================  ========================================  ==========================================
View                   File                                      Contents
=====================  ========================================  ==========================================
GDS                    ``toadflax_demod.gds``                    routed layout, SRAM macros merged
LEF                    ``toadflax_demod.lef``                    outline, signal pins, obstructions on
                                                                 met1 to met4, met5 straps as ``VPWR``
                                                                 (``USE POWER``) and ``VGND`` (``USE
                                                                 GROUND``)
Liberty                ``toadflax_demod_<corner>.lib``           timing model at ``ss_100C_1v60``,
                                                                 ``tt_025C_1v80`` or ``ff_n40C_1v95``
Netlist                ``toadflax_demod.v``                      routed netlist with scan
Netlist with supplies  ``toadflax_demod_pg.v``                   the same instances with their supply
                                                                 pins, for chip-level LVS
SPEF                   ``toadflax_demod_<corner>.spef``          sign-off's parasitics, from the
                                                                 corner's own RC rules (max, nom, min)
SDC                    ``toadflax_demod_func.sdc``,              constraints by mode
                       ``toadflax_demod_shift.sdc``
SDC as timed           ``toadflax_demod_func_flat.sdc``          the function constraints as the timer
                                                                 holds them, with the budgets on
                                                                 reference clock pins
Reports                ``reports/``                              sign-off figures, cell audits and the
                                                                 read-back's figures
=====================  ========================================  ==========================================

Each Liberty view is written in a session with that corner alone loaded, on that
corner's SPEF and from constraints without the driving-cell lines, so the fast view
carries the fast clock-to-output. The LEF blocks met1 to met4 over the whole block and
leaves met5 open between the supply straps, which are the block's only met5 shapes. In
the netlist with supplies every standard cell has ``VPWR`` and ``VGND`` (and its wells),
and each SRAM has ``vccd1`` on ``VPWR`` and ``vssd1`` on ``VGND``.

``reports/timing_digest.txt`` lists the ten worst setup and hold endpoints and the clock
arrivals at each corner, and ``reports/sram_pins.txt`` the worst transition at each SRAM pin
group at the slow corner. ``reports/summary.txt`` gathers what sign-off found: the worst setup and hold path for
each mode and corner, the worst port slack against the budgets for each port group, the
clock latency and skew at the port registers for each corner, and the static IR drop of
each rail. The copied path reports are in ``reports/timing/<mode>/<corner>/`` and the
drop logs in ``reports/ir/``. Figures marked with an asterisk rest on the SRAMs'
typical-only views and are estimates.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make views`` ends with the read-back, which you can also run alone as
``make check-views``. It reads every view as the chip will, and fails on a view that
can't be read or that disagrees with another view or with sign-off:

* The GDS must have the one top cell ``toadflax_demod`` with the LEF's outline from the
  origin, a label on every LEF pin's shape, and every pin shape drawn on both the pin
  and the drawing purpose.
* The LEF pins must match the netlist's ports and each Liberty view's pins, by name and
  direction, with ``s_axis_*`` on the west edge and ``bit_*`` on the east edge in met3,
  and every other signal on the south edge in met2.
* Each Liberty view must be of its own corner (library name, voltage and temperature).
  It is loaded with the LEF under an empty top (``toadflax_chip``, instance
  ``u_demod``) whose constraints put the budgets of the table under Clocks and resets on
  the ports, with a buf_2 driver on every input and 10 fF on every output. The chip's
  registers are clocked at the block's mean clock arrival for that corner, 5% late for
  launch and 5% early for capture. Every port must meet its budget at every corner.
* The netlist, the SPEF and the SDC of each mode are timed flat at each corner. The
  worst setup and hold slack must be within 0.1 ns of sign-off's. Each port's slack in
  the Liberty view may be at most 0.1 ns better than the flat figure, and worse by at
  most 0.1 ns plus a tenth of the clock latency, which is the spread of the 5% derate
  that the flat timing partly recovers on the common clock path.
* Each SPEF must be of ``toadflax_demod`` in ns and pF, and hold sign-off's wire
  capacitance for its corner within 1%.

The figures of the read-back (pin counts, outline, port slack by corner) are written to
``reports/read_back.txt``. ``make check-views-fails`` shows the read-back rejecting a
LEF with a pin removed and a Liberty view of the wrong corner.

Cell list and audit
-------------------

The block uses an approved subset of sky130_fd_sc_hd. You build the list from the
installed kit with ``python3 scripts/approved_cells.py --out build/cells`` (``make
cells`` runs it). It takes every cell that has a LEF macro and a Liberty view at each of
the three corners, together with the physical-only tap, fill and decap cells, and then
removes four-input NAND, NOR, AND and OR gates, 2111, 221 and 222 compound gates,
four-input multiplexers, scan flops of drive 1, low-power flow cells, probe cells and
every delay cell except ``dlygate4sd3_1``. It writes ``approved.txt``, ``dont_use.txt``
and ``removed.tsv``, which gives the reason for each removed cell.

You audit a netlist or a DEF with
``python3 scripts/audit_cells.py FILE --approved build/cells/approved.txt``, adding
``--summary REPORT`` to write the counts. It fails on any instance that is neither an
approved cell nor one of the three SRAM macros. The summary gives the instances by kind
and by cell, and the number outside the list, which must be zero. ``make views`` writes
it for the routed netlist and the final DEF to ``reports/cells_final_v.txt`` and
``reports/cells_final_def.txt``.

==========  =========  ==========================================================
Kind        Instances  Cells
==========  =========  ==========================================================
tap         20,396     ``tapvpwrvgnd_1``
tie         190        ``conb_1``
fill        22,433     ``fill_*``
decap       51,460     ``decap_*``
clock       4,327      clock buffers and inverters, clock gates and their copies
hold/delay  81         ``dlygate4sd3_1``
antenna     330        ``diode_2``, 194 of them beside the SRAM inputs
scan flop   7,912      ``sdf*``, ``sedf*``
buffer      26,714     ``buf_*``, ``inv_*``
logic       56,853     every other approved cell
SRAM        6          the three SRAM macros
==========  =========  ==========================================================

The table gives the final DEF of run r18, which has 190,702 instances and none outside the
list.

Placement and pins
------------------

The block is a rectangle of 2008.36 x 1550.40 um (aspect 1.3:1), wider than tall, drawn in
orientation R0 with its origin at the lower-left corner. The core is inset by about 10 um
on every side, and the six SRAMs stand in two rows of three along the north part of the
core. Signals use met1 to met4 only, and the LEF blocks those layers over the whole block.
You can route over the block on met5 between the block's own met5 supply straps.

The sample port is on the west edge, the bit port on the east edge, and the APB port,
interrupt, clocks, resets and scan ports on the south edge. Each pin is a met2 shape of
0.14 x 0.49 um on the south edge, or a met3 shape of 0.80 x 0.30 um on the west and east
edges, placed at the die's edge. The APB port and the interrupt lie between about 110 and
530 um from the west, and ``clk`` and ``rst_n`` near 808 um. The table gives the span of each
port along its edge, from the die's lower-left corner, as ``scripts/pin_table.py`` reads it
from the final DEF of run r18.

=================  ====  =========  =====  =====  =================
Port               Bits  Direction  Side   Layer  Position (um)
=================  ====  =========  =====  =====  =================
``s_axis_tdata``   32    input      west   met3   20.74 to 608.26
``s_axis_tvalid``  1     input      west   met3   351.22
``s_axis_tready``  1     output     west   met3   373.66
``scan_in``        9     input      south  met2   20.47 to 1952.47
``apb_pwdata``     32    input      south  met2   110.17 to 480.47
``irq``            1     output     south  met2   349.37
``apb_pwrite``     1     input      south  met2   351.67
``apb_clk``        1     input      south  met2   381.57
``apb_prdata``     32    output     south  met2   383.87 to 526.47
``apb_paddr``      12    input      south  met2   397.67 to 422.97
``apb_pslverr``    1     output     south  met2   425.27
``apb_psel``       1     input      south  met2   427.57
``apb_penable``    1     input      south  met2   443.67
``apb_pready``     1     output     south  met2   452.87
``test_mode``      1     input      south  met2   482.77
``apb_rst_n``      1     input      south  met2   487.37
``scan_en``        1     input      south  met2   494.27
``scan_out``       9     output     south  met2   687.47 to 1202.67
``rst_n``          1     input      south  met2   807.07
``clk``            1     input      south  met2   809.37
``bit_valid``      1     output     east   met3   514.42
``bit_data``       16    output     east   met3   516.46 to 549.10
``bit_ready``      1     input      east   met3   526.66
=================  ====  =========  =====  =====  =================

Power
-----

The supply pins are the block's met5 straps, 3.2 um wide and 180 um apart, running east to
west across the core: 12 shapes of ``VPWR`` and 9 of ``VGND``, the shorter ones between the
SRAMs. The block has no metal above them, so your met5 grid must reach every strap, for
example with straps of its own over the block's or joined to their west and east ends. Each
SRAM's ``vccd1`` and ``vssd1`` are on ``VPWR`` and ``VGND``.

The requirements allow a static drop of 3% on each rail, and the block's drop adds to that
of your grid. Sign-off fed each rail at all of its met5 shapes with ideal supplies and read
the following in run r18, so the chip grid may drop 2.8% at the straps:

======  ===========  =======
Rail    Worst drop   Share
======  ===========  =======
VPWR    2.72 mV      0.15%
VGND    2.97 mV      0.17%
======  ===========  =======

These drops and the block's 127 mW at the typical corner are estimates, because the SRAMs'
power is taken as 6 mW each from their typical views.

Clocks and resets
-----------------

``clk`` (78 MHz, ``core_clk``) and ``apb_clk`` (25 MHz) are asynchronous. The budgets below
assume 0.4 ns of setup and 0.05 ns of hold uncertainty on each clock beyond the block's own
5% derate on cells and wires. The block's clock trees give these arrivals at the register
clock pins in run r18 (ns, from the clock pin, derates included):

=========  ==============  =====  =====  =====  =====
Clock      Corner          Min    Mean   Max    Skew
=========  ==============  =====  =====  =====  =====
core_clk   ss_100C_1v60    3.934  4.184  4.405  0.471
core_clk   tt_025C_1v80    2.164  2.312  2.426  0.261
core_clk   ff_n40C_1v95    1.416  1.504  1.567  0.150
apb_clk    ss_100C_1v60    1.497  1.534  1.557  0.060
apb_clk    tt_025C_1v80    0.803  0.827  0.836  0.033
apb_clk    ff_n40C_1v95    0.523  0.547  0.555  0.033
=========  ==============  =====  =====  =====  =====

Of the 7,646 registers of the core tree 97% sit behind clock gates, and every branch is
balanced to the deepest. Release 1.0 bounded the tree wires to 300 um and its core tree
came out at 5.83 ns mean at ss with 0.76 ns of skew (run r15). Release 1.1 drops the bound,
which its smaller branch-metric unit allows (run r18). The skew above the tree's own 0.3 ns
comes from capture registers that the layout's last step clocks later on purpose, and from
the tree's useful skew. Balance your own clock tree to the mean arrival at the corner you close at, because
the port budgets count from it.

Each clock has its own reset, ``rst_n`` and ``apb_rst_n``, asserted asynchronously and
released inside the block through two-flop synchronizers. You may reset either domain alone,
with a pulse of any length, while the other domain runs:

* While ``rst_n`` is low, ``s_axis_tready`` and ``bit_valid`` are low, and the APB port keeps
  working. A read of a status register completes with ``apb_pslverr`` high until the core is
  out of reset. The programmed control registers are kept.
* While ``apb_rst_n`` is low, ``apb_pready`` is low, and the core keeps running. Its copy of
  the control registers returns to the defaults within four ``clk`` cycles, so the decoder
  goes on with the default settings.

Inside the block each reset reaches the other domain only as a synchronous clear, so the
running domain never sees a register change between its clock edges. Avoid asserting
``apb_rst_n`` within three ``clk`` cycles of a control write, since the core's copy can then
hold a mix of old and new bits until the defaults load.

Drive every input with the equivalent of sky130_fd_sc_hd__buf_2. Every output is timed into
10 fF.

============  ==========  ==============================================
Port group    Clock       Budget outside the block (func)
============  ==========  ==============================================
``s_axis_*``  core_clk    4.6 ns in and out
``bit_*``     core_clk    5.1 ns in and out
``apb_*``     apb_clk     16 ns in and out
``irq``       apb_clk     40% of the period
============  ==========  ==============================================

Budgets count from the mean clock arrival at the block's port registers, so match your
clock tree's insertion delay at the block's clock pins to the latency in the Liberty views.
``rst_n`` and ``apb_rst_n`` are timed by a maximum delay alone, and ``scan_*`` and
``test_mode`` only in mode ``shift``.

Test
----

Mode ``shift`` holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at 25 MHz.
There are nine scan chains, ``scan_in[i]`` to ``scan_out[i]``, and no chain crosses a clock
domain:

======  ========  ========
Chain   Clock     Flops
======  ========  ========
0       clk       955
1 to 3  clk       956 each
4       clk       955
5 to 7  clk       956 each
8       apb_clk   266
======  ========  ========

``scan_en`` turns every clock gate on, and ``test_mode`` bypasses the reset
synchronizers, so the reset pins control every flop during capture. Hold ``scan_en`` and ``test_mode`` at 0 in
function.

Capture at the 25 MHz shift clock. During capture the clock gates follow their functional
enables from the shifted state, so the correlators' two-cycle path (Toadflax-DEMOD
specification, Correlators) can be given a single cycle, which it does not meet at 12.82 ns.
If you capture at the core period, mask the 1,664 correlation flops (``u_bmu.corr_i`` and
``u_bmu.corr_q``).

Memories
--------

The six SRAM macros have typical-corner timing views only, and their tables end at an
input transition of 0.04 ns. Every setup, hold and access figure through an SRAM, at the
slow and fast corners and at any slower edge, is read by extrapolation with a 10% derate,
and is an estimate until the memories are characterized. The layout holds the address and
mask pins to 0.2 ns and the other SRAM inputs to the design's 0.75 ns. The worst
transitions at the slow corner in run r18, over the six macros (``reports/sram_pins.txt``
in the views gives each macro):

==========================  ========  ===========
Pins                        Limit     Worst
==========================  ========  ===========
``addr0``                   0.2 ns    0.142 ns
``wmask0``                  0.2 ns    0.001 ns
``din0``                    0.75 ns   0.606 ns
``csb0``                    0.75 ns   0.434 ns
``web0``                    0.75 ns   0.335 ns
``clk0``                    0.75 ns   0.102 ns
==========================  ========  ===========

What is not signed off
----------------------

* The starting utilization is 46.80% against the requirements' 48%, because the outline of
  the first RTL freeze is kept for the smaller release 1.1 netlist. It stands open.
* Scan capture at the core period is not timed. The correlators' two-cycle path gets one
  cycle there (see Test).
* SRAM timing, SRAM power and the IR drop are estimates from typical-only views.
* DRC and LVS treat the SRAMs as black boxes, and metal density was not checked.
* The timing models are written in mode ``func`` only, and leave out exceptions with
  ``-through`` or ``-to``. The read-back finds them up to 0.16 ns more pessimistic than
  flat timing at ss, since the chip's 5% derate gets no common-path credit there.
* The mode SDCs set the port budgets through a helper of the sign-off command.
  ``toadflax_demod_func_flat.sdc`` in the views holds the same constraints as the timer
  read them, with reference clock pins in place of the helper.
* Three mutants in the clock-domain crossings survive the testbench (see the testbench's
  known gaps).
