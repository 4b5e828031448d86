Stereo unit
-----------

The stereo unit (``u_stereo``, ``eider_stereo``) takes the blob streams of
both labelers and sends triangulated targets to the indexer. It reads the two
streams in one fixed merged order, tests each blob for weight and shape,
computes its centroid, and keeps the accepted centroids of each camera in a
pending window of 16 entries. An entry that has exactly one candidate in the
other camera, which has exactly one candidate in return, forms a pair. Each
pair is triangulated into a target of three signed 20-bit coordinates and
queued for the indexer. One datapath (a multiplier, a divider and an
accumulator) serves every blob and pair in turn, so the unit handles one
event at a time and back-pressures the labelers while it works.

Every rule below is exact, and the reference model
(``model/eider/stereo.py``) follows it bit for bit. Widths and formats are
those of the number formats table, and ``cx`` and ``cy`` are in Q12.8.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``reset``
     - in
     - 1
     - ``clk_core`` and the synchronized core reset
   * - ``scan_en``
     - in
     - 1
     - Opens every clock gate of the unit
   * - ``min_weight`` up to ``cal_kf``
     - in
     - as registers
     - Configuration registers from ``u_cfg``, in ``clk_cfg``
   * - ``blobl_*``, ``blobr_*``
     - in, ``ready`` out
     - as the blob stream
     - Left and right blob streams
   * - ``tgt_*``
     - out, ``ready`` in
     - as the target stream
     - Target stream to the indexer, with ``tgt_age``
   * - ``ev_shape_reject``, ``ev_pair_reject``, ``ev_range_reject``,
       ``ev_queue_drop``
     - out
     - 1
     - Event pulses to ``u_status``, one cycle for each event

Configuration copy
~~~~~~~~~~~~~~~~~~

The unit registers its own copy of the ten configuration inputs when it
accepts the left frame start, and uses only that copy for the whole frame.
``DISP_MIN`` is stored as ``max(DISP_MIN, 1)``, so the smallest disparity
that a pair can have is one step of Q12.8. A register written during a
frame therefore applies from the next frame.

Merged event order
~~~~~~~~~~~~~~~~~~

The unit accepts blob stream beats (events) in this order, and never holds
more than one of them.

1. The left frame start, then the right frame start. The left frame start
   takes the configuration copy and puts a frame start beat into the output
   queue, waiting for room if the queue is full.
2. Then, line by line: the left events up to and including the left line end
   of line ``y``, then the right events up to and including the right line
   end of ``y``. Each blob is processed as it is accepted. The right line end
   of ``y`` is a retire point, whose work is done before the beat is
   accepted.
3. A camera whose frame end has been accepted is no longer read. The other
   camera is then read alone up to its own frame end.
4. Once both frame ends are accepted, every entry still pending retires
   (the final retire point), and a frame end beat is put into the queue,
   waiting for room.

At the end of a normal frame the order is therefore: the left flush blobs,
the left frame end, the right flush blobs and the right frame end. With a
camera cut short, its flush blobs and frame end come at the line where it
stopped, and the other camera then drains alone. The leading camera is
simply back-pressured, so a skew of any number of lines costs nothing but
time.

Two cases fall outside the labeler's order. Any beat other than a frame
start that arrives while the unit waits for a frame start is accepted and
dropped. A frame start that arrives inside a frame is not accepted. It ends
that camera's frame as if a frame end with ``blob_flags`` = 1 (short) had
arrived, and it then starts the next frame.

Blob tests and centroid
~~~~~~~~~~~~~~~~~~~~~~~

A blob is rejected, with one ``ev_shape_reject`` pulse, when any of the
following holds. Otherwise it is accepted.

* ``m00 < MIN_WEIGHT`` or ``m00`` = 0.
* ``A + B`` = 0, where the exact signed central moments (times ``m00``
  squared) are::

      A = m00 * m20 - m10 * m10
      B = m00 * m02 - m01 * m01
      C = m00 * m11 - m10 * m01

* The shape test fails. With ``s = max(0, bitlen(A + B) - 24)`` and the
  arithmetic shifts ``a = A >> s``, ``b = B >> s`` and ``c = C >> s``, the
  blob passes when::

      ((a - b)^2 + 4 * c^2) * 2^16 <= ECC_LIMIT * (a + b)^2

``A`` and ``B`` are never negative. The scaling keeps ``a`` and ``b`` below
2^24 and ``c`` between -2^23 and 2^23 - 1, so every product fits the
datapath. With ``l1`` and ``l2`` the eigenvalues of the blob's second
moments, the test accepts ``((l1 - l2) / (l1 + l2))^2 <= ECC_LIMIT / 2^16``,
so the reset value 0.36 passes ellipses up to an axis ratio of 1:2. A
one-pixel blob has ``A = B = 0`` and is always rejected, and so is a line
one pixel wide along a row or a column, for which the ratio is 1.

An accepted blob gets the centroid::

    cx = floor(m10 * 256 / m00)
    cy = floor(m01 * 256 / m00)

Both are below 2^20, because every column and line is below 4,096.

Pending windows
~~~~~~~~~~~~~~~

Each camera has a window of 16 slots, numbered 0 to 15, and a write position
that is cleared at every frame start. A slot is free, pending or held. A
pending or held slot contains an entry with the following fields.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Content
   * - ``cx``, ``cy``
     - 20 each
     - Centroid
   * - ``line``
     - 12
     - ``blob_line`` of the blob
   * - ``count``
     - 2
     - Number of candidates found, saturating at 2
   * - ``partner``
     - 4
     - Slot of the first candidate in the other window

An accepted blob of camera ``k`` becomes a new entry in three steps.

1. If the slot at the write position of window ``k`` is not free, its entry
   leaves unpaired (see below). The window is then said to be full, and that
   entry is the oldest of the window.
2. The new entry is compared with every pending entry of the other window,
   in order from that window's write position onward, which is from its
   oldest entry to its newest. Held entries take no part.
3. The new entry is written into that slot as pending, and the write
   position advances by one, modulo 16.

A left entry ``L`` and a right entry ``R`` are candidates of each other
when all three of these hold::

    |L.cy - R.cy|     <= ROW_BAND
    max(DISP_MIN, 1)  <= L.cx - R.cx <= DISP_MAX
    |L.line - R.line| <= PAIR_LINES

For every candidate found in step 2, both entries increment their
``count`` up to 2, and an entry whose ``count`` was 0 records the other's
slot as its ``partner``. Zero and negative disparities never make
candidates, so no pair ever divides by zero.

Retiring and pairing
~~~~~~~~~~~~~~~~~~~~

A retire point follows every right line end of line ``y``. There, every
pending entry whose ``line + PAIR_LINES <= y`` retires. At the final retire
point every pending entry retires. Blob lines never decrease within one
camera's frame, so the retiring entries of a window are always its oldest
pending ones, and the unit stops a window's visits at the first pending
entry that stays. Once the right camera has reached its frame end no right
line end follows, so entries then leave only through a full window or at
the frame's end.

An entry stays pending for ``PAIR_LINES + 1`` lines. A camera can therefore
keep about ``16 / (PAIR_LINES + 1)`` accepted blobs a line, and at most 16
on one line, before a full window starts to push entries out unpaired. Keep
``PAIR_LINES`` as small as the scene allows.

At a retire point, the left window is visited first, then the right one,
each from its write position onward, and each retiring pending entry ``E``
is decided when it is visited. ``P`` is the entry in the slot that
``E.partner`` names in the other window.

1. If ``E.count`` = 1, ``P`` is held and ``P.partner`` is the slot of ``E``,
   then ``E`` and ``P`` form a pair. The pair is triangulated at once, and
   both slots are freed.
2. Otherwise, if ``E.count`` = 1, ``P`` is pending, ``P.count`` = 1 and
   ``P.partner`` is the slot of ``E``, then ``E`` becomes held. It keeps its
   fields and waits for ``P`` to retire.
3. Otherwise ``E`` leaves unpaired.

An entry that leaves unpaired frees its slot and gives one
``ev_pair_reject`` pulse. If its ``count`` is not 0, and ``P`` is held with
``P.partner`` naming its slot, ``P`` also leaves unpaired, with its own
pulse. This applies both at a retire point and when a full window pushes
its oldest entry out. Every accepted blob thus ends exactly once, either in
a pair or in one ``ev_pair_reject`` pulse. No entry is left at the end of
a frame.

A pair is decided when the later of its two entries retires. Pairs decided
at the same retire point leave in the order of the visits: first those
completed by left entries, in left arrival order, then those completed by
right entries, in right arrival order. Crossed candidates, such as two left
blobs that both fit one right blob, give that right entry a ``count`` of 2,
so neither pair is formed and all three entries are counted.

Triangulation
~~~~~~~~~~~~~

A pair of a left entry ``L`` and a right entry ``R`` is triangulated with
the configuration copy as follows. ``d`` is positive and below 2^20.

::

    d = L.cx - R.cx
    Z = floor(CAL_FB * 256 / d)
    u = L.cx - CAL_CX                  (signed)
    v = L.cy - CAL_CY                  (signed)
    X = floor(u * Z * CAL_KF / 2^32)
    Y = floor(v * Z * CAL_KF / 2^32)

The pair is rejected, with one ``ev_range_reject`` pulse, when ``Z >=
2^19`` or when ``X`` or ``Y`` lies outside -2^19 to 2^19 - 1. Otherwise it
gives the target ``(X, Y, Z)``. ``CAL_FB`` is the focal length in pixels
times the baseline, and ``CAL_KF`` is 2^24 over the focal length, so ``Z``
and ``X`` and ``Y`` come out in coordinate steps. Note that ``Z`` = 0 is a
valid target, which a very small ``CAL_FB`` can give.

Output queue
~~~~~~~~~~~~

The target stream is driven from a queue of four beats. Frame start and
frame end beats wait for room. Targets are offered to the queue at least
260 cycles apart, counted from one offer to the next, and a target that is
offered while the queue is full is dropped with one ``ev_queue_drop``
pulse. At the head of the queue, a target beat is made valid no sooner than
260 cycles after the edge at which the previous target was taken.
``tgt_valid`` then stays high until the beat is taken, as for every stream.
Frame start and frame end beats leave as soon as they reach the head.

Every entry carries a 16-bit age, cleared in the cycle in which the beat is
written into the queue and counted up every cycle after it, saturating at
65,535. ``tgt_age`` is the age of the head entry, and zero while the queue
is empty. The indexer takes it with every target and frame end as the stamp
from which the solve cycles count.

.. list-table:: Beat fields
   :header-rows: 1

   * - Beat
     - ``tgt_kind``
     - ``tgt_x``, ``tgt_y``, ``tgt_z``
     - ``tgt_flags``
   * - Frame start
     - 3
     - 0
     - 0
   * - Target
     - 0
     - ``X``, ``Y``, ``Z``
     - 0
   * - Frame end
     - 2
     - 0
     - Bits 3:0 the OR of both cameras' ``blob_flags``, bit 4 set when a
       target of this frame was dropped here, bits 7:5 zero

While the indexer takes every beat, the offer spacing keeps at most one
target in the queue, so nothing is dropped. Drops happen only while the
indexer holds ``tgt_ready`` low between the frame end and ``list_release``.
If ``tgt_ready`` stays low through a frame of more than three targets that
starts with an empty queue, you will see the frame start, the first three
targets and a frame end with bit 4 set. All outputs are 0 while
``tgt_valid`` is low.

Datapath and timing
~~~~~~~~~~~~~~~~~~~

A small controller steps the shared datapath through each blob and pair.
The multiplier is unsigned, 48 by 24 bits, with three register stages
(operands, three 48 by 8 partial products, product), and it takes a new
product every cycle. Products wider than that take two passes with a shift
of 24. The accumulator adds or subtracts each product into 74 signed bits,
which hold every ``A``, ``B``, ``C`` and the difference of the two sides of
the shape test. The divider is a restoring divider that gives 20 quotient
bits in 20 cycles, and it runs both centroid divisions while the multiplier
computes the shape. The pairing windows compare a new entry with one
pending entry a cycle, in a four-stage pipeline.

.. list-table:: Work per event, in ``clk_core`` cycles
   :header-rows: 1

   * - Event
     - Steps
     - Cycles
   * - Blob
     - weight test, 19 products, 2 divisions
     - 45
   * - New entry
     - one visit of each pending entry of the other window
     - 6 plus the number of those entries
   * - Retire point
     - a visit of each retiring entry, and one of the first entry that stays
     - about 4, plus 4 for each entry
   * - Pair
     - range test, 1 division, 3 products
     - 34, then the offer spacing
   * - Any event
     - handshake
     - 2

A line with ``n`` accepted blobs in each camera thus takes about ``120 n``
cycles when none pairs, and a pair holds the unit until 260 cycles after
the previous offer. A full-size line lasts about 5,500 cycles, so the unit
back-pressures the labelers only on lines where many blobs close or many
pairs decide.

The window slots, the configuration copy, the queue entries and the
datapath registers sit behind 49 ``eider_clock_gate`` instances that open
only when their registers are written. Slot states, counts and partners,
the controller and the valid bits stay on the free clock.

The unit contains about 3,300 registers and is planned at about 14,000
cells.
