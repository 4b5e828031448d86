Release 1.6: pixel path resets
==============================

Release 1.6 mends three faults at the pixel ports and lays the block out
again from its RTL. The RTL now carries the release 1.5 change itself
(``LAST_COUNTS`` bits 26 and 27), so the metal-only change of release 1.5 is
no longer built. The outline, pins, floorplan scripts, spare cell grid and
constraints are those of release 1.4.

Faults and mends
----------------

* A ``rst_isp_n`` that reached the core side while it was inside a
  four-pixel entry left the unpack's pixel count at 1, 2 or 3. Every later
  start of frame was then dropped, because a start needs pixel 0, and only
  a core reset cleared it. The unpack now clears the count with every cut.
* A reset between the two feeds' starts of frame, a start of frame lost in
  a crossing, or an enable change between the two starts left one camera
  with a frame that the other lacked, and the stereo unit, which pairs the
  cameras' frames in order, paired every later frame off by one. The
  pairing unit in ``clk_isp`` now takes the two starts of frame of one ISP
  frame together, gives both the enable of the first, and drops the later
  one when a reset fell between them. At a pixel reset the balance unit
  holds both core sides until their frame counts agree and gives the camera
  that is behind an empty frame cut short (``doc/units/front_end.rst``,
  Frame pairing and Balance at a pixel reset).
* The pixel ports accepted beats for one or two ``clk_isp`` edges after the
  core had entered reset, because the core's synchronizer in the faster
  ``clk_core`` asserted first. The core now enters reset only once the
  ``clk_isp`` synchronizer of ``rst_core_n`` has been passed back to
  ``clk_core``. The review of the change (``doc/design_review.rst``, K2)
  found the same fault for ``rst_isp_n``, whose ``clk_core`` synchronizer
  reset the crossings' read side before ``tready`` fell, and that cut now
  waits for the ``clk_isp`` stage in the same way.

The bench gained a scenario for each fault, folded into the runs
``reset_core``, ``reset_isp`` and ``reset_cfg`` (``doc/verification.rst``).
Each fails on the RTL of release 1.5 and passes on release 1.6. Examples of
the failing lines on the old RTL:

.. code-block:: text

   pixl_tready and pixr_tready high at a clk_isp edge with the core in reset (ld_ready low), 4.485 ns after rst_core_n fell
   packet 2 beat 1: got target (-431 -1416 74270) ..., expected target (-489 -1606 84245)
   the left feed has not sent frame 1 within 8160 ns: left feed in frame 1, record 30, beat 3 on the bus, 3 accepted, tvalid 1 tready 0

The bench's check that ``ld_ready`` and ``res_tvalid`` are low in a core
reset now starts at the fourth ``clk_core`` edge after the third
``clk_isp`` edge of the reset, and the reset check of the macro gates counts
its ``clk_core`` edges from the ``clk_isp`` side's assertion, since the core
enters reset after it. With its window opened one edge earlier the macro
gate check fails on all 48 pins.

The probe latency is now checked by an assertion that computes the hits of
each key from the words read and compares them with the hit vector four
edges after the key. ``make probe-late`` moves the compare a cycle later in
a copy of the RTL and passes only if that assertion stops the indexer unit
bench, which it does in both simulators. The property that it replaces
passed on that copy.

Layouts
-------

Flow 1 (commit 0f43116) synthesized 103,526 cells (20,812 registers) and
stopped at the final global route, although that route ended with no
overflow: the router had written a congestion marker of an earlier route of
the same session into the report, which the stage reads for overflow. The
stage now deletes the earlier markers before it routes.

Flow 2, the same RTL with that stage, routed with no overflow and no router
DRC marker. The flow's routed check gave +4.6 ps of setup slack at SS, on
the path from a moments table's read data through the accumulate adders to
its write data, whose last full adder drove the macro pin at 526 ps of slew.
``signoff run --only slack,electrical`` on it passed with +38.2 ps of setup
and +7.7 ps of hold.

Flow 3 (commit 53c123b, the cut of ``rst_isp_n`` held for the pixel side)
routed with no overflow and no DRC marker, and gave +46.6 ps of setup at SS
and +9.5 ps of hold at FF in the flow's routed check. A clean clone of
commit 16537e1 rebuilt a DEF equal to it byte for byte. Every project check
passed on it: the reset checks on the RTL, the synthesized netlist and the
layout, the scan shift, the probe slack, the clock report, the floorplan,
spare cell, chain and routed checks, and the equivalence of the routed
netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Flow 2
     - Flow 3
   * - Setup at SS, flow's routed check
     - +47.4 ps
     - +4.6 ps
     - +46.6 ps
   * - Hold at FF, flow's routed check
     - +9.9 ps
     - +9.0 ps
     - +9.5 ps
   * - Cells without taps and fill
     - 113,140
     - 111,638
     - 112,185
   * - Cell area
     - 17,778 um2
     - 17,664 um2
     - 17,742 um2
   * - SLVT share after routing
     - 11.5%
     - 10.2%
     - 11.0%

Sign-off
--------

The first sign-off run, on a clean clone of commit 16537e1 (flow 3's
layout), failed the design check, because the bench then had nineteen runs,
over the twelve that the check allows:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 103 s
           fail bench/runs: 19 runs (at most 12)

The run was stopped, and the seven new runs were folded into the three
reset runs as further scenarios, with their inputs and checks unchanged.

``make signoff`` on a clean clone of commit 86e3e14 then rebuilt the layout,
whose DEF equals that of flow 3, and ran the sign-off command with
``--record`` in 74 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1064 s
   PASS  drc          3 of 3 items passed, 4028 s
   PASS  mutants      2 of 2 items passed, 4256 s
   figures: ... power_mw=57.682 period_ns=0.909 setup_slack_ns=0.055604 hold_slack_ns=0.009646 ...
   SIGNOFF PASS eider_rtt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project step of ``make signoff`` passed on that build: the reset
checks on the RTL, the synthesized netlist and the layout, the scan shift
of the 16 chains, the probe slack, the clock report, and the floorplan,
spare cell and routed checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.6
   * - Setup at SS, ``func``
     - +62.4 ps
     - +55.6 ps
   * - Hold at FF, both modes
     - +5.8 ps
     - +9.6 ps
   * - Worst output setup at SS
     - +133.7 ps (``res_tvalid``)
     - +100.5 ps (``ld_ready``)
   * - Worst output hold at FF
     - +35.8 ps
     - +39.9 ps (``res_tdata[68]``)
   * - Static IR drop, VDD and VSS (estimates)
     - 0.48%, 0.52%
     - 0.56%, 0.52%
   * - Power on ``workload`` (estimate)
     - 57.6 mW
     - 57.7 mW
   * - Synthesized and placed cells
     - 104,184 and 113,140
     - 104,139 and 112,185
   * - Mutants caught, all and control
     - 27 of 30, 19 of 20 (release 1.5)
     - 28 of 30, 20 of 20
   * - Coverage, lines and branches
     - 98.8%, 97.1%
     - 98.8%, 97.2%
   * - Bench run time
     - 26.9 s
     - 20.7 s
   * - Largest unit skew (clock report)
     - 47.3 ps
     - 42.1 ps (``u_index``)

The worst output setup path now starts at the clock-to-output of
``u_core_entry_sync``, whose second stage lets the core reset assert, and
runs through the reset gate of ``ld_ready``. The survivors are mutant 11,
which holds a clock gate enable at 1, and mutant 29, the reset of
``u_index.u_scan.virtual_r`` stuck at 0, which earlier draws numbered 28
(``doc/verification.rst``, Mutants).

``make signoff-run SIGNOFF_RELEASE=1`` then ran the sign-off command with
``--release`` on the same build at commit 1d8622a, which adds the record,
in 66 minutes:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS eider_rtt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the record's, apart from the bench run time (21.6 s).

What was not run or stays open
------------------------------

* Inside ``reset_isp``, the split-pair scenarios come after the reset
  inside an entry, which leaves the RTL of release 1.5 without frames, so
  on that RTL the run fails before it reaches them. Each was seen to fail on
  that RTL when run on its own from scratch cases that are not committed.
* The fault that the review's finding K2 mends (the read side of the
  crossings in reset before ``tready`` falls at ``rst_isp_n``) cannot be
  seen at the pins, and no test covers it.
* The review's findings K1 and K3 to K5 are limits that the design keeps,
  stated in the interface document (Pairing).
