One-lane layout
===============

The RTL at one solver lane (commit 487b98d) was taken through the flow in
three runs, all at eight threads from the same synthesis and placement. The
synthesis gave 102,716 cells (20,452 registers), and the outline was derived
again from it (``doc/floorplan.rst``): die 332.64 x 166.32 um, core 328.32 x
162.0 um. The first placement filled 56.7% of the core, and its densest
20 um bin held 63.8%. From this run on every layout step reads the
extraction rules before it estimates wires.

Lane flow 1
-----------

The SRAMs were balanced 5 to 30 ps before the register mean of their own
unit at the tree step, on estimates that follow extraction. Every SRAM
ended within 2.2 ps of that window, and routing closed with margin:

.. code-block:: text

   report_routed: slow setup 22.1 ps, hold 16.6 ps
   report_routed: fast setup 202.1 ps, hold 9.0 ps
   report_routed: 119506 cells without taps and fill, 17959 um2, 8.0% SLVT

The clock report still failed inside ``u_index``:

.. code-block:: text

   clk_core  u_index          5066    337.2    362.4    398.7     61.6  FAIL
   clock_report: clk_core skew in u_index is 61.6 ps, from u_index.u_map_b0_h0.u_macro/clk to u_index.u_scan.valid4[0]$_SDFF_PP0_/CLK

The bulk of the unit's registers lay between 351.6 and 378.0 ps, but about
30 control registers of the scan, probe and write buffer (``valid*``,
``count``, ``fresh``) were clocked at 394 to 399 ps. The unit mean moved
from 350.2 ps at the tree step to 362.4 ps after routing, while the SRAM
clock pins moved by -5 to +7 ps, so the SRAMs ended 11 to 25 ps before the
routed mean, and the earliest of them lay 61.6 ps before the latest
register.

Lane flow 2 (stopped)
---------------------

The window was tied to the unit's latest register as well, and the tree
builder's skew bound was cut from 40 to 30 ps to pull in the late group. The
group did not move: the tree step still estimated the latest ``u_index``
register at 403.1 ps against a mean of 362.3 ps. The window then shrank to a
single point, a step up the tree overshot it and was taken back, and twelve
SRAMs stayed 10 to 25 ps late. The run was stopped during the tree step's
repair, and the bound went back to 40 ps.

Lane flow 3
-----------

The window now opens 30 ps before the unit's mean but no earlier than 40 ps
before its latest register, and closes 5 ps before the mean or 15 ps after
it opens. A late SRAM always moves up the tree and delay cells bring it back
into the window. 28 BUFx2 delay cells went in, and every SRAM ended inside
its window at the tree step. After routing every unit meets the skew limit:

.. code-block:: text

   clk_core  u_index          5066    345.9    360.9    383.6     37.7  pass
   clk_core  u_lab_l          1656    338.4    362.8    372.3     33.9  pass
   report_routed: slow setup 16.9 ps, hold 20.2 ps
   report_routed: fast setup 192.2 ps, hold 2.8 ps
   report_routed: 120107 cells without taps and fill, 18005 um2, 6.4% SLVT

Global routing ended 22 tracks over on 22 edges, each with free tracks
beside it, and detailed routing left no DRC marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane flow 1
     - Lane flow 3
   * - Skew inside ``u_index`` (ps)
     - 61.6, missed
     - 37.7
   * - Largest skew in any other unit (ps)
     - 44.8 (``u_pose``)
     - 36.8 (``u_fe_l``)
   * - Setup at SS, flow's routed check (ps)
     - 22.1
     - 16.9
   * - Hold at FF, flow's routed check (ps)
     - 9.0
     - 2.8
   * - Cells without taps and fill
     - 119,506
     - 120,107
   * - SLVT share
     - 8.0%
     - 6.4%

Hold margin against sign-off
----------------------------

Sign-off's timing check (``signoff run ... --only slack``) was run on the
routed layouts of lane flows 1 and 3, and its worst paths were compared
with the flow's routed check (``make check-routed``) on the same
databases:

.. list-table::
   :header-rows: 1

   * - Layout
     - Path
     - Flow's check (ps)
     - Sign-off (ps)
   * - Lane flow 1
     - ``u_index.u_scan.word1[0][93]`` to ``word3[0][110]/SI``, hold at FF
     - 9.0
     - 8.8
   * - Lane flow 3
     - worst hold at FF, ``func`` (the ``u_lab_r`` moments table's write
       data in the flow's check)
     - 2.8
     - 2.6
   * - Lane flow 3
     - worst setup at SS, ``func``
     - 16.9
     - 22.1

The flow now reads hold within 0.3 ps of sign-off, where the four-lane run
"second sign-off" read it 2.1 ps better (+2.5 against +0.4 ps). Two causes
were tried on lane flow 1 and ruled out. Extracting with the kit's via
resistances set on the cut layers, as sign-off does before its own
extraction, left every slack of the routed check unchanged. Derating the
timing checks as well as cell and net delays left the worst hold path
unchanged too, so that change was not kept. The four-lane layout could not
be compared path by path, because its database was not kept, so which
change removed the gap was not isolated. Between the two, the estimates of
every step came to follow extraction and the routed repair's hold margin
stayed at 5 ps. The flow's routed check is therefore taken as reading what
sign-off reads, within 0.3 ps, and the hold margin that the closed layout
keeps is the one that its sign-off run reports (``runs/third_signoff.rst``).

Scan ports in shift
-------------------

Sign-off's timing check on lane flow 1 with the new scan port delays (2.0 ns
against every clock in ``scan_shift``) failed setup in shift:

.. code-block:: text

   Startpoint: scan_in[15] (input port clocked by clk_core)
   Endpoint: u_fe_l.u_input.in_data[37]$_DFF_P_
                                 0.9090    0.9090   max_delay
                                          -1.5561   slack (VIOLATED)

The 2.0 ns against ``clk_core`` put the path from ``scan_in[15]`` into the
``clk_isp`` chain under the 909 ps crossing bound, although no shift path
crosses a domain. In ``scan_shift`` each chain's ports are now timed on its
own domain's clock, and on lane flow 3 both modes pass: setup +254.2 ps at
SS and hold +2.6 ps at FF in ``scan_shift``.

Not checked in these runs: the drop analysis, DRC and LVS, and the project's
scan shift and reset checks, which the sign-off run covers.
