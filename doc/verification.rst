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
     - Regenerates every run's case files from the model (about 20 s)
   * - ``make cases-check``
     - Writes the cases into the build folder and fails when they differ
       from the committed ones
   * - ``make bench``
     - Runs every run in the simulator and prints ``bench: N passed,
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
       except the solve cycles of pose beat 0, which the next section covers
   * - Result stream
     - A beat offered and not taken is offered again unchanged in the next
       cycle, except around a core reset
   * - Packets and resets
     - After a core reset the next packet starts a new expected segment,
       with a frame count of 0; a packet in progress is compared up to the
       cut
   * - Ports in reset
     - ``ld_ready`` and ``res_tvalid`` are low from the fourth ``clk_core``
       edge after the third ``clk_isp`` edge of a core reset, because the
       core enters reset only after the pixel ports; both ``tready`` are low
       from the fourth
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
       ``LAST_SOLVE`` must equal the solve cycles of the last packet
   * - Figures
     - ``stall_beats`` of the workload run must be 0, and ``solve_cycles``
       of the workload run must be at most the goal (below)
   * - Ports in a core reset
     - While the sequence turns the check on, both ``tready`` are low at
       every ``clk_isp`` edge at which ``ld_ready`` is low, which with the
       load port idle marks the core in reset. Every stretch in which the
       check is on must see at least one such edge
   * - Feeds not stalled
     - Where the sequence bounds it, each feed sends its released frames
       within twice their stimulus plus a margin
   * - Schedule
     - A reset that the sequence aims at a point of a feed finds the other
       feed where the run needs it
   * - Watchdog
     - A run that lasts longer than twice its stimulus plus 200 us ends with
       ``BENCH FAIL``

A slot of the expected packets can hold several alternatives. The bench
keeps every alternative whose beats so far equal the received ones, so
alternatives that differ in any beat, the pose beats included, are told
apart, and at pose beat 0 it prefers those whose bounds hold the solve
cycles. The packet fails at the first beat that no alternative matches.
The backpressure run uses this for the targets kept at the stereo output
queue, and the load_probe run for a map word rewritten during a run.

An optional slot also offers the next slot's alternatives at its header.
When one of those matches the whole packet, the optional packet is taken
as absent, and every later header of the segment is expected with a frame
count one lower. The scenarios that split a pair with a reset use this for
the frame that lost one camera's image, apart from pair_core_cut and
pair_core_short, in which that frame must give no packet. When optional
slots follow one another, the first also offers the alternatives of each
later slot up to the first one that is not optional, so that any number of
them can be absent, and the frame count is lowered by one for each. No run
has two optional slots in a row at present.

Solve cycles
------------

The count in pose beat 0 runs from the stamp of the frame's last listed
target at the stereo output queue to the registering of the committed run's
pose, as the interface document describes under Frame results. For each
frame the model gives a lower and an upper bound for a last target that
enters an idle stereo output queue. The bounds are equal, so the count is
held exactly, when the last target's neighbor scan cannot meet the scan of
the target before it. That holds for every list of up to about 500 entries,
because the stereo unit sends targets at least 260 cycles apart. For the
two 512-target frames the bounds differ by both scans.

A target that closes while the previous frame's list is still held waits in
the stereo output queue, stamped, until the list is released at the last
beat of the previous packet. The pixel clock, which is asynchronous to the
core, sets that wait. When the previous packet's last beat was taken after
the first beat of the line of the frame's last target, the bench therefore
adds the ``clk_core`` cycles between the two to the upper bound. The line of
a target is the line of its centroid less one, which is never later than
the line on which it closed, so the window errs towards large. Every count
must also be no more than the cycles measured at the pins from the start of
that line to the beat.

.. list-table:: How each frame's count is held
   :header-rows: 1

   * - Frames
     - Check
   * - Every frame of up to about 500 targets whose last target finds the
       previous list released, frames without a target included
     - Exactly the model's count
   * - The 512-target frames of the workload and burst runs
     - Within the model's bounds (36,538 to 37,063 cycles)
   * - Frames whose last target closes before the previous packet has
       ended: the two frames after the matched frame (burst) and the frame
       after the held packet (backpressure)
     - Within the model's bounds plus the queue window

The goal of 37,616 cycles applies to complete frames that start at least
50 us after the previous frame's last line. The generator marks the complete
frames, and the bench measures the blanking at the pins, from the last beat
of the previous frame to the first beat of the frame, so a frame that waited
longer for its release than the stimulus says is still judged correctly. The
first frame of a run has no previous frame, and the goal applies to it. Every
run checks its goal frames, and the workload run prints ``FIGURE
solve_cycles``, the largest count of its goal frames, which are the
512-target frame and the small frame after 50 us of blanking. The goal
comes from the ``LANES`` that the model used for the cases, which the
generator writes into ``seq.hex``. It is the budget table's sum (1,040 cycles
of scans, pass 1 at no less than 1,050 cycles, 15 passes of four cycles per
lane slot and 18 of pipeline, and 16 solves of 220), which gives 37,616 at one
lane. At four lanes it is the 14,000 of the specification.

Case files
----------

Each file starts with one comment line naming the generator, followed by
whitespace-separated hexadecimal numbers. A feed event is a record number
times two, plus 1 for the record's last beat, and the bench takes the
earlier of the two feeds' times for a first beat and the later for a last
beat.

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
     - ``1 K`` starts a packet with K alternatives. Each alternative gives
       its number of beats, the feed events of its last target's line, of its
       first line and of the previous frame's last line (``FFFFFFFF`` for
       none), the model's lower and upper bound, and flags (bit 0 complete
       frame), then one line per beat with ``tuser`` in bit 0 and ``tlast``
       in bit 1 of the first number. ``3 K M`` starts an optional packet
       with K alternatives given in the same way: with bit 0 of M it may be
       absent, and with bit 1 any packet is taken in its place. ``2 N C``
       ends a segment at a core reset, of which N packets must have
       completed and one must be cut when C is 1
   * - ``seq.hex``
     - The operations below, one a line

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
     - lanes, print
     - Check every goal frame against the goal at these lanes, and print
       ``FIGURE solve_cycles`` when print is 1
   * - 16
     - address
     - Read ``LAST_SOLVE`` and expect the solve cycles of the last packet
   * - 17
     - feed, record, beat, accepted
     - Wait until that feed (0 left, 1 right) has presented that beat of
       the record, or had it accepted when accepted is 1
   * - 18
     - feeds, frame
     - The ISP drops that frame on the feeds in the mask (bit 0 left, bit 1
       right): ``tvalid`` falls at once, and the feed goes on with the next
       start of frame
   * - 19
     - feed, record, position
     - Check that the feed has not yet presented beat 0 of the record
       (position 0), is inside it (1), or is in the idle cycles before its
       first beat (2)
   * - 1A
     - ps
     - Wait
   * - 1B
     - ns
     - Wait until both feeds have sent every released frame, and fail for
       each feed that has not within that time
   * - 1C
     - on
     - Check ``tready`` against ``ld_ready`` from now on (1), or stop and
       report the check (0)
   * - 1D
     - record
     - Wait until both feeds have had beat 0 of the record accepted, and
       check that they were accepted at the same ``clk_isp`` edge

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

To keep the runs short, most lines are sent only as wide as their pixels
above the threshold need, with one beat to spare, and in both feeds alike.
A line without such a pixel keeps its full width, because the time of the
idle lines at the bottom of a frame and the top of the next keeps a frame's
first target clear of the previous frame's held list, which the bench would
see as a count outside the model's. Idle lines are sent one beat long only
where that list is free anyway: above the first target of a run's first
frame or of a frame that follows a wait for all packets, below the last
target of a frame whose packet is awaited before the next one, and in lines
that the design drops (after a reset, or beyond the frame height). The
first frame of a run starts 40 ``clk_isp`` cycles after it is released.

The pixel path reset scenarios use frames of 64 pixels a line, 24 lines
(48 in reset_entry, 16 in pair_core_short and pair_isp_short) and
``FRAME_HEIGHT`` equal to that, seen with the principal point at their
center and a disparity window of 6 to 28 pixels.
Each frame holds three Gaussian spots of its own at disparities of 10 to 20
pixels, on lines at least five apart, so that a packet that pairs the left
image of one ISP frame with the right image of another shows in its target
beats. Both tables are loaded empty, so no target matches, every pose stays
the one that the run held when the scenario started, and a frame that gives
no packet changes nothing in the later packets but their frame count. Lines
are sent whole, at 16 beats and 4 idle cycles, or with 40 idle cycles where
a scenario needs line blanking.

The burst run draws flat disks of radius 2.3 pixels, and its map holds the
targets exactly as the model measures them, hashed under their exact keys
with ``SIDE_SHIFT`` = 0. A map of 512 targets fills half of the hash, so the
generator redraws the few staircase targets whose triplets would overflow a
set or repeat a signature in it, until every one of the 512 has a way of its
own.

Frames that aim targets at a phase of a run are drawn as disks with
``PAIR_LINES`` = 0, so that each target is stamped about 177 cycles after the
end of its closing line, three lines below its center (a figure measured on
the RTL for a lone target with the stereo unit idle). The generator takes the
spacing of two stamps from the model's cycle figures (``RunTiming`` in
``model/gen_cases.py``, from ``pose.py`` and ``indexer.py``) and turns it into
whole lines of the frame's width at 5 ns a beat, with the remainder in the
blanking before the first of them.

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
     - Tables loaded in full, then a 1024 x 127 frame with 512 targets: a
       staircase of 503 in 36 columns 24 pixels apart, about four closing on
       each line, seen with a disparity window of 88 to 115, and eight
       targets on line 122, two of them at disparity 90 behind the wall.
       After 50 us of frame blanking, a 384 x 40 frame at the full feed
       rate
     - Every packet; ``FIGURE stall_beats`` = 0; ``FIGURE solve_cycles``
       over the wide frame and the small frame, both under the goal;
       entry 509 matched, with entry 511 as its first neighbor; status
     - R3, R4, R6, R19, E2
   * - burst
     - 64 disk targets on lines 10 to 14 of a 2048 x 32 frame, whose first
       ten lines are one beat long and whose closing line and 16 lines after
       it are 256 pixels wide, then 64 closing 16 to a line on four
       lines of a 768 x 32 frame, with a window of 95 to 115 pixels and
       ``PAIR_LINES`` = 0. ``SIDE_SHIFT`` is 0 and the hash holds each
       triplet under its exact key alone, with sides of 226 to 1,840 steps.
       Then new tables and the matched frame: 1024 x 98 pixels with 496
       targets in a staircase of 36 columns, about six closing on each line,
       and 64 closing on the last line, whose last five lines are 2,048
       pixels wide. Without blanking, a 384 x 16 frame with four targets on
       line 2 and a frame with four targets on line 10
     - Every packet; the burst frame's count exactly the model's and under
       the goal, without the 16 lines after its closing line, which take
       about 6,000 cycles; all 64 targets of the second frame
       matched, which a side root one step off would lose; all 512 targets
       of the matched frame matched; the held frame with three targets, the
       dropped flag and a count that holds its wait for the release; the
       last frame with all four targets; status
     - R1, R2, S6, L3, E2
   * - rows
     - One row with targets at disparities 84, 104 and 126 pixels, a crossed
       pair on another row, and a row with disparities at both ends of the
       window; then a frame with ``PAIR_LINES`` = 1 whose right feed leads by
       two lines, with four pairs whose blobs close one line apart. The
       skewed frame keeps its lines at full width, since the lead is counted
       in lines of 384 pixels
     - Targets at all three depths and none from the crossed pair; all four
       pairs of the skewed frame, which need the right line end numbers
       while those beats wait; packets; pair rejects
     - R5
   * - overflow
     - 1024 x 40 frames: a comb line of 300 runs with a round target at the
       first dropped column and clean targets below it, shapes whose runs move
       every line, a U, a comb and a W whose arms merge, 70 bars open at once, a
       block that saturates ``m00``; a frame of ten 4,160-pixel lines with
       targets at and beyond column 4,096; a frame of 1,419 lines, one beat
       long down to a bar of five 2,048-pixel runs from line 1,413, with
       thresholds of 0 and ``ECC_LIMIT`` = 0xFFFF. Idle lines of the first
       three frames are one beat long
     - Packets with run and slot overflow flags; run drops, slot drops and
       tainted blobs; no overflow flag on the frame of long lines that
       follows them; columns from 4,096 on ignored; the bar as one target,
       whose shape test needs bit 43 of ``y * swx`` in ``m11``
     - R6, R11, S4
   * - reset_core
     - A core reset at line 8 of a frame, 0.3 ns before an edge with
       ``ld_valid``, ``ld_ready`` and both ``tvalid`` high, with a packet held
       after three beats and a wrong hash load in progress; after it the rest
       of that load, the frame's lines from line 12 on as one beat each, and
       a full hash load. A second core reset 1.5 us after
       the last line of a frame, in the run that its last targets started,
       with a map load and the next frame start offered while in reset, and
       a status read during it
     - The cut packet up to the cut; no packet from the frame whose run the
       second reset ended; packets after each reset from frame count 0 and
       the identity pose; the map load and the frame start taken in the
       first cycle after the reset; ``LOAD_ERRORS`` = 1; the reloaded tables
       in use; ``STATUS`` = 0 in reset; ports held in reset. Then the
       pair_core, pair_lost, reset_ready, pair_core_cut and pair_core_short
       scenarios
     - R7, R8, R9, S3, S5, pixel feeds, clocks and resets
   * - reset_isp
     - Thresholds of 150 and 160 with wide blobs; in the first frame, a pixel
       reset in a 2 us gap after line 20, while a run is in progress, with
       the frame's lines from line 22 on as one beat each; then a pixel reset
       between frames, in the run that the frame end started, with the next
       frame start offered. Then the reset_entry, pair_isp, pair_crossing,
       pair_together, pair_isp_cut and pair_isp_short scenarios
     - The cut frame as a short frame of 21 lines, whose closing blobs cancel
       the run; the following frames with the written thresholds;
       ``SHORT_FRAMES``
     - R10, resets alone, pixel feeds
   * - reset_cfg
     - Register port checks (``ID``, unmapped read, strobe, write and read in
       one cycle); a configuration reset during a write, before any frame;
       a disabled frame of three targets;
       frames with the reset values after enable; a second reset, in the run
       of the open frame, with a write offered in its first cycle; rewritten
       values, each read back. Then the pair_cfg scenario
     - No packet for the disabled frame; reset-value frames closed short by
       the next frame start, the run in progress unaffected by the reset;
       the first write after the reset applied; packets
     - R10, S5, pixel feeds
   * - load_probe
     - A hash load during the frame that needs it; about 3,000 beats of
       rewrites of every word of the sets that a frame probes, from its
       end, which closes its pending blobs, so that they cover its last run's
       pass 1, followed by the entries of the next frame; five load protocol
       errors on map words that the next frame reads, and a command of zero
       words; new tables and a last frame whose map word 4, a matched one,
       is rewritten in solve 15 of its last run
     - Matches of each frame; ``LOAD_ERRORS`` = 5; the map words that the
       errors left; the last frame against three alternatives, with the new
       word read from pass 15, from pass 16, or only by the target beats,
       which differ in the pose beats alone
     - R13, R20, E1
   * - degenerate
     - Hot pixels over pairs of disparity 0, -6 and 0.2 pixels, seen with a
       window of 0 to 200 pixels, a triangle with
       one target missing from the hash, three collinear disks, and 16
       targets at depths of 400,000 to 516,000 steps with their own hash
     - Zero targets, whose count runs from the frame end; two matches, pivot
       floor, unchanged pose and same cycle count on failed frames;
       coordinates above 400,000
     - R12, R14
   * - frames
     - A short (26 lines) and a long (52 lines, the last 12 one beat long)
       frame; writes of seven registers at line 18 of the 40-line frame
       after them; two frames cut by the
       next start of frame in the middle of line 23, with ``PAIR_LINES`` = 0
       and four disks that close by line 12, the second with a disk open
       across the cut; a last frame with no start after it; random
       ``res_tready``
     - Short and previous-long flags; the frame in flight unaffected by the
       writes and the next one using them; the first cut frame committing
       the run that had ended, flagged short; the second with the fifth
       target that the cut closes, which cancels the finished run; the last
       packet
     - R15, E3
   * - poses
     - A noisy view (noise sigma 7) from a pose moved by up to 0.4
       degrees and 60 steps, with a hash built with a tolerance of 8 steps,
       and an equilateral triangle of 400-step sides in view. Then new
       tables and a frame of eight disks on lines 2 to 9 followed by four
       lone targets placed by the model's cycle figures: one after the
       staircase's run has ended, one in pass 8 of the next run, one 300
       cycles after the run after that has ended, and the last in solve 12
     - At least 70% of the targets matched in the noisy frame; no triangle
       target matched to another's map target; all 12 targets of the timed
       frame matched, and its count exactly the model's; packets
     - S1, S2, E1
   * - backpressure
     - ``res_tready`` held low from the header of a frame until 3 us after
       the next frame, of ten unmapped targets, has been sent
     - The held packet unchanged; the next frame with three targets, the
       dropped flag and a count that holds its wait; ``TARGETS_DROPPED``
     - S6

Each run also checks the ports held in reset at the initial reset. Finding
R16 to R18 and R21 are covered by the flow and sign-off, not by the bench.

Targets dropped while the list is held are covered twice: in the burst run
the matched frame's run holds the list, and in the backpressure run
``res_tready`` does. A frame is cut in the middle of a line twice in the
frames run, with no list held.

Runs of the early start
-----------------------

A target that enters the list while a run is in progress, or after it has
ended and before the frame end, cancels the run. The table gives where each
phase of a run is met. The phases of the timed frame and of the burst run's
second frame were confirmed on the RTL, with a copy of the bench that
prints the solver's state at each cancel, and confirmed again after the
runs were shortened, together with the three resets that must fall inside
a run (each came after a pass 1 and before the run's pose). The bench
itself sees only the pins, and what it checks is that the result and the
count of every such frame are the model's.

.. list-table::
   :header-rows: 1

   * - Phase of the run
     - Where
   * - Neighbor scans still running, so no run to cancel
     - The last target of the burst run's matched frame, which comes 260
       cycles after the one before while a scan of the full list takes
       longer; the workload's wide frame
   * - Pass 1
     - The last eleven targets of the burst run's second frame, whose lists
       of 54 to 64 entries take longer in pass 1 than the 260 cycles between
       targets; most targets of the two 512-target frames
   * - A middle pass
     - Pass 8 in the poses run's timed frame
   * - A solve
     - Solve 12 by the last target of the timed frame; solves 1 to 3 in
       nearly every small frame, whose targets come one or two lines apart
   * - After the run, before the frame end
     - Twice in the timed frame; the closing disk of the second cut frame
       in the frames run
   * - After pass 1 for every target (finding E1)
     - Every small frame: pass 1 of fewer than about 50 entries is shorter
       than the 260 cycles between two targets, so every later target
       cancels a run that has rewritten every entry

Pixel path reset scenarios
--------------------------

The twelve scenarios of the pixel path resets run inside the reset run of
their domain, after that run's own sequence, as further parts of the same
case. Each part loads the empty tables and writes the whole configuration
again, with its own frame size and ``FRAME_HEIGHT``, as a user would, and
draws its frames and reset phases from a seed of its own name. A scenario
therefore sends the same pixels, skews and reset timing in its run as it
did when it was a run of its own. Only its frame numbers, the frame count
in its headers, its pose beats and its record numbers follow on from the
part before it. The frames in the table below are counted from the
scenario's first frame.

.. list-table::
   :header-rows: 1
   :widths: 14 12 42 32

   * - Scenario
     - Run
     - Drives
     - Checks
   * - pair_core
     - reset_core
     - ``rst_core_n`` for 25 ns half a line after the left start of frame
       1, with the right feed two lines behind
     - Frame 1 gives no packet or one without targets; frames 2 and 3 the
       model's packets; both feeds send every frame; ``tready`` in the core
       reset
   * - pair_lost
     - reset_core
     - ``rst_core_n`` for 25 ns from 0.2 ns after the left start of frame 1
       is presented, with the right one ten cycles behind, so that the left
       one is taken at the next edge around the core's entry into reset
     - As pair_core
   * - reset_ready
     - reset_core
     - Both feeds offer a beat at every ``clk_isp`` edge. ``rst_core_n`` is
       pulsed twelve times, two in each of six frames, for 20 to 30 ns at a
       random phase against ``clk_isp`` (seeded by the scenario's name);
       then two more frames
     - ``tready`` low at every ``clk_isp`` edge with the core in reset; no
       packet from the six frames; both later frames' packets
   * - pair_core_cut
     - reset_core
     - 40 idle cycles a line and 100 between frames, the right feed two
       lines (112 cycles) behind throughout. ``rst_core_n`` for 20 ns in
       the blanking after line 0 of the left frame 0, with the right feed
       before its start of frame 0. The ISP carries on with both feeds,
       cuts frame 0 short after line 5, and sends each feed's start of frame
       1 20 idle cycles later; frames 1 to 3 whole
     - Frame 0 gives no packet; frames 1 to 3 the model's packets, each
       with its own three targets; both feeds send every frame; ``tready``
       in the core reset
   * - pair_core_short
     - reset_core
     - As pair_core_cut, with whole frames of 16 lines, ``FRAME_HEIGHT`` 16
       and the right feed four lines (224 cycles) behind
     - As pair_core_cut
   * - reset_entry
     - reset_isp
     - 64 x 48 frames at the full rate. ``rst_isp_n`` is held 25 ns from
       0.6, 1.9 and 3.2 ns after the acceptance of beats 4, 6 and 8 of line
       30 in three frames in turn, so that the core side meets the cut at
       different pixels of an entry. The ISP drops the rest of each cut
       frame, and the next frame starts 300 ns after the release
     - Each cut frame's packet flagged short, with its targets; every later
       frame's packet; ``BLOBS`` and ``SHORT_FRAMES``
   * - pair_isp
     - reset_isp
     - 40 idle cycles a line, the right feed two lines behind.
       ``rst_isp_n`` for 25 ns in the blanking after line 0 of the left
       frame 1, with the right feed between frames, and the ISP dropping
       frame 1 on both feeds
     - As pair_core, without the ``tready`` check
   * - pair_crossing
     - reset_isp
     - 40 idle cycles a line, the left feed a line and 30 cycles ahead.
       ``rst_isp_n`` for 25 ns from 1 ns after the right start of frame 1
       is accepted, with the left feed in its blanking after line 1. The
       ISP goes on with frame 1
     - As pair_isp
   * - pair_together
     - reset_isp
     - 40 idle cycles a line and 100 between frames, the right feed two
       lines behind. ``rst_isp_n`` for 25 ns in the blanking after line 0
       of the left frame 1, with the right feed between frames 0 and 1 and
       the ISP dropping frame 1 on both feeds. Frames 2 and 3 follow 300 ns
       after the release with no skew
     - Both starts of frame 2 accepted at one ``clk_isp`` edge (1D); frame
       1 gives no packet or one without targets; frames 2 and 3 the model's
       packets; both feeds send every frame
   * - pair_isp_cut
     - reset_isp
     - As pair_core_cut, with ``rst_isp_n`` for 25 ns in place of
       ``rst_core_n``. The ISP carries on with the rest of the left frame 0
       and the whole right frame 0
     - Frame 0 gives no packet or one without targets; frames 1 to 3 the
       model's packets, each with its own three targets; both feeds send
       every frame
   * - pair_isp_short
     - reset_isp
     - As pair_core_short, with ``rst_isp_n`` for 25 ns in place of
       ``rst_core_n``
     - As pair_isp_cut
   * - pair_cfg
     - reset_cfg
     - The right feed four lines behind. ``rst_cfg_n`` for 30 ns just
       after the left start of frame 1, so that the right one takes the
       reset value of ``CONTROL.enable``; then the configuration written
       again and frames 2 to 4
     - Neither feed stalled in frame 1 while enable is 0; frame 1 may give
       any packet or none; frames 2 to 4 the model's packets

Each scenario aims its reset at a beat of one feed (operation 17) and
first checks that the other feed stands where the scenario needs it (19),
so a change of the pixel path's timing that moves the reset fails the run
instead of testing something else. The pair scenarios end with a bounded
wait for the feeds (1B), and every scenario that resets the core with the
load port idle checks ``tready`` against ``ld_ready`` (1C). The check is
turned off at the end of each of those scenarios, before the next part
loads its tables, because ``ld_ready`` marks the core's reset only while
the load port is idle.

A core reset inside a run ends the segment of expected packets, so the
scenarios of reset_core require every packet of their segment that is not
optional to have completed before their reset, the packets of the part
before included. The frame that a pair reset splits may give no packet,
and the bench then expects every later header of the segment one frame
lower, across the following scenarios too.

In pair_together the two starts of frame 2 meet at one edge, so they must
form one pair, even though the pair that the reset split is still open.

In pair_core_cut, pair_core_short, pair_isp_cut and pair_isp_short the ISP
carries on with both feeds across the reset, which it always does across
``rst_core_n`` and may do across ``rst_isp_n``. Frame 0 is cut short, or
frames are only 16 lines long, so the left start of frame 1 comes before the
right feed has sent 16 line ends of frame 0. The right start of frame 0 must
then be taken as the partner of the pair that the reset split, and the left
start of frame 1 must open a new pair. Frames 1 to 3 show in their targets
that each pairs the two images of one ISP frame, and the bounded wait shows
that the right frame 3 is not left waiting for a partner.

The three cuts of reset_entry fall at different phases against the core
side's pixel count, which the pins do not show. On the release 1.5 RTL the
first two cuts leave the block working and the third leaves it dead, so
the scenario needs all three.

The scenarios were first written as seven runs of their own, and each new
check was then seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Input
     - Failure
   * - The release 1.5 RTL, reset_ready
     - ``pixl_tready and pixr_tready high at a clk_isp edge with the core
       in reset (ld_ready low), 4.485 ns after rst_core_n fell``, twice at
       each of the twelve pulses
   * - The release 1.5 RTL, pair_cfg
     - ``the left feed has not sent frame 1 within 8160 ns: left feed in
       frame 1, record 30, beat 3 on the bus, 3 accepted, tvalid 1 tready 0``
   * - The release 1.5 RTL, pair_crossing
     - ``packet 2 beat 1: got target (-431 -1416 74270) ..., expected
       target (-489 -1606 84245) ...``
   * - The release 1.5 RTL, reset_entry
     - ``2 expected packets never arrived``, at the watchdog
   * - The optional slot of pair_core made a plain one, on the mended RTL
     - ``packet 0 beat 0: got header count 0 targets 3 ..., expected header
       count 0 targets 0 ... flags 00001``
   * - The ``tready`` check turned on in pair_isp, which has no core reset
     - ``no clk_isp edge fell in a core reset while tready was checked``
   * - The right feed required in the gap before its start of frame 1 in
       pair_cfg, where it trails by four lines
     - ``the schedule needs the right feed before the first beat of record
       24, but it is the right feed in frame 0, before beat 0 of record 22``

With the pixel path resets mended (RTL of commit 0f43116, and again of
commit 53c123b, whose core side also waits for the pixel ports at
``rst_isp_n``, each in a scratch copy), all nineteen runs of that bench
passed in the simulator and in Verilator, in 30.0 s of Verilator time on
the RTL of commit 53c123b.

Folded into the reset runs, the scenarios give the same outcomes on the
present RTL, in the simulator and in Verilator. In pair_core and pair_lost
frame 1 gives no packet, and in pair_isp and pair_crossing it gives a short
packet without targets. The frame 1 of pair_cfg, whose right start of frame
came after the configuration reset, gave a short packet with three targets.
reset_ready saw 42 ``clk_isp`` edges in the twelve core resets, with both
``tready`` low at each.

.. list-table:: Simulated time of the reset runs and their scenarios
   :header-rows: 1

   * - Part
     - As a run of its own (us)
     - Inside its run (us)
   * - reset_core, own sequence
     - 110
     - 109
   * - pair_core
     - 22
     - 21
   * - pair_lost
     - 22
     - 21
   * - reset_ready
     - 25
     - 25
   * - pair_core_cut
     - 29
     - 29
   * - pair_core_short
     - 27
     - 26
   * - reset_isp, own sequence
     - 60
     - 59
   * - reset_entry
     - 26
     - 26
   * - pair_isp
     - 32
     - 31
   * - pair_crossing
     - 38
     - 38
   * - pair_together
     - 28
     - 27
   * - pair_isp_cut
     - 29
     - 29
   * - pair_isp_short
     - 27
     - 26
   * - reset_cfg, own sequence
     - 66
     - 66
   * - pair_cfg
     - 25
     - 25

The runs take 231 us (reset_core), 235 us (reset_isp) and 91 us
(reset_cfg) in all. The first column comes from the runs before the fold on
the present RTL, and for pair_together and the four split pair scenarios
from scratch cases that hold that scenario alone, and it includes the
0.5 us at the end of each run.

The folded runs were also run on the RTL of commit 77601a0, which lacks
the repair of the pixel path resets, with the bench and cases of the
folded tree. Each of the three runs fails there, in its scenarios alone,
because the run's own sequence passes to its end on that RTL as before.

.. list-table:: Folded runs on the RTL of commit 77601a0
   :header-rows: 1

   * - Run and scenario
     - First failure of the scenario
   * - reset_core, pair_core
     - ``pixl_tready and pixr_tready high at a clk_isp edge with the core
       in reset (ld_ready low), 4.300 ns after rst_core_n fell``, then
       ``packet 0 beat 0: got header count 0 targets 2 ..., expected header
       count 0 targets 0 ... flags 00001``
   * - reset_core, pair_lost
     - ``pixl_tready high at a clk_isp edge with the core in reset
       (ld_ready low), 4.750 ns after rst_core_n fell``
   * - reset_core, reset_ready
     - ``pixl_tready and pixr_tready high at a clk_isp edge with the core
       in reset (ld_ready low), 4.485 ns after rst_core_n fell``, twice at
       each of the twelve pulses
   * - reset_isp, reset_entry
     - ``watchdog: the run is still going after 491 us`` and ``11 expected
       packets never arrived``
   * - reset_cfg, pair_cfg
     - ``the left feed has not sent frame 5 within 8160 ns: left feed in
       frame 5, record 190, beat 3 on the bus, 3 accepted, tvalid 1 tready
       0``

On that RTL the third cut of reset_entry leaves the block dead, so the
pair_isp and pair_crossing scenarios of reset_isp are not reached. Each was
seen to fail there in a scratch case of reset_isp written without the
scenarios before it, pair_isp with ``packet 5 beat 0: got header count 5
targets 0 ..., expected header count 5 targets 3`` and pair_crossing with
``packet 5 beat 1: got target (-431 -1416 74270) ..., expected target
(-489 -1606 84245) ...``. These are the failures of their own runs, with
the packet numbers moved on by the part before.
A run prints its first 100 failures.

In Verilator the twelve runs took 23.6 s with ``make bench-verilator`` on
four cores of a machine busy with another sign-off run (load average 5
on 15 cores), of which reset_core took 2.3 s, reset_isp 2.0 s and
reset_cfg 1.2 s. Sign-off's function checks (``signoff run
signoff/eider_rtt.toml --only lock,design,bench,coverage -j 4``) passed,
with the design check at 12 runs of at most 12, the bench at 26.0 s
(``rtl_simulation_s``), and 98.8% of lines and 97.2% of branches covered.

Pairing after a pixel reset
---------------------------

The pair_together scenario was run in the simulator, alone in a scratch case
that holds only that scenario and folded into reset_isp, on the RTL of
commit 3c66206, which lacks the rule that starts of frame at one edge form
one pair. It fails in both, and its missing packet holds the run until the
watchdog. Verilator gives the same failures alone.

.. list-table:: Runs on the RTL of commit 3c66206
   :header-rows: 1

   * - Case
     - Failures
   * - pair_together alone
     - ``packet 2 beat 0: got header count 2 targets 2 matched 0 flags
       00000 ..., expected header count 2 targets 3 matched 0 flags 00000
       ...``, then ``the left feed has not sent frame 3 within 30080 ns:
       left feed in frame 3, record 78, beat 0 on the bus, 0 accepted,
       tvalid 1 tready 0`` and ``1 expected packets never arrived``
   * - reset_isp
     - ``packet 18 beat 0: got header count 18 targets 2 matched 0 flags
       00000 ..., expected header count 18 targets 3 ...``, then ``the left
       feed has not sent frame 19 within 30080 ns: left feed in frame 19,
       record 579, beat 0 on the bus, 0 accepted, tvalid 1 tready 0`` and
       ``1 expected packets never arrived``

On the present RTL pair_together passes alone and inside reset_isp. Both
starts of frame 2 are accepted at one edge, frame 1 gives a short packet
without targets, and frames 2 and 3 give their own packets.

The new checks were tried in scratch cases on the RTL of commit 401f07e. With the
right start of frame 2 of pair_together one cycle late, operation 1D
reports ``beat 0 of record 48 was accepted at 10086.313 ns on the left feed
and 10091.313 ns on the right``. With two more optional packets expected
before frame 2, neither of which comes, the bench takes frame 2's packet two
slots on and the case passes.

The split pair scenarios (pair_core_cut, pair_core_short, pair_isp_cut
and pair_isp_short) were run with the bench and cases of commit cb8ad59 on
the RTL of release 1.7 (commit fa29bdb), whose pairing unit takes the start
of frame that joins a split pair as opening a pair of its own with enable
0, and on the present RTL. Each ran alone, in a scratch case that holds
only that scenario as its run draws it, and folded into its run, in the
simulator with ``make bench-RUN`` and in Verilator with ``make
bench-verilator``, which give the same failures. On the release 1.7 RTL each
fails alone: the packets that come in place of those of frames 1 and 2
lack their targets or carry other ones, as a pair of the right frame n with
the left frame n + 1 gives, and the right feed stalls in frame 3. In a
folded run pair_core_cut or pair_isp_cut fails first and its
missing packet holds the run until the watchdog, so pair_core_short and
pair_isp_short were seen to fail folded in scratch cases of their runs
written without pair_core_cut and pair_isp_cut.

.. list-table:: Runs on the RTL of release 1.7 (commit fa29bdb)
   :header-rows: 1

   * - Case
     - First failures
   * - pair_core_cut alone
     - ``packet 0 beat 0: got header count 0 targets 0 matched 0 flags 00000
       ..., expected header count 0 targets 3 matched 0 flags 00000 ...``,
       the same for packet 1, then ``the right feed has not sent frame 3
       within 48800 ns: right feed in frame 3, record 58, beat 13 on the
       bus, 13 accepted, tvalid 1 tready 0`` and ``1 expected packets never
       arrived``
   * - pair_core_short alone
     - ``packet 0 beat 0: got header count 0 targets 1 matched 0 flags 00000
       ..., expected header count 0 targets 3 matched 0 flags 00000 ...``,
       the same for packet 1, then ``the right feed has not sent frame 3
       within 42880 ns: right feed in frame 3, record 53, beat 9 on the bus,
       9 accepted, tvalid 1 tready 0`` and ``1 expected packets never
       arrived``
   * - pair_isp_cut alone
     - ``packet 1 beat 1: got target (2748 -1354 67893) ..., expected target
       (2452 -1639 83951) ...``, then ``packet 2 beat 0: got header count 2
       targets 0 ..., expected header count 2 targets 3 ...``, ``the right
       feed has not sent frame 3 within 48800 ns: right feed in frame 3,
       record 58, beat 11 on the bus, 11 accepted, tvalid 1 tready 0`` and
       ``1 expected packets never arrived``
   * - pair_isp_short alone
     - ``packet 1 beat 0: got header count 1 targets 2 matched 0 flags 00000
       ..., expected header count 1 targets 3 matched 0 flags 00000 ...``,
       the same for packet 2, then ``the right feed has not sent frame 3
       within 42880 ns: right feed in frame 3, record 52, beat 13 on the
       bus, 13 accepted, tvalid 1 tready 0`` and ``1 expected packets never
       arrived``
   * - reset_core
     - In pair_core_cut, ``packet 0 beat 0: got header count 0 targets 0
       ..., expected header count 0 targets 3 ...``, then ``the right feed
       has not sent frame 26 within 48800 ns: right feed in frame 26, record
       722, beat 13 on the bus, 13 accepted, tvalid 1 tready 0`` and
       ``watchdog: the run is still going after 591 us``
   * - reset_core without pair_core_cut
     - In pair_core_short, ``packet 0 beat 0: got header count 0 targets 1
       ..., expected header count 0 targets 3 ...``, then ``the right feed
       has not sent frame 26 within 42880 ns: right feed in frame 26, record
       717, beat 9 on the bus, 9 accepted, tvalid 1 tready 0``
   * - reset_isp
     - In pair_isp_cut, ``packet 21 beat 1: got target (2748 -1354 67893)
       ..., expected target (2452 -1639 83951) ...``, then ``the right feed
       has not sent frame 23 within 48800 ns: right feed in frame 23, record
       655, beat 11 on the bus, 11 accepted, tvalid 1 tready 0`` and ``5
       expected packets never arrived``
   * - reset_isp without pair_isp_cut
     - In pair_isp_short, ``packet 21 beat 0: got header count 21 targets 2
       ..., expected header count 21 targets 3 ...``, then ``the right feed
       has not sent frame 23 within 42880 ns: right feed in frame 23, record
       649, beat 13 on the bus, 13 accepted, tvalid 1 tready 0``

The parts of reset_core and reset_isp before the four scenarios pass on
that RTL. On the RTL of commit 19befa3 the four scenarios pass alone and in
their runs, and so do the two scratch runs without pair_core_cut and
pair_isp_cut. On the RTL of commit bef54de, which adds the common rise of
both readies after a reset, the twelve runs pass with the four scenarios in
them (``make bench-verilator``, 21.8 s, and sign-off's bench check in the
record run of release 1.8); the scenarios were not run alone on it. In pair_core_cut and pair_core_short frame
0 gives no packet, in pair_isp_cut and pair_isp_short it gives a short
packet without targets, and in all four frames 1 to 3 give their own
packets. The RTL of commit 3c66206, which lacks the rule that starts of
frame at one edge form one pair, passes the four scenarios alone in the
simulator, and reset_core as a whole.

With the four scenarios in their runs, ``make bench-verilator`` on the RTL
and cases of commit cb8ad59 passed the twelve runs in 22.9 s and, in a
second run, 22.6 s on four cores of a quiet machine (load average under 2
on 15 cores), of which reset_core took 3.0 and 3.2 s and reset_isp 3.5 and
3.0 s. On that machine the reset_core and reset_isp cases of commit
b9c3991, without the four scenarios, take 2.2 to 2.4 s each, and each
scenario alone takes 0.3 to 0.4 s. Sign-off's bench check (``signoff run
signoff/eider_rtt.toml --only bench -j 4``) passed on the same tree with
``rtl_simulation_s`` at 21.4 s.

Pairing unit bench
------------------

``make pairing`` runs the pairing unit and both pixel input units
(``tests/unit/pairing/tb_pairing.sv``) in the simulator, with the crossings
and the core sides replaced by models, over the 30 settings of
``tests/unit/pairing/run_pairing.sh``. Both feeds carry the same ISP frames,
each numbered in its pixel data, and the bench follows the start entries
that the two core sides take. It prints one line for each setting and
``pairing: N passed, N failed`` at the end, and each setting's log is kept
in ``build/pairing/``. The target runs in CI and took 9.5 s on a machine
with a load average of 7 on 15 cores.

Traffic
~~~~~~~

A line has 2 to 7 beats, drawn per frame, followed by a blanking of 4
``clk_isp`` cycles unless ``+idle`` sets it, and frames are 20 to 319
cycles apart. The feed that the offset puts ahead starts each frame after
its gap, and the other feed starts it the offset later, or as soon as its
own frame has ended, so that stalls do not add up to a lasting skew. A
frame that is cut short ends after 2 lines or more
(``+cut_lines``) but before its last line, and the next start of frame
follows it after 20 to 59 cycles, on both feeds alike. The pins show a cut
frame as a short one, and the pairing unit does not know ``FRAME_HEIGHT``.

.. list-table::
   :header-rows: 1
   :widths: 8 18 34 10 16 14

   * - Settings
     - Reset alone
     - Frames (lines)
     - Blanking
     - Offset (cycles)
     - Core wait
   * - 1 to 4
     - none
     - 26 to 33
     - 4
     - 0, -80, 30, 80
     - no
   * - 5 to 7
     - none
     - 26 to 33, a third of them 3 to 12
     - 4
     - 0, -20, 20
     - no
   * - 8 to 13
     - ``rst_isp_n``
     - 26 to 33
     - 4
     - 50, -50, 0, 30, -30, 0
     - yes
   * - 14, 15
     - ``rst_isp_n``
     - 4 to 16
     - 4
     - 10, -10
     - yes
   * - 16, 17
     - ``rst_isp_n``
     - 6 to 24, about one in three cut short
     - 40
     - 30, -30
     - yes
   * - 18, 19
     - ``rst_isp_n``
     - 16 to 24, about one in two cut short after 5 lines or more
     - 40
     - 112, -112
     - yes
   * - 20
     - ``rst_isp_n``
     - 3 to 23, about one in three cut short
     - 4
     - 0
     - yes
   * - 21, 22
     - ``rst_isp_n``
     - 4 to 16 and 6 to 16, about one in three cut short
     - 10, 20
     - -15, 25
     - no
   * - 23
     - ``rst_core_n``
     - 26 to 33
     - 4
     - 50
     - yes
   * - 24
     - ``rst_core_n``
     - 4 to 16
     - 4
     - -10
     - yes
   * - 25
     - ``rst_core_n``
     - 6 to 24, about one in three cut short
     - 40
     - 30
     - yes
   * - 26, 27
     - ``rst_core_n``
     - 16 to 24, about one in two cut short after 5 lines or more
     - 40
     - 112, -112
     - yes
   * - 28
     - ``rst_core_n``
     - 4 to 16, about one in three cut short
     - 10
     - 15
     - no
   * - 29, 30
     - either, at random
     - 4 to 32, about one in four cut short after 4 lines or more
     - 20
     - 40, -40
     - yes

A positive offset puts the right feed behind. The threshold pull answers
with the enable set, except in settings 1 to 7, where about one copy in
eight has it clear. The first reset comes 5,000 cycles or more after the
start, and the next ones every 2,500 to 7,500 cycles in settings 8 and 9,
every 1,500 to 4,500 cycles in settings 10, 11 and 23, and every 1,000 to
3,000 cycles in the others. A reset falls mostly between the two starts of
frame of an ISP frame, and it lasts 4 to 11 cycles.

Resets and the ISP
~~~~~~~~~~~~~~~~~~

Across ``rst_core_n`` the ISP carries on with both feeds. Across
``rst_isp_n`` it carries on in half of the resets. In the other half it ends
the ISP frame in progress (the latest one whose start of frame was accepted
on either feed) on both feeds, and offers the next one's start of frame
first on the feed whose start of frame of the ended frame was accepted
first. The other feed offers its own at a random skew after that, well
inside 16 lines and the length of each of the next 16 frames. In one
restart of three, both starts of frame are offered at once instead. The ISP
model looks at ``tvalid`` alone and does not wait for ``tready``, which
rises some cycles after the reset, when the threshold pulls have ended. The
acknowledge of each pull comes after a random delay on each feed, so the two
pulls end at different edges. When a start of frame is waiting on a feed at
the reset, the ISP carries on, because a beat on the bus cannot be taken
back.

The bench runs both clock domains on one clock. ``rst_isp_n`` resets the
pairing unit's ``isp_reset`` and the input units at once.
``rst_core_n`` reaches the pairing unit's ``core_reset`` and the input
units after two cycles, as through their ``clk_isp`` synchronizer, and the
core side two cycles later, and all release together. The input units stop
accepting while they are held.

The core side is reduced to counting frames. Either reset loses every entry
in the crossings. After ``rst_isp_n``, the camera that is behind is given
empty frames until both have taken as many, as the balance unit does. After
``rst_core_n``, both core sides count from 0 again, which the bench
expresses in the same way. In the settings with the core wait, a core side
that has taken a frame more than the other stops reading after 24 entries,
as the stereo unit holds a frame whose partner has not come, so that a
wrong pair stalls a feed.

Checks
~~~~~~

* Both core sides take the same ISP frames in the same order.
* An empty frame stands only for the ISP frame in progress at a reset alone
  or the next one. For ``rst_core_n`` the frame in progress is taken when
  the input units enter the reset.
* With the enable set, every ISP frame whose starts of frame both feeds had
  accepted reaches both core sides as a pair, except those two frames of
  each reset.
* No feed waits 5,000 cycles for ``tready``, and every frame has been sent
  20,000 cycles after the feeds stop.
* The feeds restart within 5,000 cycles of a reset that ended a frame.
* After a reset that ended a frame, the next frame's first start of frame is
  accepted on the feed whose start of frame of the ended frame was accepted
  first, or on both at one edge, as the ISP model offers them.
* No crossing is written while full.

The bench also holds its own traffic to the interface (Interface, Pairing)
and fails the setting when it leaves it. The second start of frame of an
ISP frame must be accepted before the first feed's 16th line end and
before that feed's next start of frame, and every feed must send its ISP
frames in order. These failures are counted apart in the last line
(``pairing: FAIL, N errors, N in the traffic``). They can follow from a
wrong pair, because the stalls that it causes push the skew out.

Each traffic check and the restart bound were seen to fail on scratch
copies of the bench that sent one ISP frame twice or never restarted. The
checks of the pairs, the empty frames, the frames that must reach both core
sides, the stalls and the order of a restart fail on the older RTL below.
The check of a full crossing was not seen to fail.

Runs
~~~~

The bench of commit bef54de was run on the present RTL and on copies in the
build folder, each run with a scratch files list that names the copies and
the command of ``make pairing`` with that list. The older pairing units ran
with a copy of the present input unit without its wait for the other feed's
pulls, which is the input unit of those releases with the new ports.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - RTL
     - Result
     - Failures
   * - Commit bef54de, ``make pairing``
     - 30 passed, 0 failed
     - none
   * - Commit bef54de, the input unit without the wait for the other feed
     - 28 passed, 2 failed
     - Settings 18 and 21, ``right start of ISP frame 245 accepted first
       after a reset that ended frame 244, which the other feed started
       first`` and the same for the left start of ISP frame 136
   * - Release 1.7 (commit fa29bdb)
     - 15 passed, 15 failed
     - Settings 14 to 19, 21, 22 and 24 to 30, for example ``frame 21 pairs
       ISP frame 22 on the left with 21 on the right`` in setting 14 and
       ``the right feed has waited 5000 cycles in ISP frame 249 line 8`` in
       setting 26. Settings 8 to 13 and 23, with frames of 26 to 33 lines,
       and setting 20, at offset 0, pass.
   * - Release 1.6 (commit 3c66206)
     - 16 passed, 14 failed
     - Settings 8, 9, 11, 12, 14 to 19, 21, 22, 29 and 30, those in which
       the ISP restarts at one edge after a reset that split a pair

The release 1.7 and 1.6 failures quoted in the table are those of the bench
of commit 9af4198, whose ISP model waited for both readies before offering
two starts of frame at once; the bench of commit bef54de failed the same
settings. With the restarts at one edge taken out of a scratch copy of the
bench of commit 9af4198, the release 1.6 RTL passed 400 random settings
drawn from the same options, and the RTL of commit 19befa3 passed the same
400 with the full bench.

Limits of the pairing bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``clk_isp`` and ``clk_core`` are one clock, so the ratio of the clocks,
  the synchronizers' uncertainty and the crossing's own pointer resets are
  not modelled, and the core side does nothing besides counting frames and
  waiting for a partner. The balance unit and the stereo unit are models.
* Both resets together are run only at the start. Resets alone are at
  least 1,000 cycles apart, and none comes while the feeds wait to restart.
* Only skews inside the bound are run, and cut frames have at least two
  lines.
* The enable never changes in the settings with resets.
* Readies rising apart after a reset are drawn only here, where each
  pull's acknowledge has its own random delay. The top-level bench was not
  examined for them.

Results
-------

All twelve runs were run on the RTL and the model of release 1.1 at one
lane, in the simulator with ``make bench`` and in Verilator with ``make
bench-verilator``, and pass. Sign-off's bench check (``signoff run
signoff/eider_rtt.toml --only bench``) passes as well. The machine was busy
with other jobs during these runs, so the times below vary by a few seconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - ``stall_beats``, workload
     - 0
     - 0
   * - ``solve_cycles``, workload (512 targets)
     - at most 37,616
     - 36,549 (model 36,538 to 37,063)
   * - Solve cycles, 512 matched targets (burst)
     - within the model's bounds
     - 36,544 (model 36,538 to 37,061)
   * - Solve cycles, 64 blobs a camera on lines 10 to 14 of 32 (burst)
     - at most 37,616
     - 4,546 (model exactly 4,546; release 1.0 counted 41,860 with full
       lines)
   * - Solve cycles, 64 targets on four lines (burst)
     - the model's
     - 7,642 (exactly)
   * - Solve cycles, frame after the held list (burst)
     - within the model's bounds plus the wait
     - 38,941 (model 3,706, wait window up to 48,116)
   * - Solve cycles, timed frame (poses)
     - the model's
     - 4,287 (exactly)
   * - All runs in Verilator
     - under 40 s
     - 23 to 25 s with ``make bench-verilator`` on a quiet machine, where
       the runs before shortening took 35 s; 34.7 s in sign-off's bench
       check (``rtl_simulation_s``) with other jobs running, and 15.0 s in
       the bench check of the release run (``runs/early_start.rst``) on a
       faster machine
   * - All runs in the simulator
     -
     - 15 s with ``make bench``

Run times
---------

The runs were shortened for release 1.1 by sending lines only as wide as
their content needs, sending idle lines one beat long where no held list
depends on their time (see Scenes), and dropping frames that repeated
another frame's check: the second small frame of workload, the first frames
of frames, reset_isp and reset_cfg, the second noisy view of poses, the
normal frame after the dropping frame in backpressure and the clean frame
at the end of overflow. The hot pixels of degenerate share a frame with its
degenerate disparities. Every check of the Runs table is kept. Frames drawn
after a dropped frame take other random draws, so a few of their counts
differ from before, and each is still held to the model's.

.. list-table:: Simulated time of each run
   :header-rows: 1

   * - Run
     - Before (us)
     - After (us)
   * - workload
     - 282
     - 251
   * - burst
     - 348
     - 310
   * - overflow
     - 258
     - 166
   * - frames
     - 165
     - 125
   * - load_probe
     - 136
     - 108
   * - reset_core
     - 148
     - 104
   * - degenerate
     - 148
     - 96
   * - rows
     - 73
     - 53
   * - reset_cfg
     - 126
     - 66
   * - reset_isp
     - 104
     - 60
   * - poses
     - 80
     - 48
   * - backpressure
     - 96
     - 45
   * - All runs
     - 1,964
     - 1,432

Verilator runs at about 40 us of simulated time a second on a busy machine
and 50 to 70 us a second on a quiet one. The two 512-target frames take
about 170 us each at the pins and 33 us more for their solves, and neither
can be sent faster, because the wide frame already feeds the stereo unit at
the rate it takes without a stall, and the matched frame stalls the feeds.

Every other frame of the twelve runs is held to the model's count exactly,
apart from the frames after a held list, which stay within the model's
bounds plus the window. A frame of 512 targets takes about as long whether
20 or all of them match, because the passes read every entry.

Each new check was seen to fail once on a bad input, in copies of the case
files of the runs before they were shortened, after which the cases were
written again by the generator.

.. list-table::
   :header-rows: 1

   * - Input
     - Failure
   * - Both bounds of the timed frame one cycle high
     - ``packet 3: solve cycles 4287 outside 4288 to 4288``
   * - The right alternative of the map word rewrite removed
     - ``packet 5 beat 12: got pose R0 (65536 13 -3) ..., expected pose R0
       (65536 14 -6) ... or 1 other alternatives``
   * - No last-target line for the frame after the held list, so no window
     - ``packet 3: solve cycles 38940 outside 3706 to 3706``
   * - No previous frame for the same frame, so the goal applies
     - ``packet 3: solve cycles 38940, at most 37616 allowed at 1 lanes``
   * - Goal at four lanes for the workload
     - ``packet 0: solve cycles 36549, at most 14000 allowed at 4 lanes`` and
       ``FIGURE solve_cycles 36549, at most 14000 allowed at 4 lanes``

The frames run writes ``PIVOT_SHIFT`` = 0 at line 18 of a frame. The solver
registers it at the end of every run's first pass, so the frame in flight,
whose committed run starts after its last target, already carries the
pivot-floor flag, and the expected packet follows that rule.

Note that 64 targets closing on one line give only 16 targets. Each camera's
pending window holds 16 entries, so the first 48 left blobs of the line are
pushed out before any right blob arrives. The model and the RTL agree on
this, and the burst run's second frame shows 64 targets when they close 16 to
a line.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in control logic, and the
bench must catch 26 and 14 of them. On release 1.0 the check caught 30 of 30
and 19 of 20 (mutant 97, which the check found equivalent, is not counted),
with mutant 109 left as the one survivor, after five survivors of the first
draw were answered by the cases below.

On release 1.1 (``signoff run --only lock,design,bench,mutants,coverage``
on the RTL of commit 8d9c0c3 and the bench of commit a69890f) the check
caught 28 of 30 and 19 of 20, and coverage passed. Three mutants survive,
and none of them changes what the ports show:

* 11, the enable of the pass 1 clock gate in ``u_index`` stuck at 1. Pass 1
  has no stall, so the gate is open for every cycle of pass 1 already, and
  the mutant only clocks the triplet and probe data registers outside pass
  1, where their valid bits, which run on the free clock, are low.
* 28, the reset of ``u_index.u_scan.virtual_r`` stuck at 0. The register is
  cleared in every cycle that starts no scan, and no scan starts while the
  reset holds the target queue empty, so it is low one cycle into any reset.
* 110, the indexer's ``tgt_ready`` ignoring a full target queue, which is
  mutant 109 of release 1.0 with the reasoning below.

The release run of release 1.1 (``runs/early_start.rst``, RTL 5b48ad2 and
the bench of commit 0840879) drew the same mutants and gave the same
result: 28 of 30, 19 of 20, and survivors 11, 28 and 110. No test catches
these three; each stays listed here.

Release 1.2 puts a clock gate in each SRAM wrapper. The wrappers and their
gate hold no operator, condition, constant or register, so no mutant can
fall in them, and the draw is the one of release 1.1 with its line numbers
moved. ``signoff run --only lock,design,bench,mutants,coverage`` on the RTL
of commit 29309a9 and the unchanged bench caught 28 of 30 and 19 of 20, with
survivors 11, 28 and 110 again, and gave 98.8% of lines and 97.1% of
branches. Mutant 11 does no more than hold the enable of a clock gate at 1,
so it is listed as a change of power alone. The registers behind that gate
are clocked in cycles whose data nothing reads, and the only effect is the
clock power of those cycles. The release run of release 1.2
(``runs/power_recovery.rst``, commit 36a8a21) drew the same mutants and gave
the same result, and its twelve bench runs took 23.0 s.

Release 1.3 changes no RTL, bench or model. Its release run
(``runs/area_recovery.rst``, commit cf6ebaa) drew the same survivors, 28 of
30 and 19 of 20 caught, gave 98.8% of lines and 97.1% of branches, and its
twelve runs took 31.6 s on the RTL.

Release 1.6 adds the pairing and balance units and the reset entry
synchronizers, and the draw moves. Its record run (``runs/pixel_resets.rst``,
commit 86e3e14) caught 28 of 30 and 20 of 20, with survivors 11 and 29, and
gave 98.8% of lines and 97.2% of branches. Mutant 29 is mutant 28 of the
earlier draws, the reset of ``u_index.u_scan.virtual_r`` stuck at 0, with
the reasoning above. The indexer's ``tgt_ready`` mutant is no longer drawn.

The shortened runs were checked against the mutants of that draw with
sign-off's own mutant build of the bench: every one of the 45 caught
mutants still fails a run. Mutant 25 (bit 2 of an axis difference in
``u_index.u_dist_1``) was caught by the second noisy view of poses, which is
gone, and is now caught by workload, burst, reset_core and degenerate. The
cases below keep their mechanism.

The cases below were written for release 1.0 and stay in the bench.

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
     - The two frames of the frames run cut in the middle of line 23
   * - 103, ``u_index.u_scan.two_q`` loaded in every cycle but the start of
       a scan
     - The mutant shows only when a target arrives during a scan of one
       target and becomes the first neighbor of an entry that the scan reads
       after the arrival. No arrival fell that late in a scan
     - The closing line of the workload's wide frame, where entry 509 loses
       its match

On release 1.0 the closing line caught mutant 103 as follows. Its eight
targets end on one line, the stereo unit offers them 260 cycles apart, and
the indexer takes each one at once. A scan of one target over 504 to 510
entries takes 259 to 262 cycles, so each scan starts later after its target
than the one before, and the scan of entry 510 started 9 cycles after that
target was taken. Entry 511 was then taken at edge 251 of the scan. An entry
read at edge ``E`` has its neighbors decided with the ``two`` input of edge
``E + 2``, so on the mutant every entry read from edge 249 on also took 511,
and entry 509, which lies behind the wall with 511 as its nearest target,
was read at edge 255. The next scan inserted 511 again, and 509 ended with
511 as both neighbors and no match. The wide frame is now 1024 pixels wide
and its closing line is line 122, with the same eight targets, the two deep
ones at list entries 509 and 511, and the helper as 509's second neighbor.
``model/gen_cases.py`` stops when 509 is no longer matched next to 511. You
must rerun the mutant check to see whether the six edges of margin survive
the new scan.

Mutant 109 (the indexer's ``tgt_ready`` ignoring a full target queue) was
the one survivor, and it cannot be seen at the pins. The queue holds four
targets only while a scan of two targets runs and two more have arrived
during it. Targets arrive at least 260 cycles apart, and a scan of two
targets lasts at most 511 cycles, so that scan has ended before a fifth
target can be offered.

Release 1.7 changes the pairing unit and adds the pair_together and
pair_lead scenarios. Its record run (``runs/split_pairs.rst``, commit
cda03ec) caught 28 of 30 and 20 of 20 with the same survivors, 11 and 29,
and gave 98.8% of lines and 97.2% of branches.

Release 1.8 changes the pairing unit and the input unit's ready after a
reset, removes the pair_lead scenario and adds four split pair scenarios.
Its record run (``runs/split_pair_partner.rst``, commit 482dfff) caught 28
of 30 and 20 of 20 with the same survivors, 11 and 29, and gave 98.8% of
lines and 97.2% of branches. The close of a pair at the end of its window
(``rtl/eider_fe_pair.v`` lines 67 and 68) is among the lines that the
top-level bench does not reach.

Pose flags
----------

``LAST_COUNTS`` bits 26 and 27 carry the *too few matches* and *pivot floor*
flags of the last committed frame. The model sets them, and two runs read
them where a fault shows:

.. list-table::
   :header-rows: 1

   * - Run
     - Reads
     - What it catches
   * - degenerate
     - ``LAST_COUNTS`` after each of the four small frames
     - The collinear frame gives *pivot floor* without *too few matches*,
       which is the only read in which the two bits differ, so swapped or
       shorted flags fail there
   * - reset_core
     - A frame without targets, with both flags set, then a reset of the
       idle core and every status register read 200 ns after the release
     - Flags that a core reset does not clear

``make flag-reads`` lists every read of ``LAST_COUNTS`` in the committed
cases. It fails when a read masks bit 26 or 27 off, when a flag is never
seen set or never seen clear, or when the two bits are equal in every read.
It failed on the cases of release 1.4, in which both bits are always 0. The
cases expect these values of bits 27 and 26:

.. list-table::
   :header-rows: 1

   * - Run
     - Reads
     - Bits 27, 26
   * - backpressure, burst, overflow, rows
     - 1 each
     - 1, 1
   * - degenerate
     - 5
     - 0, 0 then 1, 1 (no targets), 1, 1 (two matches), 1, 0 (collinear)
       and 0, 0 (far frame)
   * - reset_core
     - 4
     - 0, 0 twice, 1, 1 before the last reset of its own sequence and 0, 0
       after it
   * - reset_isp
     - 2
     - 0, 0, then 1, 1 in the status read after the reset inside an entry
   * - frames, load_probe, poses, reset_cfg, workload
     - 1 each
     - 0, 0

A flag register without its reset fails reset_core, and swapped flags, or
bit 27 taken from the *too few matches* flag, fail degenerate. Flags taken
in every cycle instead of at ``pose_valid`` pass every top-level run,
because the solver's flags change only at the commit, one cycle before
``pose_valid``, and no read lands in that cycle. The control unit bench
catches that change: it sets the flags before a commit, changes them after
``pose_valid`` and expects the value of the commit.

Limits
------

The following are not checked by the bench:

* Which of two orders a load write and a probe take when the beat is accepted
  in the cycle of the probe's key edge, because the interface leaves the
  order free. The load_probe run rewrites probed words only with their own
  values, and loads new words only where the order is fixed.
* The phase of a run in which a timed target lands. The bench sees only the
  pins, so a change of the stereo unit's latency or of a pass length can move
  a target out of its phase without a failure. The phases were confirmed
  once, as Runs of the early start says.
* The worst hold of the list, which needs 64 targets to pair on the last
  line of a 512-target frame. Only 16 of 64 pair on one line (see above), so
  the matched frame holds the list for less than the 49 us of the
  specification, and 50 us of frame blanking is checked only after the
  workload's wide frame.
* A cut frame while a list is held, and a cut frame whose own count exceeds
  the goal. The frames run's cut frames come with no list held and count
  about 3,800 cycles.
* A frame of more than 512 targets, whose extra targets the list drops,
  because such a frame would take about a sixth of the bench's time. The
  workload's largest frame has exactly 512, so that its solve cycles measure
  the budget.
* ``test_mode``, the scan ports and the clock gates' test enables.
* Changes of ``CONTROL.enable`` written while a frame is in flight. The
  pair_cfg scenario changes it only by a configuration reset between the
  two starts of frame.
* The frame of a pair that a reset splits is accepted with no packet or
  with a packet without targets, short or not, whatever the solve cycles,
  except in pair_core_cut and pair_core_short, where it must give no
  packet.
  Its status counters are therefore not read in the pair scenarios, and
  reset_entry, which reads them, runs before the pair scenarios of
  reset_isp.
