Release 1.1: early solve start
==============================

Cause
-----

In release 1.0 the indexer started a frame's run (pass 1 and the passes of
the solver after it) only at the frame end. A frame whose targets all close
early then counts every line below its last target as solve cycles. The
bench run ``burst`` has such a frame: 64 blobs a camera closing on lines 10
to 14 of 32. It counted 41,860 cycles from its last target against the
goal of 37,616, of which about 4,500 are the run itself and the rest the 17
lines that follow. The release 1.0 records said that no solver can start
before the frame end. That was wrong: all that a run needs is the list of
the frame's targets with their neighbors, and that list is complete as soon
as no target waits and the neighbor scans are done. A later target of the
same frame only makes the run stale.

Fix
---

RTL 5b48ad2, as the specification's sections on the early solve start and
the interface document describe:

* The indexer starts a run once no target waits at the stereo output queue
  and the last neighbor scan has ended. A new target of the same frame
  cancels the run in any phase (the scans, pass 1, a pass, a solve, or
  after the run has finished), and the frame end commits the finished run,
  or the run that it then starts.
* List entries keep their neighbor fields through matching, with 19-bit
  rank distances in the order-preserving format (6-bit exponent, 13-bit
  mantissa, ties by index), a 10-bit map index and a matched flag. Passes 2
  to 16 read the model coordinates from the map by that index, which makes
  each pass two cycles longer: ``4(N - 1) + 13`` cycles for ``N`` entries at
  one lane.
* The solver holds the committed pose until the commit, restores it on a
  cancel, and clears its lanes, reads in flight and sums. The solve count
  runs from the stamp that the stereo output queue gives the last target.
* The result sender starts the packet after the commit: the target beats,
  then the pose beats. The list is released after the commit and the end
  of the packet.
* Pass 1 no longer stalls: at any lane count it offers a match only to a
  free lane, so the stall logic that release 1.0 built at one lane is gone.

The model (``model/eider``) takes the same start, cancel, commit and stamp,
and gives every count of the bench that the pixel timing does not move
(``doc/verification.rst``, Solve counts). Its total for 512 matched targets
at one lane is 37,316 cycles (``doc/budgets.rst``, Solver cycles).

Two findings from reading release 1.0 went into the same release:

* Hold margin at the macro inputs. The SRAMs' hold checks come from a
  typical view that no derate reaches. ``doc/budgets.rst`` derives a margin
  of 10 ps at FF from the kit's flip-flop checks, the flow's repairs add it
  as hold uncertainty on the 24 macro clock pins, ``flow/macro_hold.tcl``
  puts delay cells on the short side of macro inputs after the tree-stage
  repair, and the routed check fails a macro input that keeps less.
* The unit picture's key stands beside it in ``doc/floorplan.rst``.

Layout runs
-----------

The runs table (``runs/runs.rst``) has one row for each:

* Early start flow 1 (RTL c6c9485): routed to GDS without the macro hold
  margin, hold +2.0 ps at FF into a moments table's write data.
* Early start flow 2 (RTL 8d9c0c3): stopped after the clock tree, where the
  macro inputs of the two moments tables were up to 26.4 ps short of the
  margin. The repair had buffered each macro input's own net, which
  delays the long paths into it as well; ``flow/macro_hold.tcl`` was
  written from that.
* Early start flow 3 (RTL 8d9c0c3): routed to GDS with the margin, setup
  +4.8 ps and hold +10.2 ps in the routed check.
* Early start flow 4 (RTL 5b48ad2): routed to GDS, setup +13.8 ps, hold
  +9.7 ps, every macro input at least 13.8 ps above its check at FF, 11
  tracks over capacity at global route, 0 router DRC markers.

Release run
-----------

Release 1.1 is commit bbfb288. ``make signoff SIGNOFF_RELEASE=1`` was run on
a clean clone of that commit with an empty build folder. It rebuilt the
layout from synthesis to GDS at eight threads (in under three minutes on the
machine of this run), wrote the bump feed points from the routed DEF, ran
``signoff run signoff/eider_rtt.toml -j 4 --release`` in the modes ``func``
and ``scan_shift``, and then ran every check of the project's own on the
final database. The whole run took 67 minutes, 63 of them in the sign-off
command. ``signoff/pending`` is empty at that commit.

The record check compares the run's figures with ``runs/signoff.csv``, which
the sign-off command wrote with ``--record`` on the layout that ``make
signoff`` had built from commit 0840879, on another machine. Commits 0840879
to bbfb288 change only the Makefile's sign-off flags, the pictures, the record
and documents. All 17 recorded figures came out equal, among them setup
0.023195 ns, hold 0.009649 ns, 769,184 um of wire and 103,422 synthesized
cells. The DEF of that earlier build was not kept, so it was not compared
byte for byte.

Sign-off command
~~~~~~~~~~~~~~~~

.. code-block:: text

   SIGNOFF PASS eider_rtt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - PASS (36 of 36). Setup +23.2 ps at SS and hold +9.6 ps at FF in
       ``func``; setup +235.7 ps at SS and hold +9.6 ps at FF in
       ``scan_shift``. The least hold at SS is +30.0 ps. Paths through the
       SRAMs are estimates, because their timing views are typical only.
       The port budgets leave at least +101.0 ps of output setup at SS
       (``res_tvalid``) and +50.1 ps of output hold at FF
       (``res_tdata[122]``).
   * - ir
     - PASS, VDD 1.24% (8.68 mV) and VSS 1.51% (10.6 mV) against 2% (an
       estimate)
   * - power
     - PASS, 124.7 mW on the ``workload`` activity at the typical corner,
       110.3 mW of it in the SRAMs (an estimate)
   * - coverage
     - PASS, 98.8% of lines (2,481 of 2,511) and 97.1% of branches (1,309
       of 1,348)
   * - mutants
     - PASS, 28 of 30 (93.3%), and 19 of 20 in control (95%); survivors 11,
       28 and 110, which ``doc/verification.rst`` argues change nothing at
       the pins
   * - bench
     - PASS (17 of 17), 36,549 solve cycles and 0 stall beats; all twelve
       runs in 15.0 s (``rtl_simulation_s``)
   * - gatesim
     - PASS (24 of 24)
   * - drc
     - PASS (3 of 3), 0 violations; the deck ran on 116 of the die's 578
       windows, and 119,438 markers in 15 rules that stock blocks break too
       are not judged
   * - goals
     - PASS (3 of 3): ``bench_stall_beats`` 0, ``bench_solve_cycles``
       36,549 against 37,616, ``die_area_um2`` 55,325 against 55,325
   * - record
     - PASS (17 of 17), every figure equal to ``runs/signoff.csv``
   * - lock, size, placement, structure, grid, design, lvs, equiv,
       crossings, parasitics, electrical, corners, macros, exceptions,
       clocks, constrained, sdc, routing, rtl
     - PASS
   * - frozen, antenna, rebuilt, levels, faults
     - not applicable

Project checks
~~~~~~~~~~~~~~

.. code-block:: text

   signoff: flow-clean             pass
   signoff: finish                 pass
   signoff: power-sources          pass
   signoff: signoff-run            pass
   signoff: reset-xstate           pass
   signoff: reset-xstate-netlist   pass
   signoff: reset-xstate-layout    pass
   signoff: scan-shift             pass
   signoff: probe-slack            pass
   signoff: clock-report           pass
   signoff: check-floorplan        pass
   signoff: check-routed           pass
   signoff: every step passed

.. code-block:: text

   reset_xstate: PASS, 31 control outputs known on all 7400 edges
   scan_chains: PASS, 16 chains hold all 20783 scan flops
   scan_shift: PASS, 16 chains shift 1418 bits
   probe_slack: pass read cycle into the hit vector        329.7 ps  u_index.u_hash_w0_h1.u_macro/rd_out[21] -> u_index.u_probe.hit4[0]$_DFF_P_/D
   probe_slack: pass address and enable into the macros    210.6 ps  u_index.u_wbuf.addr_q[7]$_DFFE_PP_/QN -> u_index.u_hash_w2_h0.u_macro/ce_in
   clk_core  u_index          5048    354.1    369.3    401.4     47.3  pass
   check: pass  cells and macros fill 57.0% of the core, at most 62%
   check: pass  densest 20 um bin holds 62.9% (at 80, 120 um), at most 65%
   check: pass  SLVT cells are 9.9% of 115691, at most 25%
   routed: slow setup slack 13.8 ps, u_lab_r.in_y[2]$_DFF_P_/QN to u_lab_r.u_moments.y_low_product[39]$_SDFF_PP0_/D
   routed: fast hold slack 9.7 ps, u_index.u_scan.word1[0][92]$_DFF_P_/QN to u_index.u_scan.word2[0][92]$_DFF_P_/SI
   routed: 2140 macro inputs, 2106 timed and 34 tied; fast hold slack 13.8 ps at u_lab_l.u_moments.u_table.u_macro/wd_in[38], against a margin of 10.0 ps
   routed: 0 router DRC violations in build/flow/results/route/drc.rpt

The clock report's largest skew inside a unit is 47.3 ps, in ``u_index``,
against 60 ps. The scan chains hold 1,401 or 1,402 flops in each of the 14
``clk_core`` chains, 296 in ``clk_cfg`` and 868 in ``clk_isp``. Global
routing ended 11 tracks over the adjusted capacity on 11 gcell edges, all
with free tracks. The final DEF holds 121,736 standard cells without taps,
fill and decaps, 6,227 of them SLVT (5.1%). The probe slack figures rest
on the typical-only SRAM views and are estimates.

Hand-off views
~~~~~~~~~~~~~~

``make -o build/flow/results/final/eider_rtt.gds handoff`` then wrote the
views from the same database in 39 s at four threads:

.. code-block:: text

   handoff: eider_rtt.gds                 157864286 bytes  copy of the final GDS
   handoff: eider_rtt.lef                   2324950 bytes  436 pins
   handoff: eider_rtt.v                    15609737 bytes  121760 instances
   handoff: eider_rtt_ff.lib                1075268 bytes  436 pins, 803 arcs and checks
   handoff: eider_rtt_ff.spef             135499635 bytes  129288 nets
   handoff: eider_rtt_func.sdc               239642 bytes  1727 lines
   handoff: eider_rtt_pg.v                 29074316 bytes  270924 instances
   handoff: eider_rtt_scan_shift.sdc         233826 bytes  1995 lines
   handoff: eider_rtt_ss.lib                1070946 bytes  436 pins, 803 arcs and checks
   handoff: eider_rtt_ss.spef             135499635 bytes  129288 nets

Each timing model was written in a session that loaded one corner only. The
clock-to-output arc of ``res_tvalid`` starts at 574 ps in the SS model and at
322 ps in the FF model, so the FF model does not carry slow delays. No view
was read into a chip-level design.

Before and after
----------------

Release 1.0 figures come from the run "release 1.0"
(``runs/release_1_0.rst``) and its bench, release 1.1 figures from the run
above. The bench counts were read from the bench logs of each release's
runs in Verilator (``make bench-verilator`` at commits b76a6ac and bbfb288).
Their ``FIGURE solve_cycles`` lines equal the figure of sign-off's bench
check in each release (36,514 and 36,549); the other counts were not
compared with a sign-off log.

.. list-table:: Solve count of every bench frame that has a packet, in
   frame order
   :header-rows: 1
   :widths: 14 40 12 12 22

   * - Run
     - Frame
     - Release 1.0
     - Release 1.1
     - Release 1.1 held as
   * - workload
     - 512 targets (drawn 1,024 pixels wide and first in the run for 1.1)
     - 36,663
     - 36,549
     - model's bounds, goal frame
   * - workload
     - 384 x 40 after 50 us of blanking
     - not counted
     - 4,804
     - model exactly, goal frame
   * - burst
     - 64 blobs a camera on lines 10 to 14 of 32
     - 41,860
     - 4,546
     - model exactly, goal frame
   * - burst
     - 64 targets closing on four lines
     - 8,627
     - 7,642
     - model exactly
   * - burst
     - matched frame, 512 targets
     - 36,514
     - 36,544
     - model's bounds
   * - burst
     - frame after the matched frame (a cut frame in 1.0, a complete frame
       in 1.1)
     - 3,676
     - 38,941
     - model's 3,706 plus its wait for the release
   * - burst
     - last frame, four targets on line 10
     - 3,741
     - 3,771
     - model exactly
   * - rows
     - three frames
     - not counted
     - 4,222; 3,640; 3,771
     - model exactly, the first a goal frame
   * - overflow
     - four frames
     - not counted
     - 3,772; 3,575; 3,575; 3,575
     - model exactly, the first a goal frame
   * - reset_core
     - three packets
     - not counted
     - 4,674; 4,675; 4,674
     - model exactly, the first a goal frame
   * - reset_isp
     - three packets
     - not counted
     - 4,094; 4,416; 4,416
     - model exactly
   * - reset_cfg
     - three packets
     - not counted
     - 3,964; 3,900; 4,418
     - model exactly
   * - load_probe
     - five packets
     - not counted
     - 4,546; 4,545; 4,546; 4,545; 4,222
     - model exactly, the first a goal frame
   * - degenerate
     - five packets
     - not counted
     - 4,546; 3,536; 3,706; 3,706; 4,547
     - model exactly, the first a goal frame
   * - frames
     - seven packets
     - not counted
     - 4,289; 4,677; 4,677; 4,677; 3,771; 3,835; 4,352
     - model exactly
   * - poses
     - noisy view, timed frame
     - not counted
     - 4,739; 4,287
     - model exactly, the first a goal frame
   * - backpressure
     - held frame; frame after the held packet
     - 3,676 (the frame after the held packet)
     - 4,675; 15,408
     - model exactly, goal frame; model's 3,706 plus its wait

The release 1.0 bench printed a count only for the workload's frame, the
burst run's frames and the backpressure run's frame after the held packet;
its other runs checked their packets without a count. Release 1.0 counted
from the acceptance of the last target by the indexer, after any wait for a
held list, and release 1.1 counts from the last target's stamp at the stereo
output queue, so a target that waits for a held list now adds its wait
(burst, fourth frame; backpressure, second frame). Those two frames start without 50 us of blanking after a held list,
so the goal does not apply to them. Every frame to which the goal applies
counts at most 36,549 cycles in release 1.1.

.. list-table:: Layout and power
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells, synthesized (without the 24 macros)
     - 102,716
     - 103,422
   * - Cells, routed
     - 120,107
     - 121,736
   * - Standard-cell area (um2)
     - 18,005
     - 18,302
   * - Setup slack at SS, ``func``, by sign-off
     - +22.1 ps
     - +23.2 ps
   * - Hold slack at FF, by sign-off
     - +2.6 ps
     - +9.6 ps
   * - Least hold slack at a macro input at FF, routed check
     - +2.8 ps
     - +13.8 ps
   * - Power on the ``workload`` activity (estimate)
     - 120.7 mW
     - 124.7 mW


What was not checked
--------------------

* No view was read into a chip-level design. After the release run the
  written SDC files were read back alone on the database, with the same
  worst slack as when written, and the LEF and both models were read in a
  layout session without an error (``doc/views.rst``).
* The clock-to-output arcs to the ``res_`` ports are about 115 ps longer
  at SS than in release 1.0 (542 against 426 ps to ``res_tdata[0]``). The
  cause, the pin registers placed further from the pins, was found after
  the release run (``doc/views.rst``, Timing models); no placement
  constraint was added, and the port budget check passes.
* The limits of the bench in ``doc/verification.rst`` (Limits): the worst
  hold of the list is not reached, no frame is cut while a list is held,
  and the phase in which a timed target lands is checked only through its
  count.
* Three mutants survive (11, 28 and 110). Each is argued in
  ``doc/verification.rst`` to change nothing at the pins; no test catches
  them.
