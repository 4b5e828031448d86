Runs
====

Each row is one run of the flow in the functional mode of the flow SDC
(``EIDER_SDC_MODE=flow``). Up to placement the slacks are at the slow
corner with ideal clocks and placement parasitics, and hold slack is before
any hold repair. After the clock tree they are the worst of SS and FF, with
placement parasitics at the tree, global routing estimates at global route
and extracted parasitics after detailed routing. Slacks are in ps, overflow
is the tracks over the global router's adjusted capacity, DRC is the
detailed router's marker count, and area is the standard-cell area in um2
(macros, taps and fill excluded).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - trial 1
     - working tree, solve step empty
     - placement
     - -48.0
     - -4,588
     - 19.4
     - not run
     - not routed
     - 12,684
     - scan_port_budget.rst
   * - trial 2
     - as trial 1
     - placement, early sign-off
     - 42.6
     - 0
     - 19.5
     - not run
     - not routed
     - not measured
     - shift_port_bounds.rst
   * - first synthesis
     - working tree, complete
     - synthesis
     - not placed
     - not placed
     - not placed
     - not placed
     - not routed
     - 18,019 (synthesized)
     - first_synthesis.rst
   * - outline 1
     - working tree, complete
     - placement
     - 26.7
     - 0
     - 19.8
     - not run
     - not routed
     - not measured
     - first_placement.rst
   * - outline 2
     - c5410ac
     - placement, early sign-off
     - 16.8
     - 0
     - 19.6
     - 131
     - not routed
     - 20,755
     - first_placement.rst
   * - moments channel
     - c5410ac
     - placement
     - 1.8
     - 0
     - 19.4
     - 65
     - not routed
     - not measured
     - first_placement.rst
   * - array blockage
     - c5410ac
     - placement
     - 15.5
     - 0
     - 20.5
     - 69
     - not routed
     - 20,759
     - first_placement.rst
   * - tree 1
     - c5410ac
     - clock tree, stopped in hold repair
     - not reached
     - not reached
     - -369.2
     - not run
     - not routed
     - not measured
     - clock_trees.rst
   * - tree 2
     - c5410ac
     - detailed routing
     - 2.8
     - 0
     - -54.7
     - 92
     - 0
     - not measured
     - clock_trees.rst
   * - tree 3
     - c5410ac
     - clock tree, stopped in hold repair
     - not reached
     - not reached
     - -88.4
     - not run
     - not routed
     - not measured
     - clock_trees.rst
   * - route 1
     - c5410ac
     - GDS
     - 25.9
     - 0
     - -0.7
     - 98
     - 0
     - not measured
     - first_route.rst
   * - route 2
     - c5410ac
     - GDS, sign-off slack, electrical and routing
     - 16.6
     - 0
     - 7.6
     - 5
     - 0
     - 22,034
     - first_route.rst
   * - route 3
     - c5410ac
     - GDS
     - 2.2
     - 0
     - -0.6
     - 16
     - 0
     - not measured
     - first_route.rst
   * - route 4
     - c5410ac
     - GDS
     - 15.6
     - 0
     - 6.4
     - 7
     - 0
     - 22,133
     - first_route.rst
   * - route 5
     - 81739ef
     - GDS
     - 9.2
     - 0
     - 6.6
     - 9
     - 0
     - 22,017
     - first_route.rst
   * - flow 1
     - 81739ef
     - GDS, sign-off drop check
     - 7.3
     - 0
     - -16.1 (TNS -101)
     - not recorded
     - not recorded
     - not recorded (148,379 cells)
     - power_grid.rst
   * - flow 2
     - 81739ef
     - GDS
     - 14.8
     - 0
     - 2.5
     - 9
     - 0
     - 22,002
     - power_grid.rst
   * - second sign-off
     - 81739ef
     - GDS, whole sign-off
     - 14.8
     - 0
     - 2.5
     - 9
     - 0
     - 22,002
     - second_signoff.rst
   * - flow 3 (trial)
     - 81739ef
     - GDS
     - 13.9
     - 0
     - -20.2
     - 11
     - 0
     - not recorded
     - power_grid.rst
   * - lanes
     - 982b8b8
     - synthesis of the solver alone at one to four lanes
     - not placed
     - not placed
     - not placed
     - not placed
     - not routed
     - 3,805 at one lane (synthesized)
     - lanes.rst
   * - lane flow 1
     - 487b98d
     - GDS
     - 22.1
     - 0
     - 9.0
     - not recorded
     - 0
     - 17,959
     - one_lane_flow.rst
   * - lane flow 2 (stopped)
     - 487b98d
     - clock tree, stopped in repair
     - -9.8 before repair
     - not recorded
     - not recorded
     - not run
     - not routed
     - not recorded
     - one_lane_flow.rst
   * - lane flow 3
     - 487b98d
     - GDS
     - 16.9
     - 0
     - 2.8
     - 22
     - 0
     - 18,005
     - one_lane_flow.rst
   * - third sign-off
     - 487b98d
     - GDS, whole sign-off
     - 16.9
     - 0
     - 2.8
     - 22
     - 0
     - 18,005
     - third_signoff.rst
   * - release 1.0
     - 487b98d
     - GDS, whole sign-off, hand-off views
     - 16.9
     - 0
     - 2.8
     - 22
     - 0
     - 18,005
     - release_1_0.rst
   * - early start flow 1
     - c6c9485
     - GDS
     - 16.1
     - 0
     - 2.0
     - 10
     - 0
     - 18,310
     - early_start.rst
   * - early start flow 2
     - 8d9c0c3
     - clock tree, stopped
     - 12.1
     - 0
     - -26.4 (macro margin)
     - not run
     - not routed
     - not recorded
     - early_start.rst
   * - early start flow 3
     - 8d9c0c3
     - GDS
     - 4.8
     - 0
     - 10.2
     - not recorded
     - 0
     - 18,384
     - early_start.rst
   * - early start flow 4
     - 5b48ad2
     - GDS
     - 13.8
     - 0
     - 9.7
     - 11
     - 0
     - 18,302
     - early_start.rst
   * - release 1.1
     - 5b48ad2
     - GDS, whole sign-off, hand-off views
     - 13.8
     - 0
     - 9.7
     - 11
     - 0
     - 18,302
     - early_start.rst
   * - clock gating flow 1
     - 29309a9
     - GDS
     - 21.8
     - 0
     - 8.1
     - 13
     - 0
     - 18,272
     - power_recovery.rst
   * - clock gating flow 2
     - 29309a9, pin registers placed and freed after placement
     - GDS
     - 3.0
     - 0
     - 8.7
     - 11
     - 0
     - 18,509
     - power_recovery.rst
   * - clock gating flow 3
     - 29309a9, pin registers fixed
     - GDS
     - 21.2
     - 0
     - 8.6
     - 22
     - 0
     - 18,412
     - power_recovery.rst
   * - clock gating flow 4
     - 29309a9, input port buffers kept
     - GDS
     - 8.6
     - 0
     - 9.1
     - 19
     - 0
     - 18,408
     - power_recovery.rst
   * - release 1.2
     - 29309a9
     - GDS, whole sign-off, hand-off views
     - 8.6
     - 0
     - 9.1
     - 19
     - 0
     - 18,408
     - power_recovery.rst
   * - leaf stitch
     - 29309a9, chains stitched by clock leaf net after the clock tree
     - GDS, routed check, chain check, scan shift
     - 7.6
     - 0
     - 8.5
     - 12
     - 0
     - 17,800
     - scan_leaf.rst
   * - release 1.2 rebuild
     - 29309a9 (commit dacf9bd)
     - GDS, cell classes
     - not run
     - not run
     - not run
     - 19
     - 0
     - 18,408
     - area_recovery.rst
   * - area outline 1
     - 29309a9, 576 rows, moments channel 19 um
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 24
     - not routed
     - not recorded
     - area_recovery.rst
   * - area outline 2
     - as area outline 1, soft blockage below the moments channel
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 2
     - not routed
     - not recorded
     - area_recovery.rst
   * - area leaf stitch
     - as area outline 2, chains stitched by clock leaf net
     - GDS, routed check
     - 19.9
     - 0
     - 9.8
     - 9
     - 0
     - 17,758
     - area_recovery.rst
   * - area channel
     - moments channel 32 um, placement and delay cell changes
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 1
     - not routed
     - not recorded
     - area_recovery.rst
   * - area corners
     - moments channel 31.92 um on the router's cells, corner blockages
     - global route
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not routed
     - not recorded
     - area_recovery.rst
   * - area synthesis kept
     - as area corners, synthesis of release 1.2
     - GDS, routed check (failed)
     - 16.0
     - 0
     - 9.1
     - 3
     - 0
     - 17,588
     - area_recovery.rst
   * - area final route
     - reserve of a fifth on M5 to M7, full final global route
     - GDS, routed check, clock report (failed)
     - 18.7
     - 0
     - 8.7
     - 0
     - 0
     - 17,588
     - area_recovery.rst
   * - area gate step
     - one register clock gate one tree level up
     - GDS, routed check, clock report
     - 32.9
     - 0
     - 8.0
     - 1
     - 0
     - 17,598
     - area_recovery.rst
   * - release 1.3
     - 29309a9 (commit cf6ebaa)
     - GDS, whole sign-off, hand-off views
     - 32.9
     - 0
     - 8.0
     - 1
     - 0
     - 17,598
     - area_recovery.rst
   * - hold clock hookup
     - 29309a9, release 1.3 placement
     - global route
     - 9.5
     - 0
     - 8.7
     - 2
     - not routed
     - 17,490
     - hold_trace.rst
   * - spare flow 1
     - 29309a9, 71 spare groups
     - GDS, routed check, floorplan check (failed)
     - 21.2
     - 0
     - 7.2
     - 5
     - 0
     - 17,767
     - spare_cells.rst
   * - spare flow 2
     - as spare flow 1, SRAM clock buffers moved to their new drivers
     - GDS, routed check, clock report
     - 13.4
     - 0
     - 7.8
     - 4
     - 0
     - 17,766
     - spare_cells.rst
   * - strap corridors
     - 29309a9, release 1.3 placement, straps kept out of the table corners
     - global route
     - 15.6
     - 0
     - not read
     - 1
     - not routed
     - not read
     - spare_cells.rst
   * - spare flow 3
     - as spare flow 2, corner blockages 18 um deep
     - GDS, routed check
     - 0.4
     - 0
     - 9.2
     - 0
     - 0
     - 17,710
     - spare_cells.rst
   * - spare flow 4
     - as spare flow 3, routed repair mends missed hold ends only
     - GDS, every project check
     - 8.2
     - 0
     - 8.2
     - 0
     - 0
     - 17,698
     - spare_cells.rst
   * - spare flow 5
     - as spare flow 4, setup repaired to 20 ps
     - GDS, every project check, hand-off views
     - 47.4
     - 0
     - 9.8
     - 0
     - 0
     - 17,778
     - spare_cells.rst
   * - eco layout 1
     - release 1.5 patch, capture in group c04r01
     - metal-only change on the spare flow 5 database, sign-off without
       release bars
     - 47.4
     - 0
     - 9.9
     - 0
     - 0
     - 17,778
     - eco_1.rst (sign-off slew over at SS on six pins)
   * - eco layout 2
     - as eco layout 1, capture in group c03r01
     - metal-only change, routed check
     - 47.4
     - 0
     - 9.9
     - 0
     - 0
     - 17,778
     - eco_1.rst (one slew miss in the routed check)
   * - eco layout 3
     - as eco layout 2, flags buffered in group c06r01
     - metal-only change, every project check, hand-off views
     - 47.4
     - 0
     - 9.9
     - 0
     - 0
     - 17,778
     - eco_1.rst
   * - release 1.4
     - 29309a9 (commit 889225e)
     - GDS, whole sign-off with the release bars, hand-off views
     - 47.4
     - 0
     - 9.9
     - 0
     - 0
     - 17,778
     - spare_cells.rst
   * - release 1.5
     - 29309a9 with eco/rtl.patch (commit 9afcd84)
     - metal-only change on release 1.4, whole sign-off of both
       configurations with the release bars, hand-off views
     - 47.4
     - 0
     - 9.9
     - 0
     - 0
     - 17,778
     - eco_1.rst
   * - release 1.6 flow 1
     - 0f43116
     - global route, stopped by the stage's overflow check on a marker of
       an earlier route
     - not kept
     - not kept
     - not kept
     - 0
     - not routed
     - not kept
     - pixel_resets.rst
   * - release 1.6 flow 2
     - 0f43116, with the markers cleared before the final global route
     - GDS, sign-off slack and electrical checks
     - 4.6
     - 0
     - 9.0
     - 0
     - 0
     - 17,664
     - pixel_resets.rst
   * - release 1.6 flow 3
     - 53c123b
     - GDS, every project check, hand-off views
     - 46.6
     - 0
     - 9.5
     - 0
     - 0
     - 17,742
     - pixel_resets.rst
   * - release 1.6
     - 86e3e14 (commit 1d8622a)
     - GDS, whole sign-off with the release bars, every project check,
       hand-off views
     - 46.6
     - 0
     - 9.5
     - 0
     - 0
     - 17,742
     - pixel_resets.rst
   * - release 1.7 flow 1
     - 401f07e, with empty frames for unjoined pairs
     - global route, stopped by the stage's overflow check
     - not kept
     - not kept
     - not kept
     - 2
     - not routed
     - not kept
     - split_pairs.rst
   * - release 1.7 flow 2
     - 04b452e
     - GDS, no check run
     - not kept
     - not kept
     - not kept
     - 0
     - not kept
     - not kept
     - split_pairs.rst
   * - release 1.7 flow 3
     - eb8fc81
     - GDS, whole sign-off with ``--record``, every project check (the
       floorplan check failed)
     - 27.6
     - 0
     - 6.7
     - 0
     - 0
     - 17,843
     - split_pairs.rst
   * - release 1.7 flow 4
     - cda03ec, placement density 61%
     - GDS, every project check, hand-off views
     - 38.9
     - 0
     - 9.6
     - 0
     - 0
     - 17,751
     - split_pairs.rst
   * - release 1.7
     - cda03ec (record at 7600544)
     - GDS, whole sign-off with the release bars, every project check,
       hand-off views
     - 38.9
     - 0
     - 9.6
     - 0
     - 0
     - 17,751
     - split_pairs.rst
   * - release 1.8 flow 1
     - 19befa3, the partner of a split pair
     - global route, stopped by the stage's overflow check
     - not kept
     - not kept
     - not kept
     - 2
     - not routed
     - not kept
     - split_pair_partner.rst
   * - release 1.8 trial, 18 um under the tables
     - 19befa3
     - global route, stopped by the stage's overflow check
     - not kept
     - not kept
     - not kept
     - 1
     - not routed
     - not kept
     - split_pair_partner.rst
   * - release 1.8 trial, 30 um under the tables
     - 19befa3
     - global route, floorplan check (failed, densest bin 66.2%)
     - 23.9
     - 0
     - 10.1
     - 0
     - not routed
     - not kept
     - split_pair_partner.rst
   * - release 1.8 flow 2
     - c9073dd, 24 um under the tables
     - GDS, sign-off timing levels only
     - 20.1
     - 0
     - 9.9
     - 0
     - 0
     - 17,732
     - split_pair_partner.rst
   * - release 1.8
     - 482dfff, both readies at one edge (record at 183b1cd)
     - GDS, whole sign-off with the release bars, every project check,
       hand-off views
     - 24.9
     - 0
     - 9.2
     - 0
     - 0
     - 17,873
     - split_pair_partner.rst
