Clock trees and SRAM clocks
===========================

These runs built the clock trees on the stitched placement and repaired
setup and hold at SS and FF together, with placement parasitics.

SRAM clock pins
---------------

The 24 SRAM clock pins leave their nets before the tree is built. In the
first run each pin joined the register leaf net whose driver stood nearest
to it. The map and hash array has no ungated register leaf close by, so 14
macros landed on one leaf net up to 100 um away, and that net was clocked
far too late:

.. code-block:: text

   cts_repair: u_index.u_hash_w0_h1.u_macro clk on clknet_leaf_133_clk_core, 100.8 um from its driver
   805.33 source latency u_index.u_hash_w0_h1.u_macro/clk ^

The run was stopped in hold repair, which was not converging. Each SRAM then got a BUFx12 of its own
on the net that feeds the nearest leaf buffer. That left the array 110 ps
and the moments tables 60 ps behind their registers, and hold repair
could not place the buffers that the table inputs needed, because the rows
below the tables were full. Placing the buffer beside the
driver of that net instead made the long wire the buffer's own, and the
array came out later still.

What worked was to measure. After the tree, the constraints are read again,
the mean arrival at the ``clk_core`` registers is taken at SS, and each SRAM
buffer takes its input one level further up the tree until the SRAM is
clocked no more than 15 ps after that mean. The array moved up one or two
levels and the moments tables two or three:

.. code-block:: text

   cts_repair: u_index.u_hash_w0_h1.u_macro clocked at 371.7 ps against a mean of 371.9 ps, 2 levels up
   cts_repair: u_lab_l.u_moments.u_table.u_macro clocked at 340.5 ps against a mean of 371.9 ps, 3 levels up

``clk_cfg``
-----------

The ``clk_cfg`` tree has 298 sinks and came out at 155 ps, against 372 ps for
``clk_core``, which would have cost every crossing between the two 217 ps of
hold or setup. Nine BUFx4 cells between the port and the tree bring the
mean to 373 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - Nearest leaf net (stopped in repair)
     - not reached
     - -369.2
     - -232,535
   * - Own buffer on the leaf's input net
     - 2.5
     - -50.7
     - -14,337
   * - Own buffer beside that net's driver (stopped in repair)
     - not reached
     - -88.4
     - -16,960
   * - Own buffer, moved up to the mean
     - 2.8
     - -34.4
     - -1,060

The last line still misses hold on a few SRAM inputs after the tree. Global
routing repair closed them, as the routing record shows.
