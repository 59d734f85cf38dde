r16: hand-off views and release 1.0
===================================

Release 1.0 is the layout of commit 25a7125, built in run r15 on a fresh clone with an
empty build folder, and released from commit 6b330eb, which adds only documents and the
recorded figures to it. In the same clone and build folder:

1. ``make signoff SIGNOFF_FLAGS=--record`` on 25a7125 (run r15): SIGNOFF PASS, 29 checks
   passed, the record check writing ``runs/signoff.csv``. Scan shift, four-state reset, cell
   audit and hold share passed.
2. ``signoff run signoff/toadflax_demod.toml --release`` on 6b330eb, in 45 minutes:
   SIGNOFF PASS, 30 checks passed, the record check comparing every figure with r15's.
3. ``make views`` on 6b330eb, in 4 minutes: every view built and read back.

The release bars were read before the run: an item on the pending list fails instead of
standing open, only the design's own testbench counts for the mutants, faults marked for a
release are planted, and ``--record`` is refused. ``signoff/pending`` holds one row, the
project's own ``cell_ceiling``, which sign-off does not judge. No fault is marked for a
release, and the testbench is the design's own. The release verdict::

    PASS  drc          3 of 3 items passed, 2127 s
    PASS  mutants      2 of 2 items passed, 2264 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS toadflax_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

Views
-----

``make views`` wrote the GDS, LEF, a timing model and SPEF for each corner, both netlists and
the SDCs into ``build/views/``, with sign-off's reports of the release run beside them, and
read each one back (``reports/read_back.txt``)::

    GDS: top cell toadflax_demod, 2008.36 x 1550.4 um, 160 pin labels for 160 LEF pins, 0 misplaced
    LEF: 158 signal pins and 2 supply pins (21 met5 straps), size 2008.36 x 1550.4 um, obstructions on li1, met1, met2, met3, met4, nwell, pwell
    netlists: 199448 instances in each, 6 SRAM macros on vccd1/vssd1, 199448 of 199448 instances on VPWR and VGND
    SPEF ss_100C_1v60: 115762 nets, 1167.2 pF of wire (+0.0% from sign-off)
    flat func ss_100C_1v60: setup 0.085 ns, hold 0.399 ns
    model ss_100C_1v60 setup: worst port slack 2.642 ns over 136 ports
    model ss_100C_1v60 hold: worst port slack 0.419 ns over 136 ports
    model ss_100C_1v60: 272 port checks against the flat timing, from -0.232 to +0.020 ns, 0 budgeted ports without a path
    model ff_n40C_1v95 hold: worst port slack 0.105 ns over 136 ports
    read-back PASS

=============  ==================  ==================  =========================
Corner         Flat setup / hold   Model worst port    Model less flat, per port
               (ns)                setup / hold (ns)   (ns)
=============  ==================  ==================  =========================
ss_100C_1v60   0.085 / 0.399       2.642 / 0.419       -0.232 to +0.020
tt_025C_1v80   4.802 / 0.194       4.915 / 0.201       -0.132 to +0.012
ff_n40C_1v95   5.044 / 0.100       5.825 / 0.105       -0.085 to +0.008
=============  ==================  ==================  =========================

Every port meets its budget at every corner through the timing models under an empty top,
and the flat timing of each view equals sign-off's. ``make check-views-fails`` then showed the
read-back rejecting an abstract without ``bit_valid`` and a typical model in place of the
slow one.

Excerpts of the reports beside the views (``reports/summary.txt``; * marks estimates that
rest on the SRAMs' typical-only views)::

    func   ss_100C_1v60  setup     0.085  u_bmu.sample0_q[1]$_DFF_P_ to u_bmu.corr_q[817]$_DFF_P_ (core_clk)
    func   tt_025C_1v80  setup     4.802* u_out_mem_hi.u_macro to u_out_mem_hi.read_data[0]$_DFF_PP0_ (core_clk)
    func   ff_n40C_1v95  hold      0.100  apb_pwdata[4] to u_regs.threshold_reg[4]$_DFF_PP0_ (apb_clk)

    func   ss_100C_1v60  bit_*     input  setup     2.628  bit_ready
    func   ss_100C_1v60  s_axis_*  input  hold      0.543  s_axis_tvalid

    rail   drop mV  drop %  worst at
    VPWR      2.73*  0.150  u_decision_mem_lo.u_macro (1118.03, 857.75)
    VGND      2.97*  0.170  u_sample_mem_b.u_macro (371.91, 1310.53)

The cell audit of the routed netlist and the final DEF found 199,448 instances and none
outside the approved list. The SRAM pins' worst transitions at ss are 0.169 ns on the
address pins and 0.582 ns on the data pins.

Open, not run, or resting on estimates
--------------------------------------

* ``cell_ceiling`` (project's pending row): 83,782 synthesized cells against 76,000, from the
  branch-metric unit.
* Estimates: every path through an SRAM, the SRAMs' power (6 mW each), the block's power
  (129.8 mW at tt) and the static IR drop, because the SRAMs have typical views only, and
  their tables end at 0.04 ns of input transition.
* Not checked: the inside of the SRAMs in DRC and LVS, and metal density. The RTL comparison
  rests on 20,000 random cycles for 2,105 of 24,098 compare points (the correlators of
  ``u_bmu``).
* Three crossing mutants survive the testbench (see the testbench's known gaps).
* The timing models cover mode ``func`` only, and leave out exceptions with ``-through`` or
  ``-to``.
