r08: timing closure trials on the reset-clear RTL
=================================================

The RTL changed after run r07 for the reset crossings (commits b86cc0d and 35fe377) and
for the timing NCO's adders (commit 6fb3cbd), so the layout was built again from
synthesis. Seven trials were laid out, each with ``make final`` on 8 threads in 11 to 15
minutes, and four were timed by sign-off with ``--only slack,electrical,clocks``. They
were judged on the routed design, since every earlier stage met timing or missed it by
amounts that the later stages changed.

Causes
------

* Clock skew. The worst paths launched 0.45 to 0.53 ns after their capture registers were
  clocked, for example ``u_bmu.sample1_i[1]`` (clocked at 6.348 ns) into
  ``u_bmu.corr_q[544]`` (5.880 ns), and ``u_regex.track_sin[0]`` (5.385 ns) into
  ``u_loops.u_detector.w0_q[10]`` (4.856 ns). The tree's spread over all registers was
  0.6 to 0.95 ns at the slow corner.
* Logic depth. The correlator sums are chains of five to seven full adders at about
  0.8 ns each at the slow corner, and synthesis had met them with 0.15 ns to spare by its
  own estimate, which counts no skew or scan.
* Detours. The router took some nets in the branch-metric rows six to eight times their
  span (2,831 um of wire for a 340 um span), and their slews read 1.2 to 1.8 ns. One tree
  net, 1,037 um for a 316 um span, read 272 ps at the typical corner.

Trials
------

The base trial is the RTL of run r07 with the npc.2 padding and a 0.16 ns slew aim for the
tree. Setup is at ss_100C_1v60: flow is the flow's own extraction after the ECO, sign-off
is sign-off's.

============================================  ==========  ==========  ==========================
Trial                                         Setup,      Setup,      Other misses at sign-off
                                              flow (ns)   sign-off
============================================  ==========  ==========  ==========================
base: RTL of r07, skew bound 0.15 ns          -0.106      +0.104      slew 3 pins (1.78 ns),
                                                                      clock slew 4 pins (272 ps)
b2: new RTL, skew bound 0.15 ns               -0.367      not run
b2 with 200 um between tree cells, net        -0.579      not run     tree 7.4 ns deep; the ECO
splits in the ECO                                                     was thrown away
b3: 200 um, skew bound 0.45 ns of which       -0.291      -0.187      slew 3 pins (0.806 ns)
0.3 ns may serve the data paths
b4: 300 um, skew as b3                        -0.284      not run
b5: b4 with synthesis at effort high          -0.856 on   not run     stopped after global
(75,252 cells)                                global                  routing
                                              routes
b6: b4 with synthesis at 1.2 ns setup         -0.251      -0.036      slew 2 pins (0.762 ns)
uncertainty (83,788 cells)
b6 with the capture registers clocked later   -0.050      not run     flow: no pin over a limit,
in the ECO                                                            hold +0.032 ns
============================================  ==========  ==========  ==========================

What was taken
--------------

* Synthesis times ``core_clk`` with 1.2 ns of setup uncertainty (``tools/synth.tcl``), so
  the branch-metric paths no longer show among the misses. It costs 3,300 cells.
* The tree may spend 0.3 ns of skew on the data paths, with 300 um between tree cells.
* The ECO clocks the capture registers of the remaining misses later through a clock
  buffer, where their own paths and hold leave room (79 registers in b6), splits nets that
  stay over the slew limit, and gives tree pins over 0.22 ns at the slow corner a clock
  buffer among them.

A first version of the round logic, with a 0.70 ns slew aim and hold repair to 0.05 ns in
every round, split ten nets on the ACS metric paths in its third round and left -0.640 ns.
The ECO now keeps each round only if it makes nothing worse. On the release netlist it
reached -0.078 ns, hold +0.035 ns, and no pin over a limit by the flow's extraction. Run
r09 is the whole sign-off of that layout.

The effort setting ``high`` would have brought the cell count under the 76,000 ceiling, but
its paths were slower, and it was not taken.
