r25: power recovery trials
==========================

Every trial below started from the folded sources (run r24) and was judged by sign-off's
power check over the steady window, with ``slack`` and ``electrical`` beside it, unless it
was stopped earlier. The start is the folded layout of run r24: 133.457 mW, setup +0.344 ns
by the flow's extraction. Release 1.3 reads 132.856 mW and the goal is 123.556 mW.

The flow repeats exactly: the folded netlist laid out with 4 threads through placement gave
the DEF of the 8-thread run byte for byte, and the same 133.457 mW. Layouts of one function
differ only through the netlist: the fold's new synthesis read 0.45% above release 1.3.

Measures
--------

Each measure was chosen from run r24's breakdown. The table gives the consumer it acts on,
and the saving and cost as estimated from that breakdown before its trial:

==========================  ===============================  ============  ==============================
Measure                     Consumer (r24, window)           Expected      Cost
==========================  ===============================  ============  ==============================
SRAM clock gates            the SRAMs' Liberty clock energy  5.3 mW, from  one gate a macro; a later
                            (10.4 mW), paid in idle cycles   ``csb0``'s    macro clock; the enable timed
                                                             activity      as the chip select is
sizing down after repair    logic with slack to spare:       2 to 3 mW     setup margin down to the
                            internal power and input pins                  stage's 0.1 ns, slews up to
                            of upsized cells (logic 55.9)                  0.55 ns, 3 to 5% less area
placement without kept      19,727 ``rebuffer`` cells        up to 5 mW    timing closure left to the
repairs                     (22 mW with their nets)                        placement stage
smaller clock-tree leaves   511 ``clkbuf_16`` leaves (3.3    1.5 to 2 mW   skew and latency of the tree
                            mW internal)
data gating                 branch-metric logic (30.2 mW)    none found    --
==========================  ===============================  ============  ==============================

The branch metrics are taken in every cycle of a running slot, and the correlators' inputs
already change once a slot, so no running-slot result that is not taken was found to gate.

Trials
------

=====  ====================================================  ===========================================
Trial  Change                                                Result
=====  ====================================================  ===========================================
rp     the layout tool's own recovery (``repair_timing       15,219 cells sized down, then all taken back
       -recover_power``) on the routed database              (worst slack 0.032 ns under a 0.15 ns
                                                             margin; -0.133 ns under 0); at 10 and 40%
                                                             it changed nothing
e2     timing-driven global placement keeping none of its    33,653 repair buffers at placement against
       repairs (``-keep_resize_below_overflow 0``)           19,727, placed setup +0.279 against +0.340
                                                             ns: stopped at placement
d1     own sizing down on the routed database                the extraction refuses the changed pins
                                                             (RCX-0577, 15,013 faults), so the passes
                                                             were timed on stale wires: 10,149 cells
                                                             down, then 813 pins over a limit once
                                                             routed: dropped
d2     the same sizing inside the route stage, on global     12,782 cells down (919,613 -> 889,808 um2);
       routes                                                the incremental global route then led the
                                                             changed nets round the congestion (352 pins
                                                             over the slew limit); 131.296 mW, setup
                                                             +0.724, hold +0.102 ns; electrical failed
                                                             on a split buffer (1.185 ns)
d3     the same sizing after the clock tree, on placement    14,641 cells down (916,552 -> 882,389 um2,
       estimates, passes 3.0 to 1.0 ns                       -3.7%); 130.845 mW (-2.61), setup +0.571,
                                                             hold +0.104 ns, electrical passed
g0     SRAM clock gates (RTL), synthesis draw 0              all 12 bench runs pass; 72,878 cells; 3,092
                                                             router markers: stopped
g0d    g0 with d3                                            global-route setup -0.718 ns, the detailed
                                                             route stuck near 1,450 markers: stopped
g2     SRAM clock gates, ``-tries 4`` (draw 2 rated best)    a traceback register 254.5 um from the
                                                             nearest spare cluster (reach 250): stopped
c1     clock tree of ``clkbuf_4`` and ``clkbuf_8`` only      1,710 tree buffers in 18 levels, global-
                                                             route setup -2.560 ns: stopped
g3     SRAM clock gates, draw 3, with d3 to 0.7 ns           280.3 um to the nearest spare: stopped
g1     SRAM clock gates, draw 1, with d3 to 0.7 ns           17,531 cells down (922,652 -> 878,924 um2);
                                                             0 markers; 128.058 mW, setup +0.456, hold
                                                             +0.062 ns; electrical failed on a split
                                                             buffer (0.807 ns), which the load ECO now
                                                             mends
=====  ====================================================  ===========================================

Sizing
------

The layout tool's recovery is all or nothing: it takes every change back once any end falls
under its margin, and its passes left ends just under it. The own sizing (``flow/recover.tcl``)
takes one size off each logic cell whose output has slack over a threshold, and takes back,
round by round, the cells on late paths and the drivers of pins over 0.55 ns or a load limit.
About a quarter of each pass goes back for slew, none for setup. Timed on the routed database
it needs extraction after every pass, which the changed pins prevent; inside the route stage
the incremental global route detours the nets of every changed cell, as run r20 saw for sizes
that went up. After the clock tree the routes come later and see the smaller cells as they
are: d3 is the form kept, and saved 2.61 mW on the folded netlist (logic -2.45 mW).

Memories
--------

Each SRAM's Liberty charges 9.389 for every ``clk0`` edge under every ``when``, so an idle
cycle costs what an access costs. Gating each macro's clock with its access request cut the
SRAMs from 46.371 to 41.085 mW in g1 (sample memories -1.1 mW each, output buffer -1.37 mW
each, decision memories -0.16 mW each), as the chip-select activity predicted (5.3 mW).

Any change of the RTL draws the synthesis anew, and the draw decides where global placement
puts the units. In draw 0 the ACS array (5,238 cells) and the register exchange went into the
south-west corner (x 200 to 800 um, y 200 to 400 um), which then held 12,038 cells against
9,171 in the fold's placement; the global route's overflow there was 10,398 tracks against
3,068, and the router's markers stood in the same region. Draws 2 and 3 placed the traceback's
assembly register beyond the spares' reach. Draw 1 routed clean with an overflow of 93,784
tracks (the fold's 91,242) and the spares within 186.2 um. The flow has no fence or region for
the units, so which draws route is not predicted; synthesis now takes draw 1.

Clock tree and placement
------------------------

Leaf buffers (649 of 877, 511 of them ``clkbuf_16``) take 7.3 mW. Without ``clkbuf_16`` the
tree builder made 1,710 buffers in 18 levels and missed setup by 2.56 ns on global routes.
Timing-driven placement adds the 19,727 ``rebuffer`` cells; without its kept repairs the
placement stage added 33,653 instead.

Result
------

The best layout, g1, reads 128.058 mW in the window, 3.61% under release 1.3, against the
7% of the goal. By kind against release 1.3: SRAMs -5.286, clock tree -0.251, clock gates
+0.163, flops +0.088, logic +0.465 mW. What is left is mostly the SRAMs' fixed 36 mW, the
clock pins of 7,915 flops that load in every running cycle, and the branch-metric logic,
which computes in every cycle of a running slot (design review P2). Data gating found no
running-slot result that is not taken, and no measure tried here reaches the last 4.5 mW.
The goal is listed in ``signoff/pending``.
