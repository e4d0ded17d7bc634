023: antenna repair in the partition's ECO round
================================================

A clean ``make signoff`` of commit ``e37430d`` failed at the partition with ``prx_part:antenna:nets: 1 nets break an antenna rule: net9803 on Metal2 at u_dline/place8706/A (ratio 321.08, at most 200.00)``. This run lays both levels out again in a fresh clone (``/work/clean023``, build folder under /var/cache) with the cause mended, and signs them off with ``--record``. RTL and constraints are those of run 022.

Cause and fix
-------------

Run 022's partition was continued from its third ECO round with the setup repair added, so no earlier run had an ECO round that repaired setup from the start. Such a round resizes and moves more cells, and its reroute left one net over the antenna ratio after the round's single ``repair_antennas`` and detailed route. The ECO loop then asked sign-off for timing alone, so the miss reached the full sign-off unseen. Commit ``382ac3e`` loops ``repair_antennas`` and detailed route up to three times in flow/part_eco.tcl, as flow/route_repair.tcl already did, and both ECO loops now run ``signoff run --only timing,antenna``, so that an antenna miss calls for another round.

Round 1 of this run repeats that case. Its first antenna repair found two violations and inserted five diodes, the reroute left one, and the second repair mended it:

.. code-block:: text

   [INFO GRT-0012] Found 2 antenna violations.
   [INFO GRT-0015] Inserted 5 diodes.
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

In the final database net9803 (``wire9808`` to ``u_dline/place8706``, ``u_coef0/place8703`` and ``place8705`` and four ``A_BIST_DIN`` pins of two SRAMs) carries five diodes, ``ANTENNA_145`` to ``ANTENNA_149``, the highest numbers of the partition's 149. Which of them the second repair added was not traced.

Course of the run
-----------------

``make signoff SIGNOFF_FLAGS=--record`` ran once, uninterrupted, from 15:57. It started at commit ``382ac3e``, and at 16:40, while the partition was being routed and before any sign-off run had read the bench, the clone was brought to ``090a24c``, which changes only the top bench's figures step (tb/prx_tb_steps.svh) and doc/verification.rst. The flow's inputs are the same at both commits.

The partition's ECO loop ran one round, which repaired setup, clock-pin slew, SRAM pin slew and load and two tree buffers at fanout 16 together:

.. code-block:: text

   part eco round 1: eco_needed: 23 items call for a round     (setup -0.108 ns, func and mbist)
   eco: 2 clock buffers cloned
   eco: 93 buffers resized, 56 inserted
   eco: 355 nets changed, 262 lose their wires
   part eco round 2: eco_needed: every timing item passed      (timing and antenna)

The top ran its route, final stage, repair round and ECO loop. Round 2 was called for by one pin 5 fF over the capacitance limit:

.. code-block:: text

   round 1: clock tree before it: insertion 4.527 ns; skew 0.411 ns; balance 0.114 ns
   round 1: eco_needed: 17 items call for a round
   round 1: routed eco: 1310 nets changed, 678 lose their wires
   round 2: clock tree before it: insertion 4.612 ns; skew 0.452 ns
   round 2: eco_needed: 3 items call for a round               (place8738/X 605.1 fF, at most 600)
   round 2: routed eco: 341 nets changed, 175 lose their wires
   round 3: clock tree before it: insertion 4.681 ns; skew 0.418 ns; balance 0.165 ns
   round 3: eco_needed: every timing item passed               (timing and antenna)
   round 3: not run, sign-off's timing report and the flat clock tree call for nothing

The top's layout ended at 20:59, 3 hours after the start.

The partition
-------------

``signoff run signoff/prx_part.toml -j 4 --record`` gives ``SIGNOFF PASS prx_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, antenna ``1 of 1 items passed``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 022
     - run 023
   * - setup slack
     - +0.07776 ns
     - +0.06257 ns
   * - hold slack
     - +0.07972 ns
     - +0.07822 ns
   * - power, workload
     - 10.813 mW
     - 10.812 mW
   * - wire
     - 1.7121e+06 um
     - 1.7115e+06 um
   * - cell area
     - 443,566 um2
     - 443,300 um2
   * - mutants, design's own bench, all and control
     - 86.7%, 80.0%
     - 86.7%, 80.0%

The top
-------

The top's sign-off run (``signoff run signoff/prx_top.toml --record``, the step of ``make signoff`` after the layout) had not ended when this record was written. Of its groups, these had ended by 21:32, and each passed: lock, design, size, placement, structure, antenna, grid, parasitics, electrical, slack, equiv, corners, crossings, bench (18 of 18), macros, exceptions, clocks, constrained, sdc, coverage, routing, gatesim (24 of 24), power, ir, rtl, mutants and lvs. drc, levels, goals and the record had not ended.

Own checks
----------

``make -k checks own-checks``, the last step of ``make signoff``, runs after the top's sign-off and had not ended when this record was written.

Release runs
------------

On this run's partition databases, ``signoff run signoff/prx_part.toml --release --out build/signoff/prx_part_release -j 3`` ran beside the top's layout and gives ``SIGNOFF PASS prx_part: 30 passed; not applicable: frozen, rebuilt, levels, faults``. It compares its record 19 of 19, and its own bench catches 26 of 30 (86.7%) and 16 of 20 (80.0%) with 98.6% of lines and 96.6% of branches, the same as in run 022.

The top's release run was not started on this run.

Not done
--------

- The hand-off views, doc/integration.rst's generated tables and the power-virus record (runs/016-power-virus-ir.rst) are still run 022's. They were not written again on this run.
- The kit's newer cell Liberty (0.1.4) was not read on this run.
