r14: clock insertion delay and SRAM pin transitions
===================================================

Chip integration has to balance the block's clock latency against the registers of the
down-converter and the LDPC decoder, and run r12 measured 5.68 ns of insertion delay and
0.83 ns of skew at ss on a 12.82 ns clock. The same run let the SRAM data pins reach
0.50 ns and the address pins 0.42 ns of transition at ss, against views whose tables end
at 0.04 ns. This run takes both apart on r12's layout, tries what could be removed or
tightened, and keeps what closed.

What the latency is made of
---------------------------

The clock tree of r12 was traced from the routed database with the flow's extraction at the
slow corner (late arrivals, 5% derate). ``core_clk`` has 7,696 sinks, and 97% of them sit
behind 69 clock gates. The two gates of the branch-metric unit, ``u_bmu.u_pipe_gate`` and
``u_bmu.u_load_gate``, each clock 1,673 registers. The tree is 15 to 17 cells deep with
1,122 buffers, and every branch is balanced to the deepest one (CTS-0927: the clock reaches
a gate 2.6 ns before its last register). A median register of the correlators
(``u_bmu.corr_i[58]``) is clocked through:

=============================================  =========  ============
Part                                           Cells      Arrival (ns)
=============================================  =========  ============
``clk`` pin at (1023, 0) and the root buffer   1          0.40
tree down to ``u_bmu.u_load_gate``             8          3.51
clock gate (``sdlclkp``)                       1          3.86
tree behind the gate                           5          5.92
=============================================  =========  ============

Each tree stage costs 0.35 to 0.47 ns at ss, and several stages in a row sit within 40 um
of each other. The register centroid is at (798, 319), 390 um from the root, so the root's
position is worth less than one stage. Ungated registers, such as the reset synchronizer,
get 18 stages of single-fanout delay to match the gated branches. The ECO's later clocks on
44 capture registers (up to three ``clkbuf_2`` in front of each) add up to 0.5 ns at those
registers, which raises the skew from 0.33 ns after the tree to 0.83 ns, but not the mean.

Tree trials
-----------

Each trial rebuilt the tree from r12's placed design with one setting changed. The latency
is the tree builder's own estimate at ss, the mean comes from ``scripts/clock_report.tcl`` on
the placement estimates, and the global-route slack is read before and after the route
stage's repair.

=====  ===========================================  ===========  =========  ===================
Trial  Change                                       Latency      Mean, ss   Global-route WNS
=====  ===========================================  ===========  =========  ===================
A      none (r12)                                   4.83-5.03    5.211      -0.350, -0.388
B      no 300 um bound between tree cells           3.48-3.68    3.778      -0.089, -1.486
H      500 um bound                                 3.66-3.94    --         -0.079, -1.181
K      B, clock nets held to their length (router)  as B         as B       -0.089, -1.486
C      no ``clkbuf_4``                              4.36-4.61    4.727      -0.477, stopped
D      clock gates copied                           4.44-4.64    4.790      -0.142, -0.247
E      no useful skew                               as A         5.218      not routed
F      B, C and D                                   3.28-3.45    3.506      not routed
=====  ===========================================  ===========  =========  ===================

The 300 um bound costs 1.4 ns, and it is the only large part that a setting removes. Without
it the global router detoured the longer tree wires in the crowded branch-metric rows: in B
110 pins ended over the slew limit, among them buffers of the gated BMU tree (1.49 ns in H),
and the repair on those estimates left the routed design 1.13 ns short, which no ECO round
recovers. Holding the clock nets to their length for the router (K) changed nothing. The
bound stays. ``clkbuf_4`` stays too, because the tree without it lost 0.13 ns more before the
repair. Useful skew does not move the latency. Copied clock gates took 0.42 ns off the tree
from the same placement and lost 0.14 ns less on the global routes, and they are taken. On
the placement that the SRAM pin limit gave (w1, w2) they took nothing off: the tree of w2
came out at 5.83 ns mean at ss, 0.15 ns later than r12's, with 0.76 ns of skew.

SRAM pin trials
---------------

Worst transition at ss by the flow's extraction, in r12 and in the layout that was taken
(trial w2, which run r15 rebuilt):

=================  ==========  ==========
SRAM pins          r12         w2
=================  ==========  ==========
``addr0``          0.424 ns    0.160 ns
``wmask0``         0.001 ns    0.001 ns
``din0``           0.498 ns    0.601 ns
``csb0``           0.309 ns    0.347 ns
``web0``           0.426 ns    0.348 ns
``clk0``           0.104 ns    0.105 ns
=================  ==========  ==========

=====  ===========================================  ===========================================
Trial  Change, from r12's flow                      Result
=====  ===========================================  ===========================================
w0     0.2 ns on address and mask pins              global routes -1.705, -1.115 after repair;
                                                    detailed routing still at 15,000 markers
                                                    after 23 minutes; stopped
w1     w0 with copied clock gates                   routed -0.267 ns, +0.042 ns after the ECO
                                                    (flow's extraction); sign-off: setup
                                                    +0.095 ns, hold +0.089 ns, antenna failed
w2     w1 with a diode on each net into an SRAM     +0.051 ns after the ECO; sign-off: setup
                                                    +0.085 ns, hold +0.100 ns, antenna and
                                                    electrical passed
w3     w2 with 0.2 ns on every SRAM input           -0.016 ns on the global routes, -1.536 ns
                                                    after the repair, detailed routing with
                                                    thousands of shorts; stopped
=====  ===========================================  ===========================================

The antenna fault of w1 was one net from a ``clkinv_8`` into ``u_sample_mem_b/din0[27:31]``:
sign-off read a met4 side-area ratio of 1202 against 400, where the layout tool's own check
read 267. The SRAM pins are small met4 shapes, and the two checks weigh their side area
differently. A diode on each of the 194 nets into the SRAMs raises the limit above 2,600 in
both, and w2 passed. The address and mask pins now stay under 0.2 ns. Holding the data,
select and write-enable pins to 0.2 ns as well (w3) left the design 1.5 ns short, so those
pins stay under the design's 0.75 ns.

The trials draw a new placement and routing each time, and the route stage's repair swung
from -0.25 to -1.5 ns between draws of much the same design. A trial's verdict therefore
rests on one draw. The final layout (run r15) is w2, rebuilt from the committed files.
