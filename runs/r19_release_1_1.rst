r19: release 1.1 and its views
==============================

Release 1.1 is the layout of commit dcc2015, built and signed off in run r18 on a fresh clone
with an empty build folder, and released from commit 0449bb2, which adds only documents, the
recorded figures and the emptied pending list to it. In the same clone and build folder:

1. ``make signoff SIGNOFF_FLAGS=--record`` on dcc2015 (run r18): SIGNOFF PASS, 29 checks
   passed, the record check writing ``runs/signoff.csv``.
2. ``signoff run signoff/toadflax_demod.toml --release`` on 0449bb2, in 35 minutes: SIGNOFF
   PASS, 30 checks passed, the record check comparing every figure with r18's.
3. ``make views`` on 0449bb2, in 4 minutes: every view built and read back, and ``make
   check-views-fails`` showed the read-back rejecting an abstract without ``bit_valid`` and a
   typical model in place of the slow one.

``signoff/pending`` is empty, so nothing stands open under the release bars. The release
verdict::

    PASS  drc          3 of 3 items passed, 1794 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS toadflax_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

Views
-----

The read-back (``reports/read_back.txt``)::

    GDS: top cell toadflax_demod, 2008.36 x 1550.4 um, 160 pin labels for 160 LEF pins, 0 misplaced
    LEF: 158 signal pins and 2 supply pins (21 met5 straps), size 2008.36 x 1550.4 um, obstructions on li1, met1, met2, met3, met4, nwell, pwell
    netlists: 190702 instances in each, 6 SRAM macros on vccd1/vssd1, 190702 of 190702 instances on VPWR and VGND
    SPEF ss_100C_1v60: 102504 nets, 1119.3 pF of wire (+0.0% from sign-off)
    flat func ss_100C_1v60: setup 0.727 ns, hold 0.349 ns
    model ss_100C_1v60 setup: worst port slack 2.520 ns over 136 ports
    model ss_100C_1v60: 272 port checks against the flat timing, from -0.158 to +0.014 ns, 0 budgeted ports without a path
    model ff_n40C_1v95 hold: worst port slack 0.076 ns over 136 ports
    read-back PASS

=============  ==================  ==================  =========================
Corner         Flat setup / hold   Model worst port    Model less flat, per port
               (ns)                setup / hold (ns)   (ns)
=============  ==================  ==================  =========================
ss_100C_1v60   0.727 / 0.349       2.520 / 0.354       -0.158 to +0.014
tt_025C_1v80   3.979 / 0.168       4.839 / 0.171       -0.090 to +0.008
ff_n40C_1v95   4.522 / 0.074       5.778 / 0.076       -0.060 to +0.005
=============  ==================  ==================  =========================

Excerpts of ``reports/summary.txt`` (* marks estimates that rest on the SRAMs'
typical-only views)::

    func   ss_100C_1v60  setup     0.727  u_bmu.g_unit[7].g_code[2].u_branch.phase_cos[2]$_DFF_P_ to u_bmu.g_unit[7].g_code[2].u_branch.branch_metric[11]$_DFF_P_ (core_clk)
    func   ff_n40C_1v95  hold      0.074  scan_in[2] to u_regs.u_status_crossing.snapshot[158]$_DFF_P_ (core_clk)
    func   ss_100C_1v60  bit_*     input  setup     2.514  bit_ready
    func   ss_100C_1v60  s_axis_*  input  hold      0.627  s_axis_tvalid

    rail   drop mV  drop %  worst at
    VPWR      2.72*  0.150  u_decision_mem_lo.u_macro (1118.03, 857.75)
    VGND      2.97*  0.170  u_sample_mem_b.u_macro (371.91, 1310.53)

The before-and-after table of releases 1.0 and 1.1 is in run r18.

Open, not run, or resting on estimates
--------------------------------------

* Scan capture at the core period is not timed, and the correlators' two-cycle path gets a
  single cycle there (design review R17). The integration notes ask for capture at the
  shift clock or for the correlation flops to be masked.
* The same three mutants in the clock-domain crossings survive as in release 1.0.
* SRAM timing, SRAM power and the IR drop are estimates from typical-only views.
* The timing models cover mode ``func`` only.
* The CI dry run after the release found the starting utilization at 46.80% against 48%.
  The outline is unchanged, so this holds for the released layout too. Later commits list
  it in ``signoff/pending`` as ``start_utilization`` (run r18).
