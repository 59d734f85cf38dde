r07: flow fixes on the first routed netlist
===========================================

The misses of run r05 that the layout flow causes were taken on with the netlist of r05
and the frozen outline (commit a04e2f3, ``make final`` in 18.5 minutes on 8 threads).
Sign-off was run on the result with ``--only electrical,slack,antenna,routing,placement,
macros,grid``, not whole.

Causes and fixes:

* Slew. The timer gave nets under case analysis no wires, so every slew on the
  scan-enable tree read as met in the flow, while sign-off found 7.7 ns. Slew repair and
  reports now lift the case analysis. The scan-enable and core-reset trees are built by
  location from a root buffer at the pin (buf_6 leaves of at most 16 loads, buf_16
  trunks with repeaters over 400 um), and the inverter pair in front of the clock gates'
  test enables is folded into the tree. Placement wire estimates were about 1.5 times
  lighter than the global routes and are raised to match.
* Port buffers. Every port gets a buffer at placement; ``test_mode`` a buf_8 by hand,
  and ``scan_en`` the tree's root.
* Antennas. Every tied SRAM pin gets its own tie cell 2 um away. The kit's LEF gives
  diode_2 a gate area that sign-off does not count, so the flow reads a copy without
  it, and antenna repair also follows detailed routing.
* Setup. A sizing pass on the 60 worst paths and single clock-buffer moves on
  late-launching registers follow the repair on global routes. The ECO only upsizes and
  repairs hold, and falls back to the routed design if it makes matters worse.

========================================  =================  =================
Figure (sign-off's measure)               r05                r07
========================================  =================  =================
slew over 0.75 ns, ss / tt / ff           2,623 / 595 / 225  3 / 0 / 0
ports without a buffer                    55                 0
antenna nets                              4                  0
setup, func ss_100C_1v60                  -0.167 ns, 20      -0.092 ns, 4
hold, worst (ff)                          +0.027 ns          +0.079 ns
cell area                                 850,882 um2        932,476 um2
utilization, final                        56.0%              61.2%
hold-buffer share                         0.26%              0.39%
router markers                            0                  0
========================================  =================  =================

The last setup miss is a 12-stage ripple-carry chain from the timing loop filter's step
to the input stage's NCO registers across the die, which sizing cannot speed up. The
three remaining slew pins are repair buffers' nets. DRC, clock slew at the typical
corner and the rest of sign-off were not run on this layout, and the equivalence of its
netlist with the RTL was not checked outside CI.
