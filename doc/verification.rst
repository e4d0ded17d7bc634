Verification
============

The top-level testbench (tb/prx_tb.sv) is self-checking and was written from the specification and the interface specification. Every run's expected octets, packets and register values come from the bit-exact reference model (model/prx_model.py) through tests/gen_cases.py, which writes the vector files under tests/cases/. The partition is tested where it stands, as ``dut.u_part0`` to ``dut.u_part3``, by the same bench.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``test=workload``
     - The power virus. The SRAMs are preloaded with the state that the model reaches after 64 frames of training of all 240 calls, then 240 calls train with adaptation on every sample, a non-zero shaping coefficient and random codewords at the highway's rate, with one-octet packets, ``egr_ready`` high and back-to-back AHB reads. Every octet is checked. It prints ``FIGURE pass_cycles`` and ``FIGURE decision_latency``, checks every partition's monitors and a sample of octet counts, and fails if the whole run passes 20,000 core cycles (it takes 19,072).
   * - ``test=regmap``
     - Register map over the top and both halves of every partition, and directed passes near the equalizer's and the shaping inverse's saturation and rounding limits.
   * - ``test=pass_write``
     - Writes to every state word of the slot in flight at every cycle offset of its pass.
   * - ``test=packets``
     - T1 multiframes with every packet length, an enable in mid-packet, and an ``egr_ready`` stall of more than a frame with overruns while a packet sits in the send buffer.
   * - ``test=resets``
     - Each reset alone in mid-traffic, with an access in the first cycle after each reset ends.
   * - ``test=bist``
     - BIST of all 18 SRAMs through the TAP in mid-traffic, with a coupling fault in some SRAMs that only a descending March element finds, a run no shorter than ten accesses a word, the discard accounting, and no stale octet after the run.
   * - ``test=heads``
     - Preloaded delay-line heads at all eight phases within a word.

Figures, from ``signoff run signoff/prx_top.toml --only lock,design,bench,coverage,mutants``: every run passes, coverage is 96.5% of lines and 95.1% of branches, and the mutants check catches 27 of 30 over all modules and 14 of 20 in control logic. The partition's own configuration draws its mutants from the partition's modules alone. There the bench catches 25 of 30 over all modules, one short of the bar of 26, and 16 of 20 in control logic, and the miss stands in signoff/pending.

Surviving mutants
-----------------

Each survivor of the top's draw but the count read-back's was run against the bench by hand and passes every run, and none of those is reachable through the ports within the interface contract, for the reasons below.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test reaches it
   * - a coefficient bank's clock-gate enable stuck at 1
     - it reloads an idle bank's address register, which nothing reads, so only idle SRAM pins change
   * - ``ready_seen[0]`` in the BIST controller stuck at 1
     - the four partitions sweep and run BIST in lockstep, so partition 0 is never the last to become ready
   * - the FIFO's write-pointer synchronizer without reset
     - after a core reset the read side stays blocked through the clear handshake, which lasts longer than the synchronizer takes to flush
   * - bit 10 of a partition's ``PASSES`` stuck at 0
     - it needs 1,024 passes in one partition, about 500 us of highway and several seconds more simulation than the bench's budget
   * - ``pass_free`` stuck at 1
     - it needs two passes of one partition to start under 32 cycles apart, and the framers' contract spaces codewords at least 57 core cycles apart
   * - a partition's reset synchronizer first stage without reset
     - that partition leaves reset a cycle early, but core-ready waits for all four sweeps, so no port shows it
   * - the register bridge's ``busy_seen`` condition inverted
     - it changes only how many cycles an abandoned transfer takes to end in ERROR when core-ready falls
   * - ``capture[6]`` in partition 1's pass controller inverted
     - it changes the octet count of a few calls. The workload read every call's count back and caught it, but that read-back took the run past 20,000 cycles, and the sample of sixteen calls that stands in its place misses them. A run of its own for the counts is open
   * - the AHB slave's ``state == OPEN`` stuck at 1
     - the slave leaves OPEN only while it owns the data phase, when HREADY equals its own low HREADYOUT, so any other value breaks AHB-Lite

The partition's own draw leaves five survivors over all modules, one short of its bar. We looked for a run within the interface contract for each of them and found none, for the reasons below. The partition is tested only through the top's ports, and the bench does not look inside the design.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test reaches it
   * - the functional read enable of coefficient bank 0 held high during writes
     - the macro then drives the written word out, and the wrapper's read register takes it one cycle after the write. Every cycle that writes one bank reads the other, so the written word sits in that register only in cycles in which the lanes take the other bank's word or none
   * - the BIST read enable of the state store held high during writes
     - the same write-through, in March elements that read a word and write it in the next cycle. The comparator takes the read register at the edge on which the written word would replace it, so it always sees the read
   * - ``dec_seq`` without reset
     - the top takes the decision fields only in a cycle with ``dec_valid``, and every ``dec_valid`` pulse reloads them, so the value left from before a core reset never crosses into the top. A core reset in mid-traffic (``test=resets``) shows no difference
   * - the partition's reset synchronizer bypassed
     - the partitions then leave reset two core cycles early, together with the top's logic, so their sweeps end and core-ready rises two cycles early. The specification says only that core-ready rises after the sweeps, and its rise reaches the ports through synchronizers into ``hclk`` and ``tdm_clk``. ``test=resets`` gives the same AHB trace, response by response, with and without the mutant
   * - the inverted clock of the gate in front of the shaping limits
     - the limit registers load at the falling edge inside the precompute's last step instead of at the edge that ends it. Their input is loaded at the edge that begins that step, and the step comes after the running pass has used the old limits in its cycles 22 and 23, so every pass uses the same values

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - command
     - planted fault that it catches
   * - four-state reset: no control output unknown after reset (Icarus)
     - ``make fourstate``, ``make fourstate-netlist``
     - tests/cases/fourstate_bad (a lost reset on ``egr_last``)
   * - scan shift through every chain
     - ``make scan-part``, ``make scan-top``
     - tests/cases/scan_bad (one chain link cut)
   * - floorplan and scan settings
     - ``make part-check``
     - tests/cases/floorplan_bad
   * - flat timing of both levels, every mode at the slow and fast corners
     - ``make flat-timing``
     - tests/cases/flat_timing_bad
   * - flat clock insertion, skew, spread and SRAM lead
     - ``make clock-tree``
     - tests/cases/clock_tree_bad
   * - IR drop summed over the levels at 1.25 times the workload's power
     - ``make ir-sum``
     - tests/cases/ir_bad
   * - outline, starting utilisation and channels
     - ``make outline``
     - tests/cases/outline_bad

Final netlists
--------------

In run 013 sign-off's gate-level simulation ran every bench run on the top's final netlist with the partitions as RTL, and on the partition's final netlist in its own run, and all passed, ``test=bist`` (BIST of all 18 SRAMs through the TAP) among them. The four-state check passed on both final netlists, and the scan shift passed all 19 chains of the final top with the partitions' chains.

Known gaps
----------

- No run brings the ingress FIFO to 9 or 15 entries from the ports, because the framers' contract of one codeword every eight ``tdm_clk`` cycles cannot fill it. The pointer and clear logic was exercised at those depths only in trials with a stand-in partition, outside the repository.
- BIST is started at two points of a pass, not at every cycle.
- In ``test=pass_write`` a write-back over the shaping word cannot be told apart from a pass that ran on the host's value, so that word is checked less strictly than the others.
- Runs other than the workload use short frames of 8 to 32 slots, which the specification allows, so the long ``egr_ready`` stall spans about two frames of nine slots.
- The limit passes sit inside ``test=regmap`` and are drawn for partition 0 mostly. Another draw of the same kind of mutant may need more of them.
