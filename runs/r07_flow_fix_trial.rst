r07: flow-fix trial on the r05 netlist, not landed
==================================================

The misses of run r05 that the layout flow causes were taken on in a trial, on the
netlist of r05 and the frozen outline: a scan-enable tree rebuilt from a root buffer
beside the pin with stronger buffers and smaller groups, with the inverter pair that
synthesis put in front of the clock gates' test enables folded into it; a buffer at
every port; a tie cell beside every tied SRAM pin; and more setup margin in the tree and
global-route repairs. Sign-off was run on the trial layout with ``--only`` (electrical,
slack, antenna, routing, placement, macros, grid), not whole.

========================================  =================  ====================
Check (sign-off's measure)                r05                trial, first layout
========================================  =================  ====================
antenna                                   4 nets             pass
port buffers                              55 ports           pass
slew over 0.75 ns at ss_100C_1v60         2,623 pins         16 pins (one clock
                                                             gate's tree)
setup, func ss_100C_1v60                  -0.167 ns, 20      -0.646 ns, 71
                                          endpoints          endpoints
hold                                      met                -0.046 ns at tt on
                                                             s_axis_tdata[0]
router markers                            0                  0
========================================  =================  ====================

The trial fixed the antenna, port-buffer and most slew misses, but the port buffers and
the new tree cost setup slack on the Farrow and correlator paths and brought a hold
miss on the sample port. It was still iterating when this record was written, so none
of it is in the flow. The pending list keeps the figures of r05.
