015: closure from a clean checkout
==================================

Run 014 signed off both levels, but our own flat checks missed setup, hold and the clock's skew, and a clean checkout would not have rebuilt its top. This run finds the causes of the flat misses, fixes them in the RTL and the flow, and builds both levels with ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder.

Flat setup and hold
-------------------

- The worst flat path of run 014 (-0.254 ns, inside ``u_part0``'s setup multiplier) was not an effect of the chip on the partition. The same path reads -0.254 ns in OpenSTA on the partition alone, with its own netlist and SPEF, and +0.069 ns in sign-off. Our flat check read the kit's cell Liberty under libs.ref (revision 0.1.4), while the flow built the design and sign-off times it with the flow platform's copy (revision 0.1.3). The cells of 0.1.4 read about 4% slower at the slow corner, which is 0.3 ns over that 35-stage path. tests/timing/flat.py now reads the platform's copy. On run 014's databases the flat check then finds only the packer's clock-gate path below, and hold at +0.017 ns, equal to the partition's own.
- ``egr_ready`` reached the enable of the packer's output clock gate through 1.5 ns of ``sg13g2_nor2_1``, and the gate's clock arrives 1.9 ns before the port registers that the budget counts from (-0.236 ns flat in run 014, -0.164 ns on the platform's Liberty). The output and skid registers now load through data enables on the free-running clock (doc/plan.rst, RTL freeze).
- The partition's last ECO strengthens the SRAM drivers and left hold at +0.017 ns at coefficient bank 1's ``A_DIN[62]``. flow/part_eco.tcl now repairs hold to the flow's margin of 0.08 ns after its edits.

Clock
-----

doc/clocking.rst (Closure) gives the four causes of run 014's skew and SRAM leads and their fixes: one pad drove both partitions of a column over the channel, the leaf trim left an SRAM's ``A_BIST_CLK`` behind its ``A_CLK``, the top's leaves were trimmed to 0.3 ns below the latest sink, and the ECO rounds changed the tree without measuring it.

ECO rounds
----------

The fixed count of five ECO rounds is replaced by flow/top_eco_loop.sh. Each round starts from sign-off's timing run on the current database, and runs only while that report has an item that did not pass (flow/eco_needed.py, with its pytest cases). The flat clock tree is measured on each round's extraction. flow/top_eco_extra.tcl also gives a slow clock pin behind a drive-16 buffer a buffer of its own, and repairs setup to 0.1 ns inside the round.

The build
---------

``make signoff`` now runs the partition's sign-off beside the top's layout. The clone was made at commit ``173ac73`` and took later commits before the stages that they touch: ``bce825d`` before the top's floorplan, ``78a58de`` before the ECO loop, ``a30e70d`` (the new bench runs) after the partition's sign-off, and ``9c807b0`` (setup repaired to 0.1 ns inside a round) during round 5, so that rounds 6 on used it. No commit after ``173ac73`` changed a file that the partition's layout reads. A clean checkout of the final commit runs every round with the final scripts, so its top need not equal this one.

The partition
-------------

The partition took 33 minutes from synthesis to its first final stage, and its two repair rounds, its ECO and its views another 35. Its whole sign-off run beside the top's layout gives ``SIGNOFF PASS prx_part`` (29 groups): setup +0.097 ns at the slow corner, hold +0.078 ns at the fast corner (run 014: +0.069 and +0.017 ns), 10.48 mW, 0.040% of drop, and the mutant draws at 27 of 30 and 17 of 20 with both benches. Its release run after the new bench runs, ``signoff run signoff/prx_part.toml --release``, gives ``SIGNOFF PASS prx_part`` (30 groups), with 26 of 30 and 16 of 20 caught by the design's own bench and its figures within 2% of those recorded.

.. image:: prx_part_layout015.png

The partition alone (``make pictures``).

The top
-------

The router reached 0 markers at its seventh iteration (9,133, 2,179, 2,170, 53, 4, 4, 0) in 13 minutes. The routed repair round changed 719 nets. The ECO loop then ran six rounds, and the seventh report asked for nothing.

.. list-table:: Sign-off's timing run and the flat clock tree on the database that each round starts from, slow corner
   :header-rows: 1

   * - round
     - setup (ns)
     - hold (ns)
     - items not passed
     - insertion
     - flat skew
     - groups' balance
     - ring SRAM 0 lead
     - ring SRAM 1 lead
     - coefficient bank 0 lead, each partition
     - nets changed by the round
   * - 1
     - -0.481
     - +0.067
     - 17 (setup, clock-pin slew, slew and capacitance)
     - 4.270 ns
     - 0.470 ns
     - 0.136 ns
     - +0.208 ns
     - +0.134 ns
     - +0.135 ns
     - 881
   * - 2
     - +0.042
     - +0.051
     - 3 (capacitance)
     - 4.323 ns
     - 0.488 ns
     - 0.198 ns
     - +0.157 ns
     - +0.091 ns
     - +0.135 ns
     - 304
   * - 3
     - -0.117
     - +0.067
     - 2 (setup)
     - 4.326 ns
     - 0.375 ns
     - 0.143 ns
     - +0.037 ns
     - -0.040 ns
     - +0.135 ns
     - 50
   * - 4
     - -0.069
     - +0.072
     - 2 (setup)
     - 4.325 ns
     - 0.345 ns
     - 0.114 ns
     - +0.037 ns
     - -0.040 ns
     - +0.135 ns
     - 70
   * - 5
     - -0.069
     - +0.076
     - 2 (setup)
     - 4.333 ns
     - 0.328 ns
     - 0.118 ns
     - +0.037 ns
     - -0.040 ns
     - +0.135 ns
     - 13
   * - 6
     - -0.028
     - +0.080
     - 2 (setup)
     - 4.333 ns
     - 0.328 ns
     - 0.107 ns
     - +0.037 ns
     - -0.040 ns
     - +0.135 ns
     - 211
   * - 7
     - +0.027
     - +0.071
     - none
     - 4.333 ns
     - 0.320 ns
     - 0.100 ns
     - +0.043 ns
     - -0.041 ns
     - +0.135 ns
     - not run

The limits are 0 for slack, 5.1 ns of insertion, 0.7 ns of skew, 0.25 ns of balance and 0.1 ns of SRAM lead. Round 1 starts from the routed repair round. The setup misses of rounds 3 to 6 were the packer's 256 clock-gate enables behind ``u_prx_regs/plen_change``: each round met them in the flow's estimate of its new wires, and sign-off's extraction read them up to 0.117 ns short. Round 6 was the first with setup repaired to 0.1 ns inside the round, and round 7's report then called for nothing.

Sign-off
--------

The top's whole sign-off run on the database after round 6 gives ``SIGNOFF PASS prx_top`` (30 groups, the partition's level among them), with nothing pending.

.. list-table::
   :header-rows: 1

   * - figure
     - run 014
     - run 015
   * - setup, slow corner, func and mbist
     - +0.057 ns
     - +0.027 ns (``plen_change`` to a packer clock-gate enable)
   * - setup, shift
     - +2.775 ns
     - +2.614 ns
   * - hold, fast corner
     - +0.079 ns
     - +0.071 ns
   * - clock-pin slew, typical corner
     - 109 ps
     - 96 ps
   * - power at the workload
     - 53.79 mW
     - 55.38 mW (top's clock network 10.61 mW, run 014 9.33 mW)
   * - drop, workload's power
     - 0.212%
     - 0.237% (VDD, by the band 2 clock leaves)
   * - DRC, LVS, antennas, router markers
     - clean
     - clean, 862 deck rules
   * - mutants, top's draw
     - 27 of 30, 14 of 20
     - 27 of 30, 15 of 20
   * - coverage, lines and branches
     - 96.5%, 95.1%
     - 96.6%, 95.3%
   * - cells, all levels
     - 94,703
     - 94,981

The partition's figures above and the top's were written to runs/signoff.csv by the run (``--record``), since the design had changed.

A second run on the same databases, ``signoff run signoff/prx_top.toml --release``, gives ``SIGNOFF PASS prx_top`` (31 groups), with every figure within 2% of those recorded and the mutant draws at 27 of 30 and 16 of 20.


Our own checks
--------------

``make signoff`` ends with ``make checks own-checks`` on sign-off's outputs. Four-state passes on RTL and on both final netlists, scan shift passes through the partition's 4 chains and the top's 19, and flat timing passes 18 of 18 items: setup +0.027 ns at the slow corner in func and mbist (the same packer gate enable as sign-off's) and +1.343 ns in shift, hold +0.244 ns at the slow corner and +0.071 ns at the fast one. The clock tree passes 22 of its 26 items.

.. list-table:: Flat clock at the slow corner, ``make clock-tree`` on sign-off's outputs of both levels
   :header-rows: 1

   * - figure
     - run 014
     - run 015
     - limit
   * - insertion
     - 4.681 ns
     - 4.395 ns, at a register of ``u_part3``
     - 5.1 ns
   * - flat skew
     - 1.007 ns
     - 0.372 ns, from a packer register at 3.814 ns to ``u_part3`` at 4.186 ns
     - 0.7 ns
   * - spread inside each partition
     - 0.251 ns
     - 0.274 ns
     - 0.35 ns
   * - centres of the five groups
     - 0.508 ns apart
     - 0.151 ns apart (top 3.898 ns, partitions 3.985 to 4.048 ns)
     - 0.25 ns
   * - ring SRAMs against their readers
     - +0.423 and +0.114 ns
     - +0.043 and -0.041 ns
     - 0.1 ns
   * - delay-line store against its readers, each partition
     - +0.212 ns
     - within 0.1 ns
     - 0.1 ns
   * - coefficient bank 0 against its readers, each partition
     - +0.160 ns
     - +0.158 ns, four failed items
     - 0.1 ns

The loop's own figures (the table of the ECO rounds) take the partition from our extraction of its flow database, and the final ones from sign-off's, so coefficient bank 0's lead reads +0.135 ns there and +0.158 ns here. The bank's ``A_BIST_CLK`` sits on a different leaf net from its ``A_CLK`` since the partition's tree, so padding the pins of one net together did not reach it (doc/clocking.rst, Closure). Because a check failed, make stopped before the IR sum and the outline, which were then run on their own in the same clone: the IR sum passes 10 of 10 items (0.297% at most) and the outline 4 of 4. ``make signoff`` therefore exits with an error although both sign-off runs pass.

The hand-off of run 015 (``make handoff HANDOFF_RUN=015``) passes its check, 19 of 19 items, with each SDC's slack equal to sign-off's, and ``make handoff-check-bad`` fails on its three planted faults.


.. image:: prx_top_layout015.png

The top with the partitions' layout merged in (``make pictures``).
