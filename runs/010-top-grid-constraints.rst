010: top power grid and flow constraints, judged at global routing
==================================================================

The top was run again from its power grid and its flow constraints, on the netlist of run 008, through placement, the tree and global routing. The detailed route of run 008 was dropped.

Power grid
----------

Our drop analysis of run 008 (``make ir-sum``, activity 0.2) found 140 mV at the north partitions' VDD pins and 123 to 124 mV at the south ones. Each partition pin is a conductor in that analysis, and a partition draws its current at the middle of each of its pins, so the drop came from the grid. The TopMetal2 strap of each net nearest the edge carried the feed points, and none of them reached the partitions' pins: VDD south and VSS north lay in the margins, VSS south too, and VDD north overlapped the pins' ends by 0.52 um, where pdngen left 321 vias out (PDN-0110). All current took the three TopMetal1 straps that run the whole height of the die, in the west and east margins and the channel.

The grid was redesigned on a copy of the placed database of run 008, one change at a time, with the same analysis:

.. list-table:: Worst drop at 1.25 times the power, own analysis on the placement of run 008, feed points wholly over a row (mV)
   :header-rows: 1

   * - TopMetal2
     - TopMetal1
     - stacks
     - VDD top, partitions
     - VSS top, partitions
   * - 8 um, pitch 25.2
     - 8 um
     - full
     - 19.5, 13.7 to 14.4
     - 25.4, 20.2 to 20.3
   * - 17 um, pitch 50.4, offset 8.5
     - 2.2 um
     - full
     - 31.6, 13.9 to 15.9
     - 24.6, 15.8
   * - 17 um, pitch 50.4, offset 8.5
     - 8 um
     - full
     - 21.4, 12.0 to 13.0
     - 19.8, 15.3 to 15.4
   * - 17 um, pitch 50.4, offset 8.5
     - 8 um
     - four cuts a row
     - 26.4, 12.1 to 13.3
     - 19.8, 15.3
   * - 17 um, pitch 50.4, offset 7.0
     - 8 um
     - four cuts a row
     - 17.9, 12.0 to 12.7
     - 20.2, 15.3 to 15.4

The partitions' figures include their own drop. Full via stacks under 8 um straps are 7.7 um wide on Metal1 to Metal5, four times the old ones, and would have stood across about half of the spine's north-south tracks (7.7 um in every 15.12 um). With the offset of 8.5 um the south VDD strap missed the margin's TopMetal1 stubs by 1 um, and the south margin's cells hung on their Metal1 rails (21 mV before scaling). The last row was kept (flow/top_pdn.tcl, flow/top_power_sources.tcl, doc/floorplan.rst). pdngen now places every TopMetal1 to TopMetal2 via. On this run's global route:

.. code-block:: text

   PASS VDD top: 18.62 mV at 1.25 times the power (1.552%, limit 2.0%), at u_decision_gather/_1252_
   PASS VDD u_part2: 12.75 mV at 1.25 times the power (1.063%, limit 2.0%), the top's 9.22 at the pins and the partition's 0.98
   PASS VSS top: 20.71 mV at 1.25 times the power (1.726%, limit 2.0%), at clkbuf_0_u_egress_packer/g_call[52].call_clk
   PASS VSS u_part0: 15.42 mV at 1.25 times the power (1.285%, limit 2.0%), the top's 11.59 at the pins and the partition's 0.74
   ir_sum: 10 passed, 0 failed

The top's share at the partitions' pins is 0.90% (VDD) and 1.21% (VSS) after scaling. The top's own cells in the spine drop 1.24% and 1.38% before scaling, over the level's 1.0% share, though the sum stays under 2%.

Flow constraints
----------------

Sign-off holds ``test_mode`` and ``scan_en`` by case analysis in each of its modes, so it times no path from either port. The flow mode now drops those paths with one false path and keeps the shift paths through the scan muxes (constraints/prx_top.sdc). The input delays against ``hclk`` and ``tdm_clk`` and the cuts between clocks that run 008 added for these ports are gone. SKIP_INCREMENTAL_REPAIR is no longer set.

Tree and global routing
-----------------------

The trunk and taps came out as in run 008 (nine trunk buffers, taps padded with 2 to 13 buffers, 1,327 leaf buffers). The repair after the tree found one setup miss in the flow constraints and ended at +0.260 ns, with 228 hold buffers. Global routing converged with no overflow:

.. code-block:: text

   Metal2          155856         53172           34.12%             0 /  0 /  0
   Metal3          329852        111959           33.94%             0 /  0 /  0
   Metal4          277617         47385           17.07%             0 /  0 /  0
   Metal5          389015         77126           19.83%             0 /  0 /  0
   Total          1152340        289642           25.14%             0 /  0 /  0

Its repair then ran: 30 buffers for slew, fanout and capacitance, no setup miss with the global route's parasitics, and one hold buffer of 96 endpoints before it stopped (RSZ-0064). Antenna repair took 87, then 20, then 0 violations. Standard cells take 420,838 um2.

.. list-table:: func, placement parasitics, after global routing
   :header-rows: 1

   * - figure
     - run 008
     - run 010
   * - WNS, TNS (slow)
     - -0.397, -0.769 ns
     - -0.388, -0.388 ns
   * - worst hold (fast, slow)
     - +0.063 ns
     - -0.141, +0.100 ns
   * - flow constraints, WNS
     - -2.25 ns (TNS -567 ns)
     - -0.388 ns

The paths from ``egr_ready`` into the packer's clock gates now have +0.297 and +0.410 ns. The one miss left is the packer's 16-level path from ``check_call[1]`` to ``load_start[0]``. The hold misses are the AHB outputs ``ahb_hresp`` (-0.141 ns) and ``ahb_hreadyout`` (-0.108 ns) at the fast corner: their registers sit on the ungated root of the ``hclk`` tree, 0.37 ns before the ``hrdata`` registers behind the read gate, whose arrival sets the port budget.

``make clock-tree`` on this route, with the partition's final database:

.. code-block:: text

   PASS insertion: 4.646 ns at u_egress_packer/g_call[65].call_start[2]$_DFF_P_/CLK (limit 5.1)
   FAIL skew: 0.993 ns, u_egress_ring/u_ring1/g_narrow.u_macro/A_BIST_CLK at 3.384 to u_egress_packer/g_call[65].call_start[2]$_DFF_P_/CLK at 4.378 (limit 0.7)
   INFO spread top: 0.613 ns over 2547 flops, 3.765 to 4.378
   PASS balance: 0.166 ns between the groups' centres (u_part0 4.072, u_part1 4.237, u_part2 4.073, u_part3 4.155, top 4.071) (limit 0.25)
   FAIL lead u_egress_ring/u_ring0/g_narrow.u_macro: +0.494 ns over 32 read registers, least +0.452 (limit 0.1)
   FAIL lead u_egress_ring/u_ring1/g_narrow.u_macro: +0.610 ns over 32 read registers, least +0.602 (limit 0.1)
   FAIL lead u_part0/u_coef0/g_wide.u_macro: +0.199 ns over 64 read registers, least +0.111 (limit 0.1)

The leaf padding delays a ring SRAM's ``A_CLK`` against its read registers, but its ``A_BIST_CLK`` stays on the tap's net, 0.6 ns earlier. That pin sets both the flat skew and the rings' lead. The leads of the partitions' ``u_coef0`` come from the partition's views.
