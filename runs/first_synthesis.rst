First synthesis
===============

The first synthesis of the complete RTL, at the slow corner with LVT cells
and the registers kept as written, gave 128,119 cells, 22,810 of them
registers, and 31,123 um2 with the macros. Its own estimate of the layout
missed the 909 ps clock by 181 ps. The synthesis log lines are kept in
``tools/logs/c5410ac.txt``.

The committed RTL of c5410ac, on which the outline and the placements rest,
gives 127,813 cells with 22,841 registers and 18,025 um2 of standard cells
(31,129 um2 with the macros). The plan counted on about 85,000 placed cells
and 15,000 um2. Each unit synthesized alone at 909 ps, from the same RTL as
the first synthesis, shows where the difference lies:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Plan
   * - Pose solver (``u_pose``, with the solve step)
     - 51,559
     - 7,205
     - 36,000
   * - of which the solve step (``u_pose.u_step``)
     - 11,806
     - 2,260
     - part of the above
   * - Indexer (``u_index``)
     - 26,648
     - 5,003
     - 18,000
   * - Stereo (``u_stereo``)
     - 13,292
     - 3,314
     - 14,000
   * - Labelers (two)
     - 19,828
     - 3,308
     - 20,000
   * - Front ends (two)
     - 9,254
     - 2,550
     - 10,000
   * - Configuration, status, result sender, load port
     - 5,464
     - 1,296
     - 5,000

The solver's four lanes and the indexer account for the excess. The outline
in the floorplan section of the specification is derived from these
figures: 58,708 um2 of core at 62%, set as 632 rows, 345.6 x 170.64 um.

The estimate's 181 ps miss did not hold after placement, where the worst
path met with 16.8 ps to spare (``first_placement.rst``).

At 128,000 synthesized cells the block is above the 110,000 that one
sign-off level on ASAP7 is known to fit in this machine's memory, and the
placed design holds 142,000 instances with taps. A full sign-off run has not
been tried at this size.
