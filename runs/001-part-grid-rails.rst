001: partition grid stops on unconnected rails
==============================================

The first partition grid had Metal5 straps 2.0 um wide, a VDD and a VSS strap every 30.24 um (offset 7.56 um, 13.12 um apart), beside the Metal1 rails and the TopMetal1 straps. pdngen stopped at the floorplan stage:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (7.6800, 793.5800) - (1609.9200, 824.2600) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (201.1200, 7.3400) - (1416.4800, 793.5800) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (794.4000, 824.2600) - (1190.8800, 1020.8200) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

A channel is a region where a rail has no via at all to the layers above. Without the Metal5 straps the same grid built cleanly, and with VDD straps alone the failures shrank to bands round the VSS rails that lay under a VDD strap. On this kit Metal5 runs east to west like the rails, so a strap covers a whole rail and blocks every via stack from that rail to TopMetal1. Straps centred on rails of their own net failed too, so pdngen makes no stack through a strap either. Straps 2.0 um wide between two rails also failed, and 1.2 um ones passed. The technology LEF asks for two cuts into any Metal5 wire of 1.4 um or more (MINIMUMCUT 2 WIDTH 1.4), which we take to be the reason, although we did not isolate it.

We now draw the Metal5 straps 1.2 um wide and centred between two rails (offset 1.29 um, 2.58 um apart, a pair every 30.24 um). The rails' stacks pass beside them. Every variant below was built on the partition's floorplan of run 005, with the rest of flow/part_pdn.tcl unchanged.

.. list-table::
   :header-rows: 1

   * - Metal5 straps
     - result
   * - 2.0 um, offset 7.56, 13.12 apart
     - PDN-0179, VSS rails open
   * - the same, VDD straps only
     - PDN-0179, VSS rails under the straps open
   * - 2.0 um, centred on rails of their own net
     - PDN-0179, both nets open
   * - 1.2 um, centred on rails of their own net
     - PDN-0179, both nets open
   * - 2.0 um, between rails
     - PDN-0179, both nets open
   * - 1.2 um, between rails
     - grid built, 704 of 704 SRAM supply pin shapes reached

The straps' current capacity and the drop have not been analysed.
