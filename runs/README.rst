Runs
====

Each row is one run of the flow that decided something. Slack and area are from the
run's own reports (slow corner ss_100C_1v60 for setup, 5% OCV, 0.4 ns setup
uncertainty). Area is the standard-cell area in um2, without the six SRAMs
(1,357,050 um2). A record of each run stands beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `r01`_ first synthesis
     - 33382dd
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 637,356
   * - `r02`_ first placement, before repair
     - 33382dd
     - global placement
     - -2.156
     - -76.2
     - not timed
     - --
     - --
     - 681,044
   * - `r02`_ first placement, after repair
     - 33382dd
     - placement repair
     - 0.000 (worst +0.472)
     - 0.000
     - not timed
     - --
     - --
     - 800,174

.. _r01: r01_first_synthesis.rst
.. _r02: r02_first_placement.rst
