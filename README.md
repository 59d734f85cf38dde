# Toadflax-DEMOD

Toadflax-DEMOD is a 32-state trellis demodulator for ARTM Tier II multi-h CPM, the
telemetry waveform that alternates modulation indices 4/16 and 5/16 on quaternary
symbols with a 3RC pulse. It takes 12-bit complex samples at two per symbol on an
AXI4-Stream port and delivers 39 Mbit/s of decided bits on a 16-bit valid/ready port,
with joint index, timing and carrier-phase tracking and an APB register file. It is a
hard block on sky130_fd_sc_hd (an approved subset of it) with six SRAM macros, timed at
78 MHz. The outline is frozen.

![Routed layout](doc/images/routed.png)

The picture is release 1.5's `final.png`, scaled to 640 pixels (run r29).

**Release 1.5** is a new full-layer revision in the frozen outline. Its sources carry a
mended index loop, which weighs each window's growth of the best metric against the
magnitude of the samples that gave it, so that its decision no longer depends on the
received amplitude (specification, section "Index loop"; design review, row I1). Release
1.4's loop compared the growth with INDEX_THRESHOLD alone: at 0.90 of the nominal amplitude
it corrected a right alignment every third window and left a quarter of the symbols wrong,
and at 1.08 it never corrected a wrong one. With release 1.5's loop the reference model
decides right at every step of 0.02 from 0.90 to 1.10 of the nominal amplitude (run r27), and
the RTL and the routed netlist match the model word for word on case `high_amplitude` (1.08,
wrong start; run r29). Its flow judges a detoured net by its pins alone in the timing ECO
and buffers an SRAM input pin over the slew limit beside the pin in the load ECO, which
closed the mend's netlist inside the floorplan check (48.76% entering placement; runs r28
and r29). It is the layout of commit 1bd8e59, released from commit 143f049 (tag `release-1.5`),
which adds only documents and the recorded figures.

Release 1.5 is **not signed off**, because its power goal is open. On a fresh clone with an
empty build folder and the locked limits beside it, `make signoff` gave SIGNOFF OPEN: 28
checks passed, the lock among them, and the goals check passed two of its three items and
left `power_mw` open, which `signoff/pending` lists. The project's own checks passed with it
(run r29). The release sign-off (`--release`) on 143f049 gave SIGNOFF FAIL: 29 checks passed,
the lock and the record among them, and the goals failed, since a release run takes the
pending goal as failed. Release 1.5 is released with the power target open, since it passes every other
check and spends less power than release 1.4.

The power target is **open**. In the workload's steady window the block reads 127.100 mW at
the typical corner, 4.33% under release 1.3's 132.856 mW, against the 7% (123.556 mW) that
release 1.4 set out to recover. The goal stands in the configuration and its row in
`signoff/pending` gives the best figure and what limits it; the
[runs record](runs/README.rst) has the attempts (runs r24 and r25). Every other target holds.

For firmware the registers and ID 0x54460101 are those of releases 1.3 and 1.4. INDEX_THRESHOLD
keeps its field and reset value, and its meaning at the nominal amplitude; away from it the
threshold now scales with the samples' magnitude (interface, section "Registers"). For the
chip's integrator the pins, their places, the outline, the power grid and the timing budgets
are those of release 1.3, and every mask is new; no spare cell is used, so all 1,003 are
free. The [integration notes](doc/integration.rst) give the power
breakdown, the new clock arrivals and the chain lengths.

Release 1.4 is the layout of commit ca51b3c, released from commit ad5a1ca (run r26), with
the amplitude fault of the index loop. Release 1.3 is release 1.2's layout with the same
function made in the metal layers alone, the changed layout of commit 4144123, released from
commit 5248d8b (run r23). Release 1.2 is the layout of commit a35e313, released from commit
45d0720 (runs r20 and r21), release 1.1 the layout of dcc2015, released from 0449bb2, and
release 1.0 the layout of 25a7125, released from 6b330eb.

Power, typical corner, from sign-off's power check (estimates: the SRAMs have typical views
only, and each carries a fixed 6 mW):

| Workload | Release 1.3 (run r24) | Release 1.4 (run r26) | Release 1.5 (run r29) |
|---|---|---|---|
| Steady window, output blocks 2 to 183 (46,336 cycles) | 132.856 mW | 128.052 mW | 127.100 mW |
| Whole run (52,381 cycles; the configuration without the window) | 126.692 mW | 121.457 mW | 120.481 mW |

The table gives each target of the requirements against run r29, release 1.5's layout.

| Target | Limit | Measured, release 1.5 (run r29) |
|---|---|---|
| Core clock, ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 12.82 ns | +0.618 ns slack (release 1.4: +0.456) |
| Hold at ss, tt and ff, 50 ps uncertainty | 0 ns | +0.405, +0.169, +0.075 ns (release 1.4: +0.388, +0.142, +0.062) |
| Scan shift, both clocks at 25 MHz | 40 ns | +10.72 ns setup (release 1.4: +10.86), hold as above |
| Clock-pin slew at tt | 150 ps | 102 ps (release 1.4: 131) |
| Sustained decided-bit rate | 39.0 Mbit/s | 39.002 Mbit/s, no stalled slot (testbench run `test=workload`) |
| Carrier loop latency | 56 cycles | 54 cycles (front-end unit testbench) |
| Joint index, timing and carrier loops from 0.90 to 1.10 of the nominal amplitude (interface: no tolerance given) | right alignment kept, wrong one corrected | no right start corrected, every wrong start corrected once (reference model, 10 runs of each start at each step of 0.02, run r27); case `high_amplitude` (1.08, wrong start) matched word for word by the RTL and by the routed netlist in sign-off's bench and netlist simulation (run r29) |
| Cells (specification's ceiling) | 76,000 | 73,846 synthesized (release 1.4: 73,066) |
| Aspect ratio, starting utilization | 1.3:1, 48% | 1.3005; 48.76% entering placement (49.36% with the spares) |
| Outline | fixed at RTL freeze | die 1994.10 x 1539.52 um (3,069,957 um2 against the locked 3,070,000), core 1973.86 x 1517.76 um, unchanged |
| Pin sides | sample west, bits east, APB and scan south | as required, pins where release 1.2 put them |
| Signal layers | met1 to met4, grid on met4 and met5 | as required, sign-off routing passes |
| Static IR drop per rail, 6 mW per SRAM | 3% | 0.14% VPWR, 0.15% VGND (estimate: typical SRAM views) |
| Hold buffers | under 8% of cell area | 0.18% |
| Cells outside the approved list | 0 | 0 in the routed netlist and the final DEF |
| DRC and LVS | clean | clean (SRAMs as black boxes) |
| Power in the steady window, tt (release 1.4's goal) | 123.556 mW, 93% of release 1.3 | 127.100 mW, 4.33% under release 1.3: **open** |

The clock reaches the core registers 4.41 ns after the `clk` pin at ss on average (2.43 ns
at tt, 1.57 ns at ff), 0.15 ns later than in release 1.4, with 0.38 ns of skew at ss (0.66
ns in release 1.4). The [integration notes](doc/integration.rst) give the arrivals at each
corner. Every figure on a path through an SRAM, and the power and IR drop, rest on the
SRAMs' typical-only views and are estimates.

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
within 250 um of a cluster (186.6 um at most in release 1.5), inputs tied low and outputs
open, off the scan chains: 9,154 um2, 1.01% of the standard-cell area (run r29). Release 1.5
uses none of them: all 1,003 are present, fixed where planned, tied and unused.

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

- The power target: 127.100 mW in the steady window against 123.556 mW (run r29,
  `signoff/pending`). The SRAMs' fixed 36 mW, the clock pins of the 7,966 flops, which load
  in every running cycle, and the branch-metric logic, which computes in every cycle of a
  running slot, hold most of what is left (run r25). The whole-run figure comes from a
  power-only sign-off run of the same layout with the window taken out of the configuration,
  and no goal judges it.
- Which synthesis draw routes is not predicted. The flow has no fence or region for the
  units: of four draws of release 1.4's sources one left 3,092 router markers where global
  placement packed the ACS array and the register exchange together, and two put a register
  beyond the spares' 250 um reach. Synthesis takes draw 1, which routes clean (run r25).
  Small changes of the netlist move the outcome too: the mend's first synthesis closed with
  release 1.4's flow, and the second, 0.26 points smaller, needed the two ECO changes of run
  r29 (runs r27 to r29).
- The timing ECO's second round lost setup on release 1.5's layout (-0.282 ns, 3 pins over
  the slew limit) and was dropped, so the first round's design went on; the load ECO then
  buffered one SRAM pin and upsized one driver (run r29). The ECO closes this layout, but
  nothing bounds how many such pins a later netlist leaves.
- Scan capture must run at the 25 MHz shift clock, or mask the 1,664 correlation flops,
  because the correlators' two-cycle path gets one core cycle in capture (design review R17).
- Three mutants in the clock-domain crossings survive the testbench, because they only
  reload stable values (see the testbench's known gaps). The sequencer's unit testbench is
  seen failing on three faulty copies of release 1.3's flag (`make check-sequencer-fails`).
- Known limits of the design, given in the specification: a bit error rate of about
  1.5e-2 at 10 dB with ideal synchronization, false index corrections below 12 dB (with
  the mend 3.6% of windows at 10 dB and 26% at 8 dB, where release 1.4's absolute threshold
  corrected 11% at 8 dB, because noise raises the magnitude sum), and no explicit check on
  the spread of the path metrics over a long run.
- Acquisition with the carrier and timing offsets negated is slow in a few runs: over 100
  runs of the mended model the largest time to error-free output is 7,866 symbols with the
  index loop on, and 470 with CTRL[2] clear (reference model, section "Default loop
  settings").
- The SRAM data, select and write-enable pins stay under the design's 0.75 ns transition
  limit, since holding them to 0.2 ns did not close in release 1.0 (run r14).
- The open items of release 1.3's metal-only stage (the frozen check's layer list, the
  rerouted neighbours, the base check's KLayout versions, the synthesis net names) stay with
  that release and are in its record (runs r22 and r23).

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
| `make signoff` | everything from the sources: one layout, its sign-off and the project's own checks (scan shift and four-state reset on the final netlist, both stops of the load ECO and the used-spare options' stop seen failing, and the power breakdown) |
| `make power-breakdown` | sign-off's power by cell kind and top-level unit (`POWER_BASE=RUN` for the change from another run) |
| `make check-steady-window` | the configuration's power window against the workload run's times (in CI, with its failing copy) |
| `tb/run_bench.sh` | the top-level testbench runs |

CI builds no routed layout, so the layout, its sign-off, its power and the load ECO's stops,
which run on the timing ECO's database, are left to `make signoff`.

### Rebuilding release 1.5

In a fresh clone, with an empty build folder:

```
git checkout release-1.5
make THREADS=8 SIGNOFF_JOBS=6 signoff
signoff run signoff/toadflax_demod.toml --release -j 6 --out build/signoff/release -D build=build
make views
```

`make signoff` there took 45 min on 8 threads (run r29), and its verdict is SIGNOFF OPEN
while the power goal is open. The release tags are local, so check out commit 143f049 where
`release-1.5` is absent.

### Rebuilding release 1.4

In a fresh clone, with an empty build folder:

```
git checkout release-1.4
make THREADS=8 SIGNOFF_JOBS=6 signoff
signoff run signoff/toadflax_demod.toml --release -j 6 --out build/signoff/release -D build=build
make views
```

`make signoff` there took 2 h 15 min on 8 threads (run r26), and its verdict is SIGNOFF
OPEN while the power goal is open. The release tags are local, so check out commit ad5a1ca where
`release-1.4` is absent.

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
