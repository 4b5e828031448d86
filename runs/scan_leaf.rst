Scan chains stitched by clock leaf net
======================================

Cause
-----

Release 1.2 has 121,809 routed cells against 104,184 synthesized, and
11,542 of them are hold buffers. Its chains were stitched by location after
the first global placement, before the clock tree existed. On the routed
netlist of the run "release 1.2", 9,853 of the 20,767 links from one scan
flop to the next join flops on different clock leaf nets, and 6,754 of
those links carry hold buffers, while none of the 10,914 links within one
leaf net does. The hold repair was paying for the skew between leaves, with
8,571 buffers in the buffer chains that end at SI pins.

Fix
---

The chains are now stitched once, in the clock tree stage after the SRAM
clock balancing, the ``clk_cfg`` delay and the second reading of the
constraints, and before the setup and hold repair (``doc/floorplan.rst``,
Scan). Each leaf net's flops stay together, the leaf groups follow the
tree, and each domain's groups are cut into chains whose lengths differ by
less than one leaf group. The stitch report of the run "leaf stitch":

.. code-block:: text

   scan_stitch: 20783 scan flops on 1036 clock leaf nets
   scan_stitch: clk_core has 19619 scan flops on 934 leaf nets
   scan_stitch: clk_core in 14 chains of 1400, 1403, 1410, 1393, 1396, 1404, 1398, 1408, 1382, 1408, 1410, 1404, 1399, 1404 flops, spread 28, largest leaf group 40
   scan_stitch: 19747 SI links within one leaf net, 1020 between leaf nets
   scan_stitch: 46 slew, 3 capacitance and 0 fanout violations after the stitch
   scan_stitch: 0 slew, 0 capacitance and 0 fanout violations after repair

Before the stitch the design had 2 slew violations, both on the enable of
``u_index.u_pair_gate``. The 44 new ones lie on the nets from the chain ends
to the ``scan_out`` gates at the west edge (up to 889 ps against 320 ps),
on a few links between leaf groups, and on the functional loads of the QN
nets that carry them. The stitch therefore repairs slew and capacitance at
once, with 39 buffers and 9 resized cells, instead of leaving it to the
global route stage after the hold repair.

The clock tree stage inserted 3,025 hold buffers (9,600 in release 1.2) and
the global route stage 519 (1,942).

Results
-------

Both columns come from the routed netlist and the routed check of the
named run. A hold buffer is on SI when its chain of hold buffers ends at an
SI pin. The slacks rest on the typical-only SRAM model and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2
     - leaf stitch
   * - SI links within one leaf net
     - 10,914
     - 19,747
   * - SI links between leaf nets
     - 9,853
     - 1,020
   * - Leaf nets on the chains
     - 1,066
     - 1,036
   * - SI pins behind hold buffers
     - 6,762
     - 101
   * - Hold buffers on SI
     - 8,571
     - 120
   * - Hold buffers at D pins, logic, ports and macros
     - 2,971
     - 3,424
   * - Hold buffers in all
     - 11,542
     - 3,544
   * - Repair buffers
     - 5,649
     - 5,872
   * - Routed cells without taps and fill
     - 121,809
     - 114,375
   * - Standard-cell area
     - 18,408 um2
     - 17,800 um2
   * - SLVT share
     - 10.7%
     - 14.1%
   * - Setup slack at SS
     - +8.6 ps
     - +7.6 ps
   * - Hold slack at FF
     - +9.1 ps
     - +8.5 ps
   * - Hold slack at FF, macro inputs and gate enables
     - +20.3 ps
     - +16.7 ps
   * - Global route overflow
     - 19
     - 12
   * - Router DRC violations
     - 0
     - 0

``make check-chains`` and ``make scan-shift`` pass on the final database
(``scan_shift: PASS, 16 chains shift 1426 bits``), and so do ``make
check-routed``, the routed equivalence check (now ``make equivalence-routed``) and the early sign-off check on the
placed DEF. The chain check failed on a copy of the routed netlist in
which ``u_cfg.u_sync_thr_l.stage1`` was moved to the end of chain 14:

.. code-block:: text

   scan_chains: chain 14 ends on the synchronizer first stage u_cfg.u_sync_thr_l.stage1$_SDFF_PP0_
   scan_chains: FAIL, 1 problems

What was not checked
--------------------

* The hold buffers at D pins, logic and ports rose by 453 and the repair
  buffers by 223, and the SLVT share rose from 10.7% to 14.1%. The
  placement no longer carries the scan nets, which changes it everywhere,
  and these were not traced to their paths.
* No chain ended on a first stage in this run, so the stitch's own move of
  a plain flop to the chain end was exercised only on the clock tree
  database with a first stage forced to the end of chain 14.
* The whole sign-off was not run on this layout.
* ``make check-floorplan`` fails its three chain items on the placed DEF,
  which no longer holds chains. The chain rules are held on the final
  database by ``make check-chains`` instead.
