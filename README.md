# Toadflax-DEMOD

Toadflax-DEMOD is a 32-state trellis demodulator for ARTM Tier II multi-h CPM, the
telemetry waveform that alternates modulation indices 4/16 and 5/16 on quaternary
symbols with a 3RC pulse. It takes 12-bit complex samples at two per symbol on an
AXI4-Stream port and delivers 39 Mbit/s of decided bits on a 16-bit valid/ready port,
with joint index, timing and carrier-phase tracking and an APB register file. It is a
hard block on sky130_fd_sc_hd (an approved subset of it) with six SRAM macros, timed at
78 MHz. The outline is frozen.

![Routed layout](doc/images/routed.png)

The picture is the `final.png` that `make final` draws, scaled to 640 pixels (run r12).

The block is **signed off**: the whole sign-off of commit 9d3e508 (run r12) gave
SIGNOFF PASS with 29 checks passed, and the project's own scan-shift, four-state reset,
cell-audit and hold-share checks passed with it. One target of the specification that
sign-off does not judge is missed: the synthesized cell count, 83,782 against a ceiling
of 76,000, which stands in `signoff/pending`. The table gives each target of the
requirements against what the runs measured; the [runs record](runs/README.rst) has the
run behind each figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 12.82 ns | +0.098 ns slack | r12, sign-off |
| Hold at ss, tt and ff, 50 ps uncertainty | 0 ns | +0.365, +0.191, +0.095 ns | r12, sign-off |
| Scan shift, both clocks at 25 MHz | 40 ns | +10.93 ns setup, hold as above | r12, sign-off |
| Clock-pin slew at tt | 150 ps | 107 ps | r12, sign-off |
| Sustained decided-bit rate | 39.0 Mbit/s | 39.002 Mbit/s, no stalled slot | r12, bench `test=workload` |
| Carrier loop latency | 56 cycles | 54 cycles | front-end unit testbench |
| Cells (specification's ceiling) | 76,000 | 83,782 synthesized (missed; sign-off's size check passes at 1.5 times) | r12 |
| Aspect ratio, starting utilization | 1.3:1, 48% | 1.3006, 48.71% | r12 |
| Outline | fixed at the first RTL freeze | die 2008.36 x 1550.40 um, core 1988.12 x 1528.64 um | r12 |
| Pin sides | sample west, bits east, APB and scan south | as required, checked on the placed design | CI |
| Signal layers | met1 to met4, grid on met4 and met5 | as required, sign-off routing passes | r12, sign-off |
| Static IR drop per rail, 6 mW per SRAM | 3% | 0.165% (estimate: typical SRAM views) | r12, sign-off |
| Hold buffers | under 8% of cell area | 0.53% | r12 |
| Cells outside the approved list | 0 | 0 in the synthesized, placed and routed netlists | r12 |
| DRC and LVS | clean | clean | r12, sign-off |

## Using the repository

You need the installed sky130A PDK (`$PDK_ROOT`), OpenROAD, Verilator, KLayout,
Python 3 with numpy, the team's synthesis, layout, simulation and equivalence tools
(see [tools/README.rst](tools/README.rst)), and the `signoff` command, which is the
project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command: model and unit tests, the top-level testbench runs with the array bound check, sign-off's function checks with coverage and mutants, the flow through placement with its checks, equivalence, the early sign-off, and the scan and reset checks |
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
