Toadflax-DEMOD design review
============================

The plan was reviewed against the requirements before any design work, by working
concrete cases through it. Rows R14 to R18 come from the same kind of review of the
branch-metric unit's change for release 1.1 (run r17), and rows E1 to E5 from the review
of the metal-only change of release 1.3. Rows P1 to P3 come from the review of the plan's
power recovery for release 1.4, and row I1 from runs of the model and the RTL off the
nominal input amplitude after release 1.4. The sources now carry that change, so the stage,
configuration and checks that rows E2 to E5 name (``make check-eco-scan-shift-fails``,
``make check-base-fails``) stand in release 1.3's release commit 5248d8b, and main keeps
only the used-spare options of the scan-shift and spare checks, with ``make
check-used-spares-fails``. Each row gives the failing case that was found, its
severity, the fix now in the specification, and the test or run that covers it. The
last column names the check exactly, and says where a check is not yet in place.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 25 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the branch-metric bus registered at both ends, metrics are selected two
       cycles ahead. Under the order 0, 1, 2, 3 then 1, 0, 3, 2, class 1 in the first
       cycle of an index-5 symbol reads states 6 and 18 of class 2 in the cycle they
       are written, so 32 of 128 metrics of every index-5 symbol used stale
       survivors. Select and projection in one cycle need about 12.3 ns at the slow
       corner against 11.35 ns.
     - serious
     - Select registered two cycles ahead, projection registered at the ACS inputs,
       and the four-symbol class order of the specification (Cycle schedule).
     - Schedule script ``model/check_schedule.py`` (fails with ``--order old``);
       trellis unit testbench, every bus branch metric against the model across both
       kinds of index boundary; placed timing of the select and projection stages.
   * - R2
     - Survivor symbols had one bank. In an index-5 symbol class 1 is rewritten in
       its first cycle, and class 2 later reads states 17 and 29 of class 1.
     - serious
     - Survivor symbols are double-banked with the path metrics.
     - Trellis unit testbench, per-state survivor symbols and branch metrics against
       the model over index-5 symbols.
   * - R3
     - The states form two closed parity sets whose best metrics drift apart by
       about 2% of the symbol energy a symbol, so a wrapped compare across sets
       inverts after about 4,300 symbols.
     - serious
     - Best-state select within each set, and an offset of 128 on the lagging set's
       branch metrics when it trails by more than a quarter of the range.
     - Bench run ``test=long_lock`` (18,502 symbols, over four inversion periods, every
       word and every BEST_METRIC read against the model); trellis unit testbench, lag
       flag, set bests and every path metric against the model over 4,506 symbols. An
       explicit check that the 32 metrics stay within half the range over the long run
       is not written yet, since the top-level testbench cannot see the metrics.
   * - R4
     - Toggle-qualified crossings reset by their own side's reset: a core reset after
       two control writes left the core on defaults while APB read back the
       programmed values.
     - serious
     - Each side of a crossing is reset by the domain that owns its data.
     - Bench runs ``test=core_reset`` and ``test=apb_reset``, each after odd and even
       numbers of control writes, and a control write followed by ``rst_n`` within
       40 ns.
   * - R5
     - Vertical met4 straps crossed the SRAMs, whose met4 obstructions and supply
       stripes they would short.
     - serious
     - Met4 straps stop at the macro halos; met5 straps at most 190 um apart cross
       every macro twice per net and drop via4 onto its stripes.
     - ``check_power_grid`` on each net in the flow; sign-off routing, macros and ir.
   * - R6
     - An index correction repeats an index, and at a 5 to 5 boundary class 1 reads
       class-2 survivors in the cycle they are written.
     - moderate
     - One idle slot before the repeated symbol's ACS pass, and the class rotation
       restarts at the row of the repeated index.
     - Bench run ``test=wrong_index``; schedule script (fails with ``--no-idle``);
       trellis unit testbench across an index repeat.
   * - R7
     - A status snapshot qualified by a toggle alone can be copied while a word that
       changes every symbol is being rewritten.
     - moderate
     - Status crosses with request and acknowledge.
     - Bench run ``test=status_reads``, back-to-back reads, each value one the core
       held.
   * - R8
     - A stall that gates the SRAM read-capture registers loses the read in flight,
       and a traceback driven by a held slot counter can starve.
     - moderate
     - Read capture outside the stall gate; the traceback takes the port in every
       cycle without a write.
     - Bench run ``test=backpressure`` (``bit_ready`` low for 34,000 cycles).
   * - R9
     - The per-branch select and projection need about 20,000 cells, which overfills
       the band under column B at the planned 38,000 instances.
     - moderate
     - The first synthesis sets each unit's budget and the outline; ``u_bmu``
       spreads under columns A and B.
     - First synthesis report in the runs record; sign-off size check.
   * - R10
     - The throughput ceiling is 39.0016 Mbit/s, and a window that includes pipeline
       fill reads 38.67 Mbit/s.
     - moderate
     - Throughput is measured over whole output blocks in steady state, and stalled
       slots are counted.
     - Bench run ``test=workload``: ``FIGURE throughput_mbps`` and ``STALL_COUNT``.

   * - R11
     - Found in the first routing trial. The placed design
       overflows global routing on met1 to met4 by about 120,000 tracks. The SRAMs
       block those layers over 46% of the die, and the branch-metric unit fans the 64
       shared correlations (1,664 bits) out to 32 branch selectors across the whole
       unit.
     - serious
     - Soft placement blockages over every macro channel, which halved the overflow,
       and the route stage judges the detailed route. The detailed router closes the
       remaining global-route overflow to no marker. Per-branch correlators in place
       of the crossbar were built and cut the overflow to 6,600 tracks, but grew the
       branch-metric unit by 39% and the die by 7%, so they were not taken.
     - The route stage, which stops on any marker the detailed route leaves; sign-off
       routing; runs records r04 to r06.
   * - R12
     - Found in a second review of the plan. Each reset was asserted
       asynchronously in the other domain too, through a reset synchronizer whose
       output cleared that domain's copies. An APB reset just before a core edge
       then cleared the core's control copy while running core registers sampled
       it, so some could take the old value, some the new, and some go metastable.
       A core reset did the same to the APB status copy in the middle of a read.
       Plain two-flop synchronizing of the assertion instead would miss a core reset
       shorter than one APB period and leave the status handshake split.
     - serious
     - Each reset reaches the other domain as a synchronous clear: caught at once
       by a reset synchronizer of the receiving clock, so a pulse of any length
       holds, then resampled by two flops (``reset_clear``). The core snapshot has no
       reset and the core answers only a request that rises after its own reset, and
       the interrupt event synchronizers have a third stage so that the
       clear always masks the toggle that the reset flips back (Clocks, resets and
       modes).
     - Back-end unit testbench: the core's control copy and the APB status copy may
       change only on their own clock's edges, under resets placed 1 ns before an
       edge and under short pulses (fails on the earlier design, ``make
       check-units-fails``); bench run ``test=reset_pulse``; sign-off crossings.
   * - R13
     - Found in a second review of the plan. The plan named the fields of the sample
       word but not where the earliest symbol stands in ``bit_data`` or which code
       stands for each symbol value. A first symbol of +3 with seven of -3 packs as
       0x0003 or 0xC000 under two natural readings, and RTL, model and testbench
       could agree on either while the decoder expects the other.
     - serious
     - The specification already put the earliest symbol in bits [1:0] and gave the
       Gray code of each value. The bit order within a symbol is now stated as well
       (the code's high bit in bit 2i+1), with two worked words (Toadflax-DEMOD
       interface, Bit port).
     - Model test of the two worked words; bench run ``test=bit_order`` with the
       words typed into the testbench.
   * - R14
     - The correlators now read the front end's
       sample and index registers (``bmu_sample0_i`` to ``bmu_sample1_q``,
       ``bmu_index5``) and the unit's ``started`` and ``select_index5``. The path
       takes about 20 ns at the slow corner, so it has two cycles only while none of
       these 43 registers changes at the end of cycle 0 of a running slot. The front
       end loads them at the end of cycle 3 of running slots alone, so steady slots,
       one or several stalled slots and the idle slot of an index repeat hold them,
       and each correlation register takes the value it took before. A front end
       that loaded them in another cycle would corrupt the correlations with no
       timing failure.
     - serious
     - A multicycle path of 2 from these registers to ``corr_i`` and ``corr_q``, with
       hold at the launch edge, and the assertion ``correlator_inputs_held`` in
       ``u_bmu`` (Toadflax-DEMOD specification, Correlators).
     - Assertion ``correlator_inputs_held`` in ``rtl/bmu.sv``, in the eleven
       top-level testbench runs (the real front end, with stalls in ``random_gaps``
       and ``backpressure`` and idle slots in ``wrong_index``) and in the trellis unit
       testbench (samples loaded at the end of cycle 3, 15 to 25% stalled slots).
       ``make check-units-fails`` requires it to fail when the trellis testbench
       loads the samples in cycle 0.
   * - R15
     - The index select is now combinational,
       ``started ? bmu_index5 : select_index5``. In the first running slot after
       reset ``started`` is 0 and the correlators take the reset value of
       ``select_index5``, as before, and ``started`` rises at the end of that
       slot's cycle 3, two cycles ahead of the next load. ``select_index5`` loads
       on the same ``load_clk`` edge as the correlation registers, so that path has
       a real hold check at that edge. A setup multicycle alone would move the hold
       check to the next edge and ask for a full period of minimum delay into 1,664
       registers.
     - moderate
     - Both registers are in the exception's start list, and
       ``set_multicycle_path 1 -hold`` keeps the hold check at the launch edge.
     - Hold timing of the multicycle constraint in the layout and sign-off; the first
       running slot after reset in the top-level runs and after the restarts of
       ``core_reset`` and ``reset_pulse``; the assertion, which lists both registers.
   * - R16
     - The correlators' inputs now have an asynchronous clear, while the correlation
       registers have none and load through a latch gate. A core reset late in
       cycle 1 of a running slot, too late for the enable to drop before the latch
       closes, clears the inputs while the gate still passes the edge, so a
       correlation register can load a mix of old and cleared bits or go
       metastable. Before, the correlators read registers without a reset. A reset
       in any other cycle loads nothing.
     - minor
     - None needed. The same reset clears ``select_valid``, so no ACS pass writes
       with those correlations, and the first running slot after the release
       reloads the correlation registers one running slot before ``select_valid``
       rises.
     - Bench runs ``test=core_reset`` and ``test=reset_pulse`` match the model after
       the restart. The mixed load itself is not checked, because a simulation
       without delays cannot place the reset inside the latch window and the
       assertion is off during reset.
   * - R17
     - In scan capture (``scan_en`` 0, ``test_mode`` 1) the clock gates follow
       their functional enables from the shifted state, and the two-cycle exception
       is false. Launched on shift, any input can change at the last shift edge and
       the correlation registers load on the capture edge when ``slot_run`` and
       ``slot_cycle`` are both 1. Launched on capture, a state with ``slot_run`` 1,
       ``slot_cycle`` 0 and the front end's cycle count at 3 loads the samples on
       the first capture edge and the correlation registers on the second. The path
       fits a 40 ns period but not 12.82 ns, which it met before the change.
     - moderate
     - Capture runs at the 25 MHz shift clock, or patterns captured at the core
       period mask the 1,664 flops of ``corr_i`` and ``corr_q``, as the integration
       notes state (Toadflax-DEMOD integration notes, Test).
     - Not checked. The project has no capture-mode constraints and no pattern
       generation, and the scan check only shifts.
   * - R18
     - The exception finds its registers by name, with dots in the flat netlist and
       slashes where synthesis keeps the units. In the synthesized netlist of this
       change both forms give the 43 registers of the correlators' fan-in and the
       1,664 correlation registers, and nothing else. A new register whose name
       matches a pattern and that feeds the correlators would be relaxed without
       the assertion watching it.
     - minor
     - The constraints stop with an error when a list matches nothing. A pattern
       that matches too little leaves its paths at one cycle, where they fail setup
       by about 8 ns.
     - Setup timing in synthesis, layout and sign-off for a pattern that matches too
       little. Not checked for a pattern that matches too much, since nothing
       compares the lists with the correlators' fan-in or with the assertion.
   * - E1
     - With the input stopped and ``bit_ready`` held low, in either order, STATUS
       reads 0x2 or 0x1 and never 0x3. No slot runs while the input is short or the
       output held, the input FIFO pops only in running slots, and the hold rises
       only on a decision write, so 0x3 needs the slot that raises the hold to leave
       fewer samples than a slot needs, a window of one or two samples.
     - serious
     - The specification and the interface say when the two bits coincide, and the
       interface says that at symbol rates below the maximum every slot that waits
       for samples sets STATUS[1] (Toadflax-DEMOD interface, Status).
     - The sequencer's unit testbench drives the 0x3 case directly (``make
       check-sequencer``), and the top-level testbench stops the input at the
       first and last sample of the windows that the model gives (run ``input_wait``,
       ``hold_window``). Sign-off drew no mutant on the new term in runs r22 and r23, so
       ``make check-sequencer-fails`` stands in: the unit testbench fails on a copy whose
       flag ignores the first symbol, one that the output hold sets and one without reset.
   * - E2
     - A core reset while STATUS reads 0x2, then a read in the first access after the
       clear: it reads 0x2. The copy register has no reset pin and loads 0 under
       ``target_clear`` through its clock gate, and a spare flop held out of reset
       with D from the snapshot copies the old 1.
     - serious
     - The copy spare keeps the synchronous clear: D is the snapshot bit gated by the
       same clear net as the status-hold copy's, its clock is the copy gate's and its
       reset pin is held inactive.
     - The testbench's core-reset run reads STATUS in the first access after
       the clear, on the RTL and, in sign-off's netlist simulation, on the changed
       layout's netlist (run r22).
   * - E3
     - ``crossings`` on the changed layout finds a core-to-APB crossing between two
       spare-named flops with no scheme and fails. The only qualified entry names
       the snapshot and copy registers of release 1.2.
     - serious
     - The change's configuration carries a qualified crossing from the used snapshot
       spare to the used copy spare, with its reason. The copy spare is clocked from
       the copy gate, so the acknowledge qualifies it.
     - Sign-off's crossings check on the changed layout (run r22). Without the entry
       it fails with exactly this crossing.
   * - E4
     - Rewiring the chain beside the new registers puts the APB-side copy register on
       a core chain, since the copy registers stand beside the snapshot registers.
       The shift constraints assume one clock a chain, and the scan-shift check
       rejects a register not clocked from its chain's port and any spare on a chain.
     - serious
     - Each used spare joins the chain of the register whose logic it joins, right
       after it, with that register's ``scan_en`` net. The change writes its own
       chain report, and the scan-shift check takes the list of used spares, so
       release 1.2's run still rejects a spare on a chain. The integration notes give
       the new chain lengths.
     - The scan-shift check through every chain of the changed layout, and shift
       timing in its sign-off (run r22). ``make check-eco-scan-shift-fails`` rejects
       a spare report that leaves a chained spare out or names a flop on no chain.
   * - E5
     - The GDS writer puts the current time into the GDS2 header, so a checksum of a
       rebuilt release 1.2 GDS never equals the released one and the change's base
       check always stops.
     - serious
     - The base is compared by the final DEF's checksum and by the checksum of a GDS
       copy written without time stamps and with its cells in name order. The record
       gives the run, the tool versions and the thread count.
     - The base check passes on a rebuild of release 1.2 (runs r22 and r23) and
       ``make check-base-fails`` shows it failing on a DEF with one via changed, a
       DEF with one wire end moved and a GDS with one shape moved.
   * - P1
     - The workload is 52,381 core cycles, of which 48,012 are running slots. The
       other 4,369 (reset, register checks, the drain) hold every idle, held or
       starved cycle, so gating that acts only there lowers the whole run's
       ``power_mw`` while sustained power stays as it was.
     - serious
     - The target is judged over the steady window, from the first word of output
       block 2 to that of the last block but one, set as ``[power] from_ns`` and
       ``to_ns`` from release 1.3's run, and release 1.3's layout is measured again
       over it. The whole run's figure is recorded beside it.
     - Sign-off's power check over the window on release 1.3's layout and on each
       trial (runs r24 and r25) and the goal on ``power_mw``; ``make
       check-steady-window`` holds the configuration to the run's times and fails on
       a window one cycle late (``make check-steady-window-fails``).
   * - P2
     - After an index repeat the idle slot's select and projection feed the repeated
       symbol's first two ACS cycles, so branch-metric inputs held still in idle
       slots give 64 of its 128 branch metrics from stale selects, and a traceback
       held during an output hold breaks R8.
     - serious
     - Data gating is limited to cycles of running slots whose result is not taken;
       idle slots keep the select and projection, and the traceback keeps its port
       during a hold.
     - No data gating was added: the branch metrics are taken in every cycle of a
       running slot, and the correlators' inputs already change once a slot. The
       memory clock gates open on every access request, whatever the slot. Bench runs
       ``wrong_index`` and ``backpressure`` and the trellis unit testbench pass on
       release 1.4's RTL (sign-off's bench, 16 of 16, and netlist simulation, 24 of
       24, in run r26).
   * - P3
     - ``make ci`` ended with the metal-only change's function checks, which apply
       its patches and run its configuration; on the folded sources the patches fail
       and the removed configuration ends in SIGNOFF ERROR. Once release 1.3's
       testbench is locked, every landing before the fold fails the lock check.
     - moderate
     - The fold lands as one change with the removal of the metal-only machinery from
       the build and CI; the sequencer's unit testbench and its faulty copies join
       the unit tests.
     - CI on the fold's landing (``bash .ci/run`` on a clean clone). The back-end unit
       testbench, which no check had run on release 1.3's patched RTL, still read
       the old ID and a 166-bit snapshot; it was brought to the folded map in the
       same landing.
   * - I1
     - The index decision compared the window sum W with an absolute threshold, but W
       scales with the received amplitude and the two alignments differ by only 4%
       in it. At 0.90 of the nominal amplitude a right start was corrected 21 times
       in 4,000 symbols and 468 of the 1,904 symbols after symbol 2,000 were wrong;
       at 1.08 a wrong start was never corrected. Nothing in or before the block
       holds the amplitude that closely.
     - serious
     - The window also sums a magnitude estimate A of its samples, and a correction
       needs ``2016 W < INDEX_THRESHOLD (A >> 4)`` (specification, Index loop). A
       averages about 16 x 2016 at the nominal amplitude, so INDEX_THRESHOLD keeps
       its field, reset value and meaning there, and the register map and ID stay.
     - The model test ``test_index_loop_off_nominal_amplitude`` (0.90 with the right
       first index, 1.08 with the wrong one, error free after symbol 2,000; it fails
       on the earlier model) and ``test_high_amplitude_case``; case
       ``high_amplitude`` in bench run ``random_gaps +seed=2``, which the RTL must
       match word for word; the front-end unit testbench, A against the model after
       every symbol; a sweep of the model from 0.90 to 1.10 (run r27). Sign-off of
       release 1.5's layout passed bench (16 of 16) and netlist simulation (24 of 24),
       ``high_amplitude`` matched by the routed netlist among them (run r29).

The SRAMs' address and mask pins carry a 0.04 ns transition limit that no approved
driver meets. The flow times them against a run-time copy of the macro Liberty
without that limit and sign-off lists them as macro pins.
