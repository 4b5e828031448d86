Hold cells at the macros and the hold gap to sign-off
=====================================================

Release 1.3 routes 997 hold cells that end at a macro input, against 628 in
release 1.2, and its sign-off gives +5.1 ps of hold at FF where the routed
check gives +8.0 ps. Both were traced on the final databases of the release
layouts (run "hold trace"): release 1.3 from commit cf6ebaa and release 1.2
from the run "release 1.2 rebuild". The hold cells are counted as
``make cell-classes`` counts them, with each cell placed against the first
macro pin group that its chain reaches. A cell of the macro hold step goes
to the macro pins that its output reaches through logic. Every slack and
arrival at a macro rests on the typical-only SRAM model and is an estimate.

Hold cells by macro pin group
-----------------------------

.. list-table:: Routed hold cells at the macros (run "hold trace")
   :header-rows: 1

   * - Macros
     - Pin group
     - Release 1.2
     - Release 1.3
   * - ``u_lab_l.u_moments.u_table``
     - write data
     - 55
     - 369 (26 of the macro hold step)
   * - ``u_lab_r.u_moments.u_table``
     - write data
     - 301 (4 of the macro hold step)
     - 170 (26 of the macro hold step)
   * - ``u_index.u_list_0`` and ``u_list_1``
     - write data
     - 188
     - 311
   * - ``u_index.u_hash_*``, 8 macros
     - write data
     - 25
     - 43
   * - ``u_index.u_map_*``, 8 macros
     - write data
     - 2
     - 6 (4 of the macro hold step)
   * - ``u_fe_l`` and ``u_fe_r`` line buffers
     - write data
     - 42
     - 61 (1 of the macro hold step)
   * - Every macro
     - address
     - 12
     - 23 (1 of the macro hold step)
   * - Every macro
     - chip and write enables
     - 3
     - 14
   * - Every SRAM clock gate
     - ``ENA``
     - 0
     - 0
   * - All
     -
     - 628
     - 997

The growth is write data into the left moments table (314 more) and the two
list macros (123 more), less the 131 fewer at the right table.

Cause
-----

The hold at a macro input depends on how late the macro is clocked against
the registers that write it. The table gives the clock arrival at FF on the
final databases, as the macro clock pin less the mean of the registers that
launch the shortest path into each of its inputs. A positive figure means
that the macro is clocked after its own write registers.

.. list-table:: Macro clock against its write registers at FF (run "hold trace")
   :header-rows: 1

   * - Macro
     - Release 1.2 (ps)
     - Release 1.3 (ps)
   * - ``u_lab_l.u_moments.u_table``
     - -12.0
     - +9.7
   * - ``u_index.u_list_0``, ``u_list_1``
     - -5.7, +4.2
     - +14.1, +12.8
   * - ``u_index.u_hash_*``
     - -18.1 to -12.8
     - -8.9 to +1.7
   * - ``u_lab_r.u_moments.u_table``
     - -13.4
     - -6.8

The worst write data path into the left table shows it. At
``u_lab_l.u_moments.u_table.u_macro/wd_in[162]``, launched by
``u_lab_l.u_moments.add_m11[18]``, release 1.3 puts four hold cells on the
path, and the macro clock pin sees its edge 191.5 ps after the port against
181.8 ps at the launching registers.

The SRAM clocks land late because of how they are hung on the register tree.
In the clock tree stage each SRAM clock buffer that is late takes its input
one level higher, but the buffer stayed where the first level's driver was.
In release 1.3 eight of the 24 buffers ended on the nets
``clknet_2_0_0_clk_core`` and ``clknet_3_0__f_clk_core``, two and three
levels below the root, with 64 to 126 um of wire each from the driver. That
wire loads the upper tree, and every register below it comes later. The
clock tree log shows the units' latest registers moving between the two
balancing passes:

.. code-block:: text

   cts_repair: pass 1, u_lab_l.u_moments.u_table.u_macro clocked at 341.1 ps, window 322.3 to 346.3 ps, u_lab_l mean 351.3 ps, latest 362.3 ps, 2 levels up, 0 delay cells
   cts_repair: pass 2, u_lab_l.u_moments.u_table.u_macro clocked at 364.6 ps, window 348.5 to 363.5 ps, u_lab_l mean 353.0 ps, latest 388.5 ps, 0 levels up, 1 delay cells

The window opens no earlier than 40 ps before the unit's latest register, so
that the unit keeps its 60 ps of skew. Once the latest register was 35 ps
after the mean, the window lay after the mean, and the balancing placed the
left table 12 ps after its unit's registers. The hold repair then delayed
the write data instead. The 12 ps guard of the macro hold step (2 ps in
release 1.2) accounts for 58 of the cells. The moved register clock gate
``u_lab_r.u_alias.u_gate`` is moved after the SRAMs are balanced and only
narrows ``u_lab_r``, whose count fell. The narrower channels change where
the cells stand but not the clock arrivals above.

Fix
---

An SRAM clock buffer that takes its input one level higher is moved beside
the driver of its new net, stacked eight rows apart like the first buffer
on a net (``flow/cts_repair.tcl``). Its own wire then hangs on its own
output, and the register tree keeps its arrivals.

The fix was built from the release 1.3 placement, through the clock tree
and global route stages (run "hold clock hookup"). Detailed routing, the
routed check and sign-off were not run on it. The baseline is the same
placement with the release scripts, which gave the release 1.3 clock tree
database byte for byte.

.. list-table:: Clock tree and global route stages (run "hold clock hookup")
   :header-rows: 1

   * - Figure
     - Release 1.3 scripts
     - Fix
   * - SRAM delay cells ahead of the SRAM clock buffers
     - 42
     - 13
   * - Register clock gates moved one level up
     - 1
     - 0
   * - Largest unit skew at the clock tree stage, clock report
     - 69.5 ps (``u_fe_r``, fails), ``u_index`` 62.1 ps (fails)
     - 49.5 ps (``u_index``)
   * - ``clk_cfg`` mean insertion against ``clk_core``
     - -30.7 ps (fails, limit 30 ps)
     - -27.4 ps
   * - Hold cells at macros, clock tree stage
     - 955
     - 633
   * - Hold cells at macros, global route stage
     - 997
     - 669
   * - Cells after the clock tree stage
     - 110,778
     - 110,057
   * - SLVT share after the clock tree stage
     - 12.1%
     - 5.3%
   * - Setup and hold after the clock tree stage repair
     - +23.9 ps, +10.0 ps
     - +2.8 ps, +10.1 ps
   * - Setup and hold after the global route stage repair
     - +23.7 ps, +10.1 ps
     - +9.5 ps, +8.7 ps (at ``u_lab_r.u_moments.u_table.u_macro/wd_in[18]``, which keeps 18 ps more)
   * - Global route overflow
     - 1 track on 1 edge, with free tracks
     - 2 tracks on 2 edges, with free tracks
   * - Cells and area at global route, without taps and fill
     - 111,329, 17,598 um2
     - 110,364, 17,490 um2

The clock report on the release 1.3 clock tree database fails on placement
parasitics, and the routed release layout met the 60 ps with 57.0 ps. The
fix leaves more room. The setup slack after repair is smaller, because the
repair now stops with fewer SLVT cells, and it is not yet known on the
routed layout.

Hold gap between the routed check and sign-off
----------------------------------------------

The worst hold path at FF in sign-off, ``pixl_tdata[4]`` into
``u_fe_l.u_input.in_data[4]``, was timed in a layout session on the release
1.3 final database with the project's constraints, once with the flow's
SPEF and once with the FF extraction that sign-off wrote for the same run.
On the same endpoint the flow gives +8.2 ps, and its worst endpoint
(``in_data[6]``) gives the +8.0 ps of the routed check.

.. list-table:: Hold at FF into ``u_fe_l.u_input.in_data[4]`` (run "hold trace")
   :header-rows: 1

   * - Term
     - Flow (ps)
     - Sign-off (ps)
     - Effect on slack (ps)
   * - Launch reference: clock arrival at the register that the input delay
       counts from
     - 118.1
     - 118.0
     - -0.1
   * - Port, input buffer and ``HB3xp67`` hold cell
     - 39.5
     - 39.3
     - -0.2
   * - Capture clock at ``in_data[4]``, gated branch of ``u_in_gate``
     - 137.1
     - 140.0
     - -2.9
   * - Hold uncertainty
     - 8.0
     - 8.0
     - 0
   * - Library hold time
     - 4.26
     - 4.30
     - 0
   * - Clock reconvergence pessimism removal
     - 0
     - 0
     - 0
   * - Slack
     - +8.2
     - +5.1
     - -3.1

The 2.9 ps of the capture clock are in the last two buffers of the gated
branch. Sign-off's extraction gives their nets 37.7 and 5.3 fF where the
flow's SPEF gives 35.2 and 5.5 fF, and the buffers take 37.0 and 35.6 ps
against 35.3 and 34.1 ps. With the sign-off extraction read into the flow's
session the path gives +4.7 ps, so the parasitics take 3.5 ps, and the mean
clock arrival that the input delay counts from gives 0.4 ps back. Both runs apply the constraints' 5% derates (early 0.95, late
1.05), the 8 ps hold uncertainty and the same driving cell, and neither
credits reconvergence, since the launch is an input delay. The port and the
first ``clk_isp`` buffer are common to launch and capture and cost 4.2 ps
of uncredited derate in both.

Over the 3,898 worst hold endpoints at FF (scan outputs left out), the
sign-off extraction takes 0.4 ps at the median. It takes more than 3 ps at
95 endpoints, and 93 of them are pins of the pixel input registers
(``u_fe_l.u_input`` and ``u_fe_r.u_input``), whose clock comes through the
gated branch of ``u_in_gate``. The loss there reaches 7.3 ps. The other two
are configuration synchronizers with 122 ps of slack. The margin that
follows is in ``doc/budgets.rst`` (Hold margin at the routed check).

Not checked
-----------

* The fix was not routed in detail, and neither the routed check nor
  sign-off ran on it.
* The main line adds fixed spare cell groups before global placement in
  release 1.4, so its placement and clock trees will differ from the
  release 1.3 placement used here.
* The endpoint comparison of the two extractions covered the worst 3,946
  hold endpoints of the flow's own timing, not every endpoint. It read
  sign-off's FF extraction in the flow's own timing session and did not
  run or change any sign-off check.
