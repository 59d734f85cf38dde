r18: release 1.1 layout and sign-off
====================================

The smaller branch-metric unit of run r17 (72,685 cells) went through the frozen outline
with the same floorplan. Four trials led to the flow that release 1.1 uses, and
``make signoff`` then ran on a fresh clone with an empty build folder. Every trial ran from
the synthesis of commit 87517df on 8 threads.

Placed timing
-------------

At placement, after the placement repair, on the flow's estimates at ss (``make
timing-place``, worst slack of each unit's endpoints in the 200 worst of ``core_clk``):

=================  ==============================  ==============================
Unit               release 1.0 (b72f539)           release 1.1 (trial t1)
=================  ==============================  ==============================
``u_bmu``          +0.365 ns                       +0.446 ns
``u_input``        +0.419 ns                       +0.377 ns
``u_acs_array``    +0.385 ns                       +0.381 ns
``u_loops``        +0.377 ns                       +0.384 ns
design             +0.365 ns                       +0.377 ns
utilization        58.90%                          55.98%
=================  ==============================  ==============================

The unit's own paths are shorter than before. The correlators, now on two cycles, have 3.9 ns
in hand at placement (``u_input.bmu_index5`` to ``u_bmu.corr_i[194]``).

Clock tree bound
----------------

Trials x1 and x3 share one placement and differ only in the tree's 300 um wire bound.

=====================================  ==================  ==================
Figure                                 x1, 300 um bound    x3, no bound
=====================================  ==================  ==================
tree latency, mean at ss (estimate)    5.68 ns             3.81 ns
skew at ss (estimate)                  0.21 ns             0.24 ns
global routes, after repair            -0.226 ns           -0.265 ns
pins over the slew limit there         92                  47
detailed route                         3 antenna rounds    clean in one pass
routed design, before the ECO          -0.259 ns, 162      -0.330 ns, 130
after the ECO                          -0.259 ns, 163      -0.132 ns, 53
=====================================  ==================  ==================

With the bound, the ECO's first round lost 1.4 ns and was dropped. Neither layout closed, and
both failed in the same places: nets of the register exchange, the loops and the register
file detoured at the east end of the logic band (a two-pin net of 90 um span routed as
666 um), and the derotator's multiply in ``u_input`` with 0.16 ns of skew against it.

Placement
---------

The reason lay in the placement. A map of each unit's dominant cells in 80 um squares
(``B`` branch metrics, ``A`` ACS, ``I`` front end, ``R`` register exchange, ``L`` loops, ``T``
traceback, ``G`` register file, the SRAMs above)::

    release 1.0                      x1 and x3                        t1
    |LIRRRRIAABBBBBBBB         |     |IIBBBBBBBBBBBBBBB         |     |LLTTBBBBBBBBBBBBB         |
    |LLTRRRAAABBBBBBBBBBBBBBBB |     |IIBBBBBBBBBBBBBBBAAARRRRO |     |LLTTBBBBBBBBBBBBBBBAARRRR |
    |LLRRRRAAABBBBBBBBBBBBBBBB |     |IBBBBBBBBBBBBBBBBAAAARRRL |     |LLIIBBBBBBBBBBBBBBBAAARRR |
    |LLRRRAAAABBBBBBBBBBBBBBBB |     |IBBBBBBBBBBBBBBBBAAAARRRL |     |IIIBBBBBBBBBBBBBBBBAAAARR |
    |IILIIAAAABBBBBBBBBBBBBBBB |     |IBBBBBBBBBBBBBBBBAAAATTTL |     |IIIBBBBBBBBBBBBBBBBAAAARR |
    |IIILAAAAABBBBBBBBBBBBBBBB |     |IIBBBBBBBBBBBBBBBAAAALLTL |     |IILBBBBBBBBBBBBBBBBAAAARR |
    |IIIGLAAAABBBBBBBBBBBBBBBB |     |IIIBBBBBBBBBBBBBBAAAALGGL |     |IILGBBBBBBBBBBBBBBBAAAAAA |
    |IIIGGAAABBBBBBBBBBBBBBBBB |     |                          |     |IILGGBBBBBBBBBBBBBBAAAAAA |

The pins of the south edge are placed at the floorplan, before any cell, and the pin placer
put the APB port, the clock and the reset at the west end for release 1.0's netlist and at
the east end for this one (``apb_psel`` at 260 um and at 1,851 um). Global placement followed
them, and with the branch-metric unit drawn west by its direct wires from the front end, the
register file, loops, register exchange and traceback crowded into the east end beside the
bit port. The floorplan now holds the APB port and the interrupt to 5-30% of the core width
from the west and the clock and the reset to 40-60% (trial t1): the register file and loops
sit beside the front end again, as in release 1.0.

=====================================  ==================
Figure                                 t1
=====================================  ==================
tree latency, mean at ss (estimate)    3.83 ns
global routes, after repair            0.000 ns, 17 pins
detailed route                         clean in one pass
routed design, before the ECO          +0.063 ns, 56 pins
after the ECO                          +0.063 ns, 56 pins
sign-off slack, electrical             -0.023 ns, 49 pins
=====================================  ==================

Detoured nets
-------------

The ECO's first round in t1 split 17 nets, moved 20 clocks and rerouted 586 nets, lost
0.22 ns and was dropped. Its 56 pins lay on long two-pin nets that the detailed route had
detoured to four or five times their span (``net2773``, 527 um span, 2,931 um of wire; the
sign-off's worst slew, 1.553 ns at ``antbuf42890/A``, is on it), and sign-off's one setup
miss ran across the die on such a wire, from ``u_regex.track_cos[3]`` to
``u_loops.u_detector.w1_i[10]``. Trial e1 routed the 106 nets over 300 um and over 2.5 times
their span again, alone, into t1's routed design::

    eco: routed design, setup 0.0629 ns at the slow corner, hold 0.0883 ns, 56 pins over the slew limit
    eco_rerouted: 6 pins over the slew limit (worst antbuf42892/A, 0.860 ns)
    eco: rerouted design, setup 0.5352 ns at the slow corner, hold 0.0878 ns, 6 pins over the slew limit
    eco: after round 1, setup 0.5364 ns, hold 0.0879 ns, 0 pins over a slew limit

Sign-off's slack and electrical checks then passed (setup +0.727 ns, hold +0.074 ns). The ECO
stage now begins with this step, and it stops the flow if the step leaves a rule marker.

Sign-off from an empty build
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit dcc2015, with the
``build`` link on an empty folder and 8 threads, from the sources to GDS and through the
whole sign-off. The layout repeats t1 with the rerouted nets of e1: the ECO log and the
final DEF's counts are those of e1. Synthesis and layout to GDS took 8 minutes and the sign-off 38::

    PASS  slack        45 of 45 items passed, 565 s
    PASS  drc          3 of 3 items passed, 2258 s
    PASS  mutants      2 of 2 items passed, 1691 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS toadflax_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed in the same run: scan shift on all nine chains, the
four-state reset check on the RTL and both netlists, the cell audit of ``final.v`` and
``final.def`` (190,702 instances, none outside the list) and the hold-buffer share.
``runs/signoff.csv`` holds this run's figures. It records one figure more than release 1.0,
``multicycles``, for the correlators' exception.

Release 1.0 against release 1.1, each from its own empty-build sign-off (r15 and this run):

===========================================  =================  =================
Figure (sign-off's measure unless named)     1.0, run r15       1.1, this run
===========================================  =================  =================
synthesized cells (without the SRAMs)        83,782             72,679
``u_bmu`` / ``u_acs_array`` / ``u_input``    48,956 / 15,261    38,230 / 14,953
                                             / 7,256            / 7,285
``u_regex`` / ``u_loops`` / ``u_traceback``  5,152 / 4,299      5,079 / 4,278
                                             / 1,202            / 1,183
``u_regs`` / ``u_out_fifo`` / others         992 / 331 / 339    996 / 347 / 334
registers                                    7,956              7,912
cell area                                    965,761 um2        904,459 um2
utilization entering placement               48.71%             46.80%
utilization after the flow (final area)      63.36%             59.44%
power at tt (estimate)                       129.8 mW           126.7 mW
setup, func, ss / tt / ff                    +0.085 / +4.802    +0.727 / +3.979
                                             / +5.044 ns        / +4.522 ns
hold, func, ss / tt / ff                     +0.399 / +0.194    +0.349 / +0.168
                                             / +0.100 ns        / +0.074 ns
setup, shift, ss                             +10.918 ns         +10.889 ns
core clock latency, mean, ss / tt / ff       5.83 / 3.18        4.18 / 2.31
                                             / 2.04 ns          / 1.50 ns
core clock skew, ss / tt / ff                0.76 / 0.42        0.47 / 0.26
                                             / 0.28 ns          / 0.15 ns
port skew                                    0.28 ns            0.18 ns
clock-pin slew at tt                         122 ps             110 ps
hold-buffer share of cell area               0.54%              0.14%
static IR drop, VPWR / VGND (estimate)       0.15% / 0.17%      0.15% / 0.17%
worst SRAM data-pin transition, ss           0.58 ns            0.61 ns
wire length                                  5.08 m             4.90 m
mutants caught, all / control                93.3% / 95%        93.3% / 95%
===========================================  =================  =================

"Others" is the sequencer and the top level. Utilization after the flow is the final area
report's cells and taps over the free core. The worst setup path is now a projection in
the branch-metric unit (``phase_cos[2]`` to ``branch_metric[11]`` of unit 7, code 2); the
correlators no longer appear among the worst paths. The worst hold path is a scan input
into the status snapshot, at +0.074 ns in the fast corner, 26 ps less than release 1.0's.
The same three mutants in the clock-domain crossings survive.

Starting utilization
--------------------

The CI dry run of this release failed the floorplan check: 46.80% of the free core enters
placement against the target of 48% +- 1. The outline is kept from the first RTL freeze and
the cells shrank, and the floorplan script reports that the netlist alone would ask for a
core of 1973.86 x 1517.76 um. The miss is listed in ``signoff/pending`` as
``start_utilization``, and the floorplan check now reports a listed miss as open (exit 0,
verdict OPEN). It fails on the same placement without the row, and on release 1.0's
placement (48.71%) with the row, since a listed item that passes must be removed.
