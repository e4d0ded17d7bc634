006: first clock tree of the partition
======================================

A trial of the steps after placement on the partition of run 005, to try the settings for the tree and flow/post_cts.tcl. The stock tree ran with clusters of 8 and 100 um between root buffers, and the hook then read the constraints again with the tree built and repaired timing:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 76 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 239 sinks.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 359 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 233 hold buffers.

Timed by flow/report_place.tcl with propagated clocks and placement parasitics (``make part-timing PRX_STAGE=4_cts``):

.. list-table::
   :header-rows: 1

   * - figure
     - placed (005)
     - after the tree
   * - WNS, TNS (slow, func)
     - +0.695 ns, 0
     - +0.401 ns, 0
   * - worst hold, fast and slow
     - -0.218, -0.524 ns
     - +0.029, +0.049 ns
   * - register clock arrival, slow
     - ideal
     - 2.04 to 2.54 ns

The register arrivals spread over 0.50 ns at the slow corner, against the 0.35 ns that the specification's skew split leaves inside a partition, and the SRAM clock pins' lead was not measured. Nothing was changed after this run; the tree is the next piece of work.
