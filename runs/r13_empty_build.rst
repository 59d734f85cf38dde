r13: sign-off from an empty build
=================================

Run r12 passed on a build folder that earlier runs had filled. This run shows that the pass
comes from the committed files alone. A fresh clone of commit 55f077a (r12's commit 9d3e508
with the locked goal on the die area) had its ``build`` link pointed at an empty folder, and
``make signoff`` ran without ``--record`` at the pinned thread counts (6 for synthesis, 8 for
the layout stages, 4 sign-off jobs), so that sign-off's record check compared the figures
with r12's. Synthesis and layout to GDS took 15 minutes and the sign-off 59, with other runs
on the machine.

The rebuilt synthesized netlist, placed DEF, routed netlist and final DEF are identical, byte
for byte, to r12's. No stage reads a file that is not committed, and no ECO round depends on
an earlier database.

The command's verdict::

    PASS  drc          3 of 3 items passed, 3523 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS toadflax_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks passed in the same run: scan shift on all nine chains, the
four-state reset check on the RTL and both netlists, the cell audit of ``final.v`` and
``final.def``, and the hold-buffer share (0.53%).

==============================  ==================  ==================
Figure                          r12                 r13
==============================  ==================  ==================
setup, func, ss                 +0.098 ns           +0.098 ns
hold, func, ff                  +0.095 ns           +0.095 ns
clock latency, skew at ss       5.68 ns, 0.83 ns    5.68 ns, 0.83 ns
synthesized cells               83,782              83,782
cell area                       953,646 um2         953,646 um2
die area                        --                  3,113,761 um2 (goal at most 3,113,800)
power at tt (estimate)          128.9 mW            128.9 mW
==============================  ==================  ==================

The goal on the die area, which the locked limits now hold, passes. Mutants and coverage
are as in r12: four crossing mutants survive (see the testbench's known gaps).

Worst paths and clock arrival
-----------------------------

``scripts/timing_digest.py build/signoff/toadflax_demod`` lists them from sign-off's
tables. Ten worst setup endpoints (func, ss_100C_1v60)::

     slack ns  unit           start point                                      end point
        0.098  u_bmu          u_bmu.sample0_q[1]$_DFF_P_                       u_bmu.corr_q[36]$_DFF_P_
        0.137  u_bmu          u_bmu.sample0_q[1]$_DFF_P_                       u_bmu.corr_q[817]$_DFF_P_
        0.141  u_loops        u_regex.track_sin[3]$_DFF_PN0_                   u_loops.u_detector.w0_q[7]$_DFF_P_
        0.161  u_bmu          u_bmu.sample0_q[1]$_DFF_P_                       u_bmu.corr_q[803]$_DFF_P_
        0.168  u_bmu          u_bmu.sample0_q[1]$_DFF_P_                       u_bmu.corr_i[128]$_DFF_P_
        0.183  u_bmu          u_bmu.sample0_q[1]$_DFF_P_                       u_bmu.corr_i[50]$_DFF_P_
        0.185  u_bmu          u_bmu.sample0_q[1]$_DFF_P_                       u_bmu.corr_i[792]$_DFF_P_
        0.186  u_bmu          u_bmu.sample1_i[0]$_DFF_P_                       u_bmu.corr_q[519]$_DFF_P_
        0.186  u_bmu          u_bmu.sample0_q[1]$_DFF_P_                       u_bmu.corr_i[713]$_DFF_P_
        0.194  u_bmu          u_bmu.sample0_q[1]$_DFF_P_                       u_bmu.corr_q[739]$_DFF_P_

Ten worst hold endpoints (func, ff_n40C_1v95)::

     slack ns  unit           start point                                      end point
        0.095  u_loops        u_sample_mem_a.read_data[23]$_DFF_PP0_           u_loops.early1_i[6]$_DFF_P_
        0.099  u_loops        u_sample_mem_b.read_data[22]$_DFF_PP0_           u_loops.sample0_i[6]$_DFF_P_
        0.100  u_input        u_sample_mem_b.read_data[16]$_DFF_PP0_           u_input.held_sample[2]$_DFF_P_
        0.101  u_traceback    u_sample_mem_a.read_data[19]$_DFF_PP0_           u_traceback.u_index.g_group[2].group_bits[8]$_DFFE_PP_
        0.102  u_regs         apb_pwdata[0]                                    u_regs.carrier_kp_reg[0]$_DFF_PP1_
        0.102  u_regs         apb_pwdata[10]                                   u_regs.carrier_ki_reg[2]$_DFF_PP0_
        0.104  u_regs         apb_pwdata[20]                                   u_regs.threshold_reg[20]$_DFF_PP0_
        0.105  u_input        u_sample_mem_b.read_data[17]$_DFF_PP0_           u_input.held_sample[3]$_DFF_P_
        0.106  u_regs         apb_pwdata[9]                                    u_regs.timing_ki_reg[1]$_DFF_PP0_
        0.108  u_input        u_sample_mem_b.read_data[18]$_DFF_PP0_           u_input.held_sample[15]$_DFF_P_

The setup paths are the branch-metric correlators fed from the sample registers, and the
hold paths are the SRAM read registers into their first users and the APB write data. Clock
arrival at the register clock pins (func, ns)::

    clock     corner           pins     min    mean     max    skew
    apb_clk   ss_100C_1v60      266   1.570   1.603   1.677   0.107
    core_clk  ss_100C_1v60     7690   5.342   5.683   6.173   0.831
    apb_clk   tt_025C_1v80      266   0.841   0.874   0.900   0.060
    core_clk  tt_025C_1v80     7690   2.903   3.101   3.361   0.459
    apb_clk   ff_n40C_1v95      266   0.551   0.581   0.593   0.042
    core_clk  ff_n40C_1v95     7690   1.885   2.011   2.193   0.308

Run r14 takes these apart.
