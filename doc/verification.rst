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

Figures, from ``signoff run signoff/prx_top.toml --only lock,design,bench,coverage,mutants``: every run passes, coverage is 96.5% of lines and 95.1% of branches, and the mutants check catches 27 of 30 over all modules and 14 of 20 in control logic. The partition's own configuration draws its mutants from the partition's modules alone, and adds the partition bench below. With both benches, ``signoff run signoff/prx_part.toml --only lock,design,bench,coverage,mutants`` (after the BIST hold change of the specification's RTL freeze section) catches 27 of 30 over all modules (bar 26) and 17 of 20 in control logic (bar 14), with 98.9% of lines and 97.0% of branches. The top's bench alone catches 25 of 30 of that draw, which is below the bar that binds at a release, where an extra bench does not count.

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

The partition's own draw, with both benches, leaves three survivors over all modules and three in control logic. The partition bench catches two mutants that the top's ports cannot show: ``dec_seq`` without reset, which the top takes only with ``dec_valid``, and the partition's reset synchronizer bypassed, which moves core-ready two cycles earlier behind its synchronizers. For the six that remain we looked for a run within the interface contract and found none, for the reasons below. Neither bench looks inside the design.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test reaches it
   * - the functional read enable of coefficient bank 0 held high during writes
     - the macro then drives the written word out, and the wrapper's read register takes it one cycle after the write. Every cycle that writes one bank reads the other, so the written word sits in that register only in cycles in which the lanes take the other bank's word or none
   * - the BIST read enable of the state store held high during writes
     - the same write-through, in March elements that read a word and write it in the next cycle. The comparator takes the read register at the edge on which the written word would replace it, so it always sees the read
   * - the inverted clock of the gate in front of the shaping limits
     - the limit registers load at the falling edge inside the precompute's last step instead of at the edge that ends it. Their input is loaded at the edge that begins that step, and the step comes after the running pass has used the old limits in its cycles 22 and 23, so every pass uses the same values
   * - the BIST engine's address not cleared on entering a March element (control)
     - not studied beyond the runs of both benches, in which it changes no port; a listed weakness
   * - the clock-gate enable of coefficient bank 1 stuck at 1 (control)
     - the same kind of mutant as a survivor of the top's draw: it reloads an idle bank's address register, which nothing reads
   * - ``bank_clash`` taking every update cycle as cycle 16 (control)
     - not studied beyond the runs of both benches, in which it changes no port; a listed weakness

Partition bench
---------------

The partition bench (tb/prx_part_tb.sv) drives ``prx_part`` alone at its own ports, as the instance ``dut``, with ``core_clk`` at 8.47 ns and ``test_mode`` and ``scan_en`` at 0. It is an extra bench of the partition's sign-off configuration, so it counts for coverage and for the partition's own mutant draw but not for the bench check. It changes the inputs and judges the outputs at the falling edge of ``core_clk``, half a period away from the edge at which the partition registers its ports. It reuses the top bench's SRAM models unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``test=part_resets``
     - A reset at power-up, a reset in a cycle with ``dec_valid`` high and a pass in flight, and a reset in the middle of a BIST run. Traffic on three slots comes before and after them, with a codeword in the first cycle in which ``cw_ready`` is high, and ``dec_ready`` held low for 96 of every 128 cycles so that decisions queue up.
   * - ``test=part_traffic``
     - The partition's own registers, unlisted addresses, and ten decisions of one slot compared with the model's, with ``dec_ready`` dropping at random.
   * - ``test=part_bist``
     - Two BIST runs, the first after traffic and the second from ``bist_done`` high, with traffic between them.

Each run takes under 0.1 s of simulation on top of one build of about 15 s.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - derived from
   * - While ``core_rst_n`` is low, and 0.1 period after it falls between two edges, every output is 0. ``cw_ready`` is low by the same rule. ``scan_out`` is not judged, because the chain stitching after placement decides which flop drives it.
     - interface specification, Resets (a core reset resets every core register) and Handshakes (``cw_ready`` is low during reset)
   * - ``cw_ready`` is first seen high no earlier than the 514th rising edge after ``core_rst_n`` rises.
     - integration notes, Resets, and interface specification, Resets (two-stage synchronizer); specification, Memory BIST and initialisation (512-cycle sweep)
   * - After ``bist_start``, ``bist_done`` is low two cycles later, ``cw_ready`` is low from the cycle after that until ``bist_done`` rises, ``bist_done`` rises no earlier than 5,632 edges after the start (ten March C- accesses to each of 512 words and the sweep), ``bist_fail`` is 0 and does not change as ``bist_done`` rises, and ``cw_ready`` rises no earlier than 5,632 edges after the start.
     - interface specification, Handshakes (BIST); specification, Memory BIST and initialisation
   * - ``dec_valid`` comes only two cycles after a cycle with ``dec_ready`` high, and never in two cycles in a row.
     - interface specification, Handshakes (decisions)
   * - ``reg_ack`` comes within 64 cycles of each request, lasts one cycle, never comes without a request, and carries ``reg_rdata`` 0 for a write. Ten unlisted addresses from 0x206 to 0x3FF read 0 after a write of all ones.
     - interface specification, Handshakes (registers) and Partition registers
   * - ``INFO`` reads 4, ``PLEN`` keeps bits [2:0] of a write, ``PASSES`` counts every codeword taken, ``PASS_MAX`` and ``LAT_MAX`` read 39 and 27 after traffic and 0 at the next read, and ``BIST`` reads done and fail.
     - interface specification, Partition registers; pass schedule, Derived figures
   * - State words read after a reset or a BIST run are 0, a host's spare word included. After ten passes, slot 0's count, decision and history words hold what the model gives, and a disabled slot's head has advanced.
     - specification, State words and Slot control
   * - Slot 0 is enabled with the step and control words of call 0 in the register-map vectors (tests/cases/regmap), and gets the codewords of calls 0, 4, 8 and 12 of its ten traffic frames as slots 0 to 3, numbered from its first slot 0. Its decisions match call 0's one-octet packets in octet, slot, sequence and ``dec_fresh``.
     - the reference model, through the register-map vectors
   * - Slots without adaptation or shaping repeat each codeword as their decision. Each slot meets a multiframe phase at most twice between clears, so no robbed-bit flag can be set.
     - specification, Equalizer and Slicer

We derive the bound on ``cw_ready`` as follows. The port rises between two edges, and the synchronizer's second stage follows it at the second rising edge. The sweep then needs one edge for each of its 512 words, so ``cw_ready`` cannot be seen high before edge 514. The RTL raises it at edge 515 after every reset in the runs.

Results
~~~~~~~

``test=part_bist`` first failed on the RTL frozen at ``5f5ca33``. At the end of each March C- run ``cw_ready`` was high for one cycle, 5,135 edges after ``bist_start`` and about 500 cycles before ``bist_done`` rose, which the interface specification forbids (Handshakes: ``cw_ready`` is low during BIST and the sweep after it). The top did not show it, because the top's BIST controller has stopped the dealer by then.

.. code-block:: text

   50355.4 ns ERROR cw_ready high 5135 edges into a BIST run

The BIST engine then dropped its hold in the cycle before the sweep became busy, so that cycle also took codewords and could grant a register access just before the sweep cleared the state store. The engine now keeps its hold until the sweep is busy (specification, RTL freeze), and all three runs pass.

.. list-table::
   :header-rows: 1

   * - figure
     - top bench alone
     - both benches
   * - mutants caught, all modules (bar 26 of 30)
     - 25
     - 27
   * - mutants caught, control logic (bar 14 of 20)
     - 16
     - 17
   * - line coverage
     - 98.9%
     - 98.9% (846 of 855)
   * - branch coverage
     - 96.7%
     - 97.0% (356 of 367)

The top bench's column comes from the same run, as sign-off's figure for the design's own bench. At a release only the design's own bench counts, and 25 of 30 is below the bar there.

Each check was also shown to fail on a copy of the partition RTL with one planted fault, outside the repository.

.. list-table::
   :header-rows: 1

   * - planted fault
     - first failing line
   * - ``dec_seq`` without reset
     - ``ERROR outputs not at their reset values just after core_rst_n fell in traffic: dec_seq=14``
   * - ``dec_valid`` without reset
     - ``ERROR outputs not at their reset values just after core_rst_n fell in traffic: dec_valid=1``
   * - the reset synchronizer bypassed
     - ``ERROR cw_ready rose at edge 513 after the power-up reset, before edge 514``
   * - decisions sent without the registered ``dec_ready``
     - ``ERROR dec_valid two cycles after a cycle with dec_ready low``
   * - decisions sent in consecutive cycles
     - ``ERROR dec_valid in two cycles in a row``
   * - read data on the acknowledge of a write
     - ``ERROR reg_rdata 0x00000007 with the acknowledge of a write to 0x204``
   * - unlisted addresses reading 1
     - ``ERROR register 0x206 reads 0x00000001, expected 0x00000000``
   * - no acknowledge for the partition's own registers
     - ``ERROR no reg_ack 64 cycles after the request to 0x205``
   * - ``bist_done`` not cleared at a start
     - ``ERROR bist_done still high two cycles after bist_start``
   * - the shaping term left out
     - ``ERROR decision 1: slot 0 seq 1 octet 0xf9 fresh 1, expected slot 0 seq 1 octet 0xb6 fresh 1``

Not covered
~~~~~~~~~~~

- Only one slot's decisions are compared with the model, because the register-map vectors enable one call of partition 0 from reset, and the workload's preload images are named for the partitions of the top.
- The codeword queue is filled only as far as ``cw_ready`` allows, and no codeword is sent while ``cw_ready`` is low, so what the partition does with one is not tested.
- No register write is held by a pass in flight, and register requests are not made during the sweep.
- ``scan_out`` and the scan chains are not judged, and BIST runs only on fault-free memories, because the SRAM models take their faults by the top's instance names.
- ``dec_ready`` is never held low for more than 96 cycles. The specification gives no limit on how long it may stay low.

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

In run 014 sign-off's gate-level simulation ran every bench run on the top's final netlist with the partitions as RTL, and on the partition's final netlist in its own run, and all passed, ``test=bist`` (BIST of all 18 SRAMs through the TAP) among them. The four-state check passed on both final netlists, and the scan shift passed the partition's four chains and all 19 chains of the final top with the partitions' chains. The partition bench does not take part in gate-level simulation, which runs the design's own bench only.

Known gaps
----------

- No run brings the ingress FIFO to 9 or 15 entries from the ports, because the framers' contract of one codeword every eight ``tdm_clk`` cycles cannot fill it. The pointer and clear logic was exercised at those depths only in trials with a stand-in partition, outside the repository.
- BIST is started at two points of a pass, not at every cycle.
- In ``test=pass_write`` a write-back over the shaping word cannot be told apart from a pass that ran on the host's value, so that word is checked less strictly than the others.
- Runs other than the workload use short frames of 8 to 32 slots, which the specification allows, so the long ``egr_ready`` stall spans about two frames of nine slots.
- The limit passes sit inside ``test=regmap`` and are drawn for partition 0 mostly. Another draw of the same kind of mutant may need more of them.
