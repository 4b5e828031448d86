Release 1.8: the partner of a split pair
========================================

Release 1.8 mends the pairing of the two feeds' frames after a reset alone
that falls between the two starts of frame of an ISP frame, and lays the
block out again from its RTL. The RTL changes in the pairing unit
(``rtl/eider_fe_pair.v``) and in the pixel input unit's ready after a reset
(``rtl/eider_fe_input.v``, with its ports through ``eider_front_end`` and
``eider_rtt``). The outline, pins, spare cell grid and constraints are those
of release 1.7, and the floorplan changes in one soft blockage.

Fault and mend
--------------

In release 1.7 the start of frame that joined a pair split by a reset was
dropped and also opened a pair of its own with enable 0, and the first
feed's next start of frame was dropped with it when it came within that
pair's 16-line window. That covered an ISP that ends the frame of the reset
on both feeds and starts again with the other feed ahead. After a frame
that the ISP cut short, or with frames less than 16 lines longer than the
skew, the first feed's next start of frame was the one of the next ISP
frame on one feed alone. The other feed's start of frame of that ISP frame
then opened a new pair, and every later packet paired the right frame n
with the left frame n + 1, with the last right frame stalling its feed. This
happened after ``rst_core_n`` as well, which does not reset the ISP.

At the pins both ISPs show the same sequence of starts of frame and line
ends, so no pairing rule serves both. The interface (Pairing) now states
what the ISP must do across ``rst_isp_n``: carry on with the ISP frame in
progress on both feeds, or end it on both and start the next one with the
feed whose start of frame was accepted not behind the other. The pairing
unit goes back to taking the other feed's next start of frame as the
partner of the split pair, dropped with its frame, and keeps the rule of
release 1.7 that starts of frame at one edge form one pair. With an ISP that
keeps to the rule, a reset alone costs at most the ISP frame in progress and
the next one at any frame height, and the condition on frames 16 lines
longer than the skew goes. An ISP that starts again with the other feed
ahead is outside the rule, so the scenario pair_lead, which ran that input,
was removed.

The pairing bench then showed that the ISP could not keep such a rule if it
were stated by acceptance. After a reset each input unit raised ``tready``
when its own first threshold pulls had ended, and the two pulls cross to
``clk_cfg`` through separate synchronizers, so the two readies could rise
some cycles apart. With both starts of frame of the next ISP frame offered
at once, the other feed's start could be accepted first, join the split
pair and be dropped, with the same lasting shift. Each input unit now also
waits for the other feed's first pulls, so both readies rise at one edge,
and the interface states the rule by the order in which the ISP offers the
starts of frame (commit bef54de).

Tests
-----

The top-level bench gained four scenarios with the ISP carrying on across
the reset (``doc/verification.rst``, Pairing after a pixel reset):
pair_core_cut and pair_core_short in ``reset_core``, pair_isp_cut and
pair_isp_short in ``reset_isp``. The ``_cut`` ones have frames of 24 lines
with frame 0 cut short after line 5 and the right feed two lines behind,
and the ``_short`` ones whole frames of 16 lines with the right feed four
lines behind. Each fails alone on the RTL of release 1.7 (commit fa29bdb),
for example:

.. code-block:: text

   pair_core_cut:  packet 0 beat 0: got header count 0 targets 0 ..., expected header count 0 targets 3 ...
   pair_core_cut:  the right feed has not sent frame 3 within 48800 ns: right feed in frame 3, record 58, beat 13 on the bus, 13 accepted, tvalid 1 tready 0
   pair_isp_cut:   packet 1 beat 1: got target (2748 -1354 67893) ..., expected target (2452 -1639 83951)

On the present RTL all four pass alone and inside their runs, and
pair_together still passes. In a folded run on the release 1.7 RTL the
``_cut`` scenario fails first and holds the run to its watchdog, so the
``_short`` ones were seen to fail folded only in scratch cases without the
``_cut`` ones. ``make bench-verilator`` at commit cb8ad59 passed the twelve
runs in 22.9 s.

``make pairing`` now runs 30 settings, with either reset alone, frames of 3
to 33 lines, frames cut short and skews up to 112 cycles with either feed
leading, and an ISP model that carries on or ends the frame as the rule
allows and offers starts of frame without waiting for ``tready``
(``doc/verification.rst``, Pairing unit bench). On the bench of commit
bef54de:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``make pairing``
   * - Commit bef54de
     - 30 passed
   * - Commit bef54de, input unit without the wait for the other feed
     - 28 passed, 2 failed (``left start of ISP frame 136 accepted first
       after a reset that ended frame 135, which the other feed started
       first``)
   * - Pairing unit of release 1.7
     - 15 passed, 15 failed
   * - Pairing unit of release 1.6
     - 16 passed, 14 failed, each a restart at one edge after a split pair

``make bench-verilator`` on the RTL of commit bef54de passed the twelve runs
in 21.8 s.

Layouts
-------

Flow 1 (commit 19befa3, the new RTL on the floorplan of release 1.7)
stopped at the final global route with two tracks over the adjusted
capacity, on M5 beside the left moments table's pin edge and on M6 over its
inner corner, near (77.5, 110.9) um. Release 1.7's flow 1 had overflowed at
the same corner. The 14 of their 32 nets that were traced were all read
data nets of the left table, leading to its read-modify-write logic and its
sender registers. The placer had put that logic 8 to 22 um west of the pin
edge, below the table and just beyond the soft
blockage that reached 6 um under it. The wires turned the corner towards
that logic.

Three trials widened the blockage under the table, keeping its 6 um in the
channel and its 18 um depth, and were judged at global route and by the
floorplan check:

.. list-table::
   :header-rows: 1

   * - Blockage under the table
     - Final global route
     - Densest 20 um bin
   * - 6 um (flow 1)
     - 2 tracks over, at the moments table corner
     - 63.1%
   * - 18 um
     - 1 track over, at the mouth of the list channel near (190, 73) um
     - 63.3%
   * - 24 um (flow 2)
     - no overflow
     - 64.1%
   * - 30 um
     - no overflow
     - 66.2% (at 220, 60 um), over the 65% rule

Flow 2 (commit c9073dd) routed with no overflow and no router DRC marker.
The flow's routed check gave +20.1 ps of setup, on a moments table's
read-modify-write path, +9.9 ps of hold at FF, and 14.5 ps of hold at every
macro input against its 10 ps margin. ``make signoff`` on a clean clone of
commit 2d8d8bb rebuilt a DEF equal to it byte for byte, and was stopped
during the sign-off run when the ready change came. The sign-off command's
timing levels alone (``--only slack,electrical``) had passed on flow 2 with
+39.7 ps of setup and +8.1 ps of hold.

Flow 3 (commit bef54de, the ready change, on the floorplan of flow 2)
routed with no overflow and no router DRC marker. Its densest bin holds
63.6%, and the flow's routed check gives +24.9 ps of setup, on the pose
step's reciprocal, +9.2 ps of hold at FF, on ``pixr_tdata[21]`` into its pin
register, and 21.0 ps of hold at every macro input. A clean clone of commit
482dfff rebuilt a DEF equal to it byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Flow 2
     - Flow 3
   * - Setup at SS, flow's routed check
     - +38.9 ps
     - +20.1 ps
     - +24.9 ps
   * - Hold at FF, flow's routed check
     - +9.6 ps
     - +9.9 ps
     - +9.2 ps
   * - Hold at the macro inputs at FF, flow's routed check
     - +20.3 ps
     - +14.5 ps
     - +21.0 ps
   * - Densest 20 um bin after placement
     - 63.8%
     - 64.1%
     - 63.6%
   * - Cells without taps and fill
     - 112,353
     - 112,188
     - 113,674
   * - Cell area
     - 17,751 um2
     - 17,732 um2
     - 17,873 um2
   * - SLVT share after routing
     - 9.3%
     - 10.6%
     - 4.1%

Sign-off
--------

``make signoff`` on a clean clone of commit 482dfff rebuilt the layout and
ran the sign-off command with ``--record``:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 3898 s
   PASS  drc          3 of 3 items passed, 4024 s
   PASS  mutants      2 of 2 items passed, 4315 s
   figures: ... power_mw=57.677 period_ns=0.909 setup_slack_ns=0.029531 hold_slack_ns=0.003108 ...
   SIGNOFF PASS eider_rtt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project step of ``make signoff`` passed on that build: the reset
checks on the RTL, the synthesized netlist and the layout, the scan shift
of the 16 chains, the probe slack, the clock report, and the floorplan,
spare cell and routed checks. Commit 183b1cd adds the record after a commit
of pictures.

``make signoff-run SIGNOFF_RELEASE=1`` then ran the sign-off command with
``--release`` on the same build at commit 183b1cd, in 73 minutes, with the
hand-off views written beside it for their first minute:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4089 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS eider_rtt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the record run apart from the bench run time,
21.9 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.8
   * - Setup at SS, ``func``
     - +45.6 ps
     - +29.5 ps (the pose step's reciprocal)
   * - Hold at FF, both modes
     - +6.4 ps (``pixl_tuser`` into its pin register)
     - +3.1 ps (``pixr_tdata[21]`` into its pin register)
   * - Hold at SS
     - +27.4 ps
     - +27.8 ps
   * - Worst output setup at SS
     - +109.6 ps (``res_tvalid``)
     - +73.6 ps (``res_tvalid``)
   * - Worst output hold at FF
     - +36.9 ps (``res_tdata[78]``)
     - +40.3 ps (``res_tdata[60]``)
   * - Static IR drop, VDD and VSS (estimates)
     - 0.70%, 0.51%
     - 0.60%, 0.54%
   * - Power on ``workload`` (estimate)
     - 57.7 mW
     - 57.7 mW
   * - Synthesized and routed cells
     - 103,904 and 112,353
     - 104,622 and 113,674
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Coverage, lines and branches
     - 98.8%, 97.2%
     - 98.8%, 97.2%
   * - Bench run time
     - 28.1 s (release run, on a machine shared with other runs)
     - 23.8 s (record run)
   * - Largest unit skew (clock report)
     - 38.8 ps (``u_index``)
     - 43.0 ps (``u_index``)
   * - Probe slack: read cycle, address and enable, hash gates, map gates
     - +300.2, +133.2, +147.5, +143.5 ps
     - +348.9, +138.7, +83.0, +114.8 ps

The survivors are mutants 11 and 29, as in release 1.7. The worst hold at
FF is an input port path with 3.1 ps of slack and no extra margin for the
top; the flow's routed check reads +9.2 ps on the same path. The worst
output setup runs from the last stage of the ``clk_core`` reset
synchronizer through the gate that masks ``res_tvalid``. The worst drop on
both rails lies at a leaf buffer of ``clk_core`` near (227.2, 63.0) um.
``.ci/run`` on a clean clone of commit 482dfff, with an empty HOME, passed
in 14.4 minutes beside the record run.

Not checked
-----------

* The pairing bench stands models in for the crossings, the core side's
  wait, the balance unit and the clock domains. Readies rising apart after
  a reset were seen only there.
* In the folded runs on the release 1.7 RTL the ``_cut`` scenarios hold
  their runs to the watchdog, so the ``_short`` ones were seen to fail
  folded only in scratch cases.
* The close of a pair at the end of its window is not reached in the
  top-level bench (coverage of ``rtl/eider_fe_pair.v`` lines 67 and 68).
* Flow 2's layout was not signed off in full; the sign-off command's timing
  levels alone ran on it.
