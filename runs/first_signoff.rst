First sign-off
==============

A whole sign-off run was started on copies of the routed layout of run
"route 2" (RTL c5410ac): its synthesized netlist, final DEF and GDS, with
``signoff run -j 4`` and the bump feed points that
``flow/power_sources.py`` writes from the DEF (16 points a rail on a 40 um
grid, VDD and VSS alternating, each on the nearest M9 strap). The
configuration was the one of commit 439663f, before the clock relation, the
crossing entries, the scan port budget and the structure allowances were
added.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on route 2
     - Follow-up
   * - lock, size, placement, design, grid, macros
     - PASS
     -
   * - lvs
     - PASS (7 of 7), macros as black boxes, metal and vias traced to the
       cells' pins
     -
   * - equiv, rtl
     - PASS, compared with ``scan_en`` = 0
     -
   * - coverage
     - PASS
     -
   * - bench
     - PASS (17 of 17)
     - PASS on route 5's RTL
   * - slack, corners, parasitics, electrical, clocks, exceptions,
       constrained
     - PASS; setup +22.7 ps and hold +8.0 ps in the flow's own sign-off
       slack run on this layout
     -
   * - routing
     - PASS (6 of 6)
     -
   * - power
     - PASS (5 of 5), 121 mW on the workload at the typical corner
     -
   * - structure
     - FAIL: four constant outputs and 13 unread inputs not listed
     - Listed with reasons; PASS on route 5
   * - crossings
     - FAIL: 9,314 crossings with no entry, and the reset pins reaching
       logic past the merged test-mode bypass
     - Clock relation and entries listed, bypass kept as a cell (81739ef);
       PASS on route 5
   * - sdc
     - FAIL: four items on the scan ports, which the specification gives
       no budget
     - The constraints' 0.1 ns held in the configuration; the early check
       passes on route 5's placement
   * - ir
     - FAIL: VDD 18.3% (128 mV) and VSS 23.1% (162 mV), worst at
       ``u_index.u_hash_w0_h1`` in the north-east corner
     - Open, in ``signoff/pending``
   * - gatesim
     - PASS (24 of 24), every run on the synthesized and the final netlist
       from three random starts and from all ones
     -
   * - drc
     - PASS (3 of 3) on 126 of the die's 630 windows, with 79,071 markers
       in 14 rules that stock blocks also break, which the tool does not
       judge
     -
   * - mutants, goals, faults, record
     - not finished when the session's results were collected
     - Not run to the end

Drop
----

.. code-block:: text

   fail drop/VDD: 18.284 % (at most 2), 128 mV at u_index.u_hash_w0_h1.u_macro (339.4, 162)
   fail drop/VSS: 23.104 % (at most 2), 162 mV at u_index.u_hash_w0_h1.u_macro (339.4, 161.616)

The worst point lies in the densest corner, where the map and hash array
draws most of the SRAM power, and about 50 um from the nearest feed point,
because the 40 um bump grid starts 20 um in and ends at 300 um in x and 140
um in y. Each feed is also a single point on a 1.6 um M9 strap, which sign-off
reads at about 0.4 ohm a square. The figure rests on a typical-only SRAM
power of 1.5 mW a macro and is an estimate. The next layout needs a bump grid
that covers the whole die, several points under each bump's pad, and wider
M8 and M9 straps over the array.
