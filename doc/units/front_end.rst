Front end
---------

Each camera has one front end (``u_fe_l`` and ``u_fe_r``, module
``eider_front_end``). Its ``clk_isp`` side takes the pixel feed, applies the
frame's threshold and writes the weights into a crossing FIFO. Its
``clk_core`` side unpacks one pixel per cycle, encodes the lit pixels of each
line into runs with their partial sums, and finds every run's neighbors on
the previous line in two line buffers. It sends the runs, their links to the
previous line and the line and frame markers to the labeler as the run
stream, and it stores each run with the label that the labeler returns.

The rules below are exact, and the reference model
(``model/eider/pixel_path.py``) follows them beat for beat.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk_isp``, ``isp_reset``
     - in
     - 1
     - Pixel clock and the pixel-side reset (``rst_isp_n`` or ``rst_core_n``,
       synchronized to ``clk_isp``)
   * - ``pix_tdata``, ``pix_tvalid``, ``pix_tuser``, ``pix_tlast``
     - in
     - 40, 1, 1, 1
     - Pixel feed of the camera
   * - ``pix_tready``
     - out
     - 1
     - Feed ready
   * - ``thr_req``
     - out
     - 1
     - Threshold request toggle, a ``clk_isp`` register
   * - ``thr_ack``, ``thr_data``
     - in
     - 1, 11
     - Acknowledge toggle and held ``{enable, threshold[9:0]}`` from
       ``u_cfg``, both in ``clk_cfg``
   * - ``sof_accept``, ``line_accept``
     - out
     - 1
     - A beat with ``tuser``, or with ``tlast``, accepted at this edge, to the
       pairing unit
   * - ``pull_enable``
     - out
     - 1
     - Enable of the latest threshold copy, to the pairing unit
   * - ``pull_valid``
     - out
     - 1
     - The first threshold copy since the reset has been taken, to the other
       front end
   * - ``other_pull_valid``
     - in
     - 1
     - ``pull_valid`` of the other front end, which ``pix_tready`` waits for
   * - ``sof_admit``
     - in
     - 1
     - From the pairing unit: the start of frame accepted at this edge is
       processed
   * - ``clk_core``, ``core_reset``
     - in
     - 1
     - Core clock and the core reset (``rst_core_n`` synchronized to
       ``clk_core``)
   * - ``isp_cut``
     - in
     - 1
     - ``rst_isp_n`` synchronized to ``clk_core``, which resets the read side
       of the crossing
   * - ``cut_hold``, ``phantom``
     - in
     - 1
     - From the balance unit: close the frame in progress and hold the
       crossing, and open an empty frame
   * - ``frame_start``, ``frame_active``
     - out
     - 1
     - A frame start taken by the core side, and a frame in progress, to the
       balance unit
   * - ``scan_en``
     - in
     - 1
     - Opens every clock gate of the unit
   * - ``frame_height``
     - in
     - 12
     - ``FRAME_HEIGHT`` from ``u_cfg``
   * - ``run_*``
     - out, ``run_ready`` in
     - see the run stream
     - Run stream to the labeler
   * - ``lbl_valid``, ``lbl_slot``, ``lbl_has_slot``
     - in
     - 1, 6, 1
     - Label return from the labeler
   * - ``ev_run_drop``, ``ev_short``, ``ev_long``
     - out
     - 1
     - Event pulses to ``u_status``, one ``clk_core`` cycle for each event

Thresholds
~~~~~~~~~~

The front end keeps a copy of ``{enable, threshold}`` that it refreshes
continuously through a toggle handshake with ``u_cfg``. ``thr_req`` toggles
to ask for a copy. ``u_cfg`` copies ``CONTROL.enable`` and the camera's
threshold register into ``thr_data`` and then sets ``thr_ack`` equal to the
request. The front end passes ``thr_ack`` through an ``eider_sync``, and a
*match* is a cycle in which the synchronized acknowledge equals ``thr_req``.
At each match the front end registers ``thr_data`` as its latest copy and
toggles ``thr_req`` again. ``thr_data`` has then been stable for at least the
two synchronizer cycles, so it is sampled without a synchronizer of its own.
A round trip takes about 25 ns.

After ``isp_reset`` releases, the front end waits two ``clk_isp`` cycles for
its synchronizer to fill, and then discards the data of the first match,
because that copy may have been made before the reset. The second match
gives the first valid copy.

Pixel side
~~~~~~~~~~

``pix_tready`` is its register ANDed with ``NOT isp_reset``. The register is
low in reset and stays low until the first valid copy has been taken on both
feeds, so that both readies rise at one edge after a reset (``pull_valid``
of each input unit goes to the other). After that it is high unless the
input register holds a beat that the crossing cannot take. Every beat accepted by the handshake enters the input register,
and it is processed from there in the next cycle.

Each beat with ``tuser`` starts a frame. It takes the latest copy's threshold
and the enable that the pairing unit gives it (Frame pairing). After a reset, beats are accepted and dropped
up to the first beat with ``tuser``. Beats of a frame whose enable is 0 are
accepted and dropped as well. The start-of-frame beat of such a frame still
writes one *cut* entry into the crossing, so that the core side closes the
frame before it at once instead of at the next enabled start of frame. Every
beat of an enabled frame is written into the crossing with its four
weights. Pixel ``i`` (bits ``10i+9:10i`` of ``pix_tdata``) has the weight::

    w = value - threshold   if value > threshold
    w = 0                   otherwise

A pixel is *lit* when its weight is not zero.

Frame pairing
~~~~~~~~~~~~~

The stereo unit pairs the two cameras' frames in the order in which they
reach it, so a frame that one camera has and the other has not would shift
every later pair. The pairing unit (``u_pair``, module ``eider_fe_pair``), in
``clk_isp`` and shared by both front ends, therefore decides once for both
feeds whether the frame of an ISP frame is processed.

* The first start-of-frame beat accepted on either feed opens a pair, which
  takes the enable of that feed's latest copy.
* Starts of frame accepted on both feeds at the same edge form one pair.
* The other feed's next start of frame joins the pair and takes the same
  enable, if it is accepted before the first feed has accepted 16 line ends
  since its start-of-frame beat (that beat's own included) and before the
  first feed's next start of frame. Otherwise the pair closes unjoined, and
  that start of frame opens a new pair. When the first feed has a start of
  frame at the same edge, the two open a new pair.
* A reset of the ``clk_isp`` side (``rst_isp_n``, or ``rst_core_n`` as seen
  in ``clk_isp``) keeps an open pair but sets its enable to 0, because the
  first frame of the pair has been cut or lost. The other feed's start of
  frame, when it joins that pair, is then accepted and dropped with its
  frame. Only ``rst_isp_n`` and ``rst_core_n`` together clear the pair.

The enable given to a start of frame is registered with the beat in the
input register, and the frame's beats are written or dropped by it as
described in Pixel side.

The split pair needs no guess. ``rst_core_n`` does not reset the ISP, so the
other feed's next start of frame is the partner's own. Across ``rst_isp_n``
the interface requires the ISP either to carry on with both feeds, which
gives the same sequence, or to end the ISP frame in progress on both feeds
and offer the next one's start of frame on the first feed no later than on
the other. The threshold pulls of the two feeds cross through separate
synchronizers and can end some cycles apart, so both readies wait for both
and rise at one edge, and the starts of frame are accepted in the order in
which they were offered. The first feed's start of frame then opens a new
pair, alone or with the other feed's at the same edge, and the split pair
closes unjoined. Either way the pairs
are in step from the next ISP frame, and no frame of one camera waits for a
partner that was dropped.

Crossing
~~~~~~~~

The crossing is an asynchronous FIFO of eight entries in registers, written
in ``clk_isp`` and read in ``clk_core``. The write and read pointers are four
bits in Gray code, and each side passes the other's pointer through an
``eider_sync``. An entry is read from its register while the read pointer
shows that it was written, which is a qualified crossing, so the data itself
has no synchronizer.

.. list-table:: Crossing entry
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - Weights of pixels 0 to 3, 10 bits each, pixel 0 in bits 9:0
   * - 40
     - ``tlast``
   * - 41
     - ``tuser``
   * - 42
     - Cut: the start of a frame that is not processed (weights unused)

The write side resets with ``isp_reset`` and the read side with
``core_reset`` or ``isp_cut``, so either pin resets both sides. For both
pins the write side's reset asserts first and the read side follows two or
three ``clk_core`` cycles later, which is before the next ``clk_isp`` edge,
the one at which the write pointer is cleared. The read side leaves reset
before the write side, and each pin is held low for at least 20 ns. The write pointer therefore returns to zero
while the read side is in reset, and the read side never sees it go back.
Beats in the crossing when a reset arrives are lost.

Lines and frames
~~~~~~~~~~~~~~~~

The core side reads one pixel per cycle from the oldest entry and frees the
entry after its pixel 3. Pixel ``i`` of the ``b``-th beat of a line lies at
column ``x = 4b + i``. Pixels at ``x`` of 4,096 or more count as unlit. The
beat with ``tuser`` begins line 0, and each beat with ``tlast`` ends the
current line after its pixel 3. The core side is idle, in a frame, or after
a frame.

* A beat with ``tuser`` starts a frame and registers
  ``H = max(frame_height, 1)`` for it. If a frame is in progress, that frame
  is first cut short as described below.
* A line end of line ``y < H - 1`` gives a line end marker for ``y``.
* The line end of line ``H - 1`` ends the frame with ``H`` lines, and the
  core side is then after a frame.
* After a frame, any beat without ``tuser`` is dropped, and the first of
  them makes the frame *long*. It pulses ``ev_long`` once and sets the
  *previous long* flag, which the next frame end carries.
* A cut entry or a beat with ``tuser`` that arrives in a frame cuts that
  frame short. If the current line has received a beat, that partial line is
  ended (its last run closes) and counted, so the frame has ``y + 1`` lines,
  and otherwise ``y`` lines. The frame end then follows directly, flagged
  *short*, and ``ev_short`` pulses. A cut entry leaves the core side idle.
* In the idle state, beats without ``tuser`` and cut entries are dropped.
  After a frame, a cut entry leaves the core side idle.

A frame therefore always has between 1 and 4,095 lines. The last line of a
frame that reached ``H`` lines has no line end marker, and its runs are
closed by the frame end. A frame cut after a complete line has sent the line
end marker of that line.

Runs
~~~~

A run is a maximal sequence of lit pixels on one line. Its fields are the
first and last columns ``x0`` and ``x1``, and these sums over its pixels.

.. list-table::
   :header-rows: 1

   * - Sum
     - Width
     - Definition
   * - ``sw``
     - 22
     - Sum of ``w``
   * - ``swx``
     - 34
     - Sum of ``w * x``
   * - ``swxx``
     - 46
     - Sum of ``w * x * x``

The widths hold the sums of a full line of 4,096 pixels of weight 1,023
exactly, so no sum saturates. The encoder is a pipeline of four stages: the
pixel register, the product ``w * x`` (10 by 12 bits), the two products of
``w * x`` with the low and the high six bits of ``x``, and the accumulator,
which adds both halves into ``swxx`` in one three-input sum. Finished runs
and the markers wait in a run queue of two entries. When the queue is full,
the pipeline and the pixel reads stop, and the crossing fills.

Line buffers
~~~~~~~~~~~~

Two ``eider_sram_256x32`` line buffers hold the runs of the previous line
and of the current line, in column order. They swap roles at every line end
and are cleared (their run counts set to zero) at every frame end. A line
buffer entry has this layout.

.. list-table:: Line buffer entry
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - ``x0``
   * - 23:12
     - ``x1``
   * - 29:24
     - Label returned by the labeler
   * - 30
     - Has slot (``lbl_has_slot``)
   * - 31
     - Zero

Only the first 256 runs of a line are stored. A run beyond them is still
sent, with its taint set, and it pulses ``ev_run_drop`` and sets the frame's
*run overflow* flag. The front end keeps the ``x0`` of the first run
dropped on a line, and on the next line it taints every run whose
``x1 + 1`` is at least that column. Without this, the lower part of a blob
cut off by the overflow would start a new clean blob.

Overlap walk
~~~~~~~~~~~~

A run ``c`` of line ``y`` overlaps a stored run ``p`` of line ``y - 1`` when::

    p.x0 <= c.x1 + 1   and   p.x1 + 1 >= c.x0

which makes blobs 8-connected. For each run in column order, the front end
walks the previous line's entries in column order and handles every
overlapping entry in turn.

* An entry with a slot gives a LINK beat with ``run_label`` equal to the
  entry's label.
* An entry without a slot taints the run.

The RUN beat of the run follows its LINK beats. Its taint is set when an
entry without a slot overlaps it, when it lies at or beyond the dropped
column of the line above (``x1 + 1 >= x0`` of the first dropped run), or
when it is itself dropped. The labeler returns one label for every RUN
beat, in order, and the front end writes the run with that label into the
current line buffer, unless the run was dropped.

The walk reads one entry per cycle. Entries that lie wholly to the left of
the run (``p.x1 + 1 < c.x0``) are skipped, and the walk stops at the first
entry that lies wholly to the right or at the end of the line. The last
overlapping entry is read again for the next run, because it can overlap
that run too. A LINK beat waits in a register of its own while the walk goes
on to the next entry, and the RUN beat follows once the register is empty.
The register keeps the label, which starts the labeler's alias lookup, off
the line buffer's output. At each line end the front end sends the line end marker,
waits until every label of the line has been written, and then swaps the
buffers. The next line's walk therefore never reads an entry that is still
waiting for its label. At most two RUN beats wait for their label at any
time.

Run stream
~~~~~~~~~~

The run stream carries one beat per handshake (``run_valid`` and
``run_ready`` high on a rising edge of ``clk_core``). Fields that a kind does
not list are undefined, and the labeler ignores them.

.. list-table::
   :header-rows: 1

   * - ``run_kind``
     - Beat
     - Fields
   * - 0
     - RUN
     - ``run_x0``, ``run_x1``, ``run_y`` (its line), ``run_sw``,
       ``run_swx``, ``run_swxx``, ``run_taint``
   * - 1
     - LINK
     - ``run_label``
   * - 2
     - LINE_END
     - ``run_y``, the line that ended
   * - 3
     - FRAME_END
     - ``run_y``, the number of lines of the frame, and ``run_flags``
   * - 4
     - FRAME_START
     - none

.. list-table:: ``run_flags`` of FRAME_END
   :header-rows: 1

   * - Bit
     - Flag
   * - 0
     - *short*, the frame was cut
   * - 1
     - *previous long*, the frame before it ran long
   * - 2
     - *run overflow*, a line of the frame had more than 256 runs
   * - 3
     - Zero (the labeler adds *slot overflow*)

For each frame the order is FRAME_START, then for every line its LINK and
RUN beats in column order followed by its LINE_END, except that the last
line of a complete frame, and the partial line of a frame cut short, end
with the FRAME_END instead. Only enabled
frames produce beats. ``lbl_valid`` pulses for one cycle, at least one cycle
after the RUN beat that it answers has been taken, and the front end takes
it in any cycle.

Rates and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~

The core side takes one pixel per cycle, so the crossing drains at 1.37
times the full feed rate inside a line. The walk spends one cycle on each
entry that it reads and at least one cycle on each beat it sends. The feed is
back-pressured only when the labeler holds ``run_ready`` low long enough to
fill the run queue and the crossing, which is about 44 cycles at the full
feed rate. That happens on lines with hundreds of runs or many merges, and
when the blob stream is held back at a line end.

Resets
~~~~~~

``isp_reset`` returns the input register, the threshold copy, the frame
state and the write side of the crossing to idle, and ``pix_tready`` falls in
the same cycle. ``core_reset`` returns the read side, the encoder, the run
queue, the walk and the line buffer counts to idle and clears the *previous
long* flag. The line buffers themselves are not cleared. A core reset
therefore loses the frame in progress without a frame end. ``rst_isp_n``
reaches the core side only as ``isp_cut``, which resets the read side of the
crossing and, through the balance unit, closes the frame in progress as a
short frame (Balance at a pixel reset). After either reset the next frame
begins with the next beat that carries ``tuser`` after the first threshold
pull, unless the pairing unit drops it.

Balance at a pixel reset
~~~~~~~~~~~~~~~~~~~~~~~~

A start of frame that is still in a crossing, or not yet accepted, when
``rst_isp_n`` arrives is lost, while the other camera's start of frame of the
same ISP frame may already have reached its core side. The balance unit
(``u_balance``, module ``eider_fe_balance``, in ``clk_core``) counts the
frame starts that the two core sides take, the left's minus the right's in
four bits. From ``isp_cut`` on it raises ``cut_hold`` for both cameras, until
the count is zero and neither core side is in a frame.

* While ``cut_hold`` is high, a core side in a frame cuts it short as a cut
  entry does, and no entry is taken from the crossing.
* The camera that is behind gets ``phantom``. Once its core side is out of a
  frame, it opens an empty frame on a dark pixel at ``x = 0`` of line 0,
  which ``cut_hold`` then cuts short with one line. The empty frame counts as
  a frame start, and ``ev_short`` pulses for it as for any cut frame.
* ``cut_hold`` falls one cycle after the count is zero with both core sides
  out of a frame, and the crossings are read again from then on.

Both cameras thus leave the reset with the same number of frames, and a cut
frame whose partner was lost pairs with an empty frame, in which the stereo
unit finds no pair. When the ISP carries on, the partner's own start of
frame comes later and is dropped by the pairing unit, because the reset
split its pair (Frame pairing).

Clock gates
~~~~~~~~~~~

In ``clk_isp`` the input data register and each crossing entry sit behind
an ``eider_clock_gate`` that opens only when they are written. In
``clk_core`` the encoder pipeline and each run queue entry have their own
gate. Every gate's enable is ORed with the reset of its domain, and its test
enable is ``scan_en``. Valid bits, counters and the walk state stay on the
free clocks.

Pairing bench
~~~~~~~~~~~~~

``make pairing`` runs the pairing unit and both input units with models of
the crossings and the core sides, over random skews, frame heights, cut
frames and resets alone. Its settings, models, checks and results are in
the verification plan (Pairing unit bench).
