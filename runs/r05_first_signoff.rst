r05: first routed layout and first whole sign-off
=================================================

The RTL of commit 477e78b went through the whole flow with the channel blockages of
commit 5c3a9b4, with global-route overflow let through and 24 detailed-route passes
(``make final`` with a settings file, 16 minutes 42 seconds on 8 threads). The route
stage's rule of commit 4cdff46, which judges the detailed route instead, came from this
run. The whole sign-off then ran on its DEF and GDS in both modes at the three corners
(``signoff run signoff/toadflax_demod.toml -D build=...``, 65 minutes on 8 cores).

Global routing read about 60,000 tracks of overflow, mostly on met1 and met3, yet the
detailed router closed to no marker in 10 minutes. The ECO round changed nothing, since
the repair refused every move on the routed database (RSZ-9933), and left the flow's own
extracted setup slack at -0.41 ns.

=====================================  ==============================================
Figure                                 r05
=====================================  ==============================================
die and core area                      3.1138 mm2, 2.9959 mm2 (sign-off's measure)
standard-cell area, instances          850,882 um2, 200,821 with taps and fill
utilization, final (cells over free)   56.0%
setup slack, ss_100C_1v60              -0.167 ns, 20 of 16,580 endpoints
hold slack, ff_n40C_1v95 / ss          +0.027 ns / +0.201 ns
core clock latency and skew, ss        5.05 ns, 0.665 ns (registers on port paths
                                       within the bound)
hold buffers                           419, 0.26% of the cell area (limit 8%)
power, workload                        124.6 mW, of which 46.4 mW in the SRAMs
static IR drop                         0.17% (2.97 mV), limit 3%
router markers, DRC markers            0, 32 (npc.2)
=====================================  ==============================================

The verdict was SIGNOFF FAIL, with 21 checks passing (lock, design, size, grid, bench,
equiv, placement, coverage, parasitics, corners, macros, constrained, exceptions, sdc,
routing, gatesim, power, ir, mutants, lvs, goals). The failures::

    FAIL  antenna      4 nets break an antenna rule: net18558 on met4 at
                       u_sample_mem_b.u_macro/clk1 (ratio 11490.93, at most 2773.88), ...
    FAIL  drc          rule/npc.2: 32 of 'npc.2 : min. npc spacing ...'
    FAIL  slack        setup/func/ss_100C_1v60: -0.16675 ns, u_input.cycle[1] to
                       u_input.u_farrow.square_q[15]; 20 of 16580 endpoints miss
    FAIL  clocks       slew/func/tt_025C_1v80: 162.26 ps (at most 150); 167 of 7950 pins
    FAIL  electrical   slew/func/ss_100C_1v60: 2623 pins over; worst scan_en_buf_1_515/A
                       7.715 ns (at most 0.75); port_buffers: 55 ports meet logic with
                       no buffer
    FAIL  structure    16 unread inputs not listed under [[allow]]
    FAIL  crossings    222 crossings with no [[crossing]] entry
    FAIL  rtl          1214 of 6366 registers' next states differ from the RTL
    ERROR record       runs/signoff.csv has no row for toadflax_demod

Diagnosis and what followed:

* structure and crossings: the configuration listed neither the unread port bits nor
  the crossings. Both were added (commit 67145c2) and both checks then passed on this
  layout.
* rtl: the run read an RTL tree in which a trial of per-branch correlators (run r06)
  was being edited, so the registers of the branch-metric unit had no partner. Run
  again on the frozen RTL with this layout, together with structure, crossings,
  placement, slack, clocks, power and ir, with ``--record`` (23 minutes), it passed::

      PASS  rtl          7 of 7 items passed, 1366 s
            note: not a full proof: 2075 of 24080 compare points rest on 20000 random
            cycles (u_bmu.corr_i[100], ...)
      N/A   record       7 figures were written to runs/signoff.csv, not compared

  The same run passed structure, crossings, placement, power and ir, and failed slack
  and clocks with the figures above. ``runs/signoff.csv`` holds its figures.
* electrical: the scan-enable tree hangs its top buffers on the port net across the
  die, under set_dont_touch, so no repair reached it; and the ports have no buffers.
* antenna: the tie cells of the SRAMs' unused port-1 pins stand far from the pins.
* drc: every npc.2 marker is an and2_0 abutting another cell (o21ai_0 or a decap).
* clocks: the tree aims at a 0.22 ns slew at the slow corner, which is 162 ps at the
  typical one.
* slack: the last setup misses are in the Farrow stages, the ACS metric registers, the
  loop filter and the correlator registers, all within 0.17 ns.

The project's own checks on the routed netlist of this run all passed: the scan-shift
simulation through all nine chains (960 or 961 flops each in core_clk, 263 in apb_clk),
the four-state reset simulation, the approved-cell audit of ``final.v`` and
``final.def`` (taps, ties, fill, clock and hold cells included), and the hold-buffer
share. Utilization was 48.10% entering placement and 56.0% at the end.

Note that the SRAMs have typical timing views only, so every path through them, and
their power, are estimates.
