r02: first placement
====================

The synthesized netlist of r01 went through floorplan, power grid, scan swap, a first
placement, chain stitching, timing-driven placement and a repair step that sizes and
buffers cells without changing the logic (``make place``, commit 33382dd). Timing is at
the slow corner with 5% OCV, 10% on the SRAMs and 0.4 ns setup uncertainty, with
placement parasitics.

Before the repair the worst setup slack was -2.156 ns, beyond the -0.64 ns bar
(5% of the period). After it the slack was met everywhere, with +0.472 ns on the worst
endpoint::

    timing: wns max 0.000
    timing: tns max 0.000
    worst slack max 0.472

The worst paths before repair (``reports/setup_paths_unrepaired.rpt``):

=========  ============================================  ==========================================
Slack      From                                          To
=========  ============================================  ==========================================
-2.16 ns   ``u_acs_array.u_best.early_state[2]``         ``u_regex.track_phase[4]``
-1.05 ns   ``u_bmu.project_class[1]``                    ``u_bmu`` branch metric register
-0.90 ns   ``u_bmu.sample1_i[0]``                        ``u_bmu`` branch select register
-0.69 ns   ``u_loops.u_detector.error1[2]``              ``u_loops.u_filter.timing_integral[0]``
=========  ============================================  ==========================================

The first path has four full adders in series (about 4.5 ns) for the tracking phase and
about 4 ns of wire between the ACS array and the register exchange. The second and third
are the projection and the correlators, which share the select cycle. An earlier run on
slightly older RTL gave -0.622 ns before repair, so the unrepaired figure moves with the
placement. The repair grew the cell area from 681,044 to 800,174 um2 and the placed
utilization to 56.2%, most of it buffering on the core reset and on these paths. The
next step takes these paths out in the RTL.

Hold and the shift mode were not timed in this run. The cell audit, the floorplan check,
both equivalence checks and the early sign-off passed on this design.
