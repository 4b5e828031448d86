Eider-RTT interface
===================

This document describes what you see at the pins of ``eider_rtt``: the ports,
the south-edge pin order, the configuration registers, the load commands, the
result packets, and the outcome wherever two requests meet on one address or
resource. It is written so that a testbench can be built from it alone. Units
and internal structure are in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 909 ps (1.1 GHz)
   * - ``clk_cfg``
     - in
     - Configuration clock, ``clk_core`` divided by two outside the block.
       Its rising edges coincide with every other rising edge of
       ``clk_core`` at the pins.
   * - ``clk_isp``
     - in
     - Pixel clock, 5.0 ns, asynchronous to the other two
   * - ``rst_core_n``
     - in
     - Active-low reset of the ``clk_core`` domain
   * - ``rst_cfg_n``
     - in
     - Active-low reset of the ``clk_cfg`` domain
   * - ``rst_isp_n``
     - in
     - Active-low reset of the ``clk_isp`` domain

Every reset pin is sampled by a two-stage synchronizer in its own domain, and
by a second two-stage synchronizer in each other domain that it affects. Both
assertion and release therefore take effect on a clock edge of the domain
concerned, two or three cycles after the pin changes. The exceptions are
the core side's entries into reset, which wait for the pixel ports. The
``clk_isp`` synchronizers of ``rst_core_n`` and ``rst_isp_n`` are passed back
to ``clk_core`` through two more stages, and the core enters reset, or the
front ends' core side starts the cut of ``rst_isp_n``, two or three
``clk_core`` cycles after that synchronizer asserts. Both follow the pin's
release two or three ``clk_core`` cycles after it rises. Hold each reset low for
at least 20 ns and at least four cycles of its own clock, with all three
clocks running. In ``test_mode`` the synchronizers are bypassed and the reset
pins act on the registers directly.

A domain is *in reset* from the edge at which its synchronized reset asserts
to the edge at which it releases. No port accepts a transfer while any logic
behind it is in reset, because each ready output is its register ANDed with
an in-reset flag that is itself a register in the port's clock. For the
pixel ports that flag asserts before the core enters reset and releases
after the core has left it, so ``pixl_tready`` and ``pixr_tready`` are low at
every ``clk_isp`` edge at which the core is in reset.

.. list-table:: Ports held while a domain is in reset
   :header-rows: 1

   * - Port
     - Held by
   * - ``pixl_tready``, ``pixr_tready``
     - ``clk_isp`` domain in reset, or ``rst_core_n`` seen through its
       synchronizer in ``clk_isp``, which covers the time that the
       ``clk_core`` domain is in reset
   * - ``ld_ready``
     - ``clk_core`` domain in reset
   * - ``res_tvalid``
     - ``clk_core`` domain in reset (forced low)
   * - ``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid``,
       ``cfg_rvalid``
     - ``clk_cfg`` domain in reset (forced low)

Pixel feeds
-----------

There are two identical AXI4-Stream slaves, ``pixl_`` for the left camera and
``pixr_`` for the right, both on ``clk_isp``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``pixl_tdata``
     - in
     - 40
     - Four pixels of 10 bits, pixel 0 (leftmost) in bits 9:0, pixel 3 in
       bits 39:30
   * - ``pixl_tvalid``
     - in
     - 1
     - Beat valid
   * - ``pixl_tready``
     - out
     - 1
     - Beat accepted on a rising edge of ``clk_isp`` where both are high
   * - ``pixl_tuser``
     - in
     - 1
     - Start of frame, on the first beat of line 0
   * - ``pixl_tlast``
     - in
     - 1
     - End of line, on the last beat of every line

Pixel ``i`` of beat ``b`` of a line lies at column ``x = 4b + i``. Lines are
numbered from 0 at the beat with ``tuser``. A line may hold up to 4,096
pixels (1,024 beats), and pixels at ``x`` of 4,096 or more are ignored. The
frame height is the ``FRAME_HEIGHT`` register, taken when the start of frame
reaches the core.

A pixel is *lit* when its value is greater than the camera's threshold
(``THRESH_L`` or ``THRESH_R``), and its weight is then the value minus the
threshold. Unlit pixels have weight 0.

The block takes one pixel per camera per ``clk_core`` cycle, so on lines of
at least two beats, at the full feed rate of one beat per ``clk_isp`` cycle,
``tready`` stays high. It falls
only when the blob processing behind it has more work than buffer space
(many blobs closing on one line), and while a domain behind it is in reset.

Frames
~~~~~~

* A frame is processed when ``CONTROL.enable`` was set in the threshold copy
  that the first start of frame of its pair took (Pairing). Beats of a frame that is not processed
  are accepted and dropped.
* After a reset of either ``clk_isp`` or ``clk_core``, ``tready`` stays low
  on both feeds until the first pulls of thresholds of both have completed,
  and then rises on both at the same edge. After that, beats are accepted
  and dropped up to the next beat with ``tuser``. When the reset
  fell between the two starts of frame of a pair, the other feed's next
  start of frame is accepted and dropped with its frame as well (Pairing).
* A frame ends after line ``FRAME_HEIGHT - 1``. Every blob still open is then
  closed, and once the targets of those blobs have reached the target list,
  the frame end commits the frame's result (Frame results).
* A start of frame that arrives before line ``FRAME_HEIGHT - 1`` has ended
  cuts the frame short: the frame is closed at once, flagged *short* in its
  packet header and counted in ``SHORT_FRAMES``. The new frame then starts.
* Lines after line ``FRAME_HEIGHT - 1`` are dropped up to the next start of
  frame. Such a frame is counted in ``LONG_FRAMES``, and the next packet's
  header carries the *previous long* flag, because the long frame has already
  been closed.
Pairing
~~~~~~~

The two feeds must carry the same frames, and the block pairs the left and
the right frame of one ISP frame by their start-of-frame beats. The first
start of frame accepted on either feed opens a pair, and starts of frame
accepted on both feeds at the same edge form one pair. The other feed's next
start of frame belongs to the same ISP frame and joins the pair when it is
accepted before the first feed has accepted 16 line ends since its start of
frame (that beat's own line included) and before the first feed's next start
of frame. That is the bound on the skew between the feeds, with either feed
leading. It counts beats as the block accepts them, so a stall of the
trailing feed adds to the skew, and frames must be longer than the skew. A
start of frame that comes later opens a pair of its own, so beyond the bound
the images of two ISP frames are paired. Within the bound, a skew that the
front ends' line buffers cannot hold stalls the leading feed until the other
catches up. A reset of ``clk_isp`` and ``clk_core`` together clears the
pairing, so restart both feeds with a start of frame after it.
``FRAME_HEIGHT`` is taken by each camera when its own start of frame
reaches the core, so a change between the two can apply to one camera's
frame and not the other's.

Both frames of a pair take ``CONTROL.enable`` from the threshold copy of the
feed that opened it, so they are processed together or dropped together,
and each takes the threshold of its own copy. A reset alone never leaves one
camera with a frame that the other lacks. It costs at most the ISP frame in
progress and the next one, at any frame height and with frames cut short,
and from then on every packet carries the two images of one ISP frame.

* ``rst_core_n`` or ``rst_isp_n`` that falls between the first start of
  frame of a pair and the other feed's splits the pair. The other feed's
  next start of frame then joins it within the bound above and is accepted
  and dropped with its frame. ``rst_core_n`` does not reset the ISP, so that
  start of frame is the partner's own.
* Across ``rst_isp_n`` the ISP must either carry on with the ISP frame in
  progress on both feeds, or end it on both feeds and start the next ISP
  frame. In the second case, a feed whose start of frame of the ended ISP
  frame was accepted must not offer the start of frame of the next one
  (``tvalid`` with ``tuser``) after the other feed. Because both readies
  rise at one edge after the reset, its start of frame is then accepted
  first, or at the same edge as the other feed's, and opens a new pair, so
  the split pair closes unjoined. At the pins a late start of frame of the
  ended ISP frame cannot be told from an early one of the next, so an ISP
  that starts again with the other feed ahead has every later ISP frame
  paired off by one until both domains are reset together.
* After ``rst_isp_n``, a camera whose frame of the ISP frame in progress did
  not reach the core (its start of frame was still in the crossing or not
  yet accepted), while the other camera's did, is given an empty frame, cut
  short with one line, and the other camera's cut frame pairs with it. That
  frame gives a packet without targets, flagged *short*, and both empty and
  cut frames count in ``SHORT_FRAMES``. When neither camera's frame reached
  the core, that ISP frame gives no packet.

Thresholds and enable
~~~~~~~~~~~~~~~~~~~~~

``THRESH_L``, ``THRESH_R`` and ``CONTROL.enable`` live only in the
configuration registers. The ``clk_isp`` side of each front end pulls a copy
of them continuously through a request and acknowledge handshake, and each
start of frame takes the most recent completed copy. A write whose response
(``cfg_bvalid``) comes at least 100 ns before a start-of-frame beat is
accepted applies to that frame. A write closer to it applies either to that
frame or to the next one. After ``rst_cfg_n``, the registers return to their
reset values, and frames that start 100 ns or more after the reset has
released use those values.

``CONTROL.enable`` can change at any time. It applies to a pair as the
first feed's start of frame takes it (Pairing).

Result stream
-------------

An AXI4-Stream master on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``res_tdata``
     - out
     - 128
     - Beat data
   * - ``res_tvalid``
     - out
     - 1
     - Beat valid
   * - ``res_tready``
     - in
     - 1
     - Beat taken on a rising edge of ``clk_core`` where both are high
   * - ``res_tuser``
     - out
     - 1
     - First beat (header) of a frame's packet
   * - ``res_tlast``
     - out
     - 1
     - Last beat of a frame's packet

Every processed frame gives one packet of ``N + 3`` beats, where ``N`` is the
number of targets in the frame (0 to 512): a header, ``N`` target beats in
list order, and two pose beats. The packet starts when the frame's result
is committed, as Frame results describes. ``res_tvalid`` follows
AXI4-Stream rules: once high, it stays high with stable data until the beat
is taken.

.. list-table:: Header beat (``tuser`` = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Frame count, from 0 after a core reset
   * - 41:32
     - Number of targets ``N``, 0 to 512
   * - 51:42
     - Number of matched targets
   * - 52
     - Flag *short*: the frame was cut short by a start of frame
   * - 53
     - Flag *previous long*: the preceding frame ran longer than
       ``FRAME_HEIGHT``
   * - 54
     - Flag *targets dropped*: at least one triangulated target of this frame
       was dropped (output queue full, or more than 512 targets)
   * - 55
     - Flag *run overflow*: a line of either camera had more than 256 runs
   * - 56
     - Flag *slot overflow*: either camera had more than 64 open blobs
   * - 127:57
     - Zero

.. list-table:: Target beat
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - Measured X, signed, in coordinate steps
   * - 39:20
     - Measured Y
   * - 59:40
     - Measured Z
   * - 63:60
     - Zero
   * - 83:64
     - Matched map X (zero when unmatched)
   * - 103:84
     - Matched map Y
   * - 123:104
     - Matched map Z
   * - 124
     - Matched
   * - 127:125
     - Zero

.. list-table:: Pose beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - 107:0
     - Rotation ``R00, R01, R02, R10, R11, R12``, 18 bits each from bit 0,
       signed Q2.16
   * - 123:108
     - Solve cycles, as Frame results describes
   * - 124
     - Flag *too few matches*: fewer than three matched targets
   * - 125
     - Flag *pivot floor*: a pivot of some solve fell below its floor
   * - 127:126
     - Zero

.. list-table:: Pose beat 1 (``tlast`` = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 53:0
     - Rotation ``R20, R21, R22``, 18 bits each, signed Q2.16
   * - 77:54
     - Translation ``tx``, signed, in sixteenths of a coordinate step
   * - 101:78
     - ``ty``
   * - 125:102
     - ``tz``
   * - 127:126
     - Zero

When either flag of pose beat 0 is set, the pose is the one that the frame
started from (the previous frame's pose, or the identity with zero
translation after a core reset).

Back-pressure on ``res_tready`` delays the packet and never changes it. The
target list of a frame is held from its frame end until its packet has
ended. Targets of the next frame wait in the stereo unit's output queue
(four entries) meanwhile. While that queue is full,
further targets are dropped, counted in ``TARGETS_DROPPED`` and flagged in
their own frame's header. Line and blob processing never stops for it.

A core reset during a packet ends it without ``tlast``: ``res_tvalid`` falls
in the cycle in which the core enters reset, and the next packet starts with
a header beat and a frame count of 0. A receiver detects a cut packet by a
``tuser`` beat that arrives without a preceding ``tlast``.

Frame results
~~~~~~~~~~~~~

The block solves a frame while the frame arrives. Once every target
triangulated so far has entered the target list, the indexer starts a
*run* over the list: it matches every target against the map, and the
solver iterates 16 times on the matches. A target that enters the list
later cancels the run, and a new run over the longer list starts once that
target has found its neighbors. Only a target that enters the list cancels
a run. A target dropped at the stereo unit's output queue or beyond the 512
of the list does not. The result of a frame is therefore that of one run
over all of its listed targets, from the pose that the frame started from,
however many runs were cancelled on the way. Map words loaded during a run
are the one exception, as Load writes against probes describes.

The frame end commits the run. A run that has finished by then is
committed at once, and one still in progress is committed when it
finishes. A frame with no target starts its only run at the frame end. Until
its commit, a finished run's pose, flags and counts are held inside the
block, and ``LAST_COUNTS``, ``LAST_SOLVE`` and ``LAST_PASS`` still show the
previous frame. At the commit they take the new frame's figures,
``STATUS`` bit 1 rises, and the frame's packet starts: the header, the ``N``
target beats in list order, then the two pose beats. When the packet's last
beat has been taken, ``FRAMES`` counts it, the list is released,
``STATUS`` bit 1 falls and the next frame's targets are taken.

A frame cut short by a start of frame, or by ``rst_isp_n``, is committed in
the same way. The blobs that the cut closes can give targets, and these
cancel a finished run as any other target does. When they give none, the
finished run is committed at once, and the header carries the *short*
flag.

Pose beat 0 carries the frame's solve cycles. Every target is stamped when
it is written into the stereo unit's output queue, and the count runs from
the stamp of the last target that entered the frame's list to the
registering of the committed run's pose, in ``clk_core`` cycles. It
therefore includes any wait in that queue and none of the lines that follow
the last target. For a frame with no target it runs from the stamp of the
frame end. The count saturates at 65,535. The frames to which the
specification's goal applies are given in its section Solve cycles.

Map and hash load port
----------------------

A valid/ready slave on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``ld_data``
     - in
     - 64
     - Beat data
   * - ``ld_valid``
     - in
     - 1
     - Beat valid
   * - ``ld_ready``
     - out
     - 1
     - Beat accepted on a rising edge of ``clk_core`` where both are high
   * - ``ld_first``
     - in
     - 1
     - Marks a header beat
   * - ``ld_last``
     - in
     - 1
     - Marks the last beat of a command

A load command is a header beat with ``ld_first`` followed by its data beats,
the last of which carries ``ld_last``. A header with a word count of zero
carries ``ld_last`` itself.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - Word count, 0 to 1,024
   * - 31:11
     - Zero
   * - 41:32
     - Start address, 0 to 1,023
   * - 61:42
     - Zero
   * - 63:62
     - Table: 0 map, 1 hash; 2 and 3 are reserved

Data beat ``k`` of a command writes one 64-bit word at address
``start + k``, modulo 1,024, of the selected table.

.. list-table:: Map word (address = map target index)
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - Map X, signed, in coordinate steps
   * - 39:20
     - Map Y
   * - 59:40
     - Map Z
   * - 63:60
     - Zero

.. list-table:: Hash word (address = way in bits 9:8, set in bits 7:0)
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - Valid
   * - 28:1
     - Signature
   * - 38:29
     - Map target index
   * - 63:39
     - Zero

How you build the hash from a map (the key, the set index, the signature, and
the insertion of each triplet under every key that measurement error can
reach) is given in the specification's section on the indexer.

Errors and cuts
~~~~~~~~~~~~~~~

* A beat without ``ld_first`` outside a command is dropped and counted once
  per run of such beats in ``LOAD_ERRORS``. This is how the rest of a command
  cut by a core reset is discarded: after a reset, beats are dropped until
  the next ``ld_first``, and a command that starts after the reset is
  accepted whole.
* A header with a reserved table is counted, and its data beats are dropped.
* A header that arrives before the previous command's count is reached cuts
  that command: it is counted, and the new command starts.
* ``ld_last`` on a data beat ends the command. If the count was not reached,
  the command is counted as an error, and the words already written stay.
* A command whose count is reached without ``ld_last`` is counted, and its
  further data beats are dropped up to ``ld_last``.
* A core reset in the middle of a command leaves the words that the command
  addressed undefined. Every other word of both tables keeps its value,
  because the tables are memories that no reset clears. Send the command
  again after the reset. Note that the tables power up with undefined
  contents: load both in full before you enable tracking.

Load writes against probes
~~~~~~~~~~~~~~~~~~~~~~~~~~

You may load while frames are tracked. ``ld_ready`` falls only when the
internal write buffer is full, which happens only when lookups keep the
written memories busy. A probe of the hash sees every word accepted at or
before the edge at which its key is registered, and the map read that
follows it in a run's first pass every word accepted at or before the edge
at which its map index is registered. The write buffer is searched on each
of them, and a matching buffered word is used in place of the memory's. Probes
whose key was registered earlier see the old word. The later passes of a
run, and the target beats of the packet, read the map word of each matched
target from the map itself. A map word accepted during a run is seen from
the run's next pass on, and by every target beat sent after the commit.

Runs start while a frame's targets arrive, so from the pins you cannot tell
which probe or pass a beat will meet. A beat accepted before the frame's
start-of-frame beat is used by every lookup of the frame, and a beat
accepted after the frame's packet has ended is used by none. Between those
two points the order is free, and you should not load a word that the frame
in progress may look up.

Configuration port
------------------

An AXI4-Lite slave on ``clk_cfg``, with 12-bit byte addresses and 32-bit
registers. Registers are at multiples of four; ``awaddr[1:0]`` and
``araddr[1:0]`` are ignored.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
   * - ``cfg_awaddr``
     - in
     - 12
   * - ``cfg_awvalid``, ``cfg_wvalid``, ``cfg_bready``, ``cfg_arvalid``,
       ``cfg_rready``
     - in
     - 1
   * - ``cfg_awready``, ``cfg_wready``, ``cfg_bvalid``, ``cfg_arready``,
       ``cfg_rvalid``
     - out
     - 1
   * - ``cfg_wdata``
     - in
     - 32
   * - ``cfg_wstrb``
     - in
     - 4
   * - ``cfg_bresp``, ``cfg_rresp``
     - out
     - 2
   * - ``cfg_araddr``
     - in
     - 12
   * - ``cfg_rdata``
     - out
     - 32

The port serves one write and one read at a time. A write is accepted when
both ``awvalid`` and ``wvalid`` are high and no write response is waiting:
``awready`` and ``wready`` then rise together for one cycle, in the cycle
after both valids are first seen, and ``bvalid`` follows in the next cycle.
A read is accepted likewise, with ``arready`` in the cycle after ``arvalid``
is first seen and ``rvalid`` in the next cycle. Every ready and valid output
is a register, so none of them depends on an input in the same cycle. ``wstrb`` selects the bytes
written. A write to a read-only or unmapped address changes nothing and
answers OKAY. A read of an unmapped address returns zero with SLVERR (2).

When a write and a read of the same register are accepted in the same cycle,
the read returns the old value.

Configuration values are used by the core at the following points, so a
write takes effect there and never in the middle of a frame. A unit takes a
start-of-frame value when the frame's start reaches it, which can be up to
about 49 us after the start of frame at the pins while the previous frame's
list is held. A write in that time applies to that frame or to the next.

.. list-table:: Control and calibration registers (read and write)
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
     - Taken
   * - 0x000
     - ``ID``
     - 31:0
     - 0x52545431
     - Read only, the block's identifier
     - 
   * - 0x004
     - ``CONTROL``
     - 0
     - 0
     - ``enable``: frames are processed
     - start of frame, through the pull
   * - 0x008
     - ``FRAME_HEIGHT``
     - 11:0
     - 3000
     - Lines per frame (1 to 4,095)
     - start of frame
   * - 0x00C
     - ``THRESH_L``
     - 9:0
     - 512
     - Left pixel threshold
     - start of frame, through the pull
   * - 0x010
     - ``THRESH_R``
     - 9:0
     - 512
     - Right pixel threshold
     - start of frame, through the pull
   * - 0x014
     - ``MIN_WEIGHT``
     - 23:0
     - 64
     - Smallest blob weight (sum of pixel weights) accepted
     - start of frame
   * - 0x018
     - ``ECC_LIMIT``
     - 15:0
     - 0x5C29
     - Shape limit, unsigned Q0.16 (0x5C29 is 0.36, an axis ratio of 1:2)
     - start of frame
   * - 0x01C
     - ``ROW_BAND``
     - 19:0
     - 0x00200
     - Largest row difference of a pair, pixels in Q12.8
     - start of frame
   * - 0x020
     - ``DISP_MIN``
     - 19:0
     - 0x00100
     - Smallest disparity, pixels in Q12.8 (values below 1 read as 1)
     - start of frame
   * - 0x024
     - ``DISP_MAX``
     - 19:0
     - 0x40000
     - Largest disparity, pixels in Q12.8
     - start of frame
   * - 0x028
     - ``PAIR_LINES``
     - 7:0
     - 8
     - Largest difference of the lines on which a pair's blobs closed
     - start of frame
   * - 0x02C
     - ``CAL_CX``
     - 19:0
     - 0x7D000
     - Principal point column, Q12.8
     - start of frame
   * - 0x030
     - ``CAL_CY``
     - 19:0
     - 0x5DC00
     - Principal point row, Q12.8
     - start of frame
   * - 0x034
     - ``CAL_FB``
     - 23:0
     - 0x2DC6C0
     - Focal length in pixels times baseline in coordinate steps
     - start of frame
   * - 0x038
     - ``CAL_KF``
     - 15:0
     - 0x1F40
     - 2^24 divided by the focal length in pixels
     - start of frame
   * - 0x03C
     - ``SIDE_SHIFT``
     - 3:0
     - 4
     - Side lengths are quantized in steps of 2^SIDE_SHIFT coordinate steps
     - start of frame
   * - 0x040
     - ``PIVOT_SHIFT``
     - 4:0
     - 20
     - Each pivot must be at least its diagonal times 2^-PIVOT_SHIFT
     - end of the first pass of every run, so the committed run's value
       counts

.. list-table:: Status registers (read only, ``clk_core`` domain, cleared by
   a core reset; counters wrap at 2^32)
   :header-rows: 1

   * - Address
     - Name
     - Description
   * - 0x100
     - ``STATUS``
     - Bit 0: core out of reset; bit 1: a committed frame's packet is being
       sent (from the commit to the list release); bit 2: load command in
       progress
   * - 0x104
     - ``FRAMES``
     - Packets completed, counted when the last beat is taken
   * - 0x108
     - ``BLOBS``
     - Blobs emitted by both labelers
   * - 0x10C
     - ``TAINTED``
     - Tainted blobs closed (never emitted)
   * - 0x110
     - ``RUN_DROPS``
     - Runs that found no room in a line buffer
   * - 0x114
     - ``SLOT_DROPS``
     - Runs that found no free blob slot
   * - 0x118
     - ``SHAPE_REJECTS``
     - Blobs under ``MIN_WEIGHT`` or failing the shape test
   * - 0x11C
     - ``PAIR_REJECTS``
     - Accepted blobs left unpaired or ambiguous
   * - 0x120
     - ``RANGE_REJECTS``
     - Pairs whose triangulated point lies outside the coordinate range
   * - 0x124
     - ``TARGETS_DROPPED``
     - Targets dropped at the output queue or beyond 512 in a frame
   * - 0x128
     - ``SHORT_FRAMES``
     - Frames cut short, both cameras
   * - 0x12C
     - ``LONG_FRAMES``
     - Frames that ran long, both cameras
   * - 0x130
     - ``LOAD_ERRORS``
     - Load protocol errors
   * - 0x134
     - ``LAST_COUNTS``
     - Last committed frame: targets in bits 9:0, matches in bits 25:16,
       and from release 1.5 the flags of its pose beat 0, *too few
       matches* in bit 26 and *pivot floor* in bit 27 (release 1.4 and
       earlier read both as 0)
   * - 0x138
     - ``LAST_SOLVE``
     - Last committed frame: solve cycles (as in pose beat 0) in bits 15:0
   * - 0x13C
     - ``LAST_PASS``
     - Last committed frame: cycles of solver pass 2 in bits 15:0, cycles
       of one solve in bits 31:16

A read of a status register while the core is in reset returns zero. The
three ``LAST_`` registers change only at the commit, and ``STATUS`` bit 1
only at the commit and the list release, as Frame results describes, so
neither moves while a run is cancelled or started again. The flags in
``LAST_COUNTS`` are taken at the commit together with its counts, so the
word always describes one frame, and a core reset clears them with the
rest of the word.
Every event counter counts its events as they happen, as in release 1.0,
so ``BLOBS`` and the reject and drop counters of a frame can change before
its packet starts.

Resets alone
------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Its own domain
     - Effect on the other domains
   * - ``rst_core_n``
     - Every core unit returns to idle. Open blobs, targets, matches, the
       frame in progress, its run (in progress, or finished and not yet
       committed) and any packet in progress are lost, and no packet comes
       for that frame. The pose returns to the identity. Status counters
       clear. A load command in progress is cut.
     - ``pixl_tready`` and ``pixr_tready`` fall two or three ``clk_isp``
       cycles after the pin falls, before the core enters reset, and stay
       low until the core has left reset and the threshold pulls of both
       feeds have completed.
       Beats accepted before the core enters reset and beats in the crossing
       are dropped. Frames resume at the next start of frame, except that,
       when the reset split a pair, the other feed's next start of frame is
       dropped with its frame (Pairing). Configuration registers keep their
       values.
   * - ``rst_isp_n``
     - The pixel input registers and the write side of both crossings
       return to idle.
     - The core side of both front ends closes the frame in progress as a
       short frame, then waits for the next start of frame. A camera whose
       frame of that ISP frame had not reached the core is given an empty
       frame cut short. When the reset split a pair and the ISP carries on,
       the other feed's next start of frame is dropped with its frame
       (Pairing). The frame's run goes on and is committed as for any cut
       frame. The rest of the core, the load port and the result stream
       carry on.
   * - ``rst_cfg_n``
     - Every configuration register returns to its reset value. An access in
       progress is lost without response.
     - Frames that start 100 ns or more after the release use the reset
       values, including ``CONTROL.enable`` = 0. Nothing in the core is
       reset. A run in progress goes on, and a run whose first pass ends
       after the reset takes the reset value of ``PIVOT_SHIFT``.

A port is usable in the first cycle after its reset ends: an AXI4-Lite access
presented in the first ``clk_cfg`` cycle after the reset has released is
served, and a load header presented in the first cycle with ``ld_ready``
high is accepted.

South-edge pin order
--------------------

The vision interconnect abuts the south edge, and its pins line up with the
block's. The 288 signal pins of the south edge stand at one pitch on M5, in
this order from west to east. A range ``[a..b]`` lists the bits in rising
order.

.. list-table::
   :header-rows: 1

   * - Positions
     - Pins
   * - 0 to 7
     - ``pixl_tvalid``, ``pixl_tready``, ``pixl_tuser``, ``pixl_tlast``,
       ``pixr_tvalid``, ``pixr_tready``, ``pixr_tuser``, ``pixr_tlast``
   * - 8 to 17
     - ``pixl_tdata[0..9]`` (left pixel 0)
   * - 18 to 27
     - ``pixr_tdata[0..9]`` (right pixel 0)
   * - 28 to 37
     - ``pixl_tdata[10..19]`` (left pixel 1)
   * - 38 to 47
     - ``pixr_tdata[10..19]`` (right pixel 1)
   * - 48 to 51
     - ``res_tvalid``, ``res_tready``, ``res_tuser``, ``res_tlast``
   * - 52 to 179
     - ``res_tdata[0..127]``
   * - 180 to 189
     - ``pixl_tdata[20..29]`` (left pixel 2)
   * - 190 to 199
     - ``pixr_tdata[20..29]`` (right pixel 2)
   * - 200 to 209
     - ``pixl_tdata[30..39]`` (left pixel 3)
   * - 210 to 219
     - ``pixr_tdata[30..39]`` (right pixel 3)
   * - 220 to 223
     - ``ld_valid``, ``ld_ready``, ``ld_first``, ``ld_last``
   * - 224 to 287
     - ``ld_data[0..63]``

The west edge holds, from south to north, the scan ports (``scan_en``,
``test_mode``, ``scan_in[0..15]``, ``scan_out[0..15]``), the resets, the three
clocks and the configuration port. The north and east edges carry no signal
pins.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable; also opens every clock gate
   * - ``test_mode``
     - in
     - 1
     - Bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - Chain outputs, held at 0 while ``scan_en`` is low

Hold ``scan_en`` and ``test_mode`` low in functional operation.
