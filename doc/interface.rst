Toadflax-DEMOD interface
========================

This page lists what you see at the ports and registers of ``toadflax_demod``. The
behaviour behind them is in the specification (*Toadflax-DEMOD specification*).

Ports
-----

==================  =====  ========  ======  ==========================================
Port                Dir    Clock     Edge    Function
==================  =====  ========  ======  ==========================================
``clk``             in     --        south   core clock, 78 MHz
``rst_n``           in     async     south   core reset, active low
``s_axis_tdata``    in     core_clk  west    sample: I in [11:0], Q in [27:16], signed,
                                             bits [15:12] and [31:28] are ignored
``s_axis_tvalid``   in     core_clk  west    sample valid
``s_axis_tready``   out    core_clk  west    sample accepted when high with tvalid
``bit_data``        out    core_clk  east    16 decided bits, 8 symbols
``bit_valid``       out    core_clk  east    word valid
``bit_ready``       in     core_clk  east    word accepted when high with bit_valid
``apb_clk``         in     --        south   APB clock, 25 MHz, asynchronous to clk
``apb_rst_n``       in     async     south   APB reset, active low
``apb_psel``        in     apb_clk   south   APB select
``apb_penable``     in     apb_clk   south   APB enable
``apb_pwrite``      in     apb_clk   south   APB write
``apb_paddr``       in     apb_clk   south   byte address [11:0], word aligned
``apb_pwdata``      in     apb_clk   south   write data
``apb_prdata``      out    apb_clk   south   read data
``apb_pready``      out    apb_clk   south   high in every access phase, low in reset
                                             and until the third ``apb_clk`` edge after
                                             ``apb_rst_n`` rises
``apb_pslverr``     out    apb_clk   south   error response
``irq``             out    apb_clk   south   level interrupt, registered: follows
                                             OR(IRQ_STATUS & IRQ_ENABLE) one
                                             ``apb_clk`` cycle later
``scan_en``         in     --        south   scan shift enable, 0 in function
``test_mode``       in     --        south   reset synchronizer bypass, 0 in function
``scan_in[8:0]``    in     --        south   scan chain inputs
``scan_out[8:0]``   out    --        south   scan chain outputs
==================  =====  ========  ======  ==========================================

Sample port
-----------

A sample is accepted in every cycle in which ``s_axis_tvalid`` and ``s_axis_tready``
are both high. The demodulator expects two samples a symbol at a nominal amplitude of
1024. ``s_axis_tready`` is low during the core reset and while the sample FIFO is full,
which includes every stall of the symbol pipeline.

Bit port
--------

A word leaves in every cycle in which ``bit_valid`` and ``bit_ready`` are both high.
``bit_data`` holds eight symbols. Symbol i of the word (i = 0 is the earliest) stands in
bits [2i+1:2i] as the Gray code of its value, with the code's high bit in bit 2i+1:

=======  ==========  ========
Symbol   bit 2i+1    bit 2i
=======  ==========  ========
-3       0           0
-1       0           1
+1       1           1
+3       1           0
=======  ==========  ========

For example, +3 followed by seven symbols of -3 gives 0x0002, and the symbols -3, -1, +1,
+3, +3, +1, -1, -3 give 0x1EB4. ``bit_data`` and
``bit_valid`` are stable while ``bit_valid`` is high and ``bit_ready`` is low.
``bit_valid`` is low during the core reset. After a core reset the first word holds
symbols 0 to 7 of the samples that arrive after the reset.

Registers
---------

All registers are 32 bits wide. Reserved bits read 0. An access to an unmapped
address, a write to a read-only register, and any access to a status register
(0x020 to 0x03C) while the core alone is in reset complete with ``apb_pslverr`` high
and do nothing. The APB side sees a core reset from the fourth ``apb_clk`` edge after
``rst_n`` falls at the latest until at most the fifth edge after it rises. Until then a
status read returns the last copy, and afterwards every status register reads 0 until
the core's first snapshot arrives. Every access completes in its first access-phase cycle,
except one begun before the third ``apb_clk`` edge after ``apb_rst_n`` rises, which waits
for ``apb_pready``.

======  =================  ======  ============  =========================================
Offset  Name               Access  Reset         Fields
======  =================  ======  ============  =========================================
0x000   ID                 RO      0x54460101    identifier, [7:0] register-map revision
0x004   CTRL               RW      0x00000007    [0] carrier loop enable,
                                                 [1] timing loop enable,
                                                 [2] index loop enable
0x008   CARRIER_GAIN       RW      see below     [3:0] KP, [11:8] KI
0x00C   TIMING_GAIN        RW      see below     [3:0] TKP, [11:8] TKI
0x010   INDEX_THRESHOLD    RW      see below     [23:0] INDEX_THRESHOLD, signed
0x014   IRQ_ENABLE         RW      0x00000000    [0] index correction, [1] output stall
0x018   IRQ_STATUS         W1C     0x00000000    [0] index correction, [1] output stall,
                                                 set once when the output buffer starts to
                                                 hold the pipeline
0x020   STATUS             RO      0x00000000    [0] pipeline held for the output buffer,
                                                 [1] waiting for samples
0x024   SYMBOL_COUNT       RO      0x00000000    decision words written since the core
                                                 reset
0x028   BEST_METRIC        RO      0x00000000    [15:0] overall best path metric,
                                                 [20:16] its state
0x02C   CARRIER_FREQ       RO      0x00000000    [23:0] carrier integrator F, sign
                                                 extended to 32 bits
0x030   TIMING_FREQ        RO      0x00000000    [23:0] timing integrator T, sign
                                                 extended to 32 bits
0x034   INDEX_CORRECTIONS  RO      0x00000000    [15:0] index corrections
0x038   BLOCK_COUNT        RO      0x00000000    [15:0] output blocks written
0x03C   STALL_COUNT        RO      0x00000000    slots lost after the first symbol, to
                                                 input starvation or output hold
======  =================  ======  ============  =========================================

The default gains and threshold are the constants ``DEFAULT_CARRIER_KP``,
``DEFAULT_CARRIER_KI``, ``DEFAULT_TIMING_KP``, ``DEFAULT_TIMING_KI`` and
``DEFAULT_INDEX_THRESHOLD`` of the generated table package. INDEX_THRESHOLD is the index
loop's threshold on its window sum at the nominal amplitude, and the loop scales it with
the received amplitude (*Toadflax-DEMOD specification*, section "Index loop").

Control registers (0x004 to 0x010) are held in the APB domain. A write reaches the
core within 6 core cycles and takes effect at the next symbol that uses it. Status
registers (0x020 to 0x03C) read the latest snapshot, which the core takes as a whole,
so the fields of one read always belong to one snapshot.

IRQ_STATUS bits are set by core events and cleared by writing 1. A set and a clear in
the same APB cycle leave the bit set. An interrupt and the snapshot that shows its event
are not ordered: INDEX_CORRECTIONS can read the old count after IRQ_STATUS[0] is set.

Status
~~~~~~

A snapshot's fields belong to symbols counted back from its own SYMBOL_COUNT (S), as
in the table below. While symbols run, the snapshot can fall in the cycles of a slot
after the decision write that raised S and before the slot's end, which gives the
second figure. At rest every field has its first figure.

=================  ===========================  ==================================
Field              At rest                      While symbols run
=================  ===========================  ==================================
BEST_METRIC        after symbol S - 1           after symbol S - 1 or S - 2
CARRIER_FREQ,      after the detector of        after the detector of symbol S - 9
TIMING_FREQ        symbol S - 9, the model's    or S - 10, the model's values
                   value after symbol S - 1     after symbol S - 1 or S - 2
INDEX_CORRECTIONS  through the window that      through the window that ends at
                   ends at symbol S - 2 or      symbol S - 2 or earlier, or at
                   earlier                      S - 3 or earlier
=================  ===========================  ==================================

STATUS[0] reads 1 while the output buffer holds the pipeline. STATUS[1] reads 1 when the
last symbol slot that the core decided was lost because the input stage could not supply
it, after the first symbol started. That is a slot that STALL_COUNT counts, decided while
the input stage was not ready, whether or not the output was also held. It reads 0
otherwise, and 0 after a core reset as the other status fields do. Both bits are part of
the status snapshot, so STATUS and the other status registers of one read belong to one
snapshot.

At symbol rates below the maximum of 19.5 Msym/s the core waits for samples between
symbols, so in ordinary operation every such slot sets STATUS[1] and raises
STALL_COUNT. Read STATUS[1] as a sign that the core runs ahead of the input, not as a
fault.

STATUS reads 0x3 only when the running slot whose decision write raises the output hold
also leaves the input FIFO with fewer samples than the next slot needs. This happens
when the sample stream stops within one or two samples of that slot. If the input stops
first, no decision is written and STATUS reads 0x2. If ``bit_ready`` falls first, the
FIFO keeps filling and STATUS reads 0x1. Once set, both bits stay set until the samples
or ``bit_ready`` return.

Identifier
~~~~~~~~~~

ID names the register map, and its low byte is the revision of that map, so firmware
can tell from ID which fields it may read. ID does not change with a new layout.

=========  ==========  =====================================  ============================
Revision   ID          Releases                               Register map
=========  ==========  =====================================  ============================
0x00       0x54460100  1.0 to 1.2                             STATUS[0] only
0x01       0x54460101  1.3, and every release built from      as tabulated above, with
                       these sources                          STATUS[1]
=========  ==========  =====================================  ============================

Releases 1.1 and 1.2 kept the first map with layouts of their own. Release 1.3 added
STATUS[1] in the metal layers of release 1.2's layout, and the sources now carry it.
