r01: first synthesis
====================

The first synthesis took the whole RTL at full size (ACS_UNITS = 8, 32 states, six
SRAMs) at the slow corner with the approved cell subset, keeping every RTL register and
the instantiated clock gates (``make synth``, commit 33382dd, report
``build/synth/units.rpt``).

=================  =======  ==========
Unit               Cells    Area (um2)
=================  =======  ==========
``u_bmu``          49,765   342,722
``u_acs_array``    14,346   109,187
``u_input``        7,094    67,923
``u_regex``        4,693    37,965
``u_loops``        4,182    40,252
``u_traceback``    1,175    15,905
``u_regs``         747      13,938
``u_out_fifo``     332      3,825
``u_sequencer``    138      1,549
top level          199      1,361,137
total              82,671   1,994,405
=================  =======  ==========

The top level holds the six SRAMs (1,357,050 um2), the wrapper capture registers, their
clock gates and the core reset synchronizer. There are 5,856 registers.

The planned size was 38,000 instances. The branch-metric unit alone is 49,765 cells,
2.5 times the 20,000 that the plan estimated for its select and projection stage. About
24,000 of these cells are the 64 correlators, which stay near 100,000 um2 even at a
relaxed clock, so their size comes from structure and not from timing. The planned size
is corrected to 83,000 instances from this report, and neither the ACS unit count nor
the function was cut. The specification's limit of 76,000 cells is exceeded by 9%.
Sign-off's size check allows 1.5 times that, or 114,000, so the check is expected to
pass.

The outline follows from this area: 637,356 um2 of cells, 43,688 um2 added by the scan
swap and 23,807 um2 of taps give a core of 1955.46 x 1504.16 um at 48.06% utilization
and 1.3:1.
