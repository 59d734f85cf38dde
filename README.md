# Toadflax-DEMOD

Toadflax-DEMOD is a 32-state trellis demodulator for ARTM Tier II multi-h CPM, the
telemetry waveform that alternates modulation indices 4/16 and 5/16 on quaternary
symbols with a 3RC pulse. It takes 12-bit complex samples at two per symbol on an
AXI4-Stream port and delivers 39 Mbit/s of decided bits on a 16-bit valid/ready port,
with joint index, timing and carrier-phase tracking and an APB register file. It is a
hard block on sky130_fd_sc_hd (an approved subset of it) with six SRAM macros, timed at
78 MHz. The outline is frozen.

![Routed layout](doc/images/routed.png)

The picture is the `final.png` that `make final` draws, scaled to 640 pixels (run r18).

**Release 1.1** is the layout of commit dcc2015, released from commit 0449bb2, which adds
only documents, the recorded figures and the emptied pending list (run r19). It recovers the branch-metric unit's area without changing the function:
the correlators now take two cycles from the front end's sample registers, synthesis gives
72,679 cells against the ceiling of 76,000 (83,782 in release 1.0), and the layout closes
in the same outline with a clock tree 1.6 ns shorter at ss. On a fresh clone with an empty
build folder, `make signoff` (run r18) and then `signoff run signoff/toadflax_demod.toml
--release` (run r19) both gave SIGNOFF PASS, and `make views` built and read back every
hand-off view. The previous release, 1.0, is the layout of commit 25a7125, released from
commit 6b330eb (runs r15 and r16).

The block is **signed off**: the whole sign-off of commit dcc2015 from an empty build folder
gave SIGNOFF PASS with 29 checks passed, and the project's own scan-shift, four-state reset,
cell-audit and hold-share checks passed with it. The table gives each target of the
requirements against that run; the [runs record](runs/README.rst) has the run behind each
figure.

| Target | Limit | Measured (run r18 unless named) |
|---|---|---|
| Core clock, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 12.82 ns | +0.727 ns slack |
| Hold at ss, tt and ff, 50 ps uncertainty | 0 ns | +0.349, +0.168, +0.074 ns |
| Scan shift, both clocks at 25 MHz | 40 ns | +10.89 ns setup, hold as above |
| Clock-pin slew at tt | 150 ps | 110 ps |
| Sustained decided-bit rate | 39.0 Mbit/s | 39.002 Mbit/s, no stalled slot (testbench run `test=workload`) |
| Carrier loop latency | 56 cycles | 54 cycles (front-end unit testbench) |
| Cells (specification's ceiling) | 76,000 | 72,679 synthesized |
| Aspect ratio, starting utilization | 1.3:1, 48% | 1.3006; 46.80%: **missed** in the kept outline, see below (48.71% in release 1.0) |
| Outline | fixed at the first RTL freeze | die 2008.36 x 1550.40 um (3,113,761 um2 against the locked 3,113,800), core 1988.12 x 1528.64 um |
| Pin sides | sample west, bits east, APB and scan south | as required, checked on the placed design in CI |
| Signal layers | met1 to met4, grid on met4 and met5 | as required, sign-off routing passes |
| Static IR drop per rail, 6 mW per SRAM | 3% | 0.15% VPWR, 0.17% VGND (estimate: typical SRAM views) |
| Hold buffers | under 8% of cell area | 0.14% |
| Cells outside the approved list | 0 | 0 in the synthesized, placed and routed netlists |
| DRC and LVS | clean | clean (SRAMs as black boxes) |

The clock reaches the core registers 4.18 ns after the `clk` pin at ss (2.31 ns at tt,
1.50 ns at ff), with 0.47 ns of skew. The [integration notes](doc/integration.rst) give
the arrivals at each corner. Every figure on a path through an SRAM, and the power and IR
drop, rest on the SRAMs' typical-only views and are estimates.

### Size

The plan counted 38,000 instances. The first synthesis (run r01) gave 82,671 cells, 49,765
of them in the branch-metric unit, and the planned size was corrected to 83,000 from that
report without cutting the function. The specification's ceiling, held in the locked
limits, is 76,000 cells, twice the first plan. Release 1.0 missed it with 83,782. The
correlators were then its slowest logic, and synthesis built their adders for speed. Read
over two cycles, they take half the cells, and synthesis now gives 72,679 cells, 38,230 of
them in the branch-metric unit (run r17).

The outline stays that of the first RTL freeze, so the smaller cells fill less of it: 46.80%
of the free core enters placement, against the requirements' 48% and the floorplan check's
tolerance of 1 point. The netlist alone would ask for a core of 1973.86 x 1517.76 um. The
miss stands open in `signoff/pending` as `start_utilization`, and the floorplan check in CI
reports it as open rather than passing it.

### Open items

- `start_utilization`: 46.80% entering placement against 48%, as above.
- Scan capture must run at the 25 MHz shift clock, or mask the 1,664 correlation flops,
  because the correlators' two-cycle path gets one core cycle in capture (design review R17).
- Three mutants in the clock-domain crossings survive the testbench, because they only
  reload stable values (see the testbench's known gaps).
- Known limits of the design, given in the specification: a bit error rate of about
  1.5e-2 at 10 dB with ideal synchronization, false index corrections below 12 dB, and no
  explicit check on the spread of the path metrics over a long run.
- The SRAM data, select and write-enable pins stay under the design's 0.75 ns transition
  limit (0.61 ns worst at ss in run r18), since holding them to 0.2 ns did not close in
  release 1.0 (run r14).

## Using the repository

You need the installed sky130A PDK (`$PDK_ROOT`), OpenROAD and OpenSTA, Verilator,
KLayout, Python 3 with numpy, the team's synthesis, layout, simulation and equivalence
tools (see [tools/README.rst](tools/README.rst) for the tool behind each step), and the
`signoff` command, which is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command: model and unit tests, the top-level testbench runs with the array bound check, sign-off's function checks with coverage and mutants, the flow through placement with its checks, equivalence, the early sign-off, and the scan and reset checks |
| `make` | synthesis and layout through placement |
| `make final` | the whole layout to GDS, with the cell audit and the hold-buffer share |
| `make views` | after `make signoff`: the hand-off views (GDS, LEF, Liberty and SPEF for each corner, both netlists, SDC) with sign-off's reports, each view read back |
| `make signoff` | everything from the sources, then the whole sign-off and the project's own checks |
| `tb/run_bench.sh` | the top-level testbench runs |

## Documents

- [Specification](doc/plan.rst): function, number formats, schedule, memories, outline, clocks
- [Interface](doc/interface.rst): ports and registers
- [Design review](doc/design_review.rst): findings against the plan and their checks
- [Integration notes](doc/integration.rst): views, power, clocks and test
- [Reference model](model/README.rst), [testbench](tb/README.rst), [layout flow](flow/README.rst)
