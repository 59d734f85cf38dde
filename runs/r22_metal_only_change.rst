r22: metal-only change on release 1.2
======================================

The change of release 1.3 (STATUS[1] and ID 0x54460101) was made on release 1.2's routed
database with the spare cells, in a build folder where ``make final`` had rebuilt release 1.2
from commit 88fb54c on 8 threads. Every database of that rebuild, ``6_route.odb`` to
``7_final.odb``, and ``final.def`` and ``final.v`` were byte for byte those of run r21; the
two GDS files differed only in their date records. The base check therefore passed::

    base_check: DEF sha256 365563690fff97fe71880ac3277924ab8aeacb04bc2dee280e415db7d8fcb273, sections HEADER VIAS COMPONENTS PINS BLOCKAGES SPECIALNETS NETS
    base_check: GDS copy sha256 0db4f3d1fb9f3f7d1dc23fbd8fc31b63a353aa2e80bb125f42d3ce7882f93276, 696 cells, top toadflax_demod
    base_check: PASS

A plain rewrite of the GDS without time stamps was not enough: the writer orders cells as
they were read, so a copy written twice from the same GDS differed. The check's copy
therefore creates its cells in name order and its layers in number order.

Logic
-----

The read multiplexer of ``apb_prdata`` ends in one ``a31oi`` a bit, whose ``B1`` is the
zeroing term (an error or a write) and whose ``A`` inputs are the inverted OR terms of the
registers. A search over the nets of ``u_regs`` with random addresses found
``u_regs._0089_`` equal to "address is not 0x000", and no single net for 0x020; STATUS's
select is the AND of the two decode nets of the status-hold read term (``a32oi_2``
``u_regs._0649_``). So bit 0 takes the ID term by an ``and2`` in front of ``A3``, and bit 1
takes STATUS[1] by an ``a21oi`` in front of ``A1``, with an inverter and a ``mux2`` used as an
AND. The sequencer's ``input_ready`` is ``_1517_`` and its slot decision strobe
``u_sequencer._010_``. Equivalence proved each choice in sign-off (below).

Trials
------

=====  ===============================================  =============================================
Trial  Change                                           Result
=====  ===============================================  =============================================
t1     first stage                                      routed clean (0 markers, 0 antennas), then
                                                        stopped: "only 0 of 3 spare flops found on a
                                                        chain of release 1.2"
t2     chain walk through buffers, inverters and        chains 1 and 8 found; setup and hold as below
       delay cells on the scan links
t3     every other net ``dont_touch`` during detailed   184 nets rerouted against 185
       routing
t4     touched nets routed first (``-first_nets``)      270 nets rerouted
t5     as t4 without timing                             260 nets rerouted
=====  ===============================================  =============================================

In t1 the walk from a register to its chain's end stopped at a ``clkbuf_4``, an ``inv_8``
pair and a ``bufinv_8`` that repair had put on scan links, so no chain end matched the
report. The stage now follows any cell with one input and one output.

The stage touches 33 nets. The router reroutes 185: its first pass leaves 175 violations
where the new wires cross old ones, and the second moves 152 neighbouring nets aside by a
few tracks (``_0044_``, for example, loses one met2 segment and gains a met1 jog). Holding
the other nets, or routing the touched ones first, moved as many or more, so the stage keeps
the plain incremental route, and the configuration's ceiling is 200 nets (6 a touched net).

Sign-off's frozen check holds the layers that ``layers`` lists. A trial with li1 to met4
listed failed with the changes of the stage on each of them (li1 42, mcon 42, met1 123, via
114, met2 158, via2 112, met3 132, via3 66, met4 71 shapes or vias), so the change alters
li1 to met4 and their vias, and the configuration holds via4 and met5.

Timing in the stage, with the flow's own extraction (ns):

==========  ============  =============
Corner      Release 1.2   After change
==========  ============  =============
setup, ss   +0.058        +0.058
setup, ff   +5.053        +5.053
hold, ss    +0.351        +0.347
hold, ff    +0.094        +0.094
==========  ============  =============

Sign-off without the bench
--------------------------

``signoff run signoff/toadflax_demod_eco.toml`` with every check that needs no bench run::

    PASS  equiv        6 of 6 items passed, 340 s
    PASS  rtl          7 of 7 items passed, 1126 s
    PASS  crossings    7 of 7 items passed, 171 s
    PASS  frozen       9 of 9 items passed, 504 s
    PASS  slack        45 of 45 items passed, 276 s
    PASS  drc          3 of 3 items passed, 2017 s
    PASS  lvs          12 of 12 items passed, 1240 s
    ERROR goals        4 of 5 items passed, 0 s
    figures: ... setup_slack_ns=0.27453 hold_slack_ns=0.095266 ...

The goals check failed only on the bench's throughput, since the bench was not run.
The project's checks on the changed layout passed: scan shift 9 of 9 chains (chain 1 958
flops, chain 8 267), the four-state reset on the patched RTL and the changed netlist, the cell
audit (188,715 instances), the hold-buffer share (0.15%) and the spare inventory (11 used in
clusters c1_r0 and c1_r1, 992 still tied and unused).

Sign-off's function checks on the patched design passed the 12 bench runs, and caught 47 of
50 mutants drawn (93.3%, control 95%). The three survivors are the known crossing mutants of
release 1.2. No drawn mutant fell on the new logic; the sequencer's unit testbench fails on
three faulty copies of it (``make check-eco-units-fails``).
