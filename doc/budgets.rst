Budgets
-------

Pixel rate
~~~~~~~~~~

A camera of 4,000 x 3,000 pixels at 60 frames/s delivers 720 million pixels
a second, or 180 million beats of four pixels. At 200 MHz that fills 90% of
the ``clk_isp`` cycles. The core takes one pixel per camera per ``clk_core``
cycle, 1,100 million a second, while a line arrives at 800 million a second
(0.73 pixels per core cycle). The crossing therefore drains at 1.37 times
the peak rate inside a line and 1.53 times the average rate, and the front
end never needs to back-pressure a feed for the pixels alone. A run costs the
labeler two cycles, and a run needs at least two pixels (one lit, one dark),
so the labeler keeps up with any line except for merges and for blobs
closing at its end. Both are absorbed by the crossing FIFO (eight beats) and
the line blanking (about 10% of a line). The workload run checks the result
(``stall_beats``, goal 0).

Stereo and target rate
~~~~~~~~~~~~~~~~~~~~~~

Targets leave the stereo unit at least 260 cycles apart. A neighbor scan of
512 entries takes 256 cycles of reads on the two list banks, plus one cycle
for each entry whose neighbors change, so at most 512 cycles, and it serves
up to two waiting targets. At most the scan in progress and one more are
therefore due when the last target of a frame arrives.

Solver cycles
~~~~~~~~~~~~~

Counted in ``clk_core`` cycles from the stamp of the last target at the
stereo output queue, for 512 targets that all match, at one lane. The lane
retires a target every four cycles, so a pass issues one list entry every
four cycles. Pass 1 is limited by the lane in the same way. The triplet step
could issue a key every two cycles, but its throttle lets one entry into the
probe pipeline every four, so that every match finds the lane free. The
figures are the model's.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Neighbor scans still due (the scan in progress and the last one)
     - 1,040
   * - Pass 1: triplet keys, probes, map reads and match writes, one entry
       every four cycles
     - 2,065
   * - Passes 2 to 16 at 2,057 (2,045 cycles of lane issue and 12 of
       pipeline, which includes the three-cycle pair read of the list and
       the map)
     - 30,855
   * - 16 solves and pose updates at 208
     - 3,328
   * - Hand-overs: one cycle from the stamp to the scan, one from the scan
       to pass 1, 10 from ``pass1_done`` to the first solve, one before each
       later pass, one to ``pose_done``
     - 28
   * - Total, against the goal of 37,616
     - 37,316

The plan's count of 1,040 + 16 x 2,055 + 16 x 208 = 37,248 cycles treats
pass 1 as one more pass. The model's pass 1 is 10 cycles longer (2,065
against 2,055), because its first key waits five cycles for the list reads
and its pipeline is 15 cycles deep. Each later pass is two cycles longer
than the plan's for the map read by index, and the hand-overs add 28
cycles. That leaves 300 cycles of margin. The solve-cycle field holds one
count, this one. Pass 1 takes ``4N + 16`` or ``4N + 17`` cycles at one lane
for ``N`` entries whether they match or not, since the throttle acts before
the match is known, and a later pass takes ``4(N - 1) + 13``.

The count does not depend on the line on which the last target closes,
because the run starts as soon as that target's scan is done. It holds for
complete frames that start at least 50 us after the previous frame's last
line. A frame that starts sooner can find the list still held by the
previous frame, and its targets then wait in the stereo output queue, which
the count includes from their stamps.

The model gives the following totals for the other lane counts that the RTL
accepts, with the same 1,040 cycles of scans and neighbors at random (20
draws each, model/eider/indexer.py and model/eider/pose.py).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Pass 1
     - Passes 2 to 16
     - Total
   * - 1
     - 2,064 to 2,065
     - 2,057
     - 37,315 to 37,316
   * - 2
     - 1,144 to 1,188
     - 1,034
     - 21,050 to 21,094
   * - 3
     - 1,140 to 1,171
     - 694
     - 15,946 to 15,977
   * - 4
     - 1,139 to 1,184
     - 524
     - 13,395 to 13,440

At two lanes and more the throttle rarely closes, and pass 1 is limited by
the list accesses, at about 1,150 to 1,160 cycles for neighbor banks at
random. The result packet reports the measured total of every frame.

Timing at 909 ps
~~~~~~~~~~~~~~~~

The two fixed single-cycle paths are the hash read cycle and the accumulate
loop. The hash read cycle is the macro's clock-to-output of 218 ps plus the
10% derate, the forward multiplexer, the half select and the 28-bit compare,
about 480 ps with margin for wire. The accumulate loop is one 52-bit add with
its operand register in front. Every multiplier is pipelined into stages of
at most about 550 ps at SS with LVT cells.

.. list-table:: Port budgets
   :header-rows: 1

   * - Port
     - Clock
     - Outside delay
     - Inside the block
   * - ``pixl_``, ``pixr_``
     - ``clk_isp``, 5.0 ns
     - 2.0 ns
     - 3.0 ns less uncertainty, so the input registers can sit up to about
       150 um from their pins
   * - ``ld_``
     - ``clk_core``, 0.909 ns
     - 0.4 ns
     - registered next to the pins
   * - ``res_``
     - ``clk_core``, 0.909 ns
     - 0.45 ns
     - registered next to the pins
   * - ``cfg_``
     - ``clk_cfg``, 1.818 ns
     - 0.8 ns
     - about 1 ns

Hold margin at the macro inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four SRAM libraries that the block uses (``fakeram7_256x32``,
``fakeram7_64x256``, ``fakeram7_128x64`` and ``fakeram_256x128``) have one
operating condition, typical at 0.7 V and 25 C. Each gives every input pin
(address, write data, write enable and chip enable) a setup and a hold
check of 50 ps against the rising clock, the same at every clock and data
slew from 9 to 227 ps, and a clock-to-output delay of 218 ps. The
constraints derate the macros' delays by 10% in every mode and corner,
which stands in for their missing corners, but a derate acts on delays and
not on checks. At FF the hold check at a macro input is therefore the
typical 50 ps as it stands, and the macro clock pin has no inner delay for
the derate to move.

The kit's sequential cell libraries give every flip-flop's checks at both
corners, so they show how far a hold check moves from TT (0.7 V, 25 C) to FF
(0.77 V, 0 C). The figures below were read entry by entry from the tables of
the 68 flip-flops of the libraries ``asap7sc7p5t_SEQ_*_TT_nldm_220123`` and
``asap7sc7p5t_SEQ_*_FF_nldm_220123`` in all four flavors (LVT, SLVT, RVT and
SRAM), at every data input and every table entry from 5 to 320 ps of clock
and data slew. That range holds the slews at the macro inputs of the release
1.0 layout at FF, 22 to 100 ps on the clock pins and up to 289 ps on the
data pins.

.. list-table:: Hold checks of the kit's flip-flops, FF against TT
   :header-rows: 1

   * - Check at TT
     - Largest rise at FF
     - Where
   * - 40 ps or more
     - 4.1 ps (10%)
     - ``SDFLx3`` SLVT, scan enable, 40.9 to 45.1 ps
   * - 0 to 40 ps
     - 8.2 ps
     - ``SDFHx1`` SLVT, scan enable, 8.0 to 16.2 ps
   * - Below 0
     - 32.9 ps, to no more than 6.3 ps at FF
     - ``SDFHx3`` SRAM flavor, scan enable, -103.4 to -70.5 ps

A check that is negative at TT shrinks toward zero at FF with the cell's
inner delays and stays below 6.3 ps, far under the macro's 50 ps. A positive
check rises by at most 8.2 ps, and one of the macro's size by at most 10%,
which is also the derate that the typical view takes on its delays. The
margin is the larger of the two, rounded up: every macro input keeps at
least 10 ps of hold slack at FF beyond the 50 ps check and the 8 ps hold
uncertainty, so that it holds for a macro whose check rises like that of
any flip-flop of the kit. Slacks against it rest on the typical-only views
and are estimates.

The repairs of the flow add the margin as hold uncertainty on the 24 macro
clock pins, which changes only the checks at the macro inputs, and the
routed check fails when a macro input keeps less at FF. In the release 1.0
layout 13 of the 2,106 timed macro inputs keep less, all of them write data
of the two moments tables, the least +2.8 ps in the routed check. Every other
macro keeps at least 14.4 ps. In the release 1.1 layout, which the flow
builds with the margin and the delay cells of ``flow/macro_hold.tcl``, every
macro input keeps at least 13.8 ps in the routed check, the least at
``u_lab_l.u_moments.u_table.u_macro/wd_in[38]`` (run "release 1.1").

Size
~~~~

The plan estimated 10,000 cells for the front ends, 20,000 for the
labelers, 14,000 for the stereo unit, 18,000 for the indexer, 36,000 for the
solver at four lanes, and 5,000 for configuration, load and result logic,
with about 10,000 hold buffers on the SRAM inputs on top. The first synthesis
at four lanes gave 128,000 cells, with the lanes the largest single excess,
so ``LANES`` is 1, the value in the accepted range of one to five that
comes nearest the planned 85,000 placed cells (run "lanes").

The planned size is corrected to what one lane gives, because no setting of
the sizing parameter reaches 85,000 and the function needs every unit. The
block is planned at about 103,000 synthesized and 120,000 routed cells, and
it fits one level on this kit.

.. list-table::
   :header-rows: 1

   * - Count
     - Cells
     - Run
   * - Synthesized, with the 24 macros
     - 102,716 (20,452 registers)
     - synthesis of commit 487b98d
   * - Routed, without taps and fill
     - 120,107
     - "lane flow 3" (``runs/one_lane_flow.rst``)
   * - Solver alone
     - 25,572
     - "lanes" (``runs/lanes.rst``)
