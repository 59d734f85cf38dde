r29: release 1.5
================

Release 1.5 is the index loop's mend (runs r27 and r28) laid out in the frozen outline, released
from commit 143f049 (tag ``release-1.5``). Run
r28's netlist entered placement inside the floorplan check (48.76%) but stopped in the load
ECO. This run finds why, changes the two ECO stages, and builds and signs off commit 1bd8e59
from an empty build folder.

Diagnosis on run r28's databases
--------------------------------

A fresh clone of ec0b85c (run r28's sources and flow), built on 8 threads, repeated run r28
to the routed database: setup -1.015 ns on the first global routes, 227 pins over the slew
limit after the route stage's repair (the worst ``rebuffer2674/A`` at 1.764 ns), and 0 rule
markers after detailed routing. Read on the routed database with the layout tool:

- ``net2673``, driven by ``rebuffer2673`` at (1611.4, 280.2) um, has one load,
  ``rebuffer2674`` at (1296.7, 378.1) um, 412 um away. Its wire is 2,774 um long (met4
  1,024, met3 797, met2 629, met1 263 um) and carries three antenna diodes, one at
  (1608.6, 342.7) um and two at (1712.6 to 1715.8, 1044.5) um, in the channel between
  ``u_out_mem_lo`` and ``u_out_mem_hi``. The timing ECO routes again, alone, each net whose
  wire is over 2.5 times the span of its terminals, and counted the diodes among the
  terminals: with them the span is 1,183 um, so the net was never routed again, and it
  stayed the worst slew pin to the end of run r28. Counted without the diodes, by the
  driver, the loads and the ports, the routed design has 128 detoured nets against 127, and
  the one more is ``net2673``.
- After the timing ECO (with the span taken without diodes), ``din0[25]`` of
  ``u_decision_mem_lo`` read 0.843 ns against the stage's 0.68 ns. Its net, driven by the
  setup repair's ``rebuffer30346`` (``clkinv_8``) at (815.1, 552.2) um, runs 1,713 um (met1
  672, met4 539, met2 370, met3 105 um) to a pin at (1124.7, 645.5) um, 470 um of span with
  a split buffer: up the channel west of column B, along the macro's upper edge on met1 at
  y 1042.6 um, down its east side and back west under its lower edge at y 635 um. The round
  before had routed this net again and taken the same way, so routing it again does not
  shorten it. With the extracted wires, the driver read 0.703 ns as ``clkinv_16``,
  0.792 ns as ``inv_12`` and 0.720 ns as ``inv_16``, all over the 0.68 ns aim (``clkinv_16``
  also over sign-off's 0.75 ns once the 7% between the two extractions is added).

A trial before this diagnosis, on a clone of ec0b85c, held a partial placement blockage
(30% at most, x 1340 to 1530 um, y 430 to 548 um, the mouth of the channel between columns
B and C) during global placement alone. It made the global route worse, 19,051 congested
tiles against 14,106 (456 against 577 in the window round the corner of ``u_out_mem_lo``),
setup -0.799 ns and 451 pins over the slew limit on the repaired global routes, and 5,191
rule markers after detailed routing. It is not in the flow.

Changes (commit 1bd8e59)
------------------------

- The timing ECO judges a detour by the span of the net's driver, loads and ports, and
  takes the antenna repair's diodes off each detoured net before routing it again (the
  diodes beside the SRAM pins stay). The ECO's antenna passes put diodes where the new wire
  needs them.
- The load ECO gives each SRAM input pin over the slew limit a ``buf_4`` beside the pin,
  taking the pin and its diode, so that the long wire ends at a cell pin in the rows. The
  drivers of the other nets over the limit still go one size up.

Neither change touches synthesis, placement, the clock tree or the route stage: the routed
database is run r28's.

Layout
------

Commit 1bd8e59 was cloned afresh, with an empty build folder and the locked limits beside
it, and built and checked on 8 threads (layout) and 6 sign-off jobs::

    make THREADS=8 SIGNOFF_JOBS=6 signoff SIGNOFF_FLAGS=--record

The run took 45 min: synthesis and layout to the final GDS 16 min, the project's own
checks a few minutes, sign-off 25 min. ``runs/signoff.csv`` holds its figures.

Synthesis gave 73,852 cells, 7,966 of them registers (73,846 by sign-off's count, without the
six macros), as in run r28. By the layout's own logs:

- placement: 741,751 um2 of cells and taps entering placement, 48.76% of the free core,
  which the floorplan check passes; spares within 186.6 um of every register;
- sizing after the clock tree: 7,254 cells down, cell area 911,768 to 896,853 um2, setup
  +0.391 ns on placement estimates;
- global routes: setup -1.015 ns before repair, -0.173 ns after it, 227 pins over the slew
  limit; detailed route: 0 rule markers, 0 antenna violations (run r28's figures);
- timing ECO::

      eco: 9 antenna diodes taken off the detoured nets
      eco: 128 detoured nets routed again, 0 antenna violations, 0 rule markers
      eco: rerouted design, setup 0.3724 ns at the slow corner, hold 0.0969 ns, 49 pins over the slew limit
      eco: after round 1, setup 0.3656 ns, hold 0.0968 ns, 2 pins over a slew limit
      eco: after round 2, setup -0.2816 ns, hold 0.0968 ns, 3 pins over a slew limit
      eco: round 2 made matters worse, so the last kept design passes through

  Run r28's rerouted design had 52 pins over; round 1 now leaves ``split_buffer47168/A``
  (0.934 ns) and ``din0[25]`` of ``u_decision_mem_lo`` (0.843 ns);
- load ECO::

      eco_load: 0 pins over their capacitance limit, 2 over the slew limit, setup 0.3656 ns, hold 0.0968 ns
      eco_load: u_decision_mem_lo.u_macro/din0[25] buffered beside the pin by sky130_fd_sc_hd__buf_4
      eco_load: 1 drivers of nets over the slew limit one size up
      eco_load: 2 buffers placed or resized, 4 nets to route again
      eco_load: 0 antenna violations, 0 rule markers
      eco_load: after the buffers, 0 pins over their capacitance limit, 0 over the slew limit, setup 0.3656 ns, hold 0.0968 ns

- finish: 0 antenna violations, 0 routing rule markers; by the flow's extraction setup
  +0.362 ns (``core_clk``, ss), hold +0.097 ns (ff) and +0.454 ns (ss).

The same two ECO scripts (differing from the commit's in a comment alone), run first on a copy
of the ec0b85c clone's routed database, gave a final DEF with the same SHA-256 as this run's
(294b7335...): the flow repeats on 8 threads.

The project's checks on the final layout (the cell audit on the routed netlist and on the
final DEF, 188,380 instances each)::

    audit_cells: PASS, every instance is an approved cell or an SRAM macro
    hold_share: 405 hold buffers, 1656.6 um2 of 902388.0 um2 standard-cell area
    hold_share: 0.18% (limit 8.0%)
    spare_inventory: largest distance from a register to a cluster 186.6 um (u_sample_mem_b.read_data\[7\]$_DFF_PP0_), 7966 registers, reach 250 um
    spare_inventory: PASS, all 1003 planned spares are present, fixed where planned, tied and unused
    scan_shift: PASS, 9 of 9 chains pass
    reset_x: PASS (rtl), PASS (netlist) for the synthesized and the routed netlist
    check-eco-load-fails: PASS, the load ECO stopped on the pin that no buffer brings under its limit
    check-eco-load-route-fails: PASS, the load ECO stopped on the route it could not finish
    check-used-spares-fails: PASS, both checks rejected a spare flop named as used but left tied

The scan chains are eight of 962 or 963 flops on ``clk`` and one of 267 on ``apb_clk``.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    ...
    OPEN  goals        2 of 3 items passed, 0 s
            fail power_mw: 127.1 (at most 123.56) [open: ...]
    SIGNOFF OPEN toadflax_demod (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Every check but the goals passed: lock, design, size, structure, equiv, placement,
crossings, antenna, parasitics, electrical, slack, corners, grid, constrained, sdc,
exceptions, clocks, routing, bench (16 of 16, ``high_amplitude`` and the regenerated
``noisy`` case among them), power, coverage (lines 97.6%, branches 96.6%), ir, macros,
gatesim (24 of 24), lvs, mutants (93.3%, control 95%, the three known crossing survivors),
rtl and drc. The goal on ``power_mw`` is open and listed in ``signoff/pending``; the run
reads 127.10 mW, under release 1.4's 128.05 mW. With the locked limits beside the clone the
lock was compared in this run.

The project's power breakdown::

    power_breakdown: build/signoff/toadflax_demod: power_mw 127.100, over 594027.5 ns
    power_breakdown: PASS, the rows add up to power_mw
    check-power-breakdown-fails: PASS, the breakdown rejected the table without the unit

Figures, release 1.4 (run r26) against release 1.5, sign-off:

==============================  ==============  ==============
Figure                          Release 1.4     Release 1.5
==============================  ==============  ==============
setup, func, ss                 +0.456 ns       +0.618 ns
setup, func, tt                 +4.024 ns       +4.477 ns
setup, func, ff                 +4.558 ns       +4.841 ns
hold, func, ss                  +0.388 ns       +0.405 ns
hold, func, tt                  +0.142 ns       +0.169 ns
hold, func, ff                  +0.062 ns       +0.075 ns
setup, shift, ss                +10.860 ns      +10.722 ns
core_clk mean arrival, ss       4.265 ns        4.412 ns
core_clk skew, ss               0.663 ns        0.382 ns
apb_clk mean arrival, ss        1.652 ns        1.645 ns
clock slew at tt                131 ps          102 ps
cells synthesized               73,066          73,846
standard-cell area              896,475 um2     903,316 um2
wire                            4,945,910 um    4,908,401 um
IR drop VPWR, VGND              0.14%, 0.15%    0.14%, 0.15%
power, steady window, tt        128.052 mW      127.100 mW
power, whole run, tt            121.457 mW      120.481 mW
==============================  ==============  ==============

The whole-run figure comes from sign-off's power check alone on the same layout, with the
window and the goal taken out of a copy of the configuration::

    signoff run whole.toml --only power -j 2 --out build/whole -D build=build
    figures: power_mw=120.48

Power
-----

In the steady window, by figure (mW):

====================  ============  ============  ========
Figure                Release 1.4   Release 1.5   Change
====================  ============  ============  ========
``power_mw``          128.052       127.100       -0.952
``macro_power_mw``    41.085        41.089        +0.004
clock                 11.985        11.593        -0.392
sequential            19.717        19.754        +0.037
combinational         55.266        54.664        -0.602
internal              40.809        40.423        -0.386
switching             51.169        50.603        -0.566
leakage               0.074         0.074         0.000
====================  ============  ============  ========

Over the whole run release 1.5 reads 120.481 mW: macros 40.643, clock 10.887, sequential
18.187, combinational 50.764, internal 37.411, switching 46.996 and leakage 0.074 mW.

``make power-breakdown`` on this run::

    By cell kind (SRAMs with their fixed share)
                                     cells  internal switching  leakage  total mW  share
    clock buffers and nets             835     4.512     6.081   0.0000    10.593   8.3%
    clock gates                        278     0.822     0.178   0.0000     1.000   0.8%
    flops                             7966    15.060     4.693   0.0001    19.754  15.5%
    logic                            88215    15.039    39.568   0.0003    54.607  43.0%
    hold buffers                       405     0.033     0.023   0.0000     0.056   0.0%
    SRAMs                                6    40.955     0.061   0.0735    41.089  32.3%
    spares                            1003     0.000     0.000   0.0000     0.000   0.0%
    fill, tap, decap, diodes         89672     0.000     0.000   0.0002     0.000   0.0%

    By top-level unit
                                     cells  internal switching  leakage  total mW  share
    top level (added by the flow)   115321     8.542    27.968   0.0003    36.511  28.7%
    u_bmu                            37953    15.959    14.651   0.0001    30.611  24.1%
    u_acs_array                      14524     4.174     4.399   0.0001     8.573   6.7%
    u_decision_mem_lo                   56     7.454     0.067   0.0095     7.530   5.9%
    u_decision_mem_hi                   55     7.448     0.053   0.0095     7.510   5.9%
    u_sample_mem_a                      60     7.156     0.025   0.0177     7.199   5.7%
    u_sample_mem_b                      51     7.127     0.015   0.0177     7.159   5.6%
    u_out_mem_lo                        27     6.106     0.002   0.0095     6.117   4.8%
    u_out_mem_hi                        26     6.103     0.002   0.0095     6.115   4.8%
    u_input                           7671     3.059     1.768   0.0000     4.827   3.8%
    u_regex                           4996     1.028     0.827   0.0000     1.855   1.5%
    u_loops                           5024     0.975     0.665   0.0000     1.640   1.3%
    u_traceback                       1121     0.792     0.132   0.0000     0.924   0.7%
    u_regs                            1025     0.170     0.006   0.0000     0.175   0.1%
    u_out_fifo                         329     0.170     0.005   0.0000     0.175   0.1%
    u_sequencer                        138     0.152     0.019   0.0000     0.172   0.1%
    u_core_reset_sync                    3     0.007     0.000   0.0000     0.007   0.0%

Against release 1.4's table in run r26 the index loop's mend shows in ``u_loops``
(+0.146 mW, 776 cells more) and ``u_input`` (+0.135 mW, 454 cells more), and the flow's
cells at the top level fell by 1.077 mW, the clock gates by 0.195 mW (54 fewer) and the
clock tree by 0.175 mW. Release 1.4's per-instance table was not kept, so these changes are
taken from the two printed tables, and the run does not separate the netlist's share from
the layout's. Run r27, the mend's first synthesis, read 130.22 mW.

Views
-----

``make views check-views-fails`` in the same build folder built every view from the layout
and the sign-off run above, read each back and wrote the inventory of all 1,003 spares::

    check_views: GDS: top cell toadflax_demod, 1994.1 x 1539.52 um, 160 pin labels for 160 LEF pins, 0 misplaced
    check_views: LEF: 158 signal pins and 2 supply pins (21 met5 straps), size 1994.1 x 1539.52 um, obstructions on li1, met1, met2, met3, met4, nwell, pwell
    check_views: flat func ss_100C_1v60: setup 0.618 ns, hold 0.405 ns
    check_views: model ss_100C_1v60: 272 port checks against the flat timing, from -0.165 to +0.017 ns, 0 budgeted ports without a path
    check_views: PASS, every view was read back and agrees
    spare_inventory: PASS, all 1003 planned spares are present, fixed where planned, tied and unused
    check-views-fails: PASS, the read-back rejected both faulty views

The clock arrivals at the register clock pins (``reports/timing_digest.txt``, ns):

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

``make views`` on the release commit found every view up to date and rebuilt none.

Release bars
------------

On release commit 143f049, which adds only documents, the picture and the figures of this
run to 1bd8e59, in the same build folder, with the locked limits beside the clone::

    signoff run signoff/toadflax_demod.toml --release -j 6 --out build/signoff/release -D build=build
    PASS  lock         3 of 3 items passed, 0 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail power_mw: 127.1 (at most 123.56) [open: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL toadflax_demod (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

A release run takes the pending goal as failed. Every other check passed again, the lock
and the record of the 16 figures among them, with the same figures as above.

The worst SRAM pin transitions at ss are ``addr0`` 0.184, ``wmask0`` 0.002, ``din0`` 0.582,
``csb0`` 0.455, ``web0`` 0.430 and ``clk0`` 0.172 ns.

Not run: no metal density check.
