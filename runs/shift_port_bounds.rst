Port constraints in the shift mode
==================================

The early sign-off check on the trial placement failed the ``sdc`` item in
the shift mode, because the specification's limits give the functional
ports a budget in the functional mode only, and the shift mode kept their
delays on the 10 ns clocks:

.. code-block:: text

   FAIL  sdc          20 of 22 items passed, 156 s
         fail input_delay/scan_shift: cfg_araddr[10], cfg_araddr[11], cfg_araddr[2]
         and 49 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.8] ns as
         written at SS); ...

Removing those delays in the shift mode moved the failure to the
``constrained`` item, because the D pins of the scan flops keep their setup
and hold checks with SE held at 1:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 183 s
         fail input_delay/scan_shift: 206 inputs have no set_input_delay: ...
         fail output_delay/scan_shift: 162 outputs have no set_output_delay: ...

Sign-off accepts a port whose paths a ``set_max_delay`` covers without
holding it to a budget, as it does for the reset pins. The shift mode now
keeps the functional port delays and bounds every path from a functional
input and to a functional output by the shift period, with the hold checks
kept. The same check on the placement of the complete RTL (c5410ac) gave:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 415 s
   PASS  constrained  19 of 19 items passed, 415 s
         note: timed by set_max_delay alone, with no port budget: rst_cfg_n, rst_core_n, rst_isp_n
   PASS  sdc          22 of 22 items passed, 415 s
   SIGNOFF PARTIAL eider_rtt (not signed off): 5 passed; ...

.. list-table::
   :header-rows: 1

   * - Shift-mode ports
     - ``sdc``
     - ``constrained``
   * - Functional delays on the 10 ns clocks
     - fail (4 port groups)
     - pass
   * - No functional delays
     - pass
     - fail (206 inputs, 162 outputs)
   * - Delays and a bound of one shift period
     - pass
     - pass

Clock gates with SE held at 1 pass no edge in OpenSTA, so the flow's own
timer leaves the gated registers untimed in the shift mode. Only sign-off's
full timing run, which has not been run yet, judges them there.
