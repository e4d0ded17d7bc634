002: first placement of the partition
=====================================

The first run of prx_part through placement on its RTL, with the derived outline, the turned banks, the grid of run 001, scan replacement and chain stitching.

.. code-block:: text

   Core sized to 1641.60 x 1028.16 um for 322707 um2 of cells and 530027 um2 of macros
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 1656.960 1043.280 ) um
   [INFO IFP-0104] Effective utilization:                0.512

The netlist had 24,045 logic cells without buffers and ties and 2,749 flops. The utilisation that the floorplan tool prints leaves out the scan growth, which the sizing counts. The outline was set by the area at the aspect limit (1.597). Global placement ended at an overflow of 0.19 with a routability weighting, and repair added about 450 buffers.

Placed timing with the func constraints at the slow corner was +0.709 ns with no failing endpoint. The twenty worst paths all run from an SRAM's A_DOUT to its read register, through one buffer, arriving at 7.15 ns. Hold at the fast corner was -0.192 ns before any tree or hold repair.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS, TNS (slow, func)
     - +0.709 ns, 0
   * - worst hold (fast, slow)
     - -0.192 ns, -0.469 ns
   * - placed cell area
     - 403,633 um2

Nothing was changed as a result. The RTL has shrunk since (run 005), and the outline followed it without an edit.
