Eider-RTT verification
======================

The top-level testbench (``tb/eider_rtt_tb.sv``) drives the pins of
``eider_rtt`` and checks every result packet, status register and port
handshake against the reference model. It never looks inside the design, so
it runs unchanged on the RTL and on every netlist. Each run replays a case
that ``model/gen_cases.py`` writes under ``tests/cases/bench/RUN/``: the pixel
beats of both feeds with their timing, the load commands, a sequence of
configuration accesses, resets and waits, and the packets that the model
expects. The generator builds each scene with ``model/eider/scene.py`` and
runs it through ``model/eider/top.py``, which chains the unit models frame by
frame, so the bench itself computes nothing but simple bounds.

Running the bench
-----------------

.. list-table::
   :header-rows: 1

   * - Command
     - Effect
   * - ``make cases``
     - Regenerates every run's case files from the model (about 12 s)
   * - ``make bench``
     - Runs all twelve runs in the simulator and prints ``bench: N passed,
       N failed``
   * - ``make bench-RUN``
     - Runs one run in the simulator, with its log on the screen
   * - ``make bench-verilator``
     - Builds the bench once in Verilator, as sign-off does, and times every
       run

Logs are written to ``build/bench/RUN.log``. Every run ends with the line
``BENCH PASS`` or ``BENCH FAIL``, and a failing run also raises ``$error``
with the number of failed checks. A run is selected by ``+test=RUN`` and
takes its ``clk_core`` period from ``+period_ns`` (0.909 ns when absent).
You must regenerate the cases whenever a unit model changes, because the
expected packets are the model's. The cases are committed, so that the bench
runs from a clean checkout without Python.

Clocks, resets and timing
-------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Stimulus
   * - ``clk_core``
     - ``+period_ns``, high for the period rounded down to 1 ps and halved
   * - ``clk_cfg``
     - Toggled on every rising edge of ``clk_core``, so it rises on every
       other one at twice the period
   * - ``clk_isp``
     - 5.0 ns, first rising edge at 1.313 ns, asynchronous to the others
   * - ``rst_core_n``, ``rst_isp_n``, ``rst_cfg_n``
     - Low from time 0 to 120 ns, then as each run's sequence says
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - Held low

Every input is driven 50 ps after the clock edge of its domain, and every
output is sampled through a clocking block just before the edge. This keeps
Verilator and the simulator in step, because Verilator resumes an initial
process after the updates of the edge that woke it. No output is judged
before 60 ns, by which time every domain is in reset, so netlist runs from
random states are judged only after reset has acted.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Result packets
     - Every beat equal to the model's, ``tuser`` and ``tlast`` included,
       except the solve cycles of pose beat 0
   * - Solve cycles
     - Between the model's iteration cycles and the bound below, and no more
       than the cycles measured at the pins since the frame's last target
   * - Result stream
     - A beat offered and not taken is offered again unchanged in the next
       cycle, except around a core reset
   * - Packets and resets
     - After a core reset the next packet starts a new expected segment,
       with a frame count of 0; a packet in progress is compared up to the
       cut
   * - Ports in reset
     - ``ld_ready`` and ``res_tvalid`` are low from the fourth ``clk_core``
       edge of a core reset; both ``tready`` are low from the fourth
       ``clk_isp`` edge of a pixel reset, or from the fourth ``clk_isp`` edge
       after the core has been in reset for three cycles; every
       configuration ready and valid is low from the fourth ``clk_cfg`` edge
       of a configuration reset
   * - Unknown values
     - No ready or valid output is unknown once checks have started
   * - Configuration port
     - ``awready`` equals ``wready``; ``bvalid`` and ``rvalid`` come in the
       cycle after the accepting edge; ``bresp`` and ``rresp`` as expected
   * - Status registers
     - Equal to the model's counters at the points the sequence reads them.
       ``LAST_SOLVE``, which depends on arrival timing, must equal the solve
       cycles of the last packet
   * - Figures
     - ``stall_beats`` of the workload run must be 0. ``solve_cycles`` of
       the matched frame of the burst run must be at most the goal at the
       ``LANES`` for which the cases were written (below)
   * - Watchdog
     - A run that lasts longer than twice its stimulus plus 200 us ends with
       ``BENCH FAIL``

The solve cycles of a frame count from the acceptance of its last target,
which depends on how the stereo unit and the neighbor scans interleave, so
the bench compares them with a bound. The bound is the model's tail (twice
the longest neighbor scan, plus pass 1, plus the 16 iterations) plus 128
cycles, plus the ``clk_core`` cycles that the bench measured on the feeds
from the end of the line of the frame's lowest target to the end of the
frame. The lowest target's line is the line of its centroid less one, which
can only be earlier than the line on which it closed, so the bound errs
towards large. The bench also counts the ``clk_core`` cycles from the end of
that line to the edge that takes pose beat 0, which must hold the whole
count. The lower end, the model's iteration cycles, shows that the 16-bit
field holds the count, because a narrower field that wrapped or saturated
would read under it.

The goal for ``solve_cycles`` comes from the ``LANES`` that the model used
for the cases, which the generator writes into ``seq.hex``. It is the budget
table's sum (1,040 cycles of scans, pass 1 at no less than 1,050 cycles, 15
passes of four cycles per lane slot and 18 of pipeline, and 16 solves of
220), which gives 37,616 at one lane. At four lanes it is the 14,000 of the
specification. Cases written for other lanes than those of the RTL fail
anyway, because every status read compares ``LAST_PASS`` with the model's
pass length.

Case files
----------

Each file starts with one comment line naming the generator, followed by
whitespace-separated hexadecimal numbers.

.. list-table::
   :header-rows: 1

   * - File
     - Records
   * - ``pixl.hex``, ``pixr.hex``
     - One per line of pixels: mark, idle ``clk_isp`` cycles before the first
       beat, flags (bit 0 ``tuser`` on the first beat, bit 1 ``tlast`` on the
       last), number of beats, then the beats' ``tdata``
   * - ``load.hex``
     - One per beat: idle ``clk_core`` cycles before it, flags (bit 0
       ``ld_first``, bit 1 ``ld_last``), ``ld_data``
   * - ``res.hex``
     - ``1 K`` starts a packet with K alternatives, each given as its number of
       beats, the two feed events of the wait window (record times two, plus 1
       for the last beat), the model's tail and lower bound, flags (bit 0
       gives the solve figure, bit 1 reports the cycles), then one line per beat
       with ``tuser`` in bit 0 and ``tlast`` in bit 1 of the first number;
       ``2 N C`` ends a segment at a core reset, of which N packets must have
       completed and one must be cut when C is 1
   * - ``seq.hex``
     - The operations below, one a line

A packet with several alternatives is matched against the one whose header
equals the received header. The backpressure run uses this mechanism for the
targets kept at the stereo queue, with a single alternative today.

.. list-table:: Sequence operations
   :header-rows: 1

   * - Code
     - Arguments
     - Operation
   * - 00
     -
     - End of the run: every expected packet must have arrived
   * - 01
     - address, data, strobe
     - Write and expect OKAY
   * - 02
     - address, value, mask, response
     - Read and compare under the mask
   * - 03
     - count
     - Release that many more frames on both feeds
   * - 04
     -
     - Wait until both feeds have sent every released frame
   * - 05
     - count
     - Release that many more load beats
   * - 06
     -
     - Wait until every released load beat has been taken
   * - 07
     - count
     - Wait until that many packets of the segment are complete
   * - 08
     - ns
     - Wait
   * - 09
     - mark
     - Wait until both feeds have reached the pixel line with that mark
   * - 0A
     - domains, alignment
     - Assert resets (bit 0 core, bit 1 pixel, bit 2 configuration); alignment
       1 asserts 0.3 ns before a ``clk_core`` edge with ``ld_valid``,
       ``ld_ready`` and both ``tvalid`` high, alignment 2 asserts 0.3 ns
       before a ``clk_cfg`` edge with a transfer pending
   * - 0B
     - mode
     - ``res_tready``: 0 high, 1 random (three quarters high), 2 low, 3 low
       from the next header beat
   * - 0C
     - packet, beats
     - Wait until that many beats of the packet have been taken
   * - 0D
     - address, data
     - Start a write without waiting for it
   * - 0E
     - address, packet, values
     - Read and expect the value that belongs to the alternative the packet
       matched
   * - 0F
     - stall limit
     - Count stalled pixel beats, and print and check ``stall_beats``
   * - 10
     - us
     - Watchdog
   * - 11
     - address, data, old value
     - Write and read one register in the same cycle
   * - 12
     - domains
     - Release resets
   * - 13
     -
     - Wait for the started write, which must be answered OKAY
   * - 14
     - frame
     - Check that both feeds are inside that frame
   * - 15
     - lanes
     - Print ``solve_cycles`` of the packet that gives the figure, and check
       it against the goal at these lanes
   * - 16
     - address
     - Read ``LAST_SOLVE`` and expect the solve cycles of the last packet

Scenes
------

Most runs use frames of 384 x 40 pixels seen through a calibration of a
400-pixel focal length and a 4,000-step baseline (``CAL_FB`` = 1,600,000),
with disparities of 90 to 120 pixels and a disparity window of 80 to 130.
Targets are Gaussian blobs of peak 650 to 900 and sigma 1.0 to 1.25 pixels on
a background of 40 with pixel noise of sigma 5, and thresholds are 200. The
placement keeps every pair of blobs at least 10 pixels apart in both images
and keeps any two targets within a row band of each other from becoming
candidates of the wrong partner. Runs that need exact moments draw flat
disks instead, which noise cannot reach. Lines carry about 10% blanking, as
a 4,000 x 3,000 feed at 60 frames/s does, and frames are two lines apart.
The feeds are described line by line, so a frame can have lines of
different lengths, a last line without ``tlast``, or a left feed that starts
later and trails the right one through the frame.

The burst run draws flat disks of radius 2.3 pixels, and its map holds the
targets exactly as the model measures them, hashed under their exact keys
with ``SIDE_SHIFT`` = 0. A map of 512 targets fills half of the hash, so the
generator redraws the few staircase targets whose triplets would overflow a
set or repeat a signature in it, until every one of the 512 has a way of its
own.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 38 30 20

   * - Run
     - Drives
     - Checks
     - Covers
   * - workload
     - Tables loaded in full, five 384 x 40 frames at the full feed rate, one
       2048 x 160 frame with 512 targets, and one more small frame after
       50 us of frame blanking. The wide frame holds 503 targets in a
       staircase of 32 columns and ends with eight targets on line 155, two
       of them at disparity 90 behind the wall
     - Every packet; ``FIGURE stall_beats`` = 0; the solve cycles of the
       512-target frame reported; entry 509 matched, with entry 511 as its
       first neighbor; no target of the last frame dropped; status
     - R3, R4, R6, R19
   * - burst
     - 64 disk targets closing on one line of a 2048 x 32 frame, then 64
       closing 16 to a line on four lines of a 1024 x 32 frame, with a window
       of 95 to 115 pixels and ``PAIR_LINES`` = 0. ``SIDE_SHIFT`` is 0 and
       the hash holds each triplet under its exact key alone, with sides of
       225 to 2,059 steps. Then new tables and the matched frame: 1024 x 98
       pixels with 496 targets in a staircase of 36 columns, about six
       closing on each line, and 64 closing on the last line, whose last five
       lines are 2,048 pixels wide. Once its header is out, a 384-pixel frame
       that closes six targets on line 5 and is cut in line 6 by the next
       start of frame, and a frame that closes four targets after the list is
       released
     - Every packet, with the solve cycles reported; all 64 targets of the
       second frame matched, which a side root one step off would lose; all
       512 targets of the matched frame matched, and ``FIGURE solve_cycles``
       of that frame at most the goal; the cut frame with three targets, the
       short and dropped flags, ``TARGETS_DROPPED`` = 3 and its solve cycles
       within the model's bounds; the last frame with all four targets;
       status
     - R1, R2, S6
   * - rows
     - One row with targets at disparities 84, 104 and 126 pixels, a crossed
       pair on another row, and a row with disparities at both ends of the
       window; then a frame with ``PAIR_LINES`` = 1 whose right feed leads by
       two lines, with four pairs whose blobs close one line apart
     - Targets at all three depths and none from the crossed pair; all four
       pairs of the skewed frame, which need the right line end numbers
       while those beats wait; packets; pair rejects
     - R5
   * - overflow
     - 1024 x 40 frames: a comb line of 300 runs with a round target at the
       first dropped column and clean targets below it, shapes whose runs move
       every line, a U, a comb and a W whose arms merge, 70 bars open at once, a
       block that saturates ``m00``; a frame of 4,160-pixel lines with targets
       at and beyond column 4,096; a frame of 1,419 lines, one beat long down
       to a bar of five 2,048-pixel runs from line 1,413, with thresholds of 0
       and ``ECC_LIMIT`` = 0xFFFF; then a clean small frame
     - Packets with run and slot overflow flags; run drops, slot drops and
       tainted blobs; columns from 4,096 on ignored; the bar as one target,
       whose shape test needs bit 43 of ``y * swx`` in ``m11``
     - R6, R11, S4
   * - reset_core
     - A core reset at line 8 of a frame, 0.3 ns before an edge with
       ``ld_valid``, ``ld_ready`` and both ``tvalid`` high, with a packet held
       after three beats and a wrong hash load in progress; after it the rest
       of that load and a full hash load. A second core reset with a map load
       and a frame start offered while in reset, and a status read during it
     - The cut packet up to the cut; packets after each reset from frame count
       0 and the identity pose; ``LOAD_ERRORS`` = 1; the reloaded tables in
       use; ``STATUS`` = 0 in reset; ports held in reset
     - R7, R8, R9, S3, S5
   * - reset_isp
     - Thresholds of 150 and 160 with wide blobs; a pixel reset in a 4 us gap
       after line 20, then a pixel reset between frames with the next frame
       start offered
     - The cut frame as a short frame of 21 lines; the following frames with
       the written thresholds; ``SHORT_FRAMES``
     - R10
   * - reset_cfg
     - Register port checks (``ID``, unmapped read, strobe, write and read in
       one cycle); a configuration reset during a write; a disabled frame;
       frames with the reset values after enable; a second reset with a write
       offered in its first cycle; rewritten values, each read back
     - No packet for the disabled frame; reset-value frames closed short by
       the next frame start; the first write after the reset applied; packets
     - R10, S5
   * - load_probe
     - A hash load during the frame that needs it; eight rounds of rewrites of
       every word of the sets that a frame probes, around its end, followed by
       the entries of the next frame; five load protocol errors on map words
       that the next frame reads, and a command of zero words
     - Matches of each frame; ``LOAD_ERRORS`` = 5; the map words that the
       errors left
     - R13, R20
   * - degenerate
     - Hot pixels, an empty frame, pairs of disparity 0, -6 and 0.2 pixels,
       unmapped targets, a triangle with one target missing from the hash,
       three collinear disks, and 16 targets at depths of 400,000 to 516,000
       steps with their own hash
     - Zero targets, two matches, pivot floor, unchanged pose and same cycle
       count on failed frames; coordinates above 400,000
     - R12, R14
   * - frames
     - A normal, a short (26 lines) and a long (52 lines) frame; writes of
       seven registers at line 18 of the next frame; a frame cut by the next
       start of frame after half of line 20, with ``PAIR_LINES`` = 0 and a
       target open across the cut; a last frame with no start after it;
       random ``res_tready``
     - Short and previous-long flags; the frame in flight unaffected by the
       writes and the next one using them; the cut frame with 21 lines in
       both cameras, so that its open blobs still pair; the last packet
     - R15
   * - poses
     - Five noisy views (noise sigma 7) from poses drifting by up to 0.4 degrees
       and 60 steps, with a hash built with a tolerance of 8 steps, and an
       equilateral triangle of 400-step sides in view
     - At least 70% of the targets matched in every frame; no triangle target
       matched to another's map target; packets
     - S1, S2
   * - backpressure
     - ``res_tready`` held low from the header of a frame until the next frame
       of ten unmapped targets has been sent, then a normal frame
     - The held packet unchanged; the next frame with three targets and the
       dropped flag; ``TARGETS_DROPPED``
     - S6

Each run also checks the ports held in reset at the initial reset. Finding
R16 to R18 and R21 are covered by the flow and sign-off, not by the bench.

Targets dropped while the list is held are covered twice: in the burst run
the solver's own passes after the matched frame hold the list, and in the
backpressure run ``res_tready`` does. A frame is cut in the middle of a line
in the frames run, with no list held, and at the start of a line in the
burst run, while the matched frame's list is held.

Results
-------

All twelve runs were run on the RTL and the model at one lane, in Verilator
and in the simulator, and pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - ``stall_beats``, workload
     - 0
     - 0
   * - ``solve_cycles``, matched frame (burst)
     - at most 37,616
     - 36,514 (model 34,179 to 36,768)
   * - Solve cycles, 512-target frame with 62 matches (workload)
     - below the bound
     - 36,663 (model 34,179 to 36,770)
   * - Solve cycles, 64 targets on one line (burst)
     - below the bound
     - 41,860, of which most is the wait for the frame's end
   * - Solve cycles, 64 targets on four lines (burst)
     - below the bound
     - 8,627
   * - Cut frame while the list is held (burst)
     - 3 targets, 3 dropped, short and dropped flags; cycles within the
       model's bounds
     - as expected; 3,676 cycles (model 3,639 to 3,681)
   * - All runs in Verilator
     - under 40 s
     - 37.5 s with ``make bench-verilator``, 53 s in sign-off's bench check

At one lane pass 1 is throttled before a match is known, so a frame of 512
targets takes about as long whether 62 or all of them match. The two
512-target frames differ only by their neighbor scans.

The frames run writes ``PIVOT_SHIFT`` = 0 at line 18 of a frame. The solver
registers it when the frame's first pass ends, as the interface states, so
the frame in flight already carries the pivot-floor flag, and the expected
packet follows that rule.

Note that 64 targets closing on one line give only 16 targets. Each camera's
pending window holds 16 entries, so the first 48 left blobs of the line are
pushed out before any right blob arrives. The model and the RTL agree on
this, and the burst run's second frame shows 64 targets when they close 16 to
a line.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in control logic, and the
bench must catch 26 and 14 of them. Five of the six survivors of the first
draw are now caught by the cases below, each seen to fail on its mutant. The
mutant check after these cases passed, with 30 of 30 and 19 of 20 caught
(mutant 97, which the check found equivalent, is not counted) and mutant 109
left as the one survivor.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the bench missed it
     - Case that catches it
   * - 26, ``u_lab_r.u_moments.y_product[43]`` stuck at 0
     - ``y * swx`` reaches 2^43 only for a run of hundreds of bright pixels
       on a line beyond about 1,000
     - The tall frame of the overflow run, whose bar fails the shape test
   * - 29, bit 5 of ``remainder4`` in the third side's root stuck at 0
     - The remainder has that bit only for quantized sides above 127 steps,
       and a hash built with a tolerance hides a root one step low
     - The burst run, with ``SIDE_SHIFT`` = 0 and exact keys
   * - 92, ``u_lab_r.u_sender.load_marker`` stuck at 1 for ``out_line``
     - The line of a waiting marker beat changes only when the next line
       end is queued behind it, and a line end read one line late changes
       only pairs whose blobs close ``PAIR_LINES`` lines apart
     - The skewed frame of the rows run
   * - 95, ``u_fe_r.u_unpack.is_cut`` stuck at 1 for ``line_started``
     - Every cut frame ended after a complete line
     - The frame of the frames run cut in the middle of line 20
   * - 103, ``u_index.u_scan.two_q`` loaded in every cycle but the start of
       a scan
     - The mutant shows only when a target arrives during a scan of one
       target and becomes the first neighbor of an entry that the scan reads
       after the arrival. No arrival fell that late in a scan
     - The closing line of the workload's wide frame, where entry 509 loses
       its match

The closing line catches mutant 103 as follows. Its eight targets end on line
155, and the stereo unit offers them 260 cycles apart, and the indexer takes
each one at once. By the timing rules of the Neighbor scans section of
Indexer and load port, a scan of one target over 504 to 510 entries then
takes 259 to 262 cycles, so each scan starts later after its target than the
one before, and the scan of entry 510 starts 9 cycles after that target was
taken. Entry 511 is then taken at edge 251 of the scan. An entry read at edge
``E`` has its neighbors decided with the ``two`` input of edge ``E + 2``, so
on the mutant every entry read from edge 249 on also takes 511, and entry
509, which lies behind the wall with 511 as its nearest target, is read at
edge 255. The next scan inserts 511 again, and 509 ends with 511 as both
neighbors and no match. The packet header shows 60 matches where the model
expects 62. You must keep this margin of six edges in mind when you change
the wall, the stereo spacing or the scan pipeline, and ``model/gen_cases.py``
stops when 509 is no longer matched next to 511.

Mutant 109 (the indexer's ``tgt_ready`` ignoring a full target queue) is the
one survivor left, and it cannot be seen at the pins. The queue holds four
targets only while a scan of two targets runs and two more have arrived
during it. Targets arrive at least 260 cycles apart, and a scan of two
targets lasts at most 511 cycles, so that scan has ended before a fifth
target can be offered. The only beat that the mutant takes early is a frame
end, and the indexer then runs the same scans before pass 1 at the same
edges. The stereo queue entry that the frame end frees early is not needed
either, because a target of the next frame that could find the queue full
comes at least 520 cycles after that scan started.

Limits
------

The following are not checked by the bench:

* Which of two orders a load write and a probe take when the beat is accepted
  between a frame's end and its packet header, because the interface leaves
  the order free. The load_probe run rewrites words there only with their own
  values, and loads new words only where the order is fixed.
* The solve cycles of frames other than the matched frame against anything
  tighter than the model's bounds and the cycles measured at the pins.
* The worst hold of the list, which needs 64 targets to pair on the last
  line of a 512-target frame. Only 16 of 64 pair on one line (see above), so
  the matched frame holds the list for less than the 49 us of the
  specification, and 50 us of frame blanking is checked only after the
  workload's wide frame.
* A cut frame whose own count exceeds the goal. The burst run's cut frame
  keeps three targets, and its count is small.
* A frame of more than 512 targets, whose extra targets the list drops,
  because such a frame would take about a sixth of the bench's time. The
  workload's largest frame has exactly 512, so that its solve cycles measure
  the budget.
* ``test_mode``, the scan ports and the clock gates' test enables.
* Changes of ``CONTROL.enable`` while a frame is in flight, which the
  interface forbids.
