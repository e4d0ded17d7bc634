023: antenna repair in the partition's ECO round
================================================

A clean ``make signoff`` of commit ``e37430d`` failed at the partition with ``prx_part:antenna:nets: 1 nets break an antenna rule: net9803 on Metal2 at u_dline/place8706/A (ratio 321.08, at most 200.00)``. This run lays both levels out again in a fresh clone (build folder under /var/cache) with the cause mended, and signs them off with ``--record``. RTL and constraints are those of run 022.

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

``make signoff`` had reached the top's sign-off run (``signoff run signoff/prx_top.toml --record``) when the working session ended at 21:37 and stopped it, with drc, levels, goals and the record not yet ended. That step and the ones after it were run again, whole, on the same databases (the build folder under /var/cache kept every stage), from a fresh clone of commit ``bd09358``, whose flow inputs are those of ``382ac3e`` and whose bench is that of ``090a24c``. The top's layout was not run again. The run from 22:25 gives ``SIGNOFF PASS prx_top: 30 passed; not applicable: frozen, rebuilt, faults, record`` in 56 minutes, drc the last group to end (3,368 s).

.. list-table::
   :header-rows: 1

   * - figure
     - run 022
     - run 023
   * - setup slack (slow corner, func and mbist)
     - +0.08577 ns
     - +0.12458 ns
   * - hold slack (fast corner, every mode)
     - +0.04194 ns
     - +0.07137 ns
   * - power, workload
     - 57.78 mW
     - 57.65 mW
   * - IR drop, workload (VDD)
     - 0.237%
     - 0.263%
   * - wire
     - 1.8035e+06 um
     - 1.8092e+06 um
   * - cell area
     - 407,200 um2
     - 411,230 um2
   * - excepted endpoints
     - 2,500
     - 2,502
   * - register clock-pin slew, typical corner
     - 106 ps
     - 125 ps
   * - mutants, all and control
     - 90.0%, 75.0%
     - 90.0% (27 of 30), 75.0% (15 of 20)
   * - line and branch coverage
     - 96.5%, 95.2%
     - 96.5%, 95.2%

The hold figure is at ``u_egress_packer/g_call[54].call_start[2]``'s scan input at the fast corner. Gate-level simulation passed 24 of 24 items and the bench 18 of 18, whose twelve runs took 77 s together. Sign-off's own ``clock_skew_ns`` reads 0.808 ns; it is not a bar of the configuration. Which two endpoints make ``excepted_endpoints`` 2,502 against run 022's 2,500 was not traced.

Own checks
----------

``make -k checks own-checks`` on the final databases and sign-off's outputs passes every item:

.. code-block:: text

   fourstate: 2 passed, 0 failed          (RTL, both levels)
   fourstate: 2 passed, 0 failed          (final netlists, both levels)
   scan: 4 passed, 0 failed               (partition)
   scan: 19 passed, 0 failed              (top)
   flat_timing: 18 passed, 0 failed
   PASS insertion: 4.749 ns at u_part1/u_coef0/read_data[8]$_DFF_P_/CLK (limit 5.1)
   PASS skew: 0.483 ns, u_egress_packer/g_call[135].call_start[3]$_DFF_P_/CLK at 4.040 to u_part1/u_coef0/read_data[8]$_DFF_P_/CLK at 4.523 (limit 0.7)
   PASS balance: 0.223 ns between the groups' centres (u_part0 4.308, u_part1 4.382, u_part2 4.311, u_part3 4.291, top 4.159) (limit 0.25)
   PASS lead u_part0/u_coef1/g_wide.u_macro: +0.064 ns over 64 read registers, least +0.018 (limit 0.1)
   clock_tree: 26 passed, 0 failed
   PASS VDD top: 3.95 mV at 1.25 times the power (0.329%, limit 2.0%), at FILLER_288_3760
   ir_sum: 10 passed, 0 failed
   outline: 4 passed, 0 failed

Flat setup is +0.063 ns in func and mbist at ``u_part1/u_ctrl/u_setup/gain[12]`` and +0.779 ns in shift; hold is +0.232 ns at the slow corner and +0.071 ns at the fast one. The spread inside each partition is 0.282 ns (share 0.35 ns) and the largest SRAM lead is coefficient bank 1's +0.064 ns (share 0.1 ns). The balance, 0.223 ns against its 0.25 ns share, has the least margin of the tree's items.

Release runs
------------

On this run's partition databases, ``signoff run signoff/prx_part.toml --release --out build/signoff/prx_part_release -j 3`` ran beside the top's layout and gives ``SIGNOFF PASS prx_part: 30 passed; not applicable: frozen, rebuilt, levels, faults``. It compares its record 19 of 19, and its own bench catches 26 of 30 (86.7%) and 16 of 20 (80.0%) with 98.6% of lines and 96.6% of branches, the same as in run 022.

After the top's sign-off had written its record, ``signoff run signoff/prx_top.toml --release --out build/signoff/prx_top_release -j 6`` on the same databases gives ``SIGNOFF PASS prx_top: 31 passed; not applicable: frozen, rebuilt, faults``. It compares its record 20 of 20, and its bench catches 27 of 30 (90%) and 15 of 20 (75%) with 96.5% of lines and 95.2% of branches, the same as in run 022. Its levels item reads the partition's release report.

Power virus, hand-off and the kit's newer Liberty
-------------------------------------------------

- The partition's power and ir checks on the activity of ``u_part1`` to ``u_part3`` (``python3 tests/ir/part_instance.py``, then ``signoff run build/own/ir016/NAME/prx_part.toml --only power,ir -j 2``, three side by side beside the top's sign-off) passed, and tests/ir/ir_record.py wrote the tables and maps of runs/016-power-virus-ir.rst's last section (``--maps runs --suffix ir023``): 0.329% at most after summing, 0.370% with the top's worst cell near a partition's pin edge standing in for the top's node, against 2%.
- ``make handoff HANDOFF_RUN=023`` passes 25 of 25 items, and ``make handoff-check-bad`` fails on each of its four planted faults. ``make handoff-figures HANDOFF_RUN=023`` wrote doc/integration.rst's generated tables from it; its manifest names commit ``b5ec415``, which adds the top's recorded figures to runs/signoff.csv.
- ``PRX_FLAT_CELLS=kit python3 tests/timing/flat_timing.py --source auto --build build/own/flat_timing_kit`` times the same netlists and extraction on the kit's cell Liberty under libs.ref (revision 0.1.4) in place of the flow platform's (0.1.3), for the record: setup fails in func and mbist at the slow corner, -0.297 ns (TNS -11.117 ns) at ``u_part1/u_ctrl/u_setup/gain[12]``, and the other 16 items pass (shift setup +0.737 ns, hold +0.202 ns slow and +0.039 ns fast). Both levels are built and signed off on 0.1.3.

Not done
--------

- ``make signoff`` did not run as one process from start to end: its top sign-off step was stopped by the session's end and run again, with the steps after it, on the same databases (above).
