Second sign-off
===============

``make signoff`` was run on a clean checkout of commit b27b01d (RTL 81739ef)
with an empty build folder. It rebuilt the layout from synthesis to GDS at
four threads, wrote the bump feed points from the routed DEF, ran
``signoff run signoff/eider_rtt.toml -j 4 --record`` in the modes ``func``
and ``scan_shift``, and then ran every check of the project's own on the
final database. The rebuilt layout is the same as that of the run "flow 2"
in ``runs/runs.rst``: the same cell count, area and slacks, and the
regenerated feed point file did not differ from the committed one. The run
took 2 hours 41 minutes, 9,014 s of it in the sign-off command.

Sign-off command
----------------

.. code-block:: text

   SIGNOFF PASS eider_rtt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - PASS (36 of 36). Setup +20.2 ps at SS and hold +0.4 ps at FF in
       ``func``; setup +246.8 ps at SS and hold +0.4 ps at FF in
       ``scan_shift``. Paths through the SRAMs are estimates, because their
       timing views are typical only.
   * - ir
     - PASS, VDD 1.53% (10.7 mV) and VSS 1.52% (10.7 mV) against 2%, with
       1.5 mW for each SRAM (an estimate)
   * - power
     - PASS, 121.2 mW on the workload at the typical corner, 110.2 mW of it
       in the SRAMs (an estimate)
   * - coverage
     - PASS, 98.8% of lines and 97.0% of branches against 90%
   * - mutants
     - PASS, 30 of 30, and 19 of 20 in control
   * - gatesim
     - PASS (24 of 24), twelve runs on the synthesized and on the final
       netlist, each from three random starts and from all ones
   * - bench
     - PASS (17 of 17), 12,703 solve cycles and 0 stall beats
   * - drc
     - PASS (3 of 3), 0 router violations, and 127,320 markers in the
       classes that stock blocks also have
   * - lvs
     - PASS (7 of 7), the SRAMs as black boxes and no devices extracted
   * - routing, placement, grid, macros, electrical, parasitics, corners,
       clocks, sdc, constrained, exceptions, crossings, structure, equiv,
       rtl, design, size, lock, goals
     - PASS
   * - frozen, rebuilt, levels, faults, record, antenna
     - not applicable: nothing is frozen, no rebuilt view is listed, the
       block is one level, and the kit has no antenna rules

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - reset-xstate, on the RTL, the synthesized and the routed netlist
     - PASS, 31 control outputs known on all 7,400 edges each time
   * - scan-shift
     - PASS, 16 chains shift on the routed netlist (14 of 1,547 or 1,548
       flops in ``clk_core``, 296 in ``clk_cfg``, 868 in ``clk_isp``)
   * - probe-slack
     - PASS, +289.3 ps on the read cycle into the hit vector and +138.7 ps
       on address and enable into the macros (estimates)
   * - check-floorplan, on the placed DEF
     - PASS (28 of 28), 57.6% of the core filled against 62%, the densest
       20 um bin at 64.6%, SLVT 8.0% of cells before the tree
   * - check-routed
     - PASS, setup +14.8 ps and hold +12.0 ps at SS, setup +218.8 ps and
       hold +2.5 ps at FF, 0 router DRC violations
   * - clock-report
     - FAIL, ``clk_core`` skew inside ``u_index`` is 86.9 ps against 60 ps;
       listed in ``signoff/pending``

.. code-block:: text

   clk_core  u_index          5063    316.5    374.9    403.4     86.9  FAIL
   clock_report: clk_core skew in u_index is 86.9 ps, from u_index.u_hash_w3_h1.u_macro/clk to u_index.u_probe.valid0$_SDFFE_PP0P_/CLK

The flow's routed check and sign-off find the same worst hold path at FF,
from the full adders into the write data of the ``u_lab_l`` moments table,
and sign-off reads it 2.1 ps lower (+0.4 against +2.5 ps).
The routed picture is ``runs/routed.png``. ``runs/signoff.csv`` holds the
figures that the sign-off command wrote with ``--record`` in this run.

What is still open
------------------

* The clock skew inside ``u_index``. The SRAM clocks are balanced at the
  tree step on placement estimates, which put the long SRAM clock wires 23
  to 67 ps later than extraction does after routing, so the hash macros
  come out early.
* The cell count, 128,024 synthesized and 148,223 routed against about
  85,000 planned.
