Hand-off views
==============

``eider_rtt`` goes to chip integration as one hard block of 332.64 x
166.32 um on ASAP7. Its 434 signal pins lie on the die edge, 288 on M5 along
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
come from the routed database of release 1.2, which the release run
rebuilt unchanged from run "clock gating flow 4" (``runs/power_recovery.rst``).
On that database the target took 52 s. The views of release 1.1 are
described in the version of this page at its release commit.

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

The netlists hold 121,833 instances without taps, fill and decaps (the 24
SRAMs and their 24 clock gates included) and 272,046 with them. The SPEF
covers 129,187 nets.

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
arc of the FF model carries FF delays. The clock-to-output arc from
``clk_core`` to ``res_tdata[0]`` at the smallest load and input slew reads
386 ps (rise) in the SS model and 224 ps in the FF model, and the arc to
``res_tvalid`` 440 ps and 255 ps. Release 1.1 read 542 ps and 304 ps to
``res_tdata[0]``, and 574 ps and 322 ps to ``res_tvalid``. Release 1.0 read
426 ps and 246 ps to ``res_tdata[0]``.

The difference lies in the placement of the pin registers. Release 1.2
places the registers of the result stream, the load port and the pixel
feeds north of their pins before global placement and keeps them fixed
(Floorplan, Pin registers). A timing session at SS on the final database,
with the functional constraints behind the built trees and the final SPEF,
gave the following for ``res_tdata[0]``, whose pin stands at x = 74.1 um:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Pin register ``u_res.pin_beat[0]``, left edge
     - x = 216.3 um, one row up
     - x = 73.4 um, first row
   * - Clock arrival at the pin register
     - 332.6 ps
     - 347.3 ps
   * - Register output load, clock to output
     - 8.6 fF, 108.3 ps
     - 1.7 fF, 70.5 ps
   * - Inverter to the output buffer: load, delay
     - 10.2 fF, 75.9 ps
     - 1.4 fF, 20.0 ps
   * - Output buffer delay
     - 76.9 ps
     - 34.0 ps
   * - Arrival at the port
     - 601.3 ps
     - 472.5 ps
   * - Setup slack against the port budget
     - +139.5 ps
     - +283.9 ps

The release 1.2 figures come from the database of run "clock gating flow
4", whose layout the release run rebuilt unchanged (``runs/power_recovery.rst``).
The release 1.1 figures come from the database of the release 1.1 run.
Earlier versions of this page gave the release 1.1 register at x = 54.1 um
and its pin at 18.5 um, and the release 1.0 register at 31.8 um. Those
positions had been divided by 4,000 database units per micron, where the
database has 1,000, so the release 1.1 register stood 142 um from its pin.
By the same correction the release 1.0 register stood at x = 127.2 um, which
was not measured again.
The output buffers stayed at the pins, and the long wire from the register
was driven by an ``INVx1``, whose slow slope slowed both cells.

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

Both written files were read back alone, in a session with both corners
loaded on the final database and SPEF, on release 1.0, on the release 1.1
run's database and on the database of release 1.2. Each gave the same worst
slack as the session that wrote it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Release 1.0 setup (ps)
     - Release 1.0 hold (ps)
     - Release 1.1 setup (ps)
     - Release 1.1 hold (ps)
     - Release 1.2 setup (ps)
     - Release 1.2 hold (ps)
   * - ``func``
     - +10.9
     - +2.8
     - +7.6
     - +9.7
     - +8.6
     - +9.1
   * - ``scan_shift``
     - +241.4
     - +2.8
     - +215.7
     - +9.7
     - +265.7
     - +9.1

These are the layout tool's figures on the flow's extraction. The sign-off
figures of release 1.2 stand in ``runs/power_recovery.rst``. The read-back
is not part of the target.

What the views leave out
------------------------

* The SRAMs have a typical Liberty view only, so every arc of the models
  whose path passes through an SRAM is an estimate.
* There is no Liberty model of ``scan_shift``. Time shift at the chip flat,
  with ``eider_rtt_scan_shift.sdc``, the netlist and the SPEF.
* There are no power views. The models hold no leakage or internal power,
  and there is no UPF, since the block has one supply.
* The LEF has no antenna data, and the GDS has no SRAM layouts.
* No view was checked at the chip level. OpenROAD reads the LEF with the
  technology LEF, and both models, without an error (read in a layout
  session on lane flow 3 of release 1.0, on the views of the release 1.1
  run, and on those of release 1.2, where the abstract reads 332.64 x 166.32 um with 436 pins and
  each model warns only of the 20 pins that have no timing arc). DRC and
  LVS of the GDS and the netlist with supplies, and a top that places the
  abstract and times against the models, are left to chip integration.
