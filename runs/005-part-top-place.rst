005: partition and top placed on the current RTL
================================================

Both levels run through placement with every change of runs 001 to 004, the partition first and the top on the partition's placement abstract, one corner per timing view.

.. code-block:: text

   Core sized to 1602.24 x 1016.82 um for 293697 um2 of cells and 530027 um2 of macros
   Scan chain 0 on core_clk: 666 flops
   Die sized to 3335.52 x 2396.52 um with a spine of 272.16 um
   Scan replacement: 3212 flops swapped, 62 left plain on clocks without chains
   Scan chain 16 on core_clk: 2547 flops

.. list-table::
   :header-rows: 1

   * - figure
     - ``prx_part``
     - ``prx_top``
   * - logic cells, without buffers and ties
     - 20,813
     - 11,376
   * - outline
     - 1617.60 x 1031.94 um
     - 3335.52 x 2396.52 um
   * - WNS, TNS (slow, func)
     - +0.695 ns, 0
     - +0.863 ns, 0
   * - worst hold (fast)
     - -0.218 ns
     - -0.776 ns
   * - placed cell area
     - 375,105 um2
     - 325,369 um2
   * - floorplan check
     - 13,817 passed, 0 failed
     - 16,767 passed, 0 failed

At both levels the worst paths are the SRAM read paths (the macro's access and one buffer, 7.0 to 7.2 ns). The top's worst logic path, in the egress packer, has 15 levels and 0.87 ns to spare. flow/ci_place.sh passes in all three modes. Sign-off's early run passes lock, sdc, constrained and exceptions on both placed databases, in a configuration that gives the partition's ports their 40% budget.

The floorplan check fails, as it should, on tests/cases/floorplan_bad/ applied to this partition, with 11 failures: both settings, bank 1's orientation, place and three supply pins, a cell in a halo, the moved pin and the broken chain.

.. image:: prx_part_placed.png

.. image:: prx_top_placed.png

Not run: the clock tree, routing, and any hold repair. The top's figures rest on the partition's placement abstract with ideal clocks and are estimates.
