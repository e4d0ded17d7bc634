020: make signoff of a clean checkout with the grown benches
============================================================

Run 019 was ``make signoff`` of commit ``0843600``; the benches grew after it (``test=passes`` over all four partitions at the top, and the partition bench's ``test=part_bist_sweep`` in the partition's sign-off configuration, commits ``e1951e7`` and ``5004a3e``). This run is ``make signoff`` (no ``--record``) in a fresh clone of commit ``b10e020``, which holds those benches, on a new machine of the same kind (15 cores) with an empty build folder, started once and left alone. It took 122 minutes of wall time and make ended with status 0. The layout flow, RTL, constraints and limits are those of run 019.

Both levels give ``SIGNOFF PASS`` in that one run, the record compare included, and ``make -k checks own-checks`` passes every item.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prx_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS prx_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition
-------------

Its sign-off run, with both benches, gives setup +0.03666 ns, hold +0.08058 ns, 10.304 mW and 1.6777e+06 um of wire, as in run 019. ``bench`` 16 of 16, ``gatesim`` 20 of 20, ``coverage`` 3 of 3 and ``mutants`` 2 of 2 pass; the mutant notes read 86.7% of the draw (26 of 30) and 80.0% of the control draw (16 of 20) caught by the design's own bench alone, and the survivors with both benches are 3 of 30 and 3 of 20, those of run 019. The ECO's input (sign-off's ``--only timing`` run on the routed partition) fails ``electrical`` with 16 of 28 items, as in runs 018 and 019, and the ECO repairs them.

The top
-------

The ECO loop ran the same two rounds as in runs 018 and 019, each called for by sign-off's report, and the third report asked for nothing:

.. code-block:: text

   round 1: eco_needed: 17 items call for a round
   round 1: routed eco: 1121 nets changed, 607 lose their wires
   round 2: eco_needed: 3 items call for a round
   round 2: routed eco: 141 nets changed, 76 lose their wires
   round 3: eco_needed: every timing item passed
   round 3: not run, sign-off's timing report and the flat clock tree call for nothing

The flat clock tree before each round: insertion 4.381, 4.492 and 4.497 ns, skew 0.479, 0.521 and 0.440 ns, balance 0.082, 0.222 and 0.177 ns; every item passed in every round. The top's sign-off run gives setup +0.16515 ns, hold +0.068225 ns, 54.583 mW, 1.7902e+06 um of wire and 2,492 excepted endpoints, with the record 20 of 20.

The final layouts of both levels (``make pictures PICTURE_RUN=020``) draw pictures identical, byte for byte, to run 019's (runs/019-clean-build.rst), so none is committed for this run. Run 019's databases were on the replaced machine, so the databases themselves were not compared.

Own checks
----------

``make -k checks own-checks``, the last step of ``make signoff``, passes every item, with run 019's figures: four-state on RTL and on both final netlists (2 and 2), scan shift through 4 and 19 chains, flat timing 18 of 18 (setup +0.037 ns at ``u_part0/u_ctrl/u_setup/multiplicand[12]``, shift +1.716 ns, hold +0.264 ns slow and +0.068 ns fast), the clock tree 26 of 26 (insertion 4.549 ns, flat skew 0.489 ns, partition spread at most 0.262 ns, the groups' balance 0.226 of 0.25 ns, every SRAM lead at most +0.055 ns), the IR sum 10 of 10 (0.293% on VDD at the top) and the outline 4 of 4.

Release runs
------------

On this run's databases, in the same clone (commit ``b10e020``), ``signoff run signoff/prx_part.toml --release --out build/signoff/prx_part_release -j 3`` and ``signoff run signoff/prx_top.toml --release --out build/signoff/prx_top_release -j 6``, side by side, both pass:

.. code-block:: text

   SIGNOFF PASS prx_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS prx_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's release run (20.3 minutes): record 19 of 19; the design's own bench catches 26 of 30 (86.7%, bar 85%) and 16 of 20 (80%, bar 70%); 98.9% of lines (846 of 855) and 96.7% of branches (355 of 367). The top's release run (15.4 minutes): record 20 of 20; its own bench catches 27 of 30 (90%) and 16 of 20 (80%); 96.6% of lines (1,553 of 1,607) and 95.3% of branches (690 of 724).

Not done
--------

- The power-virus instance runs (runs/016-power-virus-ir.rst) were not repeated on this run; their last section is run 019's.
- The hand-off folder was not written again; run 018's stands.
