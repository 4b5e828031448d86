Map and hash rebank
===================

The memory vendor has withdrawn ``fakeram_256x64``. The first plan held the
map and the hash of the indexer in eight of them, four banks of each. Each
of those banks is now two ``fakeram7_128x64`` of the same capacity, split on
the top address bit (map index bit 9, hash set bit 7). The flow's platform
set-up (``flow/platform.sh``) copies the ASAP7 platform into the build folder
without any view of ``fakeram_256x64``, so an instance of it fails the build.

Release 1.2 keeps the same 24 macros and shapes, and clocks each of them
through an ``ICGx4`` clock gate in its wrapper, enabled by the wrapper's chip
enable. The specification describes the gate in its section SRAM clock
gates. Release 1.3 keeps the RTL, the macros and their gates of release 1.2
and places them on a smaller outline (Floorplan and clocking, Macro
placement).

Macro count and area
--------------------

The sizes are the ``SIZE`` lines of the LEF abstracts in the installed
platform (``$FLOW_HOME/platforms/asap7/lef``), which still holds
``fakeram_256x64.lef``.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Use
     - Before
     - After
   * - ``fakeram7_256x32``
     - 8.360 x 42.000
     - 351.12
     - Run line buffers
     - 4
     - 4
   * - ``fakeram7_64x256``
     - 33.250 x 46.800
     - 1,556.10
     - Blob moments
     - 2
     - 2
   * - ``fakeram_256x64``
     - 16.720 x 42.000
     - 702.24
     - Map and hash banks
     - 8
     - 0
   * - ``fakeram7_128x64``
     - 16.720 x 21.600
     - 361.15
     - Map and hash halves
     - 0
     - 16
   * - ``fakeram_256x128``
     - 16.720 x 84.000
     - 1,404.48
     - Target list
     - 2
     - 2
   * - Total count
     -
     -
     -
     - 16
     - 24
   * - Total macro area (um2)
     -
     -
     -
     - 12,943.56
     - 13,104.07

The map and hash array grows from 5,617.92 to 5,778.43 um2 (2.9%), because
a ``fakeram7_128x64`` is 0.6 um taller than half a ``fakeram_256x64``. The
macro area of the block grows by 160.51 um2 (1.2%). The outline in
``doc/floorplan.rst`` counts the 13,104 um2 of the 24 macros.

The three rules
---------------

The macro clock gates of release 1.2 leave all three rules as they were. A
gate passes exactly the edges at which its macro reads or writes, so every
access keeps its cycle, and the read data are the same. Release 1.3 changes
the layout only.

Load writes never take a lookup cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe enables only the addressed half of each hash way, and a map read
enables one of the eight map macros. The other half of every way is
therefore free for a write in the cycle of a probe. Load words wait in the
indexer's write buffer of four words (``eider_ix_wbuf``), which writes its
oldest word at an edge where that word's macro is not read. A lookup never
waits for a write.

From release 1.1 a list entry holds the map index of its match instead of
the map coordinates, and passes 2 to 16 read each matched entry's map word
by that index through the same map read path, at most one word every four
cycles at one lane, as do the target beats after the commit. Those reads
enable one map macro and run no probe, so a load write still finds its half
free and never takes a lookup cycle.

Every probe compares its set index with the buffered hash addresses, and
every map read compares its map index with the buffered map addresses. The
youngest matching word is used in place of the macro's word, so a lookup
sees every word accepted at its key edge or before it, as the interface
document states in Load writes against probes. ``ld_ready`` falls only when
lookups have kept the buffer from draining. The bench run ``load_probe``
rewrites probed sets and matched map words while runs are in progress and
checks every match.

The probe stays inside the read cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The half select is the top set bit, known when the set index is registered,
so it adds one 2:1 multiplexer to the read cycle and no pipeline stage.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered
   * - 0
     - Key
   * - 1
     - Set index and 28-bit signature
   * - 2
     - Macro address, enables and half select, next to the macros. From
       release 1.2 the enables also feed the enable pins of the hash macro
       gates.
   * - 3
     - Macro read and forwarded words. The forward multiplexer, the half
       select and the four 28-bit compares finish in this cycle.
   * - 4
     - Hit vector (four bits)

The hit vector is registered four edges after the key, as in the reference
model. In simulation of the RTL the property ``hit_latency`` in
``rtl/eider_ix_probe.v`` carries each key and its valid bit beside the
pipeline, computes the hits of that key against the words forwarded at
edge 3 and the macro words read at edge 3, and requires the hit vector
after edge 4 to equal them while the probe is valid. ``make probe-late``
moves the compare one cycle later in a copy of the RTL and passes only when
the indexer unit bench fails on this property in the simulator and in
Verilator. At one lane the pass 1 throttle holds keys back before the key
register, so it does not change this latency.

The accumulate loop stays one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Neither the rebank nor the macro clock gates touch the pose solver. Each of
the 27 normal-equation sums is an ``eider_ps_accumulator``, a 52-bit register
that adds its operand register in one cycle.

Read-path slack
---------------

``make probe-slack`` (``checks/probe_slack.tcl``) reports the worst setup
slack at SS of the paths that the rebank and the macro clock gates change.
From release 1.2 the probe's address and enable path ends at the enable pins
of the hash macro gates as well as at the macros. A gate checks its enable
against its own clock pin, which the clock reaches one gate delay before the
macro clock pin, so that path loses about 68 ps with the ``ICGx4``, as the
specification derives in its Budgets section. The SRAM Liberty has a typical
corner only, derated by 10%, so every figure below is an estimate.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.2, slack at SS (ps)
     - Release 1.3, slack at SS (ps)
   * - Hash macro clock to the hit vector registers
     - +301.9 (estimate)
     - +288.0 (estimate)
   * - Any register to the address and enable pins of the hash macros
     - +228.4 (estimate)
     - +159.1 (estimate)
   * - Any register to the enable pins of the hash macro gates
     - +198.6 (estimate)
     - +178.4 (estimate)
   * - Any register to the enable pins of the map macro gates
     - +202.4 (estimate)
     - +127.9 (estimate)

The release 1.3 figures come from ``make probe-slack`` on the release 1.3
layout (run "release 1.3"), with its final SPEF and the constraints saved
with the final database. Every group passes its limit of 0 ps. The worst
read path runs from ``u_index.u_hash_w1_h0`` into
``u_index.u_probe.hit4[1]``, as in release 1.2. The worst address path runs
from the write buffer's ``u_index.u_wbuf.addr_q[7]`` into ``addr_in[6]`` of
``u_index.u_hash_w1_h0``. It passes three ``HB3xp67`` delay cells, which
the hold repair may use from release 1.3 and which together take 264 ps.
The worst such path of release 1.2 passes no delay cell. The worst path
into a hash gate runs from ``u_index.u_wbuf.count[0]`` to the gate of
``u_index.u_hash_w0_h0``, and the worst path into a map gate from
``u_index.u_probe.index6[0]`` to the gate of ``u_index.u_map_b3_h0``.

The release 1.2 figures come from the probe slack check of the release 1.2
run (record "Release 1.2: macro clock power"), and the check gives the same
four figures on the database that the release 1.2 run rebuilt. There the
worst paths into the hash macros and their gates start at the write buffer
(``u_index.u_wbuf.table_q[0]`` and ``addr_q[7]``) and end at
``u_index.u_hash_w3_h0``, and the worst path into a map gate starts at
``u_index.pair_valid1``. In release 1.2, on the same launch, a gate's enable
keeps 58 to 74 ps less slack than its macro's ``ce_in``
(``doc/budgets.rst``, Enable paths into the macro gates).

Latency and cycle counts against the model
------------------------------------------

In release 1.1 all twelve bench runs pass on the RTL at one lane, in
Verilator and in the simulator, with cases written by the model at one lane
(verification plan, Results). In every run each result packet equals
the model's beat for beat, apart from the solve-cycle field, and a read of
``LAST_PASS`` must equal the model's cycles of pass 2 and of one solve (208).

.. list-table::
   :header-rows: 1

   * - Figure
     - Bench run
     - Measured
     - Model
   * - Hit vector after the key
     - RTL simulation, by the assertion
     - 4 edges
     - 4 edges
   * - Cycles of one solve (``LAST_PASS``)
     - all twelve
     - 208
     - 208
   * - Solve cycles of 512 matched targets
     - ``burst``
     - 36,544
     - 36,538 to 37,061
   * - Solve cycles of 512 targets
     - ``workload``
     - 36,549
     - 36,538 to 37,063
   * - Solve cycles of 64 blobs a camera on lines 10 to 14 of 32
     - ``burst``
     - 4,546
     - 4,546

The solve-cycle field of a frame of 512 targets depends on whether its last
target meets the scan of the one before, which the pixel clock decides, so
the bench holds it to the model's bounds. The count of a smaller frame is
held exactly. Every such frame lies within the goal of 37,616 cycles. In
release 1.0 the two 512-target frames counted 36,514 and 36,663 and the
frame on lines 10 to 14 counted 41,860. The gate-level simulation of the
release 1.1 run (``runs/early_start.rst``) runs the same cases on the
synthesized and the routed netlists.

Release 1.2 changes no function. Its bench, the reference model and the
model's cases are those of release 1.1, and the bench holds release 1.2 to
the same counts and bounds as in the table above. On the RTL of release 1.2
the twelve runs print the same lines as on release 1.1, every solve and
probe count and its time included, and the release run passes them on the
RTL and both netlists (record "Release 1.2: macro clock power").

Release 1.3 leaves the RTL, the bench, the model and its cases as they are
in release 1.2. Its netlists differ in the scan chains and the cells that
the layout steps add. The bench runs were not repeated on the release 1.3
netlists for this note. On the netlist of the release 1.3 layout,
``make scan-shift`` shifted every one of the 16 chains without an error.
