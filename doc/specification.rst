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
120,000 routed cells, because no lane count reaches 85,000
(``doc/budgets.rst``, Size).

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
neighbors up to date as targets arrive. When the frame ends, the indexer
forms one triplet key per target, probes the hash, reads the map target of
a single hit and writes the match into the list. That is the solver's first
pass. The solver then runs 15 more passes over the list, each followed by a
solve and a pose update. The result sender streams the target beats during
the second pass and the pose after the last solve.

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
cut short ends after its last complete line, or with its partial line.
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

The stereo unit's output queue holds four beats. A target that finds it full
is dropped and counted, and its frame is flagged. Frame start and frame end
beats wait for room instead. Targets leave the stereo unit at least 260
cycles apart.

Match stream, indexer to pose solver (pass 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``match_valid``, ``match_ready``
     - 1
     - Handshake
   * - ``match_p``
     - 60
     - Measured target, X in bits 19:0, Y in 39:20, Z in 59:40
   * - ``match_q``
     - 60
     - Matched map target, same layout
   * - ``pass1_done``
     - 1
     - One-cycle pulse after the last match of the frame has been taken
   * - ``frame_targets``, ``frame_matches``
     - 10
     - Held from ``pass1_done`` until the list is released
   * - ``frame_flags``
     - 8
     - Held likewise: ``tgt_flags`` of the frame end, with bit 4 also set when
       the indexer dropped targets beyond 512
   * - ``list_release``
     - 1
     - Input to the indexer: one-cycle pulse when both the solver and the
       result sender have finished with the frame's list

Only matched targets are sent in pass 1, in list order. The indexer issues
at most ``LANES`` keys in any four cycles, before the key register, and the
solver raises ``match_ready`` while it is idle and has taken fewer than
``LANES`` matches in the last three cycles, so every match is taken in the
cycle in which it is offered and the probe pipeline never stalls. At one
lane pass 1 therefore takes four cycles a list entry, matched or not. From ``pass1_done``
until ``list_release``, the indexer leaves the list to the solver and the
result sender, and holds the next frame's targets back in the stereo queue.

List read ports
~~~~~~~~~~~~~~~

The list is two ``fakeram_256x128`` macros, bank 0 for even entries and bank
1 for odd ones, inside the indexer. The solver and the result sender each
have a read port: ``*_rd_en``, ``*_rd_addr[8:0]``, ``*_rd_grant`` (in the same
cycle) and ``*_rd_data[127:0]`` (valid the cycle after a granted request).
The solver's port always wins its bank. The result sender's request is
granted when the solver does not use that bank in the same cycle. Neither
port is granted before ``pass1_done``.

.. list-table:: List entry
   :header-rows: 1

   * - Bits
     - Before matching
     - After matching
   * - 59:0
     - Measured coordinates
     - Measured coordinates
   * - 68:60
     - First neighbor index
     - 63:60 zero, 83:64 map X
   * - 77:69
     - Second neighbor index
     - 103:84 map Y
   * - 101:78
     - First neighbor's squared distance, 24-bit order-preserving float
     - 123:104 map Z
   * - 125:102
     - Second neighbor's squared distance, same format
     - 124 matched
   * - 127:126
     - Zero
     - Zero

A match is written as a whole word, because the macros have no write mask.
Only bits 59:0 of other entries are read after an entry's own triplet has
been formed, so its neighbor fields may then be overwritten.

Pose and packet signals, solver to result sender
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``pass2_start``
     - 1
     - One-cycle pulse when the solver starts pass 2; the result sender then
       sends the header and reads the ``N`` entries from its list port
   * - ``pose_valid``
     - 1
     - One-cycle pulse when the frame's pose is registered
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
   * - ``pose_done``, ``res_done``
     - 1
     - Pulses when the solver and the result sender finish the frame; the
       top level ANDs their held states into ``list_release``

Held list
~~~~~~~~~

From ``pass1_done`` until ``list_release`` the list belongs to the solver and
the result sender, so the indexer takes no beat of the next frame. At one
lane a frame of 512 targets that all match holds the list through its whole
solve. When 64 of its targets close on its last line, the stereo unit first
spends up to 16,640 cycles on them (64 targets 260 cycles apart), and the
list is free again up to about 54,000 cycles, or 49 us, after the end of
that line. A frame of 4,000 x 3,000 pixels at 60 frames/s without frame
blanking has a line time of 16.67 ms / 3,000 = 5.56 us, so the hold covers
up to nine lines of the next frame.

Targets of the next frame that close in that window wait in the stereo
unit's output queue of four beats, which the frame's start beat shares. The
first three targets therefore wait, and every later one is dropped, counted
in ``TARGETS_DROPPED`` and flagged in the header of its own frame (*targets
dropped*). The frame's end beat waits for room and is never lost. If you give
the ISP at least 50 us of frame blanking, the list is free before the next
frame's first line closes a target, and nothing is dropped.

Solve cycles
~~~~~~~~~~~~

A frame's solve cycles run from the acceptance of its last target by the
indexer (or of its frame end, when no target reached the indexer) to the
registering of its pose. The count is a 16-bit field, in pose beat 0 and in
``LAST_SOLVE``, that saturates at 65,535. The solve-cycle goal in the
Budgets section applies to complete frames and lies well inside the field. A
frame that a start of frame cuts short is reported with its count as
measured, which can be above the goal, and the goal does not apply to it.

Note that the count also holds the lines that follow the last target,
because pass 1 starts only when the frame end reaches the indexer, and any
of those lines could still close a target. A complete frame whose 64 blobs a
camera lie on lines 10 to 14 of 32, of which 16 pair, counts 41,860 cycles
at one lane (bench run ``burst``), above the goal, although its solve after
the frame end takes about 4,500. No solver can shorten that wait. The goal
holds for the worst list (512 matched targets, 36,514 cycles), whose last
targets close on the frame's last line.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

``u_cfg`` drives every control register as a plain output in the
``clk_cfg`` domain. Core units read them directly, because ``clk_cfg`` is
timed together with ``clk_core``, and each unit registers its own copy at the
point that the interface document gives. Each unit reports events to
``u_status`` as one-cycle pulses, one wire for each event and camera.

Clock gates
~~~~~~~~~~~

Every unit has at least one ``eider_clock_gate`` on its wide data registers
(moment accumulators, pipeline data, the pose registers), opened by the
unit's own activity. Valid bits, counters and state stay on the free clock.
Every gate's enable is ORed with the unit's reset, so that gated registers see
the reset, and its test enable is ``scan_en``.

Resets
~~~~~~

Each reset pin feeds an ``eider_reset_sync`` in its own domain. The
``clk_core`` reset also feeds one in ``clk_isp``, and the ``clk_isp`` reset
feeds one in ``clk_core``. The latter does not reset core logic: it resets
the read side of both crossings and closes the frame in progress as a short
frame, so that every unit behind the front ends sees a complete frame. Every other register resets synchronously from
these outputs, which change only on their clock, so no path starts at an
unclocked reset edge.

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
     - pixel input side
   * - ``u_rst_core_isp``
     - ``clk_isp``
     - ``rst_core_n``
     - pixel input side and ``tready``
   * - ``u_rst_isp_core``
     - ``clk_core``
     - ``rst_isp_n``
     - read side of both crossings, frame cut

.. include:: units/front_end.rst

.. include:: units/labeler.rst

.. include:: units/stereo.rst

.. include:: units/indexer.rst

.. include:: units/pose.rst

.. include:: units/control.rst

.. include:: memories.rst

.. include:: budgets.rst

.. include:: floorplan.rst
