# Toadflax-DEMOD

Toadflax-DEMOD is a 32-state trellis demodulator for ARTM Tier II multi-h CPM, the
telemetry waveform that alternates modulation indices 4/16 and 5/16 on quaternary
symbols with a 3RC pulse. It takes 12-bit complex samples at two per symbol on an
AXI4-Stream port and delivers 39 Mbit/s of decided bits on a 16-bit valid/ready port,
with joint index, timing and carrier-phase tracking and an APB register file. It is a
hard block on sky130_fd_sc_hd (an approved subset of it) with six SRAM macros, timed at
78 MHz. The outline is frozen.

![Routed layout](doc/images/routed.png)

The picture is release 1.3's `final.png`, scaled to 640 pixels (run r23).

**Release 1.3** is release 1.2's layout with one functional change made in the metal layers
alone: STATUS[1], "waiting for samples", and the register map's new identifier 0x54460101,
whose low byte is the revision of the register map. The change was a scripted stage on
release 1.2's routed database. Release 1.3 is the changed layout of commit 4144123, released
from commit 5248d8b (tag `release-1.3`), which adds only documents and the recorded figures.
It uses 11 of the 1,003 spare cells and adds, removes and moves no cell. On a fresh clone
with an empty build folder, `make signoff` rebuilt release 1.2 (its layout matched the
released one by the base check), made the change and gave SIGNOFF PASS for both layouts, the
release sign-off of the change gave SIGNOFF PASS, and `make views` built and read back every
view of the changed layout with the spare inventory (run r23).

The sources on main now carry release 1.3's function, with the same register map (ID
0x54460101), so `make` builds it into a layout of its own instead of changing release 1.2's.
Release 1.4, a power-recovery revision of the full layout in the same outline, is being
prepared. Until it is signed off, the figures on this page are release 1.3's.

For firmware, STATUS[1] is new in release 1.3, and ID reads 0x54460101 (0x54460100 in
releases 1.0 to 1.2). For the chip's integrator, release 1.3 changed no pin, outline, power
or budget, and its masks of li1, mcon and met1 to met4 with their vias differ from release
1.2, while the base layers, via4 and met5 do not. The [integration notes](doc/integration.rst)
give the details and the new chain lengths.

The previous release, 1.2, is the layout of commit a35e313, released from commit 45d0720
(runs r20 and r21). It is release 1.1's netlist in its own 48% outline with the spare
cells; release 1.1 is the layout of dcc2015, released from 0449bb2, and release 1.0 the
layout of 25a7125, released from 6b330eb.

Release 1.3 is **signed off**: the whole sign-off of its layout from an empty build folder
gave SIGNOFF PASS with 30 checks passed, among them equivalence with the synthesized RTL of
the change, the comparison with that RTL and the frozen check against release 1.2, and the
project's own scan-shift, four-state reset, cell-audit, hold-share and spare checks passed
with it. The table gives each target of the requirements against that run; the
[runs record](runs/README.rst) has the run behind each figure.

| Target | Limit | Measured, release 1.3 (run r23 unless named) |
|---|---|---|
| Core clock, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 12.82 ns | +0.275 ns slack (release 1.2: +0.275) |
| Hold at ss, tt and ff, 50 ps uncertainty | 0 ns | +0.369, +0.191, +0.095 ns (release 1.2: +0.371, +0.192, +0.094) |
| Scan shift, both clocks at 25 MHz | 40 ns | +10.55 ns setup (release 1.2: +10.67), hold as above |
| Clock-pin slew at tt | 150 ps | 126 ps |
| Sustained decided-bit rate | 39.0 Mbit/s | 39.002 Mbit/s, no stalled slot (testbench run `test=workload`) |
| Carrier loop latency | 56 cycles | 54 cycles (front-end unit testbench) |
| Cells (specification's ceiling) | 76,000 | 72,474 synthesized from release 1.3's RTL (72,679 for release 1.2, run r17) |
| Aspect ratio, starting utilization | 1.3:1, 48% | 1.3005; 48.06% entering placement (48.67% with the spares, run r21) |
| Outline | fixed at RTL freeze | die 1994.10 x 1539.52 um (3,069,957 um2 against the locked 3,070,000), core 1973.86 x 1517.76 um, unchanged |
| Pin sides | sample west, bits east, APB and scan south | as required, unchanged from release 1.2 |
| Signal layers | met1 to met4, grid on met4 and met5 | as required, sign-off routing passes; via4 and met5 unchanged from release 1.2 |
| Static IR drop per rail, 6 mW per SRAM | 3% | 0.14% VPWR, 0.16% VGND (estimate: typical SRAM views) |
| Hold buffers | under 8% of cell area | 0.15% |
| Cells outside the approved list | 0 | 0 in release 1.2's synthesized, placed and routed netlists and in release 1.3's netlist and DEF |
| DRC and LVS | clean | clean (SRAMs as black boxes) |
| Metal-only change of release 1.3 (own targets) | no cell added or moved, at most 200 nets rerouted | 0 added, 0 removed, 0 resized, 0 moved, 185 nets rerouted (33 touched) |

The clock reaches the core registers 4.01 ns after the `clk` pin at ss (2.22 ns at tt,
1.43 ns at ff), with 0.39 ns of skew, as in release 1.2. The [integration notes](doc/integration.rst) give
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

### Spare cells and the metal-only change

Each of the 59 clusters holds two `sdfrtp_2`, inverters, buffers, two-input NAND, NOR, AND
and OR gates, a 2:1 mux, an XOR, an AOI and an OAI gate, and a tie cell: 17 cells and
155 um2. They stand on a 12 x 8 grid over the core, off the macros, with every register
within 250 um of a cluster (186 um at most), inputs tied low and outputs open, off the scan
chains: 9,154 um2, 1.03% of the standard-cell area.

Release 1.3's change takes 11 of them from the two clusters nearest the logic, 11 to 112 um
away: three flops for `u_sequencer.input_wait`, its snapshot bit and its APB copy, and eight
gates for their D logic and the two read terms. The stage ran only once the rebuilt base
matched release 1.2's final DEF and GDS, named each spare with its distance, stitched the
flops into chains of their own clock and routed only the 33 nets it touched. In release 1.3
the RTL and test changes were patches applied to copies in the build folder, and release
1.2's sources stayed as they were.

The change's patches, stage, base check and sign-off configuration live in release 1.3's
release commit and are no longer in main, whose sources carry the change. For a later
metal-only change main keeps the spare check's `--used` option and the scan-shift check's
`--used-spares`, which `make check-used-spares-fails` shows rejecting a spare flop named as
used but left tied. The [layout flow](flow/README.rst) gives the spare plan, and the
[design review](doc/design_review.rst) the change's review (rows E1 to E5).

### Open items

- Scan capture must run at the 25 MHz shift clock, or mask the 1,664 correlation flops,
  because the correlators' two-cycle path gets one core cycle in capture (design review R17).
- Three mutants in the clock-domain crossings survive the testbench, because they only
  reload stable values (see the testbench's known gaps). No mutant that sign-off drew fell
  on the new logic of release 1.3; the sequencer's unit testbench is seen failing on three
  faulty copies of it instead (`make check-sequencer-fails`).
- Known limits of the design, given in the specification: a bit error rate of about
  1.5e-2 at 10 dB with ideal synchronization, false index corrections below 12 dB, and no
  explicit check on the spread of the path metrics over a long run.
- The SRAM data, select and write-enable pins stay under the design's 0.75 ns transition
  limit (0.61 ns worst at ss in run r21), since holding them to 0.2 ns did not close in
  release 1.0 (run r14).
- The open items of release 1.3's metal-only stage (the frozen check's layer list, the
  rerouted neighbours, the base check's KLayout versions, the synthesis net names) stay with
  that release and are in its record (runs r22 and r23).
- The load ECO's stop "did not route clean" was not seen failing; its stop on a pin left over
  its limit now is (`make check-eco-load-fails`).

## Using the repository

You need the installed sky130A PDK (`$PDK_ROOT`), OpenROAD and OpenSTA, Verilator,
KLayout, Python 3 with numpy, the team's synthesis, layout, simulation and equivalence
tools (see [tools/README.rst](tools/README.rst) for the tool behind each step), and the
`signoff` command, which is the project's sign-off.

| Command | Does |
|---|---|
| `make ci` | the test command: model and unit tests with the faulty copies that each must reject (the sequencer's unit testbench among them), the top-level testbench runs with the array bound check, sign-off's function checks with coverage and mutants, the flow through placement with its checks (the used-spare options' stop among them), equivalence, the early sign-off, and the scan and reset checks |
| `make` | synthesis and layout through placement |
| `make final` | the layout to GDS, with the cell audit, the hold-buffer share and the spare check |
| `make views` | after `make signoff`: the hand-off views of the signed-off layout (GDS, LEF, Liberty and SPEF for each corner, both netlists, SDC, spare inventory) with sign-off's reports, each view read back |
| `make signoff` | everything from the sources: one layout, its sign-off and the project's own checks (scan shift and four-state reset on the final netlist, and the load ECO's stop and the used-spare options' stop seen failing) |
| `tb/run_bench.sh` | the top-level testbench runs |

CI builds no routed layout, so the layout, its sign-off and the load ECO's stop, which runs
on the timing ECO's database, are left to `make signoff`.

### Rebuilding release 1.3

Release 1.3's layout is built on its release commit, where release 1.2's sources, the
change's patches and its stage still stand. In a fresh clone, with an empty build folder:

```
git checkout release-1.3
make THREADS=8 SIGNOFF_JOBS=6 signoff
signoff run signoff/toadflax_demod_eco.toml --release -j 6 --out build/signoff/release-eco -D build=build
make views
```

`make signoff` there builds release 1.2's layout, makes the change and signs off both, in
about 1 h 35 min on 8 threads. `make views` then builds and reads back the views of the
changed layout. The release tags are local and may be missing from your clone, so check out
commit 5248d8b where `release-1.3` is absent.

## Documents

- [Specification](doc/plan.rst): function, number formats, schedule, memories, outline, clocks
- [Interface](doc/interface.rst): ports and registers
- [Design review](doc/design_review.rst): findings against the plan and their checks
- [Integration notes](doc/integration.rst): views, power, clocks and test
- [Reference model](model/README.rst), [testbench](tb/README.rst), [layout flow](flow/README.rst)
