Labeler
-------

Each camera has one labeler (``u_lab_l`` and ``u_lab_r``, module
``eider_labeler``). It turns the run stream of its front end into blobs. A
blob occupies one of 64 slots, and its six weighted moments are accumulated
in one ``eider_sram_64x256``. A run that links to the previous line joins the
blob of its first link, and every other blob that it links to is merged into
that one. At each line end the blobs that the line no longer continues are
closed and sent on the blob stream, whose beats and order are given in the
section Internal streams.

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
   * - ``clk``, ``reset``
     - in
     - 1
     - ``clk_core`` and the core-side reset of the front end
   * - ``scan_en``
     - in
     - 1
     - Opens every clock gate of the unit
   * - ``run_*``
     - in, ``run_ready`` out
     - see the run stream
     - Run stream from the front end
   * - ``lbl_valid``, ``lbl_slot``, ``lbl_has_slot``
     - out
     - 1, 6, 1
     - Label return, one pulse for each RUN beat
   * - ``blob_*``
     - out, ``blob_ready`` in
     - as the blob stream
     - Blob stream to the stereo unit
   * - ``ev_blob``, ``ev_taint``, ``ev_slot_drop``
     - out
     - 1
     - Event pulses to ``u_status``, one cycle for each event

Slots
~~~~~

Each slot is *free*, *open* or *held*. An open slot holds a blob. A held
slot holds a blob that was merged away or closed, and it becomes free after
a fixed number of line ends. The slot states, a *touched* bit per slot and
the alias table are registers. The moments and the taint bit are in the
SRAM, one word per slot.

.. list-table:: Moment word
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 23:0
     - ``m00``
     - Sum of ``w``
   * - 59:24
     - ``m10``
     - Sum of ``w * x``
   * - 95:60
     - ``m01``
     - Sum of ``w * y``
   * - 143:96
     - ``m20``
     - Sum of ``w * x * x``
   * - 191:144
     - ``m11``
     - Sum of ``w * x * y``
   * - 239:192
     - ``m02``
     - Sum of ``w * y * y``
   * - 240
     - ``taint``
     - The blob is tainted and will not be sent
   * - 255:241
     - unused
     - Written as zero

The alias table has one 6-bit entry per slot, and it maps a label read from
the line buffer to the slot that now holds its blob. It is kept resolved, so
one lookup always gives that slot.

Run beats
~~~~~~~~~

The labeler handles the beats of the run stream in order. The *root* is the
slot that the RUN beat of the current run will join, and it is empty at the
start of every run.

LINK
   The labeler looks up ``r = alias[run_label]``. If the root is empty, it
   becomes ``r``. If the root is ``M`` and ``r`` differs from it, blob ``r``
   is merged into ``M``: each moment of ``r`` is added to that of ``M``, the
   taint bits are ORed, every alias entry equal to ``r`` (including its own)
   is set to ``M``, and slot ``r`` becomes held for two line ends.

RUN
   If the root is ``M``, the run is added to ``M``, ``M`` is marked
   touched, and the label returned is ``M``. Otherwise the lowest free slot
   ``s`` is opened with the run's moments as its word, ``alias[s]`` is set to
   ``s``, ``s`` is marked touched, and the label returned is ``s``. If no slot
   is free, the label is returned with ``lbl_has_slot`` = 0, ``ev_slot_drop``
   pulses, and the frame's *slot overflow* flag is set. In every case
   ``run_taint`` is ORed into the blob's taint, and the root is emptied.

LINE_END
   Held slots count down. Every open slot that is not touched then closes
   and becomes held for two line ends, and every touched bit is cleared.
   The closed blobs are sent in increasing slot order with ``blob_line`` =
   ``run_y``, followed by a line end beat with ``blob_line`` = ``run_y``.

FRAME_END
   Every open slot is sent in increasing slot order with ``blob_line`` =
   ``run_y`` (the number of lines), followed by a frame end beat with
   ``blob_line`` = ``run_y`` and ``blob_flags`` = ``run_flags`` with bit 3
   set if the frame had a slot overflow. All slots are then free, and the
   flag is cleared.

FRAME_START
   Sends a frame start beat.

A run adds these terms, with ``y`` = ``run_y``::

    m00 += sw       m10 += swx        m01 += y * sw
    m20 += swxx     m11 += y * swx    m02 += y * y * sw

A sum of ``m00`` that reaches 2^24, whether from a run or a merge, taints
the blob. While ``m00`` stays below 2^24 no other moment can overflow its
field. The stored sums of a tainted blob wrap and are never seen, so the
table does not saturate them.

A blob that is closed tainted is not sent and pulses ``ev_taint`` instead.
Every blob that is sent pulses ``ev_blob`` in the cycle in which its beat is
taken.

Held slots
~~~~~~~~~~

A slot that is merged away on line ``y`` becomes free at the line end of
``y + 1``. Entries of lines ``y - 1`` and ``y`` can still carry its label,
and those are read up to the end of line ``y + 1``, so its alias must stay
valid until then. A slot that closes at the line end of ``y`` becomes free
at the line end of ``y + 2``, which gives its beat two lines of time to
leave. Within one line end, held slots count down before new slots close,
so a slot freed there can be taken by the first run of the next line.

The blob stream is a valid/ready stream, and its ``blob_ready`` can stay low
for a long time while the stereo unit works or waits for the other camera.
Because a closed slot stays held for two lines, the sending of a line's
blobs overlaps the next two lines, and the labeler holds ``run_ready`` low
only when a line end arrives while the blobs closed two line ends before
have not all left. A frame end waits in the same way, and then holds
``run_ready`` low until its own frame end beat has been taken.

Pipeline
~~~~~~~~

A beat enters an input register and is handled there. The alias lookup is
made as the beat enters, and it takes into account a merge that happens in
the same cycle, so the register holds the resolved label.

Every product is formed in two halves in one cycle and the halves are added
in the next, so that each multiplier stage leaves room for wires. The
labeler keeps the square of the current line, cleared at the frame start
and raised by ``2y + 1`` at each line end, so ``y * y * sw`` needs one
product only. A RUN goes through four cycles.

1. In the input register: the slot is chosen and the label is registered
   for return. The halves of ``y * sw`` (6 by 22 bits) and of ``y^2 * sw``
   (12 by 22 bits) are registered.
2. In the input register: the halves of ``y * swx`` (6 by 34 bits) are
   registered, and the addend takes ``sw``, ``swx``, ``swxx``, the taint and
   the sums of the first halves.
3. The addend takes ``y * swx``, and the moment word is read at the end of
   the cycle (unless the slot is new).
4. The sum of the word and the addend is written back.

The next RUN starts in cycle 3, so its read follows the write and needs no
bypass. A merge takes three cycles of the port: a read of ``r`` into the
addend, a read of ``M``, and the write of the sum. A LINK that merges waits
until the RUN before it has written its word, and the next merge can start
three cycles after it, while a RUN can start in the cycle after a merge.

.. list-table:: Cycles per beat
   :header-rows: 1

   * - Beat
     - Cycles in the input register
     - SRAM port
   * - RUN
     - 2
     - a read and a write, or only the write for a new slot
   * - LINK without merge
     - 1
     - none
   * - LINK that merges
     - 1, after a wait of up to 3
     - two reads and a write
   * - LINE_END, FRAME_END, FRAME_START
     - 1 when the send queue has room
     - none

Line and frame ends are kept in a send queue of two entries. Each entry
holds the kind, the line, the flags and a 64-bit mask of the slots to send.
The queue is sent from its oldest entry. For each slot in the mask, in
increasing order, the moment word is read in a cycle in which the port is
free and the output register is empty, and in the next cycle the blob is
either loaded into the output register or, if tainted, dropped with an
``ev_taint`` pulse. After the last slot the marker beat itself is loaded. A
frame start is queued as an entry with an empty mask.

The labeler thus sustains a run every two cycles, and the blobs of a line
are sent in the port cycles that the runs leave free.

Resets
~~~~~~

``reset`` returns every slot to free, empties the input register, the send
queue and the output register, and clears the flags. The moment words are
not cleared, because a slot is always written in full when it opens.

Clock gates
~~~~~~~~~~~

The input data register, the product halves, the two parts of the addend,
the moments of the output register and the alias table each sit behind an
``eider_clock_gate`` that opens only when they are loaded, with its enable
ORed with ``reset`` and its test enable on ``scan_en``. The slot states, the
send queue and the valid bits stay on the free clock.
