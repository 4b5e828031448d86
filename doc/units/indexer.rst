Indexer and load port
---------------------

The indexer (``u_index``) keeps the frame's target list, finds each target's
two nearest neighbors while the targets arrive, and starts the frame's run
as soon as every target that has arrived is in the list. The run's first
pass turns every target and its two neighbors into a triplet key, probes
the hash with that key, reads the map target of a single hit and writes the
match into the list. A later target cancels the run, and the frame end
commits the run that has finished. The load port
(``u_load``) parses load commands from the pins and hands each word to the
indexer's write buffer, which writes the map and hash memories in the cycles
that lookups leave free.

The reference model is ``model/eider/indexer.py``. It gives the list words,
the pair read words, the match stream, the scan and pass 1 cycle counts,
and the host's hash builder.

Ports
~~~~~

.. list-table:: ``eider_load_port``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ld_data``, ``ld_valid``, ``ld_ready``, ``ld_first``, ``ld_last``
     - pins
     - 64, 1, 1, 1, 1
     - Load port, as in the interface document
   * - ``wr_valid``
     - out
     - 1
     - A word to write, taken in the same cycle
   * - ``wr_ready``
     - in
     - 1
     - Room in the write buffer for the words still on their way
   * - ``wr_table``
     - out
     - 1
     - 0 map, 1 hash
   * - ``wr_addr``, ``wr_data``
     - out
     - 10, 64
     - Word address and word
   * - ``ev_load_error``
     - out
     - 1
     - One pulse for each load error
   * - ``busy``
     - out
     - 1
     - High from a header until its command ends

.. list-table:: ``eider_indexer``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``LANES``
     - parameter
     - 
     - Number of solver lanes, 1 to 4 (1 in this design), which sets the
       pass 1 throttle
   * - ``side_shift``
     - in
     - 4
     - ``SIDE_SHIFT``, copied at each frame start beat
   * - ``tgt_*``
     - in
     - 
     - Target stream from the stereo unit, with ``tgt_age``
   * - ``wr_*``
     - in
     - 
     - Writes from the load port
   * - ``match_valid``, ``match_p``, ``match_q``, ``pass1_done``,
       ``frame_*``, ``run_cancel``, ``pose_done``, ``commit``,
       ``list_release``
     - 
     - 
     - Run signals, as in the internal streams
   * - ``solve_clock_start``
     - out
     - 1
     - High in the cycle after the acceptance of every target that enters
       the list, and after the acceptance of a frame end with no target
   * - ``solve_clock_age``
     - out
     - 16
     - ``tgt_age`` of that beat, registered at its acceptance
   * - ``pose_rd_*``, ``res_rd_*``
     - 
     - 
     - Pair read ports of the solver and the result sender
   * - ``ev_list_drop``
     - out
     - 1
     - High in the cycle after the acceptance of a target beyond 512

In this section an *edge* is a rising edge of ``clk_core``. A memory access
*at* edge ``e`` is sampled by the macro at ``e``, and its read data is
valid in the cycle that follows.

Load port
~~~~~~~~~

The five ``ld_`` inputs are registered next to the pins. A beat is taken
into these registers at every edge where ``ld_valid`` and ``ld_ready`` are
high. The parser works on the registered beat in the next cycle, so a data
beat accepted at edge ``A`` is presented on ``wr_*`` during the cycle after
``A`` and enters the write buffer at edge ``A + 1``. The load port never
holds a write back.

``ld_ready`` is a register ANDed with the core reset. The register takes
``wr_ready`` at every edge. The write buffer drives ``wr_ready`` high while
it holds at most one word. When ``ld_ready`` falls, at most two more words
can reach the buffer, and the buffer has room for both, so you see
``ld_ready`` fall only when lookups have kept the buffer from draining.
Unlike the other internal streams, ``wr_valid`` does not wait for
``wr_ready``: the buffer takes every word in the cycle in which it is
presented, which keeps the delay from the pins to the buffer fixed.

A header sets the table, the start address and the word count of a command.
Each data beat of a map or hash command writes the next address, modulo
1,024, until the count is reached. The parser sorts every beat into one of
the following cases. A beat that breaks two rules (a header that cuts a
command and is itself faulty) counts two errors.

.. list-table::
   :header-rows: 1

   * - Beat
     - State
     - Effect
     - Errors
   * - Header, table 0 or 1, count above 0, no ``ld_last``
     - any
     - Opens a command. A command that was open is cut.
     - 1 if it cuts a command
   * - Header, table 0 or 1, count 0, with ``ld_last``
     - any
     - Empty command, ends at once
     - 1 if it cuts a command
   * - Header, table 0 or 1, count 0, no ``ld_last``
     - any
     - Count reached without ``ld_last``: data beats are dropped up to
       ``ld_last``
     - 1, plus 1 if it cuts a command
   * - Header, table 0 or 1, count above 0, with ``ld_last``
     - any
     - Ends at once, count not reached
     - 1, plus 1 if it cuts a command
   * - Header, table 2 or 3
     - any
     - Data beats are dropped up to ``ld_last`` (none if the header carries
       it)
     - 1, plus 1 if it cuts a command
   * - Data beat
     - command open
     - Writes one word. The command ends when the count is reached or the
       beat carries ``ld_last``.
     - 1 if ``ld_last`` comes before the count, or the count is reached
       without ``ld_last``
   * - Data beat
     - dropping up to ``ld_last``
     - Dropped. ``ld_last`` ends the drop.
     - 0
   * - Data beat
     - outside a command
     - Dropped
     - 1 for the first beat after a header or a reset, 0 for the rest of
       the run

A command is *open* from its header until its count is reached or a beat
carries ``ld_last``, and only an open command can be cut. The states are
reset by the core reset to *outside a command*, which is how the rest of a
command cut by a reset is dropped. ``busy`` is high while a command is open
and while beats are dropped up to ``ld_last``.

``ev_load_error`` pulses once for each error. When one beat counts two
errors, the second pulse follows in the next cycle. A two-bit count of
errors still to report carries them, and no sequence of beats lets it
overflow, because a beat that counts two errors leaves the parser in a state
in which the next beat counts at most one.

Memories
~~~~~~~~

Every memory sits inside the indexer behind its wrapper, and the instance
names let the floorplan scripts find them.

.. list-table::
   :header-rows: 1

   * - Table
     - Instances
     - Wrapper
     - Macro selected by
     - Word address
   * - Map
     - ``u_map_b0_h0`` to ``u_map_b3_h1``
     - ``eider_sram_128x64``
     - bank = index bits 1:0, half = index bit 9
     - index bits 8:2
   * - Hash
     - ``u_hash_w0_h0`` to ``u_hash_w3_h1``
     - ``eider_sram_128x64``
     - way = address bits 9:8, half = set bit 7
     - set bits 6:0
   * - List
     - ``u_list_0``, ``u_list_1``
     - ``eider_sram_256x128``
     - entry bit 0
     - entry bits 8:1

A probe reads one half of all four ways, so the other half of every way is
free for a write in the same cycle. A map read reads one of the eight map
macros.

Write buffer
~~~~~~~~~~~~

The write buffer holds up to four words in arrival order. At every edge the
oldest word is written to its macro unless that macro is read at the same
edge by a probe, a map read of pass 1 or a pair read. One word is written an
edge at most.

Every probe compares its set index with every buffered hash address of each
way, and every map read compares its map index with every buffered map
address. The youngest matching word is used in place of the macro's word.
As a result, a lookup sees every word whose beat was accepted at its *key
edge* or before it, and none accepted later.

* The key edge of a probe is edge 0 of the probe pipeline, at which its key
  is registered.
* The key edge of a map read is edge 5, at which its map index is
  registered.

A probe compares its set index in the cycle after edge 2, against the words
in the buffer after edge 2 but for a word that entered at edge 2, and
registers the forwarded words at edge 3, when the macros read. A word that
entered at edge 1 or before is either still in the buffer or already in its
macro. A word that entered at edge 2 cannot reach the macro before edge 4,
because the macro is read at edge 3. A map read compares in the cycle after
edge 6, against every word in the buffer, and reads at edge 7 in the same
way.

At one lane the keys are at least four edges apart, so a probe never finds
its half read by the probe before it. Its hash word then comes from the
buffer only when older words are still queued ahead of it.

Pair reads take the map word from the macro and do not search the buffer.
Passes 2 to 16 run no probes and read the map at most once every four
edges at one lane, so a buffered word reaches its macro within a few
cycles. A map word accepted during a pass is seen by every later pass and
by the target beats read after the commit. Within the pass in which it was
accepted, the order is free.

Target list and frames
~~~~~~~~~~~~~~~~~~~~~~

The indexer keeps two states, one for the frame and one for its run.

.. list-table:: Frame states
   :header-rows: 1

   * - State
     - ``tgt_ready``
     - Work
   * - Collect
     - high while the target queue has room
     - Targets enter the queue, neighbor scans run, and runs start and are
       cancelled
   * - Ended
     - low
     - The frame end has been taken. Scans still due run, then the last
       run, and the indexer waits for that run to finish.
   * - Held
     - low
     - The run is committed, and the result sender reads the list

.. list-table:: Run states
   :header-rows: 1

   * - State
     - Work
   * - Idle
     - No run. A run starts by the rule of the internal streams (Runs,
       cancels and commits).
   * - Pass 1
     - Triplet keys, probes, map reads, match writes and the match stream
   * - Solve
     - From ``pass1_done`` to ``pose_done``: the solver's passes 2 to 16 and
       its solves, with the solver's pair read port granted
   * - Done
     - The run has finished and waits for the commit

A target beat is accepted into a four-entry queue. The frame's targets
become list entries 0, 1, 2 and so on, in the order of acceptance. A target
accepted after 512 targets is dropped, and ``ev_list_drop`` pulses. A
dropped target neither cancels a run nor restarts the solve cycle count. A
frame start beat is taken and copies ``side_shift``, and it has no other
effect. A frame end beat stores ``tgt_flags`` and moves the indexer to
Ended.

A run starts from Idle when the list holds a target (or the frame is in
Ended), the queue is empty, no scan runs and no target is being accepted. A
target that enters the list in Pass 1, Solve or Done cancels the run: the
run state returns to Idle at the same edge, ``run_cancel`` pulses in the
next cycle, and the probes and pair reads in flight are dropped. In Ended,
``commit`` is high in the cycle in which the run state is Done, and the
indexer moves to Held at that edge. ``list_release`` empties the list and
returns both states to Collect and Idle.

After the last match word of a pass 1 has been written, ``pass1_done``
pulses, and ``frame_targets`` (the number of entries) and ``frame_matches``
hold their values until the next ``pass1_done``. ``frame_flags`` is
``tgt_flags`` of the frame end, with bit 4 also set when a target was
dropped beyond 512, and it is valid from the commit until the next one.

The pair read ports reach the list only in Solve (the solver's port) and in
Held (the result sender's port), so at most one of them requests in any
cycle, and every request in those states is granted. A granted request
reads its entry at the next edge and, for a matched entry, the map word of
its map index at the edge after that. The pair read word is on
``*_rd_data`` with ``*_rd_valid`` exactly three cycles after the grant
cycle. No request is granted in any other state.

Neighbor format
~~~~~~~~~~~~~~~

A squared distance ``d`` between two targets is exact, from 21-bit
coordinate differences. For ranking, ``d`` is stored as a 19-bit float that
keeps its order:

.. code-block:: text

   e = max(0, bitlen(d) - 13)
   f = {e[5:0], (d >> e)[12:0]}

Distances that differ only in bits below the 13 leading ones give the same
float, so neighbors tie more often than with the 18 bits of release 1.0,
which the entry no longer has room for. An empty neighbor has index 0x1FF
and float 0x7FFFF, which is larger than any float of a real distance. Each
entry keeps its first neighbor (the nearer) in bits 68:60 and 96:78 and its
second neighbor in bits 77:69 and 115:97. The neighbors of an entry are the
two other entries whose floats are smallest, and of equal floats the one
with the lower index comes first.

Neighbor scans
~~~~~~~~~~~~~~

A scan starts when no scan runs and the queue holds a target that is not yet
in the list. It takes the first one or two such targets (``t0`` and ``t1``,
which become entries ``n`` and ``n + 1``, where ``n`` is the number of
entries). It reads every existing entry once, both banks in parallel, and
compares it with ``t0`` and ``t1`` in four distance units.

* For an existing entry, ``t0`` and then ``t1`` are inserted into its
  neighbors where the new float is strictly smaller than the float of its
  second neighbor. An entry whose neighbors change is written back.
* For ``t0`` and ``t1``, the two nearest entries are tracked, ranked by
  float and then by index, and ``t0`` and ``t1`` are also candidates of each
  other.
* At the end of the scan, ``t0`` and ``t1`` are written as new entries with
  their neighbors, and they leave the queue.

The scan's timing is exact, and the model gives it as ``scan_cycles``.
Let the scan start at edge ``S``.

* Bank *b* reads its entries (``b``, ``b + 2``, ...) in order, one an edge
  from edge ``S + 1``.
* An entry read at edge ``E`` whose neighbors change is written back at
  edge ``E + 5``, and that bank's next read moves one edge later.
* Let ``L`` be the edge of the last read of either bank, or ``S`` when the
  list is empty. The new entries are written at edge ``F = L + 6``, and
  ``scan_cycles`` is ``F - S``.
* The next scan can start at edge ``F + 1``, and at the earliest one edge
  after its first target was accepted.

A scan takes ``ceil(n/2) + 6`` cycles when no entry changes, which is 261
cycles for two targets over 510 entries. When every entry changes, the same
scan takes 511 cycles, and a scan of one target over 511 entries takes 517.

Triplet step
~~~~~~~~~~~~

In pass 1 every entry *i* is taken in list order. An entry whose second
neighbor is empty (a frame of fewer than three targets) stays unmatched.
For the others, let ``t`` be the entry's own coordinates and ``a`` and
``b`` those of its first and second neighbor.

.. code-block:: text

   s_opp = |a - b|^2        s_b = |t - a|^2        s_c = |t - b|^2
   q(s)  = min(4095, isqrt(s >> (2 * side_shift)))
   k     = {q(s_opp), min(q(s_b), q(s_c)), max(q(s_b), q(s_c))}

The squared sides are exact. Because ``floor(sqrt(s) / 2^k)`` equals
``isqrt(floor(s / 4^k))``, ``q`` is the side length in steps of
``2^side_shift`` coordinate steps, rounded down. The 36-bit key ``k`` is
mixed by four XOR steps, each of which can be undone:

.. code-block:: text

   h = k
   h = h ^ (h << 11)   (36 bits kept)
   h = h ^ (h >> 7)
   h = h ^ (h << 19)   (36 bits kept)
   h = h ^ (h >> 13)
   set = h[7:0]        signature = h[35:8]

Because the mix is a bijection, two keys with the same set and signature
are the same key, so the signature compare is exact. The probe reads the
four hash words at addresses ``{way, set}``. A way *hits* when its valid bit
is set and its signature equals the probe's. Exactly one hit gives the map
index in that word, and the map word at that index gives the map target.
No hit, or more than one, leaves the entry unmatched.

Every entry is then rewritten as a whole word with its neighbor fields
unchanged, its map index in bits 125:116 and its matched flag in bit 126
(both zero when unmatched), and every matched entry is sent on the match
stream with ``match_p`` = ``t`` and ``match_q`` = the map target.

.. list-table:: Probe pipeline
   :header-rows: 1

   * - Edge
     - Registered
   * - 0
     - Key ``k``
   * - 1
     - Set index and signature
   * - 2
     - Macro address and half select next to the macros
   * - 3
     - Macro read and forwarded words. In the same cycle the forward mux,
       the half select and the four 28-bit compares finish.
   * - 4
     - Hit vector (four bits) and the four map indices
   * - 5
     - Map index and matched flag
   * - 6
     - Map macro address
   * - 7
     - Map macro read, forwarded map word
   * - 8
     - Map word, into the output stage

The hit vector is registered exactly four edges after the key, and an
assertion in the RTL checks it. Pass 1 never stalls in the block, so the
pipeline keeps this timing at every ``LANES``.

Pass 1 timing
~~~~~~~~~~~~~

Each entry needs four list accesses: its own read, the coordinate reads of
its two neighbors and the match write. An entry whose second neighbor is
empty reads neither neighbor. The accesses are scheduled on the two banks
by the following rules, which the model follows edge by edge. Let pass 1
start at edge ``P``. Decisions for edge ``e`` are made from the state after
edge ``e - 1``.

1. The match write of the entry in the output stage has the first claim on
   its bank.
2. Otherwise the bank reads its next entry (bank *b* reads ``b, b + 2, ...``
   from edge ``P + 1``) if that entry is fewer than four entries ahead of
   the oldest entry not yet issued to the triplet pipeline.
3. Otherwise the bank reads the oldest waiting neighbor on it, oldest entry
   first and the first neighbor before the second.

A read at edge ``e`` returns at edge ``e + 1``, so a neighbor can be read
from edge ``e + 2`` of its entry's read. An entry is issued to the triplet
pipeline at the first edge after its own read and both neighbor reads have
returned, in list order and one an edge, and only while the throttle below
allows it.
Its output stage is registered 14 edges later, and its match write and its
match handshake take place at the next edge. ``pass1_done`` is registered
at the edge of the last match write, and ``pass1_cycles`` is that edge less
``P``. A frame with no target gives ``pass1_cycles`` = 1.

The throttle counts the entries issued at the three edges before the
current one, in a three-bit shift register of issue bits that is cleared at
the start of pass 1. An entry may issue only when that count is less than
``LANES``, so any four consecutive edges hold at most ``LANES`` issues. The
throttle acts before the key register, and every stage after it moves at
every edge, so the hit vector is still registered exactly four edges after
its key, and each match reaches the solver exactly 15 edges after its
issue with the same spacing. The solver takes pass 1 matches in lane
rotation and raises ``match_ready`` while fewer than ``LANES`` matches were
taken in the last three cycles, which is the same rule. Every match is
therefore taken in the cycle in which it is offered. The throttle cannot
tell which entries will match, so it spaces all of them, matched or not. At
four lanes it never closes.

At one lane an entry issues every four edges from the first issue, at edge
``P + 5``. Pass 1 of ``N`` entries then takes ``4N + 16`` or ``4N + 17``
cycles (the extra cycle comes when a match write delays a neighbor read),
which is 2,064 or 2,065 cycles for 512 entries, whether they match or not.
At four lanes, 512 targets whose neighbor banks fall at random take about
1,150 cycles.

The indexer does not read ``match_ready``, so pass 1 has no stall, and the
top level reports a match offered while ``match_ready`` is low as an error
in simulation. A cancel ends pass 1 at the edge of the cancelling target's
acceptance. The entries that it has already rewritten keep their new match
state until the next pass 1 rewrites them, and the matches that it has sent
are discarded by the solver.

Release 1.1 keeps these pass 1 counts. The indexer unit bench measures
every run's pass 1 equal to the model's in all 625 runs of its cases, from 1
to 512 targets, and the last scan's end one edge before pass 1 starts.

Building the hash
~~~~~~~~~~~~~~~~~

You build the hash from the map on the host, with the same neighbor rule as
the hardware. The model's ``build_hash(map_points, side_shift, tol)`` does
it, and also reports what it could not place.

1. Find each map target's first and second neighbor among the other map
   targets, by the float of the squared distance and then by index. A map of
   fewer than three targets gives no triplet.
2. For the target and its neighbors, compute the three exact squared sides
   as the triplet step does.
3. A measured side differs from the map's by the measurement error. For a
   tolerance of ``tol`` coordinate steps, a side of squared length ``S``
   can give the bins ``(isqrt(S) - tol) >> side_shift`` (0 when negative)
   up to ``(isqrt(S) + tol) >> side_shift``, each at most 4,095.
4. Form the key of every combination of bins, with the adjacent sides
   sorted as in the triplet step, and drop repeated keys. With ``2 tol``
   below ``2^side_shift``, that is at most eight keys.
5. Place each key, in rising order, in the first way of its set whose valid
   bit is clear, as the word ``{map index, signature, 1}``. A key whose set
   is full is dropped and reported.

Two map targets whose triplets give the same key are both placed, so a
measured target with that key hits twice and stays unmatched rather than
matching the wrong target. Clear every word that holds no entry, and load
all 1,024 words of both tables before you enable tracking.

Reset
~~~~~

A core reset returns both units to idle. The queue, the list, the scan and
the run are emptied, the write buffer loses its words, and the parser is
outside a command. The words that the buffer held are left undefined in the
macros.

Budgets
~~~~~~~

Trial synthesis of the indexer with the load port alone, with the slow LVT
libraries and a 909 ps clock, gives the following counts. They rest on an
estimate of the layout and on the typical-only SRAM views, so treat them as
estimates. They were taken before the throttle, which adds three registers
and a two-bit compare to the sequencer.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - Four distance units
     - 8,660
   * - Neighbor scan
     - 4,900
   * - Pass 1 sequencer, slots and delay line
     - 4,080
   * - Side quantizer (three square roots)
     - 2,620
   * - Write buffer
     - 1,590
   * - Probe and map read
     - 1,490
   * - Target queue
     - 670
   * - Load port
     - 290
   * - Frame control and memory ports
     - 1,470
   * - Total, hierarchy kept
     - 25,780
   * - Total, flattened
     - 27,350

The distance units are the largest part, because each one sums three 20-bit
squares in one cycle, which is also the slowest register-to-register path.
The probe's read cycle (218 ps from the macro clock to its output, then the
half select, the forward mux and the 28-bit compare) arrives at the hit
register at 463 ps, with 406 ps of slack under ideal clocks. The latest path
into the hit register starts at the forward select register, which drives
39 multiplexers, and has 211 ps of slack before buffering.
