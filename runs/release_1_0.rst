Release 1.0
===========

Release 1.0 is commit b76a6ac, tagged ``v1.0``. ``make signoff`` was run on
a clean clone of that commit with an empty build folder. It rebuilt the
layout from synthesis to GDS at eight threads, wrote the bump feed points
from the routed DEF, ran ``signoff run signoff/eider_rtt.toml -j 4 --record``
in the modes ``func`` and ``scan_shift``, and then ran every check of the
project's own on the final database. The run took 2 hours 9 minutes. After
it, ``make handoff`` wrote the hand-off views from the same database in 65 s.

The rebuilt DEF is byte for byte that of "third sign-off" and of "lane flow
3". The GDS has the same records as the third sign-off's and differs only
in the dates of its library and cell headers. The figures that
``--record`` wrote to ``runs/signoff.csv`` did not change, and neither did
the regenerated feed point file.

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
     - PASS, VDD 1.08% (7.56 mV) and VSS 1.50% (10.5 mV) against 2%, at the
       hash macros (an estimate)
   * - power
     - PASS, 120.7 mW on the ``workload`` activity at the typical corner,
       110.2 mW of it in the SRAMs (an estimate)
   * - coverage
     - PASS, 98.4% of lines and 96.8% of branches
   * - mutants
     - PASS, 30 of 30, and 19 of 20 in control (survivor 109)
   * - gatesim
     - PASS (24 of 24)
   * - bench
     - PASS (17 of 17), 36,514 solve cycles and 0 stall beats
   * - drc
     - PASS (3 of 3), 0 router violations, 115,615 stock markers
   * - goals
     - PASS (3 of 3), ``bench_solve_cycles`` 36,514 against 37,616, and the
       die of 55,325 um2 against 61,222
   * - lvs, equiv, crossings, electrical, parasitics, corners, constrained,
       exceptions, clocks, sdc, macros, rtl, routing, grid, placement,
       structure, design, size, lock
     - PASS
   * - frozen, rebuilt, levels, faults, record, antenna
     - not applicable

The command was not run with ``--release``, because ``signoff/pending``
still lists ``burst_solve_cycles``.

Project checks
--------------

.. code-block:: text

   signoff: flow-clean             pass
   signoff: finish                 pass
   signoff: power-sources          pass
   signoff: signoff-run            pass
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
   routed: slow setup slack 16.9 ps, u_index.u_triplet.root3[0][1]$_DFF_P_/QN to u_index.u_triplet.remainder4[0][11]$_DFF_P_/D
   routed: fast hold slack 2.8 ps, u_lab_r.u_moments.add_m01[6]$_DFF_P_/QN to u_lab_r.u_moments.u_table.u_macro/wd_in[66]
   reset_xstate: PASS, 31 control outputs known on all 7400 edges

The probe slack figures rest on the typical-only SRAM views and are
estimates.

Hand-off views
--------------

.. code-block:: text

   handoff: eider_rtt.gds                 152268616 bytes  copy of the final GDS
   handoff: eider_rtt.lef                   2372710 bytes  436 pins
   handoff: eider_rtt.v                    15364454 bytes  120131 instances
   handoff: eider_rtt_ff.lib                1099142 bytes  436 pins, 803 arcs and checks
   handoff: eider_rtt_ff.spef             131549890 bytes  127290 nets
   handoff: eider_rtt_func.sdc               240394 bytes  1727 lines
   handoff: eider_rtt_pg.v                 28764929 bytes  269051 instances
   handoff: eider_rtt_scan_shift.sdc         234786 bytes  1995 lines
   handoff: eider_rtt_ss.lib                1100625 bytes  436 pins, 803 arcs and checks
   handoff: eider_rtt_ss.spef             131549890 bytes  127290 nets

Each timing model was written in a session that loaded one corner only. The
clock-to-output arc of ``res_tvalid`` starts at 498 ps in the SS model and at
290 ps in the FF model, so the FF model does not carry slow delays. No view
was read into a chip-level design.

What is open
------------

* ``burst_solve_cycles`` in ``signoff/pending``. A complete frame whose 64
  blobs a camera lie on lines 10 to 14 of 32 counts 41,860 solve cycles
  from its last target (bench run ``burst``), above the 37,616 goal. Pass 1
  waits for the 17 lines that follow that target, and the solve after the
  frame end takes about 4,500 cycles (model 4,419 to 4,528). This record
  held that no solver can start before the frame end, so no design change
  was tried. That was wrong: a run can start once no target waits and be
  cancelled by a later target, which release 1.1 does
  (``runs/early_start.rst``).
* The known limits of ``doc/integration.rst``: the pairing window of 16
  blobs a camera, the drop window while the list is held, and +2.6 ps of
  hold margin at FF.
