Design review
=============

The plan was reviewed twice before design work, each time by readers who had only the requirements and the plan and who worked concrete cases through it. Each finding below was checked against the plan and the kit's files before it was accepted. The table keeps the failing case, its severity, what the design does about it, and the test or run that covers it. A finding whose test has not run yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - An update that waits for the current decision makes a pass of 47 to 49 cycles against 44, and leaves the lanes idle for 12 of them.
     - serious
     - Delayed LMS: the update uses the previous pass's error and regressor, so no step waits for the decision. State words are read ahead of the pass.
     - ``test=workload`` prints ``pass_cycles`` and ``decision_latency``, held to 44 and 28 by the goals; the model uses the same update
   * - 2
     - A host write to a slot's mode word during that slot's pass is acknowledged and then overwritten by the pass's write-back, so a restart can be lost.
     - serious
     - A pass never writes a host-owned word. A write to a pass-owned word of the slot in flight is held until the write-back. Host commands take effect at the slot's next pass.
     - ``test=pass_write``
   * - 3
     - A 9-bit register address covers exactly the 64 slots' state words, so the monitors have no address.
     - serious
     - ``reg_addr`` is 10 bits, bit 9 selecting the partition's own registers.
     - ``test=regmap``
   * - 4
     - Ring positions taken from the multiframe tag (0 to 23) overwrite octets before a 16-octet packet completes.
     - serious
     - The ingress numbers frames modulo 16 from slot 0, and that number travels with every codeword and decision. Packets align to multiples of ``L``.
     - ``test=packets``
   * - 5
     - With no per-call state in the rings, stale octets leave after an enable, a reset or a BIST run, and a held ``egr_ready`` lets new octets overwrite an unsent packet silently.
     - serious
     - ``dec_fresh`` from the octet count in the state store, a pending bit per call, and dropped packets counted as overruns with ``ahb_irq``.
     - ``test=packets``, ``test=resets``, ``test=bist``
   * - 6
     - A reset of one domain alone leaves the ingress FIFO's pointers apart, so old codewords are dealt or codewords are dealt twice.
     - serious
     - Either reset clears both sides of the FIFO, the far side synchronously. A synchronized core-ready bit makes the highway side discard and count.
     - ``test=resets``, ``test=ingress`` (core and highway resets and a BIST start with the pointers at entries 9 and 15)
   * - 7
     - A write in flight when the core resets holds ``ahb_hreadyout`` low for the whole reset, and after a short ``hclk`` reset an old acknowledge completes a new transfer.
     - serious
     - Core-ready and bridge-idle are synchronized into ``hclk``, a transfer needing the core gets ERROR at once while it is not ready, and each half of the bridge waits for the other to be idle after its own reset.
     - ``test=resets``
   * - 8
     - BIST started during an update phase changes A_BIST_EN next to a bank write, a held packet sends BIST data, and codewords lost during March C- are not counted.
     - serious
     - The BIST controller lowers core-ready, stops and drains the dealer, passes and packets, idles both ports around each A_BIST_EN change, and marks the rings empty.
     - ``test=bist``, ``test=part_bist_sweep`` (partition bench, a start at every cycle of one pass and of two queued passes)
   * - 9
     - An SRAM clock lead of 0.2 to 0.4 ns leaves too little of the 0.7 ns skew target for the flops.
     - serious
     - At most 0.1 ns of lead, and the skew split 0.35 ns in a partition, 0.25 ns of top balance and 0.1 ns of SRAM lead.
     - the flat skew script (tests/timing/clock_tree.py); the partition's tree spreads 0.26 ns (runs/020), the top's balance is still open (runs/008)
   * - 10
     - Turned coefficient banks have Metal4 supply stripes parallel to Metal5, so Metal5 straps never reach them.
     - serious
     - Via stacks from TopMetal1 down to the banks' Metal4 stripes.
     - signoff ``macros``, ``grid`` and ``ir`` at the partition pass (runs/020)
   * - 11
     - SRAM input hold is worst at the slow corner (1.06 ns), not the fast one.
     - minor
     - A_BM tied high for whole-word writes, a register for each delay-line byte lane, delay cells at the pin edge, hold repaired at both corners.
     - hold at both corners in every mode: the partition passes (runs/020); the top is open
   * - 12
     - A short workload sees only two delay-line head phases.
     - minor
     - The pass schedule does not depend on the head phase.
     - ``test=heads``
   * - 13
     - Done and fail bits crossing separately let a TAP capture see done before a late fail.
     - minor
     - Fail bits settle a cycle before done, only done is synchronized, and the fail bits are held data.
     - ``test=bist``
   * - 14
     - The plan's 61.04 ns highway period is longer than the specification's 61.03 ns.
     - minor
     - The constraints use 61.03 ns. The bench runs at 61.035 ns.
     - signoff ``sdc``
   * - 15
     - The specification's cell counts (34,000 and 24,000) are twice the estimates.
     - minor
     - None. They are ceilings. The outline follows the count of the first synthesis.
     - the first synthesis count in doc/floorplan.rst

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - A 20,000-cycle power-virus run that starts from cleared stores gives each call one or two passes with empty delay lines and zero coefficients, so the lanes barely toggle and the IR record misses the real hot spots.
     - serious
     - The workload starts from SRAM contents that the reference model reaches after 64 frames of training of all 240 calls. The SRAM models load them after the initialisation sweep, and the traffic then runs within the 20,000 cycles.
     - ``test=workload``
   * - 17
     - ``tdm_rst_n`` asserted asynchronously into the FIFO's core-side flops can change the read pointer inside the dealer's setup window.
     - serious
     - The far side's reset is synchronized and acts synchronously there, and the pointer synchronizers are two stages longer, so the far side blocks pops before the cleared pointer arrives. The same holds for ``core_rst_n`` on the highway side.
     - ``test=resets``, and signoff ``crossings``
   * - 18
     - The update phase read the delay line first, so the latency from the first delay-line read was up to 44 cycles while the monitor counted from the filter.
     - serious
     - The filter phase runs first with the stored coefficients and the new codeword forwarded. The update follows with the previous error and the old regressor, and the new codeword is written last. The monitor counts from the pass's first delay-line read.
     - ``test=workload`` figure ``decision_latency``
   * - 19
     - The overrun rule could drop a packet whose first word had already left, leaving the packet engine with half a packet.
     - serious
     - Pending packets move whole into a send buffer, and the overrun rule applies only to packets still in the ring.
     - ``test=packets``
   * - 20
     - With 5.1 ns of insertion, egress output registers at 4.4 ns leave nothing of the period after the 3.8 ns output budget.
     - serious
     - None needed in the design. Port budgets count from the mean clock arrival at the port registers, so insertion does not reduce them. The integration notes state that the packet engine's clock must arrive with the same latency as the egress registers' clock.
     - signoff ``sdc`` and ``clocks``

Faults of release 1.1
---------------------

These faults were found in the released design. Each one changed the RTL, the constraints or the specification, and each has a test that fails on release 1.1 and passes on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 21
     - A ``CTRL`` write from L = 2 to L = 8 a few cycles before a decision of call 9 lets that octet, judged fresh for the old length, complete a packet of seq 8 to 15 whose first octet is from before the call was disabled. A BIST run did the same through the partitions' reset packet length.
     - serious
     - The partition carries the octet count with each decision (``dec_count``) and holds no packet length. The packer judges the last octet against the length in force when it reaches the ring.
     - ``test=races``
   * - 22
     - On a line with a 6 dB pad the cleared estimate 0 never moves, since every received codeword lies on the pad-0 grid.
     - serious
     - The pad statistic weighs decisions in the top eighth of the codes against those just below and above the assumed set, and hunts at -32.
     - ``test=part_detector``, model tests
   * - 23
     - A clean line of random codewords flags robbed-bit phases by chance, and 55 to 62 of 3,000 decisions differ from their codewords.
     - serious
     - One candidate phase at a time needs 24 even full-set decisions in a row, and a flag is cleared by two odd ones.
     - ``test=part_robbed``, model tests
   * - 24
     - A codeword at the first or second ``tdm_clk`` edge after ``tdm_rst_n`` is released is discarded and counted, and the call's next packet carries an octet from before the reset.
     - serious
     - The highway side's copies of core-ready and of the FIFO clear take no highway reset.
     - ``test=releases``
   * - 25
     - A TAP start level left high with ``jtag_tck`` stopped starts a whole BIST run after every later core reset.
     - serious
     - The start synchronizer and edge detector reset high, so only a rise after the reset starts a run.
     - ``test=releases``
   * - 26
     - A highway reset leaves ``DISCARDS[31:16]`` at its count.
     - minor
     - The core side's view of the highway reset clears both halves.
     - ``test=releases``
   * - 27
     - ``cw_valid`` was a gate of the partition's own ``cw_ready``, so the two 40% port budgets could not both hold on a new partition netlist.
     - serious
     - The dealer registers ``cw_valid`` and sends only under a ready that has been high for two cycles, since the partition's ready allows for one codeword on its way.
     - tests/test_partition_ports.py, signoff ``slack``
