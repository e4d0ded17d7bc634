017: clean build with the partition's BIST clock joined
========================================================

Run 015 signed off both levels from a clean build, but our own clock-tree check failed four items: coefficient bank 0 led its read registers by 0.158 ns in every partition, against the 0.1 ns share of SRAM lead. This run builds both levels again with ``make signoff SIGNOFF_FLAGS=--record``, in a fresh clone of commit ``57d3a09`` with an empty build folder, after flow/post_cts.tcl began to join each SRAM's ``A_BIST_CLK`` to its ``A_CLK`` net right after the tree (doc/clocking.rst, Closure). Two faults were found during the run and fixed by restarting from the stage that each one changed; both are below, with the commits that fixed them.

Coefficient bank 0's BIST clock
-------------------------------

The partition's tree step now prints what the join moved:

.. code-block:: text

   bist clock: u_coef0/g_wide.u_macro/A_BIST_CLK moved from u_coef0/delaynet_84_core_clk to u_coef0/delaynet_103_core_clk
   bist clock: u_coef0/delaybuf_84_core_clk removed, no loads left
   ...
   bist clock: u_coef0/delaybuf_77_core_clk removed, no loads left
   bist clock: 1 SRAM BIST clock pins joined to their A_CLK nets

The tree builder had given the bank's ``A_BIST_CLK`` a chain of eight delay buffers of its own, apart from its ``A_CLK``. With the pin on ``A_CLK``'s net, the flat check of the top's first ECO round puts the bank at +0.033 ns against its readers in every partition (run 015: +0.135 ns at the same point), and the other three SRAMs of each partition between -0.024 and +0.017 ns.

The partition's SRAM input slew
-------------------------------

The partition took 2 hours 12 minutes from synthesis to its views, with the CI run of the same commit beside it for its first 20 minutes. Its whole sign-off run then failed one group, three items of one pin:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 1685 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_coef1/g_wide.u_macro/A_BIST_ADDR[1] 0.6143 ns (at most 0.5952)

The pin's driver is a drive-1 buffer 110 um away, whose own input comes over 214 fF from another drive-1 buffer. On sign-off's extraction of the database before the ECO, the pin read 0.490 ns, under the ECO's threshold of 0.55 ns; the ECO's reroute took its net from 57 to 72 fF, and sign-off then read 0.614 ns. flow/part_eco.tcl now strengthens SRAM input drivers from 0.45 ns (commit ``5e75563``). The ECO was run again from its saved input (5_route_pre_eco.odb, with sign-off's extraction of that database, as ``make part-eco`` runs it) and resized 26 buffers where the first pass resized 12; the fill, final stage, GDS and the three views followed. The top had started from the views of the first pass, and its ECO rounds and GDS read the second; the partition's boundary was not changed by the resized buffers inside it.

The partition's sign-off
------------------------

The whole sign-off run on the partition after the second ECO pass gives ``SIGNOFF PASS prx_part`` (29 groups), with nothing pending:

.. list-table::
   :header-rows: 1

   * - figure
     - run 015
     - run 017
   * - setup, slow corner, func and mbist
     - +0.097 ns
     - +0.037 ns
   * - hold, fast corner
     - +0.078 ns
     - +0.081 ns
   * - register clock-pin slew, typical corner
     - 92 ps
     - 100 ps
   * - power at the workload
     - 10.48 mW
     - 10.30 mW
   * - drop, workload's power
     - 0.040%
     - 0.040%
   * - mutants, partition's draw, both benches
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - coverage, lines and branches
     - 98.9%, 96.7%
     - 98.9%, 97.0%

Its release run on the same databases, ``signoff run signoff/prx_part.toml --release --out build/signoff/prx_part_release``, gives ``SIGNOFF PASS prx_part`` (30 groups), with its 19 recorded figures within 2%, 26 of 30 and 16 of 20 mutants caught by the design's own bench (bars 26 and 14), and 98.9% of lines and 96.7% of branches covered by it.

.. image:: prx_part_layout017.png

The partition alone (``make pictures``).

The top
-------

The top's layout ran beside the partition's sign-off. The router reached 0 markers at its sixth iteration (8,954, 2,384, 2,028, 113, 6, 0) in 816 s, and the two antenna rounds after it routed clean again. The routed repair round changed 918 nets. The ECO loop (flow/top_eco_loop.sh, as committed at ``57d3a09``) then ran two rounds, and the third report asked for nothing.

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
     - -0.006
     - +0.078
     - 17 (setup, clock-pin slew, slew and capacitance)
     - 4.259 ns
     - 0.451 ns
     - 0.106 ns
     - +0.132 ns
     - +0.217 ns
     - +0.033 ns
     - 1,157
   * - 2
     - +0.007
     - +0.035
     - 3 (capacitance of two pins, in each mode)
     - 4.365 ns
     - 0.511 ns
     - 0.211 ns
     - +0.093 ns
     - +0.171 ns
     - +0.033 ns
     - 168
   * - 3
     - +0.133
     - +0.076
     - none; not run
     - 4.362 ns
     - 0.384 ns
     - 0.146 ns
     - -0.030 ns
     - +0.034 ns
     - +0.033 ns
     -

The limits are 0 for slack, 5.1 ns of insertion, 0.7 ns of skew, 0.25 ns of balance and 0.1 ns of SRAM lead. The loop's clock figures take the partition from our extraction of its flow database, since the partition's sign-off ran beside it. Round 2 began with ring SRAM 1 leading its readers by 0.171 ns while sign-off asked only for two capacitance pins; had the round's clock balance not brought the lead to +0.034 ns, the loop as committed at ``57d3a09`` would have stopped on sign-off's report alone. The loop now also runs a round while the flat clock tree fails an item (commit ``e703abc``); this run did not exercise that rule.

Sign-off
--------

The top's whole sign-off run on the database after round 2, ``signoff run signoff/prx_top.toml --record``, gives ``SIGNOFF PASS prx_top`` (30 groups, the partition's level among them), with nothing pending.

.. list-table::
   :header-rows: 1

   * - figure
     - run 015
     - run 017
   * - setup, slow corner, func and mbist
     - +0.027 ns
     - +0.133 ns
   * - setup, shift
     - +2.614 ns
     - +2.786 ns
   * - hold, fast corner
     - +0.071 ns
     - +0.076 ns
   * - clock-pin slew, typical corner
     - 96 ps
     - 94 ps
   * - power at the workload
     - 55.38 mW
     - 54.49 mW (top's clock network 10.40 mW)
   * - drop, workload's power
     - 0.237%
     - 0.235%
   * - DRC, LVS, antennas, router markers
     - clean, 862 deck rules
     - clean, 862 deck rules; LVS compared 73,842 instances and 20,882 nets
   * - mutants, top's draw
     - 27 of 30, 15 of 20
     - 27 of 30, 15 of 20
   * - coverage, lines and branches
     - 96.6%, 95.3%
     - 96.6%, 95.3%
   * - cells, all levels
     - 94,981
     - 94,981
   * - outline
     - 7,991,340 um2
     - 7,991,340 um2 (goal at most 8,050,000)

Both levels' figures were written to runs/signoff.csv by their runs (``--record``), since the design had changed.

A second run on the same databases, ``signoff run signoff/prx_top.toml --release --out build/signoff/prx_top_release``, gives ``SIGNOFF PASS prx_top`` (31 groups), with its 20 recorded figures within 2% and the mutant draws at 27 of 30 and 15 of 20 (bars 26 and 14).

Our own checks
--------------

``make -k checks own-checks``, run on sign-off's outputs of both levels as ``make signoff`` runs it, passes every item. Four-state passes on RTL and on both final netlists, scan shift passes through the partition's 4 chains and the top's 19, flat timing passes 18 of 18 items, the clock tree 26 of 26, the IR sum 10 of 10 (0.293% at most, at 1.25 times the power) and the outline 4 of 4.

.. list-table:: Flat timing, ``make flat-timing`` on sign-off's netlists and extraction of both levels
   :header-rows: 1

   * - item
     - run 015
     - run 017
   * - setup, slow corner, func and mbist
     - +0.027 ns
     - +0.037 ns, inside ``u_part1``'s setup multiplier (the partition's own worst path)
   * - setup, slow corner, shift
     - +1.343 ns
     - +1.296 ns
   * - hold, slow corner
     - +0.244 ns
     - +0.254 ns
   * - hold, fast corner
     - +0.071 ns
     - +0.076 ns

.. list-table:: Flat clock at the slow corner, ``make clock-tree`` on sign-off's outputs of both levels
   :header-rows: 1

   * - figure
     - run 015
     - run 017
     - limit
   * - insertion
     - 4.395 ns
     - 4.411 ns, at a register of ``u_part0``
     - 5.1 ns
   * - flat skew
     - 0.372 ns
     - 0.431 ns, from a packer register at 3.771 ns to ``u_part0`` at 4.201 ns
     - 0.7 ns
   * - spread inside each partition
     - 0.274 ns
     - 0.255 to 0.262 ns
     - 0.35 ns
   * - centres of the five groups
     - 0.151 ns apart
     - 0.190 ns apart (top 3.881 ns, partitions 4.056 to 4.071 ns)
     - 0.25 ns
   * - ring SRAMs against their readers
     - +0.043 and -0.041 ns
     - -0.030 and +0.034 ns
     - 0.1 ns
   * - coefficient bank 0 against its readers, each partition
     - +0.158 ns, four failed items
     - +0.055 ns at most
     - 0.1 ns
   * - every SRAM against its readers
     - 14 of 18 pass
     - +0.055 ns at most, 18 of 18 pass
     - 0.1 ns

The partition's figures here come from sign-off's extraction of the partition, so they read up to 0.02 ns above the loop's, which took our extraction of its flow database.

Hand-off
--------

``make handoff HANDOFF_RUN=017`` in the clone, after the recorded figures were committed there (``ad92be7``), passes its check, 19 of 19 items, each SDC's slack equal to sign-off's, and ``make handoff-check-bad`` fails on its three planted faults. ``make handoff-figures HANDOFF_RUN=017`` wrote the six generated tables of doc/integration.rst.

.. image:: prx_top_layout017.png

The top with the partitions' layout merged in (``make pictures PICTURE_RUN=017``).

The kit's newer cell Liberty
----------------------------

``PRX_FLAT_CELLS=kit python3 tests/timing/flat_timing.py --source auto --build build/own/flat_timing_kit`` times the same netlists and extraction on the kit's cell Liberty under libs.ref (revision 0.1.4) in place of the flow platform's (0.1.3), for the record. It fails setup in func and mbist at the slow corner, -0.296 ns (TNS -2.272 ns) at ``u_part0/u_ctrl/u_setup/multiplicand[12]``, and passes the other 16 items: shift setup +1.244 ns, hold +0.200 ns at the slow corner and +0.043 ns at the fast one. Both levels are built and signed off on 0.1.3.

Release 1.0
-----------

Both levels pass ``signoff run --release`` and ``make own-checks`` passes every item on this build, so release 1.0 is declared at ``ad92be7`` (doc/plan.rst, Release 1.0).
