Runs
====

Each row is one run of the flow through placement at the slow corner, in
the functional mode of the flow SDC (``EIDER_SDC_MODE=flow``), with ideal
clocks and placement parasitics. Slacks are in ps, hold slack is before any
hold repair, overflow is the tracks over capacity in a global route of the
placed design, and area is the placed standard-cell area in um2 (macros
excluded). No run has been routed, so no DRC count exists yet.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Area
     - Record
   * - trial 1
     - working tree, solve step empty
     - placement
     - -48.0
     - -4,588
     - 19.4
     - not run
     - 12,684
     - scan_port_budget.rst
   * - trial 2
     - as trial 1
     - placement, early sign-off
     - 42.6
     - 0
     - 19.5
     - not run
     - not measured
     - shift_port_bounds.rst
   * - first synthesis
     - working tree, complete
     - synthesis
     - not placed
     - not placed
     - not placed
     - not placed
     - 18,019 (synthesized)
     - first_synthesis.rst
   * - outline 1
     - working tree, complete
     - placement
     - 26.7
     - 0
     - 19.8
     - not run
     - not measured
     - first_placement.rst
   * - outline 2
     - c5410ac
     - placement, early sign-off
     - 16.8
     - 0
     - 19.6
     - 131
     - 20,755
     - first_placement.rst
   * - moments channel
     - c5410ac
     - placement
     - 1.8
     - 0
     - 19.4
     - 65
     - not measured
     - first_placement.rst
   * - array blockage
     - c5410ac
     - placement
     - 15.5
     - 0
     - 20.5
     - 69
     - 20,759
     - first_placement.rst
