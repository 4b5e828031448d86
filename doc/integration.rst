Eider-RTT integration
=====================

``eider_rtt`` is one flat hard block on ASAP7 with 24 SRAM macros, closed at
1.1 GHz. It abuts the vision interconnect with its south edge and takes its
configuration port, clocks, resets and scan ports at the west edge. This
note gives what you need to place it, clock it, feed it and test it in the
chip. The views that you place and time it with, and how ``make`` builds
them, are described in the section Hand-off views of ``doc/views.rst``.

Figures name the run that gave them. Those of the run "release 1.8" were
measured on the release 1.8 layout, the routed database that the release
run rebuilds, by the sign-off command, the layout tool and the project's own
checks (``runs/split_pair_partner.rst``). Release 1.8 is a new layout of the
mended RTL on release 1.4's outline, pins and spare cell grid, with wider
soft blockages under the moments tables' inner corners. Figures of the runs
"release 1.3", "release 1.4", "release 1.6" and "release 1.7" were not
measured again on it.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 319.68 x 159.84 um (51,098 um2), long edge south
   * - Core
     - 315.36 x 155.52 um (576 rows), 2.16 um inside the die on every side
   * - South pins
     - 288 on M5 at 1.008 um, from ``pixl_tvalid`` at x = 15.228 um to
       ``ld_data[63]`` at x = 304.524 um
   * - West pins
     - 146 on M4 at 0.96 um, from ``scan_en`` at y = 10.332 um to
       ``cfg_rready`` at y = 149.532 um
   * - Signal routing
     - M2 to M7
   * - Supplies
     - VDD and VSS on the M9 straps of the block's grid, 1.92 um wide at
       6.0 um. M8 and M9 carry the grid and no signals.

The outline is derived in ``doc/floorplan.rst`` (Outline) from the one-lane
synthesis of release 1.2, which releases 1.3 to 1.6 keep. The south pins are
centred on the edge in the vision interconnect's order, and the west pins
are centred too. Both edges keep the order and pitch of release 1.2, so
every pin has moved with the centre of its edge, by 6.432 um west on the
south edge (``res_tdata[0]`` from x = 74.076 to 67.644 um) and by 3.264 um
south on the west edge, each pin standing on a routing track. The pin
positions are those of the final DEF of the release 1.3 layout, in which a
micron is 1,000 database units. The north and east edges carry no signal
pins. The order of every pin is in the section
South-edge pin order of the interface document, and ``flow/pins.tcl`` places
them. The order holds for the block in R0, so place it unmirrored against
the vision interconnect.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - What the block needs at its pins
   * - ``clk_core``
     - 909 ps
     - 50% duty cycle, as timed
   * - ``clk_cfg``
     - 1,818 ps
     - ``clk_core`` divided by two outside the block. Every rising edge of
       ``clk_cfg`` coincides with a rising edge of ``clk_core``, on every
       other ``clk_core`` edge.
   * - ``clk_isp``
     - 5.0 ns
     - Any phase, asynchronous to both other clocks

The constraints time ``clk_cfg`` and ``clk_core`` as related clocks with
coinciding edges at the pins, and the ``clk_cfg`` tree is built to the
insertion delay of ``clk_core``, so that the configuration registers and
the core registers that read them are clocked together. You must deliver
both clocks to the pins in that phase. A skew between the two pins comes
out of the slack of the paths between the two domains. The constraints
carry a setup uncertainty of 3% of each period and a hold uncertainty of
8 ps, and the jitter of the clocks that you deliver must fit within them.
In scan shift every clock port runs at 10 ns from the tester.

.. list-table:: Insertion delay, mean arrival at the register clock pins
   :header-rows: 1

   * - Clock
     - Register and macro clock pins
     - SS (ps)
     - FF (ps)
   * - ``clk_core``
     - 19,647
     - 329.0
     - 193.8
   * - ``clk_cfg``
     - 298
     - 321.6
     - 184.9
   * - ``clk_isp``
     - 872
     - 218.1
     - 127.5

The arrivals are the mean clock arrivals in ``func`` that the constraints
measure for the port budgets, midway between early and late, at the
register clock pins without the macros and clock gates. They were read on
the release 1.3 layout (run "release 1.3") in a layout session with both
corners and the final SPEF. The pin counts are those of the clock report
(``make clock-report``), which also counts the 24 SRAM clock pins and
reads the late arrival with the 5% derate. On release 1.3 it gave 352.1 ps
for ``clk_core`` at SS, 23 ps more. On release 1.8 it gives a largest skew
inside a unit of 43.0 ps (``u_index``, with its 19 spare flops) against the
project's 60 ps (38.8 ps in release 1.7, 42.1 ps in release 1.6). Its arrivals at the SRAM
clock pins rest on the typical-only SRAM model and are estimates.

Resets
------

Each domain has its own active-low reset. A reset pin is sampled by a
two-stage synchronizer in its own domain and in each other domain that it
affects, so assertion and release take effect two or three cycles of the
domain's clock after the pin changes. The core side waits for the pixel
side before it enters ``rst_core_n`` or the cut of ``rst_isp_n``, two or
three ``clk_core`` cycles after the ``clk_isp`` synchronizer has asserted,
so that no pixel beat is accepted while logic behind the port is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized in
     - Ports held while in reset
   * - ``rst_core_n``
     - ``clk_core``, ``clk_isp``
     - ``ld_ready`` and ``res_tvalid`` low. ``pixl_tready`` and
       ``pixr_tready`` stay low until the core has left reset and the
       threshold pulls of both feeds have completed.
   * - ``rst_isp_n``
     - ``clk_isp``, ``clk_core``
     - ``pixl_tready`` and ``pixr_tready`` low until the threshold pulls of
       both feeds have completed
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - Every ready and valid output of ``cfg_`` low

What a reset of each domain alone does to the other two is in the section
Resets alone of the interface document, so the three resets can be released
in any order. Bring the block up as follows:

#. Start all three clocks, with ``clk_cfg`` in phase with ``clk_core``.
#. Hold each reset low for at least 20 ns and at least four cycles of its
   own clock, with all three clocks running.
#. Release the resets. An access on ``cfg_`` in the first ``clk_cfg`` cycle
   after the release is served.
#. Write the thresholds and the calibration, then load the map and the hash
   in full through ``ld_``. No reset clears them, and they power up
   undefined.
#. Set ``CONTROL.enable``. Both frames of an ISP frame take it from the
   first start of frame, so it can change at any time.
#. After a reset of ``clk_isp`` and ``clk_core`` together, restart both
   feeds with a start of frame, because that reset clears the pairing of the
   feeds' frames (interface document, Pairing).

In ``test_mode`` the synchronizers are bypassed and the reset pins act on
the registers directly. The constraints then time each reset pin from its
own domain's clock and bound its path inside the block to 3 ns.

Port budgets
------------

Each figure is the part of the cycle that the chip may use outside the
block. An input must reach its pin at most that long after the clock edge,
and an output must be captured by a register that needs it at most that
long before the next edge. Both are counted from the mean clock arrival at
the block's registers, with a BUFx4_ASAP7_75t_L driving every input and
4 fF on every output. Minimum delays are 0 on both sides.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay (ns)
   * - ``pixl_``, ``pixr_``
     - ``clk_isp``
     - 2.0
   * - ``ld_``
     - ``clk_core``
     - 0.4
   * - ``res_``
     - ``clk_core``
     - 0.45
   * - ``cfg_``
     - ``clk_cfg``
     - 0.8
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - all three in ``func``, the chain's own clock in ``scan_shift``
     - 0.1 in ``func``, 2.0 in ``scan_shift``

The ``ld_`` and ``res_`` ports are registered next to their pins.

Power
-----

Static IR drop
~~~~~~~~~~~~~~

The block takes 2% of the supply on each rail from the chip's IR drop
budget. Its drop is measured from ideal supplies at its feed points, with
1.5 mW counted for each SRAM, so the drop of the chip's grid and bumps above
those points adds to it and must fit in the rest of the chip's budget.

.. list-table::
   :header-rows: 1

   * - Rail
     - Release 1.2
     - Release 1.4
     - Release 1.6
     - Release 1.7
     - Release 1.8
   * - VDD
     - 1.02%, estimate
     - 0.48%, estimate
     - 0.56%, estimate
     - 0.70%, estimate
     - 0.60%, estimate
   * - VSS
     - 0.84%, estimate
     - 0.52%, estimate
     - 0.52%, estimate
     - 0.51%, estimate
     - 0.54%, estimate

The release 1.2 figures are sign-off's, on the outline of 332.64 x 166.32 um
(record "Release 1.2: macro clock power"). The release 1.4, 1.6, 1.7 and
1.8 figures are sign-off's on those layouts (runs "release 1.4", "release
1.6", "release 1.7" and "release 1.8"), fed at the points below. On release
1.8 the worst drop on both rails lies at a leaf buffer of ``clk_core`` near
(227.2, 63.0) um.

Feed points
~~~~~~~~~~~

The block must be fed through a bump array of 9 x 5 pads of 16 um over the
die, VDD and VSS alternating like a checkerboard, with VDD on the
south-west pad. The pads are centred in a 9 x 5 division of the die, 35.52
um apart in x and 31.968 um in y, the first at (17.76, 15.984) um. Each pad
feeds every M9 strap of its net that lies under it, at four points 4 um
apart along the strap. ``make power-sources`` writes these points from the
routed DEF into ``signoff/power_sources.toml``. On the final DEFs of the
release 1.4, 1.6, 1.7 and 1.8 layouts it writes the same 204 points for VDD on 23
pads and 216 for VSS on 22 pads. If your
bumps stand elsewhere, the block's drop must be analysed again from their
real positions.

Power estimate
~~~~~~~~~~~~~~

For the chip's power plan, take 57.7 mW at the typical corner on the
activity of the bench run ``workload`` (run "release 1.8", an estimate).
That run loads both tables in full, sends five 384 x 40 frames at the full
feed rate of both cameras, then one 2,048 x 160 frame with 512 targets and
one more small frame.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - SRAM macros, with the 1.5 mW counted for each of the 24
     - 43.0 (36.0 of it the count)
   * - Clock tree, clock gates included
     - 4.7
   * - Registers
     - 7.4
   * - Other logic
     - 2.6
   * - Leakage of every cell and macro, at TT
     - 3.3 (within the parts above)
   * - Block
     - 57.7

Each SRAM macro is clocked only in its access cycles from release 1.2, so
the macro power follows the memories' duty. A workload that reads the list
banks in more cycles than the bench does draws more, up to about 2.96 mW for
each macro that is accessed in every cycle. Release 1.1 drew 124.7 mW on
the same activity with free-running macro clocks. Leakage was computed at
TT only.

Scan
----

The block has 16 scan chains, each inside one clock domain. The chains
invert, because the ASAP7 scan flop has an inverted output only. Only the
stages of the reset synchronizers are left off the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops per chain
   * - 0 to 13
     - ``clk_core``
     - 1,400 to 1,430
   * - 14
     - ``clk_cfg``
     - 312
   * - 15
     - ``clk_isp``
     - 894

These are the lengths on the release 1.8 layout (run "release 1.8"), which
the chain trace of ``make scan-shift`` read from the netlist of the final
database before it shifted every chain at them in the simulator. The 16
chains hold all 20,978 scan flops on 916 clock leaf nets, the 174 spare
flops among them, which your test patterns must shift like every other
flop. Each chain keeps
the flops of one clock leaf net together, so the lengths follow the leaf
groups and can change with the clock tree.

To shift, hold ``scan_en`` and ``test_mode`` at 1 and run every clock port
at 100 MHz. ``scan_en`` opens every clock gate, and ``test_mode`` bypasses
the reset synchronizers. The shift mode assumes the following tester timing
at the block's pins:

* ``scan_en`` and ``scan_in`` change at most 2.0 ns after the rising edge of
  the shift clock, and hold until that edge.
* ``scan_out`` is strobed 2.0 ns before the next rising edge, and its old
  value is needed only up to the edge.

Each ``scan_out`` is the AND of its chain's last flop with ``scan_en``, so
it stays at 0 while ``scan_en`` is low. Hold ``scan_en`` and ``test_mode`` at
0 in functional operation.

SRAM views
----------

The 24 macros are the kit's ``fakeram`` models. Their Liberty has a typical
corner only, which the constraints derate by 10% in every mode and corner.
Every timing figure through them, the IR drop and the power estimate are
therefore estimates. In the GDS the SRAMs are empty cells, and LVS treats
them as black boxes. The kit's simulation models are not used, because some
are empty stubs and the others OR each write into the old word. Simulate the
block with the project's own models in ``models/``.

Results and timing
------------------

The block solves each frame while the frame arrives and commits the result
at the frame end, once the blobs that the frame's last line closes have
been triangulated. A frame's packet starts at the commit, with the header,
then one target beat for each of its targets in list order, then the two
pose beats. Pose beat 0 of a frame of ``N`` targets therefore follows its
header by ``N + 1`` beats, which leave at one a cycle while ``res_tready``
is high. When a frame's last target closes early, its run has finished
before the frame end, and the commit comes at the frame end. When its last
targets close on the last lines, the commit waits for the run, which at one
lane takes up to about 37,300 cycles (34 us) after the last target. The
header follows the commit by three cycles and the first pose beat by
``N + 7`` cycles while ``res_tready`` is high (``doc/units/control.rst``).

Give the ISP at least 50 us of frame blanking, from the end of a frame's
last line to the first line of the next frame. A frame's target list is held
from its frame end until its packet has ended, which at one lane takes up
to about 49 us after the last line. With that blanking no target of the next
frame is dropped, and the solve-cycle goal of the specification applies to
every complete frame. Without it, the next frame's targets that close while
the list is held wait in the stereo unit's output queue, those beyond the
first three are dropped, counted and flagged, and the goal does not apply
to that frame, whose count includes the wait.

Known limits
------------

* The second start of frame of an ISP frame must be accepted before the
  first feed has accepted 16 line ends of that frame and before its next
  start of frame, counting any stall of the trailing feed, so frames must be
  longer than the skew (interface document, Pairing).
* Across ``rst_isp_n`` the ISP must carry on with both feeds, or end the ISP
  frame in progress on both and offer the next one's start of frame on the
  feed whose start of frame was accepted no later than on the other. An ISP that starts again with
  the other feed ahead leaves its frames paired off by one until both
  domains are reset together (interface document, Pairing).
* Each camera pairs from a pending window of 16 blobs. When 64 targets close
  on one line, only 16 of them come out (bench run ``burst``).
* At one lane the target list is held from the frame end until its release,
  up to about 49 us after a frame's last line, which is nine line times of a
  4,000 x 3,000 feed at 60 frames/s without blanking. Targets of the next
  frame that close meanwhile wait in the stereo unit's output queue of four
  beats. The first three wait, and every later one is dropped, counted in
  ``TARGETS_DROPPED`` and flagged in its frame's header. Frame blanking of at
  least 50 us removes the drops.
* The solve-cycle goal of 37,616 cycles applies to complete frames that
  start at least 50 us after the previous frame's last line. A frame cut
  short by a start of frame is reported with its count as measured, which
  can exceed the goal.
* The solve cycles count from the stamp of a frame's last target at the
  stereo unit's output queue. In release 1.0 they counted from its
  acceptance by the indexer, and the first frame of the bench run ``burst``,
  whose 64 blobs a camera close on lines 10 to 14 of 32, gave 41,860 cycles, most of them the
  wait for the frame's end. With the early solve start it counts 4,546
  cycles, the model's exact count for it.
* The SRAMs' hold checks come from a typical view alone. The flow keeps
  10 ps more than that check at every macro input at FF (Budgets, Hold
  margin at the macro inputs). On the release 1.8 layout the routed check
  (``make check-routed``) reads a worst hold slack at FF of +9.2 ps, from
  ``pixr_tdata[21]`` into its pin register, and at least +21.0 ps at every
  macro input and macro gate enable, on the flow's extraction. Sign-off
  reads +3.1 ps on that input port path. Flat timing at the top can read
  hold inside a block a few picoseconds worse than the block alone, so time
  hold flat across the block at FF.
