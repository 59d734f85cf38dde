r21: release 1.2
================

Commit a35e313 (the flow of run r20 with the load ECO stage) was cloned afresh, with an
empty build folder beside it, and built and signed off on 8 threads::

    make THREADS=8 signoff SIGNOFF_FLAGS=--record

The layout repeated trial t5 of run r20 figure for figure (repaired global routes
-0.291 ns, ECO +0.0727 ns setup and +0.0941 ns hold, one SRAM output buffered by the load
ECO). The project's checks in the same run::

    scan_shift: PASS, 9 of 9 chains pass
    reset_x: PASS (rtl), PASS (netlist) for the synthesized and the final netlist
    audit_cells: 188715 instances in build/layout/final.v, 0 outside the approved list
    hold_share: 292 hold buffers, 1332.5 um2 of 888649.8 um2 standard-cell area, 0.15%
    spare_inventory: 1003 spares in 59 clusters, 9154 um2, 1.03% of 888650 um2 of standard cells
    spare_inventory: largest distance from a register to a cluster 185.5 um (u_sample_mem_b.read_data\[20\]$_DFF_PP0_), 7912 registers, reach 250 um
    spare_inventory: PASS, all 1003 planned spares are present, fixed where planned, tied and unused

and the sign-off's last lines::

    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS toadflax_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures of this run. The spares needed no entry in the
sign-off configuration: structure, equivalence with the synthesized netlist, the RTL
comparison, LVS, placement and the gate-level bench passed with them.

Spare cells
-----------

``scripts/spare_inventory.py`` on the final DEF:

==========================  =====  ==========
Cell                        Count  Area (um2)
==========================  =====  ==========
``sdfrtp_2``                118    3,838.7
``inv_2``                   118    442.9
``buf_2``                   118    590.6
``nand2_2``                 118    738.2
``nor2_2``                  118    738.2
``and2_2``                  59     442.9
``or2_2``                   59     369.1
``mux2_2``                  59     664.4
``xor2_1``                  59     516.7
``a21oi_1``                 59     295.3
``o21ai_1``                 59     295.3
``conb_1``                  59     221.5
all                         1,003  9,153.8
==========================  =====  ==========

That is 1.03% of the 888,650 um2 of standard cells. Utilization entering placement is
48.06% without and 48.67% with the spares, and 60.09% after the flow. The largest distance
from a register to a cluster is 185.5 um, against the reach of 250 um.

Release 1.1 against release 1.2
-------------------------------

=======================================  ===========================  ===========================
Figure                                   release 1.1 (r18)            release 1.2 (r21)
=======================================  ===========================  ===========================
die                                      2008.36 x 1550.40 um,        1994.10 x 1539.52 um,
                                         3,113,761 um2                3,069,957 um2
core                                     1988.12 x 1528.64 um         1973.86 x 1517.76 um
utilization entering placement           46.80%                       48.06% (48.67% with spares)
utilization after the flow               59.44%                       60.09%
synthesized cells (without SRAMs)        72,679                       72,679
spare cells                              none                         1,003 in 59 clusters,
                                                                      9,154 um2 (1.03%)
instances in the final DEF               190,702                      188,715
cell area (sign-off)                     904,459 um2                  889,563 um2
power at tt (estimate)                   126.7 mW                     126.7 mW
setup, func, ss / tt / ff                +0.727 / +3.979 / +4.522 ns  +0.275 / +4.761 / +5.050 ns
hold, func, ss / tt / ff                 +0.349 / +0.168 / +0.074 ns  +0.371 / +0.192 / +0.094 ns
setup, shift, ss                         +10.889 ns                   +10.669 ns
core_clk latency and skew, ss            4.18 / 0.47 ns               4.01 / 0.39 ns
core_clk latency and skew, tt            2.31 / 0.26 ns               2.22 / 0.25 ns
core_clk latency and skew, ff            1.50 / 0.15 ns               1.43 / 0.16 ns
clock-pin slew at tt                     110 ps                       126 ps
hold-buffer share                        0.14%                        0.15%
static IR drop, VPWR / VGND (estimate)   0.15% / 0.17%                0.14% / 0.16%
wire length, vias                        4,900,846 um, 861,096        5,200,855 um, 930,266
SRAM din0, worst transition at ss        0.606 ns                     0.605 ns
=======================================  ===========================  ===========================

Latency and skew are the mean arrival and the spread at the core registers' clock pins
(``reports/timing_digest.txt`` of the views). The wire is 6% longer in the smaller outline,
and the cell area 1.6% smaller, since the setup repair on the global routes now changes a
few cells at a time (run r20). Setup at ss keeps 0.275 ns; the flow's own extraction read
0.073 ns, and sign-off's read is higher, as in earlier runs.

Release run and views
---------------------

The release commit 45d0720 (tag ``release-1.2``) adds only this record, the documents and
``runs/signoff.csv`` to a35e313. In the same build folder, on 45d0720::

    signoff run signoff/toadflax_demod.toml --release -j 4 --out build/signoff/release -D build=build
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS toadflax_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars found nothing open, and every recorded figure within 2% of
``runs/signoff.csv``. ``build/views`` was then removed and built again with ``make views``,
which ends with the read-back and the spare inventory::

    check_views: GDS: top cell toadflax_demod, 1994.1 x 1539.52 um, 160 pin labels for 160 LEF pins, 0 misplaced
    check_views: LEF: 158 signal pins and 2 supply pins (21 met5 straps), size 1994.1 x 1539.52 um, obstructions on li1, met1, met2, met3, met4, nwell, pwell
    check_views: netlists: 188715 instances in each, 6 SRAM macros on vccd1/vssd1, 188715 of 188715 instances on VPWR and VGND
    check_views: flat func ss_100C_1v60: setup 0.275 ns, hold 0.371 ns
    check_views: flat func ff_n40C_1v95: setup 5.050 ns, hold 0.094 ns
    check_views: model ss_100C_1v60: 272 port checks against the flat timing, from -0.141 to +0.016 ns, 0 budgeted ports without a path
    read-back PASS
    spare_inventory: PASS, all 1003 planned spares are present, fixed where planned, tied and unused

The models read from 0.141 ns more pessimistic to 0.016 ns more optimistic than the flat
timing at ss, inside the read-back's allowance of 0.1 ns either way (release 1.1: up to
0.158 ns more pessimistic). ``make check-views-fails`` then rejected the abstract without
``bit_valid`` and the slow-corner model replaced by the typical one, as before.

The CI dry run (``bash .ci/run`` on a clean clone of a35e313, empty HOME, the shared folder
read-only beside it) ended with exit 0 in about 27 minutes; it includes ``make
check-spares`` and ``make check-spares-fails`` on the placed design.
