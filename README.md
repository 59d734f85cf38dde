# Toadflax-DEMOD

Toadflax-DEMOD is a 32-state trellis demodulator for ARTM Tier II multi-h CPM, the
telemetry waveform that alternates modulation indices 4/16 and 5/16 on quaternary
symbols with a 3RC pulse. It takes 12-bit complex samples at two per symbol on an
AXI4-Stream port and delivers 39 Mbit/s of decided bits on a 16-bit valid/ready port,
with joint index, timing and carrier-phase tracking and an APB register file. It is a
hard block on sky130_fd_sc_hd (an approved subset of it) with six SRAM macros, timed at
78 MHz. The RTL and the outline are frozen.

![Routed layout](doc/images/routed.png)

The block is **not signed off**. Its first whole sign-off (run r05) passed 21 checks
and failed on antennas, one DRC rule, setup slack, clock and data slews and port
buffers. Flow fixes since then (run r07, sign-off subset) cleared the antenna and
port-buffer misses and all but three slews, and left setup 0.092 ns short on four
endpoints. Each miss stands in `signoff/pending` with its figure and cause. The table
gives each target of the requirements against what the runs measured; the
[runs record](runs/README.rst) has the run behind each figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 12.82 ns | -0.167 ns on 20 endpoints | r05, sign-off |
| Hold at ff and ss, 50 ps uncertainty | 0 ns | +0.027 ns ff, +0.201 ns ss | r05, sign-off |
| Scan shift, both clocks at 25 MHz | 40 ns | +11.07 ns setup, hold as above | r05, sign-off |
| Sustained decided-bit rate | 39.0 Mbit/s | 39.0016 Mbit/s, no stalled slot | bench `test=workload` |
| Carrier loop latency | 56 cycles | 54 cycles | front-end unit testbench |
| Cells (specification's ceiling) | 76,000 | 81,671 synthesized | r05, sign-off size check passes at 1.5 times |
| Aspect ratio, starting utilization | 1.3:1, 48% | 1.3006, 48.10% | r03 |
| Outline | fixed at RTL freeze | die 2008.36 x 1550.40 um, core 1988.12 x 1528.64 um | r05 |
| Pin sides | sample west, bits east, APB and scan south | as required, checked on the placed design | r03 |
| Signal layers | met1 to met4, grid on met4 and met5 | as required, sign-off routing passes | r05 |
| Static IR drop per rail, 6 mW per SRAM | 3% | 0.17% (estimate: typical SRAM views) | r05, sign-off |
| Hold buffers | under 8% of cell area | 0.26% | r05 |
| Cells outside the approved list | 0 | 0 in the synthesized, placed and routed netlists | r05 |
| DRC and LVS | clean | LVS clean, 32 DRC markers (npc.2) | r05, sign-off |

## Using the repository

You need the installed sky130A PDK (`$PDK_ROOT`), OpenROAD, Verilator, KLayout,
Python 3 with numpy, the team's synthesis, layout, simulation and equivalence tools
(see [tools/README.rst](tools/README.rst)), and the `signoff` command, which is the
project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command: model and unit tests, sign-off's function checks with coverage and mutants, the flow through placement with its checks, equivalence, the early sign-off, and the scan and reset checks |
| `make` | synthesis and layout through placement |
| `make final` | the whole layout to GDS, with the cell audit and the hold-buffer share |
| `make views` | the hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC |
| `make signoff` | everything from the sources, then the whole sign-off and the project's own checks |
| `tb/run_bench.sh` | the top-level testbench runs |

## Documents

- [Specification](doc/plan.rst): function, number formats, schedule, memories, outline, clocks
- [Interface](doc/interface.rst): ports and registers
- [Design review](doc/design_review.rst): findings against the plan and their checks
- [Integration notes](doc/integration.rst): views, power, clocks and test
- [Reference model](model/README.rst), [testbench](tb/README.rst), [layout flow](flow/README.rst)
