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
Reports                ``reports/``                              sign-off figures, cell audits and the
                                                                 read-back's figures
=====================  ========================================  ==========================================

Each Liberty view is written in a session with that corner alone loaded, on that
corner's SPEF and from constraints without the driving-cell lines, so the fast view
carries the fast clock-to-output. The LEF blocks met1 to met4 over the whole block and
leaves met5 open between the supply straps, which are the block's only met5 shapes. In
the netlist with supplies every standard cell has ``VPWR`` and ``VGND`` (and its wells),
and each SRAM has ``vccd1`` on ``VPWR`` and ``vssd1`` on ``VGND``.

``reports/summary.txt`` gathers what sign-off found: the worst setup and hold path for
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
fill        20,951     ``fill_*``
decap       47,227     ``decap_*``
clock       5,105      clock buffers and inverters, clock gates
hold/delay  161        ``dlygate4sd3_1``
antenna     132        ``diode_2``
scan flop   7,956      ``sdf*``, ``sedf*``
buffer      31,068     ``buf_*``, ``inv_*``
logic       66,373     every other approved cell
SRAM        6          the three SRAM macros
==========  =========  ==========================================================

The table gives the final DEF of the signed-off layout, which has 199,565 instances and
none outside the list.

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
