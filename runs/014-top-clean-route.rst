014: the top routed clean, on the partition rebuilt after the BIST hold change
==============================================================================

Run 013 stopped the top's router after two iterations with 12,504 markers, 70% of them in the spine where the egress packer sat. This run finds the cause, routes the top clean, and takes both levels through their repair rounds, ECOs and whole sign-off runs again.

Cause
-----

We measured the placed and clock-tree databases of run 013 in bins of 250 um along the spine.

- The top's cells fill about half of the spine, but at the kit's density of 0.65 the placer packed the packer to 0.66 between x = 1,000 and 1,500 um and left the spine's west end at 0.31.
- The tree builder then gave each of the packer's 256 five-register gated nets a root and leaf buffers of its largest size, 768 ``sg13g2_buf_16`` on those nets alone. The cell area rose from 327,000 to 417,000 um2 between placement and the tree, all of it inside the placed spine.
- The router's first iteration left 26,053 markers.

The AHB slave's address registers also sat in the north margin, 1,050 um from the spine, with the buffer of their gated clock left in the spine (542 ps of clock-pin slew in run 013).

Probes
------

Each probe ran from the stage that it changed on six threads, in a folder of its own. Probes a to e stopped the router after its first iteration; f routed in full. The densities are the top's cell area over the spine's 272 um in bins of 250 um, the rings' part included.

.. list-table::
   :header-rows: 1

   * - probe
     - change
     - densest 250 um bin after the tree
     - markers after the first iteration
   * - run 013
     - none
     - 0.66 placed (not measured after the tree)
     - 26,053
   * - a
     - placement density 0.50
     - 0.53 placed, 0.76 after the tree
     - not reached: hold buffers after global routing found no legal site beside the AHB registers in the north margin
   * - d
     - density 0.50 and soft blockages over the margins beside the partitions
     - 0.75
     - 14,574
   * - e
     - d, and no tree under a gate of six registers or fewer
     - 0.61
     - 9,763, spread evenly along the spine
   * - f
     - e, and the port buffers moved to their pins before the resizer
     - 0.59
     - 9,362

A probe that changed the spine's height (0.45 starting utilisation, a spine of 306 um) stopped in the power grid, because the TopMetal2 offset no longer fits the north edge, and was not pursued.

With e's settings the full route converged in five iterations (9,763, 2,104, 2,007, 33, 0) and took 17 minutes from the floorplan, against 2 h 25 min for six iterations that stalled in run 013. Its first final stage showed the AHB read data's port buffers by the spine driving 0.40 pF each to their pins, which probe f mends.

Partition rebuilt
-----------------

The partition bench (doc/verification.rst, Partition bench) found ``cw_ready`` high for one cycle at the end of every BIST run, against the interface specification. The BIST engine now keeps its hold until the sweep is busy, an RTL change after the freeze for a failing test (doc/plan.rst, RTL freeze). The partition was built again with ``make part-final``, two ``make part-repair`` rounds and ``make part-eco`` in 63 minutes, and its views written again. Its whole sign-off run, ``signoff run signoff/prx_part.toml --record``, gives ``SIGNOFF PASS prx_part``: 28 groups pass, with setup +0.069 ns and hold +0.017 ns, 10.50 mW at the workload, 0.039% of drop on VDD and 0.041% on VSS, and the mutant draws at 27 of 30 and 17 of 20 with both benches.

.. image:: prx_part_final014.png

Top route and repair
--------------------

The top was then built from its floorplan on the new views with the settings of probe f (``make top-place``, ``top-cts``, ``top-route``, ``top-final``, ``top-repair``). The router reached 0 markers at its fifth iteration and the antenna rounds left none. The flow's own timing of the final stage met setup by 0.02 ns, and after the routed repair round by 0.41 ns, with the ring SRAMs' address pins at up to 1.24 ns of slew and 15 drivers over their capacitance limit.

ECO rounds
----------

Each ECO round (``make top-eco``) takes sign-off's own extraction of the database (``signoff run signoff/prx_top.toml --only timing``), pads the clock leaves again, repairs the design rules, strengthens the drivers that the extraction still finds over their limits (flow/top_eco_extra.tcl), repairs hold and setup, and routes the nets that changed. The figures below are sign-off's, on the database that each round starts from.

.. list-table::
   :header-rows: 1

   * - database
     - setup, slow
     - hold
     - clock-pin slew, typical (limit 150 ps)
     - other misses
   * - after the routed repair
     - -0.095 ns, 1 endpoint
     - -0.058 ns, 1 endpoint
     - 444 ps, 290 pins
     - slew on 19 pins and capacitance on 30, worst a ring SRAM address pin at 1.37 ns and an AHB read-data register at 436 fF
   * - after round 1
     - +0.160 ns
     - +0.053 ns
     - 252 ps, 204 pins
     - drive-1 repeaters of that round on the codeword bus to the east partitions, 550 fF and 3.58 ns
   * - after round 2
     - +0.109 ns
     - +0.074 ns
     - 199 ps, 5 pins
     - one net at an antenna ratio of 213.5 against 200
   * - after round 3
     - +0.106 ns
     - +0.028 ns
     - 309 ps, 20 pins, behind drive-2 pads new in that round
     - none
   * - after round 4
     - +0.057 ns
     - +0.073 ns
     - 212 ps, 1 pin
     - none
   * - after round 5
     - +0.057 ns
     - +0.079 ns
     - met
     - none

Round 1 first ran without the clock-pin step and was stopped before it wrote its database; it was run again from the same database. From round 2 on, the repair rounds of the top leave out drive-1 buffers, round 3 and 4 added up to three antenna rounds and the sizing of each clock buffer by the spread of its registers, and round 5 the split of spread leaves. ``make layout`` now runs the repair round and five ECO rounds with the scripts as they stand at the end, so a build from a clean checkout runs round 1 with the later steps too and need not give the same database.

After round 4 the last pin over its clock slew was ``u_egress_packer/egr_call[7]``, 500 um west of a drive-8 pad whose five egress port registers spanned 830 um of the band below the ring SRAMs. A whole sign-off run on that database (``SIGNOFF OPEN``, 29 groups passing, the pin in signoff/pending) was recorded first. Round 5 then split every leaf buffer whose registers lie over 400 um apart in x at the widest gap, 11 of them, with the twin beside the farther group, and the sign-off run below follows it.

.. image:: prx_top_congestion014.png

The picture is the flow's routing congestion map of the final top, shrunk.

Sign-off
--------

The whole sign-off run on the database after round 4 (``signoff run signoff/prx_top.toml --record``) gave ``SIGNOFF OPEN prx_top``: 29 groups passed and ``clocks`` was open on the one pending pin. The run on the database after round 5 gives ``SIGNOFF PASS prx_top`` with nothing pending, and its figures are those in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - group
     - result after round 5
   * - drc, lvs, antenna, routing
     - pass: 862 deck rules with no marker, LVS clean, no antenna net, 0 router markers
   * - slack
     - pass: setup +0.057 ns at the slow corner in func and mbist (``pick_call`` to ``check_start`` in the packer), +2.775 ns in shift; hold +0.079 ns at the fast corner
   * - clocks
     - pass: clock-pin slew at most 109 ps at the typical corner, and the port registers' spread within its limit for every clock
   * - electrical, corners, parasitics, constrained, exceptions, sdc
     - pass
   * - power, ir
     - pass: 53.79 mW at the workload, 0.208% of drop on VDD and 0.212% on VSS
   * - gatesim, equiv, rtl, bench, coverage, mutants, crossings, structure
     - pass: every run on both final netlists, BIST of all 18 SRAMs through the TAP among them; 96.5% of lines, 95.1% of branches, 27 of 30 and 14 of 20
   * - levels
     - pass: the partition's run says PASS
   * - placement, macros, grid, size, goals
     - pass

Against run 013 the placed cell area of the top fell from 424,033 to 400,202 um2 and the wire length from 2.13 to 1.79 m.

.. code-block:: text

   5_2_route.log   Number of violations = 9763, 2104, 2007, 33, 0 (iterations 0 to 4)
   SIGNOFF PASS prx_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN prx_top (not signed off): 29 passed; open: clocks; not applicable: frozen, rebuilt, faults, record   (after round 4)
   SIGNOFF PASS prx_top: 30 passed; not applicable: frozen, rebuilt, faults, record                                    (after round 5)

Our own checks
--------------

On sign-off's outputs of both levels after round 5:

- ``make checks``: the four-state check passes on RTL and on both final netlists; the scan shift passes the partition's 4 chains and the top's 19.
- ``make ir-sum``: at most 0.265% (VSS, the top's own cells) at 1.25 times the workload's power, 0.165% at a partition's pins, against 2%.
- ``make outline``: passes.
- ``make flat-timing``: 13 of 18 pass. Setup misses by 0.254 ns at the slow corner in func and mbist on a path inside ``u_part0``'s setup multiplier, where the capture register's clock arrives 0.56 ns before the launch register's with the flat analysis's on-chip variation, and only 0.28 ns of it comes back as common-path credit. Hold misses by 0.006 ns at the fast corner in every mode, at a data pin of coefficient bank 1. Sign-off's timing of each level meets both. The path from ``egr_ready`` through a ``sg13g2_nor2_1`` of 1.5 ns into the enable of the packer's output clock gate also misses, by 0.236 ns (0.280 ns after round 4); the gate's clock arrives 1.9 ns before the mean of the port registers against which the port's budget counts. Ten paths miss in all.
- ``make clock-tree``: 14 of 26 pass. Insertion is 4.681 ns against 5.1 ns and each partition spreads 0.251 ns, but the flat skew is 1.007 ns, the groups' centres lie 0.508 ns apart, and the SRAM clocks lead their readers by up to 0.423 ns at ring SRAM 0, 0.114 ns at ring SRAM 1, and 0.160 and 0.212 ns at coefficient bank 0 and the delay-line store of each partition, against the 0.1 ns share (doc/clocking.rst).

Next
----

Balance the top's registers and the ring SRAMs against the partitions after the ECO rounds, and the partitions' SRAM clocks against their readers, so that the flat skew, the groups' balance and the SRAM leads come within their shares, and find why the flat analysis credits only part of the common clock path inside a partition.
