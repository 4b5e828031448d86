Third sign-off
==============

``make signoff`` was run on a clean clone of commit 4672785 (RTL 487b98d,
one solver lane) with an empty build folder. It rebuilt the layout from
synthesis to GDS at eight threads, wrote the bump feed points from the
routed DEF, ran ``signoff run signoff/eider_rtt.toml -j 4 --record`` in the
modes ``func`` and ``scan_shift``, and then ran every check of the
project's own on the final database. The rebuilt DEF is byte for byte that
of the run "lane flow 3" in ``runs/runs.rst``, and the regenerated feed
point file did not differ from the committed one. The run took 2 hours 20
minutes.

Sign-off command
----------------

.. code-block:: text

   SIGNOFF PASS eider_rtt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - PASS (36 of 36). Setup +22.1 ps at SS and hold +2.6 ps at FF in
       ``func``; setup +254.2 ps at SS and hold +2.6 ps at FF in
       ``scan_shift``. Paths through the SRAMs are estimates, because their
       timing views are typical only.
   * - ir
     - PASS, VDD 1.08% (7.56 mV) and VSS 1.50% (10.5 mV) against 2%, with
       1.5 mW for each SRAM (an estimate)
   * - power
     - PASS, 120.7 mW on the ``workload`` activity at the typical corner,
       110.2 mW of it in the SRAMs (an estimate)
   * - coverage
     - PASS, 98.4% of lines and 96.8% of branches against 90%
   * - mutants
     - PASS, 30 of 30, and 19 of 20 in control (survivor 109, as before)
   * - gatesim
     - PASS (24 of 24), twelve runs on the synthesized and on the final
       netlist, each from three random starts and from all ones
   * - bench
     - PASS (17 of 17), 36,514 solve cycles and 0 stall beats
   * - drc
     - PASS (3 of 3), 0 router violations, and 115,615 markers in the 14
       classes that stock blocks also have, on 116 of the die's 578 windows
   * - lvs
     - PASS (7 of 7), the SRAMs as black boxes and no devices extracted
   * - goals
     - PASS, ``bench_solve_cycles`` 36,514 against 37,616, and the die of
       55,325 um2 against 61,222
   * - routing, placement, grid, macros, electrical, parasitics, corners,
       clocks, sdc, constrained, exceptions, crossings, structure, equiv,
       rtl, design, size, lock
     - PASS
   * - frozen, rebuilt, levels, faults, record, antenna
     - not applicable: nothing is frozen, no rebuilt view is listed, the
       block is one level, and the kit has no antenna rules

Project checks
--------------

.. code-block:: text

   signoff: reset-xstate           pass
   signoff: reset-xstate-netlist   pass
   signoff: reset-xstate-layout    pass
   signoff: scan-shift             pass
   signoff: probe-slack            pass
   signoff: clock-report           pass
   signoff: check-floorplan        pass
   signoff: check-routed           pass
   signoff: every step passed

.. code-block:: text

   scan_shift: PASS, 16 chains shift 1393 bits
   probe_slack: pass read cycle into the hit vector        336.2 ps  u_index.u_hash_w3_h1.u_macro/rd_out[8] -> u_index.u_probe.hit4[3]$_DFF_P_/D
   probe_slack: pass address and enable into the macros    134.1 ps  u_index.u_probe.index6[0]$_DFF_P_/QN -> u_index.u_hash_w0_h0.u_macro/addr_in[4]
   clk_core  u_index          5066    345.9    360.9    383.6     37.7  pass
   routed: fast hold slack 2.8 ps, u_lab_r.u_moments.add_m01[6]$_DFF_P_/QN to u_lab_r.u_moments.u_table.u_macro/wd_in[66]
   reset_xstate: PASS, 31 control outputs known on all 7400 edges

The reset check passed on the RTL, the synthesized netlist and the routed
netlist. The probe slack figures rest on the typical-only SRAM views and
are estimates.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second sign-off (four lanes)
     - Third sign-off (one lane)
   * - Synthesized cells
     - 128,024
     - 102,716
   * - Routed cells without taps and fill
     - 148,223
     - 120,107
   * - Die (um2)
     - 61,222
     - 55,325
   * - Setup at SS (ps)
     - +20.2
     - +22.1
   * - Hold at FF (ps)
     - +0.4
     - +2.6
   * - Skew inside ``u_index`` (ps)
     - 86.9, missed
     - 37.7
   * - IR drop VDD, VSS
     - 1.53%, 1.52%
     - 1.08%, 1.50%
   * - Solve cycles, bench figure
     - 12,703 (62 matches, four lanes)
     - 36,514 (512 matches, one lane)
   * - Power (mW)
     - 121.2
     - 120.7

Hold margin
-----------

The closed layout keeps +2.6 ps of hold at FF by sign-off, on the path
into the write data of a moments table, and the flow's routed check reads
+2.8 ps on the same layout (``runs/one_lane_flow.rst``). The flow pads hold
by 10 ps at the tree step and by 5 ps at routing, and the repair stops
short of these margins where the path has no setup slack to give. The
moments tables' write data comes from the adders of the accumulate step,
and the same tables' read-modify-write path, from their read data through
the adders to their write data, was the worst setup path at SS in the run
"lane flow 1".

``runs/routed.png`` is the routed layout, ``runs/units.png`` its placement
by unit, and ``runs/signoff.csv`` holds the figures that the sign-off command
wrote with ``--record`` in this run.

What is still open
------------------

* A complete frame whose 64 blobs a camera lie on lines 10 to 14 of 32
  counts 41,860 solve cycles at one lane (bench run ``burst``), above the
  37,616 goal (``signoff/pending``). This record first gave the stereo
  unit's work on unpaired blobs as the cause. The bench's own bound shows
  otherwise: the count starts at the last target, and pass 1 waits for the
  17 lines that follow it, while the solve after the frame end takes about
  4,500 cycles (model 4,419 to 4,528). The locked goal, measured on the
  frame of 512 matched targets, is met. No fix was tried. Release 1.1
  starts the run before the frame end and meets the goal on this frame
  (``runs/early_start.rst``).
* Not checked by this run: the hand-off views (``make handoff``), which were
  made from the identical database of "lane flow 3" (``doc/views.rst``).
