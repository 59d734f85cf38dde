r12: whole sign-off passes
==========================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 9d3e508, from the sources to GDS and
through the whole sign-off in both modes at the three corners, in 44 minutes. The layout
was already built: ``make final`` takes about 8 minutes to the routed design and 3.5
minutes for the ECO, fill and GDS on 8 threads. The project's own checks passed: scan shift on all
nine chains of ``final.v``, the four-state reset check on the RTL and both netlists, the
cell audit of ``final.v`` and ``final.def``, and the hold-buffer share (0.53%, limit 8%).

The command's verdict::

    PASS  electrical   19 of 19 items passed, 1217 s
    PASS  slack        45 of 45 items passed, 1219 s
    PASS  clocks       16 of 16 items passed, 1627 s
    PASS  lvs          12 of 12 items passed, 2248 s
    PASS  drc          3 of 3 items passed, 2446 s
    PASS  mutants      2 of 2 items passed, 2585 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS toadflax_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

In the ECO the routed design's -0.336 ns, 33 pins over the slew aim and 2 tree pins over
0.22 ns became -0.026 ns, none and none by the flow's extraction, in three rounds: 59 capture
registers were clocked later, 14 detoured nets were split and 2 tree nets got a buffer.

================================  =========================  =========================
Figure (sign-off's measure)       r10                        r12
================================  =========================  =========================
setup, func, ss / tt / ff         +0.176 ns at ss            +0.098 / +4.664 / +4.957 ns
hold, func, ss / tt / ff          +0.087 ns at ff            +0.365 / +0.191 / +0.095 ns
setup, shift, ss                  --                         +10.933 ns
clock latency, skew at ss         --                         5.68 ns, 0.83 ns
port skew                         --                         0.23 ns
clock-pin slew at tt              --                         107 ps
slew, capacitance, fanout         port buffer missing        clean
DRC, LVS                          13 npc.2, clean            clean, clean
cell area                         958,360 um2                953,646 um2
power at tt (estimate)            128.8 mW                   128.9 mW
static IR drop (estimate)         --                         0.165% (2.97 mV)
================================  =========================  =========================

Notes that sign-off printed, which bound what the pass covers:

* Paths through the SRAMs rest on their typical views, so power, IR drop and those paths are
  estimates. The SRAMs are black boxes to DRC and LVS, and density was not checked.
* The RTL comparison rests on 20,000 random cycles for 2,103 of 24,098 compare points (the
  correlator outputs of ``u_bmu``), and compares with ``scan_en`` at 0.
* Four mutants in the clock-domain crossings survive, as in run r09 (see the testbench's
  known gaps).

``signoff/pending`` keeps one row that sign-off does not judge: 83,782 synthesized cells
against the specification's ceiling of 76,000.
