Integration notes
=================

These notes are for the team that places ``prx_top`` in the concentrator's chip. The port behaviour is in the interface specification (doc/interface.rst), and the outline and grid in doc/floorplan.rst.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - enters at
   * - ``core_clk``
     - ``core_clk``
     - 8.47 ns
     - southwest corner, from the clock generator beside it
   * - ``hclk``
     - ``ahb_hclk``
     - 15.15 ns
     - north edge
   * - ``tdm_clk``
     - ``tdm_clk``
     - 61.03 ns
     - west edge
   * - ``tck``
     - ``jtag_tck``
     - 40 ns
     - south edge

The four clocks are asynchronous to one another, and every crossing inside the block is synchronized. In ``shift`` mode every clock runs at 25 MHz.

Port budgets count from the mean clock arrival at the block's port registers, not from the clock port. We therefore need the packet engine's clock (egress), the fabric's clock (AHB) and the framers' clock (highway) to reach the far-end registers with the latency that our port registers see. The clock-tree record in runs/ gives that latency per clock and corner. Outputs are driven from registers beside their pins, and ``egr_ready`` enters a skid buffer beside its pin.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
   * - AHB-Lite (``ahb_``)
     - ``hclk``
     - 6.8 ns
     - 6.8 ns
   * - highway (``tdm_``)
     - ``tdm_clk``
     - 27 ns
     -
   * - egress (``egr_``)
     - ``core_clk``
     - 3.8 ns
     - 3.8 ns
   * - test (``jtag_``, ``scan_``)
     - their clock
     - 40% of the period
     - 40% of the period

Every port is timed with an ``sg13g2_buf_4`` driver and a 20 fF load.

Resets
------

Each domain's reset is active low and asserted asynchronously. The core and highway resets are released inside the block through two-stage synchronizers. The AHB reset must be released in step with ``ahb_hclk``, as AHB-Lite requires, and the TAP reset with ``jtag_tms`` high, because the block takes both directly and times their release against their clocks. The clock must run while its reset is released. In ``test_mode`` the synchronizers are bypassed.

Power
-----

Supply comes from the chip's core ring through five VDD and five VSS taps on TopMetal2 along each of the north and south edges. Their coordinates are written beside the top's results (power_sources.txt) and in doc/floorplan.rst. The static drop limit of 2% per rail at 1.25 times the power-virus power is split into 0.6% inside a partition and 1.0% at the top, as doc/plan.rst derives, so the core ring must hold the taps at the nominal supply.

Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry power at the top, and inside the partitions the grid uses Metal5 and TopMetal1.

Test
----

- ``test_mode`` and ``scan_en`` are 0 in functional use.
- Scan uses 19 chains on ``scan_in[18:0]`` and ``scan_out[18:0]``. Chains 0 to 15 are the partitions' (chain ``4P + c`` is chain ``c`` of partition ``P``), 16 the top's ``core_clk`` flops, 17 its ``hclk`` flops and 18 its ``tdm_clk`` flops. The chain order is written beside each level's results (scan_chains.txt).
- The TAP's flops are on no chain. Memory BIST of all 18 SRAMs is started from the TAP (instruction ``MBIST_CTRL``) or over AHB, and its result read back through ``MBIST_STATUS``.
