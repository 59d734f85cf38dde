r24: power baseline in the steady window
========================================

Sign-off's power check judges the whole workload run, 52,381 core cycles, of which 4,369
hold no running slot (reset, the register checks and the drain). The steady window that the
target is judged over runs from the first word of output block 2 to the first word of block
183, the last block but one of the 185, the blocks over which the testbench measures
throughput. ``scripts/steady_window.py`` binds a probe into the testbench, runs
``+test=workload`` and prints the times of the clock edges that transfer those words::

    steady_window: 185 blocks; block 2 first word at 18762.070 ns, block 183 first word at 612789.590 ns, 46336 core cycles
    from_ns = 18762.070
    to_ns = 612789.590

The run gave these times on release 1.3's sources (commit 5248d8b with its patches applied, as
the release's sign-off ran them) and on the folded sources, and its 46,336 cycles are the
testbench's own figure ("blocks 2 to 183 took 46336 cycles"). Sign-off's netlist simulation of
the workload runs the same cycles (52,381), so the times serve every layout of this
function. They stand as ``[power] from_ns`` and ``to_ns`` in the project's configuration, and
``make check-steady-window`` fails unless the configuration holds what the run gives (seen
failing on a window one cycle late, ``make check-steady-window-fails``).

Release 1.3
-----------

Release 1.3's kept database of run r23 (``build/eco/layout``, the changed layout of commit
4144123) was measured again with sign-off 1.6d, ``--only power``, with the window added to its
configuration and without it. The whole run repeats run r23's figure exactly.

====================  ==============  =========
Figure (mW)           Steady window   Whole run
====================  ==============  =========
``power_mw``          132.856         126.692
``macro_power_mw``    46.371          46.362
clock                 12.050          11.353
sequential            19.633          18.076
combinational         54.802          50.901
internal              45.084          42.578
switching             51.699          48.040
leakage               0.074           0.074
====================  ==============  =========

The window reads 4.9% above the whole run, since the idle cycles that the whole run averages
in cost little. The target, at most 93% of the window's figure, is 123.556 mW.

``make power-breakdown`` (``scripts/power_breakdown.py``) sums sign-off's per-instance table by
cell kind and by top-level unit, adds each SRAM's 6 mW, and fails unless the rows add up to
``power_mw`` within 0.1% (seen failing on a table without the branch-metric unit's rows, ``make
check-power-breakdown-fails``). Instances that the flow adds (repair and tree buffers, tie
cells) carry no unit in their names and count under "top level". A driver's figure holds the
switching of the net it drives, so "clock buffers and nets" holds the tree's wires and the
clock pins of the flops. Steady window::

    By cell kind (SRAMs with their fixed share)
                                     cells  internal switching  leakage  total mW  share
    clock buffers and nets             875     4.524     6.495   0.0000    11.019   8.3%
    clock gates                        295     0.848     0.183   0.0000     1.032   0.8%
    flops                             7912    14.894     4.735   0.0001    19.629  14.8%
    logic                            85246    14.546    40.195   0.0003    54.741  41.2%
    hold buffers                       292     0.038     0.022   0.0000     0.060   0.0%
    SRAMs                                6    46.230     0.068   0.0735    46.371  34.9%
    spares                            1003     0.004     0.000   0.0000     0.004   0.0%
    fill, tap, decap, diodes         93086     0.000     0.000   0.0002     0.000   0.0%

    By top-level unit
                                     cells  internal switching  leakage  total mW  share
    top level (added by the flow)   117000     8.283    28.371   0.0003    36.654  27.6%
    u_bmu                            37825    15.746    14.492   0.0001    30.238  22.8%
    u_acs_array                      14455     4.025     4.667   0.0001     8.693   6.5%
    u_sample_mem_a                      59     8.230     0.027   0.0177     8.275   6.2%
    u_sample_mem_b                      60     8.231     0.023   0.0177     8.272   6.2%
    u_decision_mem_lo                   56     7.640     0.067   0.0095     7.716   5.8%
    u_decision_mem_hi                   49     7.606     0.041   0.0095     7.656   5.8%
    u_out_mem_hi                        24     7.472     0.001   0.0095     7.482   5.6%
    u_out_mem_lo                        24     7.472     0.001   0.0095     7.482   5.6%
    u_input                           7194     3.132     2.152   0.0000     5.285   4.0%
    u_regex                           5018     1.043     0.929   0.0000     1.972   1.5%
    u_loops                           4274     0.851     0.698   0.0000     1.549   1.2%
    u_traceback                       1192     0.859     0.207   0.0000     1.067   0.8%
    u_regs                            1019     0.170     0.008   0.0000     0.178   0.1%
    u_out_fifo                         323     0.167     0.004   0.0000     0.171   0.1%
    u_sequencer                        140     0.148     0.011   0.0000     0.159   0.1%
    u_core_reset_sync                    3     0.007     0.000   0.0000     0.007   0.0%

Where the power goes:

- The SRAMs take 46.4 mW, 36 mW of it the fixed 6 mW each. The rest, 10.4 mW, is their
  Liberty power, which charges the same energy for every ``clk0`` edge whether the macro is
  selected or not (every ``when`` of the clock pin's internal power carries 9.389). In the
  window the sample memories' chip select is active in 50% of the cycles, the decision
  memories' in 87.5% and the output buffer's in 6.25% (sign-off's activity of ``csb0``).
- 19,727 buffers and inverters named ``rebuffer`` stand in the final netlist, 27% of the
  logic cells. The timing-driven global placement adds them (its repair grows the area by
  14%), and they carry 22 mW, 18 mW of it the switching of the nets that they drive.
- Flops take 19.6 mW, 12.1 mW in the branch-metric unit (3.6 uW a flop, against 1.5 uW in the
  ACS array), where the branch metrics load in every cycle of a running or idle slot.
- The clock tree's leaf buffers, 649 of its 877 buffers and 511 of them ``clkbuf_16``, take
  7.3 mW, 3.3 mW of it their own internal power.

Folded sources
--------------

The folded sources (commit cf70ea6, with the window in the configuration) were synthesized
(72,474 cells, as release 1.3's patched RTL) and laid out with the released flow on 8
threads, in a build folder of their own (``make THREADS=8 final``), and measured the same way:

====================  ============  ============  ============  ============
Figure (mW)           Window, 1.3   Window, fold  Whole, 1.3    Whole, fold
====================  ============  ============  ============  ============
``power_mw``          132.856       133.457       126.692       127.270
``macro_power_mw``    46.371        46.365        46.362        46.356
clock                 12.050        11.490        11.353        10.838
sequential            19.633        19.646        18.076        18.087
combinational         54.802        55.956        50.901        51.989
====================  ============  ============  ============  ============

The folded layout reads 0.45% above release 1.3 in the window and 0.46% over the whole run:
logic +1.14 mW (the branch-metric unit +0.79 and the ACS array +0.53) and the clock tree
-0.49 mW. The netlists differ (release 1.3 is release 1.2's netlist with 11 spares wired in,
the fold a new synthesis of the same function), and so do their placements and trees. The
flow itself has no spread on one netlist: laid out again with 4 threads through placement,
the fold gave the same DEF byte for byte and the same figures (run r25). The 0.45% is
therefore the spread between two syntheses and layouts of one function; releases 1.1 and 1.2,
two layouts of one netlist in two outlines, both read 126.7 mW over the whole run (run r21).
