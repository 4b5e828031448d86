Floorplan and clocking
----------------------

``eider_rtt`` is laid out flat on ASAP7 in a rectangle twice as wide as it is
tall, with its long edge to the south, where the vision interconnect abuts
it. Data enter at the south edge, flow north through the pixel path into the
labelers and the stereo unit, east into the indexer and the solver, and
return south as the result stream. The configuration port, the clocks, the
resets and the scan ports enter at the west edge. The flow builds the
floorplan from the synthesized netlist and the scripts in ``flow/``, and
``make check-floorplan`` holds the placed design to the rules of this
section.

Outline
~~~~~~~

The core is sized so that the synthesized netlist, with its scan flops, and
the 24 macros fill at most 62% of it at the floorplan. The taps, the clock
tree, the repair buffers and the hold cells that the flow adds later must fit
in the rest. The standard cells are the synthesis total less the macros'
Liberty area, and the macros count at their LEF footprint, which is larger.
The figures are those of the one-lane synthesis of release 1.2, which
release 1.3 does not change.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Synthesis total, macros at their Liberty area
     - 27,935.6
   * - Less the 24 macros' Liberty area
     - -12,666.4
   * - Scan flops, 0.0729 um2 more than each of the 20,783 flops they
       replace
     - 1,515.1
   * - 24 macros at their LEF footprint
     - 13,104.1
   * - Total
     - 29,888.4
   * - Core at 62%
     - 48,207

The core height is a whole number of 0.27 um rows, and the die adds 2.16 um
on every side and is exactly twice as wide as it is tall. The core's north
edge must also lie on the 0.048 um grid to which the macros are moved so
that their M4 pins sit on tracks, or the north row would stand out of the
core. That holds for a multiple of eight rows.

.. list-table::
   :header-rows: 1

   * - Rows
     - Core (um)
     - Core area (um2)
     - Die (um)
     - Start
   * - 568
     - 311.04 x 153.36
     - 47,701
     - 315.36 x 157.68
     - 62.7%
   * - 576
     - 315.36 x 155.52
     - 49,045
     - 319.68 x 159.84
     - 60.9%

568 rows would start above 62%, so the core has 576 rows and the die is
319.68 x 159.84 um (51,098 um2). ``DIE_AREA`` and ``CORE_AREA`` in
``flow/config.mk`` hold these figures. Release 1.2 had a core of 600 rows
(die 332.64 x 166.32 um, 55,325 um2), because it sized the core with an
allowance of a fifth of the synthesized cell area for what the flow adds.
Its netlist filled 56.2% of that core at the floorplan. When the synthesized
area changes, you derive the outline again by the same rule.

``make check-floorplan`` holds this rule on the floorplan database before
taps are added: the netlist and the macros fill at most 62% of the core, and
more than 62% of the outline eight rows smaller. It reads 29,882.2 um2 there
(60.93% of the core, and 62.64% of the 568-row core), 6.2 um2 less than
the sum above, which counts from the synthesis report. The check also
reports the share after placement, taps and placement buffers included,
without holding it.

Macro placement
~~~~~~~~~~~~~~~

``flow/macro_place.tcl`` finds the macros by the instance names of their
units and the macro shape, so that a change of the RTL that renames or
removes a macro stops the floorplan instead of placing it elsewhere. Every
macro is in R0 or MY orientation. All SRAM pins lie on the west edge of the
macro in R0 (on M4), so a macro in MY has them on its east edge, and each
pair below is mirrored so that its pins face each other across a pin channel.

.. list-table::
   :header-rows: 1

   * - Place
     - Macros, west to east
     - Orientation
   * - North row, flush with the north edge, from the west band's edge
     - ``u_fe_l`` line buffers ``u_buffer_a``, ``u_buffer_b``; ``u_lab_l`` and
       ``u_lab_r`` moments tables; ``u_fe_r`` line buffers; ``u_index`` list
       banks 0 and 1
     - MY, R0 in each pair
   * - North-east corner down, map columns
     - ``u_map_bB_h0``, ``u_map_bB_h1`` in row B (bank B, from the north)
     - MY, R0
   * - North-east corner down, hash columns, flush with the east edge
     - ``u_hash_wW_h0``, ``u_hash_wW_h1`` in row W (way W)
     - MY, R0

The gaps in the north row are derived from the wires that must pass them.
A channel's vertical tracks on M3, M5 and M7, less the power straps and the
global router's reserve of a quarter, come to about 46 a micron, and a
channel is sized for about 80% of that (37 a micron). The demand is that of
the wires that crossed each channel's lower end in the global route of
release 1.2, or the facing pins where these are more.

.. list-table::
   :header-rows: 1

   * - Gap
     - Wires
     - Width (um)
   * - Pin channel of each line buffer pair
     - 150 facing pins (97 wires crossed in release 1.2)
     - 4.1
   * - Pin channel of the list pair
     - 268 wires crossed the 6 um channel of release 1.2
     - 7.3
   * - Channel of the moments tables
     - 697 wires crossed its 16 um in release 1.2, and the table logic
       stands inside it (see below)
     - 31.92
   * - Between back-to-back groups (four gaps)
     - none, since no pins face them and nothing lies north of them
     - 4.0, the two halos
   * - West band, between the core's west edge and the north row
     - 393 wires crossed its 20 um in release 1.2 (at least 10.7 um)
     - 17.2 to 17.7, what is left

Each moments table has 521 signal pins along its 46.8 um edge, 11.1 a
micron, while the M6 tracks over a table, the only horizontal layer there,
give about 10.5 a micron. Wires from those pins to logic behind the table
therefore cannot all cross it. With a 19 um channel the first global routes
of this outline overflowed by one track along the left table's pin edge
(runs in ``runs/area_recovery.rst``). The channel is therefore wide enough to
hold the cells that connect to both tables (about 1,150 a table, 194 um2)
with the logic after them, and its pin edges stand on the global router's
0.57 um cells. A soft blockage below each inner table corner, 18 um deep,
keeps cells out of the first 6 um of the channel and the first 24 um under
the table, where the wires to the logic south of the tables leave the pin
edges. Up to release 1.7 it reached 6 um under the table. On the RTL of
release 1.8 the placer then put the table logic just beyond it, and the read
data wires that turned the corner towards it overflowed the global route by
one track on two edges there.

The array keeps the gaps of release 1.2:

* The channels between the two halves of each bank or way are 16 um wide,
  which keeps rows with taps there, so that the forward multiplexer, the
  half select and the 28-bit compare sit between the two macros that they
  read.
* The map and hash column pairs stand back to back, 2 um apart, and the rows
  of the array 2 um apart.

Every macro has a 2 um halo, and the rows are cut 2 um around it, so the pin
channels of the line buffers carry wires only. A soft placement blockage
covers the gap between the map and hash column pairs, so that global
placement does not crowd the mouths of the channels at its ends.

No unit is fenced. In the placement the labelers sit in the channel
between their tables and under them, the result sender above the result pins, the load port beside the
array, and the indexer in the middle of the die under the list banks and
the array. The solver spreads along the south-east half below the indexer,
the stereo unit lies west of the middle, and each front end reaches from its
pixel pins on the south edge to its line buffers in the north row.

Every 20 um square of free rows holds at most 65% cells after placement,
before the clock tree and the hold repair add to them. In the new outline
the cells fill 53.7% of the free rows on average after placement, against
47.9% in release 1.2. Both figures were judged again on the global routes
of the new outline: no bin passed 65% (64.0% at most in the release 1.4
layout) and no overflow lay in the rows, since every overflow of those
routes sat at the moments tables' pin edges and corners, over or beside the
macros. A trial at a density of 58% overflowed at the same corner. Global
placement aimed at 62% (``PLACE_DENSITY``) up to release 1.6. On the RTL of
release 1.7 that target left one bin of the indexer at 65.2%, with the next
at 64.6%, so it aims at 61% from release 1.7 on, which gave 63.8% at most
and a final route without overflow. Release 1.8 gives 63.6% at most.

.. figure:: ../runs/units.png
   :alt: Placement of release 1.3 with each register colored by its unit

   Placement of release 1.3, with every register and clock gate colored by
   its unit (``make unit-picture``)

The picture is drawn from the placed DEF, 700 pixels across the die with
north up. Each register or clock gate is one pixel in the color of its unit,
and every other cell is a dark gray pixel beneath them. Taps, fill and
decaps are left out, so empty rows stay black.

.. list-table:: Colors of the unit picture
   :header-rows: 1

   * - Color
     - RGB
     - Unit
     - Instances
     - Registers and clock gates
   * - Red
     - 230, 60, 60
     - Front ends
     - ``u_fe_l``, ``u_fe_r``
     - 2,580
   * - Orange
     - 240, 150, 40
     - Labelers
     - ``u_lab_l``, ``u_lab_r``
     - 3,324
   * - Yellow
     - 220, 220, 50
     - Stereo unit
     - ``u_stereo``
     - 3,429
   * - Blue
     - 60, 170, 240
     - Indexer
     - ``u_index``
     - 5,069
   * - Green
     - 80, 210, 90
     - Pose solver
     - ``u_pose``
     - 4,999
   * - Violet
     - 200, 90, 220
     - Result sender and list release
     - ``u_res``, ``u_release``
     - 699
   * - White
     - 255, 255, 255
     - Load port
     - ``u_load``
     - 96
   * - Brown
     - 150, 110, 70
     - Configuration, status and reset synchronizers
     - ``u_cfg``, ``u_status``, ``u_rst_*``
     - 761
   * - Dark gray
     - 90, 90, 90
     - Every other cell: logic, buffers, and registers outside these units
     -
     -
   * - Light gray, outlined
     - 170, 170, 170
     - The 24 SRAM macros
     -
     -

Pin plan
~~~~~~~~

``flow/pins.tcl`` places every signal pin and fails if a port of the design
has no place or a place has no port. North and east edges carry no signal
pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Pitch
   * - South, west to east
     - The 288 pins of the section South-edge pin order of the interface
       document, in that order, centred on the edge
     - M5
     - 1.008 um (21 tracks), spanning 289.3 um
   * - West, south to north
     - ``scan_en``, ``test_mode``, ``scan_in[0..15]``, ``scan_out[0..15]``,
       ``rst_core_n``, ``rst_cfg_n``, ``rst_isp_n``, ``clk_core``, ``clk_cfg``,
       ``clk_isp``, then the ``cfg_`` port in the order of its table in the
       interface document, bits rising, 146 pins centred on the edge
     - M4
     - 0.96 um (20 tracks)

Every pin is fixed, so that the placer's own pin step leaves them where they
are. The supply pins are the grid's M9 straps.

Pin registers
~~~~~~~~~~~~~

The registers of the result stream, the load port and both pixel feeds
stand in the first rows of the core, directly north of their pins, so that
the port budgets are spent outside the block. ``flow/pin_registers.tcl``
finds them from the ports by these rules:

* The register of an output drives it through buffers and inverters, or
  through the one gate that masks a valid or ready register with the reset
  of its domain (``res_tvalid``, ``ld_ready``, ``pixl_tready``,
  ``pixr_tready``).
* The registers of an input are the registers and clock gates that it
  reaches through at most two gates, with buffers and inverters not
  counted.
* A register that drives an output belongs to that output. Any other
  register that several inputs reach belongs to the input with the fewest
  gates in front of it.

Bits 127:126 of every result beat are zero, so ``res_tdata[126]`` and
``res_tdata[127]`` are tied and have no register. The script stops if any
other port has none.

The script runs before global placement. It takes each register to the row
and site that bring its centre nearest its pin, clear of the taps and of
any hard placement blockage, and fixes it as FIRM. Neither global nor
detailed placement moves a FIRM cell, so the other cells are placed around
the registers. They stay FIRM to the end of the flow. When they were set
back to PLACED after detailed placement, the legalization that follows the
clock tree and its repairs moved some of them up to 114 um from their pins
(``u_res.pin_beat[0]`` 16.7 um, the clock gate of ``pixr_tvalid`` 113.8 um),
and the repairs cannot size them now, which no port path needed. The scan
flops among them stay on their chains, which are stitched after the clock
tree is built.

Distances are taken from the centre of the pin to the centre of the
register, as the sum of the distances along x and along y. Each register is
a scan flop (SDFHx1 1.350 um or SDFHx2 1.404 um wide) or a clock gate
(ICGx1, 0.972 um), and the pins stand 1.008 um apart. A flop is wider than
the pitch, so one row cannot hold a register over every pin. Two rows give
2.016 um of row to each pin, more than the widest flop, so neighbouring
registers alternate between the first two rows, each centred on its pin to
within half a site (0.027 um). Taps (0.108 um) take the place of some of
them, and three inputs (``ld_valid``, ``pixl_tvalid``, ``pixr_tvalid``)
have a second register. Such a register moves sideways only while that is
shorter than moving up into the third row, and goes into the fourth row
where a tap stands in the third, because the taps of the third and fourth
rows stand 25 um apart. No register is therefore further from its pin than
a free site over it in the fourth row:

.. list-table::
   :header-rows: 1

   * - Part
     - Distance (um)
   * - Die edge to the core, less the pin's centre (2.16 - 0.20)
     - 1.960
   * - Up to the centre of the fourth row (3.5 x 0.27)
     - 0.945
   * - Sideways, half a site
     - 0.027
   * - Bound
     - 2.932

``make check-floorplan`` finds the registers from the ports again by the
same rules, prints the worst distance of each group and fails when a
register stands more than 2.94 um from its pin, when a port other than the
two tied outputs has no register, or when another output is tied. The
bound holds while no pin register is wider than two pitches (2.016 um), and
the widest scan flop of the kit (SDFHx4) is 1.674 um.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Registers
     - Worst distance (um)
     - Worst register (port)
   * - Result outputs
     - 129
     - 129
     - 2.662
     - ``u_res.pin_beat[59]`` (``res_tdata[59]``)
   * - Result input
     - 1
     - 1
     - 2.104
     - ``u_res.done_pulse`` (``res_tready``)
   * - Load output
     - 1
     - 1
     - 2.428
     - ``u_load.ready_q`` (``ld_ready``)
   * - Load inputs
     - 67
     - 68
     - 2.644
     - ``u_load.data_q[60]`` (``ld_data[60]``)
   * - Pixel outputs
     - 2
     - 2
     - 2.464
     - ``u_fe_l.u_input.ready_reg`` (``pixl_tready``)
   * - Pixel inputs
     - 86
     - 88
     - 2.662
     - ``u_fe_r.u_input.in_data[30]`` (``pixr_tdata[30]``)

The figures are those of ``make check-floorplan`` on the placement of
release 1.3 (run "area gate step", ``make place``), before the clock tree.
The registers stay fixed to the end, so the final DEF gives the same
distances. Release 1.2 had at most 2.728 um.

Power grid
~~~~~~~~~~

``flow/pdn.tcl`` builds one grid for VDD and VSS. Signals are routed on M2
to M7 (``MAX_ROUTING_LAYER = M7``), and M8 and M9 carry the supplies only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - Rails along the rows
     - 0.018
     - 0.54
   * - M5
     - Vertical straps
     - 0.12
     - 5.4, and 2.7 over each lookup macro
   * - M6
     - Horizontal straps
     - 0.288
     - 5.4
   * - M7
     - Vertical mesh
     - 0.544
     - 10.8, and 5.4 over each lookup macro
   * - M8
     - Horizontal mesh, unbroken over the array
     - 1.92
     - 6.0
   * - M9
     - Vertical mesh, unbroken over the array, and the block's supply pins
     - 1.92
     - 6.0

M8 and M9 have about the resistance of M7 in the kit, so their straps stand
just under the deck's 2 um width limit and 1.08 um apart, which covers about
two thirds of each layer. The 16 lookup macros draw most of the SRAM power
in about a third of the die's width, so their own grid doubles the M5 and
M7 straps over each of them. Straps of a macro grid replace the core grid's
on the same layer, so the core's M6, M8 and M9 run unbroken over the array
and join the macro grid's straps directly. The other macros join the M5
straps above their M4 supply pins.

Two via rules of the kit differ from what the grid generator does by
itself. Cuts between M6 and M7 stand at a pitch of 0.078 um, because the
deck wants 45 nm between V6 cuts, and cuts between M8 and M9 at 0.24 um,
where the generator's own pitch breaks the GDS wire check. The platform
gives M8 and M9 no resistance, so the flow's own drop analysis needs
``set_layer_rc`` for them (8.4e-3 and 8.9e-3 ohm/um) before it runs.

The block is fed through a bump array of 9 x 5 pads of 16 um over the die,
VDD and VSS alternating like a checkerboard, and each pad feeds each M9
strap of its net under it at four points. ``flow/power_sources.py`` writes
these points from the routed DEF into ``signoff/power_sources.toml``
(``make power-sources``): 204 points for VDD and 216 for VSS on the release 1.3 die.

Static IR drop is judged by sign-off, with 1.5 mW for each SRAM. The drops
before and after this grid are in ``runs/power_grid.rst``.

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period, functional (ps)
     - Period, scan shift (ps)
     - Setup uncertainty (ps)
   * - ``clk_core``
     - ``clk_core``
     - 909
     - 10,000
     - 27.3 (functional), 300 (shift)
   * - ``clk_cfg``
     - ``clk_cfg``
     - 1,818
     - 10,000
     - 54.6, 300
   * - ``clk_isp``
     - ``clk_isp``
     - 5,000
     - 10,000
     - 150, 300

Hold uncertainty is 8 ps on every clock. ``clk_cfg`` has its own port, and
because its rising edges coincide with every other ``clk_core`` edge at the
pins, the two are timed as related clocks. ``clk_isp`` is asynchronous to
both. Cells and nets are derated by 5% early and late, and the SRAMs, whose
views have a typical corner only, by 10%.

``constraints/func.sdc`` holds the constraints of both modes, and
``constraints/scan_shift.sdc`` reads it at the tester clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``, ``test_mode``
     - Read by
   * - ``func``
     - held at 0 by case analysis
     - sign-off
   * - ``scan_shift``
     - held at 1 by case analysis
     - sign-off
   * - ``flow`` (``EIDER_SDC_MODE=flow``)
     - free, with the functional clocks
     - synthesis and the layout steps, so that repair also sees the shift
       paths

The port budgets are those of the specification's limits, counted from the
mean clock arrival at the registers, with a BUFx4_ASAP7_75t_L driver and a
4 fF load on every port:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay (ns)
   * - ``pixl_``, ``pixr_``
     - ``clk_isp``
     - 2.0
   * - ``ld_``
     - ``clk_core``
     - 0.4
   * - ``res_``
     - ``clk_core``
     - 0.45
   * - ``cfg_``
     - ``clk_cfg``
     - 0.8
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - all three
     - 0.1 in ``func`` and in the flow, 2.0 in ``scan_shift``

In the shift mode the functional ports keep these delays on the 10 ns
clocks, and their paths are bounded by the shift period with their hold
checks kept, because the limits give them no budget at the tester clock.

The specification gives the scan ports no budget, so the shift mode assumes
this tester timing at the block's pins, with every clock port at 100 MHz:

* The tester changes ``scan_en`` and ``scan_in`` at most 2.0 ns after the
  rising edge of the shift clock, drive skew and board included, and holds
  them at least until that edge.
* It strobes ``scan_out`` 2.0 ns before the next rising edge, and needs the
  old value held only up to the edge.

The input delay is therefore 2.0 ns at most and 0 at least, and the output
delay 2.0 ns at most (the 10 ns period less the 8.0 ns strobe) and 0 at
least. In functional operation the scan ports stand still, with ``scan_en``
and ``test_mode`` held at 0, and in the flow ``scan_en`` is free at the core
clock so that repair builds its tree. There the scan ports keep 0.1 ns
outside, which leaves ``scan_en`` the rest of the 909 ps cycle to reach every
scan flop and clock gate. ``signoff/eider_rtt.toml`` holds both figures by
mode.

Every path between ``clk_isp`` and either other clock is bounded to one
``clk_core`` period (909 ps) with ``set_max_delay -ignore_clock_latency``,
and its hold check is dropped. The pixel crossings carry Gray-coded FIFO
pointers and FIFO words held until their pointer arrives, and the threshold
crossings a request and acknowledge toggle pair with the data held behind
it. The reset pins are timed from their own domain's clock and bounded to
3 ns, which leaves 1 ns after the pixel feeds' 2.0 ns output budget for the
test-mode bypass to reach the ready outputs. In the flow mode ``test_mode``
is bounded in the same way. There is no false path beyond these hold
exceptions and no clock group.

Clock trees
~~~~~~~~~~~

``clk_core`` is one tree from the west edge, with each unit's clock gates as
branches and each SRAM's clock pin hung on the register tree next to it, so
that the SRAMs are clocked with the flops around them. The ``clk_cfg`` tree
is built to the insertion delay of ``clk_core``. The ``clk_isp`` tree serves
the pixel input registers along the south edge and the write sides of both
crossing FIFOs. ``make cts`` builds the trees on the placed design.

All three trees are built from BUFx12 cells, with the skew bounded to 40 ps
(``CTS_ARGS``), and the clock wires are estimated on M5
(``flow/parasitics.tcl``), whose resistance is well below the platform's
mixed figure. Every layout step then reads the platform's extraction rules
before it estimates wires, so that its estimates follow extraction. With
the platform's wire values alone, the long SRAM clock wires were estimated
23 to 67 ps later than extracted, and SRAMs balanced on those estimates
came out early after routing (``runs/power_grid.rst``). The steps around
the tree builder are as follows:

#. ``flow/cts_prepare.tcl`` takes the 24 SRAM clock pins off their nets, so
   that the builder does not put them on a macro tree of their own.
#. ``flow/cts_repair.tcl`` gives each SRAM a BUFx12 of its own, beside the
   driver of the nearest net that feeds leaf buffers of its ungated tree.
   Gates end the search, so an SRAM never joins a gated branch. Buffers of
   SRAMs that pick the same net are stacked eight rows apart, because side
   by side on one rail segment they dropped 21 mV of supply.
#. The constraints are read again with the tree built, which moves the port
   budgets to the mean clock arrival at the registers.
#. Each SRAM is balanced into a window before the mean ``clk_core``
   arrival at its own unit's registers at SS. A late SRAM buffer takes its
   input one level further up the tree until it is no longer late. At
   each step it is moved beside the driver of its new net, so that its
   wire does not load the register tree. An early SRAM buffer gets BUFx2
   delay cells in front of it, about 12 ps each. A
   delay cell that leaves the SRAM further outside its window is taken
   back. Buffers moved later load the nets of those moved earlier, so the
   pass runs twice.
#. BUFx4 cells go in between the ``clk_cfg`` port and its tree until its
   mean arrival at SS lies within 10 ps of that of ``clk_core``.
#. The constraints are read once more, and setup and hold are repaired at
   SS and FF together, with 10 ps of hold margin. Every macro input gets
   10 ps more (``EIDER_MACRO_HOLD_MARGIN``), which the repair sees as hold
   uncertainty on the 24 macro clock pins, derived in the Budgets section
   (Hold margin at the macro inputs).

The window is derived from the two limits that the SRAM clocks must meet.
An SRAM clocked early gives the address and write data into it more hold
time, which they need beyond the macro's own 50 ps, so the window ends 5 ps
before the unit's mean. The unit's skew, SRAMs included, must stay within
the project's 60 ps, and the routed register arrivals came out up to 17 ps
later against the SRAM clock pins than the tree step's estimate (run
"lane flow 1"). The window therefore opens 30 ps before the mean, but no
earlier than 40 ps before the unit's latest register, which leaves 3 ps for
the drift. It is at least 15 ps wide, so that a delay cell always lands
inside it, and where the latest register lies far behind the mean, as a
group of indexer control registers does at 41 ps, it reaches past the
mean.

.. list-table::
   :header-rows: 1

   * - Clock
     - Register and macro clock pins
     - Mean arrival, routed, SS (ps)
     - Largest skew inside a unit (ps)
     - Added at the root
   * - ``clk_core``
     - 19,306
     - 362.0
     - 37.7 (``u_index``)
     - nothing
   * - ``clk_cfg``
     - 298
     - 364.9
     - 9.5 (``u_cfg``)
     - 9 BUFx4
   * - ``clk_isp``
     - 872
     - 191.3
     - 23.6 (``u_fe_l``)
     - nothing

The figures are those of the clock report (``make clock-report``) on the
routed layout of the run "lane flow 3" in ``runs/runs.rst``.

Scan
~~~~

After the floorplan, ``flow/scan_swap.tcl`` replaces every flop by its scan
twin of the same drive and flavor (DFFHQN by SDFH), except the stages of the
reset synchronizers (``u_rst_*``). The twin takes over the flop's name and
nets, its SE pin joins ``scan_en``, and its SI pin is tied to its own QN
until the chains are stitched. SDFH has only an inverted output, so the
chains invert.

The chains are stitched once, after the clock trees are built and before
the setup and hold repair. ``flow/cts_repair.tcl`` sources
``flow/scan_stitch.tcl`` after it has balanced the SRAM clocks, delayed the
``clk_cfg`` tree and read the constraints again. Stitching by location
before the tree existed joined flops on different clock leaf nets in about
half of the links, and the hold repair then paid for the skew between the
leaves on most of those.

The stitch groups the scan flops by the net at their clock pins, the clock
leaf net, and keeps each group whole in one chain. It walks each clock tree
down from its port through buffers, inverters and clock gates. A net's own
flops come first, then each branch below it in turn, the nearest branch
first, so that groups under one buffer follow one another. Inside a group
the chain goes from flop to nearest flop. A walk that leaves a leaf net
unreached fails the stage, and the walk gives each group its domain, so a
gated flop stays in its master clock's domain.

Each domain starts with one chain, and each further chain goes to the
domain whose chains are longest. A domain's ordered groups are cut into
consecutive runs, one for each chain, at the group boundaries nearest to
equal shares. A group then moves across a cut to the shorter chain while it
is smaller than the difference. The stage fails when the longest and
shortest chain of a domain differ by more than that domain's largest leaf
group. A chain enters each of its leaf nets once, so its links between leaf
nets are one fewer than its leaf nets, and the stage fails when the links
between leaf nets outnumber the leaf nets on the chains.

If a chain would end on a synchronizer's first stage (``...stage1``), the
last group with a plain flop moves to the end of the chain and that flop to
the end of its group. The tie on each ``scan_out`` gives way to an AND2x2
of the last QN with the buffered ``scan_en``, followed by a BUFx4 at the
port, and each ``scan_in`` drives its first SI through a BUFx4. A chain can
end on a data flop that no reset reaches, and the gate keeps ``scan_out``
at 0 in functional mode, which is also what the RTL's tie gives. The gate
and the buffers are placed at the core's west edge, level with the port,
and detailed placement then legalizes them.

The links to the port cells and some links between leaf groups run across
the die after the tree is built, and the QN nets that carry them also feed
functional logic. The stitch therefore repairs slew, capacitance and fanout
at once, so that the hold and setup repair that follow see the real slews.
The global route stage repairs them again on its estimates.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops per chain
     - Leaf nets per chain
   * - 0 to 13
     - ``clk_core``
     - 1,382 to 1,410
     - 48 to 110
   * - 14
     - ``clk_cfg``
     - 296
     - 16
   * - 15
     - ``clk_isp``
     - 868
     - 86

The figures are those of the run "leaf stitch" in ``runs/runs.rst``, in
which the 16 chains hold 1,036 leaf nets and cross between them 1,020
times. The stitch writes each chain's domain, length, leaf nets, links
between leaf nets and first and last flop to
``build/flow/results/cts/scan_chains.rpt``. ``make check-chains`` traces the
chains on the netlist of the final database (Project checks, Scan chain
rules).

Routing
~~~~~~~

Signals are routed on M2 to M7 and the clock trees on M4 to M7. ``make
global-route`` routes the tree-built design, repairs slew, setup and hold on
its estimates and writes the congestion map to
``build/flow/results/grt/congestion.rpt``. You should read that map and the
worst paths before you start ``make route``, which runs the detailed router,
checks antennas and repairs timing once more on extracted parasitics, with
5 ps of hold margin and the macro inputs' 10 ps on top
(``tools/route_repair.tcl``). The constraints that each stage saves after
the tree carry the hold uncertainty of the macro clock pins, so the repairs
of global routing keep the margin too, and ``make route-report`` reads hold
at the macro inputs against it. ``make check-routed`` reads the project's
own constraints and holds every macro input to the margin at FF by
itself. ASAP7 has no antenna rules,
so the antenna check finds nothing by construction. ``make finish`` places
the fill cells, extracts the layout, writes the final DEF, netlist and SPEF
and merges the GDS, in which the SRAMs are empty cells. ``make
route-report`` prints the routed slack at both corners, and ``make
route-picture`` draws ``runs/routed.png``.

Global routing of the run "lane flow 3" leaves 22 tracks over the router's
adjusted capacity on 22 gcell edges, each with free tracks beside it, and
detailed routing is clean.

.. list-table::
   :header-rows: 1

   * - Routed result
     - Value
   * - Setup WNS, extracted (SS, FF)
     - 16.9 ps, 193.0 ps
   * - Hold WNS, extracted (SS, FF)
     - 18.1 ps, 2.8 ps
   * - Setup and hold TNS
     - 0
   * - Router DRC markers
     - 0
   * - Antenna violations
     - 0
   * - Cells without taps and fill
     - 120,107 (18,005 um2), of which 6.4% SLVT
   * - Signal wire
     - 736,119 um

The figures are those of the flow's routed check and of sign-off's routing check
(signal wire) on the layout of the run "third sign-off"
(``runs/third_signoff.rst``).

Spare cells
~~~~~~~~~~~

From release 1.4 the block carries groups of spare cells, so that a later
functional change can be made in the metal layers alone. Every group holds
the cells that a small fix needs, in drives that the flow itself uses, so
that the repairs and sign-off treat them like the rest of the netlist. The
cells are LVT (``*_ASAP7_75t_L``) and one row high.

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - SDFHx1
     - 2 for each clock domain of the tile
     - New state. It is the design's own scan flop, so a used spare stays on
       its chain and testable.
   * - INVx1
     - 4
     - Polarity
   * - BUFx4
     - 2
     - Drive for a long or heavily loaded new net
   * - NAND2x1, NOR2x1
     - 6 each
     - Any function, since both are universal. A word decode with an enable
       alone takes several.
   * - AOI22x1, OAI22x1
     - 3 each
     - Multiplexers and and-or terms in one stage
   * - XOR2x1
     - 2
     - Compares and parity
   * - HB4xp67
     - 2
     - Hold fixes inside the change
   * - TIEHIx1, TIELOx1
     - 1 each
     - Ties for every input of the group

The gates are x1 drives because their output limit (46 fF at FF) is twice
that of the weak xp gates (23 fF), which the flow bars anyway
(``DONT_USE_CELLS``). The delay cells are HB4xp67, one of the two delay
cells that the hold repair may use. It gives about 29 to 34 ps at FF at a small
load, where HB1xp67 gives 10 to 14 ps and is barred in the flow. Every input
of a spare cell is tied, so every output is static and the idle group draws
leakage only. A group with two spare flops has 32 cells and 3.67 um2, and
each further domain adds two flops (0.73 um2).

Grid
^^^^

The core is cut into 13 columns and 6 rows of tiles, each 24.258 x 25.92 um,
named ``cCCrRR`` by column from the west and row from the south. A tile
gets one group if the origin of at least one register lies in it. Registers
are the scan flops and the plain flops of the reset synchronizers. A
register is then no further than about 25 um (x plus y, half a tile each
way) from a group, unless macros push the group off its tile's center.

A group stands at a wanted point, which the layout packs into about four
rows by 4 um on free sites around it. The wanted point is the tile's center
if a box of 4.5 x 1.2 um around it, or in a pin channel a narrow box of
2.2 x 2.7 um, is clear of the following:

* every macro grown by its 2 um halo,
* every placement blockage, soft or hard,
* the 3.0 um above the core's south edge, where the pin registers and the
  logic next to them fill the first rows over the south pins,
* the 1 um inside every other core edge,
* the box of every group before it in the order of tile names.

Otherwise the point moves to the nearest clear point (x plus y distance) on
a 0.27 um step, inside the tile where one exists. ``flow/spare_grid.py``
applies these rules to release 1.3's routed DEF, since release 1.4 keeps
its netlist, macros and blockages, and writes ``flow/spare_tiles.txt``, one
line per tile with its wanted point and domains. The table is generated and
committed with its generator. You regenerate it only when the macros,
blockages or register placement change::

   flow/spare_grid.py --def RELEASE_1_3_DEF \
       --macro-lef PLATFORM_DIR/lef/fakeram*.lef \
       --cell-lef PLATFORM_DIR/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
       --table flow/spare_tiles.txt --summary SUMMARY

71 of the 78 tiles hold registers, and 46 of their groups stand at the tile
center. The other 25 move off it, beside the north row of macros, the map
and hash array and the soft blockage between its column pairs.

Clock domains
^^^^^^^^^^^^^

The generator traces every register's clock pin back through the buffers,
inverters, delay cells and clock gates of the tree to its port, and stops
with an error for a register that reaches none. Each tile lists every domain
that has registers in it, the one with most registers first, and its group
gets two spare flops of each. One pair per tile would not do, because a
spare flop of ``clk_cfg`` sees only every other ``clk_core`` edge, and a
``clk_isp`` flop is asynchronous to both.

.. list-table:: Tiles by clock domain
   :header-rows: 1

   * - Domains
     - Tiles
     - Spare flops
   * - ``clk_core``
     - 58
     - 116
   * - ``clk_core``, ``clk_cfg``
     - 5
     - 20
   * - ``clk_core``, ``clk_isp``
     - 5
     - 20
   * - ``clk_core``, ``clk_cfg``, ``clk_isp``
     - 3
     - 18

The traced registers are 19,623 of ``clk_core``, 298 of ``clk_cfg`` and 872
of ``clk_isp`` (20,793 in all).

.. list-table:: Spare cells of the 71 groups
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - SDFHx1
     - 174
     - 63.42
   * - INVx1
     - 284
     - 12.42
   * - BUFx4
     - 142
     - 14.49
   * - NAND2x1
     - 426
     - 37.27
   * - NOR2x1
     - 426
     - 37.27
   * - AOI22x1
     - 213
     - 31.06
   * - OAI22x1
     - 213
     - 31.06
   * - XOR2x1
     - 142
     - 24.84
   * - HB4xp67
     - 142
     - 14.49
   * - TIEHIx1
     - 71
     - 3.11
   * - TIELOx1
     - 71
     - 3.11
   * - Total
     - 2,304
     - 272.53

Distances are taken from each register's center to the wanted points, as x
plus y.

.. list-table:: Register to spare group distance
   :header-rows: 1

   * - To the nearest group
     - Worst (um)
     - 95th percentile (um)
     - Mean (um)
   * - Of any domain
     - 25.02
     - 20.81
     - 12.17
   * - With a spare flop of the register's domain
     - 25.02
     - 20.81
     - 12.17
   * - The same, ``clk_cfg`` registers
     - 24.72
     - 20.94
     - 12.03
   * - The same, ``clk_isp`` registers
     - 24.86
     - 19.82
     - 11.10

The narrow box lets the groups of tiles ``c07r03`` to ``c07r05`` stand in
the pin channel of the list pair, whose 3.3 um between the two halos holds
no wide box. With the wide box alone, those groups stood south of the
macros and 162 registers in the channel lay further than 30 um from a group
(58.42 um at worst). The farthest register is now
``u_index.u_dist_2.magnitude[0][3]`` in tile ``c09r02``, at 25.02 um. The
figures are those of the generator run on release 1.3's routed DEF that
wrote the table of commit 61d72aa. 

The layout packs each group on free sites near its point, so the
distances were measured again against the groups as placed (``--groups``
with the floorplan DEF of the run "spare flow 4" in ``runs/spare_cells.rst``).
Against release 1.3's registers the worst is 25.06 um and the 95th
percentile 20.82 um. Against the registers of that run's routed layout
(``--registers`` with its final DEF) the worst is 25.08 um
(``u_fe_r.u_runs.s2_line[0]``), the 95th percentile 20.71 um and the mean
12.23 um, and every ``clk_cfg`` register is within 20.98 um of a
``clk_cfg`` spare flop.

Creation and area
^^^^^^^^^^^^^^^^^

The floorplan stage sweeps every cell that drives no port, macro or marked
cell, so spare cells taken in through the netlist would be removed there.
``flow/spare_cells.tcl`` therefore creates the groups in the floorplan
stage's hook right after that sweep. It places and fixes them on their
points after the macros and taps and before global placement, so that the
placement flows around them. The spare gates and ties are marked don't-touch,
so that no repair sizes, buffers or removes them.

The spare flops are not marked, because a marked flop stops the clock tree
builder. Each has D tied, SE on ``scan_en`` and SI on its own QN until the
chains are stitched, like every flop after the scan swap, and takes the
clock of its domain. The spare flops then join the clock tree and the scan
chains by their leaf nets like every other flop, so a metal-only change
needs no new clock or scan connection.

The floorplan check counts the spare cells in the starting utilization,
since they stand in the floorplan database. With release 1.3's netlist the
spares keep it under 62% of the 576-row core:

.. list-table:: Starting utilization with the spare cells
   :header-rows: 1

   * - Item
     - Area (um2)
     - Share of the core
   * - Netlist with its scan flops and the 24 macros (release 1.3)
     - 29,882.2
     - 60.93%
   * - Spare cells, 71 groups
     - 272.5
     - 0.56%
   * - Total
     - 30,154.7
     - 61.48%
   * - Core of 576 rows (315.36 x 155.52 um)
     - 49,044.8
     - 100%

This leaves 253.0 um2 below 62%, and the total would fill 63.2% of the
568-row core, so the outline stays 319.68 x 159.84 um (51,098 um2). The
first line is the floorplan check of the run "release 1.3" (commit
cf6ebaa). On the floorplan database of release 1.4 the check reads the
same total, 30,154.8 um2 or 61.48% of the core, with 2,304 spare cells
counted (run "spare flow 4").

Reach of the first metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5, the first functional change after release 1.4, adds the two
flags of pose beat 0 of the last committed frame to ``LAST_COUNTS`` (word
0x134): bit 26 is
*too few matches* and bit 27 is *pivot floor*. Both are captured at
``pose_valid`` with the other ``LAST_`` figures and cleared by a core reset.
The change is made in the metal layers of release 1.4's routed database,
using the spare groups of the section Spare cells. This section gives the
plan that was checked against release 1.3's layout. The change as built
(``doc/eco.rst``) moves the capture to group ``c03r01`` and buffers the
flags in group ``c06r01``, because the first layout of this plan broke the
slew limit on the hold term. From release 1.6 the RTL carries the change
itself, so this section applies to release 1.4's database alone. Release
1.4 keeps release 1.3's synthesized netlist, so the existing nets below
carry their synthesis names. Their positions are read from the routed layout of the run "release
1.3" (commit cf6ebaa), and the group points from ``flow/spare_tiles.txt``.

Where the change connects
^^^^^^^^^^^^^^^^^^^^^^^^^

The ``LAST_`` registers are in ``u_status`` on ``clk_core``, behind the
status counter clock gate. No scan flop has an asynchronous reset, so the core
reset reaches them through their D logic. For ``last_matches[1:0]`` synthesis
built that logic as one OAI22 per bit from two common nets, a capture term
and a hold term that both contain the core reset. The new flags use the same
form and the same two nets, so no separate reset leaf is needed.

The read side is in ``u_cfg`` on ``clk_cfg``. The read address is not
registered. The read data multiplexer decodes ``cfg_araddr[11:2]`` straight
from the port, and ``cfg_rdata`` is registered on ``clk_cfg`` in the cycle
in which the read is accepted (``read_ready`` and ``cfg_arvalid``).
Bits 26 and 27 of word 0x134 were constant 0, so their multiplexer has no
term for that word. In each bit an AND tree gives the complement of the
register's D, which an inverter turns into D. The select for word 0x134 is
built again from four partial decodes that the multiplexer already has.

The two spare flops must be ``clk_core`` flops. A ``clk_cfg`` flop sees
only every other ``clk_core`` edge and would miss half of the one-cycle
``pose_valid`` pulses. A spare flop takes the ungated clock leaf of its
group, and its hold term keeps it equal to a register behind the status
clock gate, so the clock tree is not touched. The path from the spare flops
to ``cfg_rdata`` crosses from ``clk_core`` to ``clk_cfg`` like every other
status word.

.. list-table:: Existing nets that the change uses
   :header-rows: 1

   * - Net
     - Driver
     - Function
   * - ``_048755_``
     - OR2 ``_136949_``
     - Not (core running and ``pose_valid``), the capture term of
       ``last_matches[1:0]``
   * - ``_048500_``
     - INVxp33 ``_136697_``
     - Not (core running and not ``pose_valid``), the hold term of
       ``last_matches[1:0]``
   * - ``_001377_``
     - QN of ``u_pose.flags_out[0]``
     - Not *too few matches*
   * - ``_001378_``
     - QN of ``u_pose.flags_out[1]``
     - Not *pivot floor*
   * - ``_047364_``
     - AND2 ``_135602_``
     - Read accepted (``read_ready`` and ``cfg_arvalid``)
   * - ``_031961_``
     - AND4 ``_120608_``
     - ``cfg_araddr[11:6]`` is 0b000100 (the status words)
   * - ``_031998_``
     - AND2 ``_120645_``
     - ``cfg_araddr[5]`` and ``cfg_araddr[4]``
   * - ``_048507_``
     - AND2 ``_136704_``
     - ``cfg_araddr[3:2]`` is 0b01, core running, ``clk_cfg`` domain out of
       reset
   * - ``_048648_``
     - AND5 ``_136845_``
     - Complement of the D of ``u_cfg.cfg_rdata[26]``
   * - ``_048656_``
     - AND4 ``_136853_``
     - Complement of the D of ``u_cfg.cfg_rdata[27]``

In release 1.3's routed netlist each of these nets keeps its synthesis
driver and loads. The layout resized some drivers and added only the scan
connections of the two flag flops. The ECO script finds each net by its
driver and must stop if the driver or its inputs differ in release 1.4's
database.

Gate list
^^^^^^^^^

The change takes ten spare cells. Each flop holds its flag in true polarity
(D is the next flag), so equivalence can match it to the patched RTL's
register. Its QN gives the complement, which every gate that reads it takes
as it is. Each OAI22 that feeds ``cfg_rdata`` has A1 and A2 on the same net,
which makes it an OAI21, and gives D or (select and flag).

.. list-table:: Gate list
   :header-rows: 1

   * - Gate
     - Cell
     - Group
     - Inputs
     - Output
   * - ``few_flop``
     - SDFHx1
     - ``c04r01``
     - D ``last_few_next``; CLK, SE and SI unchanged
     - QN ``last_few_n``
   * - ``pivot_flop``
     - SDFHx1
     - ``c04r01``
     - D ``last_pivot_next``; CLK, SE and SI unchanged
     - QN ``last_pivot_n``
   * - ``few_hold``
     - OAI22x1
     - ``c04r01``
     - A1 ``_048755_``, A2 ``_001377_``, B1 ``_048500_``, B2 ``last_few_n``
     - ``last_few_next``
   * - ``pivot_hold``
     - OAI22x1
     - ``c04r01``
     - A1 ``_048755_``, A2 ``_001378_``, B1 ``_048500_``, B2
       ``last_pivot_n``
     - ``last_pivot_next``
   * - ``read_status``
     - NAND2x1
     - ``c02r01``
     - A ``_047364_``, B ``_031961_``
     - ``read_status_n``
   * - ``read_index``
     - NAND2x1
     - ``c02r01``
     - A ``_031998_``, B ``_048507_``
     - ``read_index_n``
   * - ``read_counts``
     - NOR2x1
     - ``c02r01``
     - A ``read_status_n``, B ``read_index_n``
     - ``read_counts``
   * - ``read_counts_inv``
     - INVx1
     - ``c02r01``
     - A ``read_counts``
     - ``read_counts_n``
   * - ``rdata26_or``
     - OAI22x1
     - ``c02r01``
     - A1 and A2 ``_048648_``, B1 ``read_counts_n``, B2 ``last_few_n``
     - ``rdata26_next``, to D of ``u_cfg.cfg_rdata[26]``
   * - ``rdata27_or``
     - OAI22x1
     - ``c02r01``
     - A1 and A2 ``_048656_``, B1 ``read_counts_n``, B2 ``last_pivot_n``
     - ``rdata27_next``, to D of ``u_cfg.cfg_rdata[27]``

The D pins of ``u_cfg.cfg_rdata[26]`` and ``[27]`` leave their old nets
(``_048649_`` and ``_048657_`` in release 1.3, and in release 1.4 the
nets of the hold buffers that the routed repair put behind them). The
inverters that drove them (``_136846_`` and ``_136854_``) stay in place with
no load, because no cell is removed.
By kind the list holds 2 SDFHx1, 4 OAI22x1, 2 NAND2x1, 1 NOR2x1 and
1 INVx1. A decode from the address ports would take about ten more gates,
but synthesis already holds the capture and hold terms and most of the word
decode. A random simulation of the list on release 1.3's routed netlist
against the RTL function gave no mismatch in 16,384 vectors. That is no
proof, and the equivalence check of the ECO configuration remains the proof.

Groups and distances
^^^^^^^^^^^^^^^^^^^^

Three groups lie within reach of the registers that the change touches.
``c02r01`` is 8.6 um from ``cfg_rdata[26]`` and 8.3 um from
``cfg_rdata[27]``. ``c04r01`` is 2.4 to 27.9 um from the 68 ``LAST_``
registers (median 12.4 um), and ``c03r01`` is 8.3 to 25.0 um from them.
The flags and ``pose_valid`` come from ``u_pose``, 53.7 to 56.2 um east of
``c04r01``, and only their wires reach the change. Distances are x plus y,
from a group point to a register center or to the nearest routed segment
of a net.

.. list-table:: Spare groups around u_cfg and u_status
   :header-rows: 1

   * - Group
     - Point (um)
     - Domains
     - Used
     - Free after the change
   * - ``c02r01``
     - 62.81, 41.04
     - ``clk_core``, ``clk_cfg``
     - 2 NAND2x1, 1 NOR2x1, 1 INVx1, 2 OAI22x1
     - 2 SDFHx1 of each domain, 3 INVx1, 2 BUFx4, 4 NAND2x1, 5 NOR2x1,
       3 AOI22x1, 1 OAI22x1, 2 XOR2x1, 2 HB4xp67
   * - ``c03r01``
     - 87.06, 41.04
     - ``clk_core``, ``clk_cfg``
     - None
     - The whole group, with 2 SDFHx1 of each domain
   * - ``c04r01``
     - 111.32, 41.04
     - ``clk_core``
     - 2 SDFHx1, 2 OAI22x1
     - 4 INVx1, 2 BUFx4, 6 NAND2x1, 6 NOR2x1, 3 AOI22x1, 1 OAI22x1,
       2 XOR2x1, 2 HB4xp67

.. list-table:: New connections
   :header-rows: 1

   * - Connection
     - Group
     - Distance (um)
   * - ``_048755_`` to ``few_hold`` and ``pivot_hold``
     - ``c04r01``
     - 10.6
   * - ``_048500_`` to ``few_hold`` and ``pivot_hold``
     - ``c04r01``
     - 11.0
   * - ``_001377_`` to ``few_hold``
     - ``c04r01``
     - 38.9
   * - ``_001378_`` to ``pivot_hold``
     - ``c04r01``
     - 54.4
   * - ``last_few_n`` and ``last_pivot_n`` to ``c02r01``
     - ``c04r01`` to ``c02r01``
     - 48.5 each
   * - ``_047364_`` to ``read_status``
     - ``c02r01``
     - 0.9
   * - ``_031961_`` to ``read_status``
     - ``c02r01``
     - 4.9
   * - ``_031998_`` to ``read_index``
     - ``c02r01``
     - 6.2
   * - ``_048507_`` to ``read_index``
     - ``c02r01``
     - 6.5
   * - ``_048648_`` to ``rdata26_or``
     - ``c02r01``
     - 9.5
   * - ``_048656_`` to ``rdata27_or``
     - ``c02r01``
     - 10.2
   * - ``rdata26_next`` to ``u_cfg.cfg_rdata[26]``
     - ``c02r01``
     - 8.6
   * - ``rdata27_next`` to ``u_cfg.cfg_rdata[27]``
     - ``c02r01``
     - 8.3

The two flag wires and the two state wires are the long ones, about 190 um
of the roughly 270 um of new wire. In release 1.3 a buffered copy of
``_001377_`` on a scan connection passes 6.9 um from ``c04r01`` on M6, but
the chains are stitched again in release 1.4, so you should not count on
it. The flops could move to ``c03r01``. That shortens each state wire by
24 um, lengthens each flag wire by 24 um and each capture and hold wire by
12 um, and leaves ``c04r01`` its spare flops.

Timing is not checked yet. In the run "release 1.3" the D pins of
``cfg_rdata[26]`` and ``[27]`` have 469 and 459 ps of setup slack at SS and
38 and 32 ps of hold slack at FF. After the decode nets that it reuses, the
new select has fewer logic levels than the existing worst path into those
pins. The state path from a spare flop carries about 57 um of wire and has
one ``clk_core`` period, like the other status words. The loop from each spare flop's QN through its OAI22 back
to D is as short as that of ``last_matches[0]``, which has 33 ps of hold
slack at FF. Both groups keep their HB4xp67 cells for a hold fix in the
change. If a net above is missing from release 1.4's database, the free
NAND2x1, NOR2x1 and INVx1 cells of ``c02r01`` and ``c03r01`` (10, 11 and 7)
are enough to build the select again from the address port nets.
