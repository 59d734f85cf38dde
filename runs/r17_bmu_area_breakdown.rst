r17: where the branch-metric unit's area goes
=============================================

Release 1.0 synthesizes to 83,788 cells (83,782 without the six SRAMs, the figure that
sign-off counts) against the specification's ceiling of 76,000. This run takes the cells of
``u_bmu`` apart by function before anything is changed, and tries the one relaxation that
the breakdown points at.

Breakdown
---------

Synthesis of commit b72f539 (``make synth``, the layout's settings, 1.2 ns of setup
uncertainty in synthesis). ``scripts/bmu_breakdown.py`` reads the flat netlist and gives
each cell of ``u_bmu`` to the registers that its output reaches, so every cell is counted
once and the total must equal the unit's count in ``build/synth/units.rpt``::

    function                                           cells    area um2
    correlator sums                                    17860    110621.1
    tail-select crossbar                               12730     79185.9
    projection                                         11914     97238.3
    correlator multiples                                2905     16742.3
    registers: correlator                               1664     34221.6
    registers: tail-select crossbar                      832     16935.0
    registers: projection                                448      8968.6
    registers: phase lookup                              384      7822.5
    phase lookup                                          94       385.4
    registers: sample                                     40       913.4
    shared: phase lookup, tail-select crossbar            26       244.0
    registers: control                                    24       601.8
    control                                               23       131.4
    shared: control, phase lookup, tail-select crossbar        9        71.3
    clock gates                                            3        60.1
    total                                              48956    374142.6
    matches the units report (48956 cells)

"Correlator multiples" are the cells fed by one sample register alone (the shared constant
multiples), "correlator sums" the index selection, negation and the eight adders of each
of the 32 code pairs. The crossbar count includes the survivor-symbol choice of each slot.
The projection count holds the two 13 x 6 multipliers, the offset and the sum of each of the
32 slots.

The other units are unchanged by this job:

==================  ========
Unit                Cells
==================  ========
``u_acs_array``     15,261
``u_input``         7,256
``u_regex``         5,152
``u_loops``         4,299
``u_traceback``     1,202
``u_regs``          992
``u_out_fifo``      331
``u_sequencer``     139
top level           200
==================  ========

Cause
-----

The correlators are the design's slowest logic. Release 1.0 signed off with its ten worst
setup endpoints on ``u_bmu.corr_i`` and ``corr_q`` (+0.085 ns, run r15), and synthesis
named ``sample_index5`` to ``corr_i[194]`` as its latest path. Synthesis trades spare time
for area, so these adders are built for speed: 20,765 cells and 1.36 cells per correlation
bit-adder, against about 0.5 for a ripple adder of full-adder cells. The crossbar and the
projection have their own cycle each and are not near their limit in synthesis.

A trial gave the correlator path two cycles in a copy of the constraints only
(``set_multicycle_path 2`` from the unit's sample registers to the correlation registers),
with the RTL unchanged. Synthesis then gave 72,570 cells (-11,218), and the cell area fell
by only 1.4% (2,035,352 to 2,007,181 um2), because the fast adders become fewer and larger
full-adder cells. Timing, not function, sets most of the unit's count.

Design
------

The correlators idle in three cycles of four, and their inputs are older than the unit's
sample registers suggest. The front end loads ``bmu_sample0_i`` to ``bmu_sample1_q`` and
``bmu_index5`` at the end of cycle 3 of a running slot and holds them to the end of cycle 3 of
the next running slot. The unit copied them into its own registers at the end of cycle 0,
and the correlation registers load at the end of cycle 1. The copy is removed: the
correlators read the front end's registers directly and get cycles 0 and 1, a multicycle
path of 2 in the constraints. Every correlation register loads the same value as before,
at the same edge, so the latency into the ACS array and the carrier loop (54 of 56 cycles),
the unit's ports and the floorplan's data flow stay as they were. The assertion
``correlator_inputs_held`` in the unit checks in every simulation that no input of the
correlators changes at the edge between. Design review R14 to R18 hold the cases, among them scan capture at the core period,
which the two-cycle path no longer meets.

With the change, synthesis gives 72,685 cells (72,679 without the SRAMs), ``u_bmu`` 38,230:

==================================  ==========  ==========
Function                            Before      After
==================================  ==========  ==========
correlator sums                     17,860      8,809
correlator multiples                2,905       1,402
correlation registers               1,664       1,664
sample registers and gate           45          0
tail-select crossbar, registers     13,562      13,389
projection, phase, registers        12,840      12,889
control and shared                  80          77
``u_bmu``                           48,956      38,230
design                              83,788      72,685
==================================  ==========  ==========

The crossbar and the projection were not changed. The crossbar would need mux4 cells,
which are not in the approved subset, and the projection's multipliers are no larger than
a multiplier by a selected constant would be. Both stay as places to look if the ceiling
is lowered again.
