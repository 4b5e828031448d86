First placement
===============

These runs placed the complete RTL at the slow corner, with scan flops,
clock gates, 5% derates and the setup uncertainty in, and ideal clocks.

Outline
-------

The first outline, 631 rows high, failed the floorplan check:

.. code-block:: text

   check: FAIL  north row west to east: line buffers, moments tables, line buffers, list pair, array
   check: FAIL  north row by unit:

The placer moves each macro onto the 0.048 um grid that puts its M4 pins on
tracks. The core's north edge at 172.53 um is off that grid, so the north
row stood 0.03 um out of the core. With 632 rows the edge lies at 172.8 um,
on the grid, and the check passes.

Channels and blockages
----------------------

A global route of the placed design found the tightest spot in the 6 um pin
channel between the two moments tables, whose 520 pins each face it. A
10 um channel there halved the overflow. A soft blockage between the list
banks and the array had left a 40 x 84 um area empty, and was removed, so
that the indexer's logic now fills it.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Overflow (tracks, gcell edges)
     - Tightest gcell
     - Densest 20 um bin
   * - 632 rows, 6 um moments channel
     - 16.8
     - 0
     - 131, 125
     - 106%
     - 62.6%
   * - 10 um moments channel
     - 1.8
     - 0
     - 65, 64
     - 106%
     - 62.7%
   * - no blockage beside the array
     - 15.5
     - 0
     - 69, 67
     - 105%
     - 62.3%

The WNS moved by about 15 ps between runs whose floorplans differ by a few
um, which is the noise of placement at this size.

Timing
------

The last run meets timing at placement, with 15.5 ps to spare on
``clk_core`` and nothing failing in any group. Cells and macros fill 57.4%
of the core, 7.7% of the 142,031 cells are SLVT, and the placed standard
cells cover 20,759 um2, 15% over the synthesized netlist.

The two single-cycle paths that the plan fixed have room:

.. code-block:: text

   Hash read cycle
   u_index.u_probe.hit4[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  851.35  499.77  351.58 (MET)
   Accumulate loop
   u_pose.u_accum.u_yy.total[51]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  859.07  766.23   92.84 (MET)

The longest RTL paths, those within a tenth of the period of failing, are
below, one row for each pair of modules with its worst path and the number
of endpoints of that pair within the margin. They are the first candidates
for a pipeline stage if the clock tree or the routed parasitics take the
slack.

.. list-table::
   :header-rows: 1

   * - Module
     - Start
     - End
     - Slack (ps)
     - Paths
   * - ``u_index``
     - ``u_list_1.u_macro/rd_out[53]``
     - ``u_dist_3.magnitude[2][15]``
     - 15.5
     - 1
   * - ``u_pose.g_lane[0].u_lane``
     - ``g_rotate[2].u_mul.high[3]``
     - ``right_2[7]``
     - 17.8
     - 121
   * - ``u_lab_r.u_moments``
     - ``line_square[3]``
     - ``square_low_product[33]``
     - 20.0
     - 40
   * - ``u_fe_r``
     - ``u_unpack.event_x[2]``
     - ``u_runs.s1_wx[21]``
     - 22.9
     - 4
   * - ``u_index.u_dist_3``
     - ``magnitude[2][1]``
     - ``square_q[31]``
     - 23.4
     - 22
   * - ``u_lab_l.u_moments``
     - ``line_square[3]``
     - ``square_low_product[31]``
     - 33.1
     - 32
   * - ``u_pose.g_lane[1].u_lane``
     - ``right_0[2]``
     - ``u_pair_0.low[25]``
     - 38.5
     - 91
   * - ``u_stereo.u_arith``
     - ``op3[0]``
     - ``acc[13]``
     - 41.8
     - 18

All four lanes of the solver show the same multiply stage from ``right_N``
or ``g_rotate`` into ``u_pair_N``, and both labelers the same square
product, so a fix there applies to every copy.

Floorplan check
---------------

``make check-floorplan`` passes all 23 checks on this placement. To see it
fail, the placed DEF was edited to turn ``u_index.u_list_1.u_macro`` to R180
and to swap the places of ``res_tdata[0]`` and ``res_tdata[1]``:

.. code-block:: text

   check: FAIL  every macro is R0 or MY u_index.u_list_1.u_macro R180
   check: FAIL  south pins stand in the interface document's order
   21 passed, 2 failed
   make: *** [tools/flow.mk:118: check-floorplan] Error 1

Not yet checked
---------------

The clock tree, hold repair, the scan chains (SI is still tied to each
flop's own QN), routing, extracted timing and IR drop have not been run.
The port budgets count from the clock edge until the tree exists. The
timing rests on the SRAMs' typical view, derated by 10%, and so is an
estimate.
