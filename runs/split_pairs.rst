Release 1.7: pairing after a split pair
=======================================

Release 1.7 mends the pairing of the two feeds' frames after a reset that
falls between the two starts of frame of an ISP frame, and lays the block
out again from its RTL. Only the pairing unit (``rtl/eider_fe_pair.v``)
changes. The outline, pins, floorplan scripts, spare cell grid and
constraints are those of release 1.6.

Faults and mends
----------------

Both faults start from the same reset: ``rst_isp_n`` in the blanking after
line 0 of the left frame 1, with the right feed still between frames 0 and 1
and the ISP dropping the rest of frame 1 on both feeds. The pair that the
left start of frame 1 opened stays open with enable 0.

* When both starts of frame 2 were accepted at one edge, the right one
  joined the open pair and was dropped, while the left one opened a new
  pair. Every later packet then paired the left frame n with the right frame
  n + 1, and the last left frame stalled its feed. A start of frame now
  joins only when the feed that opened the pair has none at the same edge,
  so starts of frame at one edge always form one pair.
* When the right feed led in frame 2, its start of frame joined the open
  pair and was dropped, and the left start of frame 2 opened a pair of its
  own with frame 2 processed. The right start of frame 3 then joined the
  left frame 2, with the same lasting shift. At the pins a late start of
  frame 1 cannot be told from an early start of frame 2. The start of frame
  that joins a pair split by a reset is still dropped, and it now also opens
  a pair of its own with enable 0, so the first feed's next start of frame
  is dropped too when it comes within that pair's window. Frame 2 then gives
  no packet, and the pairs are in step from frame 3.

The interface (Pairing, Resets alone) and the front end section (Frame
pairing, Balance at a pixel reset) state the repaired behaviour. A reset
alone costs at most the ISP frame in progress and the next one when frames
are at least 16 lines longer than the skew. With shorter frames a late start
of frame and an early one of the next ISP frame both fall inside the window,
and the pairs can stay an ISP frame apart.

A first mend (commits fbc2df7 and 401f07e) added the same-edge rule and gave
the other camera an empty frame, written into its crossing as a dark start
entry and a cut entry, whenever a pair with its first frame processed closed
unjoined. It passed case 1 but not case 2: the left frame 2 stalled its feed
after six lines, because its core side waited for the right frame 2 that had
been dropped, so the 16-line window never ended. Counting the other feed's
line ends as well (commit 04b452e) passed case 2 on the bench, but on the
pairing bench with the core side's wait, the stall had by then added up to
the window to the skew, and further frames were lost or paired across two
ISP frames. Commit eb8fc81 removed the empty frames and the second count and
added the pair with enable 0.

Tests
-----

The top-level bench gained the two cases as the scenarios pair_together and
pair_lead of the run ``reset_isp`` (``doc/verification.rst``, Pairing after
a pixel reset). Each fails on the RTL of release 1.6 when run alone:

.. code-block:: text

   pair_together: packet 2 beat 0: got header count 2 targets 2 matched 0 flags 00000 ..., expected header count 2 targets 3 ...
   pair_together: the left feed has not sent frame 3 within 30080 ns: left feed in frame 3, record 78, beat 0 on the bus, 0 accepted, tvalid 1 tready 0
   pair_lead:     packet 3 beat 1: got target (4455 -1475 74216) ..., expected target (7898 -2615 131577) ...
   pair_lead:     the left feed has not sent frame 4 within 45240 ns: left feed in frame 4, record 102, beat 5 on the bus, 5 accepted, tvalid 1 tready 0

On the RTL of commit 401f07e, pair_lead failed with the same lines. On the
present RTL both pass alone and inside ``reset_isp``.

``make pairing`` (``doc/units/front_end.rst``, Pairing bench) runs the
pairing unit with both input sides over 13 settings, six of them with
pixel resets at random phases and a model of the core sides' wait. The RTL
of release 1.6 fails all six reset settings, and so do copies of the present
RTL with the same-edge rule or the pair with enable 0 taken out.

Layouts
-------

Flow 1 (the RTL of commit 401f07e, with the empty frames) stopped at the
final global route, which ended with two tracks over the adjusted capacity
on two edges near (78, 110) um. The RTL changed before the cause was looked
for. Flow 2 (commit 04b452e) reached GDS and was not checked further.

Flow 3 (commit eb8fc81, the present RTL) routed with no overflow and no
router DRC marker, with +27.6 ps of setup and +6.7 ps of hold in the flow's
routed check. ``make signoff`` on a clean clone of commit f68ba27 rebuilt
it and the sign-off command passed (SIGNOFF PASS, 28 passed, setup +31.0 ps,
hold +9.2 ps), but the project's floorplan check failed:

.. code-block:: text

   check: FAIL  densest 20 um bin holds 65.2% (at 180, 60 um), at most 65%
   55 passed, 1 failed

That bin holds indexer cells, and the next densest held 64.6% and 64.3%, so
the placement as a whole sat at the 65% limit at a global placement density
of 62%. Flow 4 (commit cda03ec) places at 61%. Its densest bin holds 63.8%,
its final global route has no overflow, and the flow's routed check gives
+38.9 ps of setup and +9.6 ps of hold. A clean clone of commit cda03ec
rebuilt a DEF equal to it byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Flow 3
     - Flow 4
   * - Setup at SS, flow's routed check
     - +46.6 ps
     - +27.6 ps
     - +38.9 ps
   * - Hold at FF, flow's routed check
     - +9.5 ps
     - +6.7 ps
     - +9.6 ps
   * - Densest 20 um bin after placement
     - at most 65% (not recorded)
     - 65.2%
     - 63.8%
   * - Cells without taps and fill
     - 112,185
     - 113,327
     - 112,353
   * - Cell area
     - 17,742 um2
     - 17,843 um2
     - 17,751 um2
   * - SLVT share after routing
     - 11.0%
     - 12.7%
     - 9.3%

The worst setup path of flow 3 ran from a moments table's read data through
its accumulate adders into its write data, with a hold buffer of 163 ps on
the last net. In flow 4 it runs through the indexer's distance squares.

Sign-off
--------

``make signoff`` on a clean clone of commit cda03ec rebuilt the layout and
ran the sign-off command with ``--record``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4146 s
   PASS  mutants      2 of 2 items passed, 4433 s
   figures: ... power_mw=57.705 period_ns=0.909 setup_slack_ns=0.045561 hold_slack_ns=0.006384 ...
   SIGNOFF PASS eider_rtt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project step of ``make signoff`` passed on that build: the reset
checks on the RTL, the synthesized netlist and the layout, the scan shift
of the 16 chains, the probe slack, the clock report, and the floorplan,
spare cell and routed checks.

``make signoff-run SIGNOFF_RELEASE=1`` then ran the sign-off command with
``--release`` on the same build at commit 7600544, which adds the record
after a commit of pictures and the views page,
in 77 minutes, with a CI run on the same machine from its 21st to its 36th
minute:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2608 s
   PASS  mutants      2 of 2 items passed, 4643 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS eider_rtt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Setup at SS, ``func``
     - +55.6 ps
     - +45.6 ps
   * - Hold at FF, both modes
     - +9.6 ps
     - +6.4 ps (``pixl_tuser`` into its pin register)
   * - Hold at SS
     - +29.1 ps
     - +27.4 ps
   * - Worst output setup at SS
     - +100.5 ps (``ld_ready``)
     - +109.6 ps (``res_tvalid``)
   * - Worst output hold at FF
     - +39.9 ps (``res_tdata[68]``)
     - +36.9 ps (``res_tdata[78]``)
   * - Static IR drop, VDD and VSS (estimates)
     - 0.56%, 0.52%
     - 0.70%, 0.51%
   * - Power on ``workload`` (estimate)
     - 57.7 mW
     - 57.7 mW
   * - Synthesized and routed cells
     - 104,139 and 112,185
     - 103,904 and 112,353
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Coverage, lines and branches
     - 98.8%, 97.2%
     - 98.8%, 97.2%
   * - Bench run time
     - 20.7 s
     - 28.1 s (release run, on a machine shared with other runs)
   * - Largest unit skew (clock report)
     - 42.1 ps (``u_index``)
     - 38.8 ps (``u_index``)
   * - Probe slack: read cycle, address and enable, hash gates, map gates
     - +327.8, +257.6, +191.5, +143.4 ps
     - +300.2, +133.2, +147.5, +143.5 ps

The survivors are mutants 11 and 29, as in release 1.6. The worst hold at
FF moved from a configuration input to the pixel input ``pixl_tuser`` into
its pin register, an input port path with 6.4 ps of slack and no extra
margin for the top. The worst VDD drop now lies at a buffer of the SRAM
clocks near (259.0, 62.9) um.

Not checked
-----------

* No frame shorter than 16 lines plus the skew was run after a reset,
  where the pairs can stay an ISP frame apart.
* The pairing bench stands models in for the crossings, the core side's
  wait and the balance unit.
* On the RTL of release 1.6 the folded ``reset_isp`` fails in pair_together
  and holds to its watchdog, so pair_lead was seen to fail only alone.
* The CI run that ran beside the release run was the only CI run of this
  release before the documents were finished (``.ci/run`` on a clean clone
  of commit fe2bd40, with an empty HOME, passed in 15 minutes).
