r27: the index loop's mend and its first layout
================================================

Release 1.4's index loop failed a few percent off the nominal input amplitude. The mend is
commit 9244394; commit 7a96f57 adds documents alone to it. This run lays out and signs off
7a96f57, which closed but entered placement over the starting utilization; run r28 lays
out the change that followed.

The fault
---------

Release 1.4 compared the index loop's window sum W, a sum of best-metric growth, with the
absolute INDEX_THRESHOLD. W is a sum of correlations of the samples, so it scales with the
received amplitude, and the two index alignments differ by only about 4% in it. A stream of
4,000 symbols of clean Tier II with a carrier offset of 5e-5 cycles/sample and 0.5 rad and a
timing offset of +0.1 sample and 20 ppm, no noise, default registers, decoded by the
reference model of commit 163a6c8 (release 1.4's model) with the modulator and tests of
commit 9244394::

    amplitude 0.90, first index 4/16: 21 corrections, repeats [133, 325, 517, ..., 3973],
        468 of 1904 symbols wrong after 2000
    test_index_loop_off_nominal_amplitude FAIL: index corrections
    amplitude 1.08, first index 5/16: 0 corrections, 894 of 1904 symbols wrong after 2000
    test_high_amplitude_case FAIL: 328 of the 360 words differ from high_amplitude.out

Release 1.4's RTL (commit 163a6c8) in the top-level testbench, with the cases of commit
9244394 (``tb/run_bench.sh random_gaps``)::

    test=random_gaps,seed=1,case=noisy   FAIL   2.23 s
        [   12.141 us] BENCH FAIL word 1 (block 0 word 1) is 61fe, model 749e
    test=random_gaps,seed=2,case=high_amplitude FAIL   1.09 s
        [   12.346 us] BENCH FAIL word 0 (block 0 word 0) is 0f93, model 1795
    0 passed, 2 failed

The mend
--------

The window now also sums A, a magnitude estimate of the BMU samples of its symbols, and a
correction needs 2016 W < INDEX_THRESHOLD (A >> 4). A averages about 16 x 2016 at the
nominal amplitude, so INDEX_THRESHOLD keeps its field, reset value and meaning there, and the
register map and ID stay as they are (*Toadflax-DEMOD specification*, section "Index loop").
On commit 7a96f57 the same two tests and runs pass (``make check-model``: every model test
passes; the bench, below, 16 of 16 in sign-off). The figures of the mended loop over many
runs are in the reference model's guide, section "Default loop settings".

Model figures
-------------

The figures of the mended loop in the reference model's guide (section "Default loop
settings": acquisition over 100 runs of each start, the amplitude sweep, the window sums
and their rates under the threshold, and the last column of the bit error rate table) were
measured on the model of commit 9244394 with the ``measure_ber.py`` commands that the guide
lists; later commits leave the model unchanged. In short:

- right alignment, windows under the threshold with the bit error rate table's offsets
  (6,220 windows at each level): 0 without noise and at 16 dB, 2 at 14 dB, 23 at 12 dB, 227
  at 10 dB and 1,609 at 8 dB; wrong alignment (1,220 windows): 34% without noise to 93% at
  8 dB;
- acquisition over 100 runs: error free from symbol 453 at the latest with both offsets and
  the right start, 1,352 with the wrong start (one correction in each run), 7,866 with the
  offsets negated (2 runs still wrong after symbol 4,000), and 470 with the offsets negated
  and CTRL = 0x3;
- 0.90 to 1.10 of the nominal amplitude in steps of 0.02, 10 runs of each start: no right
  start corrected, every wrong start corrected once, every run error free from symbol 774 at
  the latest.

Against release 1.4's loop the right alignment is corrected more often at 8 dB (26% of
windows, where the absolute threshold gave 11%), because noise raises A more than W.

Layout
------

Commit 7a96f57 was cloned afresh, with an empty build folder and the locked limits beside
it, and built and checked on 8 threads (layout) and 6 sign-off jobs::

    make THREADS=8 final
    make THREADS=8 SIGNOFF_JOBS=6 signoff SIGNOFF_FLAGS=--record

Synthesis gave 74,230 cells, 7,977 of them registers (release 1.4: 73,072 and 7,915). The
layout, by its own logs:

- placement: 745,778 um2 of cells and taps entering placement, 49.02% of the free core
  (49.63% with the spares); spares within 186.0 um of every register;
- global routes: setup -0.549 ns before repair and -0.625 ns after it (one branch-metric
  path, ``u_bmu.select_row[1]`` to ``u_bmu.g_unit[6].g_code[1].u_branch.selected_q[0]``),
  0.900 ns total negative slack, 123 pins over the slew limit;
- detailed route: 0 rule markers and 0 antenna violations;
- timing ECO: setup +0.107 ns and 156 pins over the slew limit on the routed design; 110
  detoured nets routed again left 37 pins over, and two rounds of sizing and splitting left
  setup +0.099 ns, hold +0.085 ns and 2 pins over;
- load ECO: one driver one size up, 0 pins over their capacitance or slew limit.

The project's checks passed: cell audit (186,877 instances), hold share 0.18%, spare
inventory (1,003 spares, 184.0 um worst reach), scan shift 9 of 9, reset_x on the RTL and
both netlists, and the load ECO's and the used-spare options' stops. Sign-off::

    OPEN  goals        2 of 3 items passed, 0 s
            fail power_mw: 130.22 (at most 123.56) [open: ...]
    SIGNOFF OPEN toadflax_demod (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.328 ns at ss (tt +4.822, ff +5.079), hold +0.408, +0.182 and +0.086 ns, shift
setup +10.780 ns, clock slew 115 ps at tt, 74,224 cells by sign-off's count, 925,026 um2 of
standard cells, 5,348,100 um of wire and 130.224 mW in the steady window (release 1.4:
128.052 mW; the front end +0.638 mW and the loops +0.341 mW by ``make power-breakdown``).

The floorplan check that CI runs then failed on this placement::

    check_floorplan: FAIL: utilization entering placement 49.02% (target 48 +- 1)

The outline is frozen, and the mend's netlist entered about 13,000 um2 larger than release
1.4's, which entered at 48.16%. The views and the whole-run power of this layout were
started and stopped once the change below was made.

The change
----------

Commit ad5e340 takes each symbol's magnitude from the registers that already hold its BMU
samples, where 7a96f57 registered it beside them (11 flops fewer), and drops the reset of
the three-slot magnitude delay, which the four slots of ``metric_wait`` load in full before
the window first reads its last stage. The function is unchanged cycle for cycle; the
front-end unit testbench, which checks A after every symbol, passes. Synthesis gives 73,852
cells, 7,966 of them registers, and the design enters placement at 48.76%::

    floorplan: netlist cells 658391 um2, scan increase 58831 um2 over 7966 flops, tap share 0.0164
    floorplan: utilization 48.76% (target 48%)
    check_floorplan: pass: utilization entering placement 48.76% (target 48 +- 1)

Run r28 lays it out.
