First route
===========

These runs took the stitched placement through the clock trees, global and
detailed routing, fill and the GDS merge. Every stage saves its database
under ``build/flow/results``. The tool's own log lines of the final run are
kept in ``tools/logs/first_route.txt``.

Moments channel
---------------

With the 10 um moments channel of the placement, global routing ended 98
tracks over its adjusted capacity on 97 gcell edges. The map showed one
vertical strip along the pin edge of ``u_lab_l``'s table, from its south
end (y = 125 um) up to 157 um, and a band along the south end of the
channel. The first layout still routed clean but missed hold by 0.7 ps at
FF on the extracted parasitics, on ``scan_in[14]`` into the ``clk_cfg``
chain, because the global routing estimate of that path was 10.7 ps short.

The channel was widened to 16 um, which also gives it rows with taps, so
that the hold buffers of the table inputs can stand inside it, and
``flow/route_repair.tcl`` now repairs timing on extracted parasitics after
detailed routing. Two further tries at the remaining overflow made it
worse and were dropped: a soft blockage held to 50% below the channel
mouth (16 tracks, and hold missed by 0.6 ps at FF) and a 20 um channel (7
tracks). A hard partial blockage there fails legalization, because taps and
row ends stand under it.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks, edges)
     - Setup WNS SS (ps)
     - Hold WNS (ps)
     - Router DRC
   * - 10 um channel
     - 98, 97
     - 25.9
     - -0.7 (FF)
     - 0
   * - 16 um channel, routed repair
     - 5, 4
     - 16.6
     - 7.6 (SS), 8.4 (FF)
     - 0
   * - 16 um, soft blockage below the mouth
     - 16, 15
     - 2.2
     - -0.6 (FF)
     - 0
   * - 20 um channel
     - 7, 6
     - 15.6
     - 6.4 (FF)
     - 0

The 16 um layout was kept. The repair after detailed routing found nothing
to mend on it. Sign-off on it, with the slack, electrical and routing
groups only, passed all three:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 410 s
   PASS  slack        36 of 36 items passed, 412 s
   PASS  routing      6 of 6 items passed, 800 s
   figures: wire_length_um=9.0558e+05 period_ns=0.909 setup_slack_ns=0.022718 hold_slack_ns=0.008045

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Minutes
     - Peak memory (GB)
   * - ``make place`` (with the floorplan)
     - 0.6
     - 1.7
   * - ``make cts``
     - 1.3
     - 3.3
   * - ``make global-route``
     - 0.3
     - 2.5
   * - ``make route``
     - 0.3
     - 2.7
   * - ``make finish``
     - 0.6
     - 1.7

Cells
-----

Placement leaves 135,641 cells without taps and macros, and the routed
layout has 149,259, of which 5.4% are SLVT. Most of the growth is hold
buffers, about 13,000 of them, mostly on the SRAM inputs, whose views ask
for 50 ps of hold. Both figures are well above the planned 85,000 to
100,000 cells, which the layout cannot mend.

Early sign-off
--------------

The early sign-off check of the stitched placement fails four items of its
sdc group, because the scan ports are timed now that the chains drive them,
and the locked limits give them no budget:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.1] ns as written at SS)
   fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.1] ns as written at SS)

The same items fail in ``scan_shift``, with or without the ``[[inserted]]``
entry. They need a ``[[timing.port]]`` entry for ``scan_*`` in the limits.

Not checked
-----------

The remaining 5 tracks of overflow were not removed. They lie where the
lower pins of ``u_lab_l``'s table leave its east edge at its south end
(x = 87.2 to 88.9 um, y = 125.4 to 126 um), so a wider channel does not
reach them. The routed netlist was
proved equal to the RTL with ``scan_en`` held at 0. The chains have not
been shifted in simulation, and sign-off ran only its slack, electrical and
routing groups, so its clocks check (skew at the port registers), DRC, LVS
and IR drop have not been run on this layout. The SRAM timing rests on their
typical view and is an estimate.

Reset bypass cells
------------------

Sign-off's crossing check then failed on the reset pins, because synthesis
had merged each reset synchronizer's test-mode bypass into the logic behind
it, so that case analysis on ``test_mode`` no longer cut the pin from that
logic:

.. code-block:: text

   fail reset/rst_core_n: rst_core_n reaches u_fe_l.u_runs.u_entry0_gate.u_icg.ENA,
   which is no flip-flop ... and 3436 more

The bypass became one kit cell that synthesis keeps (commit 81739ef), and
the layout was rebuilt from synthesis to GDS with the same scripts (run
"route 5"). It routed with 0 router DRC markers, 9 tracks over the adjusted
capacity on 9 gcell edges, all with free tracks, and setup 9.2 ps and hold
6.6 ps (fast corner) in the router's own timing. Sign-off's structure and
crossing checks then passed on it.
