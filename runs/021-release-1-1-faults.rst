021: layout of the mends for release 1.1's faults
=================================================

Release 1.1 had seven faults at its ports and in its constraints (doc/design_review.rst, Faults of release 1.1): a length change racing a decided octet, a pad detector that never leaves code 0 on a codeword-translating pad, robbed-bit flags by chance on a clean line, codewords lost at the first highway edges after a reset, a TAP start level that restarts BIST after every core reset, ``DISCARDS[31:16]`` kept through a highway reset, and a codeword handshake whose valid was a gate of the partition's own ready. The RTL, model, specification and benches changed for them at commits ``74bbfe1`` to ``6610fd2``, and this run lays the new design out in a fresh clone (``/work/clean021``, build folder under /var/cache) on a machine of 15 cores.

The run was not one uninterrupted ``make signoff``. It started as ``make layout`` at commit ``74bbfe1`` and was stopped twice to mend the flow, each time restarting from the saved database of the stage that changed:

- The partition's first ECO left two ``u_slicer/stage1_clk`` tree buffers at a fanout of 16 (limit 8), where the tree builder had skipped the buffers of three short H-tree levels, and four registers at 0.160 ns of clock slew behind a drive-4 pad. Commit ``cfe2eb6`` clones such a buffer on its own input net with the farther half of its loads, and lets clock pads grow to drive 8. The ECO ran again from its saved input (``5_route_pre_eco.odb`` and the same sign-off extraction).
- That ECO's reroute took coefficient bank 0's ``A_DOUT[59]`` from 32 to 65 fF (limit 64). Commit ``18efcb3`` runs partition ECO rounds while sign-off's timing report has a miss, and the second round cleared it.
- The top's second ECO round put the buffer for ``u_part1``'s slow clock pin at the partition instance's corner, 1.1 mm from the pin, and made ``u_part1`` 0.73 ns late (flat insertion 5.503 ns, balance 0.900 ns). Commit ``a9cb7c5`` places it at the pin, and the top ran again from its routed database before the repair round (``5_route_unrepaired.odb``).

The top's ECO loop then ran six rounds and was stopped at the start of round 7. From round 3 on, sign-off's timing report passed every item and the rounds ran only for the flat clock tree, whose four remaining misses lie inside the partition, where the top's rounds cannot reach.

.. code-block:: text

   round 1: eco_needed: 17 items call for a round
   round 1: routed eco: 1254 nets changed, 740 lose their wires
   round 2: eco_needed: 3 items call for a round
   round 2: routed eco: 198 nets changed, 107 lose their wires
   round 3: eco_needed: every timing item passed
   round 3: sign-off's timing report calls for nothing, but the flat clock tree fails 6 items
   round 6: routed eco: 14 nets changed, 7 lose their wires
   round 7: sign-off's timing report calls for nothing, but the flat clock tree fails 4 items

The partition
-------------

``signoff run signoff/prx_part.toml -j 4 --record`` on the final partition gives ``SIGNOFF PASS prx_part`` (29 groups; the record is written, not compared):

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prx_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 020
     - run 021
   * - setup slack
     - +0.03666 ns
     - +0.00498 ns
   * - hold slack
     - +0.08058 ns
     - +0.08009 ns
   * - power, workload
     - 10.304 mW
     - 10.814 mW
   * - wire
     - 1.6777e+06 um
     - 1.7111e+06 um
   * - cells after synthesis
     - 21,949
     - 21,976
   * - lines and branches, both benches
     - 98.9%, 97.0%
     - 99.3%, 97.8%
   * - mutants by the design's own bench, all and control
     - 86.7%, 80.0%
     - 86.7%, 80.0%

The setup margin is small: the worst path is in ``u_ctrl/u_setup`` (the multiplier into ``gain``), as in earlier runs, and read -0.099 ns before the first ECO round.

The top
-------

``signoff run signoff/prx_top.toml --record`` on the final top, after the partition's sign-off, gives ``SIGNOFF PASS prx_top`` (30 groups; the record is written, not compared): setup +0.20467 ns, hold +0.080431 ns, 58.41 mW, 1.8169e+06 um of wire, 2,502 excepted endpoints, 95,117 cells over all levels, IR drop 0.254% at the workload's power, coverage 96.5% of lines and 95.2% of branches, and 27 of 30 and 15 of 20 mutants caught. 

Own checks
----------

``make -k checks own-checks`` on the final databases passes every item but four of the clock tree:

.. code-block:: text

   flat_timing: 18 passed, 0 failed
   PASS insertion: 4.892 ns at u_part1/u_coef0/read_data[14]$_DFF_P_/CLK (limit 5.1)
   PASS skew: 0.463 ns ... (limit 0.7)
   PASS balance: 0.233 ns between the groups' centres (u_part0 4.428, u_part1 4.514, u_part2 4.419, u_part3 4.441, top 4.281) (limit 0.25)
   FAIL lead u_part0/u_coef1/g_wide.u_macro: +0.176 ns over 64 read registers, least +0.128 (limit 0.1)
   clock_tree: 22 passed, 4 failed
   ir_sum: 10 passed, 0 failed
   outline: 4 passed, 0 failed

Flat setup is +0.005 ns in func and mbist at ``u_part1/u_ctrl/u_setup/gain[12]`` and +0.470 ns in shift; hold is +0.236 ns at the slow corner and +0.080 ns at the fast one. The summed IR drop at 1.25 times the power-virus power is 0.318% on VDD at the top. Four-state passes on RTL and both final netlists, and scan shift passes through 4 and 19 chains. The four clock-tree misses are the same lead of coefficient bank 1 in every partition, so they lie in the partition's own tree, which the top's rounds do not edit. Its cause was not traced in this run, and the item stands in signoff/pending.

Release runs
------------

On this run's databases, ``signoff run signoff/prx_part.toml --release --out build/signoff/prx_part_release -j 3`` (22 minutes) and ``signoff run signoff/prx_top.toml --release --out build/signoff/prx_top_release -j 6`` (about 25 minutes, beside the own checks) both pass:

.. code-block:: text

   SIGNOFF PASS prx_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS prx_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's release run compares its record 19 of 19, and its own bench catches 26 of 30 (86.7%) and 16 of 20 (80%) with 98.6% of lines and 96.6% of branches. The top's compares 20 of 20, and its bench catches 27 of 30 (90%) and 15 of 20 (75%) with 96.5% and 95.2%.

Not done
--------

- The run was not one uninterrupted ``make signoff``, for the three flow mends above. A clean ``make signoff`` of the final commit has not been run.
- The power-virus instance runs (runs/016-power-virus-ir.rst) and the hand-off folder were not written again; both are of earlier runs.
- Gate-level simulation ran inside both sign-off runs with every bench run, ``test=races`` and ``test=releases`` included.
