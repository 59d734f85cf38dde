r03: long paths taken out of the RTL
====================================

Run r02 met timing only after placement repair. Before repair the tracking phase, the
projection, the correlators and the timing loop filter missed by up to 2.16 ns, and
part of each miss was wire between units placed far apart. This run places the RTL of
commit 477e78b with the floorplan script of commit 84a8d8f (``make place
timing-place``, slow corner, 5% OCV, 0.4 ns setup uncertainty).

===============================================  =========  =========
Path (before repair)                             r02        r03
===============================================  =========  =========
``early_state`` to ``track_phase``               -2.156     +3.5
``project_class`` to ``branch_metric``           -1.051     -0.049
BMU samples to the branch select registers       -0.901     +1.10
``error1`` to ``timing_integral``                -0.687     +0.42
worst setup slack before repair                  -2.156     -0.049
TNS before repair                                -76.2      -0.084
worst setup slack after repair                   +0.472     +0.419
===============================================  =========  =========

The register exchange now fetches both parity-set leaders a cycle early and traces both
locally, and hands the loops the cosine and sine of the tracking phase. The branch
slices register their projection coefficients, the correlators are registered (1,664
flops), the loop filter holds the timing error before its shifts, and the input stage
forms both NCO sums side by side. The design grew to 81,677 cells and 7,950 registers,
and to 2,025,854 um2 with the SRAMs (+1.6%). Every testbench passes, and both netlists
were proved equal to the RTL.

Note that the result moves by about 0.4 ns between placements of nearly equal
netlists, because synthesis spends spare time on area. The same netlist placed with the
full channel blockages of commit 5c3a9b4 gave -0.100 ns before repair.
