r26: release 1.4
================

Commit ca51b3c was cloned afresh, with an empty build folder beside it, and built and
checked on 8 threads (layout) and 6 sign-off jobs::

    make THREADS=8 SIGNOFF_JOBS=6 signoff SIGNOFF_FLAGS=--record

The run took 2 h 15 min: synthesis and layout to the final GDS 1 h 10 min, the project's own
checks a few minutes, sign-off 61 min. ``runs/signoff.csv`` holds its figures.

Layout
------

Synthesis gave 73,072 cells, 7,915 of them registers (73,066 by sign-off's count, without
the six macros), with draw 1. Through the timing ECO the layout gives trial g1's figures
(run r25), where both report them:

- spares: 1,003 cells in 59 clusters, every register within 186.2 um of one at placement;
- sizing after the clock tree: 17,531 cells down, cell area 922,652 to 878,924 um2, setup
  +0.462 ns on placement estimates;
- detailed route: 0 rule markers and 0 antenna violations;
- timing ECO: setup +0.236, hold +0.072 ns by the flow's extraction, 2 pins over the slew
  limit (the worst ``split_buffer44579/A`` at 0.803 ns), where g1's sign-off failed
  electrical on one split buffer;
- load ECO, which now also takes the driver of a net over the slew limit one size up::

      eco_load: 0 pins over their capacitance limit, 1 over the slew limit, setup 0.2364 ns, hold 0.0716 ns
      eco_load: 1 drivers of nets over the slew limit one size up
      eco_load: 1 buffers placed or resized, 2 nets to route again
      eco_load: 0 antenna violations, 0 rule markers
      eco_load: after the buffers, 0 pins over their capacitance limit, 0 over the slew limit, setup 0.2364 ns, hold 0.0716 ns

The project's checks on the final layout (the cell audit on the routed netlist and on the
final DEF, 191,007 instances each)::

    audit_cells: PASS, every instance is an approved cell or an SRAM macro
    hold_share: 430 hold buffers, 2057.0 um2 of 895496.4 um2 standard-cell area
    hold_share: 0.23% (limit 8.0%)
    spare_inventory: largest distance from a register to a cluster 184.1 um (u_sample_mem_b.read_data\[20\]$_DFF_PP0_), 7915 registers, reach 250 um
    spare_inventory: PASS, all 1003 planned spares are present, fixed where planned, tied and unused
    scan_shift: PASS, 9 of 9 chains pass
    reset_x: PASS (rtl), PASS (netlist) for the synthesized and the routed netlist
    check-eco-load-fails: PASS, the load ECO stopped on the pin that no buffer brings under its limit
    check-eco-load-route-fails: PASS, the load ECO stopped on the route it could not finish
    check-used-spares-fails: PASS, both checks rejected a spare flop named as used but left tied
    power_breakdown: PASS, the rows add up to power_mw
    check-power-breakdown-fails: PASS, the breakdown rejected the table without the unit

The load ECO's route stop failed as it should on its fault (a 6 fF limit on
``u_sample_mem_a`` ``dout0[9]`` and walls round the new buffer)::

    eco_load: 0 antenna violations, 158 rule markers
    FLOW FAIL: the load buffers did not route clean

The scan chains are eight of 956 flops on ``clk`` and one of 267 on ``apb_clk``.

Sign-off
--------

::

    OPEN  goals        2 of 3 items passed, 0 s
            fail power_mw: 128.05 (at most 123.56) [open: ...]
    SIGNOFF OPEN toadflax_demod (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check but the goals passed: design, size, structure, equiv, crossings, grid, bench
(16 of 16), parasitics, electrical, slack, corners, antenna, power, clocks, constrained,
exceptions, sdc, placement, coverage, macros, routing, ir, gatesim (24 of 24), mutants (93.3%,
control 95%, the three known crossing survivors), rtl, lvs and drc. The goal on ``power_mw``
is open and listed in ``signoff/pending``. The clone had no locked limits beside it, so the
lock was not compared in this run; the same clone with the locked limits beside it passed
``--only lock`` (3 of 3 items) on the same commit, and the release run below compares it.

Figures, release 1.3 (run r23; power from run r24) against release 1.4, sign-off:

==============================  ==============  ==============
Figure                          Release 1.3     Release 1.4
==============================  ==============  ==============
setup, func, ss                 +0.275 ns       +0.456 ns
setup, func, tt                 +4.761 ns       +4.024 ns
setup, func, ff                 +5.050 ns       +4.558 ns
hold, func, ss                  +0.369 ns       +0.388 ns
hold, func, tt                  +0.191 ns       +0.142 ns
hold, func, ff                  +0.095 ns       +0.062 ns
setup, shift, ss                +10.550 ns      +10.860 ns
core_clk mean arrival, ss       4.006 ns        4.265 ns
core_clk skew, ss               0.392 ns        0.663 ns
apb_clk mean arrival, ss        1.627 ns        1.652 ns
clock slew at tt                126 ps          131 ps
cells synthesized               72,474          73,066
standard-cell area              889,563 um2     896,475 um2
wire                            5,201,983 um    4,945,910 um
IR drop VPWR, VGND              0.14%, 0.16%    0.14%, 0.15%
power, steady window, tt        132.856 mW      128.052 mW
power, whole run, tt            126.692 mW      121.457 mW
==============================  ==============  ==============

The whole-run figure of release 1.4 comes from sign-off's power check alone on the same
layout, with the window and the goal taken out of a copy of the configuration::

    signoff run whole.toml --only power -j 2 --out whole -D build=build
    figures: power_mw=121.46

Power
-----

In the steady window, by figure (mW):

====================  ============  ============  ========
Figure                Release 1.3   Release 1.4   Change
====================  ============  ============  ========
``power_mw``          132.856       128.052       -4.804
``macro_power_mw``    46.371        41.085        -5.286
clock                 12.050        11.985        -0.065
sequential            19.633        19.717        +0.084
combinational         54.802        55.266        +0.464
internal              45.084        40.809        -4.275
switching             51.699        51.169        -0.530
leakage               0.074         0.074         0.000
====================  ============  ============  ========

Over the whole run release 1.4 reads 121.457 mW: macros 40.639, clock 11.292, sequential
18.152, combinational 51.374, internal 37.806, switching 47.576 and leakage 0.074 mW.

``make power-breakdown`` on this run::

    By cell kind (SRAMs with their fixed share)
                                     cells  internal switching  leakage  total mW  share
    clock buffers and nets             952     4.542     6.226   0.0000    10.768   8.4%
    clock gates                        332     0.989     0.206   0.0000     1.195   0.9%
    flops                             7915    15.058     4.659   0.0001    19.717  15.4%
    logic                            87929    15.212    39.988   0.0003    55.201  43.1%
    hold buffers                       430     0.053     0.033   0.0000     0.086   0.1%
    SRAMs                                6    40.955     0.056   0.0735    41.085  32.1%
    spares                            1003     0.000     0.000   0.0000     0.000   0.0%
    fill, tap, decap, diodes         92440     0.000     0.000   0.0002     0.000   0.0%

    By top-level unit
                                     cells  internal switching  leakage  total mW  share
    top level (added by the flow)   118948     9.077    28.511   0.0003    37.588  29.4%
    u_bmu                            38027    15.949    14.704   0.0001    30.652  23.9%
    u_acs_array                      14647     4.077     4.537   0.0001     8.614   6.7%
    u_decision_mem_lo                   59     7.461     0.065   0.0095     7.536   5.9%
    u_decision_mem_hi                   56     7.453     0.050   0.0095     7.513   5.9%
    u_sample_mem_a                      59     7.155     0.023   0.0177     7.196   5.6%
    u_sample_mem_b                      51     7.127     0.015   0.0177     7.160   5.6%
    u_out_mem_lo                        26     6.103     0.002   0.0095     6.115   4.8%
    u_out_mem_hi                        26     6.104     0.001   0.0095     6.114   4.8%
    u_input                           7217     3.058     1.634   0.0000     4.692   3.7%
    u_regex                           4979     1.042     0.860   0.0000     1.903   1.5%
    u_loops                           4248     0.901     0.593   0.0000     1.494   1.2%
    u_traceback                       1147     0.799     0.161   0.0000     0.961   0.8%
    u_regs                            1049     0.174     0.006   0.0000     0.180   0.1%
    u_out_fifo                         320     0.169     0.003   0.0000     0.172   0.1%
    u_sequencer                        145     0.152     0.005   0.0000     0.157   0.1%
    u_core_reset_sync                    3     0.007     0.000   0.0000     0.007   0.0%

Against release 1.3's table in run r24 the largest changes are the SRAMs, -5.286 mW (output
buffer -1.37 mW a macro, sample memories -1.08 and -1.11, decision memories -0.18 and
-0.14), the clock tree -0.251 mW, and three rises: the flow's cells at the top level
+0.934 mW, the branch-metric unit +0.414 mW and the clock gates +0.163 mW (37 more,
the six SRAM gates among them). The front end fell by 0.593 mW. Release 1.3's own
per-instance table was not kept, so these changes are taken from the two printed tables.
The sizing's share cannot be read from this run alone: on the fold's netlist it saved 2.61
mW (trial d3, run r25), and the new synthesis of the gated sources gives a different netlist.

Release bars
------------

On release commit ad5a1ca, which adds only documents, the picture and the figures of this
run to ca51b3c, in the same build folder, with the locked limits beside the clone::

    signoff run signoff/toadflax_demod.toml --release -j 6 --out build/signoff/release -D build=build
    PASS  lock         3 of 3 items passed, 0 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail power_mw: 128.05 (at most 123.56) [open: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL toadflax_demod (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

A release run takes the pending goal as failed. Every other check passed again, the lock
and the record of the 16 figures among them, with the same figures as above.

Views
-----

``make views check-views-fails`` in the same build folder on commit ca51b3c built every view
from the layout and the sign-off run above, read each back and wrote the inventory of all
1,003 spares::

    check_views: GDS: top cell toadflax_demod, 1994.1 x 1539.52 um, 160 pin labels for 160 LEF pins, 0 misplaced
    check_views: LEF: 158 signal pins and 2 supply pins (21 met5 straps), size 1994.1 x 1539.52 um, obstructions on li1, met1, met2, met3, met4, nwell, pwell
    check_views: flat func ss_100C_1v60: setup 0.456 ns, hold 0.388 ns
    check_views: model ss_100C_1v60: 272 port checks against the flat timing, from -0.161 to +0.019 ns, 0 budgeted ports without a path
    check_views: PASS, every view was read back and agrees
    spare_inventory: PASS, all 1003 planned spares are present, fixed where planned, tied and unused
    check-views-fails: PASS, the read-back rejected both faulty views

The worst SRAM pin transitions at ss are ``addr0`` 0.166, ``din0`` 0.549, ``csb0`` 0.363,
``web0`` 0.367 and ``clk0`` 0.157 ns, ``clk0`` now behind each macro's clock gate.

``make views`` on the release commit found every view up to date and rebuilt none.

Not run: no metal density check.
