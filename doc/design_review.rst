Eider-RTT design review
=======================

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan, and a second reading of the plan against
the requirements followed. Each finding below states the failing case, its
severity, what the design does about it, and the bench run or flow run that
would fail without the fix. Bench runs are named as in the verification
plan. Findings R1 to R21 come from the first review, S1 to S6 from the
second, L1 to L4 from the review of the change to one solver lane, E1 to E4
from the review of the early solve start, which release 1.1 brings, and G1
to G3 from the review of the macro clock gating (its findings 30 to 32),
which release 1.2 brings, A1 to A4 from the review of the area recovery
(its findings 33 to 36), which release 1.3 brings, and P1 to P7 from the
review of the spare cells and the first metal-only ECO (its findings 37 to
43). Release 1.4 brings the spare cells, and release 1.5 the ECO, which
covers P1 and P3. K1 to K8 come from the review of the pixel path reset
repair (its findings 44 to 51), which release 1.6 brings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``LANES`` chosen by cell count alone, three lanes give 701-cycle
       passes and about 15,900 cycles a frame, over the 14,000 goal. Five
       lanes feed 1.25 operands a cycle into a one-add loop.
     - serious
     - ``LANES`` was 4 or 5, and five need a pipelined pre-adder. Since the
       first synthesis, ``LANES`` is 1 and the goal is the same budget at one
       lane, 37,616 cycles (L1 to L4).
     - burst (``solve_cycles``), first synthesis and lane count records
   * - R2
     - 32 targets closing on one line, triangulated 100 to 150 cycles apart,
       leave 31 neighbor scans of about 520 cycles each, so the solve ends
       18,000 to 26,000 cycles after the last target.
     - serious
     - A scan serves up to two waiting targets and writes back only changed
       entries (at most 512 cycles), and the stereo unit spaces its targets
       at least 260 cycles apart.
     - burst
   * - R3
     - The triplet step needs four list accesses a target, 2,048 for 512
       targets on two single-port macros, against the 800 cycles budgeted.
     - serious
     - Budgeted at about 1,050 cycles as the solver's first pass, two cycles
       a target on the two banks.
     - model cycle counts, workload
   * - R4
     - A 128-bit list entry cannot hold the coordinates, two neighbor indices
       and two exact 44-bit squared distances, and truncated distances tie
       for targets 20 to 50 mm apart.
     - serious
     - Neighbor ranking uses an order-preserving 24-bit float, and the
       triplet step recomputes all three sides exactly from the coordinates.
       From release 1.1 the float has 19 bits (E1).
     - workload, poses
   * - R5
     - Pairing by row alone pairs two targets on one row at 300 and 360 mm
       crosswise, and triangulates them to 1,800 and 180 mm.
     - serious
     - Pairs must lie within a row band, inside a calibrated disparity window
       and within a few closing lines, and a blob with more than one
       candidate is dropped.
     - rows
   * - R6
     - The kit's models of two macro shapes OR each write into the old word,
       so a line buffer rewritten with line 2 reads back a merged run at line
       3, and the other shapes have empty models.
     - serious
     - The project's own models of all four shapes overwrite the word.
     - overflow, every run; sign-off's gate-level runs
   * - R7
     - A synchronous reset never reaches registers behind a closed clock
       gate, so after a mid-traffic core reset the old pose survives.
     - serious
     - Every clock gate is forced open while its unit is in reset, and valid
       and state bits stay on the free clock.
     - reset_core; sign-off's gate-level runs from random starts
   * - R8
     - ``rst_core_n`` falls just before an edge with ``ld_valid`` and
       ``ld_ready`` high, and the beat is taken and lost. A core reset alone
       leaves ``pixl_tready`` high for two ``clk_isp`` edges.
     - serious
     - Each ready is its register ANDed with an in-reset flag that is a
       register of the port's clock, fed by every reset behind the port. A
       beat taken before the flag rises belongs to the cut command or frame
       and is dropped by rule.
     - reset_core
   * - R9
     - A hash load cut by a reset resumes with data that the parser reads as
       a header, and a core reset in the middle of a packet joins it to the
       next one.
     - serious
     - ``ld_first`` marks headers and, after a reset, beats are dropped
       until it. Each packet starts with a ``tuser`` header, and a cut packet
       ends without ``tlast``.
     - reset_core
   * - R10
     - After ``rst_isp_n`` alone the ``clk_isp`` copy of the thresholds
       returns to its default while the register still holds the written
       value. After ``rst_cfg_n`` a stale acknowledge can lose a write.
     - serious
     - The ``clk_isp`` side pulls the thresholds continuously through a
       toggle handshake, every start of frame takes the latest copy, and the
       configuration register is the only master copy.
     - reset_isp, reset_cfg
   * - R11
     - A line of 300 runs, a 65th open blob or a saturating blob gives a blob
       with partial moments that passes the shape test.
     - serious
     - Such blobs are tainted, counted and never emitted, in the RTL and the
       model alike.
     - overflow
   * - R12
     - A frame with two targets gives a zero pivot, a zero or negative
       disparity divides by zero, and a one-pixel blob passes a
       square-root-free shape test as 0 <= 0.
     - serious
     - A minimum blob weight and a nonzero second moment before the shape
       test, a disparity window of at least one 1/256 pixel before the
       divide, and at least three matches with a pivot floor in the solver.
       A failed frame keeps the previous pose, is flagged, and takes the same
       cycles.
     - degenerate
   * - R13
     - A load write waiting in the buffer while probes keep its half busy
       is seen by a later probe or not, depending on unrelated probes.
     - serious
     - Every probe and map read searches the write buffer, and a matching
       word is forwarded ahead of the compare.
     - load_probe
   * - R14
     - 48-bit accumulators wrap for 512 targets near full scale.
     - minor
     - 52-bit sums, with the rotated coordinates clamped to 21 bits, and
       still one add in the loop.
     - degenerate
   * - R15
     - Without an end of frame, blobs on the last line close only at the
       next start of frame, about 1.8 million cycles later.
     - minor
     - The frame height register closes the frame after its last line. Short
       and long frames are flagged and counted.
     - frames
   * - R16
     - A scan-shift SDC that times only the chains leaves the functional
       ports unconstrained, and false paths would be blankets.
     - minor
     - The shift mode keeps every port delay and crossing bound, and removes
       functional paths only by case analysis.
     - sign-off early check in both modes
   * - R17
     - The east half held the 4 x 4 array, both list macros and the solver at
       about 88% density, and pixel pins 2 and 3 lie east of the result pins.
     - serious
     - The list macros join the north row, the solver sits in the middle,
       regions stay at or under 65%, and the pixel input registers take both
       pin groups on a ``clk_isp`` branch.
     - first placement's density map, floorplan check
   * - R18
     - IR drop over the map and hash array (24 mW in about 10,000 um2) comes
       to 2% to 4% with coarse feeds.
     - minor
     - Denser M7 to M9 straps over the array, stated feed points, and a first
       measure at placement.
     - sign-off drop check (fails, an estimate on typical SRAM power)
   * - R19
     - 50 cycles were budgeted for result beats, where 512 targets need 512
       beats.
     - minor
     - Target beats leave during the second pass from the list's spare read
       port, and only the pose follows the last solve. From release 1.1 the
       target beats follow the commit (E1), and the solve-cycle count ends
       when the pose is registered, so the beats no longer count.
     - workload
   * - R20
     - Comparing both halves of each way reads all eight hash macros and
       leaves no half free for a load write.
     - minor
     - Only the addressed half is read.
     - load_probe
   * - R21
     - The size estimate summed to 87,000 cells before about 10,000 hold
       buffers, so four lanes place near 100,000 to 110,000 cells.
     - serious
     - The RTL is written for area, and the first synthesis decides the
       planned size.
     - first synthesis record
   * - S1
     - Exact side lengths give a different key for a triplet measured one
       step off the map, so nearly every real target misses.
     - serious
     - Sides are quantized in steps of 2^``SIDE_SHIFT``, and the host inserts
       each map triplet under every key that its sides can reach within the
       measurement tolerance. A probe stays a single probe, so no cycle is
       added.
     - poses
   * - S2
     - Three map targets that are each other's nearest neighbors have the
       same sorted sides, so their entries collide and one observed target
       takes another's map target.
     - serious
     - The key is the side opposite the target followed by the two adjacent
       sides in sorted order, and more than one hit counts as no match.
     - poses
   * - S3
     - The first complete load after every core reset was discarded, because
       the parser dropped beats up to the next ``ld_last``.
     - serious
     - ``ld_first`` marks headers, and after a reset only beats before the
       next ``ld_first`` are dropped.
     - reset_core
   * - S4
     - After a line-buffer overflow, the lower part of a target finds no run
       above it and starts a clean blob, which is emitted about a pixel off.
     - serious
     - The front end keeps the column of the first run dropped on a line, and
       taints every run of the next line that reaches it or lies beyond it.
     - overflow
   * - S5
     - An asynchronously asserted reset reaches synchronous logic, SRAM write
       enables, neighbors in ``clk_cfg`` and ``pixl_tready`` at any time
       relative to their clocks, untimed.
     - serious
     - Every reset is synchronized on assertion as well as release, in each
       domain that it affects, so it changes only on that domain's clock and
       is timed like any other register output.
     - reset_core; sign-off's constrained and crossing checks
   * - S6
     - The target list was released by the solver alone, so the next frame
       overwrote it while back-pressure held the result sender.
     - serious
     - The list is released when both the solver and the result sender have
       finished. Targets that find the stereo queue full meanwhile are
       dropped, counted and flagged.
     - backpressure
   * - L1
     - At one lane, pass 1 offers a match every two cycles to a lane that
       retires one every four. The 512-target frame of the workload has 62
       matches, so the slowdown is never run, and a lane without a ready
       check would drop every other match.
     - serious
     - Key issue is throttled before the key register to one entry in any
       four cycles a lane, in the RTL and the model, so the hit vector still
       follows its key by four cycles and no match meets a low ready, which
       an assertion checks.
     - burst (frame of 512 matched targets, ``solve_cycles``)
   * - L2
     - One lane was expected at 105,000 to 113,000 synthesized cells, above
       the 110,000 that one level is known to fit, and the first outline
       would start near 72%.
     - serious
     - The block stays one level. The one-lane synthesis gave 102,716 cells,
       and the outline is derived again from it at 62%.
     - lane count record, floorplan check
   * - L3
     - 64 targets on a frame's last line keep the list held for about 49 us,
       nine line times of the next frame without blanking, and targets
       beyond the four that the stereo output queue holds are dropped.
     - minor
     - The specification states the window, that 50 us of frame blanking
       removes the drops, and that drops are counted and flagged.
     - burst (frame closing targets while the list is held), workload
   * - L4
     - A frame cut short by ``tuser`` while the list is held can count about
       41,900 cycles from its last target, above the budget.
     - minor
     - The budget applies to complete frames, and a cut frame's count is
       reported as measured and checked against the model.
     - frames (two cut frames, each count checked exactly against the
       model); a cut frame behind a held list is no longer run in release
       1.1, as ``doc/verification.rst`` says
   * - E1
     - Ten targets close on lines 100 to 200, a run starts, and its pass 1
       writes the map coordinates over the neighbor fields of all ten
       entries. A target on line 400 cancels the run, and its scan and the
       next pass 1 read neighbor fields that now hold map coordinates, so
       the committed pose comes from wrong matches. This happens in nearly
       every frame whose targets close on more than one line.
     - serious
     - The entry keeps its neighbor fields through matching. The rank
       distances narrow to 19 bits in the same order-preserving format, pass
       1 writes a 10-bit map index and a matched flag, and passes 2 to 16
       and the target beats read the model coordinates from the map by that
       index. A map word accepted during a run is seen from the next pass
       on.
     - every small frame of the bench (each later target cancels a run
       after its pass 1, results and counts checked against the model), the
       timed frame of ``poses`` (cancels in pass 8, in solve 12 and after a
       finished run), ``load_probe`` (a matched map word rewritten during a
       run)
   * - E2
     - Frame N holds its list for about 49 us after its last line, and frame
       N + 1, with no blanking, has four targets on lines 1 and 2. They wait
       in the stereo output queue, and their pose comes about 40,150 cycles
       after they were triangulated, while a count from the indexer's
       acceptance reads about 3,700 and passes.
     - serious
     - Each target is stamped as it enters the stereo output queue, and the
       count runs from the last stamp. No schedule at one lane can meet the
       goal for such frames, so it applies to complete frames that start at
       least 50 us after the previous frame's last line, the blanking that
       the drop rule already asks for.
     - ``burst`` (a complete frame after a held list without blanking, its
       count checked against the model and the measured wait) and
       ``workload`` (frames after 50 us of blanking, held to the goal)
   * - E3
     - A run finishes on line 1,005 of 3,000, and a start of frame on line
       2,999 cuts the frame. A cut that cancels the run makes the rerun hold
       the list into the next frame, where targets beyond the queue of four
       are dropped, although no target changed the run.
     - minor
     - Only a target cancels a run. A cut whose closing blobs give no target
       commits the finished run, and the header is flagged short.
     - ``frames`` (a cut after a finished run, and a cut whose closing disk
       gives a target and cancels the finished run)
   * - E4
     - The change states a bound of 37,284 cycles where the budget table
       gives 37,248, and the budget paragraph still speaks of the larger of
       two counts.
     - minor
     - 37,248 is the plan's sum of scans, passes and solves, and the model's
       37,284 adds 10 cycles of pass 1 pipeline and 26 of hand-overs. The
       field holds one count. With the pair read of release 1.1 the model
       gives 37,316.
     - the model's cycle count in the Solver cycles section of the
       budgets
   * - G1
     - A macro gated by ``ICGx1``, the cell of the register gates, gets a
       clock slew of 325 ps at SS. With a 40 ps input slew the cell drives
       the 25 fF clock pin and about 3 fF of wire in 159 ps, past the kit's
       320 ps limit and beyond the SRAM tables, which end at 227 ps, so
       sign-off fails on slew and every macro arc is timed on extrapolated
       values. The gate's enable is also checked 159 ps ahead of the macro
       clock, which takes about 169 ps of the +210.6 ps that the probe's
       address and enable path has in release 1.1.
     - serious
     - The SRAM wrappers use ``ICGx4``, which drives the same load in 62 ps
       with an 86 ps slew. The enable paths then lose about 68 ps, as the
       Budgets section of the specification derives, and the probe's address
       and enable path keeps about +143 ps.
     - sign-off slew, capacitance and setup checks; probe slack check, which
       reports the enable paths into the hash and map macro gates
   * - G2
     - The chip enables, and with them the macro gates, were said to be 0
       and known throughout a reset. They come from registers with a
       synchronous reset, so after a power-up they are unknown until the
       first edge that samples the core reset, and a gated macro clock can
       carry unknown pulses up to that edge.
     - minor
     - The specification states that the enables are 0 and known from the
       first edge at which the core registers sample the reset (the third
       ``clk_core`` edge with ``rst_core_n`` low, behind the two-stage
       synchronizer), that the gates are closed from the next edge,
       and that a macro gate is not opened by the reset, because a macro has
       no reset.
     - four-state reset runs on the RTL, the synthesized and the routed
       netlists, which watch every macro's ``ce_in`` and ``clk`` from the
       fourth edge in reset
   * - G3
     - The gating was said to lower the static IR drop, while the drop limit
       of the specification counts a fixed 1.5 mW for each macro.
     - minor
     - No change of design. Sign-off computes the drop at the power of the
       workload activity and adds the 1.5 mW of each macro on top, so the
       clock-pin power that the gates remove does lower the drop.
     - sign-off IR drop check, with both rails before and after in the run
       record
   * - A1
     - The outline was taken from the synthesis total of 27,935.6 um2 less
       the macros' LEF area (13,104.1 um2), but that total holds the macros
       at their Liberty area (12,666.4 um2; ``fakeram7_128x64`` is 343.985
       um2 in Liberty and 361.15 um2 in the LEF). The standard cells are
       15,269.2 um2, not 14,831.6, and a 568-row core (47,701 um2) would start
       at 62.7%.
     - serious
     - The standard cells are the synthesis total less the macros' Liberty
       area, and the macros count at their LEF footprint. The core has 576
       rows (315.36 x 155.52 um, 60.9% at the start), and the die is 319.68 x
       159.84 um (51,098 um2), the specification's outline goal.
     - floorplan check on the floorplan database; sign-off goal
       ``die_area_um2``
   * - A2
     - The floorplan check held the placed design, taps and placement
       buffers included, to 62%. Release 1.2's placed cells (30,530 um2) read
       62.2% of the 576-row core, so the check would fail on every landing,
       while the sizing rule measures the netlist at the floorplan.
     - serious
     - Sizing and check use one measure: the netlist with its scan flops and
       the macros over the core, on the floorplan database before taps, at
       most 62%, with the next smaller outline by the rule above 62%. The
       utilization after placement is reported, not held.
     - floorplan check in CI, seen to fail on the release 1.2 outline (57.7%
       of the 592-row core)
   * - A3
     - The chain rules (every flop on a chain, one domain each, no
       synchronizer first stage at a chain end, the gate on ``scan_out``)
       were checked on the placed DEF. Chains stitched again after the clock
       tree would land unchecked, and a chain ending on
       ``u_cfg.u_sync_thr_l.stage1`` would pass, because the chain script
       had no first-stage rule.
     - serious
     - The chains are stitched once, after the clock tree and before the
       hold repair, and each SI stays on its own QN until then. The chain
       rules, the first-stage rule included, are checked in CI on the final
       database.
     - ``make check-chains`` in CI, seen to fail on a chain ending on a
       first stage; scan shift simulation of every chain
   * - A4
     - ``flow/cts_repair.tcl`` sources ``flow/macro_hold.tcl``, which was not
       among the clock tree stage's inputs, and a stitch sourced the same
       way would be missed too. A change to either left the clock tree
       database as it was, so an incremental build and a clean rebuild could
       differ.
     - minor
     - Every script that the clock tree stage runs is among its inputs.
     - clean rebuild of the release commit, whose DEF equals that of the
       recorded layout
   * - P1
     - The ECO froze M6 to M9. The nets that the change touches
       (``pose_valid``, the solver's committed flags, a core reset leaf,
       the read address and the read data D nets) run 60 to 200 um between
       ``u_pose`` and ``u_cfg``. An ECO round that rips up and reroutes each
       touched net whole, and a router that moves neighbouring wires and
       clock trunks on M4 to M7 even when they are marked fixed, would fail
       the frozen layers check.
     - serious
     - The changed nets are routed in a session in which every other net is
       held as special wiring, and their wiring is spliced into the
       database. New connections stay on M5 and below where their length
       allows. The frozen layers are M8, M9 and every layer that the routed
       change leaves alone, read from the result, and the ECO note names the
       layers that change.
     - release 1.5 (``doc/eco.rst``): the routing session holds every
       untouched net, and the comparison finds 28 of 118,998 nets changed,
       all of them touched. M1 to M6 and V1 to V5 change, and the sign-off
       ``frozen`` check of ``eider_rtt_eco1`` holds V0, V6, M7, V7, M8,
       V8, M9 and V9 with the base layers
   * - P2
     - Spare cells taken in through the netlist are removed by the floorplan
       step's dead-logic sweep, which keeps only cells that drive a port, a
       macro or a marked cell. A spare flop with D tied and QN open is not
       marked, so every spare flop would be removed and the release would
       ship none. Spares written into the RTL serve no function of the RTL.
     - serious
     - ``flow/spare_cells.tcl`` creates the groups in the floorplan hook
       right after the sweep, so that the floorplan database and its
       measure count them, and places and fixes them on their tiles after
       the macros and taps and before global placement. Each spare flop has
       SE on ``scan_en`` and SI on its own QN until the chains are stitched.
     - floorplan check and ``make check-spares``, which count the spare
       cells by kind on the floorplan and final databases, seen to fail on a
       floorplan DEF with one group removed
   * - P3
     - The change was sized at 12 to 16 cells, found as the difference of two
       syntheses. A fresh synthesis keeps register names only, and word
       0x134 is missing from the read multiplexer of bit 26, which was
       constant 0, so no select net exists to reuse. A hand patch needs
       capture flops with enable and reset, a word decode with the read
       enable and an OR into each read data bit. A ``clk_cfg`` spare flop
       would miss half of the one-cycle ``pose_valid`` pulses.
     - serious
     - The ECO is an explicit list of gates on named spare cells and existing
       nets, connected by a script by query and proved by equivalence
       against the patched synthesis. Every group holds six NAND2 and six
       NOR2, and a tile with registers of two domains gets two spare flops
       of each.
     - release 1.5 (``doc/eco.rst``, ``runs/eco_1.rst``): 14 spare cells
       in three groups and two moved D pins, proved by sign-off's
       equivalence check of ``eider_rtt_eco1`` against the patched
       synthesis, and the bench of the patched copy
   * - P4
     - The spare gates first planned (``NAND2xp5``, ``NOR2xp33``,
       ``AOI22xp5``, ``OAI22xp5``, ``XOR2xp5``, ``HB1xp67``) are all barred
       by the flow. Their output limit is about 23 fF, and ``HB1xp67`` gives
       10 to 14 ps of hold delay at FF against 29 to 34 ps for ``HB4xp67``.
     - minor
     - The groups hold ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``,
       ``XOR2x1`` and ``HB4xp67``, 3.7 um2 a group and 272.5 um2 in all,
       which starts at 61.48% of the core.
     - floorplan check of the starting utilization; sign-off's electrical
       check
   * - P5
     - The clock report groups registers by the first part of the instance
       name, so top-level spare flops would form one unit spread over the
       whole die, held to 60 ps where units already reached 57.0 ps.
     - minor
     - The clock report counts each spare flop with the unit that holds most
       of the other clock pins on its leaf net.
     - clock report on release 1.4
   * - P6
     - The cell class table fails on a cell that fits no class, and the
       spare cells fit none.
     - minor
     - The table has a class for spare cells.
     - ``make cell-classes`` on release 1.4
   * - P7
     - The distance from a tile's center to its corner was given as about
       17 um, which is the straight line. Wires run along x and y, so the
       worst case is about 24 um, and more where a halo or channel pushes a
       group off center.
     - minor
     - Distances are given as wire distance (x plus y). A group that its
       tile's macros push off center takes a narrow box in a pin channel.
     - the derivation of the grid in the floorplan document (worst 25.08 um
       on release 1.4)
   * - K1
     - FRAME_HEIGHT 2 with 16-beat lines and the right feed 20 beats behind.
       The block stalls the right feed for 13 cycles, so the skew as
       accepted grows to 33 beats. A reset falls between the two starts of
       frame of frame F, and after it the left start of frame F + 1 is
       accepted before the right start of frame F, which then joins the
       pair of F + 1.
     - serious
     - No fix. The case breaks the pairing bound, which counts beats as
       accepted: the second start of frame must come before the first
       feed's next one. The interface states that a stall of the trailing
       feed adds to the skew and that frames must be longer than it.
     - none; the bound is stated in the interface (Pairing)
   * - K2
     - ``rst_isp_n`` reached the read side of both crossings through its
       ``clk_core`` synchronizer in under 3 ns, while ``tready`` fell only
       with the ``clk_isp`` synchronizer, up to 10 ns later, so beats were
       accepted with the read side in reset.
     - serious
     - ``u_rst_isp_core`` asserts only after the second stage of
       ``u_rst_isp`` has been passed back to ``clk_core``, as the core reset
       does for ``rst_core_n``.
     - none; the read side's reset cannot be seen at the pins
   * - K3
     - ``rst_isp_n`` and ``rst_core_n`` overlap while a pair is open, which
       clears the pairing unit. If the ISP goes on streaming, the right
       start of frame of that frame opens a pair of its own after the
       release, and later frames pair off by one.
     - serious
     - No fix in the design, because the pairing unit must start from a
       known state after a reset of both domains. The interface asks you to
       restart both feeds with a start of frame after a reset of both
       domains together.
     - none; the rule is stated in the interface (Pairing)
   * - K4
     - Each camera's core side takes ``FRAME_HEIGHT`` when its own start of
       frame reaches it, up to the skew apart, so a write or ``rst_cfg_n``
       between the two gives the two frames of one pair different heights.
     - minor
     - No fix. Later frames pair as usual. The interface says that a
       change between the two starts of frame can apply to one camera's
       frame and not the other's.
     - none
   * - K5
     - ``rst_isp_n`` cuts the two cameras at lines up to the skew apart, so
       a blob that crosses the lagging camera's cut line closes early and
       can still pair with the other camera's whole blob.
     - minor
     - No fix. A frame cut by a reset keeps its run, as before the repair,
       and its packet is flagged *short*.
     - none
   * - K6
     - The specification said that the pixel ready registers clear at the
       ``clk_isp`` edge after the synchronizer sets, which would accept a
       beat at that edge with the core in reset.
     - minor
     - The specification now says that ``tready`` is the ready register
       ANDed with the inverse of the synchronizer's second stage, both
       registers in ``clk_isp``, so it falls just after the edge at which
       the stage sets.
     - bench run ``reset_core`` (``tready`` against ``ld_ready`` over twelve
       core reset pulses)
   * - K7
     - The interface promised an empty frame whenever a camera's frame did
       not reach the core, but when neither camera's did, no frame is
       balanced and that ISP frame gives no packet.
     - minor
     - The interface now gives both outcomes.
     - bench run ``reset_isp`` (the empty frame of a split pair)
   * - K8
     - Lines and frames gave no rule for a cut entry that arrives after a
       frame has ended.
     - minor
     - The front end section says that it leaves the core side idle.
     - none
