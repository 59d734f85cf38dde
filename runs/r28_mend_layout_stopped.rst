r28: layout of the mend stops at the load ECO
=============================================

Commit ad5e340 (the index loop's mend with the smaller magnitude path, run r27) was cloned
afresh, with an empty build folder and the locked limits beside it, and built on 8 threads
(layout)::

    make THREADS=8 SIGNOFF_JOBS=6 signoff SIGNOFF_FLAGS=--record

The layout stopped in the load ECO, so no GDS was written and sign-off did not run::

    eco_load: 0 antenna violations, 3 rule markers
    FLOW FAIL: the load buffers did not route clean

A dry run of CI on the same commit (``bash .ci/run`` on a clean clone, with the locked limits
read-only beside it and an empty HOME) passed, exit 0: the model, unit and top-level tests
with their faulty copies, sign-off's function checks, the flow through placement with its
checks (the floorplan check at 48.76%), the early sign-off, and the scan and reset checks.

Layout
------

Synthesis gave 73,852 cells, 7,966 of them registers. By the layout's own logs:

- placement: 741,751 um2 of cells and taps entering placement, 48.76% of the free core
  (49.36% with the spares), which the floorplan check passes; spares within 187.3 um of
  every register;
- global routes: setup -1.015 ns before repair, -0.173 ns and 0.313 ns total negative slack
  after it (release 1.5's first layout, run r27: -0.625 ns), and 227 pins over the slew
  limit, the worst ``rebuffer2674/A`` at 1.764 ns (run r27: 123 pins);
- detailed route: 0 rule markers and 0 antenna violations;
- timing ECO: setup +0.118 ns and 227 pins over the slew limit on the routed design; 127
  detoured nets routed again left setup +0.372 ns and 52 pins over. Round 1 upsized 14
  drivers, split 8 detoured nets and routed 205 nets again. Its detailed routes took 12 to
  17 minutes each, wandering between 2 and 33 markers in the last iterations, and its
  antenna passes left 8, then 3, then 1 violation. It ended with 0 markers, setup +0.369 ns,
  hold +0.097 ns and 4 pins over a slew limit::

      rebuffer2674/A                          0.680    1.088   -0.408 (VIOLATED)
      split_buffer47262/A                     0.680    0.948   -0.268 (VIOLATED)
      u_decision_mem_lo.u_macro/din0[25]      0.680    0.842   -0.162 (VIOLATED)
      u_out_mem_lo.u_macro/addr0[0]           0.200    0.222   -0.022 (VIOLATED)

  Round 2 split 4 nets and lost setup (-0.256 ns), so round 1's design passed through;
- load ECO: one driver one size up and 2 nets routed again. The router stopped after 12
  minutes and about ten iterations with 3 shorts at the lower-left corner of ``u_out_mem_lo`` (x 1507.1 to
  1508.6 um, y 546.3 to 550.9 um, on met1, met3 and met4, among them the SRAM input net
  ``net188`` and the split net ``split_net46954``).

Diagnosis
---------

The worst slew pin is the same from the global routes to the end: ``rebuffer2674/A`` on
``net2673``. Its driver ``rebuffer2673`` (``inv_16``) stands at (1612.3, 282.9) um, and the
``inv_2`` it drives stands 316 um west at (1296.7, 378.1) um, with the net's wire in 225
pieces. No driver size mends it. The other three pins lie on nets that pass the lower-left
corner of ``u_out_mem_lo`` (1508.3, 547.9): ``addr0[0]`` of that macro, driven by a
``clkinv_16`` at (1474.8, 538.6); ``split_buffer47262/A``, fed from ``split_buffer47261`` 276
um east of it along the macro's south side; and ``din0[25]`` of ``u_decision_mem_lo``. The
timing ECO's splits put its ``buf_8`` cells along such detours, several of them beside that
corner (at y 530 to 558 um), and the load ECO's one resized driver sent its rerouted net past
it again. The corner is where the nets between the logic in the south-east and the channels
between the macro columns turn north, and the router did not close it with the new cells
there. Release 1.4's flow closed the mend's first synthesis (run r27) and release 1.4
itself; this synthesis leaves more long nets over the slew limit on the global routes (227
pins against 123), which the flow does not prevent.

The global route already shows the corner: 542 of its congested tiles lie in the window
x 1400 to 1600 um, y 450 to 620 um round that corner, against 261 in run r27's, although
run r28 has fewer congested tiles over the whole core (14,106 against 17,700). This
synthesis puts more of the branch-metric unit's nets through the corner channel.

Three trials on copies of this build, started from the saved databases, did not close:

- the load ECO without its antenna repair on the global routes before routing (the
  detailed check had found none on the new wires): its route of the two nets wandered
  between 5 and 28 markers;
- the timing ECO with antenna repair by diodes alone in its rounds: round 1's first
  antenna pass left 7 violations, and its routes were as slow as before (stopped after
  about 15 minutes);
- the route stage with a second repair of the nets still over a limit after the setup and
  slew sizing on the global routes: it repaired 16 nets to setup 0.000 ns, but the hold
  repair and the incremental global route that follow left 209 pins over the slew limit
  (worst 2.123 ns) and setup -0.486 ns, and the routed design had 257 pins over the limit
  and setup +0.032 ns, worse than without it (stopped in the timing ECO).

None of these changes is in the flow. What is left open is a layout of the mend that
closes. The congestion points at placement: the next trial to judge at global route is a
partial placement blockage in the rows at the macros' lower corners, so that the corner
channels keep their tracks for the nets that turn there.
