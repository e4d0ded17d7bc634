003: top misses setup at the ring SRAMs
=======================================

The first top placement sized the spine to the ring SRAMs with their halos (253.26 um) and stood the rings in its middle. Setup failed at the slow corner:

.. code-block:: text

   wns_ns -0.590
   tns_ns -2.494
   path slack -0.590 arrival 8.470 levels 6 from u_egress_ring/u_ring1/g_narrow.u_macro/A_DOUT[9] to u_egress_ring/u_ring1/read_data[9]$_DFF_P_/D

The path runs through four wire buffers of 0.16 to 0.63 ns each and one placement buffer (the report then counted the clock port as a level too). The ring's 191.34 um and its two halos left 11 um of rows above and below it, so the placer had put all 32 of ring 1's read registers in the 30 um margin under the south partitions, between x = 2,210 and 3,320 um and about 1,090 um below the ring's pins.

We now keep a band of two halos (40 um) below the rings' pin edges for the read and egress registers, which makes the spine 272.16 um, and stand the rings a halo below the north row so the band lies under their pins. The ring paths then arrive at 7.0 ns through one buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - spine
     - 253.26 um
     - 272.16 um
   * - die
     - 3414.24 x 2400.30 um
     - 3414.24 x 2419.20 um
   * - WNS, TNS (slow, func)
     - -0.590 ns, -2.494 ns
     - +0.193 ns, 0
   * - worst path after
     -
     - ``u_egress_packer`` check_call[1] to load_start[3], 16 levels, 7.67 ns

Both runs used the partition abstract of run 002. The packer path had 0.19 ns of slack after the fix and 0.87 ns in run 005 with a new partition abstract and placement.
