011: ring SRAM BIST clocks on their A_CLK nets
==============================================

Run 010 was repeated from the tree with one change after the leaf padding (flow/top_post_cts.tcl, doc/clocking.rst): each ring SRAM's ``A_BIST_CLK`` moves onto the net that drives its ``A_CLK``, which the padding had delayed against the SRAM's read registers.

.. code-block:: text

   clock balance: 1327 buffers
   bist clock: u_egress_ring/u_ring0/g_narrow.u_macro/A_BIST_CLK moved to u_egress_ring/u_ring0/clkpad_net_1312_u_egress_ring_u_ring0_g_narrow_u_macro11145
   bist clock: u_egress_ring/u_ring1/g_narrow.u_macro/A_BIST_CLK moved to u_egress_ring/u_ring1/clkpad_net_1327_u_egress_ring_u_ring1_g_narrow_u_macro11160

A first try padded ``A_BIST_CLK`` until its arrival reached ``A_CLK``'s, and found them level in the tree step's session, so it added nothing. A pass that padded the AHB port registers towards their mean arrival was tried on run 010's database and dropped: at the slow corner the ``hrdata`` registers are the early ones, while at the fast corner ``hresp`` and ``hreadyout`` are, so padding at the slow corner would have worsened the fast corner's output hold.

Clock
-----

``make clock-tree`` on this route, with the partition's final database and the top's placement parasitics:

.. code-block:: text

   PASS insertion: 4.645 ns at u_egress_packer/g_call[65].call_start[2]$_DFF_P_/CLK (limit 5.1)
   PASS skew: 0.612 ns, u_egress_packer/g_send_word[3].stored[28]$_DFF_P_/CLK at 3.765 to u_egress_packer/g_call[65].call_start[2]$_DFF_P_/CLK at 4.377 (limit 0.7)
   PASS spread u_part0: 0.259 ns over 2664 flops, 3.942 to 4.201 (limit 0.35)
   INFO spread top: 0.612 ns over 2547 flops, 3.765 to 4.377
   PASS balance: 0.166 ns between the groups' centres (u_part0 4.072, u_part1 4.237, u_part2 4.073, u_part3 4.155, top 4.071) (limit 0.25)
   PASS lead u_egress_ring/u_ring0/g_narrow.u_macro: +0.064 ns over 32 read registers, least +0.022 (limit 0.1)
   PASS lead u_egress_ring/u_ring1/g_narrow.u_macro: -0.002 ns over 32 read registers, least -0.010 (limit 0.1)
   FAIL lead u_part0/u_coef0/g_wide.u_macro: +0.199 ns over 64 read registers, least +0.111 (limit 0.1)
   clock_tree: 22 passed, 4 failed

The four misses are the partitions' ``u_coef0``, one for each instance, from the partition's own tree. The flat skew is now set by the top's own registers, which spread over 0.612 ns against the 0.3 ns that the leaf trim aims for.

Timing and routing
------------------

Global routing again had no overflow (25.32% of the tracks in use). Its repair met setup with the global route's parasitics (from -0.423 to +0.020 ns, one cell resized) and inserted 107 hold buffers for 108 endpoints. Antenna repair took 87, 24, then 0 violations. Standard cells take 421,593 um2.

.. list-table:: Placement parasitics after global routing
   :header-rows: 1

   * - figure
     - run 008
     - run 010
     - run 011
   * - WNS, TNS (func, slow)
     - -0.397, -0.769 ns
     - -0.388, -0.388 ns
     - -0.514, -0.514 ns
   * - worst hold (func, fast)
     - +0.063 ns
     - -0.141 ns
     - +0.057 ns
   * - WNS (flow constraints)
     - -2.25 ns
     - -0.388 ns
     - -0.514 ns

The one setup miss is the packer's 16-level path from ``check_call[1]`` to ``load_start[0]``, which the global route's parasitics meet by 0.020 ns. The paths from ``egr_ready`` into the packer's clock gates have +0.245 ns and more. The AHB output holds were repaired at global routing this time. ``clkbuf_3_6_0_u_ahb_slave/read_clk`` drives 20 loads against the kit's fanout limit of 8, in this run and in run 010.

``make flat-timing`` on the same databases times the four partitions and the top together:

.. code-block:: text

   FAIL setup func/slow: WNS -0.690 ns, TNS -0.690 ns, worst at u_egress_packer/load_start[0]$_DFF_P_/D
   PASS hold func/slow: WNS +0.082 ns, TNS 0.000 ns, worst at u_part1/u_dline/g_wide.u_macro/A_DIN[60]
   PASS setup func/fast: WNS +2.444 ns, TNS 0.000 ns, worst at u_egress_packer/u_skid_gate/u_cell/GATE
   PASS hold func/fast: WNS +0.010 ns, TNS 0.000 ns, worst at u_part3/u_dline/g_wide.u_macro/A_DIN[60]
   PASS setup shift/slow: WNS +0.549 ns, TNS 0.000 ns, worst at u_part0/g_lane[3].u_lane/saturate_valid$_DFF_PN0_/RESET_B
   FAIL setup mbist/slow: WNS -0.690 ns, TNS -0.690 ns, worst at u_egress_packer/load_start[0]$_DFF_P_/D
   flat_timing: 16 passed, 2 failed

The packer's path reads ``start[check_call]``, a 256-way selection of four bits, between ``check_call`` and the gated ``load_start`` register. Registering ``start[pick_call]`` beside ``check_pending`` takes the selection off that path, and the ``quiet`` term that already guards ``check_pending`` against a write in between covers the new register too. This is an RTL change and has not been made.

``make ir-sum`` gives the same figures as run 010, within 0.4 mV:

.. code-block:: text

   PASS VDD top: 18.22 mV at 1.25 times the power (1.518%, limit 2.0%), at clkbuf_1_1__f_u_egress_packer/g_call[98].call_clk
   PASS VDD u_part2: 12.75 mV at 1.25 times the power (1.063%, limit 2.0%), the top's 9.23 at the pins and the partition's 0.98
   PASS VSS top: 20.71 mV at 1.25 times the power (1.726%, limit 2.0%), at clkbuf_0_u_egress_packer/g_call[52].call_clk
   PASS VSS u_part1: 15.45 mV at 1.25 times the power (1.288%, limit 2.0%), the top's 11.62 at the pins and the partition's 0.74
   ir_sum: 10 passed, 0 failed

.. image:: prx_top_grt.png
