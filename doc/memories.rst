Memories
--------

The block holds 24 single-port SRAM macros of the ASAP7 kit. Each one sits
behind a wrapper (``eider_sram_256x32``, ``eider_sram_64x256``,
``eider_sram_128x64``, ``eider_sram_256x128``) whose macro instance is
``u_macro``.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organization
   * - Run line buffers
     - ``fakeram7_256x32``
     - 4
     - Two per camera in the front end, previous and current line, swapped at
       each line end
   * - Blob moments
     - ``fakeram7_64x256``
     - 2
     - One per camera in the labeler, 64 slots of 256 bits
   * - Map
     - ``fakeram7_128x64``
     - 8
     - Four banks by map index bits 1:0, each split into two 128-word halves
       by index bit 9
   * - Hash
     - ``fakeram7_128x64``
     - 8
     - Four ways by hash address bits 9:8, each split into two 128-word
       halves by set bit 7
   * - Target list
     - ``fakeram_256x128``
     - 2
     - 512 entries, bank 0 for even entries and bank 1 for odd ones

Rebank of the map and hash
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first plan held the map and the hash in eight ``fakeram_256x64``, four of
each. That macro has been withdrawn, so each of those banks is now two
``fakeram7_128x64`` of the same capacity, split on the top address bit. The
block went from 16 to 24 macros, and from 8 to 16 in the map and hash array.

.. list-table::
   :header-rows: 1

   * - Macro
     - Before the rebank
     - After the rebank
   * - ``fakeram7_256x32``
     - 4
     - 4
   * - ``fakeram7_64x256``
     - 2
     - 2
   * - ``fakeram_256x64``
     - 8
     - 0
   * - ``fakeram7_128x64``
     - 0
     - 16
   * - ``fakeram_256x128``
     - 2
     - 2
   * - Total
     - 16
     - 24

The split keeps the three rules that the rebank must follow:

* A probe reads only the addressed half of each hash way, and a map read only
  one half of one bank, so the other half of every way and bank is free for a
  load write in the same cycle. Load writes wait in a write buffer of four
  words for such a cycle, and never take a lookup cycle.
* The half select is the top set bit, known at the address register, so it
  adds one 2:1 multiplexer to the read path, after the forward multiplexer
  and ahead of the 28-bit compare. The hit vector is still registered four
  cycles after the key.
* The accumulators of the pose solver are not touched by the rebank.

The technology set-up of the flow copies the ASAP7 platform into the build
folder without any view of ``fakeram_256x64``, so an instance of it fails the
build.

Simulation models
~~~~~~~~~~~~~~~~~

The project has its own simulation model for each of the four shapes
(``models/``). A write overwrites the word, a read returns the word the cycle
after the read, and the output holds until the next read. The kit's models
are not used, because some are empty stubs and the others OR each write into
the old word.

The Liberty views of the macros have a typical corner only. Their timing is
derated by 10% in every mode and corner, and every figure that rests on it
is an estimate.
