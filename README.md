# Toadflax-DEMOD

Toadflax-DEMOD is a 32-state trellis demodulator for ARTM Tier II multi-h CPM, the
telemetry waveform that alternates modulation indices 4/16 and 5/16 on quaternary
symbols with a 3RC pulse. It takes 12-bit complex samples at two per symbol on an
AXI4-Stream port and delivers 39 Mbit/s of decided bits on a 16-bit valid/ready port,
with joint index, timing and carrier-phase tracking and an APB register file. It is a
hard block on sky130_fd_sc_hd (an approved subset of it) with six SRAM macros, timed at
78 MHz. The outline is frozen.

![Routed layout](doc/images/routed.png)

The picture is the `final.png` that `make final` draws, scaled to 640 pixels (run r21).

**Release 1.2** is the layout of commit a35e313, released from commit 45d0720 (tag `release-1.2`), which
adds only documents and the recorded figures (run r21). It is release 1.1's netlist in its
own outline: the floorplan script's solution for that netlist, with 48.06% of the free core
entering placement, a die of 1994.10 x 1539.52 um in place of 2008.36 x 1550.40 um, and the
macros, channels, strips and pins placed by the same rules. It also carries 1,003 spare cells
in 59 clusters for later changes in the metal layers alone. On a fresh clone with an empty
build folder, `make signoff` and then `signoff run signoff/toadflax_demod.toml --release`
both gave SIGNOFF PASS, and `make views` built and read back every hand-off view and the
spare inventory. The previous release, 1.1, is the layout of commit dcc2015, released from
commit 0449bb2 (runs r18 and r19); release 1.0 is the layout of 25a7125, released from
6b330eb.

For the chip's integrator: the outline and the pin positions changed in release 1.2, and the
pin sides did not. The [integration notes](doc/integration.rst) give the new positions.

The block is **signed off**: the whole sign-off of commit a35e313 from an empty build folder
gave SIGNOFF PASS with 29 checks passed, and the project's own scan-shift, four-state reset,
cell-audit, hold-share and spare checks passed with it. The table gives each target of the
requirements against that run; the [runs record](runs/README.rst) has the run behind each
figure.

| Target | Limit | Measured (run r21 unless named) |
|---|---|---|
| Core clock, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 12.82 ns | +0.275 ns slack |
| Hold at ss, tt and ff, 50 ps uncertainty | 0 ns | +0.371, +0.192, +0.094 ns |
| Scan shift, both clocks at 25 MHz | 40 ns | +10.67 ns setup, hold as above |
| Clock-pin slew at tt | 150 ps | 126 ps |
| Sustained decided-bit rate | 39.0 Mbit/s | 39.002 Mbit/s, no stalled slot (testbench run `test=workload`) |
| Carrier loop latency | 56 cycles | 54 cycles (front-end unit testbench) |
| Cells (specification's ceiling) | 76,000 | 72,679 synthesized (run r17) |
| Aspect ratio, starting utilization | 1.3:1, 48% | 1.3005; 48.06% entering placement (48.67% with the spares) |
| Outline | fixed at RTL freeze | die 1994.10 x 1539.52 um (3,069,957 um2 against the locked 3,070,000), core 1973.86 x 1517.76 um |
| Pin sides | sample west, bits east, APB and scan south | as required, checked on the placed design in CI |
| Signal layers | met1 to met4, grid on met4 and met5 | as required, sign-off routing passes |
| Static IR drop per rail, 6 mW per SRAM | 3% | 0.14% VPWR, 0.16% VGND (estimate: typical SRAM views) |
| Hold buffers | under 8% of cell area | 0.15% |
| Cells outside the approved list | 0 | 0 in the synthesized, placed and routed netlists |
| DRC and LVS | clean | clean (SRAMs as black boxes) |

The clock reaches the core registers 4.01 ns after the `clk` pin at ss (2.22 ns at tt,
1.43 ns at ff), with 0.39 ns of skew. The [integration notes](doc/integration.rst) give
the arrivals at each corner. Every figure on a path through an SRAM, and the power and IR
drop, rest on the SRAMs' typical-only views and are estimates.

### Size and outline

The plan counted 38,000 instances. The first synthesis (run r01) gave 82,671 cells, 49,765
of them in the branch-metric unit, and the planned size was corrected to 83,000 from that
report without cutting the function. The specification's ceiling, held in the locked
limits, is 76,000 cells, twice the first plan. Release 1.0 missed it with 83,782. The
correlators were then its slowest logic, and synthesis built their adders for speed. Read
over two cycles, they take half the cells, and synthesis now gives 72,679 cells, 38,230 of
them in the branch-metric unit (run r17).

Release 1.1 kept the first freeze's outline, where the smaller netlist filled 46.80% of the
free core. Release 1.2 freezes the outline that the floorplan script solves for that
netlist, 1.4% smaller in area. The logic band under the macros is 13.8 um lower and the die
14.3 um narrower, and release 1.1's flow did not close there: the global routes detoured
nets in the crowded rows, and the repairs on them cost up to 1.3 ns. The route stage now
mends slew by sizing drivers and repairs setup a few cells at a time, and a load ECO buffers
an SRAM output that the routes left over its capacitance limit (run r20).

### Spare cells

Each of the 59 clusters holds two `sdfrtp_2`, inverters, buffers, two-input NAND, NOR, AND
and OR gates, a 2:1 mux, an XOR, an AOI and an OAI gate, and a tie cell: 17 cells and
155 um2. They stand on a 12 x 8 grid over the core, off the macros, with every register
within 250 um of a cluster (186 um at most), inputs tied low and outputs open, off the scan
chains: 9,154 um2, 1.03% of the standard-cell area. The [layout flow](flow/README.rst)
gives the plan, and `make views` writes the inventory after checking every planned spare.

### Open items

- Scan capture must run at the 25 MHz shift clock, or mask the 1,664 correlation flops,
  because the correlators' two-cycle path gets one core cycle in capture (design review R17).
- Three mutants in the clock-domain crossings survive the testbench, because they only
  reload stable values (see the testbench's known gaps).
- Known limits of the design, given in the specification: a bit error rate of about
  1.5e-2 at 10 dB with ideal synchronization, false index corrections below 12 dB, and no
  explicit check on the spread of the path metrics over a long run.
- The SRAM data, select and write-enable pins stay under the design's 0.75 ns transition
  limit (0.61 ns worst at ss in run r21), since holding them to 0.2 ns did not close in
  release 1.0 (run r14).
- The load ECO stage's own stop was not seen failing on a bad input.

## Using the repository

You need the installed sky130A PDK (`$PDK_ROOT`), OpenROAD and OpenSTA, Verilator,
KLayout, Python 3 with numpy, the team's synthesis, layout, simulation and equivalence
tools (see [tools/README.rst](tools/README.rst) for the tool behind each step), and the
`signoff` command, which is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command: model and unit tests, the top-level testbench runs with the array bound check, sign-off's function checks with coverage and mutants, the flow through placement with its checks, equivalence, the early sign-off, and the scan and reset checks |
| `make` | synthesis and layout through placement |
| `make final` | the whole layout to GDS, with the cell audit, the hold-buffer share and the spare check |
| `make views` | after `make signoff`: the hand-off views (GDS, LEF, Liberty and SPEF for each corner, both netlists, SDC, spare inventory) with sign-off's reports, each view read back |
| `make signoff` | everything from the sources, then the whole sign-off and the project's own checks |
| `tb/run_bench.sh` | the top-level testbench runs |

## Documents

- [Specification](doc/plan.rst): function, number formats, schedule, memories, outline, clocks
- [Interface](doc/interface.rst): ports and registers
- [Design review](doc/design_review.rst): findings against the plan and their checks
- [Integration notes](doc/integration.rst): views, power, clocks and test
- [Reference model](model/README.rst), [testbench](tb/README.rst), [layout flow](flow/README.rst)
