Release 1.4: spare cells
========================

Design
------

Release 1.4 is release 1.3 with 71 spare cell groups, one in every tile of
about 24 x 24 um that holds registers, so that a small late change can be
made in metal alone. A group holds two ``SDFHx1`` scan flops for each clock
domain of its tile's registers, four ``INVx1``, two ``BUFx4``, six
``NAND2x1``, six ``NOR2x1``, three ``AOI22x1``, three ``OAI22x1``, two
``XOR2x1``, two ``HB4xp67`` and one ``TIEHIx1`` and ``TIELOx1`` that tie
every input. That is 2,304 cells and 272.5 um2 in all, with 174 spare
flops. ``flow/spare_grid.py`` derived the tiles and the group points from
release 1.3's routed layout (``doc/floorplan.rst``, Spare cells), and
``flow/spare_cells.tcl`` creates the groups in the floorplan hook after the
dead-logic sweep and places and fixes them after the macros and taps. The
spare gates and ties are marked don't-touch. The spare flops are not, and
join the clock tree and their domain's chains by leaf net. The outline, the
pins, the RTL (commit 29309a9), the synthesized netlist, the bench, the
model and the cases are those of release 1.3.

The floorplan check counts the spares in the starting utilization (61.48%
of the 576-row core, 63.22% of the 568-row core) and, with ``make
check-spares`` on the final database, holds every group to its cells,
place, ties and connections. It failed as it should on a floorplan DEF with
tile ``c03r02``'s group removed:

.. code-block:: text

   check: FAIL  every listed tile has its spare group c03r02
   check: FAIL  the measure counts 68 of the 100 spare cells

The cell class table has a class for the spares, and the clock report
counts each spare flop with the unit that holds most of the other clock
pins on its leaf net (17 ``clk_core`` and 6 ``clk_isp`` spare flops share
leaf nets only with other spare flops and form the unit ``spare``).

Findings of the release 1.3 review
----------------------------------

* Global route overflow. The overflowing edges lie beside the inner pin
  edges of the moments tables, just below the tables. The 256 read data
  pins of a table fill the lowest 19.5 um of its pin edge, and on release
  1.3's route 21 of the 28 nets across the edge at the right table were read
  data that ran straight down beside the pin edge to the read-modify-write
  logic and sender registers placed below the corner. The columns next to
  the edge were full on M3, M5 and M7 while the middle of the channel mouth
  had 5 to 25 tracks to spare. Moving the power straps away from the
  corners (one attempt) only drew more wires into the freed tracks and left
  one edge one track over at the other table. The soft blockages under the
  inner corners now reach 18 um below the tables instead of 6 um, so that
  logic is placed further south and east and the wires spread over the
  channel before they turn down. Both global routes of the stage then end
  with no overflow, and the stage now stops on any overflow, so that
  detailed routing starts only from a route that fits. That stop was seen to
  fail on the same layout with the 6 um blockages:

  .. code-block:: text

     [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
     Error: global_route.tcl, 121 global_route_final: the route overflows the adjusted capacity, see .../congestion.rpt

  The final global route also named the power recovery's report file, so
  an overflow of the last route never reached the stage's congestion
  report, and release 1.3's empty report hid its one overflowing edge. The
  stage names its own report again before that route.

* Hold cells at the macros. The 369 hold cells on the write data of the
  left moments table, 311 at the list macros and the rest (997 in all)
  came from the macros' clocks arriving after the registers that write
  them: +9.7 ps at the left table against -12.0 ps in release 1.2
  (``runs/hold_trace.rst``). A late SRAM clock buffer that took its input
  one level up the tree stayed where it stood, so its wire (64 to 126 um)
  loaded a net two levels below the root and made the registers under it
  later, and the SRAM windows, which follow the units' latest registers,
  moved after the writers. The buffer now moves beside its new driver. On
  release 1.4 the macro hold cells are 650.

* Hold gap at FF. Sign-off's +5.1 ps against the routed check's +8.0 ps at
  the pixel input register came from sign-off's extraction, which finds
  2.5 fF more on the gated clock branch of the pixel input registers and
  takes 2.9 ps there. ``doc/budgets.rst`` (Hold margin at the routed check)
  states the margins that the routed check must show: 8 ps at the pixel
  input registers and 3 ps at every other endpoint.

* Target names. ``make equivalence`` and ``make equivalence-routed`` name
  the step, in the Makefile, CI and the documents.

Layout runs
-----------

Each run was judged at global route first. Setup is the routed check at
SS and hold at FF, both in ps, and the overflow is that of the stage's
last global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Setup
     - Hold
     - Outcome
   * - spare flow 1
     - spare groups added to the release 1.3 flow
     - 5 tracks on 5 edges, at the left table's corner
     - +21.2
     - +7.2
     - densest 20 um bin 65.5%, over the 65% limit, where a group stands
       in a bin that the array's macros cut short
   * - spare flow 2
     - SRAM clock buffers moved beside their new drivers
     - 4 tracks on 4 edges, at the left table's corner
     - +13.4
     - +7.8
     - largest unit skew 46.7 ps (``u_index``); setup lower, because the
       repair stopped with fewer SLVT cells
   * - strap corridors (release 1.3 placement)
     - M5 and M7 straps kept out of the table corners
     - 1 track on 1 edge, moved to the other table
     - +15.6 at global route
     -
     - rejected: the router drew more wires into the freed tracks
   * - spare flow 3
     - soft corner blockages 18 um deep
     - none
     - +0.4
     - +9.2
     - the routed repair padded 291 ends that met its margin, with 211
       delay cells (``HB1xp67`` and ``HB2xp67`` among them), and took 8 ps
       from a macro input path
   * - spare flow 4
     - routed repair mends only ends that miss the margin
     - none
     - +8.2
     - +8.2
     - bin density 64.2%; setup too thin for sign-off's extraction
   * - spare flow 5
     - setup repaired to 20 ps past zero (``SETUP_SLACK_MARGIN``)
     - none
     - +47.4
     - +9.8
     - 984 more cells, SLVT 11.5%; every project check passes; the
       release layout

Sign-off
--------

``make signoff`` on a clean clone of commit 889225e with an empty build
rebuilt the layout to GDS, and its final DEF equals that of the run "spare
flow 5". The sign-off command ran with ``--record`` (run "release 1.4"):

.. code-block:: text

   SIGNOFF PASS eider_rtt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project step of ``make signoff`` passed: the reset runs on all three
netlists, the scan shift of the 16 chains, the probe slack, the clock
report, the floorplan check, the spare cell check and the routed check.

.. list-table:: Release 1.3 against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Die
     - 51,098 um2
     - 51,098 um2 (319.68 x 159.84 um)
   * - Starting utilization
     - 60.93%
     - 61.48%
   * - Placed utilization (floorplan check)
     - 61.7%
     - 62.3%
   * - Synthesized cells
     - 104,184
     - 104,184
   * - Routed cells without taps and fill
     - 111,329
     - 113,140, 2,304 of them spare cells
   * - Spare cells
     - none
     - 174 SDFHx1, 284 INVx1, 142 BUFx4, 426 NAND2x1, 426 NOR2x1, 213
       AOI22x1, 213 OAI22x1, 142 XOR2x1, 142 HB4xp67, 71 TIEHIx1, 71
       TIELOx1 (272.5 um2)
   * - Register and macro clock pins
     - 20,817
     - 20,991
   * - Largest unit skew (clock report)
     - 57.0 ps, ``u_index``
     - 47.3 ps, ``u_index``
   * - Setup at SS, sign-off (routed check)
     - +38.2 ps (+32.9)
     - +62.4 ps (+47.4)
   * - Hold at FF, sign-off (routed check)
     - +5.1 ps (+8.0)
     - +5.8 ps (+9.8)
   * - Hold cells at the macros
     - 997
     - 650
   * - Power (estimate)
     - 57.2 mW
     - 57.6 mW
   * - Static IR drop, worst rail (estimate)
     - 0.70%
     - 0.52%
   * - Global route overflow
     - 1 track
     - none
   * - Router DRC
     - 0
     - 0
   * - SLVT share, routed
     - 12.2%
     - 11.5%

The sign-off command then ran with ``--release`` on that build (run
"release 1.4"), against the record that the first run wrote:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS eider_rtt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the record run: setup +62.4 ps at SS and hold
+5.8 ps at FF in both modes, drop 0.48% on VDD and 0.52% on VSS, power
57.6 mW with 43.0 mW in the SRAMs, 28 of 30 mutants and 19 of 20 in control
caught, 98.8% of lines and 97.1% of branches, and 22.2 s for the twelve
bench runs on the RTL.

Not run
-------

The power and IR figures rest on the typical-only SRAM model.
