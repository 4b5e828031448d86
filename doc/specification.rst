Eider-RTT specification
=======================

Eider-RTT is the retroreflective target tracker of a handheld 3D scanner. It
finds bright blobs in two camera feeds, pairs them along the epipolar rows,
triangulates them into 3D targets, matches each target to a loaded map of up
to 1,024 targets through a hash of distance-invariant triplets, and solves the
scanner pose for every frame by Gauss-Newton iterations. It is one flat
hardened block, ``eider_rtt``, on ASAP7 at 1.1 GHz, with 24 SRAM macros.
The pose solver has one lane (``LANES`` = 1), the value of the accepted one
to five that comes nearest the first plan's 85,000 placed cells. The planned
size is corrected to what one lane gives, about 103,000 synthesized and
120,000 routed cells, because no lane count reaches 85,000 (Budgets,
Size).

What you see at the pins is in the interface document. This document gives
the units, their exact arithmetic, the memories, the budgets and the
floorplan. The reference model (``model/``) follows it bit for bit, and where
the two disagree, this document is corrected first.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Clock
     - Function
   * - Front end (x2)
     - ``u_fe_l``, ``u_fe_r``
     - ``clk_isp``, ``clk_core``
     - Thresholds each beat, crosses it through a Gray-pointer FIFO, unpacks
       one pixel per core cycle, encodes runs with their partial sums, and
       finds each run's overlaps with the previous line in two line buffers
   * - Labeler (x2)
     - ``u_lab_l``, ``u_lab_r``
     - ``clk_core``
     - Assigns and merges labels, accumulates six moments per blob in a
       64-slot table, and emits each blob that a line no longer continues
   * - Stereo
     - ``u_stereo``
     - ``clk_core``
     - Centroids, shape test, pairing and triangulation
   * - Indexer
     - ``u_index``
     - ``clk_core``
     - Target list, nearest neighbors, triplet keys, hash probe and map read
   * - Load port
     - ``u_load``
     - ``clk_core``
     - Parses load commands and feeds the indexer's write buffer
   * - Pose solver
     - ``u_pose``
     - ``clk_core``
     - ``LANES`` accumulation lanes, normal equations, LDLT solve and pose
       update, 16 iterations a frame
   * - Result sender
     - ``u_res``
     - ``clk_core``
     - Formats the packet and drives the result stream through a skid buffer
   * - Configuration
     - ``u_cfg``
     - ``clk_cfg``
     - AXI4-Lite register file and the threshold responders
   * - Status
     - ``u_status``
     - ``clk_core``
     - Event counters and last-frame figures
   * - Resets
     - ``u_rst_*``
     - each
     - Reset synchronizers

A frame flows as follows. Each front end turns pixels into runs, and its
labeler turns runs into blobs. The stereo unit merges both labelers' blob
streams in line order, keeps the blobs that pass the weight and shape tests,
pairs them, and triangulates each pair into a target. The indexer stores
each target in the target list and keeps every target's two nearest
neighbors up to date as targets arrive. As soon as every target that has
arrived is in the list, the indexer starts the frame's run without waiting
for the frame end. It forms one triplet key per target, probes the hash,
reads the map target of a single hit and writes the match into the list,
which is the solver's first pass. The solver then runs 15 more passes over
the list, each followed by a solve and a pose update. A target that arrives
later cancels the run, and the next run starts once that target is in the
list. At the frame end the finished run is committed, and the result sender
sends the frame's target beats and then its pose.

Units are connected by valid/ready streams. A beat moves on a rising edge
where both are high. A source never lowers ``valid`` or changes the beat
until it is taken.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Pixel value, threshold, weight
     - unsigned, 10 bits
   * - Column ``x``, line ``y``
     - unsigned, 12 bits
   * - Centroid, row band, disparity, principal point
     - unsigned Q12.8 (20 bits), pixels
   * - Target and map coordinates ``X``, ``Y``, ``Z``
     - signed, 20 bits, coordinate steps
   * - Rotation entries
     - signed Q2.16 (18 bits)
   * - Translation entries
     - signed, 24 bits, sixteenths of a coordinate step
   * - Normal-equation sums
     - signed, 52 bits

``floor`` is rounding toward minus infinity, and ``>>`` on a signed value is
an arithmetic shift, which is the same thing. ``bitlen(v)`` is the number of
bits of a non-negative integer (0 for 0).

Internal streams
----------------

Blob stream, labeler to stereo (one per camera)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``blob_valid``, ``blob_ready``
     - 1
     - Handshake
   * - ``blob_kind``
     - 2
     - 0 blob, 1 line end, 2 frame end, 3 frame start
   * - ``blob_line``
     - 12
     - Blob: the line at whose end it closed. Line end: the line that ended.
       Frame end: the number of lines that the frame had.
   * - ``blob_flags``
     - 4
     - Frame end only: bit 0 short, bit 1 previous long, bit 2 run overflow,
       bit 3 slot overflow, each for this camera's frame
   * - ``blob_m00``
     - 24
     - Sum of w
   * - ``blob_m10``, ``blob_m01``
     - 36
     - Sums of w x and w y
   * - ``blob_m20``, ``blob_m11``, ``blob_m02``
     - 48
     - Sums of w x x, w x y and w y y

For each frame the order is: frame start; then for each line ``y`` that
ends before the frame does, the blobs that closed at the end of ``y`` in
increasing slot order, followed by the line end of ``y``; then at the
frame's end, every blob still open in increasing slot order, with
``blob_line`` equal to the number of lines; then the frame end. A full frame
ends with its last line, which therefore has no line end of its own. A frame
cut short ends after its last complete line, or with its partial line,
whose blobs close at the frame end.
Tainted blobs are never sent.

Target stream, stereo to indexer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``tgt_valid``, ``tgt_ready``
     - 1
     - Handshake
   * - ``tgt_kind``
     - 2
     - 0 target, 2 frame end, 3 frame start
   * - ``tgt_x``, ``tgt_y``, ``tgt_z``
     - 20
     - Target coordinates
   * - ``tgt_flags``
     - 8
     - Frame end only: bits 0 to 3 are the OR of both cameras'
       ``blob_flags``, bit 4 targets dropped in the stereo unit
   * - ``tgt_age``
     - 16
     - Cycles since the beat was written into the output queue, saturating
       at 65,535 (zero while ``tgt_valid`` is low)

The stereo unit's output queue holds four beats. A target that finds it full
is dropped and counted, and its frame is flagged. Frame start and frame end
beats wait for room instead. Targets leave the stereo unit at least 260
cycles apart.

Run signals, indexer to pose solver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``match_valid``
     - to the solver
     - 1
     - A matched pair of pass 1, taken in the cycle in which it is offered
   * - ``match_p``
     - to the solver
     - 60
     - Measured target, X in bits 19:0, Y in 39:20, Z in 59:40
   * - ``match_q``
     - to the solver
     - 60
     - Matched map target, same layout
   * - ``pass1_done``
     - to the solver
     - 1
     - One-cycle pulse after the last match of a run's pass 1
   * - ``frame_targets``, ``frame_matches``
     - to the solver, sender and status
     - 10
     - The run's targets and matches, valid in the ``pass1_done`` cycle and
       held until the next ``pass1_done``
   * - ``frame_flags``
     - to the result sender
     - 8
     - ``tgt_flags`` of the frame end, with bit 4 also set when the indexer
       dropped targets beyond 512, valid from ``commit`` until the next
       ``commit``
   * - ``run_cancel``
     - to the solver
     - 1
     - One-cycle pulse in the cycle after the acceptance of a target that
       cancels the run
   * - ``pose_done``
     - from the solver
     - 1
     - One-cycle pulse when the run's 16th solve has registered its pose
   * - ``commit``
     - to the solver, sender and release
     - 1
     - One-cycle pulse when the frame's run is committed
   * - ``solve_clock_start``, ``solve_clock_age``
     - to the solver
     - 1, 16
     - Pulse in the cycle after a target enters the list, or after a frame
       end with no target is accepted, with the cycles since that beat's
       stamp
   * - ``list_release``
     - to the indexer
     - 1
     - One-cycle pulse when the committed frame's packet has ended

Only matched targets are sent in pass 1, in list order. The indexer issues
at most ``LANES`` keys in any four cycles, before the key register, and the
solver takes a match whenever it is idle and has taken fewer than ``LANES``
matches in the last three cycles. The throttle follows the same rule, so
every match is taken in the cycle in which it is offered, and the indexer
never waits for the solver. An assertion at the top level checks that the
solver's ``match_ready`` is high whenever ``match_valid`` is. At one lane
pass 1 therefore takes four cycles a list entry, matched or not.

Runs, cancels and commits
~~~~~~~~~~~~~~~~~~~~~~~~~

A *run* is pass 1, passes 2 to 16 and the 16 solves over the list as it
stands when the run starts. The indexer starts a run at the edge that follows a
cycle in which no run of the frame is in progress or finished and all of
these hold:

* the list holds at least one target, or the frame end has been accepted;
* no target waits in the indexer's queue, and no neighbor scan runs;
* no target is being accepted.

A frame with no target therefore starts its run when its frame end is
accepted, as in release 1.0, and a frame whose last target is still being
scanned at the frame end starts it once that scan ends.

A target that enters the list while a run is in progress, or after the run
has finished but before the frame end, cancels the run. A target dropped
because the list holds 512 does not. ``run_cancel`` pulses in the cycle
after the acceptance, and it wins over every other input of the solver. The
indexer discards the probes of pass 1 in flight, and the solver returns to
idle, discards its lanes, its accumulators and its count of passes, and
takes the committed pose as its working pose again. A ``pose_done`` that the
solver raises in or after the cancel cycle is ignored by the indexer until
the next ``pass1_done``. The next run starts by the rule above once the new
target's scan has ended. Every pass 1 rewrites the match state of every
entry, so no match of a cancelled run survives into the next one.

The frame end commits the run. ``commit`` pulses in the first cycle in which
the frame end has been accepted and the run has finished, which is at least
one cycle after ``pose_done``, so a run still in progress at the frame end
commits when it finishes. The indexer takes no target after the frame end,
so a committed run covers every target of the list. At the commit the
solver publishes the run's pose as the frame pose (unless its flags keep the
old one, as in release 1.0), together with ``pose_flags``,
``solve_cycles``, ``pass_cycles`` and ``step_cycles``, and pulses
``pose_valid`` in the next cycle. Until then the solver holds the finished
run's pose, flags and counts internally, and its outputs keep those of the
previous frame. At ``pose_valid`` the result sender starts the packet: the
header, the ``N`` target beats read through its pair port, and the two pose
beats. The list release unit pulses ``list_release`` once it has seen both
``commit`` and the sender's ``res_done``, and the indexer then empties the
list and takes the next frame's beats.

A frame that a start of frame or a reset of ``clk_isp`` cuts short reaches
the indexer as blobs that the cut closes, then a frame end with bit 0 set.
A target from those blobs cancels the run as any other target does, and the
run that follows covers it. When the cut gives no target, the finished run
is committed and the header is flagged short.

A core reset during a run ends it with everything else in the core. A reset
of ``clk_isp`` alone cuts the frame as above, and the run goes on. A reset
of ``clk_cfg`` alone changes nothing in the core, but a run that registers
``PIVOT_SHIFT`` at a later ``pass1_done`` takes its reset value.

List read ports
~~~~~~~~~~~~~~~

The list is two ``fakeram_256x128`` macros, bank 0 for even entries and bank
1 for odd ones, inside the indexer. The solver and the result sender each
have a pair read port: ``*_rd_en``, ``*_rd_addr[8:0]``, ``*_rd_grant`` (in
the same cycle), ``*_rd_valid`` and ``*_rd_data[127:0]``. Data return with
``*_rd_valid`` exactly three cycles after the grant cycle, in the order of
the grants, because the indexer reads the entry and then the map word of its
map index. The solver's port is granted only while the run is in passes 2 to
16, and the result sender's only from the commit to the list release, so the
two never meet.

.. list-table:: Pair read word
   :header-rows: 1

   * - Bits
     - Field
   * - 59:0
     - Measured coordinates of the entry
   * - 63:60
     - Zero
   * - 123:64
     - Map coordinates at the entry's map index (bits 59:0 of the map word),
       or zero when the entry is unmatched
   * - 124
     - Matched
   * - 127:125
     - Zero

A pair read returns the map word as the map holds it at the read, so a map
word accepted during a run is seen from the next pass on and by the target
beats read after the commit.

.. list-table:: List entry
   :header-rows: 1

   * - Bits
     - Field
   * - 59:0
     - Measured coordinates
   * - 68:60
     - First neighbor index
   * - 77:69
     - Second neighbor index
   * - 96:78
     - First neighbor's rank distance, 19-bit order-preserving float
   * - 115:97
     - Second neighbor's rank distance, same format
   * - 125:116
     - Map index of the match
   * - 126
     - Matched
   * - 127
     - Zero

The neighbor fields are written by the scans and never change afterwards,
so a cancelled run leaves them intact. Pass 1 rewrites every entry as a
whole word, because the macros have no write mask, with its neighbor fields
unchanged and with the map index and matched flag of this run (index 0 and
flag 0 when unmatched). The rank distance format is given in the indexer's
section.

Pose and packet signals, solver to result sender
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``pose_valid``
     - 1
     - One-cycle pulse in the cycle after ``commit``, when the frame's pose
       is published
   * - ``pose_r``
     - 162
     - ``R00`` in bits 17:0 up to ``R22`` in bits 161:144, row by row
   * - ``pose_t``
     - 72
     - ``tx`` in bits 23:0, ``ty``, ``tz``
   * - ``pose_flags``
     - 2
     - Bit 0 too few matches, bit 1 pivot floor
   * - ``solve_cycles``
     - 16
     - As in pose beat 0
   * - ``res_done``
     - 1
     - Pulse when the result sender has sent the frame's last beat

Held list
~~~~~~~~~

From the frame end until ``list_release`` the indexer takes no beat of the
next frame, and the list belongs to the solver and the result sender. At one
lane the worst complete frame holds it longest: 512 targets that all match,
of which 64 close on the frame's last line. The stereo unit first spends up
to 16,640 cycles on those 64 (260 cycles apart), the last run follows the
last of them, and the packet of 515 beats follows the commit, so the list
is free again about 49 us after the end of that line. A frame of 4,000 x
3,000 pixels at 60 frames/s without frame blanking has a line time of
16.67 ms / 3,000 = 5.56 us, so the hold covers up to nine lines of the next
frame.

Targets of the next frame that close in that window wait in the stereo
unit's output queue of four beats, which the frame's start beat shares. The
first three targets therefore wait, and every later one is dropped, counted
in ``TARGETS_DROPPED`` and flagged in the header of its own frame (*targets
dropped*). The frame's end beat waits for room and is never lost. If you give
the ISP at least 50 us of frame blanking, the list is free before the next
frame's first line closes a target, and nothing is dropped.

Solve cycles
~~~~~~~~~~~~

Every target is stamped as it is written into the stereo unit's output
queue, and so is every frame end. The queue gives the age of its head beat
(``tgt_age``, cycles since the stamp, saturating at 65,535), and the indexer
passes it on with ``solve_clock_start`` when the beat enters the list. The
solver loads its counter with that age, counts every cycle up to
``pose_done`` of the run, where it stops, and publishes the count at the
commit. A frame's solve cycles therefore run from the stamp of the last
target that entered its list to the registering of the committed run's
pose, or from the stamp of the frame end for a frame with no target. The
count is a 16-bit field, in pose beat 0 and in ``LAST_SOLVE``, that
saturates at 65,535.

The solve-cycle goal of the Budgets section applies to complete frames that
start at least 50 us after the previous frame's last line, which is the
blanking that the drop rule of the held list already asks for. Without that
blanking no schedule at one lane can meet the goal. Targets that close in
the first lines of the frame wait in the stereo output queue, stamped, while
the previous frame's list is held for up to about 49 us (54,000 cycles).
Their 16 solves alone take 3,328 cycles and cannot start before that list is
released, so their count exceeds the goal once the wait passes 34,288 cycles.
A frame cut short is reported with its count as measured, and the goal does
not apply to it.

Because the run starts without waiting for the frame end, the count no
longer holds the lines that follow the last target. A complete frame whose
64 blobs a camera lie on lines 10 to 14 of 32, of which 16 pair, is planned
at about 4,500 cycles from its last target, where release 1.0 counted
41,860 (bench run ``burst``). The measured figure is given by the release
run.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

``u_cfg`` drives every control register as a plain output in the
``clk_cfg`` domain. Core units read them directly, because ``clk_cfg`` is
timed together with ``clk_core``, and each unit registers its own copy at the
point that the interface document gives. Each unit reports events to
``u_status`` as one-cycle pulses, one wire for each event and camera.

``u_status`` also keeps the figures of the last committed frame. At
``pose_valid`` it registers the frame's target and match counts,
``solve_cycles``, ``pass_cycles`` and ``step_cycles``, and from release 1.5
also ``pose_flags``, which ``LAST_COUNTS`` shows in bits 26 (*too few
matches*) and 27 (*pivot floor*). Release 1.4 and earlier read those two
bits as 0. All of these registers take their values in the same cycle, so
a read never mixes two frames, and a core reset clears them.

Clock gates
~~~~~~~~~~~

Every unit has at least one ``eider_clock_gate`` on its wide data registers
(moment accumulators, pipeline data, the pose registers), opened by the
unit's own activity. Valid bits, counters and state stay on the free clock.
The enable of each of these register gates is ORed with the unit's reset, so
that gated registers see the reset, and its test enable is ``scan_en``. The
SRAM macros have gates of their own, which the reset does not open.

SRAM clock gates
~~~~~~~~~~~~~~~~

From release 1.2 each SRAM wrapper clocks its macro through an
``eider_sram_clock_gate`` (instance ``u_clock_gate``), so that the macro's
clock pin toggles only at the edges at which the macro reads or writes. The
gate's enable is the wrapper's chip enable ``ce``, its test enable is
``scan_en``, and its output drives the macro's ``clk``. The macro still
receives ``ce`` on ``ce_in``.

.. list-table:: SRAM wrapper ports
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - ``clk_core``, to the gate's clock input
   * - ``scan_en``
     - in
     - Opens the gate for every edge
   * - ``ce``
     - in
     - Chip enable, to the gate's enable and to the macro's ``ce_in``
   * - ``we``
     - in
     - 1 for a write, 0 for a read
   * - ``addr``, ``wdata``
     - in
     - Word address and write data
   * - ``rdata``
     - out
     - Read data, valid in the cycle after a read and held until the next
       read

Each ``ce`` is formed in the unit that drives the wrapper.

.. list-table:: Chip enables
   :header-rows: 1

   * - Memory
     - Wrapper instances
     - ``ce`` is 1 in a cycle in which
   * - Line buffers
     - ``u_walk.u_buffer_a`` and ``u_walk.u_buffer_b`` in ``u_fe_l`` and
       ``u_fe_r``
     - the walk fetches an entry of the previous line, or a returned label
       is written into the current line
   * - Moments tables
     - ``u_moments.u_table`` in ``u_lab_l`` and ``u_lab_r``
     - an update or a merge reads or writes a slot, or the send queue reads
       a closed blob
   * - Map halves
     - ``u_index.u_map_b0_h0`` to ``u_index.u_map_b3_h1``
     - the write buffer writes a map word into the half, or a probe's map
       read or a pair read addresses it
   * - Hash halves
     - ``u_index.u_hash_w0_h0`` to ``u_index.u_hash_w3_h1``
     - the write buffer writes a hash word into the half, or a probe
       addresses it
   * - Target list
     - ``u_index.u_list_0``, ``u_index.u_list_1``
     - a neighbor scan, pass 1 or a pair read accesses the bank

The gate is the kit's ``ICGx4_ASAP7_75t_L``, where the register gates use
``ICGx1``. A macro clock pin is 25 fF. With about 3 fF of wire and a 40 ps
input slew, the kit's SS Liberty gives the ``ICGx1`` a delay of 159 ps and an
output slew of 325 ps, which is above the kit's 320 ps limit and beyond the
SRAM tables, which end at 227 ps. The ``ICGx4`` drives the same load in
62 ps with an 86 ps slew. The gate checks its enable against its own clock
pin, one gate delay ahead of the macro clock, so a path into a chip enable
has about 68 ps less time at the gate than at ``ce_in`` (Budgets).

The function at the macro pins is the same as with a free clock. The gate's
latch holds ``ce`` from the low phase before each edge, which is the value
that ``ce_in`` has at that edge, so the gate passes exactly the edges at
which the macro samples its pins. The edges it removes are those at which
the macro did nothing. A read returns its word in the cycle after the read,
and ``rdata`` holds until the next read whether or not the macro is clocked
in between, so every unit sees the same read data in the same cycles as in
release 1.1.

.. list-table:: Gate and macro by mode and reset
   :header-rows: 1

   * - Condition
     - Gate
     - Macro
   * - Functional operation
     - Passes each edge before which ``ce`` was 1
     - Reads or writes at those edges only
   * - ``clk_core`` domain in reset
     - Closed from the second edge at which the core registers sample the
       reset
     - Keeps its contents
   * - ``rst_isp_n`` or ``rst_cfg_n`` alone
     - As in functional operation, because the units that drive the
       memories are not reset
     - As in functional operation
   * - ``scan_shift`` (``scan_en`` = 1)
     - Passes every edge
     - Contents undefined after the shift

A macro has no reset, so its gate is not opened during a reset as the
register gates are. All 24 macros are in the ``clk_core`` domain, and every
chip enable is made from registers that reset synchronously from
``u_rst_core``. The enables are therefore 0 and known from the first edge at
which those registers sample the reset, and not throughout the reset. That
edge is the third rising edge of ``clk_core`` that samples ``rst_core_n``
low, or the first one in ``test_mode``. At that edge a gate still passes the
clock if ``ce`` was 1 before it, so an access requested in the cycle before
completes, as it did with the free clock. After a power-up ``ce`` is unknown
until that edge, and a gated clock can carry unknown pulses up to it, just as
an unknown ``ce_in`` left the macro's access unknown in release 1.1. From the
next edge on every gate stays closed until the reset has released and a unit
requests an access.

In ``scan_shift`` the gate passes every edge while ``scan_en`` is 1, as every
clock gate does. The chip enables, write enables and addresses then come from
registers that are shifting, so the macros can be written anywhere, and their
contents are undefined after a shift, as in release 1.1. The map and the hash
must be loaded again after a scan test.

Resets
~~~~~~

Each reset pin feeds an ``eider_reset_sync`` in its own domain. The
``clk_core`` reset also feeds one in ``clk_isp``, and the ``clk_isp`` reset
feeds one in ``clk_core``. The latter does not reset core logic: it resets
the read side of both crossings and closes the frame in progress as a short
frame, so that every unit behind the front ends sees a complete frame. Every
other register resets synchronously from these outputs, which change only on
their clock, so no path starts at an unclocked reset edge.

The core side enters either reset only after the pixel ports have.
``u_rst_core`` asserts its output once its own second stage and
``u_core_entry_sync``, which passes the second stage of ``u_rst_core_isp``
back to ``clk_core``, are both set. ``u_rst_isp_core`` waits in the same way
for ``u_isp_entry_sync``, which passes back the second stage of
``u_rst_isp``. ``tready`` is its ready register ANDed with the inverse of
that second stage, both registers in ``clk_isp``, so it falls just after
the ``clk_isp`` edge at which the stage sets. The core side asserts two or
three ``clk_core`` cycles later, before the next ``clk_isp`` edge, so
``tready`` is low at every ``clk_isp`` edge at which the logic behind it is
in reset. The release follows each synchronizer's own stages alone. In
``test_mode`` the pin acts directly, as for every reset.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Input
     - Used by
   * - ``u_rst_core``
     - ``clk_core``
     - ``rst_core_n``
     - every core unit, ``ld_ready``, ``res_tvalid``
   * - ``u_rst_cfg``
     - ``clk_cfg``
     - ``rst_cfg_n``
     - ``u_cfg`` and its readies
   * - ``u_rst_isp``
     - ``clk_isp``
     - ``rst_isp_n``
     - pixel input side and the pairing unit
   * - ``u_rst_core_isp``
     - ``clk_isp``
     - ``rst_core_n``
     - pixel input side, ``tready`` and the pairing unit
   * - ``u_core_entry_sync``
     - ``clk_core``
     - second stage of ``u_rst_core_isp``
     - assertion of ``u_rst_core``
   * - ``u_isp_entry_sync``
     - ``clk_core``
     - second stage of ``u_rst_isp``
     - assertion of ``u_rst_isp_core``
   * - ``u_rst_isp_core``
     - ``clk_core``
     - ``rst_isp_n``
     - read side of both crossings, the balance unit's cut

.. include:: units/front_end.rst

.. include:: units/labeler.rst

.. include:: units/stereo.rst

.. include:: units/indexer.rst

.. include:: units/pose.rst

.. include:: units/control.rst

.. include:: memories.rst

.. include:: budgets.rst

.. include:: floorplan.rst
