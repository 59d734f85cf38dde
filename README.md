# Toadflax-DEMOD

Toadflax-DEMOD is a 32-state trellis demodulator for ARTM Tier II multi-h CPM, the
telemetry waveform that alternates modulation indices 4/16 and 5/16 on quaternary
symbols with a 3RC pulse. It takes 12-bit complex samples at two per symbol on an
AXI4-Stream port and delivers 39 Mbit/s of decided bits on a 16-bit valid/ready port,
with joint index, timing and carrier-phase tracking and an APB register file. It is a
hard block on sky130_fd_sc_hd (an approved subset of it) with six SRAM macros, timed at
78 MHz.

![Placed layout](doc/images/placed.png)

The block is **not signed off**. The table below gives each target of the requirements
against what the last runs measured, and the runs record in [runs/](runs/README.rst)
names the run behind each figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 12.82 ns | placed: worst slack +0.472 ns after repair, -2.156 ns before | r02 |
| Sustained decided-bit rate | 39.0 Mbit/s | 39.0016 Mbit/s, no stalled slot | bench `test=workload` |
| Carrier loop latency | 56 cycles | 54 cycles | front-end unit testbench |
| Cells (specification's limit; sign-off allows 1.5 times) | 76,000 | 82,671 | r01 |
| Aspect ratio, starting utilization | 1.3:1, 48% | 1.300, 48.06% | r02 |
| Core outline | fixed at RTL freeze | 1955.46 x 1504.16 um | r02 |
| Pin sides | sample west, bits east, APB and scan south | as required, checked | r02 |
| Signal layers | met1 to met4 | met1 to met4 (flow setting) | r02 |
| Cells outside the approved list | 0 | 0 in the synthesized and placed netlists | r02 |
| Hold at the fast corner, hold buffers under 8% of cell area | 8% | not yet routed | -- |
| Static IR drop per rail, 6 mW per SRAM | 3% | not yet run | -- |
| Sign-off (`signoff run`) | SIGNOFF PASS | function checks pass; layout not yet routed | -- |

## Using the repository

You need the installed sky130A PDK (`$PDK_ROOT`), OpenROAD, Verilator, KLayout,
Python 3 with numpy, the team's synthesis, layout, simulation and equivalence tools
(see [tools/README.rst](tools/README.rst)), and the `signoff` command, which is the
project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command: model and unit tests, sign-off's function checks, the flow through placement with its checks, equivalence, and the early sign-off |
| `make` | synthesis and layout through placement |
| `tb/run_bench.sh` | the top-level testbench runs |
| `python3 model/gen_cases.py` | regenerates the test vectors from the reference model |

## Documents

- [Specification](doc/plan.rst): function, number formats, schedule, memories, clocks
- [Interface](doc/interface.rst): ports and registers
- [Design review](doc/design_review.rst): findings against the plan and their checks
- [Integration notes](doc/integration.rst): views, power, clocks and test
- [Reference model](model/README.rst), [testbench](tb/README.rst), [layout flow](flow/README.rst)
