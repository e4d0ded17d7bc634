012: top from synthesis with the packer's new register
======================================================

Run 011 left one setup miss in the egress packer, from ``check_call`` through the 256-way read of the packet starts to ``load_start`` (-0.514 ns with placement parasitics, +0.020 ns at global route). Commit ``5f5ca33`` reads the start in the same stage as the pending bit, so the path now ends in a register of its own. This run takes the top from synthesis through the tree to global route with the flow of run 011 unchanged, on the partition's views of run 009.

.. code-block:: text

   3_resizer.rpt       worst slack max 0.43     tns max 0.00
   5_1_grt             Total overflow 0 / 0 / 0
   5_global_route.rpt  worst slack max -0.76    tns max -0.90
   Startpoint: jtag_trst_n (input port clocked by tck)
   Endpoint: u_jtag_tap/tdo$_DFF_NN0_
   Startpoint: u_egress_packer/g_call[37].call_start[2]$_DFF_P_
   Endpoint: u_egress_packer/g_call[33].call_start[0]$_DFF_P_   -0.15 slack (VIOLATED)
   Startpoint: ahb_haddr[13] (input port clocked by hclk)
   Endpoint: u_ahb_slave/bridge_address[11]$_DFF_P_             -0.05 slack (VIOLATED)
   globalroute__timing__hold__ws -0.146129 (7 endpoints)

.. list-table::
   :header-rows: 1

   * - figure
     - run 011
     - run 012
   * - setup at placement
     - -0.514 ns
     - +0.43 ns
   * - setup at global route
     - +0.020 ns
     - -0.76 ns, TNS -0.90 ns
   * - hold at global route
     - +0.057 ns
     - -0.146 ns, 7 endpoints
   * - global-route overflow
     - 0
     - 0

The packer path of run 011 is gone. The worst path is now the recovery of the TAP's TDO register, which falls on the falling edge of ``jtag_tck``, from ``jtag_trst_n``. Since ``jtag_trst_n`` is taken directly and carries the TAP's 40% input budget, the reset has 4 ns to the falling edge, and the net across the spine takes longer. A TDO register without an asynchronous reset, or the TAP placed nearer the south edge where the test ports are, would remove it; neither is made yet. The packer's start registers and one AHB address bit miss by 0.15 and 0.05 ns, and seven hold endpoints miss by up to 0.146 ns because this run's global-route repair added no hold buffers. Not run: the clock-tree and IR scripts on this database, detailed routing.

.. image:: prx_top_grt012.png
