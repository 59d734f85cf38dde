r09: whole sign-off of the reset-clear RTL
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit f42725e: the whole flow from
synthesis (83,788 cells) to GDS, the scan-shift and four-state reset checks, and sign-off in
both modes at the three corners, in 41 minutes on this machine. The layout is the release
netlist of run r08 with the ECO that keeps only its improving rounds.

The verdict was SIGNOFF FAIL with 25 checks passed. Three checks failed only because rows
of ``signoff/pending`` had nothing left to cover, and two misses remained::

    FAIL  slack        fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row
    FAIL  clocks       fail pending/slew/*/tt_025C_1v80: nothing fails under the pending row
    FAIL  record       fail pending/*: nothing fails under the pending row toadflax_demod:record
    OPEN  electrical   fail slew/func/ss_100C_1v60: 2 pins over; worst antbuf59061/A 0.7622 ns
    OPEN  drc          fail rule/npc.2: 30 of 'npc.2 : min. npc spacing ...'

The scan shift passed on all nine chains and the four-state reset check passed on the RTL
and both netlists.

================================  ===============================  =========================
Figure (sign-off's measure)       r05                              r09
================================  ===============================  =========================
setup, func, ss / tt / ff         -0.167 / +4.142 / +4.556 ns      +0.123 / +3.888 / +4.472 ns
hold, func, ss / tt / ff          +0.201 / +0.062 / +0.027 ns      +0.361 / +0.129 / +0.038 ns
setup, shift, ss                  +11.075 ns                       +10.904 ns
clock-pin slew at tt              162 ps (167 pins over 150 ps)    126 ps
clock latency, skew at ss         not recorded                     5.12 ns, 0.83 ns
slew over 0.75 ns                 2,623 pins                       2 pins (0.762 ns)
DRC                               32 npc.2                         30 npc.2
LVS, antennas, routing            clean, 4 nets, clean             clean, clean, clean
cell area                         850,882 um2                      950,540 um2
power at tt                       124.6 mW                         127.8 mW
static IR drop                    0.17%                            0.17% (2.97 mV)
================================  ===============================  =========================

Power and IR drop rest on the SRAMs' typical views and the 6 mW a macro of the limits, so
they are estimates.

Causes and fixes
----------------

* npc.2. Every marker is an ``and2_0`` that the placer had mirrored, so its own left edge,
  which run r05's fix padded, faced right against a decap or another cell. A check of every
  pair of the cells in use, in both orientations, against the kit's layouts found no other
  pair that breaks the rule. The flow now pads ``and2_0`` on both sides.
* Slew. The two pins are on one net that the router detoured to 1,258 um for a 159 um span.
  The flow's extraction read it at 0.71 ns and sign-off's at 0.762 ns, so the ECO's slew
  repair now aims at 0.68 ns. On a copy of this run's routed database that ECO left no pin
  over the limit at sign-off, with setup +0.122 ns and hold +0.038 ns (sign-off subset).
* The rows for setup, clock slew and the record were removed from ``signoff/pending``.

Mutants
-------

Four mutants survive, all in the clock-domain crossings, where the effect is a change of
timing that a simulation without delays does not show at the ports: ``ctrl_write`` stuck
at 1 or inverted in the toggle's update, ``seen_toggle`` stuck at 0 in the control
crossing, and ``request`` stuck at 1 in the status copy's enable. The mutants check still
passes, and the testbench lists them as known gaps.
