008: top clock trunk, tree and global routing
=============================================

The top was placed again against the views of the routed partition (run 007), whose pins had moved from the placement abstract's, and its clock was built with our own trunk (flow/top_clock_trunk.tcl, flow/top_clock_pad.tcl, doc/clocking.rst). The tree builder worked below the band taps only.

Trunk and taps
--------------

.. code-block:: text

   Trunk tap part_west at x 571.0 um, 2 sinks
   Trunk tap band_0 at x 745.4 um, 110 sinks
   Trunk tap band_1 at x 1293.8 um, 233 sinks
   Trunk tap band_2 at x 2023.7 um, 293 sinks
   Trunk tap part_east at x 2763.3 um, 2 sinks
   Trunk tap band_3 at x 2857.6 um, 7 sinks
   Trunk: 9 buffers
   clock balance: block latency 1.912 ns
   tap padding: clktap_band_0 gets 12 buffers of 0.168 ns
   ...
   clock balance: latest 4.197 ns, 307 nets padded
   clock balance: latest 4.197 ns, 249 nets padded
   clock balance: latest 4.197 ns, 70 nets padded
   clock balance: latest 4.197 ns, 2 nets padded
   clock balance: latest 4.197 ns, 1 nets padded
   clock balance: latest 4.197 ns, 0 nets padded
   clock balance: 1270 buffers

The first try counted the TAP's falling-edge registers at half a period plus their latency, so the goal rose in every round (4.20, 4.50, 4.90 ns) and the run was stopped. Arrivals now take the earlier of a pin's rise and fall, and the first round's latest register stays the goal. The taps took 1 to 16 buffers each, since the top's own trees are 1.5 to 2 ns shorter than the partitions' inner trees.

The tree builder balances gated branches coarsely here too: band 2 spread from 2.86 to 4.03 ns before the leaves were padded, which took 1,270 buffers.

Arrivals after the tree
-----------------------

From flow/report_clock.tcl with placement parasitics, from the ``core_clk`` port. A partition's registers are its pin's arrival plus the least and most clock tree arcs of its view.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - top registers
     - 3.87 to 4.32 ns
     - 1.84 to 2.24 ns
   * - partition pins, west and east
     - 2.58, 2.18 to 2.24 ns
     - 1.30, 1.31 to 1.36 ns
   * - partition registers
     - 3.90 to 4.69 ns
     - 2.10 to 2.34 ns
   * - flat spread, with SRAMs
     - 0.82 ns
     - 0.50 ns
   * - ring SRAMs against their readers
     - +0.03 to +0.10 ns
     - +0.02 to +0.05 ns

The insertion stays under the 5.1 ns limit (4.69 ns at most), but the flat spread at the slow corner misses the 0.7 ns budget. The leaf trim padded the west partitions' shared pin net with an ``sg13g2_buf_2``, which drives two partition pins 136 um away and overshot by 0.3 ns. Pads in front of a partition pin are ``sg13g2_buf_16`` from now on.

Timing after the tree (func, slow, placement parasitics): WNS -0.397 ns, TNS -0.769 ns, worst hold +0.063 ns at the fast corner. The worst paths run from ``egr_ready`` to the packer's clock gate enables, whose clock arrives before the registers' mean, and through the packer's 16 levels from ``check_call[0]`` to ``load_start[1]``. The tree step's repair inserted 134 hold buffers and could not repair all setup misses (RSZ-0062).

Global routing
--------------

Diodes went beside the partitions' inputs and the gates that their outputs drive before global routing (flow/top_antennas.tcl, 892 cells). With the partition's layer adjustments global routing did not converge in 30 rounds, nor in 30 more with the clock nets' non-default rule dropped. The overflow lay along the band under ``u_egress_ring.u_ring0`` and at its west edge, where every horizontal wire to the east ports and the rings passes in the bands above and below the two SRAMs. The adjustments had not changed at first, since the floorplan stores them in the database. They are now set again before global routing at the top (flow/top_antennas.tcl). 0.3 on Metal3 and 0.1 on Metal5 still left 15 spots of 1 to 3 tracks at the ring's west edge after 20 rounds, and 0.5, 0.15, 0.1 and 0 on Metal2 to Metal5 routed without overflow:

.. code-block:: text

   Metal2          147840         53110           35.92%             0 /  0 /  0
   Metal3          329849        107766           32.67%             0 /  0 /  0
   Metal4          267241         42560           15.93%             0 /  0 /  0
   Metal5          388758         70785           18.21%             0 /  0 /  0
   Total          1133688        274221           24.19%             0 /  0 /  0

The repair at global routing then worked on 4,276 endpoints at -26 ns in the flow constraints and made no progress in 1,100 iterations. The flow mode leaves ``test_mode`` and ``scan_en`` free with an input delay on each of ``core_clk``, ``hclk`` and ``tdm_clk``, and between clocks with no common period the timer paired edges microseconds apart. constraints/prx_top.sdc now cuts those paths in the flow mode only, which took the flow's TNS from -85,015 to -567 ns. What is left there is ``scan_en`` into 2,547 scan enables at the functional period (-2.25 ns), which shift mode times at 40 ns.

Global routing was then run without its repair (SKIP_INCREMENTAL_REPAIR), with the first of those cuts in place. It repaired antennas (95, 32, then 1 violation, 36 diodes). In func at the slow corner, with placement parasitics, setup stands at -0.397 ns (TNS -0.769) and hold at +0.063 ns, as after the tree. In the flow constraints hold misses by 0.038 ns at three endpoints. Standard cells take 416,263 um2.

.. image:: prx_top_tree.png

Detailed routing
----------------

Detailed routing started from this global route on eight threads. Its first pass took six minutes and left 16,185 violations, most of them shorts on Metal3 (4,755) and Metal2 (2,457) and Metal2 spacing (2,688), against 18 in the partition, and the second pass left 5,140. The lower Metal3 adjustment that cured the overflow packs Metal3 densely. The run had not finished when this record was written, so the top has no GDS yet. If the router does not converge, the next try is a density cap or a soft blockage in the register band under the rings, with the partition's adjustments restored on Metal2 and Metal3.
