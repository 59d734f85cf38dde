Toadflax-DEMOD integration notes
================================

Toadflax-DEMOD is delivered as a hard block for the ground receiver chip, one per die,
between the digital down-converter (west) and the LDPC decoder (east). This page is
for you if you place the block, close timing to it, or connect its test ports.

These notes give release 1.5, a new full-layer revision in release 1.3's outline: the layout
of commit 1bd8e59, built and checked from an empty build folder (run r29) and released from
commit 143f049 (tag ``release-1.5``). Release 1.5 is not signed off: its
sign-off passed every check but the goals, where release 1.4's power goal (7% under release
1.3 in the workload's steady window) is open, and the block is released with it open
(Power). The previous release, 1.4, is the layout of commit ca51b3c, released from commit
ad5a1ca. Release 1.3 is release 1.2's layout changed in the metal layers alone, the changed
layout of commit 4144123, released from commit 5248d8b. Release 1.2 is the layout of commit
a35e313, released from commit 45d0720, and release 1.1 the layout of commit dcc2015,
released from commit 0449bb2.

Changes in release 1.5
----------------------

The index decision no longer depends on the received amplitude: the loop now weighs each
window's growth of the best metric against the magnitude of the samples that gave it
(*Toadflax-DEMOD specification*, section "Index loop"). The reference model keeps the right
alignment and corrects a wrong one at every step of 0.02 from 0.90 to 1.10 of the nominal
amplitude (10 runs of each start at each step), and the block's routed netlist matches the
model word for word on a stream at 1.08 with the wrong start.

For firmware the registers are those of releases 1.3 and 1.4, and ID reads 0x54460101, whose
low byte is the revision of the register map (*Toadflax-DEMOD interface*, sections
"Registers" and "Identifier"). INDEX_THRESHOLD keeps its field and reset value, and is the
threshold at the nominal amplitude; the loop scales it with the received amplitude.

For you as integrator, the ports, the pin shapes and positions, the outline, the power grid
and the timing budgets are those of release 1.3, and every mask is new: the block was
synthesized and laid out again. No spare cell is used, so all 1,003 are free. The clock
arrivals and chain lengths below are this layout's, and the power is slightly lower (Power).

Views
-----

``make views`` builds the hand-off views of the signed-off block into ``build/views/`` and
reads each of them back. It starts from the layout in ``build/layout/`` and from the
reports and parasitics of the last ``make signoff`` in the same build folder
(``build/signoff/toadflax_demod/``), and it does not rebuild the layout. For a layout whose
spares a metal-only change used, add ``VIEW_SPARES="--used REPORT"`` with the change's spare
report.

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
Spare inventory        ``toadflax_demod_spares.csv``             every spare cell: instance, cell,
                                                                 lower-left corner in um, orientation,
                                                                 cluster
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

The sources carry release 1.3's function, so ``make signoff`` on them builds a new full
layout with every spare free, not release 1.3's. Release 1.3's layout and views are built
on its release commit, 5248d8b, where ``make views`` takes the changed layout and its spare
report by default (*Toadflax-DEMOD*, section "Rebuilding release 1.3").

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
tap         19,604     ``tapvpwrvgnd_1``
tie         249        ``conb_1``, 59 of them the spare clusters' tie cells
fill        22,673     ``fill_*``
decap       47,024     ``decap_*``
clock       4,196      clock buffers and inverters, clock gates and their copies
hold/delay  46         ``dlygate4sd3_1``
antenna     371        ``diode_2``, 194 of them beside the SRAM inputs
scan flop   8,084      ``sdf*``, ``sedf*``: 7,966 on the chains and 118 spares
buffer      27,265     ``buf_*``, ``inv_*``, 236 of them spares
logic       58,862     every other approved cell, 590 of them spares
SRAM        6          the three SRAM macros
==========  =========  ==========================================================

The table gives the final DEF of run r29, which has 188,380 instances and none outside the
list.

Placement and pins
------------------

The block is a rectangle of 1994.10 x 1539.52 um (aspect 1.3:1), wider than tall, drawn in
orientation R0 with its origin at the lower-left corner. The core is inset by about 10 um
on every side, and the six SRAMs stand in two rows of three along the north part of the
core. Signals use met1 to met4 only, and the LEF blocks those layers over the whole block.
You can route over the block on met5 between the block's own met5 supply straps.

Release 1.2 changed the outline and the pin positions; the pin sides did not change. Releases
1.0 and 1.1 were 2008.36 x 1550.40 um. The pins are placed by the same rules on the new
edges, so most ports moved by a few to some tens of microns, and some further:
``s_axis_tvalid`` and ``s_axis_tready`` now stand near 75 um from the south on the west
edge (351 and 374 um in release 1.1), ``test_mode`` and ``apb_rst_n`` near 336 um on the
south edge (483 and 487 um), and ``scan_out`` between 1,184 and 1,203 um (687 to 1,203 um).
Take every position from the table or from the LEF.

The sample port is on the west edge, the bit port on the east edge, and the APB port,
interrupt, clocks, resets and scan ports on the south edge. Each pin is a met2 shape of
0.14 x 0.49 um on the south edge, or a met3 shape of 0.80 x 0.30 um on the west and east
edges, placed at the die's edge. The APB port and the interrupt lie between about 110 and
600 um from the west, and ``clk`` and ``rst_n`` near 801 um. The table gives the span of each
port along its edge, from the die's lower-left corner, as ``scripts/pin_table.py`` reads it
from the final DEF of run r21. Release 1.3 keeps every pin shape, which the frozen check holds.

=================  ====  =========  =====  =====  ==================
Port               Bits  Direction  Side   Layer  Position (um)
=================  ====  =========  =====  =====  ==================
``s_axis_tdata``   32    input      west   met3   20.74 to 593.98
``s_axis_tready``  1     output     west   met3   73.78
``s_axis_tvalid``  1     input      west   met3   75.82
``scan_in``        9     input      south  met2   20.47 to 1970.87
``apb_pwdata``     32    input      south  met2   110.17 to 600.07
``irq``            1     output     south  met2   333.27
``apb_rst_n``      1     input      south  met2   335.57
``test_mode``      1     input      south  met2   337.87
``apb_pwrite``     1     input      south  met2   340.17
``apb_clk``        1     input      south  met2   367.77
``apb_pslverr``    1     output     south  met2   372.37
``apb_psel``       1     input      south  met2   374.67
``apb_pready``     1     output     south  met2   376.97
``apb_prdata``     32    output     south  met2   379.27 to 510.37
``apb_penable``    1     input      south  met2   393.07
``apb_paddr``      12    input      south  met2   395.37 to 420.67
``scan_en``        1     input      south  met2   508.07
``rst_n``          1     input      south  met2   800.17
``clk``            1     input      south  met2   802.47
``scan_out``       9     output     south  met2   1184.27 to 1202.67
``bit_valid``      1     output     east   met3   502.18
``bit_ready``      1     input      east   met3   504.22
``bit_data``       16    output     east   met3   506.26 to 536.86
=================  ====  =========  =====  =====  ==================

Power
-----

The supply pins are the block's met5 straps, 3.2 um wide and 180 um apart, running east to
west across the core: 12 shapes of ``VPWR`` and 9 of ``VGND``, the shorter ones between the
SRAMs. The block has no metal above them, so your met5 grid must reach every strap, for
example with straps of its own over the block's or joined to their west and east ends. Each
SRAM's ``vccd1`` and ``vssd1`` are on ``VPWR`` and ``VGND``.

The requirements allow a static drop of 3% on each rail, and the block's drop adds to that
of your grid. Sign-off fed each rail at all of its met5 shapes with ideal supplies and read
the following in run r29, so the chip grid may drop 2.8% at the straps:

======  ===========  =======
Rail    Worst drop   Share
======  ===========  =======
VPWR    2.54 mV      0.14%
VGND    2.65 mV      0.15%
======  ===========  =======

These drops and the block's power are estimates, because the SRAMs' power is taken as 6 mW
each from their typical views. At the typical corner, with sign-off's workload run, the block
takes 127.100 mW in the steady window (output blocks 2 to 183, 46,336 cycles of running slots)
and 120.481 mW over the whole run, which also holds reset, register checks and the drain
(release 1.4: 128.052 and 121.457 mW). Budget the steady figure for sustained decoding. By cell
kind and by unit, in the steady window (run r29, against release 1.4 in run r26):

=========================  =========  =========  =========
Cell kind                   1.4 (mW)   1.5 (mW)     Change
=========================  =========  =========  =========
clock buffers and nets        10.768     10.593     -0.175
clock gates                    1.195      1.000     -0.195
flops                         19.717     19.754     +0.037
logic                         55.201     54.607     -0.594
hold buffers                   0.086      0.056     -0.030
SRAMs, 6 mW each included     41.085     41.089     +0.004
spares                         0.000      0.000      0.000
-------------------------  ---------  ---------  ---------
Total                        128.052    127.100     -0.952
=========================  =========  =========  =========

==============================  =========  =========  =========
Unit                             1.4 (mW)   1.5 (mW)     Change
==============================  =========  =========  =========
top level                          37.588     36.511     -1.077
``u_bmu``                          30.652     30.611     -0.041
``u_acs_array``                     8.614      8.573     -0.041
``u_sample_mem_a``, ``_b``         14.356     14.358     +0.002
``u_decision_mem_lo``, ``_hi``     15.049     15.040     -0.009
``u_out_mem_lo``, ``_hi``          12.229     12.232     +0.003
``u_input``                         4.692      4.827     +0.135
``u_regex``                         1.903      1.855     -0.048
``u_loops``                         1.494      1.640     +0.146
``u_traceback``                     0.961      0.924     -0.037
other units                         0.516      0.529     +0.013
------------------------------  ---------  ---------  ---------
Total                             128.052    127.100     -0.952
==============================  =========  =========  =========

The rows are rounded, so a column may miss its total by a few microwatts. "Other units" are
``u_regs``, ``u_out_fifo``, ``u_sequencer`` and ``u_core_reset_sync``, and a memory's row
holds its macro, its clock gate and its interface registers. "Top level" holds the cells
that the flow adds (repair and tree buffers, tie cells), which carry no unit in their names,
and a driver's figure holds the switching of the net it drives, so the clock row holds the
tree's wires and the flops' clock pins. The SRAMs' Liberty power is paid for every clock edge
that reaches them; their clock gates cut it by 5.3 mW.

Clocks and resets
-----------------

``clk`` (78 MHz, ``core_clk``) and ``apb_clk`` (25 MHz) are asynchronous. The budgets below
assume 0.4 ns of setup and 0.05 ns of hold uncertainty on each clock beyond the block's own
5% derate on cells and wires. The block's clock trees give these arrivals at the register
clock pins in run r29 (ns, from the clock pin, derates included):

=========  ==============  =====  =====  =====  =====
Clock      Corner          Min    Mean   Max    Skew
=========  ==============  =====  =====  =====  =====
core_clk   ss_100C_1v60    4.192  4.412  4.575  0.382
core_clk   tt_025C_1v80    2.325  2.434  2.505  0.179
core_clk   ff_n40C_1v95    1.508  1.573  1.616  0.108
apb_clk    ss_100C_1v60    1.602  1.645  1.669  0.067
apb_clk    tt_025C_1v80    0.875  0.894  0.902  0.027
apb_clk    ff_n40C_1v95    0.576  0.593  0.600  0.024
=========  ==============  =====  =====  =====  =====

The ``core_clk`` mean is 0.15 ns later at ss than in release 1.4 (4.265 ns) and the skew
0.28 ns narrower (0.663 ns); the ``apb_clk`` mean is 7 ps earlier (1.652 ns). The Liberty
views carry the new latencies.

The core tree has 7,699 register clock pins, and every branch, gated or not, is balanced to
the deepest. Release 1.0 bounded the tree wires to 300 um and its core tree
came out at 5.83 ns mean at ss with 0.76 ns of skew (run r15). Release 1.1 drops the bound,
which its smaller branch-metric unit allows (run r18), and releases 1.2, 1.4 and 1.5 build it
with the same settings (runs r21, r26 and r29). The spare flops have their clock tied low and
are no sinks of it. The layout's own report gives the core tree 0.26 ns of skew at ss after
the clock-tree stage and 0.40 ns on the final layout (run r29), where no clock net needed a
split buffer; the rest comes from the routed clock wires. Each SRAM's
clock now passes a clock gate. Balance your own clock tree to the mean arrival at the corner
you close at, because the port budgets count from it.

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
0 to 7  clk       962 or 963
8       apb_clk   267
======  ========  ========

The chains hold release 1.5's 7,966 flops (chains 2, 5 and 7 hold 963), ``input_wait`` and
its snapshot and copy among them, and no spare flop (run r29).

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
transitions at the slow corner in run r29, over the six macros (``reports/sram_pins.txt``
in the views gives each macro):

==========================  ========  ===========
Pins                        Limit     Worst
==========================  ========  ===========
``addr0``                   0.2 ns    0.184 ns
``wmask0``                  0.2 ns    0.002 ns
``din0``                    0.75 ns   0.582 ns
``csb0``                    0.75 ns   0.455 ns
``web0``                    0.75 ns   0.430 ns
``clk0``                    0.75 ns   0.172 ns
==========================  ========  ===========

Each macro's ``clk0`` now comes from its own clock gate, which lets the clock through only in
a cycle that reads or writes the macro (the chip select's cycle), with ``scan_en`` on its
test enable.

Spare cells
-----------

From release 1.2 the block carries 1,003 spare cells in 59 clusters, so that a later change
of function can be made in the metal layers alone. Each cluster holds two ``sdfrtp_2``, two
each of ``inv_2``, ``buf_2``, ``nand2_2`` and ``nor2_2``, one each of ``and2_2``,
``or2_2``, ``mux2_2``, ``xor2_1``, ``a21oi_1`` and ``o21ai_1``, and a ``conb_1`` tie cell, on
two rows. The clusters stand on a 12 x 8 grid over the core, off the macros and their halos,
and every register of the block lies within 250 um of one (186.6 um at most in this layout).
A drive-2 spare reaches that far without a repeater at the design's 0.75 ns slew limit.

Every input of a cluster, the flops' clock, reset, scan and data pins included, is tied to
the tie cell's ``LO`` output on the net ``spare_cCOLUMN_rROW_tie_lo``, and every output is
open; the tie cell's ``HI`` output is free too. A spare flop therefore sits in reset with
its clock low, and is on no scan chain. To use a spare, take its pins off the tie net and
wire them to the logic; a flop also needs its ``CLK`` on the clock net of the registers
around it and ``SCE`` on ``scan_en`` or tied low. ``toadflax_demod_spares.csv`` lists every
spare with its place, and ``make views`` writes it only after
``scripts/spare_inventory.py`` has found every planned spare present, fixed where it was
planned, tied and unused. The cells are named ``spare_cCOLUMN_rROW_CELL_N``.

Release 1.3 used 11 of them on release 1.2's layout. Releases 1.4 and 1.5 carry that
function in their own logic, so they use none, and ``make views`` writes the inventory of all 1,003 after
checking that each is present, fixed where planned, tied and unused.

What is not signed off
----------------------

* Scan capture at the core period is not timed. The correlators' two-cycle path gets one
  cycle there (see Test).
* SRAM timing, SRAM power and the IR drop are estimates from typical-only views.
* DRC and LVS treat the SRAMs as black boxes, and metal density was not checked.
* The timing models are written in mode ``func`` only, and leave out exceptions with
  ``-through`` or ``-to``. The read-back finds them from 0.165 ns more pessimistic than
  flat timing at ss, since the chip's 5% derate gets no common-path credit there, to 0.017 ns
  more optimistic at one port (run r29).
* Release 1.4's power goal, 7% under release 1.3 in the workload's steady window, is open:
  release 1.5 reads 127.100 mW against 123.556 mW.
* The mode SDCs set the port budgets through a helper of the sign-off command.
  ``toadflax_demod_func_flat.sdc`` in the views holds the same constraints as the timer
  read them, with reference clock pins in place of the helper.
* Three mutants in the clock-domain crossings survive the testbench (see the testbench's
  known gaps).
