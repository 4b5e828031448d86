Project checks
==============

The sign-off command judges function, logic, timing, layout and the decks. A
few targets of ``eider_rtt`` fall outside what it measures, and the scripts
in ``checks/`` cover them: the outputs after reset in four-state simulation,
the scan shift through every chain, the spare cells, the probe's read-path
slack, the clock arrival by unit and the routed layout that CI builds. Each script prints its
progress, ends with a line ``NAME: PASS`` or ``NAME: FAIL`` and exits with a
non-zero status on a failure. A script that cannot read its input, parse a
line or find what it measures fails too.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Input
     - Log
   * - ``make reset-xstate``
     - ``checks/reset_xstate_tb.sv``
     - ``rtl/*.v`` with ``models/*.v``
     - ``build/checks/reset_xstate/rtl/sim.log``
   * - ``make reset-xstate-netlist``
     - ``checks/reset_xstate_tb.sv``
     - ``build/flow/results/synth/eider_rtt.v``
     - ``build/checks/reset_xstate/netlist/sim.log``
   * - ``make reset-xstate-layout``
     - ``checks/reset_xstate_tb.sv``
     - the routed database, or else the clock-tree database
     - ``build/checks/reset_xstate/layout/sim.log``
   * - ``make scan-shift``
     - ``checks/scan_chains.py``, ``checks/scan_shift_tb.sv``
     - the routed database, or else the clock-tree database
     - ``build/checks/scan_shift/``
   * - ``make check-chains``
     - ``checks/scan_chains.py``
     - ``build/flow/results/final/eider_rtt.odb``
     - ``build/checks/scan_chains/chains.txt``
   * - ``make probe-slack``
     - ``checks/probe_slack.tcl``
     - ``build/flow/results/place/eider_rtt.odb``
     - ``build/checks/probe_slack.log``
   * - ``make clock-report``
     - ``checks/clock_report.tcl``
     - ``build/flow/results/cts/eider_rtt.odb``
     - ``build/checks/clock_report.log``
   * - ``make check-routed``
     - ``checks/routed.tcl``
     - ``build/flow/results/final/eider_rtt.odb`` and its SPEF,
       ``build/flow/results/route/drc.rpt``, ``constraints/func.sdc``
       and ``signoff/pending``
     - ``build/checks/routed.log``
   * - ``make check-spares``
     - ``checks/floorplan.tcl``
     - ``build/flow/results/final/eider_rtt.def``, the floorplan DEF and
       ``flow/spare_tiles.txt``
     - standard output
   * - ``make cell-classes``
     - ``checks/cell_classes.tcl``
     - ``build/flow/results/final/eider_rtt.odb``, the synthesized netlist
       and the floorplan, placement, clock tree and global route databases
     - ``build/checks/cell_classes/classes.log``

``make cell-classes`` sorts every routed cell into the classes of the
section Area of the budgets and fails on a cell that fits none. It was seen
to fail on a copy of the release 1.2 database in which one repair inverter
was renamed to ``spare_cell_1``. From release 1.4 every cell named
``spare_*`` is in the class ``spare cells``, the spare flops included, so
the class ``scan flops`` holds the design's flops alone. On the first
release 1.4 layout (71 groups) the class holds 2,304 cells and 272.5 um2,
174 of them flops, and the script before that change left 2,162 of them
unclassed.

``make checks`` runs the first eight, and ``make -k checks`` goes on past a
failure. The targets are defined in ``tools/checks.mk`` together with the
tools that run them. Every run stays within four threads
and takes seconds.

Outputs and macro pins in reset
-------------------------------

The testbench drives ``clk_core`` at 0.909 ns, ``clk_cfg`` at 1.818 ns and
``clk_isp`` at 5.0 ns. ``clk_cfg`` toggles on every rising edge of
``clk_core``, in the same statement, so its rising edges coincide with every
other one of ``clk_core`` without a delta cycle between them. The first edge
of ``clk_isp`` comes at 1.3 ns, so that none of its edges meets the reset
release. All three resets are held low for
30 ns with every input at a known value (``scan_en`` and ``test_mode`` at 0,
the ready inputs at 1, everything else at 0), then released together.

From the release on, every edge of every clock, rising and falling, is a
check point for 2 us, which gives 7,400 check points. At each one the
following 31 outputs must be 0 or 1:

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
   * - ``pixl_tready``, ``pixr_tready``, ``ld_ready``
     - 3
   * - ``res_tvalid``, ``res_tuser``, ``res_tlast``
     - 3
   * - ``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid``,
       ``cfg_rvalid``
     - 5
   * - ``cfg_bresp``, ``cfg_rresp``
     - 4
   * - ``scan_out``
     - 16

The log names each unknown output, the clock edge at which it was seen and
how often. The data outputs (``res_tdata``, ``cfg_rdata``) are not checked.

Before the release the testbench watches the 24 SRAM macros. At every edge
of every clock from the fourth rising edge of ``clk_core`` in reset until the
release, the chip enable ``ce_in`` and the clock pin ``clk`` of each macro
must be 0. The clock pin is driven by the macro's clock gate. The core
reset passes two synchronizer stages, so the registers that form the chip
enables first sample it at the third edge, and the gates latch the cleared
enables in the low phase that follows. Up to that edge both pins may be unknown after a power-up, and a
gated clock may carry an unknown pulse at the third edge itself. With 30 ns
of reset the window runs from edge 4 to edge 33 and holds 71 check points,
at which 48 pins are read.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro instances
     - Model
   * - Line buffers
     - ``u_walk.u_buffer_a.u_macro`` and ``u_walk.u_buffer_b.u_macro`` in
       ``u_fe_l`` and ``u_fe_r``
     - ``fakeram7_256x32``
   * - Moments tables
     - ``u_moments.u_table.u_macro`` in ``u_lab_l`` and ``u_lab_r``
     - ``fakeram7_64x256``
   * - Map halves
     - ``u_index.u_map_b0_h0.u_macro`` to ``u_index.u_map_b3_h1.u_macro``
     - ``fakeram7_128x64``
   * - Hash halves
     - ``u_index.u_hash_w0_h0.u_macro`` to ``u_index.u_hash_w3_h1.u_macro``
     - ``fakeram7_128x64``
   * - Target list
     - ``u_index.u_list_0.u_macro`` and ``u_index.u_list_1.u_macro``
     - ``fakeram_256x128``

The testbench binds a watch module into each of the four macro models, so
that it finds the macros in the hierarchical RTL and in the flat netlists,
whose instance names are escaped, with no change between the runs. The
watches report their instance names, and these must be exactly the 24 of
the table. The log gives the number of macros found and pins watched, the
first ten values that are unknown or 1 with their time and edge, and every
failing pin with its count. The check fails on such a value, on a missing
or unexpected macro, and when ``clk_core`` did not run in the window.

The check was seen to fail on a copy of the RTL in which the chip enable of
``u_index.u_list_0`` is ORed with the core reset, as the enables of the
register gates are. Its ``ce_in`` was 1 at all 71 check points and its
``clk`` at 36, while the 31 outputs stayed known after the release, so the
output check alone passes that copy. It also fails on the RTL, the
synthesized netlist and the routed netlist of release 1.2 when the window
starts one edge early, at edge 3, because every gate then still holds the
unknown enable. On release 1.2 the three runs find the 24 macros and pass.
The testbench holds ``test_mode`` low, so the test-mode case, in which the
enables clear at the first edge, is not simulated.

The RTL and the synthesized netlist tie ``scan_out`` low. In the layout
netlist, after the chains are stitched, each ``scan_out[i]`` is the AND of
its chain's last ``QN`` with ``scan_en``, so it must be 0 there too while
``scan_en`` is low. An ungated chain end fails this check when the chain
ends on a data flop that no reset reaches. The layout netlist is written as
for the scan shift below.

The netlist runs use the kit's behavioral cell models with their specify
blocks off. The kit ships these models for the RVT flavor only, so the make
include writes LVT and SLVT copies with the cell names changed into
``build/checks/cells/``. ``XSTATE_RTL`` and ``XSTATE_NETLIST`` name other
inputs, such as a copy of the RTL with one change.

Scan shift
----------

``checks/scan_chains.py`` reads the final netlist and follows each
``scan_in[i]`` through buffers and inverters to the ``SI`` pin of a scan flop,
from its ``QN`` to the next ``SI``, and so on until it reaches ``scan_out[i]``
through the chain's end gate (an AND2 cell). It counts the flops and
inverters on the way, because each SDFH flop inverts. The other input of the
end gate is traced back through buffers and inverters and must come from
``scan_en`` without inversion.
Each flop's clock is traced back through the clock tree and the clock gates
to a clock port, which gives the chain's domain. The net at a flop's clock
pin is its leaf net, and a link between two flops on different leaf nets
crosses leaves. The tracer prints one row per chain (length, whether the
chain inverts, leaf nets, links between leaf nets, domain, first and last
flop), then the links within one leaf net and between leaf nets over all
chains, and fails on any of these faults:

* a chain that stops, forks, loops or ends at another ``scan_out`` bit
* a chain that reaches ``scan_out`` through no AND gate or through more
  than one, an end gate whose other input is not ``scan_en``, or an AND gate
  between two flops of a chain
* a chain that holds no flop, spans two clock domains or holds a
  falling-edge flop
* a scan flop that is on no chain
* a chain that ends on a synchronizer's first stage (a flop whose name
  holds ``stage1``), whose output may be metastable at ``scan_out``
* more links between leaf nets than there are leaf nets on the chains,
  which means that a chain enters some leaf net more than once

The testbench then drives all three clock ports with one 10 ns shift clock,
holds ``scan_en`` and ``test_mode`` at 1 and the resets high, and shifts a
pseudo-random pattern into every chain for the longest chain's length plus
16 cycles. Each ``scan_out[i]`` is sampled before the next bit is driven and
must equal the bit driven its chain's length earlier, inverted when the
chain inverts. Every chain is therefore compared on at least 16 bits. The
tracer sees only the connections, so a flop whose ``SE`` is not driven by
``scan_en`` is found by the simulation.

The netlist is written from ``build/flow/results/route/eider_rtt.odb``, or
from the clock-tree database when the routed one does not exist yet.
``SCAN_ODB`` names another database and ``SCAN_NETLIST`` a netlist to use as
it is. ``SCAN_CHAINS`` sets the number of chains traced, 16 by default.

Scan chain rules
----------------

``make check-chains`` writes the netlist of the final database, the one
that ships, and runs the tracer on it without the simulation. CI runs it
after the flow. The chains exist from the clock tree stage on, so a
placed database fails it. ``CHAINS_ODB`` names another database and
``SCAN_NETLIST`` a netlist to use as it is. It was seen to fail on a copy
of the routed netlist of the run "leaf stitch" in which
``u_cfg.u_sync_thr_l.stage1`` was moved to the end of chain 14, and on the
release 1.2 netlist, whose chains cross between leaf nets 9,853 times over
1,066 leaf nets.

Spare cells
-----------

The floorplan check holds the spare groups to their rules on two layouts:
the floorplan DEF, as the groups were created, and the layout under check,
which is the placed DEF for ``make check-floorplan`` and the final DEF for
``make check-spares``. The second run sets ``SPARES_ONLY=1`` and stops after
the spare rules, because the hold buffers of routing raise the bin density
past the placement target. The tile table ``flow/spare_tiles.txt`` gives one
group for each tile, with the clock domains of its registers, and
``SPARE_TILES`` names another table. A line that does not parse fails the
check. Every group must hold exactly these cells, named
``spare_<tile>_<kind><index>``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Inputs
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each, no index
     - none
   * - ``inv``, ``buf``
     - ``INVx1``, ``BUFx4``
     - 4, 2
     - tie-low net
   * - ``nand``, ``nor``
     - ``NAND2x1``, ``NOR2x1``
     - 6 each
     - ``nand`` tie-high net, ``nor`` tie-low net
   * - ``aoi``, ``oai``
     - ``AOI22x1``, ``OAI22x1``
     - 3 each
     - ``aoi`` tie-high net, ``oai`` tie-low net
   * - ``xor``, ``hold``
     - ``XOR2x1``, ``HB4xp67``
     - 2 each
     - tie-low net
   * - ``core``, ``cfg``, ``isp``
     - ``SDFHx1``
     - 2 for each domain of the tile
     - ``D`` on the tie-low net

On each layout the check fails on:

* a listed tile without its group, and a missing, extra or resized cell
* a spare cell that is not fixed, or, in the layout under check, one whose
  master, place or orientation differs from the floorplan
* a gate input or flop ``D`` that is not on its group's tie net, which is
  the net on the tie cell's output, and a tie net with another driver, a
  port or any other load, such as a repair buffer
* a gate output connected to anything
* a spare flop whose ``SE`` does not trace back to ``scan_en`` through
  buffers and pairs of inverters, or whose ``CLK`` does not trace back
  through buffers, inverter pairs and clock gates to the port of its domain
  (``core`` to ``clk_core``, ``cfg`` to ``clk_cfg``, ``isp`` to ``clk_isp``)
* before the chains are stitched, a spare flop whose ``SI`` is not on its
  own ``QN``, and after, one whose ``SI`` is still on it or whose ``QN``
  reaches no other flop's ``SI`` or ``scan_out`` through buffers, inverters
  and the chain's end gate

The chains count as stitched when fewer than half of the design's scan
flops have ``SI`` on their own ``QN``. ``SPARE_ECO_CELLS`` names a file of
spare cells that a metal-only ECO uses. Their inputs and outputs are then
not checked in the layout under check, but they still are on the
floorplan. A table gives the spare cells by kind, expected, on the
floorplan and in the layout, with their area. The starting utilization
counts the spare cells, gives their area and share of the core, and fails
unless it counts exactly the cells that the tile table asks for.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - First release 1.4 layout (71 groups): floorplan and placed DEF
     - the spare rules pass, with 2,304 cells and 272.5 um2 (0.56% of the
       core), and the floorplan measure is 61.48%
   * - The same, final DEF (``make check-spares``)
     - 22 pass, with the chains stitched and every spare flop on one
   * - Floorplan DEF of the three-group trial without the group of tile
       ``c03r02``
     - FAIL: the tile has no group, 32 cells missing, the measure counts
       68 of 100 spare cells
   * - Placed DEF of that trial with five faults
     - FAIL on each: a moved cell, an unfixed cell, a ``NAND`` input on
       the tie-low net, an ``XOR`` output on ``clk_isp``, a ``cfg`` flop
       clocked from ``clk_isp``
   * - Final DEF of the first layout with one flop's ``QN`` disconnected
       and another's ``SI`` on its own ``QN``
     - FAIL on both flops
   * - Final DEF of the first layout with a ``NAND`` input on the tie-low
       net and an ``XOR`` output on a design net
     - FAIL on three rules, and passes with both cells in
       ``SPARE_ECO_CELLS``

The placed DEF of the first release 1.4 layout fails the bin density rule
of the floorplan check (65.5% at 220, 60 um), which is not a spare rule.

Probe read-path slack
---------------------

``checks/probe_slack.tcl`` reads a database with the slow-corner Liberty
(SS, 0.63 V, 100 C) and the constraints saved beside it, and reports the
worst setup slack of four groups of paths:

.. list-table::
   :header-rows: 1

   * - Group
     - From
     - To
   * - Read cycle
     - clock pins of the eight hash macros (``u_index.u_hash_w*_h*.u_macro``)
     - ``D`` of the hit vector registers ``u_index.u_probe.hit4*``
   * - Address and enable
     - any register
     - ``addr_in`` and ``ce_in`` of the eight hash macros
   * - Hash gate enables
     - any register
     - ``ENA`` of the clock gate that drives each hash macro's clock pin
   * - Map gate enables
     - any register
     - ``ENA`` of the clock gate that drives each map macro's clock pin
       (``u_index.u_map_b*_h*.u_macro``)

The limit is 0 ps for every group, so the check fails on negative slack and
on a group without a timed path. It also fails when a hash or map macro's
clock pin is not driven by a clock gate, as on the layout of release 1.1.
The worst path of each group follows in full.
Parasitics are estimated from the placement unless ``SPEF_FILE`` names a
SPEF. A clock whose port drives at most 16 loads has a built tree and is
propagated, and the others stay ideal, as on a placed database. ``PROBE_ODB``
and ``PROBE_SDC`` name another database and its constraints.

Clock arrival by unit
---------------------

``checks/clock_report.tcl`` propagates the clocks of a database with a built
tree, takes the late rising arrival (insertion delay with its derate) at
every register and macro clock pin, and groups the pins by clock and by unit.
The unit is the first level of the instance name (``u_fe_l``, ``u_index``,
``u_rst_core`` and so on). For each group and for each clock as a whole it
prints the number of pins and the minimum, mean and maximum arrival, and the
skew, which is the maximum minus the minimum. The early arrival is left out,
so that the derate does not count as skew.

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
   * - Skew among the pins of one unit on one clock
     - at most 60 ps
   * - Mean insertion delay of ``clk_cfg`` against that of ``clk_core``
     - within 30 ps
   * - Tree on every clock
     - the port drives at most 16 loads

A failing unit is reported with its earliest and latest pin. The 24 macro
clock pins, each behind its gate, count in their units like registers, and
the check fails when fewer than all macros are clocked (seen on a copy of
the database with the clock pin of one hash macro's gate disconnected). The
check fails on a database without clock trees. You can run it on a placed database with
``IDEAL_CLOCKS=1``, which counts every arrival as 0, to try the script.
``CLOCK_ODB`` and ``CLOCK_SDC`` name another database and its constraints.

The spare flops stand at the top level. Each counts with the unit that
holds most of the other clock pins on its leaf net, and the column
``spare`` and one line per unit give the spare flops in it. A spare flop on
a leaf net without other clock pins counts in a unit named ``spare``. On the
routed database of the first release 1.4 layout, with its SPEF, the 174
spare flops joined ten units and 21 stood in ``spare``. Every unit passed,
the widest being ``u_fe_r`` on ``clk_core`` at 39.8 ps.

Routed layout
-------------

``checks/routed.tcl`` judges the final layout that CI routes at full size on
every landing. It reads the slow and fast Liberty, the database, the
extracted SPEF at both corners, the router's DRC report and
``constraints/func.sdc`` in the flow's mode, which times the functional
clocks with ``scan_en`` and ``test_mode`` left free. Every clock is
propagated through its tree. It reads the project's constraints rather than
the copy saved beside the database, because that copy no longer holds a line
whose objects matched nothing. Each class below prints ``pass``, ``open`` or
``FAIL`` with its first ten findings, and the check fails when any class
fails.

.. list-table::
   :header-rows: 1

   * - Class
     - Fails on
     - Seen to fail on
   * - Constraints
     - any warning while the constraints are read, such as an object that
       matches nothing
     - a copy of ``func.sdc`` with a ``set_false_path`` to a missing pin and
       a ``set_multicycle_path`` from missing cells (four warnings)
   * - Macros
     - a macro that reaches outside the core, overlaps another, stands in an
       orientation other than R0 or MY, or is not FIXED
     - a copy of the database with one macro turned to R180, one moved onto
       another, one moved 1 um north past the core and one set to PLACED
   * - Supplies
     - a supply pin of any instance that is not on VDD (power) or VSS
       (ground), a supply net other than these two, or a supply net without
       a port, special wires or cell pins
     - a copy with the VSS pin of ``input174`` disconnected and a power net
       ``VDD_SPARE`` added without wires
   * - Routing
     - a signal net of two or more pins without wires, a driver with loads
       but no extracted wires, or a load that the extracted wires do not
       join to its driver (an open)
     - a copy with the wires of net ``_000005_`` destroyed, and a copy of
       the SPEF with the resistor to one load of net ``_000007_`` removed
   * - Router DRC
     - any violation in the report
     - the report of a detailed route stopped after its first iteration
       (6,012 violations)
   * - Endpoints
     - an unconstrained endpoint other than an input that drives nothing
     - a copy of ``func.sdc`` without the result stream's maximum output
       delay (129 endpoints)
   * - Slack
     - negative setup or hold slack at SS or FF
     - a copy of ``func.sdc`` with ``clk_core`` at 800 ps (-867.7 ps of
       setup slack at SS), and one with a hold margin of 30 ps (-7.9 ps at
       SS, -15.4 ps at FF)
   * - Macro hold
     - a macro input whose hold slack at FF is below the macro hold margin
       (``EIDER_MACRO_HOLD_MARGIN``, 10 ps), or one with no hold path that
       no tie cell drives
     - the release 1.0 layout (13 write-data pins of the moments tables
       below 10 ps, the least at +2.8 ps), and a margin of 2.9 ps on that
       layout (2 pins)

Thirteen inputs drive nothing (``cfg_araddr[1:0]``, ``cfg_awaddr[1:0]``,
``cfg_wdata[31:24]`` and ``cfg_wstrb[3]``), so the timer lists them as
unconstrained endpoints. The check names them and does not fail on them.

Three rows of ``signoff/pending`` exempt a class: ``routed_drc`` for the
router DRC, ``routed_slack`` for the slack and ``routed_macro_hold`` for the
macro hold margin. A listed class prints ``open`` with
its figures and does not fail the check. A listed class with nothing failing
does fail, so that its row is removed. Both were seen to work on the DRC
report of that stopped route with a ``routed_drc`` row and on a clean layout
with a ``routed_slack`` row. No other class can be exempted.

The check also fails when an input is missing, when it cannot parse a line
of the DRC report, the annotation report or the setup check, and when a
report's count disagrees with the names that it lists. It was seen to fail
on a missing SPEF, on a missing DRC report, on a DRC report with an added
summary line and on a text file given as the database. On the routed layout
it takes about ten seconds. The slack of the scan shift mode is judged by
sign-off only. ``ROUTED_ODB``, ``ROUTED_SDC``, ``ROUTED_SPEF``,
``ROUTED_DRC`` and ``ROUTED_PENDING`` name other inputs.

Sign-off run
------------

``make signoff`` removes the flow's results, rebuilds the layout from
synthesis to GDS, writes the bump feed points and runs ``signoff run
signoff/eider_rtt.toml -j 4 --record``. It then runs the checks above: the
outputs after reset on the RTL, on the synthesized netlist and on the
netlist of the final database, the scan shift on that netlist, the probe
slack and the clock report on the final database with its SPEF, the
floorplan check on the placed DEF of the same run, whose utilization and
bin density are placement targets (the hold buffers that routing adds
raise the bin density of the final DEF past 65%, which this check does not
judge), the spare cell rules on the final DEF and the routed check. Every
step runs even when one before it fails. The summary gives each step's
result, the logs stay in ``build/signoff_steps/``, and the target fails when
any step failed. The configuration reads the layout under ``build/``, so
``BUILD`` must be ``build`` or the folder that ``build`` links to.
