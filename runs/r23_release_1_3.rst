r23: release 1.3
================

Commit 4144123 was cloned afresh, with an empty build folder beside it, and built and
signed off on 8 threads (layout) and 6 sign-off jobs::

    make THREADS=8 SIGNOFF_JOBS=6 signoff SIGNOFF_FLAGS=--record

That rebuilt release 1.2 from its unchanged sources, checked it against the record of run
r21, made the metal-only change on it, and signed off both layouts with the project's own
checks. Each ended with PASS::

    SIGNOFF PASS toadflax_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    base_check: PASS
    check-base-fails: PASS, the base check rejected every changed copy
    check-eco-metal-fails: PASS, every bad setting stopped the change
    check-eco-load-fails: PASS, the load ECO stopped on the pin that no buffer brings under its limit
    check-eco-scan-shift-fails: PASS, the scan check rejected both faulty spare reports
    check-eco-spares-fails: PASS, the spare check rejected both faulty layouts
    scan_shift: PASS, 9 of 9 chains pass
    reset_x: PASS (rtl), PASS (netlist) for the patched synthesized and the changed netlist
    spare_inventory: PASS, all 1003 planned spares are present and fixed where planned, 11 wired as reported and the other 992 tied and unused
    SIGNOFF PASS toadflax_demod-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.2's checks in the same run passed as in run r21 (scan shift 9 of 9 chains, the
four-state reset on the RTL and both netlists, the audits, the hold share of 0.15% and the
spare check). ``runs/signoff.csv`` holds the figures of both sign-offs.

The load ECO's stop on a pin over its limit, open since release 1.2, stopped the stage as
it should::

    eco_load: u_sample_mem_a.u_macro/dout0[9] buffered by sky130_fd_sc_hd__buf_4
    eco_load: after the buffers, 1 pins over their capacitance limit, 0 over the slew limit, setup 0.0727 ns, hold 0.0941 ns
    FLOW FAIL: the load ECO left pins over a limit or made timing worse

The fault gives that SRAM output a capacitance limit of 1 fF, below the 1.57 fF of the
smallest input of any approved buffer. Its other stop, a route that is not clean, was not
seen failing.

The change
----------

The stage took the 11 spares of the layout flow's table (``flow/README.rst``), rewired
``A1`` of ``u_regs._0990_`` and ``A3`` of ``u_regs._0988_``, and routed 33 touched nets with
0 rule markers and 0 antenna violations. Spares used by cell and cluster:

=================  ======================================================  =====
Cluster            Cells                                                   Count
=================  ======================================================  =====
``spare_c1_r1``    ``sdfrtp_2`` (2), ``inv_2``, ``nor2_2``, ``mux2_2``,     6
                   ``and2_2``
``spare_c1_r0``    ``sdfrtp_2``, ``inv_2``, ``mux2_2``, ``a21oi_1``,       5
                   ``and2_2``
=================  ======================================================  =====

The change adds 13 nets (``eco_*``, 11 logic nets and 2 tie-high nets), 1,128.6 um of wire
(5,200,854.5 to 5,201,983.1 um) and 282 vias. Sign-off's frozen check on the change::

    PASS  frozen       9 of 9 items passed, 447 s
            note: clock_tree: frozen.except allows 3 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 185

It held the base layers, the placement, the pins and their order, the outline, via4, met5
and the clock tree but for the three spare flops, which ``except`` names because they leave
their tie net for a clock. The goals (no cell added or moved, at most 200 nets rerouted)
passed. Equivalence with the synthesized patched RTL and the comparison with the patched RTL
passed, and the crossings check accepted the qualified crossing from
``spare_c1_r1_sdfrtp_2_1`` to ``spare_c1_r0_sdfrtp_2_0``.

Chains 1 and 8 grew from 956 to 958 and from 266 to 267 flops, and the scan-shift check
shifted every chain of the changed netlist with the used spares listed.

Timing before and after, sign-off (ns):

=========================  ============  =============
Figure                     Release 1.2   Release 1.3
=========================  ============  =============
setup, func, ss            +0.275        +0.275
setup, func, tt            +4.761        +4.761
setup, func, ff            +5.050        +5.050
hold, func, ss             +0.371        +0.369
hold, func, tt             +0.192        +0.191
hold, func, ff             +0.094        +0.095
setup, shift, ss           +10.669       +10.550
core_clk mean arrival, ss  4.006         4.006
apb_clk mean arrival, ss   1.624         1.627
clock slew at tt           126 ps        126 ps
power at tt (estimate)     126.7 mW      126.7 mW
IR drop VPWR, VGND         0.14%, 0.16%  0.14%, 0.16%
=========================  ============  =============

The shift setup at ss fell by 0.12 ns with the new chain links, and 10.55 ns of slack is
left.

Function of the patched design in the same run: the 12 bench runs passed on the RTL, the
netlist simulations passed 24 of 24 items on the synthesized and the changed netlist,
coverage passed, and 47 of 50 drawn mutants were caught
(93.3%, control 95%), the three survivors being release 1.2's known crossing mutants. No
drawn mutant fell on the new logic, as in run r22.

Release bars
------------

On release commit 5248d8b, which adds only documents, the picture and the figures of this
run to 4144123, in the same build folder::

    signoff run signoff/toadflax_demod_eco.toml --release -j 6 --out build/signoff/release-eco -D build=build
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS toadflax_demod-eco: 31 passed; not applicable: rebuilt, levels, faults

Views
-----

``make views`` on release commit 5248d8b in the same build folder built every view of
the changed layout from its database and the sign-off run above, read each back and wrote
the spare inventory of the 992 spares still free::

    check_views: GDS: top cell toadflax_demod, 1994.1 x 1539.52 um, 160 pin labels for 160 LEF pins, 0 misplaced
    check_views: LEF: 158 signal pins and 2 supply pins (21 met5 straps), size 1994.1 x 1539.52 um, obstructions on li1, met1, met2, met3, met4, nwell, pwell
    check_views: flat func ss_100C_1v60: setup 0.275 ns, hold 0.369 ns
    check_views: model ss_100C_1v60: 272 port checks against the flat timing, from -0.141 to +0.016 ns, 0 budgeted ports without a path
    check_views: PASS, every view was read back and agrees
    spare_inventory: PASS, all 1003 planned spares are present and fixed where planned, 11 wired as reported and the other 992 tied and unused
    check-views-fails: PASS, the read-back rejected both faulty views

The worst SRAM pin transitions and the IR drop are those of release 1.2, and the
``apb_clk`` arrivals are up to 4 ps later (integration notes, Clocks and resets).

Not run: the load ECO's stop on a route that is not clean; no metal density check.
