r20: the 48% outline and the spare cells
========================================

Release 1.1's netlist (synthesis of commit 87517df, 72,685 cells with the SRAMs) went into
the outline that the floorplan script solves for it, with the spare-cell stage added after
global placement. Five trials led to the flow of release 1.2. Every trial ran on 8 threads
from the same synthesis, floorplan, power grid and scan swap. Trials t1 and t2 ran the whole
flow of release 1.1; t3 to t5 started from t2's clock-tree database, since they change only
the route stage.

What moved
----------

The floorplan script and its settings are those of release 1.1; only the held core changed
(commit 742eafd), from 1988.12 x 1528.64 um to the netlist's own 1973.86 x 1517.76 um.

===============================  ==============================  ============================
Item                             release 1.1                     release 1.2
===============================  ==============================  ============================
die                              2008.36 x 1550.40 um            1994.10 x 1539.52 um
core                             1988.12 x 1528.64 um            1973.86 x 1517.76 um
free core (less macro halos)     1,564,524 um2                   1,521,250 um2
utilization entering placement   46.80%                          48.06%
column A (sample memories)       x 30.36, y 619.26 / 1102.26     x 30.36, y 605.46 / 1088.46
column B (decision memories)     x 878.14, y 659.00 / 1121.30    x 870.78, y 645.20 / 1107.50
column C (output buffer)         x 1522.60, y 561.74 / 1072.34   x 1508.34, y 547.94 / 1058.54
channels A-B and B-C             164.68 and 164.68 um wide       157.32 and 157.78 um wide
APB port and ``irq``             5 to 30% of the south edge      the same fractions: 108.8 to 602.3 um
``clk`` and ``rst_n``            40 to 60%                       the same fractions: 799.7 to 1194.4 um
rows                             cut around halos and strips,    the same
                                 20 um pieces dropped
===============================  ==============================  ============================

Macro positions are the lower-left corners of the lower and upper macro in um. Every macro
moved 13.8 um down (two steps of the 6.9 um grid of their top edges), column B 7.4 um and
column C 14.3 um west. The logic band under the macros lost 13.8 um of height and the die
14.3 um of width; the pins keep their sides, and the groups held to spans keep their
fractions of the south edge. The pin placer put several ports elsewhere on their edges:
``s_axis_tvalid`` and ``s_axis_tready`` from 351 and 374 um to near 75 um on the west edge,
``test_mode`` and ``apb_rst_n`` from 483 and 487 um to near 336 um, and ``scan_out`` from
687 to 1,203 um to 1,184 to 1,203 um on the south edge (``scripts/pin_table.py`` on the
final DEFs of runs r18 and r21).

The placer may not use the soft-blocked channels (398,200 um2), so it gets 1,116,400 um2
for the 706,699 um2 of cells entering placement: 63.3%, over the set density of 0.62, which
it raises to 0.64 (GPL-0302). In release 1.1 this was 61.4% of 1,150,900 um2, under the
setting.

At placement and global route, against release 1.1
----------------------------------------------------

=============================================  ===================  ===================
Figure                                         release 1.1 (r18)    48% outline (t2)
=============================================  ===================  ===================
placed worst setup at ss (``timing.tcl``)      +0.377 ns            +0.340 ns
placed utilization (repair included)           55.98%               57.80%
placer's routing estimate, top 5% horizontal   1.370                1.425
first global route: tracks over the adjusted   52,657               54,537
capacity
die share over 100%; tracks over 115%          28%; 8,616           31%; 14,426
worst place                                    (690.0, 579.6) um    (441.6, 538.2) um
worst setup on the first global routes         -0.085 ns            -0.216 ns
=============================================  ===================  ===================

The worst places are the band's top edge under column A and the mouth of channel A-B, where
the horizontal layers (met1 and met3, 71% used, against met4 at 53%) carry the nets that run
along the macros' lower edges. Trial t1 (no spares) gave 14,577 tracks over 115% at the same
stage: the spares do not change the congestion.

Trials
------

=====  ================================================  ==========  ============  ==========
Trial  Change                                            global      routed        after ECO
                                                         routes,     (setup,       (setup,
                                                         repaired    slew pins)    slew pins)
=====  ================================================  ==========  ============  ==========
t1     release 1.1's flow, no spares                     -0.687 ns   -0.347, 219   -0.346, 30
t2     release 1.1's flow with the spares                -1.322 ns   -0.585, 210   -0.562, 103
t3     t2, slew drivers upsized before the slew repair   -0.750 ns   stopped       --
t4     t2, drivers upsized with the margin, buffers      -0.553 ns   stopped       --
       only on nets still over a limit
t5     t4, setup repair a few cells at a time            -0.291 ns   -0.122, 160   +0.073, 0
=====  ================================================  ==========  ============  ==========

Two settings were tried first and changed nothing: ``-routability_driven`` on the timed
placement (the placer already swells cells in congested bins, GPL-0079, up to a density of
0.99) and a placement density of 0.55 (raised to 0.64 as above). Both placements were
identical to t2's and were stopped.

*t1 and t2.* t1 failed in the loop detector, the derotator and the Farrow interpolator:
``report_failing_paths`` gave each failing path 1.3 to 2.4 ns of wire on routes 3 to 10
times the distance between its ends, where the same registers had more than 0.8 ns in hand
in release 1.1. Its ECO round reached +0.026 ns on estimates and -0.496 ns once 2,123 nets
were routed again, so the round was dropped. t2's ECO round left shorts that stopped the
extraction and was dropped too.

*Cause.* Release 1.1 needed no setup repair on the global routes (+0.151 ns after the slew
repair). In the 48% outline the slew repair, with 20% of the limit in hand, took t2 from
-0.216 to -2.195 ns. The worst path shows why: a branch-metric net of 0.201 pF
(``u_bmu.g_unit[3].g_code[1].u_branch``, from ``selected_i[2]``), which the global route
had led round the congestion, became a chain of five buffers whose nets the incremental
route led round it again, 0.8 pF in all. The setup repair then sized 8,882 cells and added
2,014 buffers, most of them on paths that met (RSZ-9969), and after the hold repair the
incremental global route rerouted hundreds of their nets round the congestion (an overflow
of 30,157 tracks against 3,194 in release 1.1), which lost 1.3 ns.

*t3 and t4.* Upsizing the drivers within the margin alone left the worst setup at
-0.216 ns with 12 pins over the limit itself. The repair of the slew limit still buffers nets
that meet it narrowly, so t3 went to -2.723 ns; t4 holds every other signal net out of that
repair and buffers only the six nets still over a limit. t4's setup repair still sized 6,572
cells, and the incremental route after it lost 0.5 ns.

*t5.* With ``repair_timing -few_cells`` the setup repair changed 23 cells (+0.074 ns), the
incremental route left an overflow of 2,500 tracks, and the repaired global routes ended at
-0.291 ns. Detailed routing closed with no marker. The ECO routed 98 detoured nets again
(-0.088 ns, 26 slew pins) and closed in three rounds at +0.073 ns setup and +0.094 ns hold,
with no pin over the slew limit. This is the flow of release 1.2 (commit ba26452).

Load ECO
--------

The first sign-off check of t5's layout (``signoff run --only slack,electrical,clocks``)
passed every slack item at every corner and mode, and failed one electrical item at ss and
tt in both modes::

    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_sample_mem_a.u_macro/dout0[9] 30.14 fF (at most 27.56)

The flow's ECO does not look at capacitance, and release 1.1's layout had no such pin. The
new load ECO stage (``flow/eco_load.tcl``) gave that output a ``buf_4`` beside the macro,
routed the two nets again with no marker and no antenna, and left setup and hold as they
were (+0.0727 and +0.0941 ns): no pin over a capacitance or slew limit.

Spares
------

The spare stage put 59 clusters on the 12 x 8 grid; 37 grid points lie inside macros. The
largest distance from a register to a cluster was 185.8 um at global placement and 185.5 um
on the routed design (``u_sample_mem_b.read_data``), against the reach of 250 um. The
utilization entering placement is 48.06%, and 48.67% with the spares. On t2's placement the
spare check, the floorplan and scan checks, the scan shift through the nine chains (the 118
spare flops off them), the four-state reset check of the placed netlist, the equivalence of
the placed netlist with the RTL and the early sign-off all passed. ``make
check-spares-fails`` rejected a placement with one spare removed (``is missing``) and one
with a spare input moved onto a register's output net (``is not tied by its cluster's tie
cell``).

Not done
--------

The load ECO stage's own stop (a pin still over a limit, or worse timing) was not seen
failing on a bad input. Placements were not drawn from other seeds.
