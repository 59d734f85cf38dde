Runs
====

Each row is one run of the flow that decided something. Slack and area are from the
run's own reports (slow corner ss_100C_1v60 for setup, 5% OCV, 0.4 ns setup
uncertainty). Area is the standard-cell area in um2, without the six SRAMs
(1,357,050 um2). A record of each run stands beside this table.

The RTL was frozen after run r05, at commit 477e78b, with a core of 1988.12 x 1528.64 um
and a die of 2008.36 x 1550.40 um (48.10% starting utilization at 1.3:1). The RTL changed
again before run r08, for the reset crossings and the timing NCO's adders (design review
R12, run r07), and for release 1.1 in the branch-metric unit alone (design review R14 to
R18, run r17), frozen again at commit 87517df. Releases 1.0 and 1.1 kept the first outline.
Release 1.2 freezes the outline that the floorplan script solves for the netlist of
87517df: a core of 1973.86 x 1517.76 um and a die of 1994.10 x 1539.52 um (48.06%, run
r20). The RTL changed after that freeze for releases 1.4 and 1.5: release 1.3's register map
was folded into the sources (run r24), each SRAM macro got a clock gate (run r25), and the
index loop weighs its window against the samples' magnitude (runs r27 to r29, release 1.5),
in the same outline.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `r01`_ first synthesis
     - 33382dd
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 637,356
   * - `r02`_ first placement, before repair
     - 33382dd
     - global placement
     - -2.156
     - -76.2
     - not timed
     - --
     - --
     - 681,044
   * - `r02`_ first placement, after repair
     - 33382dd
     - placement repair
     - 0.000 (worst +0.472)
     - 0.000
     - not timed
     - --
     - --
     - 800,174

   * - `r03`_ long paths out of the RTL, before repair
     - 477e78b
     - global placement
     - -0.049
     - -0.084
     - not timed
     - --
     - --
     - 727,087
   * - `r03`_ after repair
     - 477e78b
     - placement repair
     - 0.000 (worst +0.419)
     - 0.000
     - not timed
     - --
     - --
     - 820,451
   * - `r04`_ routing trial on r02
     - 33382dd
     - global route
     - +0.121 (after trees)
     - 0.000
     - +0.120 fast, +0.382 slow
     - 119,975
     - not routed
     - 818,586
   * - `r04`_ with channel blockages
     - 33382dd + blockages
     - detailed route, fill
     - -1.03 (placement estimate)
     - not recorded
     - +0.12 fast, +0.40 slow
     - 56,418
     - 6,520
     - 781,891
   * - `r05`_ first routed layout, whole sign-off
     - 5c3a9b4 + settings
     - GDS, whole sign-off
     - -0.167 (sign-off)
     - -1.213 (20 endpoints)
     - +0.027 fast, +0.201 slow
     - about 60,000 (global); 0 after detailed route
     - 0 router, 32 DRC (npc.2)
     - 850,882
   * - `r06`_ per-branch correlators (not taken)
     - trial on 2c61cd9
     - detailed route
     - 0.000 before repair
     - 0.000
     - not timed
     - 6,596
     - 0 router
     - 108,500 more in ``u_bmu``
   * - `r07`_ flow fixes
     - a04e2f3
     - GDS, partial sign-off
     - -0.092 (sign-off)
     - -0.25 (4 endpoints)
     - +0.079 fast
     - --
     - 0 router, DRC not run
     - 932,476

   * - `r08`_ timing closure trials (best: b6 with the ECO)
     - 87aeedf + flow trials
     - GDS, sign-off subsets
     - -0.036 (sign-off, before the capture ECO)
     - not recorded
     - +0.032 (flow)
     - --
     - 0 router
     - --
   * - `r09`_ second whole sign-off
     - f42725e
     - GDS, whole sign-off
     - +0.123 (sign-off)
     - 0.000
     - +0.038 fast, +0.361 slow
     - --
     - 0 router, 30 DRC (npc.2)
     - 950,540

   * - `r10`_ third whole sign-off
     - 5b1cd66
     - GDS, whole sign-off
     - +0.176 (sign-off)
     - 0.000
     - +0.087 fast
     - --
     - 0 router, 13 DRC (npc.2)
     - 958,360

   * - `r11`_ port buffers again (stopped after the ECO)
     - c7539d9
     - GDS, no sign-off
     - -0.166 (flow)
     - not recorded
     - +0.102 (flow)
     - --
     - 0 router
     - --

   * - `r12`_ whole sign-off passes
     - 9d3e508
     - GDS, whole sign-off
     - +0.098 (sign-off)
     - 0.000
     - +0.095 fast, +0.365 slow
     - --
     - 0 router, 0 DRC
     - 953,646

   * - `r13`_ sign-off from an empty build
     - 55f077a
     - GDS, whole sign-off
     - +0.098 (sign-off)
     - 0.000
     - +0.095 fast, +0.365 slow
     - --
     - 0 router, 0 DRC
     - 953,646

   * - `r14`_ clock-tree and SRAM-pin trials (taken: w2)
     - 55f077a + flow trials
     - GDS, sign-off of w1 and w2
     - +0.085 (sign-off, w2)
     - 0.000
     - +0.100 fast
     - --
     - 0 router
     - --

   * - `r15`_ final sign-off from an empty build
     - 25a7125
     - GDS, whole sign-off
     - +0.085 (sign-off)
     - 0.000
     - +0.100 fast, +0.399 slow
     - --
     - 0 router, 0 DRC
     - 965,761

   * - `r16`_ release 1.0: release sign-off and views
     - 25a7125 built, 6b330eb released
     - whole sign-off with the release bars, views
     - +0.085 (sign-off)
     - 0.000
     - +0.100 fast, +0.399 slow
     - --
     - 0 router, 0 DRC
     - 965,761

   * - `r17`_ branch-metric unit by function; two-cycle correlators
     - b72f539, 87517df
     - synthesis, placement
     - +0.451 (placed, after repair)
     - 0.000
     - not timed
     - --
     - --
     - 649,126 (synthesized)

   * - `r18`_ release 1.1 layout trials and sign-off from an empty build
     - dcc2015
     - GDS, whole sign-off
     - +0.727 (sign-off)
     - 0.000
     - +0.074 fast, +0.349 slow
     - --
     - 0 router, 0 DRC
     - 904,459

   * - `r19`_ release 1.1: release sign-off and views
     - dcc2015 built, 0449bb2 released
     - whole sign-off with the release bars, views
     - +0.727 (sign-off)
     - 0.000
     - +0.074 fast, +0.349 slow
     - --
     - 0 router, 0 DRC
     - 904,459

   * - `r20`_ the 48% outline and the spare cells, five trials (t5 shown)
     - ba26452
     - GDS, sign-off of slack, electrical and layout checks
     - +0.073 (flow), 0 slew pins
     - 0.000
     - +0.094
     - 2,500 after repair (t2: 30,157)
     - 0 router
     - 889,552
   * - `r21`_ release 1.2: sign-off from an empty build, release bars, views
     - a35e313 built, release-1.2 released
     - whole sign-off with the release bars, views
     - +0.275 (sign-off)
     - 0.000
     - +0.094 fast, +0.371 slow
     - --
     - 0 router, 0 DRC
     - 889,563
   * - `r22`_ metal-only change of release 1.3 on a rebuilt base, sign-off without the bench
     - d3fc195 (stage), base 88fb54c
     - ECO on the routed database, sign-off without bench checks
     - +0.275 (sign-off)
     - 0.000
     - +0.095 fast, +0.347 slow (flow)
     - --
     - 0 router, 0 DRC
     - 889,563
   * - `r23`_ release 1.3: both sign-offs from an empty build, release bars, views
     - 4144123 built, release-1.3 released
     - whole sign-off of both layouts, release bars, views
     - +0.275 (sign-off)
     - 0.000
     - +0.095 fast, +0.369 slow
     - --
     - 0 router, 0 DRC
     - 889,563
   * - `r24`_ power baseline: release 1.3 and the folded sources over the steady window
     - 4144123 (release 1.3), cf70ea6 (fold)
     - power check only
     - +0.344 (flow, fold)
     - 0.000
     - --
     - --
     - 0 router
     - --
   * - `r25`_ power recovery trials: sizing, SRAM clock gates, clock tree, synthesis draws
     - 30e669e to da66295 (trials)
     - power, slack and electrical checks
     - +0.456 (sign-off, g1)
     - 0.000
     - +0.062 fast (g1)
     - 93,784 tracks (g1)
     - 0 router
     - --
   * - `r26`_ release 1.4: sign-off from an empty build, release bars, views
     - ca51b3c built, release-1.4 released
     - whole sign-off (power goal open), release bars, views
     - +0.456 (sign-off)
     - 0.000
     - +0.062 fast, +0.388 slow
     - --
     - 0 router, 0 DRC
     - 896,475

   * - `r27`_ index loop mend: layout and sign-off (over the starting utilization)
     - 7a96f57
     - whole sign-off (power goal open); floorplan check failed
     - +0.328 (sign-off)
     - 0.000
     - +0.086 fast, +0.408 slow
     - --
     - 0 router, 0 DRC
     - 925,026

   * - `r28`_ layout of the mend with the smaller magnitude path (stopped in the load ECO)
     - ad5e340
     - load ECO: 3 router markers, no GDS
     - +0.369 (flow, timing ECO)
     - 0.000
     - +0.097 (flow)
     - --
     - 3 router (load ECO)
     - --

   * - `r29`_ release 1.5: the two ECO changes, sign-off from an empty build, release bars, views
     - 1bd8e59 built, release-1.5 released
     - whole sign-off (power goal open), release bars, views
     - +0.618 (sign-off)
     - 0.000
     - +0.075 fast, +0.405 slow
     - --
     - 0 router, 0 DRC
     - 903,316

.. _r01: r01_first_synthesis.rst
.. _r02: r02_first_placement.rst
.. _r03: r03_long_paths.rst
.. _r04: r04_first_routing_trial.rst
.. _r05: r05_first_signoff.rst
.. _r06: r06_per_branch_correlators.rst
.. _r07: r07_flow_fix_trial.rst
.. _r08: r08_timing_closure_trials.rst
.. _r09: r09_second_signoff.rst
.. _r10: r10_third_signoff.rst
.. _r11: r11_port_buffer_trial.rst
.. _r12: r12_signoff_pass.rst
.. _r13: r13_empty_build.rst
.. _r14: r14_clock_tree_and_sram_pins.rst
.. _r15: r15_final_signoff.rst
.. _r16: r16_release_1_0.rst
.. _r17: r17_bmu_area_breakdown.rst
.. _r18: r18_release_1_1_layout.rst
.. _r19: r19_release_1_1.rst
.. _r20: r20_outline_and_spares.rst
.. _r21: r21_release_1_2.rst
.. _r22: r22_metal_only_change.rst
.. _r23: r23_release_1_3.rst
.. _r24: r24_power_baseline.rst
.. _r25: r25_power_recovery.rst
.. _r26: r26_release_1_4.rst
.. _r27: r27_index_loop_mend.rst
.. _r28: r28_mend_layout_stopped.rst
.. _r29: r29_release_1_5.rst
