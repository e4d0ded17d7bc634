019: make signoff of a clean checkout passes at both levels
===========================================================

Run 018 built both levels in one uninterrupted ``make signoff``, but the top's compare with the record failed on ``excepted_endpoints``, because the record still held run 017's figures. Run 018's figures were recorded afterwards (commit ``f68c017``). This run is ``make signoff`` (no ``--record``) in a fresh clone of commit ``0843600``, the head after release 1.1, with an empty build folder, started once and left alone. Between ``f68c017`` and ``0843600`` only the hand-off scripts, tests of them and documents changed, so the layout flow, RTL, constraints and sign-off configurations are release 1.1's. It took 255.9 minutes of wall time on the 15-core machine (1,471 minutes of user time), and make ended with status 0.

Both levels give ``SIGNOFF PASS`` in that one run, the record compare included, and ``make -k checks own-checks`` passes every item.

.. code-block:: text

   SIGNOFF PASS prx_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS prx_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition
-------------

The partition took 1 hour 33 minutes from synthesis to its three timing views, and its sign-off run ended 38 minutes later, beside the top's layout. The synthesized netlist and every database from placement to the final stage are byte for byte run 018's, and so are the three timing views. The ECO's input, sign-off's own timing and electrical run on the routed partition before the ECO (``--only timing``), fails ``electrical`` with 16 of 28 items, as in run 018; that run only extracts the parasitics that the ECO reads, and the ECO repairs those items. The partition's whole sign-off run gives ``SIGNOFF PASS prx_part`` (30 groups, record 19 of 19), with every figure equal to run 017's and run 018's: setup +0.03666 ns, hold +0.08058 ns, 10.304 mW, 435,670 um2 of cells and 1,677,712 um of wire.

.. image:: prx_part_layout019.png

The partition alone (``make pictures PICTURE_RUN=019``), the same picture as run 018's.

The top
-------

The top's synthesized netlist and its floorplan, placed, tree and routed databases are byte for byte run 018's, and so is its final database after the ECO rounds (``6_final.odb``). The GDS files differ from run 018's only in bytes that the writer stamps, since the pictures drawn from them are identical. The ECO loop ran the same two rounds as in run 018, and the third report asked for nothing:

.. code-block:: text

   round 1: eco_needed: 17 items call for a round
   round 1: routed eco: 1121 nets changed, 607 lose their wires
   round 2: eco_needed: 3 items call for a round
   round 2: routed eco: 141 nets changed, 76 lose their wires
   round 3: eco_needed: every timing item passed
   round 3: not run, sign-off's timing report and the flat clock tree call for nothing

The flat clock tree before each round read as in run 018 (runs/018-clean-build.rst, The top): round 2 was again called for by sign-off's three electrical items and by ring SRAM 1's lead of +0.174 ns together.

.. image:: prx_top_layout019.png

The top with the partitions' layout merged in (``make pictures PICTURE_RUN=019``), the same picture as run 018's.

Sign-off
--------

The top's whole sign-off run took 46 minutes, most of it in DRC. Its figures are the ones run 018 recorded, so the record passes all 20 items, ``exceptions`` and ``excepted_endpoints`` exactly among them.

.. list-table::
   :header-rows: 1

   * - figure
     - recorded at ``f68c017`` (run 018)
     - run 019
   * - setup, slow corner, func and mbist
     - +0.16515 ns
     - +0.16515 ns
   * - hold, fast corner
     - +0.06823 ns
     - +0.06823 ns
   * - power at the workload
     - 54.583 mW
     - 54.583 mW
   * - cell area, wire
     - 399,631 um2, 1,790,220 um
     - 399,630 um2, 1,790,200 um (as the report rounds them)
   * - timed and excepted endpoints, exceptions
     - 24,905, 2,492, 6
     - 24,905, 2,492, 6
   * - outline
     - 7,991,340 um2
     - 7,991,300 um2 (as the report rounds it; goal at most 8,050,000)

Our own checks
--------------

``make -k checks own-checks``, the last step of ``make signoff``, passes every item on sign-off's outputs of both levels with run 018's figures: four-state on RTL and on both final netlists (2 and 2), scan shift through 4 and 19 chains, flat timing 18 of 18 (setup +0.037 ns at ``u_part0/u_ctrl/u_setup/multiplicand[12]``, shift +1.716 ns, hold +0.264 ns slow and +0.068 ns fast), the clock tree 26 of 26 (insertion 4.549 ns, flat skew 0.489 ns, the groups' balance 0.226 ns of 0.25 ns), the IR sum 10 of 10 (0.293%) and the outline 4 of 4.

Power-virus drop
----------------

The partition's power and ir checks on the activity of ``u_part1`` to ``u_part3`` ran on this run's partition after its sign-off run (``tests/ir/part_instance.py``, then ``signoff run ... --only power,ir -j 3``, five minutes each), and tests/ir/ir_record.py regenerated the last section of runs/016-power-virus-ir.rst and its two maps from them (``--suffix ir019``).

Release runs with the grown benches
-----------------------------------

After ``make signoff`` had ended, the clone was brought to commit ``688d6fe``, whose benches have grown (``test=passes`` over all four partitions, and the partition bench's ``test=part_bist_sweep`` in the partition configuration), and the release runs were made on this run's databases. ``signoff run signoff/prx_part.toml --release --out build/signoff/prx_part_release -j 3`` gives ``SIGNOFF PASS prx_part`` (30 groups) in 40.9 minutes, with the record 19 of 19, 26 of 30 and 16 of 20 mutants caught by the design's own bench (bars 26 and 14), and 98.9% of lines and 96.7% of branches covered, as in run 018's release run.

``signoff run signoff/prx_top.toml --release --out build/signoff/prx_top_release -j 6``, on the same clone at ``688d6fe``, gives ``SIGNOFF PASS prx_top`` (31 groups) in 32.4 minutes, with the record 20 of 20. The machine that held this run's build folder was replaced before the top's release report was excerpted, so its mutant and coverage figures are not quoted here; the README's figures for the top's own bench (27 of 30 and 16 of 20) come from run 018's release run.

Not done
--------

- Release 1.1 stands at ``f68c017`` on run 018's databases, which this run repeats byte for byte. No new release is declared.
- The hand-off folder was not written again; run 018's (``make handoff HANDOFF_RUN=018``) stands.
- ``make signoff`` itself used the benches of ``0843600``. No ``make signoff`` has run with the grown benches.
