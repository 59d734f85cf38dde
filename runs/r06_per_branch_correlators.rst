r06: per-branch correlators, not taken
======================================

Run r04 left global routing about 56,000 tracks over with the channel blockages, and the
congestion report pointed at the branch-metric unit's crossbar, which fans the 64
shared correlations (1,664 bits) out to 32 branch selectors. This trial gave each of
the 32 branch slots its own correlator instead. Each slot looks up its four
coefficients from the table by the symbol's index, its own code and the predecessor's
survivor symbols, and forms the same correlation from the broadcast samples. The
arithmetic is unchanged, so every branch metric stays bit-exact.

The trellis unit testbench matched 576,704 per-branch correlations and 576,768 bus
branch metrics against the model, all nine top-level bench runs passed, and both
netlists were proved equal to the RTL.

=================================  ===================  ===================
Figure                             shared crossbar      per-branch
=================================  ===================  ===================
``u_bmu`` cells                    47,666               56,961
``u_bmu`` area                     367,456 um2          475,983 um2
core outline at 48%                1988 x 1529 um       2056 x 1580 um
global-route overflow              56,418 tracks        6,596 tracks
detailed route                     no marker (r05)      no marker
=================================  ===================  ===================

Meanwhile run r05 showed that the detailed router closes the shared-crossbar design to
no marker despite its global-route overflow. The per-branch unit costs 108,500 um2 of
cells and 7% of die area for routability that the design already has, so it was not
taken, and its RTL is not in the repository. It stays the first option for a later
release in which wiring, not area, limits the block.
