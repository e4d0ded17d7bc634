020: first whole sign-off run of the partition
==============================================

``signoff run signoff/prx_part.toml`` on the routed partition of run 007, with the RTL and bench of commit ``d9ee53e`` and later bench changes that touch only tests. The partition is tested in place as ``dut.u_part0`` to ``dut.u_part3`` by the top's bench.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 75 s
   PASS  crossings    6 of 6 items passed, 74 s
   FAIL  electrical   16 of 28 items passed, 119 s
           fail slew/func/slow_1p08V_125C: 17 pins over; worst u_coef1/g_wide.u_macro/A_DIN[29] 0.6395 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 10 pins over; worst u_coef1/g_wide.u_macro/A_DOUT[55] 88.82 fF (at most 64)
   PASS  slack        63 of 63 items passed, 123 s
   FAIL  clocks       12 of 15 items passed, 202 s
           fail slew/func/typ_1p20V_25C: 174.56 ps (at most 150), g_lane[2].u_lane/lane_total[12]$_DFF_P_/CLK; 5 of 2664 pins over
   PASS  gatesim      14 of 14 items passed, 259 s
   PASS  power        3 of 3 items passed, 308 s
   PASS  rtl          6 of 6 items passed, 330 s
   PASS  ir           2 of 2 items passed, 342 s
   FAIL  mutants      1 of 2 items passed, 361 s
           fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent, 1 set aside)
   PASS  lvs          11 of 11 items passed, 404 s
   PASS  drc          3 of 3 items passed, 879 s
   SIGNOFF FAIL prx_part (not signed off): 25 passed; failed: mutants, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner, every mode
     - +0.084 ns
   * - hold slack, fast corner
     - +0.048 ns
   * - clock latency at the slow corner, and skew
     - 2.21 ns, 0.26 ns
   * - power on the workload
     - 10.21 mW (clock 6.94 mW)
   * - static drop
     - 0.39 mV (0.033%, limit 0.6%)
   * - logic cells, placed cells, cell area
     - 20,768, 28,287, 433,758 um2
   * - DRC and router violations
     - 0 and 0
   * - coverage in place
     - 98.9% of lines, 96.7% of branches

The electrical misses come from the SRAM pins: slow edges into A_DIN and A_BIST_DIN, where hold delay cells drive the pins, and too much load on some A_DOUT nets of bank 1. The clock misses are five register clock pins behind small padding buffers that flow/clock_balance.tcl added. Both are for a scripted ECO on the routed database. The mutant draw of the partition alone leaves six survivors over all modules, listed in signoff/pending. The record check needs runs/signoff.csv, which a whole run with ``--record`` writes once the rest passes.

The partition's power is low because a partition works for about 14% of a frame at the highway's rate, and its clock tree is the largest consumer.
