Release 1.5: the first metal-only change
========================================

Release 1.5 adds the committed pose flags to ``LAST_COUNTS`` bits 26 and 27
by a metal-only change on release 1.4's routed database (``doc/eco.rst``).
Three layouts of the change were made, each with ``make eco-finish`` and
``make eco-route-report`` on the dev build, whose release 1.4 database is
equal to the one of the sign-off record of commit 889225e.

Bench of the patched copy
-------------------------

The first bench run of the copy under ``signoff/eider_rtt_eco1.toml``
passed 13 of 17 items. The bench, which stays as locked, reads its cases
from ``tests/cases/bench`` under the project root, so it read release 1.4's
cases against the patched RTL, and ``burst``, ``rows``, ``overflow`` and
``backpressure`` failed on their ``LAST_COUNTS`` read:

.. code-block:: text

   read of 0x134 gave 0x0c000003, expected 0x00000003

``eco/bench.patch`` points the copy's bench at the copy's cases. With it the
bench passed 17 of 17 items (``--only lock,design,bench``), and mutants and
coverage passed (``--only mutants,coverage``): 27 of 30 mutants and 19 of 20
in control caught, 98.8% of lines and 97.1% of branches. The survivors are
11, 28 and 110, as in release 1.4, and 19, which inverts bit 2 of the reset
value of ``u_pose.shift``. That register is loaded from ``PIVOT_SHIFT`` at
every end of pass 1 before a solve reads it, so no bench run can tell the
mutant apart, and release 1.4's cases miss it too. No drawn mutant lies in
the new logic. Four mutants of the new logic made by hand were run on the
patched cases: the flags not cleared by a core reset (caught by
``reset_core``), bits 26 and 27 swapped and bit 27 taken from flag 0
(caught by ``degenerate``), and the flags taken every cycle instead of at
``pose_valid``, which survives, because the solver's flags change only at
the commit, one cycle before ``pose_valid``, and no read falls between.

The patched cases without the RTL patch fail ``backpressure``, ``burst``,
``degenerate``, ``overflow``, ``reset_core`` and ``rows``, each on its
first ``LAST_COUNTS`` read with a flag set. ``eco/flag_reads.py`` fails on
release 1.4's cases (both flags always clear) and passes on the copy's,
where ``degenerate`` reads pivot floor alone and ``reset_core`` reads both
flags set before a core reset and clear after it.

Layout 1: capture in group c04r01
---------------------------------

The gate list of ``doc/floorplan.rst`` put the capture flops and their
OAI22 gates in group ``c04r01``, nearest the ``LAST_`` registers. The
router's checks were clean (0 violations, 25 nets rerouted, no other net
changed), and the sign-off run of the configuration passed ``frozen`` (15 of
15), ``equiv`` (6 of 6), ``slack`` and ``lvs``, but failed ``electrical``:

.. code-block:: text

   fail slew/func/SS: 6 pins over; worst spare_c04r01_oai0/B1 0.3423 ns (at most 0.32)

The six pins are every load of ``_048500_``, the hold term, which an
``INVxp33`` drives from 24 um west of the group. Its wire grew from 1.0 to
31.0 um. The capture term ``_048755_`` comes from an OR2 beside it.

Layout 2: capture in group c03r01
---------------------------------

Both terms' drivers lie within 5 um of group ``c03r01``, which also holds
two ``clk_core`` spare flops on ungated leaves, so the capture moved there.
The hold term's wire fell to 7.0 um. The committed flags now ran 120 and 90
um from the QN of ``u_pose.flags_out``, and the flow's routed check (which
now counts slew and capacitance misses) found one:

.. code-block:: text

   spare_c03r01_oai0/A2                  320.00  320.02   -0.02 (VIOLATED)

Layout 3: flags buffered beside u_pose
--------------------------------------

The two ``BUFx4`` of group ``c06r01``, 7 and 14 um from the flag flops,
take the flags and drive the 73 and 76 um wires to the capture. The touched
nets rose from 25 to 28. The flow's routed check found no slew or
capacitance miss, and every new path meets setup and hold with at least
17.9 ps at FF (``doc/eco.rst``). The project checks passed on it:
``eco-reset-xstate``, ``eco-reset-xstate-netlist``,
``eco-reset-xstate-layout``, ``eco-scan-shift`` (16 chains shifted
through, the two used spare flops among them), ``eco-check-chains``,
``eco-probe-slack``, ``eco-clock-report``, ``eco-check-spares`` and
``eco-check-routed``.

.. list-table:: Release 1.4 and the change (flow's routed check, ps)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Layout 1
     - Layout 2
     - Layout 3
   * - Setup, ``func``, SS
     - +47.4
     - +47.4
     - +47.4
     - +47.4
   * - Hold, ``func``, FF
     - +9.9
     - +9.9
     - +9.9
     - +9.9
   * - Worst new path, hold at FF
     - none
     - +30.0
     - +16.8
     - +17.9
   * - Slew misses at SS
     - 0
     - 6 (sign-off)
     - 1
     - 0
   * - Nets rerouted
     - none
     - 25
     - 25
     - 28
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Cells
     - 113,140
     - 113,140
     - 113,140
     - 113,140

Equivalence
-----------

Sign-off's equivalence check proves the change against the patched
synthesis (``equiv``, 6 of 6, on layouts 1 and 3). The project's own
target, ``make equivalence-eco``, compares the layout with the patched RTL
the way ``make equivalence-routed`` does for release 1.4, and it ended with
no answer (exit 2), neither a proof nor a difference. These jobs were run on
layout 3's netlist by hand, in the target's folder, and none of them
decided:

* with the hints of the release synthesis (the target as committed), of
  the patched synthesis, or of both;
* with the three resets named and the mode that compares both designs after
  reset, stopped by hand after 24 minutes;
* with library clock gates taken as enables;
* with the two used spare flops given the names of the RTL's registers in
  the checker's copy of the netlist;
* against the patched synthesis netlist in place of the RTL, with no hints.

Each ended with the same diagnosis, in which some 2,000 points differ
under the checker's register pairing but no run shows a difference at a
port. The same checker proves the patched synthesis equal to the patched
RTL with that synthesis's hints (exit 0), and sign-off proves the layout
equal to that synthesis, so the change is proved in two steps. The
target stays in ``make signoff`` as a listed miss (``signoff/pending``).

Sign-off
--------

``make signoff`` on a clean clone of commit dd434eb with an empty build
rebuilt release 1.4 to GDS and applied the change. Both final DEFs equal
those of the dev build. The clone was moved forward to commit 9afcd84,
which changes only the recipe that writes the patched copy, and documents,
before the step that writes the copy again. The ``eider_rtt_eco1`` run of
the ``signoff-run`` step was killed by the kernel when memory ran out, while
other jobs ran on the machine beside the two sign-off runs, so that step
failed. The same command was then run again alone on the same build (run
"release 1.5"):

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 530 s
   PASS  equiv        6 of 6 items passed, 894 s
   PASS  electrical   13 of 13 items passed, 1852 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS eider_rtt_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``eider_rtt`` run of the step gave SIGNOFF PASS (28 passed), with
figures equal to release 1.4's record. Every project step passed on both
databases, apart from ``equivalence-eco`` (exit 2), listed above:

.. code-block:: text

   signoff: signoff-run            FAIL (2)
   signoff: eco-reset-xstate       pass
   signoff: eco-scan-shift         pass
   signoff: eco-check-spares       pass
   signoff: eco-check-routed       pass
   signoff: equivalence-eco        FAIL (2)

.. list-table:: Release 1.4 against release 1.5 (sign-off, ``--record``)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Setup at SS, ``func``
     - +62.4 ps
     - +62.4 ps
   * - Hold at FF, both modes
     - +5.8 ps
     - +5.8 ps
   * - Hold at SS, ``func``
     - +25.7 ps
     - +27.5 ps
   * - Power (estimate)
     - 57.6 mW
     - 57.6 mW
   * - Drop, VDD and VSS (estimate)
     - 0.48%, 0.52%
     - 0.48%, 0.52%
   * - Cells, routed
     - 113,140
     - 113,140
   * - Wire length
     - 764,533 um
     - 764,871 um
   * - Mutants caught
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines and branches
     - 98.8%, 97.1%
     - 98.8%, 97.1%
   * - Frozen figures
     - none
     - 0 cells added, removed, moved or resized, 28 nets rerouted

The sign-off command then ran with ``--release`` on the same build for
both configurations, against the record that the runs above wrote:

.. code-block:: text

   SIGNOFF PASS eider_rtt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       15 of 15 items passed, 393 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS eider_rtt_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run
-------

The chip-level use of the release 1.5 views was not tried. Power and drop
rest on the typical-only SRAM model.
