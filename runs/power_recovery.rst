Release 1.2: macro clock power
==============================

Cause
-----

Release 1.1 drew 124.7 mW on the ``workload`` activity at the typical corner
(run "release 1.1"), 110.3 mW of it in the SRAMs. The four SRAM libraries
charge 1.345 pJ for every clock edge whether ``ce_in`` is asserted or not,
and all 24 macro clock pins toggled on every ``clk_core`` cycle. Shared out
by ``make power-groups`` (``doc/budgets.rst``, Power), the macro clock pins
drew 71.0 mW, while the busiest macros, the two list banks, are accessed in
43% of the cycles and the 16 map and hash halves in 0.05% to 6.1%. The
36.0 mW counted for the 24 macros on top of their rows does not depend on
the design.

Fix
---

* RTL 29309a9. Each SRAM wrapper clocks its macro through
  ``eider_sram_clock_gate``, an ``ICGx4`` gate enabled by the wrapper's chip
  enable and opened by ``scan_en``. The macro keeps ``ce_in``. The 24 macros
  and their shapes are unchanged, and so is every chip enable
  (``doc/specification.rst``, SRAM clock gates). ``ICGx1`` was not used,
  because it drives the 25 fF macro clock pin with a slew past the kit's
  limit (review finding G1).
* The tree preparation takes each macro's gate, not the macro, off the
  clock net, and the repair hangs the gate on the nearest register branch
  and balances the macro clock pin behind it into its unit's window, as it
  balanced the macro pins before. The gate clock pins take the macro hold
  uncertainty, and the gate enables the same delay cells and 10 ps margin
  at FF as the macro inputs. The probe slack script reports the enable
  paths into the hash and map gates, the clock report counts the macro pins
  in their units, and the four-state reset check watches every macro's
  ``ce_in`` and ``clk`` from the fourth edge in reset.
* The pin registers of the result stream, the load port and both pixel
  feeds are placed north of their pins before global placement and kept
  fixed to the end (``doc/floorplan.rst``, Pin registers). This answers the
  longer ``res_`` clock-to-output arcs of release 1.1.
* A hook before detailed placement puts a buffer behind every input port
  that the placement repair left without one.

The bench, the model and the bench cases are those of release 1.1. The
twelve runs print the same lines on the RTL of 29309a9 as on release 1.1,
solve and probe counts and their times included.

The power report gave no cause to gate more registers in this release. The
2,952 registers on the free clock (valid bits, counters and state, as the
specification keeps them) draw 3.9 mW and the 17,841 gated ones 3.3 mW, by
a count on the layout of run "clock gating flow 1". Whether some of them
are clocked while their data is idle was not examined register by
register, so no further gating was taken on, and the item stays open.

Layout runs
-----------

The runs table (``runs/runs.rst``) has one row for each:

* Clock gating flow 1 (RTL 29309a9): routed to GDS. Setup +21.8 ps at SS
  and hold +8.1 ps at FF in the routed check, every macro input and gate
  enable at least 12.1 ps above its check at FF, probe address and enable
  +187.3 ps, hash gate enables +166.2 ps, map gate enables +136.0 ps. The
  sign-off command on it (``--only slack,electrical``) passed with setup
  +48.0 ps and hold +7.4 ps, and ``--only power,ir`` gave 57.4 mW and a drop
  of 0.61% (VDD) and 0.77% (VSS). Seventeen delay cells of the SRAM clock
  balancing drove nothing, because the second pass could step a buffer over
  a delay cell of the first. The repair now removes such a cell.
* Clock gating flow 2: the pin registers placed and set free after
  detailed placement. Setup +3.0 ps at SS in the routed check, +17.9 ps by
  the sign-off command (``--only slack,electrical,clocks,sdc,crossings,
  structure``, all passed). Once freed, the registers were moved by the
  legalization after the tree: ``u_res.pin_beat[0]`` ended 16.7 um from
  its pin and the clock gate of ``pixr_tvalid`` 113.8 um.
* Clock gating flow 3: the pin registers kept fixed. Setup +21.2 ps and
  hold +8.6 ps in the routed check, every pin register within 2.73 um of
  its pin on the final DEF. A first release run on this layout failed the
  sign-off electrical check on one port: the placement repair had left
  ``cfg_araddr[2]`` driving an ``INVx6`` with no buffer in front.
* Clock gating flow 4: the port buffer hook. Setup +8.6 ps and hold +9.1 ps
  in the routed check, macro inputs and gate enables at least 20.3 ps at FF,
  probe gate enables +198.6 ps (hash) and +202.4 ps (map), 19 tracks over
  capacity at global route, 0 router DRC markers. This is the layout of
  release 1.2.

Release run
-----------

Release 1.2 is commit 36a8a21. The sign-off command first wrote
``runs/signoff.csv`` with ``--record`` on the layout of run "clock gating
flow 4" (commit bfd6537, which differs from the release only in that
record). ``make signoff SIGNOFF_RELEASE=1`` was then run on a clean clone
of 36a8a21 with an empty build folder. It rebuilt the layout from synthesis
to GDS, whose DEF was identical to that of flow 4, ran ``signoff run
signoff/eider_rtt.toml -j 4 --release`` in the modes ``func`` and
``scan_shift``, and then every check of the project's own on the final
database. The whole run took 85 minutes. ``signoff/pending`` is empty.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS eider_rtt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - PASS (36 of 36). Setup +22.5 ps at SS and hold +7.5 ps at FF in
       ``func``; setup +272.6 ps at SS in ``scan_shift``. The least hold at
       SS is +26.4 ps. Output setup keeps at least +187.7 ps at SS
       (``ld_ready``) and output hold +33.3 ps at FF (``res_tdata[61]``).
       Paths through the SRAMs are estimates.
   * - electrical
     - PASS (13 of 13), every port meets a buffer
   * - power
     - PASS, 57.4 mW on the ``workload`` activity at TT, 43.0 mW of it in
       the SRAMs (an estimate)
   * - ir
     - PASS, VDD 1.02% (7.14 mV, at ``clkbuf_leaf_21_clk_core``) and VSS
       0.84% (5.86 mV, at ``sram_clock_buffer9097``) against 2% (an
       estimate)
   * - goals
     - PASS (4 of 4): ``bench_stall_beats`` 0, ``bench_solve_cycles``
       36,549 against 37,616, ``die_area_um2`` 55,325 against 55,325,
       ``power_mw`` 57.4 against the project's 61; ``macro_power_mw``
       43.0 and ``clock_power_mw`` 4.4 recorded
   * - mutants
     - PASS, 28 of 30 and 19 of 20; survivors 11, 28 and 110, as in release
       1.1 (``doc/verification.rst``, Mutants)
   * - coverage
     - PASS, 98.8% of lines and 97.1% of branches
   * - bench
     - PASS (17 of 17), 36,549 solve cycles, 0 stall beats, twelve runs in
       23.0 s (``rtl_simulation_s``)
   * - gatesim
     - PASS (24 of 24)
   * - drc
     - PASS (3 of 3), 0 violations; 116,066 markers in rules that stock
       blocks break too are not judged
   * - record
     - PASS (17 of 17), every figure equal to ``runs/signoff.csv``
   * - lock, size, placement, structure, grid, design, lvs, equiv,
       crossings, parasitics, corners, macros, exceptions, clocks,
       constrained, sdc, routing, rtl
     - PASS

.. code-block:: text

   reset_xstate: PASS, 31 control outputs known on all 7400 edges, 48 macro pins at 0 on all 71 samples in reset
   scan_chains: PASS, 16 chains hold all 20783 scan flops
   scan_shift: PASS, 16 chains shift 1418 bits
   probe_slack: pass read cycle into the hit vector        301.9 ps
   probe_slack: pass address and enable into the macros    228.4 ps
   probe_slack: pass enable into the hash macro gates      198.6 ps
   probe_slack: pass enable into the map macro gates       202.4 ps
   clock_report: PASS
   routed: pass hold slack at FF of at least 10.0 ps at every macro input and macro gate enable
   signoff: every step passed

The reset check passed on the RTL, the synthesized and the routed
netlists. The largest skew inside a unit is 40.6 ps (``u_index``), macros
included. ``make handoff`` on the same layout wrote every view, and both
plain SDC files read back with the worst slack they were written with
(``doc/views.rst``).

Before and after
----------------

Release 1.1 figures are from run "release 1.1" (``runs/early_start.rst``),
release 1.2 figures from run "release 1.2". Every power and IR figure rests
on the typical-only SRAM model and is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - ``power_mw``
     - 124.7 mW
     - 57.4 mW
   * - ``macro_power_mw`` (1.5 mW a macro counted in both)
     - 110.3 mW
     - 43.0 mW
   * - Macro clock pins (``make power-groups``)
     - 71.0 mW
     - 3.7 mW
   * - ``clock_power_mw``
     - 4.50 mW
     - 4.40 mW
   * - ``sequential_power_mw``
     - 7.20 mW
     - 7.16 mW
   * - ``leakage_power_mw``
     - 3.31 mW
     - 3.39 mW
   * - Static IR drop, VDD
     - 1.24%
     - 1.02%
   * - Static IR drop, VSS
     - 1.51%
     - 0.84%
   * - Setup slack at SS (sign-off)
     - +23.2 ps
     - +22.5 ps
   * - Hold slack at FF (sign-off)
     - +9.6 ps
     - +7.5 ps
   * - Cells, synthesized and routed
     - 103,422 and 121,736
     - 104,184 and 121,809
   * - Clock to ``res_tdata[0]`` at SS and FF (timing models)
     - 542 ps and 304 ps
     - 386 ps and 224 ps

What was not checked
--------------------

* No register gate was added beyond the macros. The registers on the free
  clock were not examined one by one for idle cycles.
* The hold at FF fell from +9.6 to +7.5 ps, on an input path
  (``pixl_tlast`` into its pin register), since the pin registers now sit
  at the pins. It passes, with no margin added for the top.
* The views were not used in a chip-level design.
* The drop hot spots lie at a leaf clock buffer and at a stack of SRAM
  clock buffers near x = 300 um. No placement change was made for them.
