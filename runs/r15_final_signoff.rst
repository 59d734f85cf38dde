r15: final sign-off from an empty build
=======================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 25a7125, with the
``build`` link on an empty folder and the pinned thread counts, from the sources to GDS and
through the whole sign-off in both modes at the three corners. The layout is trial w2 of run
r14: address and mask pins of the SRAMs held to 0.2 ns, copied clock gates, and a diode on
each net into an SRAM. Synthesis and layout to GDS took 10 minutes and the sign-off 44. The
routed netlist and final DEF are identical, byte for byte, to those of w2, so w2's sign-off
is repeated here from the committed files alone.

The command's verdict::

    PASS  slack        45 of 45 items passed, 1225 s
    PASS  drc          3 of 3 items passed, 2070 s
    PASS  mutants      2 of 2 items passed, 2127 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS toadflax_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed in the same run: scan shift on all nine chains, the
four-state reset check on the RTL and both netlists, the cell audit of ``final.v`` and
``final.def``, and the hold-buffer share (0.54%). ``runs/signoff.csv`` holds this run's
figures, since the layout moved them (cell area, power, timed and excepted endpoints).

==================================  ===================  ===================
Figure (sign-off's measure)         r13                  r15
==================================  ===================  ===================
setup, func, ss / tt / ff           +0.098 ns at ss      +0.085 / +4.802 / +5.044 ns
hold, func, ss / tt / ff            +0.095 ns at ff      +0.399 / +0.194 / +0.100 ns
setup, shift, ss                    +10.933 ns           +10.918 ns
clock latency, skew at ss           5.68 ns, 0.83 ns     5.83 ns, 0.76 ns
port skew                           0.23 ns              0.28 ns
clock-pin slew at tt                107 ps               122 ps
SRAM address pins, worst at ss      0.42 ns (flow)       0.17 ns
cell area                           953,646 um2          965,761 um2
power at tt (estimate)              128.9 mW             129.8 mW
static IR drop (estimate)           0.165%               0.165% (VGND 0.17%, VPWR 0.15%)
control mutants caught              90%                  95%
==================================  ===================  ===================

Ten worst setup endpoints (func, ss_100C_1v60), from ``scripts/timing_digest.py``::

     slack ns  unit           start point                                      end point
        0.085  u_bmu          u_bmu.sample0_q[1]$_DFF_P_                       u_bmu.corr_q[817]$_DFF_P_
        0.090  u_bmu          u_bmu.sample0_q[1]$_DFF_P_                       u_bmu.corr_i[194]$_DFF_P_
        0.131  u_bmu          u_bmu.sample0_q[1]$_DFF_P_                       u_bmu.corr_i[635]$_DFF_P_
        0.134  u_bmu          u_bmu.sample0_q[1]$_DFF_P_                       u_bmu.corr_i[11]$_DFF_P_
        0.136  u_bmu          u_bmu.sample0_q[1]$_DFF_P_                       u_bmu.corr_q[310]$_DFF_P_
        0.137  u_bmu          u_bmu.sample0_q[1]$_DFF_P_                       u_bmu.corr_q[648]$_DFF_P_
        0.139  u_bmu          u_bmu.sample0_q[1]$_DFF_P_                       u_bmu.corr_i[414]$_DFF_P_
        0.140  u_bmu          u_bmu.sample0_q[1]$_DFF_P_                       u_bmu.corr_q[739]$_DFF_P_
        0.143  u_bmu          u_bmu.sample0_q[1]$_DFF_P_                       u_bmu.corr_i[88]$_DFF_P_
        0.144  u_bmu          u_bmu.g_unit[5].g_code[2].u_branch.selected_q[0]$_DFF_P_ u_bmu.g_unit[5].g_code[2].u_branch.branch_metric[12]$_DFF_P_

Ten worst hold endpoints (func, ff_n40C_1v95)::

     slack ns  unit           start point                                      end point
        0.100  u_regs         apb_pwdata[4]                                    u_regs.threshold_reg[4]$_DFF_PP0_
        0.104  u_input        u_acs_array.metric_previous[13][4]$_DFF_PN0_     u_input.u_derotator.r0_i[2]$_DFF_P_
        0.105  u_input        u_input.u_derotator.r0_i[8]$_DFF_P_              u_input.u_derotator.r0_i[3]$_DFF_P_
        0.106  u_input        u_acs_array.g_class[3].g_state[3].metric_store[4]$_DFF_PN0_ u_input.u_derotator.r1_i[2]$_DFF_P_
        0.109  u_regs         apb_pwdata[12]                                   u_regs.threshold_reg[12]$_DFF_PP1_
        0.110  u_regs         apb_pwdata[0]                                    u_regs.irq_enable[0]$_DFF_PP0_
        0.112  u_bmu          u_bmu.corr_q[205]$_DFF_P_                        u_bmu.corr_i[388]$_DFF_P_
        0.112  u_input        u_sample_mem_b.read_data[17]$_DFF_PP0_           u_input.held_sample[3]$_DFF_P_
        0.113  u_input        u_sample_mem_b.read_data[16]$_DFF_PP0_           u_input.held_sample[2]$_DFF_P_
        0.114  u_regs         apb_pwdata[8]                                    u_regs.timing_ki_reg[0]$_DFF_PP0_

Clock arrival at the register clock pins (func, ns)::

    clock     corner           pins     min    mean     max    skew
    apb_clk   ss_100C_1v60      266   1.557   1.606   1.682   0.126
    core_clk  ss_100C_1v60     7690   5.481   5.828   6.242   0.761
    apb_clk   tt_025C_1v80      266   0.841   0.867   0.914   0.072
    core_clk  tt_025C_1v80     7690   2.978   3.179   3.401   0.423
    apb_clk   ff_n40C_1v95      266   0.553   0.572   0.602   0.049
    core_clk  ff_n40C_1v95     7690   1.918   2.044   2.194   0.276

The clock latency came out 0.15 ns later than r13's, and the skew 0.07 ns smaller: the tree
trials of run r14 found nothing that shortens it and still closes. Notes that sign-off
printed, which bound the pass: paths through the SRAMs, their power and the IR drop rest on
typical-only views and are estimates; the SRAMs are black boxes to DRC and LVS, and density
was not checked; the RTL comparison rests on random cycles for the correlator outputs of
``u_bmu`` (2,105 of 24,098 compare points); three crossing mutants survive (see the testbench's known gaps).
