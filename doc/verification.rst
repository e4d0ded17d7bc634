Verification
============

The top-level testbench (tb/prx_tb.sv) is self-checking and was written from the specification and the interface specification. Every run's expected octets, packets and register values come from the bit-exact reference model (model/prx_model.py) through tests/gen_cases.py, which writes the vector files under tests/cases/. The four built-in runs below make their own in the bench. The partition is tested where it stands, as ``dut.u_part0`` to ``dut.u_part3``, by the same bench.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``test=workload``
     - The power virus. The SRAMs are preloaded with the state that the model reaches after 64 frames of training of all 240 calls, then 240 calls train with adaptation on every sample, a non-zero shaping coefficient and random codewords at the highway's rate, with one-octet packets, ``egr_ready`` high and back-to-back AHB reads. Every octet is checked. It prints ``FIGURE pass_cycles`` and ``FIGURE decision_latency``, checks every partition's monitors and a sample of octet counts, and fails if the whole run passes 20,000 core cycles (it takes 19,158).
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
   * - ``test=ingress``
     - Built in. A core reset, a highway reset and a BIST run, each in traffic twice, once with the ingress FIFO's pointers at entry 9 and once at entry 15, and one more core reset between the BIST runs to clear the FIFO again. Calls 0 to 7 echo their codewords, and every octet is checked. After each core reset, core-ready's first appearance at ``STATUS`` is checked against the edge derived below. After the highway resets, ``PASSES`` of every partition and the calls' octet counts are compared exactly, and each BIST run accounts for every codeword sent from before its start until after core-ready has risen again.
   * - ``test=passes``
     - Built in. 17 frames of slots 0 to 239 and slots 0 to 19 of an 18th (4,100 codewords, 2.0 ms of highway) take every partition to 1,025 passes, one past the carry into bit 10 of ``PASSES``. ``PASSES`` of every partition and the octet counts of the 16 echo calls (calls 0 to 15, four in each partition) are compared exactly.
   * - ``test=counts``
     - The workload's traffic from the same preload, with every call's octet count read before the traffic and again after it has drained. Each count must have moved by exactly the number of octets that left for its call, which are no more than its codewords.
   * - ``test=races``
     - Built in. Call 9 echoes in two-octet packets, and a write of ``CTRL`` to eight-octet packets lands around its decision of the last frame of a packet, while its count since its clear is 7. The write comes 590 ns after that codeword is presented on the highway, then at 31 offsets from 480 to 780 ns in steps of 10 ns. No eight-octet packet may leave, since it would hold an octet of an earlier round, and every two-octet packet completed well before the write must leave. Eight-octet packets whose count covers them follow, then a BIST run, after which the call is enabled again in the middle of a four-octet packet while the ring still holds its octets from before the run.
   * - ``test=releases``
     - Built in. Slot 0 at the first and at the second ``tdm_clk`` edge after a highway reset's release, with four echo calls, one in each partition, then a codeword flushed by the dealer at a BIST start and a highway reset after it, then a TAP start left high in Run-Test/Idle with ``jtag_tck`` stopped, followed by two core resets, and last passes whose magnitude lies exactly at and just above the pad statistic's threshold over the top level.

The monitors are read at the end of ``test=workload``, ``test=regmap``, ``test=heads`` and ``test=counts``. A pass never stalls, so after traffic every partition's ``PASS_MAX`` and ``LAT_MAX`` must equal the pass schedule's length and latency for the ``LANES`` that its ``INFO`` gives (39 and 27 at four lanes, 36 and 24 at five, 34 and 22 at six), and partitions 1 to 3 must read what partition 0 reads.

Figures, from ``signoff run signoff/prx_top.toml --only lock,design,bench,coverage,mutants`` with the twelve runs: every run passes, coverage is 96.5% of lines (1,557 of 1,614) and 95.2% of branches (680 of 714), and the mutants check catches 27 of 30 over all modules and 15 of 20 in control logic. A strike bit of partition 2's robbed-bit detector that toggles on every pass survives the other runs and is caught by the detector words that ``test=releases`` reads. The partition's own configuration draws its mutants from the partition's modules alone, and adds the partition bench below. With both benches, ``signoff run signoff/prx_part.toml --only lock,design,bench,coverage,mutants`` catches 27 of 30 over all modules (bar 26) and 17 of 20 in control logic (bar 14), with 99.3% of lines and 97.8% of branches. The top's bench alone catches 26 of 30 and 16 of 20 of that draw, with 98.6% and 96.6%, which meets the bars that bind at a release, where an extra bench does not count. Its 26th is a changed constant in the pad statistic's threshold, which only the threshold passes of ``test=releases`` reach (the figures by bench are under Partition bench, Results). In the top's run above the twelve runs took 32.1 s of simulation on a busy machine (24.9 s in an earlier run), of which ``test=passes`` took 12.6 s, ``test=races`` 3.0 s and ``test=releases`` 2.2 s, and the bench check with its build took 40 to 144 s as the load varied. Sign-off notes a total over 40 s, because gate-level simulation and mutants repeat the runs.

Built-in runs
~~~~~~~~~~~~~

``test=ingress`` and ``test=passes`` write their highway script, actions and expected packets in the bench (tb/prx_tb_runs.svh), because the check they need follows from the specification without the model. ``test=races`` and ``test=releases`` drive the highway from their steps (tb/prx_tb_directed.svh) and add their expected packets while they run, so that a codeword, a register write and a reset can be placed against one another. Every call that they enable has adaptation off and a shaping coefficient of 0, and its first pass clears it to the unit-pulse filter. It gets only codewords with line bit 0 low, which have an odd magnitude code and never a zero level. Then ``y`` equals the new sample, ``u`` equals ``y``, and the slicer picks the codeword's own level, so each decision repeats its codeword (specification, Equalizer and Slicer). Every full-set decision is odd, so no robbed-bit phase is flagged. A decision on its own level moves the pad statistic by at most 1 down, and no such call gets 32 decisions between two clears, so the pad estimate never moves. Packets are one octet long in ``test=ingress`` and ``test=passes``, and a codeword whose decision may be lost at a reset or a BIST start gives an optional packet. The calls' codewords are drawn by a fixed 32-bit xorshift, so every run sees the same ones.

Length races and reset releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet becomes pending only when its last octet reaches the ring with a count that covers the length in force at that moment (interface specification, Egress). In ``test=races`` the race call is cleared in the frame after a packet boundary, by a disabled stretch in the first case and by a new restart tag in the sweep, so its count at the packet's last frame is 7. Under two-octet packets that octet completes a packet, and under eight-octet packets it does not. Whichever side of the decision the ``CTRL`` write lands, no eight-octet packet may leave, and the two-octet packet of that frame is optional because the length change may drop it. The window of 480 to 780 ns covers the write landing before and after the decision reaches the ring, as the optional packets show: in the RTL 9 of the 32 races send the two-octet packet and 23 drop it. Each trial waits for its writes to finish before the race call's next codeword, so that codeword's pass sees the restart.

In ``test=releases`` the highway reset is released on a ``tdm_clk`` edge and slot 0 is presented on that edge or the next, so the first or second edge after the release takes it. ``DISCARDS[15:0]`` must then read 0, every partition must count two more passes, and calls 0, 5, 10 and 15, one in each partition, must each send their two-octet packet of seq 0 and 1 (interface specification, Highway and Resets). After a fifth pass of each call its detector word must hold 0 in the robbed-bit run, strikes and flags, because every full-set decision of an echo call is odd (specification, Detector). For the flush, a codeword of a disabled call is presented and ``MBIST_CTRL`` is written at a chosen offset from it. The codeword is flushed when it reaches the core side after core-ready has fallen but was written before the highway side saw core-ready fall. The run tries offsets of 0, 40, -40, 80 and -80 ns and fails if none shows a flush in ``DISCARDS[31:16]``. In the RTL the first try reads 0x00010000. After the highway reset that follows, ``DISCARDS`` must read 0 (interface specification, Top registers). For the TAP start, the run shifts 1 into ``MBIST_CTRL``, enters Run-Test/Idle and stops ``jtag_tck`` low, so the start level stays high. After that run's end, each of two core resets must bring core-ready within 1,000 core cycles (the sweep alone takes about 520), a ``CTRL`` read must answer OKAY, ``MBIST_STATUS`` must read 0, and core-ready must still be high 2,000 cycles later (interface specification, Memory BIST).

The run ends at the pad statistic's threshold, since a decision falls by 8 only when ``A > Lp(m*) + (Lp(m*) >> 4)`` (specification, Detector) and an echo call never gets there. Sixteen A-law calls, four in each partition, have a shaping coefficient, so that the magnitude of their second pass is a level plus a share of the first one. Between the two passes the host writes pad code 2 or 1 into word 5. The second magnitude is 17,136 or 17,137 at pad code 2, where ``Lp(127)`` is 16,128, and 24,231 or 24,232 at pad code 1, where it is 22,806. At the threshold ``pad_stat`` must rise to 8 and one above it fall to -8, so the low byte of word 5 must read 0x22, 0xE2, 0x21 and 0xE1. The codewords and coefficients were found with the reference model.

Core-ready after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``test=ingress`` releases each core reset between two core edges, so that the synchronizers' edge count is exact, and reads ``STATUS`` back to back across the first edge at which core-ready may rise. We count core edges from the release.

- The top's synchronizer releases the core logic at edge 2, and the partition retimes that reset through its own two stages, so the partition leaves reset at edge 4 (interface specification, Resets and Partition ports).
- The sweep writes one word an edge for 512 edges and ends at edge 516 (specification, Memory BIST and initialisation).
- ``cw_ready`` is a registered partition port (edge 517), the top registers it again because both sides register the ports (edge 518, interface specification, Handshakes), and core-ready, which feeds the synchronizers into the other domains, is a register of those (edge 519).

``STATUS`` takes core-ready through a two-stage synchronizer into ``hclk`` and loads it at the end of the address phase, so a read can show it only if two ``hclk`` edges lie between core edge 519 and the end of its address phase. The bench fails a read that shows it sooner, and one that shows it more than one ``hclk`` cycle later. The RTL shows it after exactly two edges at each of the three releases. The depth of the ``hclk`` synchronizer and the register behind ``STATUS`` are the RTL's and not the interface specification's, so this check must follow them if they change. The other runs release the core reset on a core edge, where the first synchronizer stage sees the release in the same edge or the next, so they do not make the check.

Ingress FIFO depth
~~~~~~~~~~~~~~~~~~

No sequence within the interface specification fills the ingress FIFO to 9 or 15 entries, and we derive the depth that can be reached as follows.

- The framers present at most one codeword every eight ``tdm_clk`` cycles, 488 ns or 57.6 core cycles (interface specification, Highway).
- A written codeword reaches the core side once the write pointer has passed its four-stage synchronizer, at most five core cycles later. The dealer takes it in the next cycle unless it still holds an earlier codeword for a partition whose ``cw_ready`` is low.
- ``cw_ready`` is low during the sweeps and BIST, and otherwise only while the partition's four-entry queue holds two codewords. A pass lasts 39 cycles (pass schedule, Derived figures), less than the 57.6 cycles between any two codewords, so the queue never holds a second one (specification, Clocks and rates).
- Where the core side stops, the FIFO is emptied rather than filled. A BIST start lowers core-ready, the dealer flushes what the FIFO holds, and the highway side discards from two ``tdm_clk`` cycles later (interface specification, Memory BIST). A core reset clears both sides, and the highway side discards until core-ready rises again (interface specification, Resets).

Each codeword therefore leaves the FIFO about six core cycles (51 ns) after it is written, long before the next one arrives, and the FIFO holds one entry at most. The write side sees the read pointer through its own four-stage synchronizer, at most five ``tdm_clk`` cycles (305 ns) late, so it too never counts more than one, and the full flag never rises. A probe of the two binary pointers, in a copy of the bench outside the repository, found one entry at most and the full flag never high in all ten runs.

The failing case of the design review is the pointers left apart by a reset of one domain (for example a write pointer cleared to 0 against a read pointer left at 9), not the fill. ``test=ingress`` therefore makes each reset and each BIST start when exactly 9 or 15 codewords have been written since the FIFO was last cleared, so that both pointers stand at that entry, and checks every octet that comes out after it. A copy of the RTL whose read pointer is not cleared by a highway reset fails the run at the first highway reset (below).

Checks of the added runs
~~~~~~~~~~~~~~~~~~~~~~~~

Each new check was shown to fail once on a planted fault. Mutants were run from sign-off's mutated netlists, the RTL fault in a copy of the RTL, and the other faults in copies of the bench with one line changed, all outside the repository.

.. list-table::
   :header-rows: 1

   * - check
     - planted fault
     - first failing line
   * - core-ready not sooner than two ``hclk`` edges after core edge 519 (``test=ingress``)
     - the partition's reset synchronizer bypassed (mutant 14 of the partition's draw)
     - ``ERROR core-ready seen at STATUS 0 hclk edges after core edge 519 of the reset release, sooner than the sweep and synchronizers allow``
   * - core-ready not later than three ``hclk`` edges after core edge 519
     - the bench's limit set to one edge
     - ``ERROR core-ready seen at STATUS only 2 hclk edges after core edge 519 of the reset release``
   * - every read of the poll answers OKAY
     - the poll reads ``CTRL`` in place of ``STATUS``
     - ``ERROR STATUS read 0 of the core-ready poll: response 1``
   * - the poll's reads are back to back
     - a gap of 20 ``hclk`` cycles after the eleventh read
     - ``ERROR core-ready poll: STATUS reads not back to back``
   * - core-ready does not fall again during the poll
     - the 51st read taken as 0
     - ``ERROR core-ready fell again during the poll after a core reset``
   * - core-ready is seen within the poll
     - the poll cut to 30 reads
     - ``ERROR core-ready not seen during the poll after a core reset``
   * - the poll starts at least three ``hclk`` cycles ahead of edge 519
     - the poll started at edge 519
     - ``ERROR core-ready poll began too late``
   * - every octet of the echo calls (``test=ingress``)
     - the FIFO's read pointer not cleared by a highway reset (a copy of rtl/top/ingress_fifo.sv)
     - ``ERROR egress: call 3 word 0x0000008c last 1, expected call 3 data 0x00000020 last 1``
   * - ``PASSES`` compared exactly (``test=passes``)
     - bit 10 of partition 2's ``PASSES`` taken as 0 in its increment (mutant 99 of the top's draw)
     - ``ERROR AHB read 0x680c: 0x00000001, expected 0x00000401 under mask 0xffffffff``
   * - ``PASSES`` of partitions 0, 1 and 3 past bit 10 (``test=passes`` over all four partitions)
     - the expected count of one partition with bit 10 cleared, in three copies of the bench
     - ``ERROR AHB read 0x480c: 0x00000401, expected 0x00000001 under mask 0xffffffff``, and the same at 0x580c and 0x780c
   * - the octet counts of the 16 echo calls (``test=passes``)
     - call 13's expected count raised by one
     - ``ERROR AHB read 0x5078: 0x00000012, expected 0x00000013 under mask 0xffffffff``
   * - the echo calls' octet counts compared exactly (``test=ingress``)
     - the expected count raised by one
     - ``ERROR AHB read 0x4018: 0x00000008, expected 0x00000009 under mask 0xffffffff``
   * - every call's count moves by its octets (``test=counts``)
     - ``capture[6]`` in partition 1's pass controller inverted (mutant 102 of the top's draw)
     - ``ERROR call 5: count word 50529 after 2 octets, 65 before``
   * - every count read answers OKAY
     - the count word's address off by two bytes
     - ``ERROR read of call 0's count word: response 1``
   * - no call has more packets than codewords
     - the limit lowered by one
     - ``ERROR call 0: 2 packets from 2 codewords``
   * - some count moves
     - no count taken as moved
     - ``ERROR no octet count moved``
   * - no eight-octet packet of the race call after the ``CTRL`` write (``test=races``)
     - the partition judging freshness with its own copy of the packet length, which a ``CTRL`` write updates (the RTL of commit 4532609)
     - ``ERROR egress: unexpected packet for call 9, first word 0x8a7a2050 last 0`` (the write at 590 ns). In a build without sign-off's probe module, whose unreset flops start from other values, the write at 590 ns misses the window and the sweep fails at 600, 610, 620 and 630 ns
   * - slot 0 kept at the first and the second highway edge (``test=releases``)
     - the highway side's copy of core-ready reset by the highway reset (the same RTL)
     - ``ERROR DISCARDS[15:0] reads 1 after slot 0 at highway edge 1 after the reset's release, expected 0``, and with the first case left out, the same line for edge 2
   * - ``DISCARDS`` 0 after a highway reset (``test=releases``)
     - the dealer's flush count cleared by the core reset alone (the same RTL, with the two edge cases left out of a copy of the bench)
     - ``ERROR DISCARDS reads 0x00010000 after the highway reset, expected 0``
   * - core-ready within 1,000 cycles of each core reset after a TAP start left high (``test=releases``)
     - the TAP start's edge detector reset low by the core reset (the same RTL, with the edge cases and the flush left out of a copy of the bench)
     - ``ERROR core-ready still low 1002 core cycles after core reset 1, with the TAP start left high``
   * - partition address 0x204 reads 0 after a ``CTRL`` write (``test=regmap``)
     - the same RTL, whose ``CTRL`` write also writes the partitions
     - ``ERROR AHB read 0x5810: 0x00000002, expected 0x00000000 under mask 0xffffffff``
   * - ``PASS_MAX`` and ``LAT_MAX`` equal the pass schedule's figures (``test=workload``, ``test=regmap``, ``test=heads``, ``test=counts``)
     - the update phase loaded one cycle late, at pass cycle 16 in place of 15 (``update_load`` in a copy of rtl/part/pass_ctrl.sv)
     - ``ERROR partition 0 at 4 lanes: PASS_MAX 40 and LAT_MAX 27, the pass schedule gives 39 and 27``, in all four runs

Surviving mutants
-----------------

Every survivor of the top's draw passes all twelve runs in sign-off's mutant check. None of them is reachable through the ports within the interface contract, for the reasons below.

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
   * - ``pass_free`` stuck at 1
     - it needs two passes of one partition to start under 32 cycles apart, and the framers' contract spaces codewords at least 57 core cycles apart
   * - a partition's reset synchronizer first stage without reset
     - that partition leaves reset a cycle early, but core-ready waits for all four sweeps, so no port shows it
   * - the register bridge's ``busy_seen`` condition inverted
     - it changes only how many cycles an abandoned transfer takes to end in ERROR when core-ready falls
   * - the AHB slave's ``state == OPEN`` stuck at 1
     - the slave leaves OPEN only while it owns the data phase, when HREADY equals its own low HREADYOUT, so any other value breaks AHB-Lite
   * - the highway ingress's ``clear_seen`` without reset (control)
     - a highway reset also zeroes the discard count, so the start of a core's FIFO clear that the mutant misses after the reset would zero a count that is 0 already

The partition's own draw, with both benches, leaves three survivors over all modules and three in control logic. The partition bench catches two mutants that the top's ports cannot show: ``dec_seq`` without reset, which the top takes only with ``dec_valid``, and ``dec_valid`` without reset (control), which falls at the first edge of the reset while the top's gather is itself in reset. The partition's reset synchronizer bypassed moves core-ready two core cycles (16.9 ns) earlier, more than an ``hclk`` period, and ``test=ingress`` catches it at ``STATUS``. For the six that remain we looked for a run within the interface contract and found none, for the reasons below. Neither bench looks inside the design.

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
     - in the RTL as Yosys reads it, the condition selects what the BIST port's address register loads. The mutant lets that register take the engine's address in the two idle cycles of ENTER instead of keeping its own, and the first March cycle loads the right address again, so only idle SRAM pins change
   * - the clock-gate enable of coefficient bank 1 stuck at 1 (control)
     - the same kind of mutant as a survivor of the top's draw: it reloads an idle bank's address register, which nothing reads
   * - ``bank_clash`` taking every update cycle as cycle 16 (control)
     - a pass then cannot start in any update cycle of the pass before it, which matters only while a second codeword of the partition waits. A partition's codewords come at least 57.6 core cycles apart, a pass lasts 39, and the ingress FIFO never holds more than one codeword (Ingress FIFO depth), so no run within the contract queues two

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
   * - ``test=part_bist_sweep``
     - BIST started at every cycle from a codeword to four cycles past the end of its pass (80 starts), then again with a codeword of another slot queued behind it in the next cycle (111 starts). Both slots are echo slots, enabled and given one pass before each start. Every start is judged as in ``test=part_bist``, and each run must leave the swept passes' decisions, the ``PASSES`` count and the swept slots' state words as below.
   * - ``test=part_detector``
     - Three mu-law lines of 1,500 frames of uniformly random levels, through a 6 dB pad, a 3 dB pad and none. The pad estimate must read 2, 1 and 0 after 1,000 frames and at the end, and the decisions of the last 500 frames must give the level sent, as below.
   * - ``test=part_robbed``
     - Three lines of 3,000 frames of uniformly random codewords, one clean and two with bit 0 robbed in phase 2 and in phase 5 of the multiframe. The clean line is never flagged, each robbed line gets its own phase's flag within 600 frames and no other, and every decision repeats its codeword.

The first three runs take under 0.1 s of simulation each, ``test=part_bist_sweep`` about 5 s, ``test=part_detector`` about 0.5 s and ``test=part_robbed`` about 1 s, on top of one build of about 15 s. Sign-off's partition configuration (signoff/prx_part.toml) lists all six, so the partition's coverage and mutant figures count the sweep. ``signoff run signoff/prx_part.toml --only lock,design,bench,coverage,mutants`` gives the figures under Results.

BIST at every cycle of a pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sweep finds its range at the start of the run, from the ports. It sends one codeword, or two in consecutive cycles, to enabled slots and counts the edges from the last codeword to its decision at the port (63 for a lone pass and 94 for the second of two in the RTL). The last SRAM write of a pass comes 12 cycles after its decision register loads (pass schedule, Derived figures), and the decision reaches the port after that load, so a pass has ended 12 cycles after its decision is seen. The sweep runs four cycles past that point.

- The first starts meet the codeword in the partition's port register and queue, then the state read-ahead and the 18-cycle setup (pass schedule, State read-ahead and setup).
- The later ones meet every cycle of the cycle table from 0 to 38, that is the filter phase, the codeword write, the update phase, the slicer, the state write-back in cycles 27 to 31, and the idle cycles after the last write.
- With two codewords the second decision comes 32 cycles after the first (94 is 63 plus 32, less the cycle between the codewords), so the second pass starts in cycle 32 of the first. The starts then also meet the back-to-back start and the overlap of one pass's update phase with the next one's filter phase (pass schedule, Back-to-back passes).

Each start is a separate BIST run, whose ``bist_done`` rises 5,648 edges after the start, and the whole run takes about 10 ms of simulated time.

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
   * - ``reg_ack`` comes within 64 cycles of each request, lasts one cycle, never comes without a request, and carries ``reg_rdata`` 0 for a write. Eleven unlisted addresses from 0x204 to 0x3FF read 0 after a write of all ones.
     - interface specification, Handshakes (registers) and Partition registers
   * - ``INFO`` reads 4, ``PASSES`` counts every codeword taken, ``PASS_MAX`` and ``LAT_MAX`` read 39 and 27 after traffic and 0 at the next read, and ``BIST`` reads done and fail.
     - interface specification, Partition registers; pass schedule, Derived figures
   * - State words read after a reset or a BIST run are 0, a host's spare word included. After ten passes, slot 0's count, decision and history words hold what the model gives, and a disabled slot's head has advanced.
     - specification, State words and Slot control
   * - Slot 0 is enabled with the step and control words of call 0 in the register-map vectors (tests/cases/regmap), and gets the codewords of calls 0, 4, 8 and 12 of its ten traffic frames as slots 0 to 3, numbered from its first slot 0. Its decisions match call 0's one-octet packets in octet, slot and sequence.
     - the reference model, through the register-map vectors
   * - Slots without adaptation or shaping repeat each codeword as their decision. Their codewords have odd magnitudes, so no robbed-bit flag can be set.
     - specification, Equalizer and Slicer
   * - Every decision carries ``dec_count``, the number of decisions of its slot since the slot's clear less one, saturating at 15. Every slot that the bench enables is cleared by its next pass.
     - interface specification, Partition ports; specification, Slot control
   * - On a pad line the estimate reads the line's pad code after 1,000 and after 1,500 frames. From frame 1,000 on, wherever the level sent (``m`` of at least 32) is the unique nearest candidate of the received level at the line's pad, the decision is its codeword. On the line without pad every decision from frame 1,000 on repeats its codeword.
     - specification, Pad gain, Slicer and Detector (the estimate reaches the line's pad within 1,500 frames and stays there)
   * - On a random line no robbed-bit flag is set at any of ten reads every 60 frames, or at the end. A line robbed in phase ``h`` has flag ``h`` set by frame 600, and only that flag at the end. Every decision of all three lines repeats its codeword, a negative zero decided as the positive one.
     - specification, Slicer and Detector (a clean random line is practically never flagged, and a robbed phase is flagged after 24 even decisions in a row)
   * - After a BIST start in any cycle of a pass, the decision of every codeword sent before the start leaves once, in order and unchanged, before ``bist_done`` rises, and no decision leaves from then until the next codeword.
     - interface specification, Handshakes (the partition takes every codeword sent while ``cw_ready`` is high) and Memory BIST (passes in flight end); specification, Slot control (a pass of an enabled slot sends its decision)
   * - After each swept BIST run ``PASSES`` equals the codewords sent since reset.
     - interface specification, Handshakes and Partition registers
   * - After each swept BIST run every state word of the swept slots reads 0. The slot's next pass repeats its codeword and leaves word 2 at 0x41 (head 1, ``enabled_seen``), so the sweep has cleared the head and no write-back of the interrupted pass lands after it.
     - specification, Memory BIST and initialisation, State words and Slot control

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
     - top bench, twelve runs
     - both benches
   * - mutants caught, all modules (bar 26 of 30)
     - 26
     - 27
   * - mutants caught, control logic (bar 14 of 20)
     - 16
     - 17
   * - line coverage
     - 98.6%
     - 99.3% (849 of 855)
   * - branch coverage
     - 96.6%
     - 97.8% (350 of 358)

The columns come from one ``signoff run signoff/prx_part.toml --only lock,design,bench,coverage,mutants``, the top bench's as sign-off's figure for the design's own bench. At a release only the design's own bench counts. Its 26 of 30 meets the bar there because ``test=ingress`` catches the partition's reset synchronizer bypassed and ``test=releases`` a changed constant in the pad statistic's threshold, which no other top run reaches. The partition bench adds ``dec_seq`` without reset. A release run cannot be limited to these checks (sign-off refuses ``--release`` with ``--only``), so that bar is read from sign-off's note on the design's own bench.

Each check was also shown to fail on a copy of the partition RTL with one planted fault, outside the repository. The lines below were printed by the bench of release 1.1, whose decision checks named ``dec_fresh``. The bench now prints the expected and seen ``dec_count`` in their place, and these faults were not planted again with it.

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

The checks of ``test=part_bist_sweep`` were each shown to fail on a copy of the bench with one line changed, outside the repository. Its lines below also come from the bench of release 1.1. Run against the partition's mutants from sign-off's mutated build, the sweep also fails on mutant 0 (a BIST data select, caught by the other runs as well) and passes on the six survivors of the partition's draw, so it catches no mutant that the listed runs miss.

.. list-table::
   :header-rows: 1

   * - check
     - change in the copy
     - first failing line
   * - the swept decisions leave before ``bist_done`` rises
     - ``dec_ready`` held low from each start until ``bist_done`` rises
     - ``ERROR 0 decisions of 1 swept passes before bist_done rose, start 0 cycles after the codeword``
   * - each swept decision repeats its codeword
     - the expected frame number raised by one
     - ``ERROR decision 2: slot 20 seq 1 octet 0xe2 fresh 1, expected slot 20 seq 2 octet 0xe2 fresh 1``
   * - no decision after ``bist_done`` rises
     - the count of decisions at ``bist_done`` taken one lower
     - ``ERROR decision for slot 0 seq 0 -6496 cycles after bist_done rose``
   * - ``PASSES`` counts every codeword sent
     - the expected count raised by one
     - ``ERROR register 0x203 reads 0x00000003, expected 0x00000004 under mask 0xffffffff``
   * - the swept slots' state words read 0
     - word 6 expected to read 1
     - ``ERROR register 0x0a6 reads 0x00000000, expected 0x00000001 under mask 0xffffffff``
   * - the next pass leaves the head at 1
     - word 2 expected as 0x42
     - ``ERROR register 0x0a2 reads 0x00000041, expected 0x00000042 under mask 0xffffffff``
   * - the next pass repeats its codeword
     - the expected octet with bit 0 inverted
     - ``ERROR decision 1: slot 20 seq 0 octet 0x33 fresh 1, expected slot 20 seq 0 octet 0x32 fresh 1``
   * - the range finder's decisions repeat their codewords
     - the expected slot raised by one
     - ``ERROR decision 0: slot 40 seq 0 octet 0x9c fresh 1, expected slot 41 seq 0 octet 0x9c fresh 1``
   * - ``cw_ready`` stays high between the two codewords of a start
     - the check made to fire at the second codeword
     - ``ERROR cw_ready fell between two codewords of the sweep``

The two detector runs were shown to fail on the partition RTL of commit 4532609, whose pad statistic counts decisions close to their level and whose robbed-bit counters saturate at 7, with the bench's port and count checks adapted to its ``dec_fresh`` in a copy outside the repository.

.. list-table::
   :header-rows: 1

   * - run
     - first failing line, and the figures printed at the end
   * - ``test=part_detector``
     - ``ERROR pad gain 128, slot 1: detector word 0x0090007c after 1000 frames, expected 0x00000002 under mask 0x00000003`` (estimate 0 with ``pad_stat`` at 31). All 377 and 330 checked decisions of the 6 dB and 3 dB lines differ from the level sent.
   * - ``test=part_robbed``
     - ``ERROR random line, slot 4: robbed-bit flags 100000 after 540 frames``. 63 of the random line's 3,000 decisions differ from the received codeword, and 42 and 68 of the robbed lines'.

Not covered
~~~~~~~~~~~

- Only one slot's decisions are compared with the model, because the register-map vectors enable one call of partition 0 from reset, and the workload's preload images are named for the partitions of the top.
- The codeword queue is filled only as far as ``cw_ready`` allows, and no codeword is sent while ``cw_ready`` is low, so what the partition does with one is not tested.
- No register write is held by a pass in flight, and register requests are not made during the sweep.
- ``scan_out`` and the scan chains are not judged, and BIST runs only on fault-free memories, because the SRAM models take their faults by the top's instance names.
- ``dec_ready`` is never held low for more than 96 cycles. The specification gives no limit on how long it may stay low.
- The detector runs use mu-law alone, while the specification asks for the pad estimate in both laws. Their lines are drawn by a fixed xorshift. The specification allows a clean line one false pad hunt from the cleared state (4 lines in 20,000 in the model), so another draw could legitimately fail the echo check of ``test=part_robbed``, which starts at frame 0.
- On pad lines only decisions of ``m`` of at least 32 whose level is the unique nearest candidate are judged, 377, 330 and 386 of the last 500 frames of the 6 dB, 3 dB and clean lines.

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
   * - every partition input is driven straight from a flip-flop of the top, except ``core_clk``, ``core_rst_n`` (retimed inside) and the scan controls (Yosys with ``read_slang``, the partition as a black box)
     - ``make model-test`` (tests/test_partition_ports.py)
     - tests/cases/partition_ports_bad (a valid pin gated by the block's own ready, beside a registered one). On the RTL of commit 4532609 the check reports ``u_part0.cw_valid[0] driven by $and`` and the same for the other three partitions
   * - no codeword reaches a full partition queue: the dealer (rtl/top/slot_dealer.sv) against the four partitions' queues (rtl/part/part_ingress.sv), with the FIFO, core readiness, highway resets, the core's accept level and its pops free; a proof by SymbiYosys with ABC's PDR, and a cover run that reaches a full queue and an arrival at a queue of three
     - ``make model-test`` (tests/test_dealer_queue.py, harness tests/formal/dealer_queue.sv)
     - two planted faults in copies of the RTL, each failing the proof: the dealer sending under a ready high in one cycle only (the plain registered valid), and the partition's ready leaving out the codeword that its own ready of the last cycle may have let in

Final netlists
--------------

In run 014 sign-off's gate-level simulation ran every bench run on the top's final netlist with the partitions as RTL, and on the partition's final netlist in its own run, and all passed, ``test=bist`` (BIST of all 18 SRAMs through the TAP) among them. The four-state check passed on both final netlists, and the scan shift passed the partition's four chains and all 19 chains of the final top with the partitions' chains. The partition bench does not take part in gate-level simulation, which runs the design's own bench only. With the three added runs, ``signoff run signoff/prx_part.toml --only gatesim`` and ``signoff run signoff/prx_top.toml --only gatesim`` passed all ten runs on each level's synthesized and final netlists, from three random starts and from all ones (20 of 20 items at each level). The slowest, ``test=passes``, took about 20 s on the final netlist. It has since grown from 1,043 to 4,100 codewords to take every partition past bit 10 of ``PASSES``. With it, ``signoff run signoff/prx_part.toml --only lock,design,bench,gatesim`` on run 017's partition databases passed 20 of 20 items in 574 s at ``-j 2`` on a busy machine. ``signoff run signoff/prx_top.toml --only lock,design,bench,gatesim`` on run 017's top databases passed 20 of 20 items in 546 s. In run 021's sign-off, gate-level simulation passed all twelve runs, ``test=races`` and ``test=releases`` included, on both levels' synthesized and final netlists (24 of 24 items at each level). Run 023's sign-off, on a new layout of the same RTL, passed 24 of 24 gate-level items at each level as well.

Known gaps
----------

- No run brings the ingress FIFO to 9 or 15 entries from the ports, because no sequence within the specification holds more than one (Ingress FIFO depth). ``test=ingress`` puts the pointers at entries 9 and 15 instead, and the full flag is never raised in any run.
- At the top, BIST is started at seven points (two in ``test=bist``, two in ``test=ingress``, one in ``test=races`` and, in the RTL, two in ``test=releases``). The top's drain lasts 512 cycles before the partitions' engines start, so the pass phase at the start does not reach them there, and no run starts BIST at every cycle of a packet held in the send buffer.
- The partition bench's ``test=part_bist_sweep`` starts an engine at every cycle of one pass and of two queued passes, and catches no mutant of the partition's draw that the other runs miss.
- The sweep sees the partition at its ports only. It cannot show that both SRAM ports idle around each change of A_BIST_EN, because the SRAM models accept an access there, and it sees the delay line and the coefficient banks after a run only through echo decisions, which use tap 0 alone.
- The core-ready check after a core reset holds the RTL's depth of the ``hclk`` synchronizer and the ``STATUS`` register, which the interface specification does not state.
- In ``test=pass_write`` a write-back over the shaping word cannot be told apart from a pass that ran on the host's value, so that word is checked less strictly than the others.
- Runs other than the workload and ``test=counts`` use short frames of 8 to 61 slots, which the specification allows, so the long ``egr_ready`` stall spans about two frames of nine slots.
- A late update phase shows at the top's ports only as a longer ``PASS_MAX``. Its collisions with the next pass's filter, which give wrong decisions in the partition bench, need a start 32 cycles after the last one, and the highway brings a partition's codewords at least 57.6 core cycles apart, so no top run meets them.
- The limit passes sit inside ``test=regmap`` and are drawn for partition 0 mostly. Another draw of the same kind of mutant may need more of them.
- The race of a ``CTRL`` write with a decision is a window of a few core cycles, whose place moves with the phases of the clocks and with the start values of unreset flops. ``test=races`` sweeps the write over 300 ns in steps of 10 ns, a little more than a core cycle, so a window narrower than 10 ns could fall between two steps. The case after a BIST run passes on the RTL of commit 4532609 too, so it guards the count rule after a run but shows no fault of that RTL.
- The flush before the highway reset in ``test=releases`` depends on where core-ready falls against a codeword's write into the FIFO, which the ports show only through ``DISCARDS``. The run searches five offsets and fails when none flushes, so a change of the BIST start's latency by more than about 100 ns would fail it without a fault of ``DISCARDS``. It also needs the slot 0 of the edge cases before it, since a codeword before the first slot 0 is discarded.
- ``test=releases`` does not restart BIST from the TAP once ``jtag_tck`` runs again, and no run holds the TAP start level high across a core reset with ``jtag_tck`` running.
