Toadflax-DEMOD specification
============================

Toadflax-DEMOD is a 32-state trellis demodulator for ARTM Tier II multi-h CPM. It
takes 12-bit complex samples at two per symbol from the digital down-converter and
delivers decided bits, two per symbol, to the LDPC decoder. Tier II alternates the
modulation indices 4/16 and 5/16 on quaternary symbols with a three-symbol raised-cosine
(3RC) frequency pulse. The demodulator truncates the pulse to one symbol and carries
the previous two symbols of each survivor as decision feedback, so a trellis state is
the phase index ``k`` (phase kπ/16, k = 0..31).

The block is one flat level, ``toadflax_demod``, built on sky130_fd_sc_hd restricted
to the approved cell subset, with six SRAM macros. This document is the specification
that the RTL, the reference model and the testbench are written from. Ports and
registers are tabulated in the interface document (*Toadflax-DEMOD interface*).

Rates and sizing
----------------

The ACS unit count ``ACS_UNITS`` is 8. A symbol takes four cycles of ``core_clk``
(one *symbol slot*), so at 78 MHz the block sustains 19.5 Msym/s and 39 Mbit/s. The
exact ceiling at the 12.82 ns period is 2 bits / (4 x 12.82 ns) = 39.0016 Mbit/s.

Units
-----

==================  ==============================================================
Instance            Function
==================  ==============================================================
``u_sequencer``     symbol slot counter, run, stall and idle-slot control,
                    input-wait flag
``u_input``         AXI4-Stream skid buffer and sample FIFO, cubic Farrow
                    interpolator with timing NCO, carrier derotator, index
                    sequence, sample-memory writes and detector reads
``u_bmu``           64 correlators for the current index, per-branch select,
                    phase projection, registered branch-metric bus
``u_acs_array``     8 ACS units, double-banked path metrics and survivor
                    symbols, decision word, best-state select, set offset
``u_regex``         register exchange, 8 symbols deep, tracking decision
``u_traceback``     decision-memory writer, traceback, block reversal
``u_out_fifo``      output buffer control and the bit port
``u_loops``         carrier, timing and index detectors, loop filters
``u_regs``          APB register file, clock-domain crossings, interrupt
==================  ==============================================================

The SRAM wrappers stand at the top level as ``u_sample_mem_a``, ``u_sample_mem_b``,
``u_decision_mem_lo``, ``u_decision_mem_hi``, ``u_out_mem_lo`` and ``u_out_mem_hi``.

Number formats
--------------

All arithmetic is two's complement integer. ``x >>> n`` is an arithmetic shift right
(floor division by 2^n). ``round(v)`` means floor(v + 0.5). ``sat(v, lo, hi)`` clamps.
``wrap16(v)`` keeps the low 16 bits and reads them as signed. Symbol codes ``d`` are
0..3 for the symbol values ``a = 2d - 3`` (-3, -1, +1, +3). The index numerator ``m``
is 4 or 5; an index bit of 1 means m = 5.

=====================  ========  ===========================================
Quantity               Width     Range or scale
=====================  ========  ===========================================
input sample x         12 s      nominal amplitude 1024
interpolated y         12 s      saturated
derotated r            12 s      saturated; stored as 16 s in the sample memory
BMU sample u           10 s      r >>> 2
coefficient C, S       6 s       round(31 cos), round(31 sin)
sine table             8 s       round(127 cos), round(127 sin), 256 angles
correlation zI, zQ     13 s      
branch metric BM       14 s      13 s projection plus the set offset
path metric            16        wraps; compared by wrapped difference
detector terms e       12 s      per sample
carrier error e_c      13 s
timing error e_t       14 s
loop integrators F, T  24 s      saturated
carrier step ω         16        wraps, units of 2π/65536 per sample
timing step δ          14 s      -8192..8191, units of 2^-16 input samples
=====================  ========  ===========================================

Symbol-level behaviour
----------------------

The reference model and the RTL agree at this level. Symbols are numbered
j = 0, 1, 2, ... from the release of the core reset. Every rule below is written in
symbols, and the pipeline holds as a whole during stalls, so stalls never change a
value.

Index sequence
~~~~~~~~~~~~~~

Symbol 0 has m = 4. Each later symbol has the other index, ``m_j = 9 - m_(j-1)``,
unless an index correction makes it a repeat, ``m_j = m_(j-1)`` (see `Index loop`_).

Interpolator
~~~~~~~~~~~~

Input samples x[0], x[1], ... arrive in order. The interpolator makes two outputs a
symbol, k = 2j and 2j + 1, with a base index ``b`` and a 16-bit fraction ``mu``, both 0
after reset. For each output, with δ the timing step of symbol j::

    acc = mu + 65536 + δ
    b   = b + (acc >> 16)          # 0, 1 or 2 new input samples
    mu  = acc & 0xFFFF
    y_k = farrow(x[b-1], x[b], x[b+1], x[b+2], mu >> 8)

The cubic Farrow interpolator is a Catmull-Rom spline on I and Q separately, with the
8-bit fraction ``f``::

    v = -xm1 + 3*x0 - 3*x1 + x2               # 2 c3
    v = ((v * f) >>> 8) + (2*xm1 - 5*x0 + 4*x1 - x2)
    v = ((v * f) >>> 8) + (x1 - xm1)
    v = (v * f) >>> 8
    y = sat((v >>> 1) + x0, -2048, 2047)

The first output therefore uses x[0] to x[3] with f = 0 and equals x[1].

Derotator
~~~~~~~~~

A 16-bit phase accumulator θ, 0 after reset, rotates each output by e^(-jθ) with a
256-entry table, ``i = θ >> 8``, ``cs = round(127 cos(2πi/256))`` and
``sn = round(127 sin(2πi/256))``::

    rI = sat((yI*cs + yQ*sn) >>> 7, -2048, 2047)
    rQ = sat((yQ*cs - yI*sn) >>> 7, -2048, 2047)
    θ  = (θ + ω_j) mod 65536          # after each of the symbol's two outputs

The BMU sample is ``u = r >>> 2``.

Sample memories
~~~~~~~~~~~~~~~

Symbols of index 4 store their two derotated samples in ``u_sample_mem_a`` and those
of index 5 in ``u_sample_mem_b``, as the word ``{rQ[15:0], rI[15:0]}`` (each sign
extended) at address ``{n_m[7:0], s}``. ``n_m`` counts the symbols of that index since
reset, and s is the sample number. While symbol j is written, the detector reads the
two words at ``{n_m - 4, s}`` of the same memory. When the indices have alternated for
the last eight symbols these are the samples of symbol j - 8. Around an index repeat
they are not, and the model reproduces the same reads.

Correlators
~~~~~~~~~~~

For symbol j with index m, the correlators use the coefficient table of m. A
coefficient is defined for the three symbols that shape the phase in the symbol
interval, (d0, d1, d2) for symbols j, j - 1 and j - 2, and for the sample s::

    q(t)  = t/6 - sin(2πt/3)/(4π)                 # t in symbols
    c0[s] = 2 q(s/2)
    c1[s] = 2 q(1 + s/2) - 1
    c2[s] = 2 q(2 + s/2) - 1
    ψ     = (π/16) (m a0 c0[s] + (9 - m) a1 c1[s] + m a2 c2[s])
    C     = round(31 cos ψ)
    S     = round(31 sin ψ)

The correlator for (d0, d1, d2) sums both samples before the shift::

    zI = (Σ_s uI_s C_s + uQ_s S_s) >>> 4
    zQ = (Σ_s uQ_s C_s - uI_s S_s) >>> 4

The table is generated by the model's table script and committed as an RTL package.

The correlators read the front end's BMU sample and index registers, which load at the end
of cycle 3 of a running slot, and the correlation registers load at the end of cycle 1 of
the next running slot. Nothing that the correlators read changes at the end of cycle 0, so
they have two cycles, a multicycle path of 2 in the constraints. The assertion
``correlator_inputs_held`` in ``u_bmu`` checks that hold in every simulation. Built in one
cycle, from registers of their own loaded at the end of cycle 0, the correlators took 20,765
cells and were the design's slowest path. In two cycles they take 10,211 (run r17).

Branch metrics
~~~~~~~~~~~~~~

State p after symbol j - 1 goes under the symbol code d to the state
``(p + m_j a) mod 32``. Its branch uses the correlation named by d and by the
survivor symbols of p, ``z(d, sv1[p], sv2[p])``, and projects it onto the phase of p
with ``Cp = round(31 cos(πp/16))`` and ``Sp = round(31 sin(πp/16))``::

    BM = ((zI*Cp + zQ*Sp) >>> 6) + offset

The offset is 128 on the branches out of the lagging set, and 0 otherwise (see
`Parity sets`_).

ACS
~~~

Every state s gets four candidates, one for each code d, from the predecessor
``p_d = (s - m_j a) mod 32``::

    cand_d = (pm[p_d] + BM_d) mod 65536

The compare uses the wrapped difference, ``x beats y`` when wrap16(x - y) > 0, in a
fixed tree: w01 is 1 if cand_1 beats cand_0, else 0; w23 is 3 if cand_3 beats cand_2,
else 2; the winner is w23 if cand_w23 beats cand_w01, else w01. State s then takes
the new metric cand_win, the decision d = win, and the survivor symbols
``sv1[s] = win``, ``sv2[s] = sv1[p_win]``. Path metrics, survivor symbols and register
exchange contents are 0 after reset.

Parity sets
~~~~~~~~~~~

A branch under m = 5 changes the parity of the state and a branch under m = 4 keeps
it. With P_j the parity of the number of index-5 symbols among symbols 0..j, the
label ``L = s[0] xor P_j`` of a state s after symbol j is the same along every path,
so the states form two sets of 16 that never meet in an ACS.

After each symbol the best metric of each set is found by a balanced tree over its 16
states in increasing state order, where the right operand wins only if it beats the
left. The overall best is the best of label 1 if it beats the best of label 0, else
the best of label 0. The lag flag is then set from ``g = wrap16(best0 - best1)``:
label 1 lags if g > 16384, label 0 lags if g < -16384, and neither lags otherwise.
The flag computed after symbol j sets the offsets of symbol j + 3; symbols 0 to 2 get
none.

Register exchange
~~~~~~~~~~~~~~~~~

Each state holds eight symbol codes in a 16-bit word, the newest in bits [1:0]. After
symbol j, ``R[s] = ((R[p_win] << 2) | win) & 0xFFFF``. For j >= 7 the tracking
decision of symbol n = j - 7 is taken from the overall best state B after symbol j:
its code is ``R[B][15:14]``, and the state before symbol n is::

    p = (B - Σ_(i=0..7) m_(j-i) a(R[B][2i+1:2i])) mod 32

Detectors
~~~~~~~~~

The detector of symbol n uses its tracking decision d0, the two previous tracking
decisions d1 and d2 (0 before there are any), the state p, m = m_n, and the two
samples read back for it (u = r >>> 2)::

    wI  = (uI*Cp + uQ*Sp) >>> 5
    wQ  = (uQ*Cp - uI*Sp) >>> 5
    e_s = (wQ*C_s - wI*S_s) >>> 5          # coefficient of (m, d0, d1, d2, s)
    e_c = e_0 + e_1
    F_0 = 3 ((9 - m) a1 + m a2)
    F_1 = m a0 + 4 (9 - m) a1 + m a2
    e_t = (e_0*F_0 + e_1*F_1) >>> 6

Loop filters
~~~~~~~~~~~~

Both loops are second order. A disabled loop takes its error as 0. After the
detector of symbol n::

    F = sat(F + ((e_c*256) >>> KI), -2^23, 2^23 - 1)
    ω = wrap16((F >>> 8) + (e_c >>> KP))
    T = sat(T - ((e_t*256) >>> TKI), -2^23, 2^23 - 1)
    δ = sat((T >>> 8) - (e_t >>> TKP), -8192, 8191)

Symbol j uses the ω and δ of the update from the detector of symbol j - 13. Symbols 0
to 12 use 0.

The reset values of the gains were chosen with the reference model for a loop delay
of 13 symbols (*Reference model*, section "Default loop settings"):

===============  =====  ============================================
Register field   Reset  Loop
===============  =====  ============================================
KP, KI           3, 11  carrier: damping 0.86, 0.0067 rad a symbol
TKP, TKI         2, 12  timing: damping 0.67, 0.0013 rad a symbol
INDEX_THRESHOLD  28800  index: see `Index loop`_
===============  =====  ============================================

Index loop
~~~~~~~~~~

The overall best metric grows by the branch metric of the decided path. With the
wrong index alignment the reference phases do not follow the signal, and the growth
falls. The growth also scales with the received amplitude, so the loop weighs it
against the magnitude of the samples that gave it.

After each symbol j, ``W = W + wrap16(best_j - best_(j-1))`` (best_(-1) = 0) and
``A = A + a_j``, where a_j sums a magnitude estimate of symbol j's two BMU samples::

    p   = max(|uI|, |uQ|)
    q   = min(|uI|, |uQ|)
    mag = max(p, p - (p >> 3) + (q >> 1))       # 3% under to 1% over |u|
    a_j = mag(u_0) + mag(u_1)

At each symbol with j mod 64 = 63 the window closes: if the hold-off count is above 0 it
is decremented; otherwise, if the index loop is enabled and
``2016 W < INDEX_THRESHOLD (A >> 4)``, a correction is made, the hold-off count is set
to 2 and the correction count increments. W and A are then cleared. The hold-off count
is 1 after reset, so the first window is never judged. A correction at window end j
makes symbol j + 6 repeat the index of symbol j + 5. Both products are signed and fit in
38 bits.

A averages 32,110 without noise and 32,366 at 14 dB for a signal at the nominal
amplitude, close to 16 x 2016 = 32,256, so INDEX_THRESHOLD is the threshold of W at the
nominal amplitude and scales with the received amplitude. The index decision therefore
depends on the ratio of W to A alone. Without noise that ratio, scaled as
``2016 W / (A >> 4)``, averages 30,414 in the right alignment and 28,889 in the wrong
one, 5% apart. Noise raises A more than W, so the ratio falls at low SNR in both
alignments. With the default threshold and the reference model's offsets (1e-4
cycles/sample, 1 rad, 0.3 sample, 50 ppm), a window is corrected at these rates:

=========  =================================  ====================================
Eb/N0      Right alignment (6,220 windows)    Wrong alignment (1,220 windows)
=========  =================================  ====================================
no noise   0                                  34%
16 dB      0                                  46%
14 dB      2 (0.03%)                          54%
12 dB      0.37%                              67%
10 dB      3.6%                               80%
8 dB       26%                                93%
=========  =================================  ====================================

Each false correction costs about three windows of wrong alignment. Below about 12 dB
you should clear CTRL[2] once the block has locked. Because the decision rests on the
ratio of W to A, these rates hold at any amplitude. The *Reference model* guide (section
"Default loop settings") gives the runs, the acquisition times over 100 runs of each
start, and a sweep from 0.90 to 1.10 of the nominal amplitude.

Traceback and output
~~~~~~~~~~~~~~~~~~~~

The decision word of symbol j is written at address j mod 256, states 0-15 in
``u_decision_mem_lo`` and 16-31 in ``u_decision_mem_hi``, with state s in bits
[2(s mod 16)+1 : 2(s mod 16)]. Output block b holds symbols 64b to 64b + 63. Its
traceback starts once symbol T = 64b + 159 is written, from the overall best state
after T, and runs for j = T down to 64b::

    d = decision of the current state in the word of symbol j
    if j < 64b + 64: output symbol j is d
    state = (state - m_j a(d)) mod 32

Output word w of block b holds symbols 64b + 8w to 64b + 8w + 7, symbol 64b + 8w + i
in bits [2i+1:2i] as the Gray code ``d xor (d >> 1)``. Words leave the bit port in
block order and word order. The output buffer is a ring of 1024 words at address
(8b + w) mod 1024, and a block becomes readable once all its eight words are written.

When the samples stop, the last four symbols whose samples were taken stay undecided, so
SYMBOL_COUNT stops four short of them. Block b leaves only once the decision word of
symbol 64b + 159 is written, in slot 64b + 162, and that slot runs only after
B + 7 samples have arrived, B being the model's base after symbol 64b + 162 (2j + 2
after symbol j with no timing step). Without a timing step block b therefore needs
128b + 333 samples, and the last symbols of a stream come out only after up to 333
further samples of any value.

Cycle schedule
--------------

A symbol slot has cycles 0 to 3. The sequencer decides in cycle 3 what the next slot
does: it runs, it stalls (every symbol-rate register holds) or it is an idle slot
(the same, except that the branch-metric select and projection recompute). Every
per-symbol value that passes between units is loaded at the end of a running slot and
held for the next running slot.

======  ====================================================================
Slot    Work on symbol j
======  ====================================================================
j - 1   interpolator pipeline starts with the ω and δ of symbol j
j       interpolation, derotation, sample-memory writes; BMU samples loaded
j + 1   correlators (cycles 0 and 1); select and projection of the first two classes
j + 2   ACS pass, one class a cycle, in the order of the class table
j + 3   decision word, best-state select, lag flag, register exchange
j + 4   tracking decision of symbol j - 7; index detector
======  ====================================================================

Unit j of the ACS array handles state 4j + c in the cycle of class c = k mod 4.
Branch metrics are selected two cycles ahead of the class's ACS cycle and projected
one cycle ahead. The class order repeats over four symbols:

=========  =======  ============
Symbol     Index    Class order
=========  =======  ============
4i         4/16     1, 3, 0, 2
4i + 1     5/16     0, 2, 1, 3
4i + 2     4/16     0, 2, 1, 3
4i + 3     5/16     1, 3, 0, 2
=========  =======  ============

The row counts symbols from the last restart. An index repeat restarts the rotation at
the first row of the repeated index (row 4i for m = 4, row 4i + 1 for m = 5), after
one idle slot. With this order every survivor symbol that a select reads was written
at least one cycle before. The schedule script in ``model/`` checks this exhaustively.

The tracking decision of symbol n, with the cosine and sine of its state p from the
projection table, is loaded at the end of slot n + 10 and used by the detector in slot
n + 11; the loop update is loaded at the end of slot n + 11, and the
interpolator pipeline of symbol n + 13 starts in slot n + 12. From the interpolator
output of symbol n to the derotation that its correction reaches is at most 56 cycles,
the bound of 8 symbols plus 24 cycles.

Registers
---------

The APB register file holds the control registers (CTRL, CARRIER_GAIN, TIMING_GAIN,
INDEX_THRESHOLD), the interrupt registers (IRQ_ENABLE, IRQ_STATUS), an identifier of the
register map (ID), and read-only status taken from the core (STATUS, SYMBOL_COUNT,
BEST_METRIC, CARRIER_FREQ, TIMING_FREQ, INDEX_CORRECTIONS, BLOCK_COUNT, STALL_COUNT).
Offsets, fields, reset values and error responses are tabulated in *Toadflax-DEMOD
interface*, section "Registers". The two STATUS bits are specified under `Input wait`_.

Throughput and latency
----------------------

=====================================  ============  ==================================
Figure                                 Budget        Measured
=====================================  ============  ==================================
decided-bit rate, steady state         39.0 Mbit/s   39.0016 Mbit/s, no stalled slot,
                                                     bench run ``test=workload``
carrier loop, interpolator output to   56 cycles     54 cycles, front-end unit
the derotation that its correction                   testbench
reaches
decision-memory depth in use           256 symbols   248 at most, by the hold rule
=====================================  ============  ==================================

The carrier loop's 56 cycles are the 8-symbol decision delay (32 cycles) and 24 cycles
of pipeline. The schedule above uses 54: the tracking decision of symbol n leaves the
register exchange in slot n + 10, the detector and loop filter take slot n + 11, and
the interpolator pipeline of symbol n + 13 starts in slot n + 12.

Memories and port slots
-----------------------

Each macro is used through port 0, one access a cycle. Port 1 is deselected.
Read data is registered in the wrapper in the cycle after the read, by a register
that the pipeline stall does not gate.

The wrapper clocks its macro through a clock gate that opens only in cycles with an
access, with ``scan_en`` on its test enable. The macro's view charges the same energy for
every clock edge, selected or not, so an idle cycle costs as much as an access without
the gate. In the steady part of the workload the sample memories are accessed in half the
cycles, the decision memories in seven of eight and the output buffer in one of sixteen
(runs record r25). The gate's enable is the access request that also drives the chip
select, so it is timed like any other enable. Data, address and select inputs keep their
timing to the macro's clock, which the tree balances with the registers around it.

================================  ===============================================
Memory                            Accesses
================================  ===============================================
``u_sample_mem_a`` / ``_b``       the memory of symbol j's index, in slot j: writes
                                  of samples 0 and 1 and the two detector reads
``u_decision_mem_lo`` / ``_hi``   one write a symbol; the traceback reads in every
                                  other cycle, stalled or not
``u_out_mem_lo`` / ``_hi``        eight writes a block from the traceback; reads
                                  for the bit port in the remaining cycles
================================  ===============================================

The macros have typical-corner timing views only, and their tables end at an input
transition of 0.04 ns. Every figure on a path through an SRAM (setup, hold and access time
at the slow and fast corners, and at any edge slower than 0.04 ns) is therefore an estimate,
read by extrapolation from the typical view with a 10% derate on each side. The layout holds
the address and mask inputs to a transition of 0.2 ns and the other inputs to the design's
0.75 ns, and the integration notes give the worst transition at each pin group. The SRAMs' power, and the IR drop that rests on it, are estimates for the same reason.

The pipeline stalls at a slot boundary when the next slot would write a decision word
over one that an unfinished traceback still needs, that is when the symbols written
less 64 times the oldest unfinished block reach 248. A traceback starts only when the
output buffer has eight free words. The bit port reads up to four words out of the ring
ahead of ``bit_ready`` (three in its prefetch buffer and one on ``bit_data``), and frees
their space in the ring.

The sample FIFO in ``u_input`` and the prefetch buffer of the bit port in ``u_out_fifo``
are register arrays read by index. Every read whose value is used stays inside its array:

==================================  =======  =======  =========================================
Read                                Entries  Indices  Why
==================================  =======  =======  =========================================
sample FIFO shift, entry i + p      10       0 to 9   only kept entries are used, and the FIFO
into entry i                                          holds at most 10 samples
sample FIFO, sample before the      10       0 to 2   entry p - 1, with p from 1 to 3
head
prefetch buffer head                3        0 to 2   the head wraps from 2 to 0 and moves only
                                                      when a word is taken
==================================  =======  =======  =========================================

Here p is the number of samples that a symbol takes, 1 to 3 for any timing step. The
FIFO never holds more than 10 samples, because ``s_axis_tready`` is registered and set
only while the count after the cycle plus the sample accepted in it stays below 10. A slot
runs only when 7 or more samples were present in cycle 3 of the slot before, and nothing
is taken before cycle 2, so the sample before the head is always a filled entry. The
testbench runs of ``tb/run_bench.sh`` bind a bound check into both buffers, which fails a
run on any used read outside these ranges. It takes both depths from the RTL, so it still
applies if you resize either buffer.

Size and floorplan
------------------

The first synthesis set the size at 82,671 cells, of which the branch-metric unit has
49,765, against a plan of 38,000. The planned size is corrected from that report, and
neither ``ACS_UNITS`` nor the function is cut. After the long paths were taken out of
the RTL the design has 81,677 cells and 7,950 registers, and 668,805 um2 of standard
cells (runs record r03).

The outline follows from the starting utilization. Utilization is the standard-cell
area that enters global placement (scan flops, clock gates and taps included, repair and
tree buffers not) over the core area less the SRAMs and their 10 um halos. With the
figures of r03:

=================================  ============
Item                               Area (um2)
=================================  ============
synthesized standard cells         668,805
added by the scan swap             58,282
taps (1.64% of the row area)       25,520
entering placement                 752,607
free core (48.10%)                 1,564,524
SRAMs with halos                   1,474,596
core                               3,039,120
=================================  ============

At 1.3:1 this gives a core of 1988.12 x 1528.64 um and a die of 2008.36 x 1550.40 um, with
10 um between core and die. The SRAMs stand in two rows of three along the north edge,
in columns that follow the data flow: sample memories (683.1 um wide) at the west, decision
memories (479.78 um) in the middle and the output buffer (455.3 um) at the east. Column A
is mirrored so that every macro's port-0 pins face the channel east of it. The macro
arrangement alone needs a core 1778.18 um wide (three columns, two 60 um channels and two
20 um strips), so the cells set the width and the channels grow to about 160 um. The
upper row's top edge lies 0.8 um above a multiple of 6.9 um below the 20 um north strip,
and the lower row at least 60 um below it. The logic band south of the macros is about
600 um tall.

The outline was frozen with the RTL at commit 477e78b. The RTL changed once more, for the
reset crossings and the timing NCO's adders, inside the same outline, which releases 1.0
and 1.1 kept.

A later RTL change needs a reason from a report, a review finding or a failing test,
named in its commit. Release 1.1 changed the branch-metric unit for the size ceiling, inside
the same outline. Synthesis then gives 72,679 cells without the SRAMs (83,782 in release
1.0), of which ``u_bmu`` has 38,230 (run r17). The RTL froze again at commit 87517df, and
with that netlist the kept outline left 46.80% entering placement. Release 1.2 therefore
freezes the outline that the same floorplan script solves for release 1.1's netlist
(649,126 um2 of cells, 57,520 um2 of scan increase, 24,529 um2 of taps, 48.06% of a free
core of 1,521,250 um2), with the macros, channels, strips and pins placed by the same rules
(run r20):

=======  ============  ============  ============  =========================
Outline  Width (um)    Height (um)   Area (mm2)    Releases
=======  ============  ============  ============  =========================
die      1994.10       1539.52       3.0700        1.2
core     1973.86       1517.76       2.9959        1.2
die      2008.36       1550.40       3.1138        1.0 and 1.1
core     1988.12       1528.64       3.0391        1.0 and 1.1
=======  ============  ============  ============  =========================

From release 1.2 the layout carries spare cells for later changes in the metal layers alone:
59 clusters of 17 approved cells each (two ``sdfrtp_2``, inverters, buffers, two-input
gates, a 2:1 mux, an XOR, an AOI and an OAI gate, and a tie cell), 1,003 cells and
9,154 um2, on a regular grid over the standard-cell area, with every register within 250 um
of a cluster. They enter after global placement, so the 48% above leaves them out; with them
48.67% of the free core is taken. The Layout flow document (Spare cells) gives the plan.

The met5 supply straps stand 180 um apart. The lowest SRAM is 397.5 um tall and its own
supply stripes end about 5 um inside its edges, so any pitch under 194 um puts two straps
of each net across every macro.

Clocks, resets and modes
------------------------

========  ===========  ========  ========
Clock     Port         func      shift
========  ===========  ========  ========
core_clk  ``clk``      12.82 ns  40 ns
apb_clk   ``apb_clk``  40 ns     40 ns
========  ===========  ========  ========

The clocks are asynchronous. ``rst_n`` resets the ``core_clk`` domain and ``apb_rst_n``
the ``apb_clk`` domain. Each is asserted asynchronously in its own domain and released
through a two-flop reset synchronizer, which ``test_mode`` bypasses.

Control registers live in the APB domain and cross to the core as held values,
qualified by a toggle through a synchronizer. Status crosses back as a snapshot with
request and acknowledge, and the core takes a new snapshot only after the acknowledge
has returned. The core's copy of the control registers belongs to ``apb_rst_n``, and
the APB copy of the status, its handshake and the interrupt event synchronizers belong
to ``rst_n``. A core reset alone therefore keeps the programmed control, and an APB
reset alone returns the core's control copy to its defaults.

A reset never clears a register of the other domain asynchronously, because that
domain keeps running and samples the register on its own edges. Each reset is caught
in the other domain by a reset synchronizer of that clock, which asserts at once and
so holds a pulse of any length, and a second two-flop synchronizer turns it into a
synchronous clear. The clear takes effect on the fourth edge of the receiving clock
after the reset is asserted at the latest, and ends within five edges of its release.
The core snapshot has no reset, so that it stays still while the APB side may be
copying it, and after a core reset the core answers only a request that has risen since,
so a handshake that a short reset cut off finishes on the old snapshot. An interrupt event synchronizer has three stages, so the clear always
arrives before a toggle that the core reset has flipped back, and a reset never
raises an interrupt. A control write that the APB reset interrupts within three core
cycles can leave a mix of old and new bits in the core's copy for up to four cycles.
Each bit is then sampled by one register only, so every reader sees the same value.

While the core is in reset, ``s_axis_tready`` and ``bit_valid`` are low. While the APB
domain is in reset, ``apb_pready`` is low. A core event that arrives while the APB domain
is in reset, up to the second ``apb_clk`` edge after ``apb_rst_n`` rises, is lost. An APB access to a status register completes
with ``apb_pslverr`` high while the clear from ``rst_n`` is on in the APB domain, which
covers the core reset with the delays above.

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. Mode ``shift`` holds both at 1,
with both clocks at 25 MHz. There are nine scan chains, 0 to 7 in ``core_clk`` and 8 in
``apb_clk``. Clock gates are sdlclkp cells in the ``clock_gate`` wrapper with
``scan_en`` on the test enable.

Input wait
----------

Firmware can tell a slot lost because the input stage had too few samples from one lost
because the output buffer held the pipeline. ``u_sequencer`` holds the register
``input_wait`` for this. At the decision in cycle 3 of every slot it loads 1 when the
first symbol has started and the input stage is not ready, and 0 otherwise. It therefore
reads 1 exactly when the last decided slot is one that STALL_COUNT counts and the input
stage could not supply it, whether or not the output hold was also on. ``rst_n`` clears it
with the other sequencer registers.

The status snapshot and its APB copy are 167 bits wide, with ``input_wait`` in the top
bit (166) above the output hold. The bit is captured and copied with the other fields,
and the copy's synchronous clear from ``rst_n`` clears it too, so it reads 0 after a core
reset as every other status field does. STATUS reads the copy of ``input_wait`` in bit 1
and that of the output hold in bit 0. ID reads 0x54460101, whose low byte is the revision
of the register map (0x00 for the map without STATUS[1]).

The two STATUS bits coincide only in a narrow window. The output hold rises on a
decision write, so only in a running slot, and the input FIFO pops only in running
slots. With the input stopped first, no decision is written and the hold never rises,
so STATUS reads 0x2. With ``bit_ready`` low first, the hold rises while the FIFO still
fills, and the input stage stays ready, so STATUS reads 0x1 once the FIFO is full. STATUS
reads 0x3 only when the running slot whose decision write raises the hold also leaves
fewer samples than the next slot needs, that is when the input stops within one or two
samples of that slot. Both bits then stay set until the input or ``bit_ready`` returns.

Release 1.3 added ``input_wait`` to release 1.2's layout in the metal layers, with spare
cells, and the sources carry it from then on.
