Power grid and SRAM clock balancing
===================================

These runs rebuilt the power grid and the bump feed points after the static
drop of the first sign-off missed its 2% a rail by far, and then retuned
the SRAM clock balancing around the new grid. The layout runs are "flow 1"
and "flow 2" in ``runs/runs.rst``, both on RTL 81739ef, with the flow at
four threads (``FLOW_CORES = 4``). The drop figures come from sign-off's
``ir`` check (``signoff run --only ir``) with 1.5 mW for each SRAM, which
rests on a typical-only SRAM model, so every drop figure here is an
estimate.

Static drop
-----------

.. list-table::
   :header-rows: 1

   * - Grid
     - Layout
     - Feed points (VDD, VSS)
     - VDD drop
     - VSS drop
   * - M8 and M9 straps of 1.6 um at 21.6 um; 16 points a rail on a 40 um
       grid, each on the nearest strap
     - route 2
     - 16, 16
     - 18.3% (128 mV) at ``u_index.u_hash_w0_h1``
     - 23.1% (162 mV) at ``u_index.u_hash_w0_h1``
   * - M8 and M9 straps of 1.92 um at 6.0 um, the lookup macros' M5 and M7
       at half pitch; 9 x 5 pads of 16 um, four points a strap under each
       pad; SRAM clock buffers side by side
     - a flow run before the stacking below
     - 220, 212
     - 3.0% (21 mV) at the SRAM clock buffers near (277, 109)
     - 3.0%
   * - as above, with the SRAM clock buffers of one net stacked eight rows
       apart
     - flow 1
     - 220, 212
     - 1.66% (11.6 mV) at ``clkbuf_6_26__f_clk_core`` (277.0, 122.9)
     - 1.52% (10.7 mV) at ``u_index.u_hash_w0_h1``

The first grid failed for two reasons that the drop map showed. The worst
point lay in the north-east corner, about 50 um from the nearest feed,
because the 40 um bump grid started 20 um in and ended at 300 um in x and
140 um in y, and each feed was a single point on a 1.6 um strap. In the
kit M8 and M9 are about as resistive as M7, so the new grid covers about two
thirds of each with straps just under the deck's 2 um width limit, and the
pad array reaches every edge of the die.

With the new grid the worst point moved to the place where several SRAM
clock buffers, each a BUFx12, stood side by side on one rail segment beside
the driver of the net that they share. Stacking them eight rows apart
brought the drop under 2% on both rails. The check passed:

.. code-block:: text

   pass drop/VDD: 1.6553 % (at most 2), 11.6 mV at clkbuf_6_26__f_clk_core (277.02, 122.85)
   pass drop/VSS: 1.5231 % (at most 2), 10.7 mV at u_index.u_hash_w0_h1.u_macro (339.4, 161.616)
   note: static, with ideal supplies: VDD at the 220 points of power.sources; VSS at the 212 points of power.sources

The check took 4,887 s with ``-j 2``. "flow 2" has the same grid, feed
points and stacking; its drop is measured by the whole sign-off run
(``runs/second_signoff.rst``).

SRAM clock balancing
--------------------

Stacking the buffers moved them away from their drivers, so the balancing
step, which takes an SRAM buffer's input one level up the tree while the
SRAM is clocked more than a bound after the register mean, was run again.

.. list-table::
   :header-rows: 1

   * - Run
     - Bound
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
     - Skew inside ``u_index``
   * - flow 1
     - 40 ps
     - +7.3 ps
     - not recorded
     - not recorded
     - -16.1 ps, TNS -101 ps
     - 89.3 ps
   * - flow 2
     - 15 ps, two passes, a step taken back when it overshoots
     - +14.8 ps
     - +12.0 ps
     - +218.4 ps
     - +2.5 ps
     - 86.9 ps

The looser bound of "flow 1" was meant to keep the hash macros off the
earliest tree levels. It left the moments table of ``u_lab_l`` late at FF
after routing, and the full adders that write its ``wd_in[141]`` missed hold
by 16.1 ps, while the skew inside ``u_index`` hardly changed. "flow 2" keeps
the 15 ps bound and meets setup and hold at both corners:

.. code-block:: text

   report_routed: slow setup 14.8 ps, hold 12.0 ps
   report_routed: fast setup 218.4 ps, hold 2.5 ps
   report_routed: 148223 cells without taps and fill, 22002 um2, 4.3% SLVT

Its clock report still misses the project's skew limit in one unit:

.. code-block:: text

   clk_core  u_index          5063    316.5    374.9    403.4     86.9  FAIL
   clock_report: clk_core skew in u_index is 86.9 ps, from u_index.u_hash_w3_h1.u_macro/clk to u_index.u_probe.valid0$_SDFFE_PP0P_/CLK

At the tree step ``u_index.u_hash_w3_h1`` was estimated at 340.5 ps against
a mean of 370.0 ps, one level up the tree; after routing it is clocked at
316.5 ps. A level of the tree is up to about 40 ps, coarser than the 60 ps
limit allows once the routed wires come out shorter than estimated. The
miss stands in ``signoff/pending``.

Estimates that follow extraction
--------------------------------

The arrivals on the routed layout of "flow 2" were compared with the
placement estimates of the same database. With the platform's wire values
the SRAM clock pins were estimated 23 to 67 ps later than extracted, most
of it on the long wire from each SRAM buffer, which the router laid on M6
and M7. With the platform's extraction rules read before the estimate, the
two agreed within 4.1 ps at every SRAM clock pin:

.. code-block:: text

   SRAM u_index.u_hash_w0_h1.u_macro  wire values: est 381.2 routed 314.0   extraction rules: est 314.8 routed 314.0
   SRAM u_index.u_hash_w3_h1.u_macro  wire values: est 340.7 routed 297.9   extraction rules: est 298.3 routed 297.9

The trial run "flow 3" balanced the SRAM clocks on such estimates, and put
BUFx2 cells in front of an SRAM buffer whose SRAM was clocked more than
15 ps early. No SRAM needed one, and every SRAM ended within 22.4 ps of the
register mean at the tree step. After routing, the skew inside ``u_index``
fell to 45.5 ps and every unit met the 60 ps limit, but hold at FF missed
by 20.2 ps on the path into the write data of the ``u_lab_l`` moments
table, now clocked later, and the routed repair left 54 hold endpoints
open:

.. code-block:: text

   clk_core  u_index          5063    357.1    374.3    402.5     45.5  pass
   routed: fast hold slack -20.2 ps, u_lab_l.u_moments.add_m10[34]$_SDFF_PP0_/QN to u_lab_l.u_moments.u_table.u_macro/wd_in[58]

The trial was not taken into the flow, which still balances on the
platform's wire values. It needs hold room at the moments tables' inputs
first.
