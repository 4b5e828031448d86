Hand-off views
==============

``eider_rtt`` goes to chip integration as one hard block of 319.68 x
159.84 um on ASAP7. Its 434 signal pins lie on the die edge, 288 on M5 along
the south edge and 146 on M4 along the west edge. M1 to M7 carry its
signals, and M8 and M9 carry its power grid only, with VDD and VSS on the
M9 straps.

``make handoff`` writes the views into ``build/handoff/`` from the final
database of the flow in ``build/flow/results/final/``. The target depends on
the final GDS, so on a clean checkout it runs the whole flow first. To write
the views from a routed database that you already have, keep make from
rebuilding it:

.. code-block:: text

   make -o build/flow/results/final/eider_rtt.gds handoff

The target prints one line for each file with its size and a short figure.
The views are build outputs and are not committed. The figures on this page
are those of the release 1.8 layout (the clean rebuild of commit 482dfff in
``runs/split_pair_partner.rst``), unless a table names an earlier release.
On that database the target took 35 s. The views of
earlier releases are described in the versions of this page at their
release commits.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - How it is made
     - Corner
     - Mode
     - Left out
   * - ``eider_rtt.gds``
     - Copy of the GDS that the flow merges in its last step
     - none
     - none
     - The layouts of the 24 SRAM macros, whose cells are empty. The chip's
       GDS merge must take them from the memory kit.
   * - ``eider_rtt.lef``
     - ``write_abstract_lef`` on the final database, with every pin and each
       layer's shapes merged into obstructions (M8 straps included)
     - none
     - none
     - Antenna data
   * - ``eider_rtt_ss.lib``
     - ``write_timing_model`` in a session with only the SS libraries
       loaded, the final SPEF and the functional constraints without their
       input driver
     - SS (0.63 V, 100 C)
     - ``func``
     - Exceptions given with ``-to`` or ``-through``, power
   * - ``eider_rtt_ff.lib``
     - As the SS model, in a session of its own with only the FF libraries
       loaded
     - FF (0.77 V, 0 C)
     - ``func``
     - As the SS model
   * - ``eider_rtt.v``
     - ``write_verilog`` without taps, fill and decaps (the same netlist as
       the flow's final one)
     - none
     - none
     - Supply pins, cells without logic
   * - ``eider_rtt_pg.v``
     - ``write_verilog -include_pwr_gnd`` with every cell, for LVS of the
       chip
     - none
     - none
     - Nothing
   * - ``eider_rtt_ss.spef``, ``eider_rtt_ff.spef``
     - Copies of the SPEF of the flow's final extraction
       (``extract_parasitics -ext_model_file`` with the platform's
       ``rcx_patterns.rules``)
     - SS and FF
     - none
     - Corner-specific RC
   * - ``eider_rtt_func.sdc``
     - ``write_sdc`` after ``constraints/func.sdc`` is read on the routed
       database at SS and FF, with propagated clocks and the final SPEF
     - SS and FF
     - ``func``
     - Nothing
   * - ``eider_rtt_scan_shift.sdc``
     - The same from ``constraints/scan_shift.sdc``
     - SS and FF
     - ``scan_shift``
     - Nothing

The target printed the following for the release 1.8 layout:

.. list-table::
   :header-rows: 1

   * - File
     - Size (MB)
     - Contents
   * - ``eider_rtt.gds``
     - 151.8
     - Copy of the final GDS
   * - ``eider_rtt.lef``
     - 1.9
     - 436 pins (434 signal pins, VDD and VSS), with obstructions on M1 to
       M9 in 44,098 rectangles (59,032 in release 1.7)
   * - ``eider_rtt_ss.lib``, ``eider_rtt_ff.lib``
     - 1.1 each
     - 436 pins, 803 arcs and checks
   * - ``eider_rtt.v``
     - 15.1
     - 113,698 instances without taps, fill and decaps (the 24 SRAMs, their
       24 clock gates and the 2,304 spare cells included)
   * - ``eider_rtt_pg.v``
     - 27.2
     - 245,411 instances
   * - ``eider_rtt_ss.spef``, ``eider_rtt_ff.spef``
     - 135.1 each
     - 119,000 nets
   * - ``eider_rtt_func.sdc``
     - 0.25
     - 1,727 lines
   * - ``eider_rtt_scan_shift.sdc``
     - 0.25
     - 1,995 lines

Parasitics
----------

ASAP7 has one set of extraction rules, so the SS and FF SPEF files come from
the same rules and are identical. They are copies of the flow's final SPEF,
not a new extraction, so the models, the constraints and the block's own
routed checks all read the same parasitics. Only the cell libraries differ
between the corners.

Timing models
-------------

Each model is written in a session that loads one corner only, so that every
arc of the FF model carries FF delays. The models give each result output
two arcs from ``clk_core``. At the smallest load and input slew they read as
follows (rise, in ps):

.. list-table::
   :header-rows: 1

   * - Port
     - Arc
     - Release 1.2, SS
     - Release 1.3, SS
     - Release 1.4, SS
     - Release 1.6, SS
     - Release 1.7, SS
     - Release 1.8, SS
     - Release 1.8, FF
   * - ``res_tdata[0]``
     - first
     - 386
     - 390
     - 393
     - 417
     - 390
     - 407
     - 242
   * - ``res_tdata[0]``
     - second
     - 406
     - 410
     - 414
     - 437
     - 411
     - 427
     - 252
   * - ``res_tvalid``
     - first
     - 440
     - 401
     - 424
     - 424
     - 430
     - 477
     - 275
   * - ``res_tvalid``
     - second
     - 519
     - 568
     - 581
     - 564
     - 606
     - 652
     - 370

A top that times against a model uses the longer of the two arcs. The
release 1.2 figures come from an SS model written again from the release 1.2
database with the same script, whose first arcs are those that the release
1.2 views gave. In a timing session at SS the worst path to
``res_tvalid`` starts at the last stage of the ``clk_core`` reset
synchronizer (``u_rst_core.stage2``) and passes the gate that masks the
valid output with the reset, and it reaches the port at 642.7 ps, against
478.8 ps for ``res_tdata[0]``.

The pin registers of the result stream, the load port and the pixel feeds
stand north of their pins from before global placement and stay fixed
(Floorplan, Pin registers). A timing session on the final database, with
both corners loaded, the functional constraints behind the built trees and
the final SPEF, gave the following at SS for ``res_tdata[0]``. This session
was not repeated on the release 1.4 layout, whose model arcs are given
above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Pin ``res_tdata[0]``, centre
     - x = 74.1 um
     - x = 67.6 um
   * - Pin register ``u_res.pin_beat[0]``, left edge
     - x = 73.4 um, second row
     - x = 67.0 um, second row
   * - Clock arrival at the pin register
     - 347.3 ps
     - 346.2 ps
   * - Register output load, clock to output
     - 1.7 fF, 70.5 ps
     - 1.6 fF, 71.7 ps
   * - Inverter to the output buffer: load, delay
     - 1.4 fF, 20.0 ps
     - 2.1 fF, 24.6 ps
   * - Output buffer delay
     - 34.0 ps
     - 35.7 ps
   * - Arrival at the port
     - 472.5 ps
     - 478.8 ps
   * - Setup slack against the port budget
     - +285.4 ps
     - +278.9 ps

The release 1.2 figures were measured again in the same way on the database
that the release 1.2 run rebuilt. Earlier versions of this page gave that
register in the first row, but its DEF row (y = 2.43 um) is the second, and
gave a slack of +283.9 ps on the same arrival. The slack counts from the
register that the constraints take as reference for the budget, so it
depends on the corners loaded. With the SS libraries alone it reads
+286.6 ps in release 1.2 and +271.8 ps in release 1.3. The positions are
read from the final DEF, in which a micron is 1,000 database units. In
release 1.3 the register (SDFHx1, 1.350 um wide) is centred on its pin to
within 0.01 um.

The models read a copy of ``constraints/func.sdc`` without its
``set_driving_cell`` line, which the target makes in ``build/flow/handoff/``.
``write_timing_model`` counts the input driver into every arc from a port,
the clock ports included, so a model written with the block's assumed BUFx4
driver would count a driver twice once the top adds its own.

The sessions set ``eider_mode`` to ``func`` before they read the
constraints. Note that the flow's variables set ``EIDER_SDC_MODE=flow``,
which leaves ``scan_en`` and ``test_mode`` free, and a session that sources
them would otherwise time that mode.

The layout tool leaves the exceptions that are given with ``-to`` or
``-through`` out of the models and warns that the models may be too tight.
In ``func`` these are the crossing bounds and the hold false paths between
``clk_isp`` and the other two clocks. A port path that one of them covers is
timed more tightly by the model than by the block's own constraints.

Constraints
-----------

The files in ``constraints/`` source the port budget procedures of the
sign-off installation and measure the mean clock arrival on the layout, so
they can be read only where that installation exists. The SDC files of the
hand-off are plain SDC written after that measurement. Each port delay
refers to the clock pin of the register that lies nearest the mean arrival
at both corners (``-reference_pin``). The files keep the block's own
environment, a BUFx4 driver on every input and 4 fF on every port, which you
replace with the chip's.

The target fails if a written SDC contains a ``source`` command, a path
under ``/opt/``, a read of the environment (``$::env`` or ``$env``) or a
call of ``at_mean_arrival`` or ``mean_clock_arrival``. You can run the same
check on other files:

.. code-block:: text

   make handoff-check-sdc HANDOFF_SDC_FILES=constraints/func.sdc

On ``constraints/func.sdc`` it fails on the ``source`` line, the
``$::env(EIDER_SDC_MODE)`` read and the three ``at_mean_arrival`` calls.

Both written files of release 1.3 were read back alone, each in a session
with both corners loaded on the final database and SPEF and no other
constraints, and each gave the same worst slack as the session that wrote
it:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, written (ps)
     - Setup, read back (ps)
     - Hold, written (ps)
     - Hold, read back (ps)
   * - ``func``
     - +32.95
     - +32.95
     - +8.04
     - +8.04
   * - ``scan_shift``
     - +268.98
     - +268.98
     - +8.04
     - +8.04

These are the layout tool's figures on the flow's extraction, not sign-off's.
The read-back is not part of the target.

What the views leave out
------------------------

* The SRAMs have a typical Liberty view only, so every arc of the models
  whose path passes through an SRAM is an estimate.
* There is no Liberty model of ``scan_shift``. Time shift at the chip flat,
  with ``eider_rtt_scan_shift.sdc``, the netlist and the SPEF.
* There are no power views. The models hold no leakage or internal power,
  and there is no UPF, since the block has one supply.
* The LEF has no antenna data, and the GDS has no SRAM layouts.
* No view was checked at the chip level. On release 1.3 the layout tool
  read the technology LEF, the abstract and both models in one session
  without an error. The abstract reads 319.68 x 159.84 um with 436 pins.
  Each model warns only of the 20 pins that have no timing arc, and the FF
  model also warns that its cell was read before from the SS model. DRC and
  LVS of the GDS and the netlist with supplies, and a top that places the
  abstract and times against the models, are left to chip integration.
