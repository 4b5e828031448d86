Budgets
-------

Pixel rate
~~~~~~~~~~

A camera of 4,000 x 3,000 pixels at 60 frames/s delivers 720 million pixels
a second, or 180 million beats of four pixels. At 200 MHz that fills 90% of
the ``clk_isp`` cycles. The core takes one pixel per camera per ``clk_core``
cycle, 1,100 million a second, while a line arrives at 800 million a second
(0.73 pixels per core cycle). The crossing therefore drains at 1.37 times
the peak rate inside a line and 1.53 times the average rate, and the front
end never needs to back-pressure a feed for the pixels alone. A run costs the
labeler two cycles, and a run needs at least two pixels (one lit, one dark),
so the labeler keeps up with any line except for merges and for blobs
closing at its end. Both are absorbed by the crossing FIFO (eight beats) and
the line blanking (about 10% of a line). The workload run checks the result
(``stall_beats``, goal 0).

Stereo and target rate
~~~~~~~~~~~~~~~~~~~~~~

Targets leave the stereo unit at least 260 cycles apart. A neighbor scan of
512 entries takes 256 cycles of reads on the two list banks, plus one cycle
for each entry whose neighbors change, so at most 512 cycles, and it serves
up to two waiting targets. At most the scan in progress and one more are
therefore due when the last target of a frame arrives.

Solver cycles
~~~~~~~~~~~~~

Counted in ``clk_core`` cycles from the stamp of the last target at the
stereo output queue, for 512 targets that all match, at one lane. The lane
retires a target every four cycles, so a pass issues one list entry every
four cycles. Pass 1 is limited by the lane in the same way. The triplet step
could issue a key every two cycles, but its throttle lets one entry into the
probe pipeline every four, so that every match finds the lane free. The
figures are the model's.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Neighbor scans still due (the scan in progress and the last one)
     - 1,040
   * - Pass 1: triplet keys, probes, map reads and match writes, one entry
       every four cycles
     - 2,065
   * - Passes 2 to 16 at 2,057 (2,045 cycles of lane issue and 12 of
       pipeline, which includes the three-cycle pair read of the list and
       the map)
     - 30,855
   * - 16 solves and pose updates at 208
     - 3,328
   * - Hand-overs: one cycle from the stamp to the scan, one from the scan
       to pass 1, 10 from ``pass1_done`` to the first solve, one before each
       later pass, one to ``pose_done``
     - 28
   * - Total, against the goal of 37,616
     - 37,316

The plan's count of 1,040 + 16 x 2,055 + 16 x 208 = 37,248 cycles treats
pass 1 as one more pass. The model's pass 1 is 10 cycles longer (2,065
against 2,055), because its first key waits five cycles for the list reads
and its pipeline is 15 cycles deep. Each later pass is two cycles longer
than the plan's for the map read by index, and the hand-overs add 28
cycles. That leaves 300 cycles of margin. The solve-cycle field holds one
count, this one. Pass 1 takes ``4N + 16`` or ``4N + 17`` cycles at one lane
for ``N`` entries whether they match or not, since the throttle acts before
the match is known, and a later pass takes ``4(N - 1) + 13``.

The count does not depend on the line on which the last target closes,
because the run starts as soon as that target's scan is done. It holds for
complete frames that start at least 50 us after the previous frame's last
line. A frame that starts sooner can find the list still held by the
previous frame, and its targets then wait in the stereo output queue, which
the count includes from their stamps.

The model gives the following totals for the other lane counts that the RTL
accepts, with the same 1,040 cycles of scans and neighbors at random (20
draws each, model/eider/indexer.py and model/eider/pose.py).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Pass 1
     - Passes 2 to 16
     - Total
   * - 1
     - 2,064 to 2,065
     - 2,057
     - 37,315 to 37,316
   * - 2
     - 1,144 to 1,188
     - 1,034
     - 21,050 to 21,094
   * - 3
     - 1,140 to 1,171
     - 694
     - 15,946 to 15,977
   * - 4
     - 1,139 to 1,184
     - 524
     - 13,395 to 13,440

At two lanes and more the throttle rarely closes, and pass 1 is limited by
the list accesses, at about 1,150 to 1,160 cycles for neighbor banks at
random. The result packet reports the measured total of every frame.

Timing at 909 ps
~~~~~~~~~~~~~~~~

The two fixed single-cycle paths are the hash read cycle and the accumulate
loop. The hash read cycle is the macro's clock-to-output of 218 ps plus the
10% derate, the forward multiplexer, the half select and the 28-bit compare,
about 480 ps with margin for wire. The accumulate loop is one 52-bit add with
its operand register in front. Every multiplier is pipelined into stages of
at most about 550 ps at SS with LVT cells.

.. list-table:: Port budgets
   :header-rows: 1

   * - Port
     - Clock
     - Outside delay
     - Inside the block
   * - ``pixl_``, ``pixr_``
     - ``clk_isp``, 5.0 ns
     - 2.0 ns
     - 3.0 ns less uncertainty, so the input registers can sit up to about
       150 um from their pins
   * - ``ld_``
     - ``clk_core``, 0.909 ns
     - 0.4 ns
     - registered next to the pins
   * - ``res_``
     - ``clk_core``, 0.909 ns
     - 0.45 ns
     - registered next to the pins
   * - ``cfg_``
     - ``clk_cfg``, 1.818 ns
     - 0.8 ns
     - about 1 ns

Enable paths into the macro gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 each chip enable ends at two pins, ``ce_in`` of the macro
and ``ENA`` of the gate in front of its clock. The tree places the macro
clock pin where it was, so the gate's clock pin sees the edge one gate delay
earlier, and the enable is checked there against the gate's own setup time.
At SS the loss against ``ce_in`` is:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - ``ICGx4`` clock to ``GCLK`` into 25 fF of pin and about 3 fF of wire,
       40 ps input slew
     - 62
   * - The same delay under the 5% early derate of the capture clock
     - 59
   * - ``ENA`` setup of ``ICGx4`` (56 ps) less the 50 ps ``ce_in`` setup of
       the SRAM libraries
     - 6
   * - Spread of wire and tree between the gate and the macro
     - about 3
   * - Loss on an enable path
     - about 68

``ICGx1``, the cell of the register gates, would take 159 ps with a 325 ps
slew on the same load, past the kit's 320 ps limit and the SRAM tables'
227 ps, and cost the probe's enable about 169 ps. With ``ICGx4`` the probe's
address and enable path of release 1.1 (+210.6 ps) keeps about +143 ps.

On the first routed layout of release 1.2 (run "clock gating flow 1" in
``runs/runs.rst``, RTL 29309a9), the same launch gave 58 to 74 ps less
slack at each hash and map gate's ``ENA`` than at the macro's ``ce_in``. The
worst enable slacks were +166.2 ps into a hash gate and +136.0 ps into a map
gate (estimates, as every SRAM path).

Hold margin at the macro inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four SRAM libraries that the block uses (``fakeram7_256x32``,
``fakeram7_64x256``, ``fakeram7_128x64`` and ``fakeram_256x128``) have one
operating condition, typical at 0.7 V and 25 C. Each gives every input pin
(address, write data, write enable and chip enable) a setup and a hold
check of 50 ps against the rising clock, the same at every clock and data
slew from 9 to 227 ps, and a clock-to-output delay of 218 ps. The
constraints derate the macros' delays by 10% in every mode and corner,
which stands in for their missing corners, but a derate acts on delays and
not on checks. At FF the hold check at a macro input is therefore the
typical 50 ps as it stands, and the macro clock pin has no inner delay for
the derate to move.

The kit's sequential cell libraries give every flip-flop's checks at both
corners, so they show how far a hold check moves from TT (0.7 V, 25 C) to FF
(0.77 V, 0 C). The figures below were read entry by entry from the tables of
the 68 flip-flops of the libraries ``asap7sc7p5t_SEQ_*_TT_nldm_220123`` and
``asap7sc7p5t_SEQ_*_FF_nldm_220123`` in all four flavors (LVT, SLVT, RVT and
SRAM), at every data input and every table entry from 5 to 320 ps of clock
and data slew. That range holds the slews at the macro inputs of the release
1.0 layout at FF, 22 to 100 ps on the clock pins and up to 289 ps on the
data pins.

.. list-table:: Hold checks of the kit's flip-flops, FF against TT
   :header-rows: 1

   * - Check at TT
     - Largest rise at FF
     - Where
   * - 40 ps or more
     - 4.1 ps (10%)
     - ``SDFLx3`` SLVT, scan enable, 40.9 to 45.1 ps
   * - 0 to 40 ps
     - 8.2 ps
     - ``SDFHx1`` SLVT, scan enable, 8.0 to 16.2 ps
   * - Below 0
     - 32.9 ps, to no more than 6.3 ps at FF
     - ``SDFHx3`` SRAM flavor, scan enable, -103.4 to -70.5 ps

A check that is negative at TT shrinks toward zero at FF with the cell's
inner delays and stays below 6.3 ps, far under the macro's 50 ps. A positive
check rises by at most 8.2 ps, and one of the macro's size by at most 10%,
which is also the derate that the typical view takes on its delays. The
margin is the larger of the two, rounded up: every macro input keeps at
least 10 ps of hold slack at FF beyond the 50 ps check and the 8 ps hold
uncertainty, so that it holds for a macro whose check rises like that of
any flip-flop of the kit. Slacks against it rest on the typical-only views
and are estimates.

The repairs of the flow add the margin as hold uncertainty on the 24 macro
clock pins, which changes only the checks at the macro inputs, and the
routed check fails when a macro input keeps less at FF. In the release 1.0
layout 13 of the 2,106 timed macro inputs keep less, all of them write data
of the two moments tables, the least +2.8 ps in the routed check. Every other
macro keeps at least 14.4 ps. In the release 1.1 layout, which the flow
builds with the margin and the delay cells of ``flow/macro_hold.tcl``, every
macro input keeps at least 13.8 ps in the routed check, the least at
``u_lab_l.u_moments.u_table.u_macro/wd_in[38]`` (run "release 1.1").

Hold margin at the routed check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts the routed layout again and finds less hold slack at FF
than the routed check, which times the flow's own SPEF. On the release 1.3
layout the pixel input register ``u_fe_l.u_input.in_data[4]`` kept +8.2 ps
in the routed check and +5.1 ps in sign-off (runs "release 1.3" and "hold
trace", ``runs/hold_trace.rst``). Both apply the same derates, uncertainty
and input delays, and nearly all of the difference comes from the extra
capacitance that sign-off's extraction finds on the gated clock branch of
the pixel input registers. Over the worst hold endpoints, that extraction took up to
7.3 ps at the input registers of both pixel feeds and less than 3 ps at
every other endpoint near the margin. In the routed check, you must
therefore see at least 8 ps of hold slack at FF at every pin of the
``u_fe_l.u_input`` and ``u_fe_r.u_input`` registers, and at least 3 ps at
every other endpoint, so that sign-off keeps a positive hold slack. The
repairs keep 10 ps (``HOLD_SLACK_MARGIN``), and routing took 2 ps of it in
release 1.3. The routed check fails only below 0 ps outside the macro
inputs, so you must read these two figures from the routed timing.

Size
~~~~

The plan estimated 10,000 cells for the front ends, 20,000 for the
labelers, 14,000 for the stereo unit, 18,000 for the indexer, 36,000 for the
solver at four lanes, and 5,000 for configuration, load and result logic,
with about 10,000 hold buffers on the SRAM inputs on top. The first synthesis
at four lanes gave 128,000 cells, with the lanes the largest single excess,
so ``LANES`` is 1, the value in the accepted range of one to five that
comes nearest the planned 85,000 placed cells (run "lanes").

The planned size is corrected to what one lane gives, because no setting of
the sizing parameter reaches 85,000 and the function needs every unit. The
block is planned at about 103,000 synthesized and 120,000 routed cells, and
it fits one level on this kit.

.. list-table::
   :header-rows: 1

   * - Count
     - Cells
     - Run
   * - Synthesized, with the 24 macros
     - 102,716 (20,452 registers)
     - synthesis of commit 487b98d
   * - Routed, without taps and fill
     - 120,107
     - "lane flow 3" (``runs/one_lane_flow.rst``)
   * - Solver alone
     - 25,572
     - "lanes" (``runs/lanes.rst``)

Area
~~~~

Release 1.3 synthesizes 104,184 standard cells and routes 111,329, without
the 24 macros, taps and endcaps, and fill and decap cells. Release 1.6
synthesizes 104,139 and routes 112,185, the 2,304 spare cells of release
1.4 among them (run "release 1.6" in ``runs/pixel_resets.rst``), and
release 1.7 synthesizes 103,904 and routes 112,353 (run "release 1.7" in
``runs/split_pairs.rst``), and release 1.8 synthesizes 104,622 and routes
113,674 (run "release 1.8" in ``runs/split_pair_partner.rst``). Release 1.2
routed 121,809 from the same netlist. The figures of release 1.2 in this
section come from its layout rebuilt from commit dacf9bd (run "release 1.2
rebuild"), with the extracted parasitics at SS and FF where a timing figure
is given, and those of release 1.3 from its release layout.

You get the table below with ``make cell-classes``, which reads the final
database, the synthesized netlist and the instance names of the floorplan,
placement, clock tree and global route databases. A cell whose name is in the
synthesized netlist is synthesized logic. Synthesis flattens the design, so a
combinational cell takes the unit of the nearest register, macro or clock
gate that its output reaches. A flop output inverter is a synthesized
inverter whose input is driven by a flop's ``QN``, which is the only output of
the kit's flops. Every other cell is known by the name that the step which
added it gives, and a repair cell also by the first stage whose database
holds it. A hold cell is classed by where its chain ends, following its
output forward through buffers to the first loads that are not buffers: a
macro pin or the enable of an SRAM clock gate, then a D pin or logic input,
then ``SI``. The command fails on any cell that fits no class.

.. list-table:: Routed cells by class (runs "release 1.2 rebuild" and "area gate step", ``make cell-classes``)
   :header-rows: 1

   * - Class
     - Release 1.2 cells
     - Release 1.2 area (um2)
     - Release 1.3 cells
     - Release 1.3 area (um2)
   * - Synthesized logic, ``u_pose``
     - 19,874
     - 2,420.5
     - 19,943
     - 2,424.6
   * - Synthesized logic, ``u_index``
     - 19,317
     - 2,334.3
     - 19,663
     - 2,367.0
   * - Synthesized logic, ``u_stereo``
     - 9,031
     - 1,066.5
     - 9,039
     - 1,070.5
   * - Synthesized logic, ``u_lab_l`` and ``u_lab_r``
     - 14,191
     - 1,633.0
     - 14,153
     - 1,627.1
   * - Synthesized logic, ``u_fe_l`` and ``u_fe_r``
     - 5,632
     - 674.0
     - 5,637
     - 676.8
   * - Synthesized logic, ``u_res``, ``u_status``, ``u_cfg`` and ``u_load``
     - 3,611
     - 402.5
     - 3,654
     - 405.7
   * - Synthesized logic, reset synchronizers, ``u_release`` and port paths
     - 33
     - 4.8
     - 33
     - 4.8
   * - Flop output inverters
     - 8,874
     - 396.4
     - 9,266
     - 419.2
   * - Scan flops
     - 20,783
     - 7,584.7
     - 20,783
     - 7,584.7
   * - Clock tree (tree buffers, SRAM clock buffers and delay cells, ``clk_cfg`` delay buffers)
     - 1,367
     - 312.1
     - 1,169
     - 264.9
   * - Repair, floorplan (setup buffers and tie cells)
     - 255
     - 12.5
     - 315
     - 16.3
   * - Repair, placement (timing-driven placement buffers and design repair)
     - 5,154
     - 413.7
     - 1,727
     - 213.6
   * - Repair, clock tree stage (setup buffers, rebuilt logic, slew)
     - 1,711
     - 173.5
     - 2,609
     - 228.2
   * - Repair, global route stage (rebuilt logic)
     - 0
     - 0
     - 573
     - 59.4
   * - Hold at ``SI``
     - 8,422
     - 681.1
     - 103
     - 7.7
   * - Hold at D pins, logic inputs and ports
     - 2,496
     - 212.4
     - 1,235
     - 105.6
   * - Hold at macros (chains and the cells of the macro hold step)
     - 628
     - 49.0
     - 997
     - 88.5
   * - Port buffers, ``scan_in`` buffers and ``scan_out`` gates
     - 430
     - 36.6
     - 430
     - 33.2
   * - Routed cells
     - 121,809
     - 18,407.6
     - 111,329
     - 17,598.1
   * - Taps and endcaps
     - 8,200
     - 239.1
     - 6,239
     - 181.9
   * - Fill and decap
     - 142,013
     - 17,660.2
     - 122,695
     - 14,405.3

In release 1.2, of the 104,184 synthesized cells, 101,346 remain (16,516.7 um2 with the scan
flops). The repairs removed 2,838 of them (572 buffers, 889 inverters and
1,377 logic cells, most of these in the cones that the setup repair rebuilt),
and the flow added 20,463 cells (1,890.9 um2), which gives the routed count
exactly. In release 1.3, 102,171 of them remain and the flow adds 9,158
(the run "area gate step" in ``runs/area_recovery.rst``, whose layout the
release run rebuilt).

Scan links
^^^^^^^^^^

A scan link joins a scan flop's ``SI`` to the flop whose ``QN`` feeds it,
through buffers, hold cells and inverters. Both flops sit on one clock leaf
net when their ``CLK`` pins share a net. The 20,783 scan flops sit on 1,066
leaf nets.

.. list-table:: Scan links (run "release 1.2 rebuild")
   :header-rows: 1

   * - Link
     - Links
     - With hold cells
     - Hold cells
   * - On one leaf net
     - 10,914
     - 0
     - 0
   * - Between leaf nets
     - 9,853
     - 6,754
     - 8,548
   * - From ``scan_in`` (chain heads)
     - 16
     - 8
     - 23

102 links pass through two inverters, where the repairs moved ``SI`` behind
a repair inverter or behind the flop output inverter and a repair inverter.
64 of them are on one leaf net and 38 between leaf nets (one with a hold
cell). Without them the counts are 10,850 and 9,815 links. The hold cells on
the links, 8,571 with the chain heads, exceed the 8,422 of the class table
by the cells whose chains also reach a D pin or logic input.

The 1,066 leaf nets hang below 143 clock gates and tree roots, and the skew
that costs hold cells is mostly the one between these branches. Of the 9,853
links between leaf nets, 7,489 join leaf nets of different branches and carry
8,140 hold cells (1.09 a link), and 2,364 join leaf nets of one branch and
carry 408 (0.17 a link).

Hold cells and their causes
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each hold chain was timed through its first cell at both corners on the
final database, with its saved constraints and the extracted parasitics. The
chain's delay is the time from its first cell's input to its last cell's
output on the worst path, and the slack without the chain is the slack less
that delay, at the corner where it is worst. The repairs aim at 10 ps of hold
slack (``HOLD_SLACK_MARGIN``), and a macro input holds 18 ps of hold
uncertainty (8 ps and the 10 ps macro margin). Skew is the capture clock's
late arrival less the launch clock's early arrival, OCV derates included,
and every chain that skew explains is worst at FF. The causes are taken in
this order:

#. Over-repair: the path has at least 10 ps without the chain.
#. Input ports: the path starts at an input port, whose minimum input delay
   of 0 counts from the mean clock arrival.
#. Skew: the path would keep 10 ps without the chain if the capture clock
   came no later than the launch clock. It is split by unit and leaf net.
#. Repair margin: the path keeps 0 to 10 ps without the chain.
#. Macro margin and macro check: a path into a macro pin or an SRAM gate
   enable that keeps -10 to 0 ps, or less than -10 ps, without the chain.
#. Short path: what is left.

.. list-table:: Hold chains by cause (run "release 1.2 rebuild"; the macro rows rest on the typical-only SRAM model and are estimates)
   :header-rows: 1

   * - Cause
     - Chains
     - Cells
   * - Functional paths (chains that reach a D pin, logic input or macro)
     - 1,760
     - 3,254
   * - Skew, launch register earlier than the SRAM clock
     - 311
     - 658
   * - Skew between units
     - 341
     - 594
   * - Skew between leaf nets of one unit
     - 277
     - 466
   * - Input ports
     - 164
     - 462
   * - Over-repair
     - 563
     - 622
   * - Macro check (50 ps)
     - 45
     - 221
   * - Macro margin (10 ps)
     - 49
     - 207
   * - Repair margin
     - 6
     - 12
   * - Short path
     - 4
     - 12
   * - Scan paths (chains that reach ``SI`` alone)
     - 6,652
     - 8,292
   * - Skew between leaf nets of one unit
     - 5,346
     - 6,601
   * - Skew between units
     - 555
     - 924
   * - Over-repair
     - 742
     - 742
   * - Input ports (``scan_in``)
     - 8
     - 23
   * - Short path
     - 1
     - 2

The 4 cells of the macro hold step count with the functional chains, so the
chains hold 11,546 cells. Skew is the main cause, and it lies between clock
gate branches in 269 of the 277 functional chains and 5,059 of the 5,346 scan chains between leaf nets of
one unit. On the functional paths it is the skew between the clock gate
branches of the front ends (``u_fe_l`` and ``u_fe_r``, 222 of the 277
chains), between ``u_fe_l`` and ``u_lab_l`` or ``u_fe_r`` and ``u_lab_r``
(204 chains), and between ``clk_cfg`` and
``clk_core`` at ``u_cfg`` to ``u_stereo`` (85 chains). The ``clk_cfg``
registers are clocked 9.8 ps before the ``clk_core`` registers on average at
FF (early arrivals) and 15.7 ps before at SS (late arrivals), because the
``clk_cfg`` delay buffers stop as soon as the gap is under 10 ps. A typical
front end path (``u_fe_r.u_runs.run_x1[7]`` to ``entry0[125]``) at FF::

    178.4  clock network delay (propagated), launch
    210.8 ^ u_fe_r.u_runs.run_x1[7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    226.4 ^ hold13536/Y (BUFx4_ASAP7_75t_L)
    237.4 ^ hold13537/Y (BUFx2_ASAP7_75t_L)
    243.1 v u_fe_r.u_runs.entry0[125]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    214.2  clock network delay (propagated), capture
     -6.8  clock reconvergence pessimism
     22.1  slack (MET), -4.4 ps without the two hold cells

The scan links between leaf nets behave alike. A link inside ``u_fe_l`` at
FF launches at 183.0 ps and captures at 213.5 ps, so one ``BUFx4`` of 20.5 ps
is needed where the link on one leaf net needs none::

    221.8 v u_fe_l.u_runs.s2_wxx_high[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    242.3 v hold14365/Y (BUFx4_ASAP7_75t_L)
    242.4 v u_fe_l.u_runs.entry0[137]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     24.7  slack (MET), +4.6 ps without the hold cell

The input port chains are on the pin registers, which the clock reaches 40
to 60 ps after the mean arrival that the port budgets count from (``ld_valid``
to ``u_load.beat_q``, external delay at 181.1 ps and capture at 236.1 ps at
FF, with 8 hold cells). The macro check and margin fall almost entirely on
the write data of the two moments tables, which a register drives through
one full adder, with up to 8 cells a chain.

The repair overshoots. Timed with the flow's own estimates on the clock tree
database, the chains keep a median of 18.6 ps of hold slack against the 10 ps
aimed at (32 ps at the macros). On the extracted parasitics the same chains
keep 0.6 ps more at the median, and less than the estimate by more than
0.8 ps in one chain in ten and by more than 5 ps in 35 of the 7,465 chains
that the clock tree stage holds (13.2 ps at most). On the extracted parasitics 3,053 cells (1,524
functional, 1,529 scan) could go with every chain still at 10 ps or more.
The over-repair rows above hold the chains that need no cell at all.

Repair buffers
^^^^^^^^^^^^^^

The stage logs give the repairs by step, and the class table gives the step
of every cell that remains. A buffer's net is the net behind its buffer tree,
followed back through the repair buffers to the cell that drives it.

.. list-table:: Repair cells by step and net (run "release 1.2 rebuild")
   :header-rows: 1

   * - Step
     - Serves
     - Cells
   * - Floorplan setup repair
     - Setup paths before placement (78 of the 180 added remain)
     - 78
   * - Floorplan tie repair
     - One tie cell per tied pin, 139 of them on the D pins of scan flops
       and 38 on macro write data pins
     - 177
   * - Timing-driven global placement
     - ``scan_en`` tree (20,947 loads, 476.9 um across, up to 15 levels)
     - 1,287
   * -
     - Nets of 64 loads or more (resets and select registers)
     - 1,204
   * -
     - Nets that span 100 um or more
     - 396
   * -
     - Other nets (a median of 11 loads)
     - 2,237
   * - Placement design repair
     - Slew on long wires (a median of 106 um)
     - 30
   * - Clock tree stage setup repair
     - Buffers on setup paths (35 on ``scan_en``, 79 on nets of 64 loads or
       more, 55 on long nets, 278 on others)
     - 447
   * -
     - Cones of logic rebuilt for setup (923 cones)
     - 1,264

The global placement keeps the buffers of its timing-driven repair passes
(``-keep_resize_below_overflow`` defaults to 1). They make up 5,124 of the
5,649 repair buffers, and the design repair that follows placement added only
47. Their outputs keep a median of 225 ps of setup slack on the routed
database.

Fixes
^^^^^

Each saving below is counted alone on the release 1.2 rebuild, and the
savings overlap.

.. list-table:: Fixes at the causes, with the cells that each should save
   :header-rows: 1

   * - Fix
     - Cause
     - Cells saved
   * - Stitch the chains after the clock tree by leaf group
     - Skew between leaf nets on scan links
     - 7,600 to 8,250 of the 8,571 hold cells on scan links. Links on one
       leaf net carry none (0 of 10,914), and links between leaf nets fall
       from 9,853 to at most 1,066. At today's 0.87 cells a link these keep
       about 925, and about 310 if about 143 of them cross between clock
       gate branches (1.09 a link) and the rest between leaf nets of one
       branch (0.17 a link)
   * - Balance the clock gate branches and the front end and labeler trees
       to 20 ps of skew between launch and capture at FF, and delay
       ``clk_cfg`` to the mean arrival of ``clk_core`` rather than to within
       10 ps of it
     - Skew on functional paths
     - 885 functional hold cells (1,456 at 10 ps)
   * - Clock the pin registers within a window around the mean arrival, as
       the SRAM clocks are
     - Input ports
     - 467 of 485 with the capture clock 40 ps earlier
   * - Use the kit's hold buffers ``HB3xp67`` and ``HB4xp67`` for hold
       repair, which ``DONT_USE_CELLS`` now takes out with ``*xp*``
       (``HB4xp67`` gives about 35 ps at FF in the area of a ``BUFx4``,
       which gives 15.6 ps)
     - Hold cells of 10 to 15 ps, and the overshoot that their size leaves
     - 2,034 functional (3,254 to 1,220) and 2,379 scan (8,292 to 5,913)
   * - Lower ``HOLD_SLACK_MARGIN`` from 10 ps to 5 ps, since the extracted
       hold slack falls more than 5 ps below the estimate in 35 of 7,465
       chains only, and the routed repair keeps 5 ps on the extracted wires
     - Repair margin and part of the skew
     - 1,254 functional and 4,151 scan hold cells on chains that keep 5 ps or
       more without them
   * - Set ``GPL_KEEP_OVERFLOW`` to 0, so that placement keeps none of its
       timing-driven buffers, and leave the buffering to the design repair
       and the setup repair of the clock tree stage
     - Timing-driven placement buffers
     - Up to 2,633 (the buffers on other nets and on long nets), less what
       the setup repair adds back
   * - Build the ``scan_en`` tree at 32 loads a buffer
     - ``scan_en`` tree at 16 loads a buffer
     - About 650 of 1,322
   * - Remove the constant registers from the RTL, with their reason in the
       commit
     - Tie cells on flops whose D is constant
     - 139 tie cells and 139 scan flops

No fix is proposed for the macro check and the macro margin (428 cells),
which the specification keeps, for the fanout trees of resets and select
registers, or for the rebuilt logic, which serves setup.

Release 1.3 applies four of these fixes: the stitch by leaf group (hold cells
at ``SI`` 8,422 to 103), ``GPL_KEEP_OVERFLOW`` at 0 (placement repair 5,154 to
1,727 cells, with the clock tree stage's repair 1,711 to 2,609), the delay
cells for the hold repair, and with them fewer hold cells at D pins, logic
and ports (2,496 to 1,235). The hold cells at the macros rose from 628 to
997, because the short paths into macro inputs now keep 12 ps beyond the
margin at the clock tree stage. The other fixes were not run, and the cells
that they would save are those counted on release 1.2 above. The layout runs
that decided each change are in ``runs/area_recovery.rst``.

Power
~~~~~

Sign-off computes the block's power at the typical corner from the activity
of the bench run ``workload``, which loads the map and hash and then tracks
two frames in 251.0 us. The four SRAM libraries are typical-only and give
1.345 pJ for every rising and every falling clock edge whether ``ce_in`` is
asserted or not. Every figure that contains SRAM power rests on that model
and is an estimate.

The power table of a sign-off run holds each instance's internal, switching
and leakage power, and the macro rows hold only what the SRAM libraries
give. The 1.5 mW counted for each SRAM macro is added on top of those rows.
In run "release 1.1" ``power_mw`` is the table's sum plus 36.0 mW, and
``macro_power_mw`` is the 24 macro rows plus the same 36.0 mW. The static
IR drop analysis takes each macro's row plus 1.5 mW, so it falls with the
macro rows.

You share out a run's power with ``make power-groups POWER_RUN=<run folder>``,
where the run folder is the one that holds ``power/`` and ``activity/``
(``build/signoff/eider_rtt`` if you leave ``POWER_RUN`` out). It reads the
routed DEF that sign-off copies into the run folder, or the one that
``POWER_DEF`` names, and writes ``build/reports/power_groups.txt``. The
script (``checks/power_groups.py``) traces the clock trees from the clock
ports through buffers, inverters and clock gates, so its groups add up to
the run's own ``clock_power_mw``, ``sequential_power_mw``,
``combinational_power_mw``, ``leakage_power_mw`` and ``macro_power_mw``, and
it fails when they do not. It also fails on a missing file or column, a line
that it cannot read, or a chip enable without activity.

.. list-table:: Power of release 1.1 on the workload at TT (run "release 1.1", ``make power-groups``)
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Of it, macro clock pins (mW)
     - Share
   * - ``fakeram7_256x32`` in ``u_fe_l``
     - 2
     - 5.919 (estimate)
     - 5.919 (estimate)
     - 4.7%
   * - ``fakeram7_256x32`` in ``u_fe_r``
     - 2
     - 5.919 (estimate)
     - 5.919 (estimate)
     - 4.7%
   * - ``fakeram7_64x256`` in ``u_lab_l``
     - 1
     - 2.961 (estimate)
     - 2.959 (estimate)
     - 2.4%
   * - ``fakeram7_64x256`` in ``u_lab_r``
     - 1
     - 2.961 (estimate)
     - 2.959 (estimate)
     - 2.4%
   * - ``fakeram7_128x64`` in ``u_index`` (map and hash)
     - 16
     - 47.361 (estimate)
     - 47.349 (estimate)
     - 38.0%
   * - ``fakeram_256x128`` in ``u_index`` (list)
     - 2
     - 6.054 (estimate)
     - 5.919 (estimate)
     - 4.9%
   * - Clock buffers and inverters
     - 1,161
     - 4.418
     -
     - 3.5%
   * - Clock gates
     - 140
     - 0.072
     -
     - 0.1%
   * - Registers
     - 20,793
     - 7.139
     -
     - 5.7%
   * - Other logic
     - 99,642
     - 2.585
     -
     - 2.1%
   * - Leakage of every cell and macro
     -
     - 3.313 (estimate)
     -
     - 2.7%
   * - 1.5 mW for each macro
     - 24
     - 36.000
     -
     - 28.9%
   * - Total (``power_mw``)
     -
     - 124.702 (estimate)
     - 71.023 (estimate)
     - 100%

The cell counts leave out fill, tap and decoupling cells. Of the clock
buffers, 50 serve one macro clock pin each (24 buffers and 26 delay cells)
and draw 0.651 mW with their leakage. The macro clock pins alone draw 71.0
mW, 57% of the block, while the macros are accessed in few cycles.

Access duty of the macros
~~~~~~~~~~~~~~~~~~~~~~~~~

A macro's duty is the share of the workload's ``clk_core`` cycles in which
its chip enable is asserted. The script finds the net on each macro's
``ce_in`` pin in the routed DEF and reads that net's activity from the run's
activity file, which gives the toggle rate and the share of time at 1 of
every pin on the net. The chip enables change only after ``clk_core`` edges, so
the share of time at 1 is the share of cycles. The run lasts 276,157
cycles. In a layout with the macro clock gates the script reads the
gate's enable as well, and fails when it differs from ``ce_in``.

.. list-table:: Chip enable duty on the workload (run "release 1.1", ``make power-groups``)
   :header-rows: 1

   * - Macro (``.u_macro`` of)
     - Shape
     - Duty
     - Cycles with ``ce_in`` at 1
     - Power after gating (mW, estimate)
   * - ``u_fe_l.u_walk.u_buffer_a``
     - 256x32
     - 0.779%
     - 2,151
     - 0.155
   * - ``u_fe_l.u_walk.u_buffer_b``
     - 256x32
     - 0.768%
     - 2,121
     - 0.155
   * - ``u_fe_r.u_walk.u_buffer_a``
     - 256x32
     - 0.781%
     - 2,156
     - 0.155
   * - ``u_fe_r.u_walk.u_buffer_b``
     - 256x32
     - 0.767%
     - 2,118
     - 0.155
   * - ``u_lab_l.u_moments.u_table``
     - 64x256
     - 1.513%
     - 4,178
     - 0.179
   * - ``u_lab_r.u_moments.u_table``
     - 64x256
     - 1.511%
     - 4,174
     - 0.179
   * - ``u_index.u_hash_w0_h0`` to ``u_hash_w3_h0``, each
     - 128x64
     - 6.099%
     - 16,842
     - 0.315
   * - ``u_index.u_hash_w0_h1`` to ``u_hash_w3_h1``, each
     - 128x64
     - 2.161%
     - 5,968
     - 0.197
   * - ``u_index.u_map_b0_h0``
     - 128x64
     - 0.243%
     - 670
     - 0.139
   * - ``u_index.u_map_b0_h1``
     - 128x64
     - 0.053%
     - 146
     - 0.133
   * - ``u_index.u_map_b1_h0``
     - 128x64
     - 0.080%
     - 221
     - 0.134
   * - ``u_index.u_map_b1_h1``
     - 128x64
     - 0.053%
     - 145
     - 0.133
   * - ``u_index.u_map_b2_h0``
     - 128x64
     - 0.101%
     - 279
     - 0.135
   * - ``u_index.u_map_b2_h1``
     - 128x64
     - 0.065%
     - 179
     - 0.134
   * - ``u_index.u_map_b3_h0``
     - 128x64
     - 0.231%
     - 638
     - 0.139
   * - ``u_index.u_map_b3_h1``
     - 128x64
     - 0.077%
     - 213
     - 0.134
   * - ``u_index.u_list_0``
     - 256x128
     - 43.437%
     - 119,955
     - 1.487
   * - ``u_index.u_list_1``
     - 256x128
     - 42.990%
     - 118,721
     - 1.483
   * - All 24 macros
     -
     -
     -
     - 7.074

The two list macros serve the neighbor scans and the solver, and they are
accessed in 43% of the cycles, so they keep 2.97 of the 7.07 mW that gating
leaves in the macros.

Power after gating the macro clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 each SRAM wrapper clocks its macro through an ``ICGx4``
gate enabled by its chip enable, so a macro clock pin toggles only in the
cycles with ``ce_in`` asserted. The power that each macro then draws is the
clock-pin energy of 2.69 pJ a cycle times 1.1 GHz times its duty, plus the
rest of its row in the power table (0.129 mW of leakage and the energy of
its other pins), plus its gate.

The gate is estimated from ``ICGx4_ASAP7_75t_L`` in the kit's TT LVT
sequential library (0.7 V, 25 C). In each cycle it takes the largest
internal energy of the clock pin and of the clock-to-output arc on each
supply rail, at a 40 ps clock slew and a 28 fF load (the 25 fF macro clock
pin and 3 fF of wire). That is 2.37 fJ in an enabled cycle and 2.45 fJ in a
disabled one. An enabled cycle also switches the 28 fF at 0.7 V (13.7 fJ).
With the enable pin's energy and the largest leakage (5.4 nW), a gate draws
between 2.7 uW (never enabled) and 17.7 uW (always enabled). Summing both
rails and taking the largest arc bounds the internal energy from above.

.. list-table:: Power after gating, from the figures of run "release 1.1" (``make power-groups``)
   :header-rows: 1

   * - Figure
     - Release 1.1 (mW)
     - After gating (mW, estimate)
   * - Macro clock pins
     - 71.023
     - 3.743
   * - Rest of the macro rows
     - 3.246
     - 3.246
   * - 24 macro clock gates
     -
     - 0.085
   * - ``macro_power_mw``
     - 110.269
     - 42.989
   * - ``clock_power_mw``
     - 4.496
     - 4.581
   * - ``power_mw``
     - 124.702
     - 57.507

The static IR drop falls as well, because the macro rows that the drop
analysis loads lose their clock-pin power while the 1.5 mW count stays.

The block's own goal on ``power_mw`` for release 1.2 is 61 mW, the estimate
after gating plus the margins below. The SRAM figures need no margin of
their own against the goal, because release 1.2 is measured with the same
typical-only model and the same bench, whose chip enables are unchanged in
every cycle. Sign-off records ``macro_power_mw`` and ``clock_power_mw`` with
every run, so that both can be compared with release 1.1.

.. list-table:: Goal on ``power_mw`` for release 1.2
   :header-rows: 1

   * - Item
     - mW
   * - Estimate after gating
     - 57.5
   * - The 24 gates passing every clock (0.42 mW), less the 0.085 mW in the
       estimate
     - 0.4
   * - Extra clock wire and buffers, as much again as the 0.65 mW of the 50
       cells that serve one macro clock pin each in release 1.1
     - 0.7
   * - A rebuilt layout, 10% of the clock tree, registers and other logic
       (14.4 mW with their leakage)
     - 1.5
   * - Sum
     - 60.1
   * - Goal, rounded up
     - 61

Release 1.2 meets the goal. Its release run (run "release 1.2",
``runs/power_recovery.rst``) gave ``power_mw`` 57.4 mW, ``macro_power_mw``
43.0 mW and ``clock_power_mw`` 4.4 mW, all estimates, within 0.1 mW of the
estimate above. The macro clock pins drew 3.74 mW, as estimated, and the 60
buffers and delay cells that serve one macro clock each drew 0.37 mW.
