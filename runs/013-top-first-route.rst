013: the top routed for the first full pass, and its whole sign-off run
=======================================================================

This run takes the top of run 012 (commit ``4980adb``, RTL at ``5f5ca33``) from global route to GDS and runs ``signoff run signoff/prx_top.toml --record`` on it, however dirty, so that every miss is known. The partition is that of run 009, whose whole sign-off run (``signoff run signoff/prx_part.toml --record``, this session) is OPEN on its mutant draw alone, 27 groups passing.

Route
-----

A first route with the stock settings ran six router iterations in 2 h 25 min and stalled: 26,053, 12,082, 12,504, 7,674, 6,502 and 6,074 markers, the later iterations 26 minutes each with under three of eight threads busy. We stopped it. Global routing had no overflow, but its guides were densest in the spine between x = 1,750 and 2,300 um, and 2,885 of the cells there belong to the egress packer, with 809 of the decision gather beside them.

For this pass the router stops after its iteration 2 (``DETAILED_ROUTE_END_ITERATION = 2``, on twelve threads, 38 minutes) and the antenna rounds after it are skipped, since each would route the whole spine again. The router's report places 8,780 of its 12,504 markers (70%) between x = 1,750 and 2,250 um, so the packer's density is the cause.

.. code-block:: text

   5_2_route.log   Number of violations = 12504 (iteration 2)
   markers by x    1750-2000 um: 3153   2000-2250 um: 5627   elsewhere: 3724
   markers by layer  Metal2 6039  Metal3 2679  Metal4 1791  Metal5 1993

The merge of the final GDS also needed the partition's GDS among the flow's extra GDS files, which the top's configuration now names.

Sign-off
--------

``SIGNOFF FAIL prx_top``: 20 groups pass, nine fail and ``levels`` is open.

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - bench, coverage, mutants
     - pass: 7 runs, 96.5% lines, 95.1% branches, 27 of 30 and 14 of 20 caught
   * - gatesim
     - pass: every run on the final netlist, memory BIST of all 18 SRAMs through the TAP among them
   * - equiv, rtl, size, sdc, constrained, exceptions, corners, parasitics
     - pass
   * - placement, macros, grid
     - pass
   * - power
     - pass: 53.16 mW at the workload, 40.90 mW of it the four partitions
   * - ir
     - pass: 0.193% (2.32 mV) on VDD and 0.18% on VSS at the workload's power
   * - structure
     - fail: ``ahb_htrans[0]`` unread; now listed with its reason, and the group passes with ``--only`` (``build/signoff/top_cross``)
   * - crossings
     - fail: the entries named registers by their RTL names; renamed after the final netlist, all 14 items pass with ``--only``
   * - routing
     - fail: 10,511 markers, 5,033 shorts
   * - drc
     - fail: 1,878 markers on Metal2 to Metal5
   * - lvs
     - fail: 514 shorts, and two wires touching a ring SRAM's inner Metal2
   * - antenna
     - fail: 5 nets, worst ratio 667.6 against 200
   * - slack
     - fail: setup -4.319 ns at the slow corner in func and mbist (133 endpoints, the packer's selects), hold -0.455 ns (7 endpoints); shift meets setup by 2.76 ns
   * - clocks
     - fail: clock-pin slew 542 ps at the typical corner on 119 pins of the AHB slave's gated clock
   * - electrical
     - fail: slew, capacitance and fanout, mostly in the packer (see signoff/pending)
   * - levels
     - open: the partition's run is OPEN

Each miss stands in signoff/pending with its figure and cause. The setup miss is new against run 012 (+0.58 ns with global-route parasitics). The worst path, ``pick_call`` to ``check_start``, now has nets of 100 to 346 fF in the unfinished spine route, and a ``sg13g2_nand3_1`` driving 209 fF takes 3.0 ns with a 2.9 ns slew.

Our own checks
--------------

On the final netlists and sign-off's outputs of both levels: the four-state check passes on both netlists (no control output unknown 1,000 core cycles after reset), the scan shift passes all 19 chains of the top with the partitions' chains, the outline check passes, and the summed drop is at most 0.242% (VDD, at 1.25 times the workload's power) against 2%, 0.151% at a partition's pins. The flat timing and clock-tree scripts first failed here on their own merge of the two levels' SPEF. It joins instances with '/' and escapes the '/' of flat names, but kept the header's divider, and sign-off's extraction writes '|', so 166,840 drivers inside the partitions went unannotated. The merge now writes '/' as the divider. The flat timing script's own annotation check failed those sessions, as it should.

With the merge mended, ``make flat-timing`` passes 10 of 18 items: setup -4.445 ns and hold -0.501 ns at the slow corner in func and mbist, and hold -0.171 ns at the fast corner in every mode, all in the egress packer; shift meets setup by 0.546 ns. ``make clock-tree`` passes 19 of 26: flat insertion is 5.80 ns and skew 2.07 ns, both at the top's packer registers (3.42 to 5.49 ns), the taps' balance is 0.69 ns, each partition spreads 0.26 to 0.27 ns, and coefficient bank 0's SRAM clock leads its read registers by 0.22 ns in every partition against the 0.1 ns share.

Next
----

The packer needs room or fewer wires before the top can route clean: a lower placement density in its region, or its 240-way selects pipelined and spread. Then a full route, antenna repair, the routed repair round and an ECO from sign-off's extraction, as the partition had.

.. image:: prx_top_routed.png
