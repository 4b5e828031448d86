Release 1.5 metal-only change
=============================

Release 1.5 adds the two flags of pose beat 0 of the last committed frame to
``LAST_COUNTS`` (word 0x134). Bit 26 is *too few matches* and bit 27 is
*pivot floor*. Both are captured at ``pose_valid`` with the other ``LAST_``
figures, so the word always describes one frame, and a core reset clears
them. Firmware that polls the status registers after each frame can then
see whether the frame's pose was kept without parsing the result stream.
Every other bit and register is unchanged (``doc/interface.rst``).

The change is made in the metal layers of release 1.4's routed database,
with the spare cells of release 1.4 (``doc/floorplan.rst``, Spare cells). No
cell is added, removed, moved or resized, and the ports, pins, outline,
clock tree and base layers of release 1.4 are kept.

From release 1.6 on, the RTL, the model and the bench cases carry the
change themselves, and release 1.6 is a new layout. The change's patches,
gate list and scripts stay in the tree as they ran, but the tree no longer
builds them: their make includes are in ``eco/mk/``, and ``make signoff``
runs them at commit 9afcd84, the release 1.5 commit, as this page describes.

How the change is built
-----------------------

At commit 9afcd84, release 1.4's RTL, model, bench, cases and scripts stay
as they are, and ``make`` rebuilds its database. The change lives in
``eco/``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``eco/rtl.patch``
     - The status unit registers ``pose_flags`` at ``pose_valid`` into
       bits 27:26 of ``LAST_COUNTS``, and the top connects the solver's
       committed flags to it
   * - ``eco/model.patch``
     - The reference model sets the same bits
   * - ``eco/tests.patch``
     - Two bench cases read ``LAST_COUNTS`` where a flag changes alone or
       meets a core reset
   * - ``eco/bench.patch``
     - The bench of the copy reads the copy's cases
   * - ``eco/gate_list.txt``
     - The gates of the change, on named spare cells and release 1.4 nets
   * - ``eco/design.json``
     - The patched copy's sources, bench and cases for sign-off
   * - ``eco/flag_reads.py``
     - Fails unless the bench reads each flag both set and clear in
       ``LAST_COUNTS``, apart from the other

``make eco-source`` applies the patches to a copy of ``rtl/``, ``model/``
and ``tb/`` in ``build/eco/src`` and writes the copy's bench cases from its
model. ``make eco-synth`` synthesizes the copy with the release's script
and settings, and that netlist is the reference of the change's
equivalence. The locked bench reads its cases from a fixed folder under the
project root, so the copy's bench takes a one-line patch that points it at
the copy's own cases. Release 1.4's bench stays equal to the locked one.

The layout steps run on release 1.4's final database:

.. list-table::
   :header-rows: 1

   * - Target
     - Step
   * - ``eco-connect``
     - ``flow/eco_connect.tcl`` reads the gate list, finds every cell, pin
       and net by name, checks that each listed spare input is on its
       group's tie net and each listed output is free, moves the listed
       pins, and removes the wiring of every net whose pins changed
   * - ``eco-route``
     - ``flow/eco_route.tcl`` reads the patched DEF, holds every other net
       as special wiring, and routes the touched nets on M2 to M5.
       ``flow/eco_splice.py`` copies their wiring into the patched DEF and
       checks that every other section and net is unchanged
   * - ``eco-finish``
     - The flow's final report, extraction and GDS merge run on the
       spliced layout as a flow variant of its own, and the router checks
       the whole layout
   * - ``eco-route-report``
     - Routed timing at SS and FF in both modes, before and after the
       change, with the new paths and the slew and capacitance misses
   * - ``eco-handoff``
     - The hand-off views of the changed layout, in ``build/handoff_eco``

The router moves neighbouring wires and clock trunks when it reroutes a
net, even fixed ones, so the routing session converts every untouched net's
wires and vias into special shapes of the same net. The router then neither
moves nor reroutes them, and the comparison proves it on the result. The
configuration ``signoff/eider_rtt_eco1.toml`` signs the change off with the
limits of the block, a ``[frozen]`` table whose start is release 1.4's final
DEF, and goals on the frozen figures.

Gate list
---------

The change takes fourteen spare cells in three groups and moves the D pins
of two registers. Each spare flop keeps its clock, scan enable and scan
input, so the clock tree and the scan chains of release 1.4 stay as they
are, and each flop stays in its chain. The flops sit on ungated
``clk_core`` leaves, so a hold term keeps each one equal to a register
behind the status unit's clock gate. ``eco/gate_list.txt`` gives every pin.

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Function
   * - ``spare_c06r01_buf0``, ``buf1``
     - BUFx4
     - Drive the complements of the committed flags (``_001377_``,
       ``_001378_``, the QN of ``u_pose.flags_out``) west to the capture
   * - ``spare_c03r01_core0``, ``core1``
     - SDFHx1
     - Hold *too few matches* and *pivot floor*; QN gives their
       complements
   * - ``spare_c03r01_oai0``, ``oai1``
     - OAI22x1
     - Next flag: (capture and new flag) or (hold and stored flag), from the capture
       term ``_048755_`` and the hold term ``_048500_`` of
       ``last_matches``, which contain the core reset
   * - ``spare_c02r01_nand0``, ``nand1``, ``nor0``
     - NAND2x1, NOR2x1
     - Select of word 0x134 on an accepted read, from the read decode nets
       ``_047364_``, ``_031961_``, ``_031998_`` and ``_048507_``
   * - ``spare_c02r01_inv0``
     - INVx1
     - Complement of the select
   * - ``spare_c02r01_oai0``, ``oai1``
     - OAI22x1
     - Next read data bit: the old D (from its complement ``_048648_`` or
       ``_048656_``) or (select and flag)
   * - ``u_cfg.cfg_rdata[26]``, ``[27]``
     - existing flops
     - D moves from ``net24914`` and ``net24763`` to the new OAI outputs

Synthesis dropped word 0x134 from the read multiplexer of bits 26 and 27,
because they were constant 0, so the select is built again from the partial
decodes that the multiplexer already has (``doc/floorplan.rst``, Reach of the
first metal-only change). The inverters ``_136846_`` and ``_136854_`` and
the hold buffers ``hold25629`` and ``hold25478`` that drove the old D nets
stay in place with no load, because no cell is removed.

.. list-table:: Spare cells used and left near u_cfg and u_status
   :header-rows: 1

   * - Group
     - Used
     - Left
   * - ``c02r01``
     - 2 NAND2x1, 1 NOR2x1, 1 INVx1, 2 OAI22x1
     - 2 SDFHx1 of ``clk_core`` and 2 of ``clk_cfg``, 3 INVx1, 2 BUFx4,
       4 NAND2x1, 5 NOR2x1, 3 AOI22x1, 1 OAI22x1, 2 XOR2x1, 2 HB4xp67
   * - ``c03r01``
     - 2 SDFHx1 of ``clk_core``, 2 OAI22x1
     - 2 SDFHx1 of ``clk_cfg``, 4 INVx1, 2 BUFx4, 6 NAND2x1, 6 NOR2x1,
       3 AOI22x1, 1 OAI22x1, 2 XOR2x1, 2 HB4xp67
   * - ``c04r01``
     - none
     - the whole group, with 2 SDFHx1 of ``clk_core``
   * - ``c06r01``
     - 2 BUFx4
     - 2 SDFHx1 of ``clk_core``, 4 INVx1, 6 NAND2x1, 6 NOR2x1, 3 AOI22x1,
       3 OAI22x1, 2 XOR2x1, 2 HB4xp67

The first layout put the capture in group ``c04r01``, as the plan of
``doc/floorplan.rst`` did. The hold term comes from an ``INVxp33`` 24 um
west of that group, and its 31 um wire broke the slew limit at SS on all
six of its pins. The capture moved to ``c03r01``, within 5 um of both terms,
and the flags, which then run 70 to 80 um from ``u_pose``, take a spare
buffer beside their flops (``runs/eco_1.rst``).

Nets rerouted and layers changed
--------------------------------

The gate list touches 28 nets: the 10 new ones, 8 existing signal nets that
gain a load, the two flag nets that feed the buffers, the two spare flops'
QN nets, the four tie nets that lose inputs, and the two old D nets, which
keep only their drivers. Each touched net is rerouted whole, and no
other net changes. The figures come from ``make eco-finish``
(``build/eco/final/layers.txt``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire removed (um)
     - Wire added (um)
   * - M2
     - 41.7
     - 12.1
   * - M3
     - 53.0
     - 13.5
   * - M4
     - 58.8
     - 355.2
   * - M5
     - 56.2
     - 184.3
   * - M6
     - 16.5
     - 0

The new wiring stays on M5 and below, with M1 only for pin landings. One
touched net, ``_001378_``, had 16.5 um on M6, which the reroute removes. The
layers that change are M1 to M6 and V1 to V5, and a metal revision needs
these eleven masks. V0, M7, V6, V7, M8, V8, M9 and V9 are unchanged, and the
sign-off configuration freezes them with the base layers.

The router can keep a touched net's old wiring and add only the new branch.
A trial run kept all or nearly all statements of 10 of the 12 existing nets,
but the net with the M6 wire was routed again in any case, since M5 was the
top layer, so M1 to M5 changed either way. The make flow reroutes the
touched nets whole.

Timing of the new paths
-----------------------

Slack in ps from ``make eco-route-report`` in ``func``, on the flow's
extraction. The paths from the spare flops to ``cfg_rdata`` cross from
``clk_core`` to ``clk_cfg`` like every other status word. No new path
needed a hold fix, and the slew and capacitance checks found no miss.
Figures that touch the SRAMs are estimates, and none of these does.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``spare_c03r01_core0/D``
     - 310.5
     - 95.6
     - 568.5
     - 41.5
   * - ``spare_c03r01_core1/D``
     - 308.5
     - 100.1
     - 567.4
     - 43.3
   * - ``u_cfg.cfg_rdata[26]/D``
     - 389.1
     - 47.2
     - 584.7
     - 17.9
   * - ``u_cfg.cfg_rdata[27]/D``
     - 392.3
     - 50.5
     - 586.7
     - 19.0

The worst slack of the whole layout is that of release 1.4 in both modes
(setup +47.4 ps at SS and hold +9.9 ps at FF in ``func``, flow's check).

Frozen figures
--------------

The sign-off run of ``eider_rtt_eco1`` with ``--record`` on the clean
rebuild of the release commit (run "release 1.5") compared the final
layout with release 1.4's final DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Result
   * - ``cells_added``
     - 0
     - 0
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 28, the nets that the gate list touches
     - 28

The ports, pins, pin order, outline, clock tree, placement and base layers
showed no change, nor did V0, V6, M7, V7, M8, V8, M9 and V9. In the same run
the worst slack of the whole layout was that of release 1.4 (setup
+62.4 ps at SS, hold +5.8 ps at FF in both modes), and power (57.6 mW) and
drop (0.48% on VDD, 0.52% on VSS) did not change in the figures given,
which are estimates.
