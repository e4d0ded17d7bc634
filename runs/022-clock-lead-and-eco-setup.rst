022: SRAM lead kept in the balance, setup repaired in the partition's ECO
=========================================================================

Run 021 left our flat clock-tree check at 22 of 26 items: coefficient bank 1 of every partition led its 64 read registers by +0.176 ns against the 0.1 ns SRAM-lead share (doc/clocking.rst). This run lays the design out again in a fresh clone (``/work/clean022``, build folder under /var/cache) on a machine of 15 cores, with the cause mended, and signs both levels off with ``--record``. RTL, constraints and benches are those of run 021; only flow scripts changed.

Cause of the lead
-----------------

Clock arrivals at the slow corner on run 021's partition databases (OpenSTA in the flow's session, placement parasitics where no SPEF is named), coefficient bank 1's ``A_CLK`` against the latest of its read registers:

.. code-block:: text

   4_cts.odb                  sram 2.592  readers 2.517..2.656  lead +0.064
   5_route_unrepaired.odb     sram 2.592  readers 2.646..2.722  lead +0.130
   5_route_pre_eco.odb        sram 2.592  readers 2.745..2.822  lead +0.230
   6_final.odb with its SPEF  sram 2.476  readers 2.593..2.637  lead +0.160

The bank's own clock path (``u_coef1/delaybuf_57`` to ``62``) is the same at every stage. Each routed repair round (flow/route_repair.tcl) put one more ``sg13g2_buf_2`` (``clkeco_38``, then ``clkeco_87``) in front of the read registers' leaves, which lay below the spread floor. The balance raised a reader's floor to the SRAM's arrival less the lead, but gave the readers no ceiling, so padding for the spread carried them past the SRAM. Commit ``e6197a9`` pads the SRAM in the same round with as many buffers as keep it within ``PRX_SRAM_LEAD`` of the padded leaf's estimate (flow/clock_common.tcl). On run 021's tree with the spread goal cut to 0.12 ns to force padding, one round left bank 1 at +0.229 ns before the change and at -0.053 ns after it, and every SRAM within -0.053 to +0.033 ns. The same commit makes the top's ECO loop list, but not run a round for, clock-tree items inside a partition (flow/top_eco_loop.sh, with tests in tests/test_eco_loop.py), since run 021 ran rounds 3 to 7 for them.

Course of the run
-----------------

The run was not one uninterrupted ``make signoff``. It started as ``make signoff SIGNOFF_FLAGS=--record`` at commit ``e6197a9`` and was stopped once, at 16:50, while the top was being routed:

- The partition's tree step padded the delay-line store with its readers; its first routed repair padded coefficient bank 1 and the delay-line store with theirs (``clock balance: u_coef1/g_wide.u_macro/A_CLK gets 1 buffers``).
- Its ECO loop ran three rounds. Round 1 was called for by 23 items (clock-pin slew, SRAM pin slew and load, two tree buffers at fanout 16, and setup at -0.108 ns). Rounds 2 and 3 were called for by setup alone, -0.0295 and -0.0300 ns from ``u_ctrl/u_setup/multiplier[15]`` into ``gain[12]``, since flow/part_eco.tcl repaired slew, load, fanout, clock pins and hold but not setup.
- Commit ``0bc829a`` makes each partition ECO round repair setup with sign-off's extraction to ``PRX_ECO_SETUP_MARGIN`` (0.04 ns) before hold. The clone was brought to that commit, ``make part-eco-loop`` ran again from round 3's database, and the rest of ``make signoff``'s recipe followed it unchanged (``/var/cache/prx-cont022.sh``, outside the repository), with the top's build folder emptied so that the top started again from synthesis on the partition's new views.

.. code-block:: text

   part eco round 1: eco_needed: 2 items call for a round        (setup -0.030 ns, func and mbist)
   eco: 0 buffers resized, 3 inserted; repair_timing: 1 instance resized; 11 nets changed, 6 lose their wires
   part eco round 2: eco_needed: every timing item passed

A clean ``make signoff`` of commit ``0bc829a`` would run the setup repair in every ECO round from the first, so its partition would differ from this run's. The loop's logs of the first three rounds are kept under build/flow/part_eco_rounds_1_3.

The top ran its route, final stage, repair round and ECO loop:

.. code-block:: text

   round 1: clock tree before it: insertion 4.539 ns; skew 0.410 ns; balance 0.133 ns
   round 1: eco_needed: 17 items call for a round
   round 1: routed eco: 1239 nets changed, 646 lose their wires
   round 2: clock tree before it: insertion 4.646 ns; skew 0.458 ns; balance 0.180 ns
   round 2: eco_needed: every timing item passed
   round 2: not run, sign-off's timing report and the flat clock tree call for nothing

From the continued loop's start (17:04) to the end of the own checks took 87 minutes.

The partition
-------------

``signoff run signoff/prx_part.toml -j 4 --record`` gives ``SIGNOFF PASS prx_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 021
     - run 022
   * - setup slack
     - +0.00498 ns
     - +0.07776 ns
   * - hold slack
     - +0.08009 ns
     - +0.07972 ns
   * - power, workload
     - 10.814 mW
     - 10.813 mW
   * - IR drop, workload
     - 0.033%
     - 0.033%
   * - wire
     - 1.7111e+06 um
     - 1.7121e+06 um
   * - cell area
     - 443,906 um2
     - 443,566 um2
   * - cells after synthesis
     - 21,976
     - 21,976
   * - mutants, both benches, all and control
     - 90.0%, 85.0%
     - 90.0%, 85.0%

The top
-------

``signoff run signoff/prx_top.toml --record`` gives ``SIGNOFF PASS prx_top: 30 passed; not applicable: frozen, rebuilt, faults, record``: setup +0.08577 ns, hold +0.041936 ns (fast corner, ``u_egress_packer/g_call[143].call_start[3]`` scan input), 57.78 mW, IR drop 0.237% at the workload's power, 1.8035e+06 um of wire, DRC and router violations 0, 2,500 excepted endpoints, 95,117 cells over all levels, 96.5% of lines and 95.2% of branches, mutants 90.0% and 75.0% (27 of 30, 15 of 20). Sign-off's own ``clock_skew_ns`` figure reads 0.829 ns; it is not a bar of the configuration.

Own checks
----------

``make -k checks own-checks`` on the final databases passes every item:

.. code-block:: text

   fourstate: 2 passed, 0 failed          (RTL and netlists, both levels)
   scan: 4 passed, 0 failed               (partition)
   scan: 19 passed, 0 failed              (top)
   flat_timing: 18 passed, 0 failed
   PASS insertion: 4.712 ns at u_part0/u_coef0/read_data[8]$_DFF_P_/CLK (limit 5.1)
   PASS skew: 0.521 ns, u_egress_packer/g_call[221].call_start[2]$_DFF_P_/CLK at 3.967 to u_part0/u_coef0/read_data[8]$_DFF_P_/CLK at 4.488 (limit 0.7)
   PASS balance: 0.236 ns between the groups' centres (u_part0 4.347, u_part1 4.282, u_part2 4.338, u_part3 4.303, top 4.110) (limit 0.25)
   PASS lead u_part0/u_coef1/g_wide.u_macro: +0.064 ns over 64 read registers, least +0.018 (limit 0.1)
   clock_tree: 26 passed, 0 failed
   ir_sum: 10 passed, 0 failed
   outline: 4 passed, 0 failed

Flat setup is +0.078 ns in func and mbist at ``u_part1/u_ctrl/u_setup/gain[12]`` and +0.145 ns in shift; hold is +0.195 ns at the slow corner and +0.042 ns at the fast one. The spread inside each partition is 0.282 ns (share 0.35 ns), and the largest SRAM lead is coefficient bank 1's +0.064 ns (share 0.1 ns). The balance, 0.236 ns against its 0.25 ns share, has the least margin of the tree's items; the top's loop measured 0.180 ns on its own extraction of the flow's partition database, and sign-off's partition extraction moves the partitions' centres. The summed IR drop at 1.25 times the power-virus power is 0.296% on VDD at the top's own cells.

Release runs
------------

On this run's databases, ``signoff run signoff/prx_part.toml --release --out build/signoff/prx_part_release -j 3`` and ``signoff run signoff/prx_top.toml --release --out build/signoff/prx_top_release -j 6`` ran side by side with the runs below:

.. code-block:: text

   SIGNOFF PASS prx_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS prx_top: 31 passed; not applicable: frozen, rebuilt, faults

Both pass. The partition's release run compares its record 19 of 19, and its own bench catches 26 of 30 (86.7%) and 16 of 20 (80%) with 98.6% of lines and 96.6% of branches, which meets the release bars of 26 and 14. The top's compares its record 20 of 20, and its bench catches 27 of 30 (90%) and 15 of 20 (75%) with 96.5% of lines and 95.2% of branches.

Power virus, hand-off and the kit's newer Liberty
-------------------------------------------------

- The partition's power and ir checks on the activity of ``u_part1`` to ``u_part3`` (``python3 tests/ir/part_instance.py``, then ``signoff run build/own/ir016/NAME/prx_part.toml --only power,ir -j 2``) passed, and tests/ir/ir_record.py wrote the tables and maps of runs/016-power-virus-ir.rst's last section (``--maps runs --suffix ir022``): 0.296% at most after summing, 0.329% with the top's worst cell near a partition's pin edge standing in for the top's node.
- ``make handoff HANDOFF_RUN=022`` passes 25 of 25 items, and ``make handoff-check-bad`` fails on each of its four planted faults. ``make handoff-figures`` wrote doc/integration.rst's generated tables from it; its manifest names ``0bc829a-dirty``, since the clone held the figures that ``--record`` wrote and the pictures, uncommitted.
- ``make pictures PICTURE_RUN=022`` drew prx_top_layout022.png and prx_part_layout022.png.
- ``PRX_FLAT_CELLS=kit python3 tests/timing/flat_timing.py --source auto --build build/own/flat_timing_kit`` times the same netlists and extraction on the kit's cell Liberty under libs.ref (revision 0.1.4) in place of the flow platform's (0.1.3), for the record: setup fails in func and mbist at the slow corner, -0.281 ns (TNS -10.176 ns) at ``u_part1/u_ctrl/u_setup/gain[12]``, and the other 16 items pass (shift setup +0.107 ns, hold +0.121 ns slow and +0.022 ns fast). Both levels are built and signed off on 0.1.3.
- Sign-off's timing audit of the top, compared with run 021's, counts one endpoint fewer under the reset ports' ``set_max_delay`` and ``set_false_path -hold`` in shift mode (757 to 756 each), which is the whole change of ``excepted_endpoints`` from 2,502 to 2,500; the endpoint itself was not identified.

Not done
--------

- The run was not one uninterrupted ``make signoff``, for the mend above. A clean ``make signoff`` of the final commit has not been run.
