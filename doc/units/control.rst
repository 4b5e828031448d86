Control units
-------------

Four small units surround the datapath. The configuration unit (``u_cfg``,
``eider_cfg``) holds the AXI4-Lite register file in ``clk_cfg`` and answers
the threshold pulls of both front ends. The status unit (``u_status``,
``eider_status``) counts events and keeps the last frame's figures in
``clk_core``. The result sender (``u_res``, ``eider_result_sender``) formats
each frame's packet and drives the result stream. The list release
(``u_release``, ``eider_list_release``) hands the target list back to the
indexer once the frame's run is committed and its packet has been sent.

Configuration
~~~~~~~~~~~~~

The port serves one write and one read at a time, and the two are
independent. Every ready and valid output is its register ANDed with the
inverse of the ``clk_cfg`` reset. Cycles below are ``clk_cfg`` cycles, and
cycle 0 is the first cycle in which the request is seen with no response of
its kind waiting and its ready low.

.. list-table:: Access timing
   :header-rows: 1

   * - Cycle
     - Write
     - Read
   * - 0
     - ``awvalid`` and ``wvalid`` both high
     - ``arvalid`` high
   * - 1
     - ``awready`` and ``wready`` high. The register is written at the end
       of the cycle from ``awaddr``, ``wdata`` and ``wstrb`` as they stand in
       this cycle.
     - ``arready`` high. ``rdata`` and ``rresp`` are sampled at the end of
       the cycle from ``araddr`` as it stands in this cycle.
   * - 2 on
     - ``bvalid`` high with ``bresp`` = OKAY until ``bready``
     - ``rvalid`` high until ``rready``

A new request of the same kind is seen from the cycle after its response
has been taken, so a master that answers at once can issue a read or a
write every three cycles. The valid signals must stay high until the ready
cycle, as AXI4-Lite requires. When a write and a read of one register both
have their ready cycle in the same cycle, the read returns the old value,
because the read data are sampled at the same edge that writes the register.
A read whose ready cycle follows the write's returns the new value.

Each control register keeps only the bits that the interface document
lists, and the other bits read as zero. Byte lane ``k`` of ``wdata`` is
written where ``wstrb[k]`` is set. Values are stored as written, with no
clamping, and every register drives its unit's input directly (``enable``,
``frame_height`` up to ``pivot_shift``). Core units register their own copy
at the point the interface document gives, so a write never reaches the
core in the middle of a frame.

A read of an address from 0x100 to 0x13C returns word ``k`` = (address -
0x100) / 4 of ``status_words``, taken from bits ``32k+31`` to ``32k`` as
they stand at the sampling edge. These registers belong to ``clk_core`` and
are timed with ``clk_cfg`` as a related clock, so no synchronizer is placed
on the path. When bit 0 of the STATUS word is low, which means that the core
is in reset, the read returns zero. Any address outside 0x000 to 0x040 and
0x100 to 0x13C reads as zero with SLVERR, and a write to it, or to ``ID``
and the status registers, changes nothing and answers OKAY.

The control registers sit behind one ``eider_clock_gate``, opened by the
write handshake or the reset, because they change only on writes. The port
logic and the responders stay on the free clock.

Threshold responders
~~~~~~~~~~~~~~~~~~~~

Each camera has one responder. The front end toggles ``thr_req_l`` in
``clk_isp`` for every pull, and the responder passes it through an
``eider_sync`` in ``clk_cfg``. In every cycle in which the synchronized
request differs from ``thr_ack_l``, the responder copies ``{enable,
THRESH_L[9:0]}`` into ``thr_data_l`` and sets ``thr_ack_l`` to the
synchronized request. The right camera has its own ``thr_req_r``,
``thr_ack_r`` and ``thr_data_r`` with ``THRESH_R``.

``thr_data_l`` changes only in the cycle in which the acknowledge changes,
and the front end takes it only after it has seen that acknowledge through
its own synchronizer, so the data are stable while they cross. The
acknowledge follows a change of the request by three ``clk_cfg`` edges. A
``clk_cfg`` reset clears both acknowledges and synchronizers and returns
``thr_data_l`` and ``thr_data_r`` to {0, 512}, the reset values of ``enable``
and the thresholds. A front end that is waiting at that moment then either
sees its acknowledge at once and takes the reset values, or gets its answer
from the next comparison.

Status
~~~~~~

The status unit runs on ``clk_core`` and is cleared by the core reset. Each
counter is 32 bits wide and wraps. A counter that has two event wires adds
both, so two pulses in one cycle count two.

.. list-table:: Counters
   :header-rows: 1

   * - Word
     - Register
     - Incremented by
   * - 1
     - ``FRAMES``
     - ``ev_frame``
   * - 2
     - ``BLOBS``
     - ``ev_blob_l``, ``ev_blob_r``
   * - 3
     - ``TAINTED``
     - ``ev_taint_l``, ``ev_taint_r``
   * - 4
     - ``RUN_DROPS``
     - ``ev_run_drop_l``, ``ev_run_drop_r``
   * - 5
     - ``SLOT_DROPS``
     - ``ev_slot_drop_l``, ``ev_slot_drop_r``
   * - 6
     - ``SHAPE_REJECTS``
     - ``ev_shape_reject``
   * - 7
     - ``PAIR_REJECTS``
     - ``ev_pair_reject``
   * - 8
     - ``RANGE_REJECTS``
     - ``ev_range_reject``
   * - 9
     - ``TARGETS_DROPPED``
     - ``ev_queue_drop``, ``ev_list_drop``
   * - 10
     - ``SHORT_FRAMES``
     - ``ev_short_l``, ``ev_short_r``
   * - 11
     - ``LONG_FRAMES``
     - ``ev_long_l``, ``ev_long_r``
   * - 12
     - ``LOAD_ERRORS``
     - ``ev_load_error``

Word 0 is ``STATUS``. Its bit 0 is high while the core is out of reset, bit
1 is a register that is set by ``commit`` and cleared by ``list_release``,
and bit 2 is ``load_busy``. Words 13 to 15 are registered in every cycle in
which ``pose_valid`` is high, which is the cycle after the commit:
``LAST_COUNTS`` takes ``frame_targets`` in bits 9:0 and ``frame_matches`` in
bits 25:16, ``LAST_SOLVE`` takes ``solve_cycles`` in bits 15:0, and
``LAST_PASS`` takes ``pass_cycles`` in bits 15:0 and ``step_cycles`` in bits
31:16. ``frame_targets`` and ``frame_matches`` then still hold the figures
of the committed run's pass 1, because the indexer starts no run between
the commit and the list release. Bits not named read as zero.

The counters and words 13 to 15 sit behind one clock gate, opened when any
event wire or ``pose_valid`` is high and during the reset. ``STATUS`` bit 1
stays on the free clock.

Result sender
~~~~~~~~~~~~~

The sender starts a packet on ``pose_valid``, in the cycle after the
commit, and sends it in this order:

1. The header beat, with the frame count, ``N`` = ``frame_targets``, the
   matched count and the flags.
2. One target beat for each list entry from 0 to ``N`` - 1, in order.
3. Pose beat 0 and pose beat 1, which carries ``tlast``, once the last
   target beat has arrived.

The frame count is a 32-bit register, cleared by the core reset and
incremented after each header. The header flags come from ``frame_flags``
as follows.

.. list-table:: Header flags
   :header-rows: 1

   * - ``frame_flags`` bit
     - Meaning
     - Header bit
   * - 0
     - short
     - 52
   * - 1
     - previous long
     - 53
   * - 2
     - run overflow
     - 55
   * - 3
     - slot overflow
     - 56
   * - 4
     - targets dropped
     - 54

Entries are read through the sender's pair read port, one request a cycle
at most. A request that is not granted is repeated with the same address in
the next cycle, although every request is granted while the list is held.
The pair read word arrives with ``rd_valid`` three cycles after the grant.
A target beat takes bits 59:0 of the word as the measured coordinates, bit
124 as the matched flag and bits 123:64 as the map coordinates, which the
indexer has read from the map by the entry's map index and set to zero for
an unmatched entry.

The pose beats are formatted from ``pose_r``, ``pose_t``, ``pose_flags`` and
``solve_cycles``, which the solver writes at the commit and holds until the
next commit. That cannot come before the list has been released, which
waits for this sender.

The beats leave through a pin register and a skid queue of four beats
behind it. ``res_tdata``, ``res_tuser`` and ``res_tlast`` are the pin
register, and ``res_tvalid`` is its valid bit ANDed with the inverse of the
core reset. ``res_tready`` selects the pin register's next beat directly and
reaches no other logic, so the sender never holds the stream on it
combinationally. A beat is started only while fewer than five beats are in
the pin register, in the queue or on their way from the list, because a
pair read is committed three cycles before its word arrives. With
``res_tready`` held high the sender keeps one beat a cycle moving. Counting
the cycle of ``pose_valid`` as cycle 0, the header is on the pins in cycle
2, target beat ``k`` (from 0) in cycle ``k + 6`` and the pose beats in
cycles ``N + 6`` and ``N + 7``, or 4 and 5 for a frame with no target, as
the control unit bench of release 1.1 shows. The three cycles after the
header are the first pair read.

``res_done`` and ``ev_frame`` pulse together in the cycle after the
``tlast`` beat has been taken. Back-pressure only delays beats. A core reset
clears the sender in the cycle in which the core enters reset, and
``res_tvalid`` falls in that cycle, so a cut packet ends without ``tlast``
and the next one starts with a header and a frame count of 0.

Note that every frame is committed, including one with ``N`` = 0, whose
packet is a header and the two pose beats. The next frame's ``pose_valid``
cannot come before ``res_done``, because the list release waits for it.

The pin register and the skid queue sit behind one clock gate, opened while
a beat arrives, while the queue holds a beat, and during the reset. The pin
register is cleared by the reset, so ``res_tdata``, ``res_tuser`` and
``res_tlast`` are defined from the first edge of the reset. The pin register
must be placed next to the ``res_`` pins, because ``res_tready`` arrives
0.45 ns into the cycle and fans out to every bit of it.

List release
~~~~~~~~~~~~

The release unit arms itself on ``commit``. While armed, a ``res_done``
makes it pulse ``list_release`` for one cycle in the next cycle and disarm.
A ``res_done`` while it is not armed is ignored, and the core reset disarms
it. The solver needs no place in the release, because its run has finished
before the commit.
