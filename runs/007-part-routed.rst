007: partition padded tree, routing and routed repair
=====================================================

The partition of run 005 was taken from placement to GDS and views. The stock tree spread the register arrivals over 0.53 ns (run 006), so flow/clock_balance.tcl now pads the early leaves after the tree, and the port budgets are read again after that, before timing repair (flow/post_cts.tcl). Hold is repaired to 0.08 ns at both corners.

Tree
----

.. code-block:: text

   clock balance: latest 2.667 ns, 120 nets padded
   clock balance: latest 2.667 ns, 21 nets padded
   clock balance: latest 2.667 ns, 22 nets padded
   clock balance: latest 2.667 ns, 13 nets padded
   clock balance: latest 2.667 ns, 0 nets padded
   clock balance: 176 buffers
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 620 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 421 hold buffers.

The tree builder's own ``-balance_levels`` gave the same arrivals as the stock tree, to the picosecond, so it is not used.

Routing
-------

Global routing ended without overflow (Metal2 51%, Metal3 51%, Metal4 24%, Metal5 16% of the derated capacity). It added 61 hold buffers and 96 diodes. Detailed routing took 18 minutes on eight threads and ended with no violation and no antenna violation.

The first final stage still broke five things. Hold into ``u_dline`` missed by 0.029 ns at the fast corner (``u_ctrl/line_address[7]`` to the SRAM's address, whose hold time there is 0.25 ns). One SRAM address pin broke its slew limit, two cells drove nine pins against the kit's fanout limit of eight, and ten SRAM read data pins broke their 0.06 pF limit. With the extracted parasitics the padded leaves also came out early: the registers spread over 0.41 ns at the slow corner.

flow/route_repair.tcl (``make part-repair``) was run twice on the routed database, with the parasitics of the last final stage. It pads the clock leaves once more, runs repair_design and hold and setup repair, locks every cell that kept its master and place, legalizes, strips the wires of every changed net and routes them again, repairs antennas and refills.

.. code-block:: text

   first round
   clock balance: latest 2.428 ns, 43 nets padded
   [INFO RSZ-0038] Inserted 9 buffers in 13 nets.
   [INFO RSZ-0032] Inserted 51 hold buffers.
   routed repair: 206 nets changed, 103 lose their wires
   second round
   clock balance: latest 2.436 ns, 6 nets padded
   [INFO RSZ-0038] Inserted 1 buffers in 5 nets.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   routed repair: 30 nets changed, 15 lose their wires
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The first round left one antenna violation and a new slew miss on ``A_BIST_WEN`` (1.38 ns against 0.6). The second round added a repair_antennas step, and both went away.

Results
-------

Timing is the flow's final report (flow constraints, one extraction, both corners). Arrivals are from flow/report_clock.tcl with the final SPEF, from the clock pin through the port's buffer to the register clock pins.

.. list-table::
   :header-rows: 1

   * - figure
     - tree (placement)
     - first route
     - after two repairs
   * - WNS, TNS (slow)
     - +0.449, 0
     - +0.467, 0
     - +0.429, 0
   * - worst hold
     - +0.081 ns
     - -0.029 ns
     - +0.079 ns
   * - register arrivals, slow
     - 2.38 to 2.67 ns
     - 2.02 to 2.43 ns
     - 2.17 to 2.44 ns (0.27)
   * - register arrivals, fast
     - 1.10 to 1.33 ns
     -
     - 0.97 to 1.11 ns (0.14)
   * - SRAM clock against its readers, slow
     - -0.09 to +0.07 ns
     -
     - -0.08 to +0.02 ns
   * - design-rule misses (slew, fanout, cap)
     -
     - 1, 2, 10
     - 0, 1, 4
   * - router violations, antennas
     -
     - 0, 0
     - 0, 0

Standard cells take 433,758 um2 (39.5% of the core), and 963,785 um2 with the SRAMs (59.2%). The area column of runs.csv gives the standard cells. The insertion from the clock pin is at most 2.44 ns at the slow corner.

Misses left: ``u_bist/test_pattern[1]`` drives nine pins, and four SRAM read data pins (``u_coef1`` A_DOUT[55], [34], [57] and ``u_coef0`` A_DOUT[3]) load 0.07 to 0.08 pF against 0.06. repair_design on the routed database reports EST-0027 and works from wire-load estimates, so it does not see these routed loads. A buffer beside each such pin would cost the read path about 0.1 ns, inside the 0.43 ns of slack.

The views were written from 6_final.odb with constraints/prx_part.views.sdc (func without a driving cell), one corner a session (flow/part_views.tcl). Their clock tree arcs at ``core_clk`` (rising) are 1.85 to 2.12 ns at the slow corner, 1.20 to 1.40 ns typical and 0.86 to 1.00 ns fast, lower than the arrivals above since no buffer drives the pin.

.. image:: prx_part_routed.png
