Scan port budget
================

The first placement of the real RTL ran with the solve step as an empty
module, which was not written yet. Every failing endpoint was an SE pin fed
by ``scan_en``:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_index.u_wbuf.data_q[165]$_DFFE_PP_
   400.0  413.9 v input external delay
   ...
    55.5  860.4 v load_slew6405/Y (BUFx6f_ASAP7_75t_L)
           -48.0   slack (VIOLATED)

The constraints gave the scan ports 0.4 ns of outside delay on every clock.
``scan_en`` reaches all 15,000 scan flops and every clock gate, and the tree
that repair built for it, 17 inverters and buffers deep, did not fit in the
rest of the 909 ps cycle. The scan ports stand still in functional
operation, and at the 10 ns shift clock any budget fits, so the outside
delay of the scan ports was cut to 0.1 ns.

.. list-table::
   :header-rows: 1

   * - Scan port delay
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - 0.4 ns
     - -48.0
     - -4,588
     - ``scan_en`` to SE pins in ``u_index``
   * - 0.1 ns
     - 42.6
     - 0
     - none failing

The tree that repair builds for ``scan_en`` before the clock tree is still
a chain of inverters rather than a balanced tree. The clock tree stage has
not been run, so its delay there is unchecked.
