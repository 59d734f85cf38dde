r04: first routing trial
========================

The placed design of r02 (commit 33382dd) went through the clock trees and timing
repair, and then into global routing on met1 to met4.

The trees and repair closed: setup +0.121 ns at the slow corner, hold +0.120 ns fast and
+0.382 ns slow, core clock skew 0.238 ns, and 127 hold buffers (0.10% of the cell area).
Global routing then overflowed by 119,975 tracks, with 46% of the die over capacity::

    [INFO GRT-9038] Overflow: ... tracks on ... gcell edges

and the route stage stopped, as it must. A second placement with soft blockages over
every macro channel (the remaining settings unchanged) cut the wire length from 5.42 m to
3.99 m and the overflow to 56,418 tracks. Let through to detailed routing by an override,
it still had 6,699 rule markers after eight passes and 21 minutes, and 6,520 after an
ECO round and fill.

==========================  ===========  ======================
Figure                      r02 layout   with channel blockages
==========================  ===========  ======================
wire length (HPWL)          5.42 m       3.99 m
global-route overflow       119,975      56,418
detailed-route markers      not routed   6,520
==========================  ===========  ======================

The congestion report names the branch-metric unit's select nets in most crowded
gcells, and the south edge under the pins. Lower utilization alone was not a way out:
at 40% the overflow before the trees was gone, but the trees brought back 35,000 tracks,
and the outline is fixed by the 48% target in any case. The channel blockages went into
the floorplan (commit 5c3a9b4) and the branch-metric unit was restructured (design
review R11, run r05).
