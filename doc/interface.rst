Thunderbird-PRX interface specification
=======================================

This note gives what can be seen at the ports and registers of ``prx_top`` and of the partition ``prx_part``, in enough detail to verify the design from it. The arithmetic behind each decision is in the specification (doc/plan.rst).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - edge
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - core
     - southwest corner
     - core clock and its active-low reset
   * - ``tdm_clk``, ``tdm_rst_n``
     - in
     - tdm
     - west
     - highway clock (16.384 MHz) and its reset
   * - ``tdm_valid``, ``tdm_code[7:0]``, ``tdm_slot[7:0]``, ``tdm_mframe[4:0]``
     - in
     - tdm
     - west
     - one codeword per ``tdm_clk`` cycle in which ``tdm_valid`` is high
   * - ``ahb_hclk``, ``ahb_hresetn``
     - in
     - hclk
     - north
     - fabric clock (66 MHz) and its reset
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - hclk
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``, ``ahb_irq``
     - out
     - hclk
     - north
     - AHB-Lite slave outputs and the interrupt (level, active high)
   * - ``egr_valid``, ``egr_data[31:0]``, ``egr_call[7:0]``, ``egr_last``
     - out
     - core
     - east
     - egress words
   * - ``egr_ready``
     - in
     - core
     - east
     - packet engine ready
   * - ``jtag_tck``, ``jtag_trst_n``, ``jtag_tms``, ``jtag_tdi``
     - in
     - tck
     - south
     - IEEE 1149.1 TAP
   * - ``jtag_tdo``
     - out
     - tck
     - south
     - TAP data out, changes on the falling edge of ``jtag_tck``
   * - ``test_mode``, ``scan_en``, ``scan_in[18:0]``
     - in
     - static, or shift clock
     - south
     - test controls and scan inputs
   * - ``scan_out[18:0]``
     - out
     - shift clock
     - south
     - scan outputs

Highway
~~~~~~~

A codeword is taken on each rising edge of ``tdm_clk`` at which ``tdm_valid`` is high. The framers present at most one codeword every eight ``tdm_clk`` cycles, in slot order within a frame. ``tdm_slot`` is the call number (0 to 255) and ``tdm_mframe`` the codeword's position in the multiframe (0 to 23). Every enabled call has its codeword in every frame. A frame without it is outside this specification.

- The frame sequence number ``seq`` counts modulo 16. It advances at each codeword of slot 0, so the frame that starts with slot 0 after a reset has ``seq`` 0.
- After ``tdm_rst_n`` is released, codewords are discarded until the first codeword of slot 0. This keeps a restarted numbering aligned to packet boundaries, so no packet can mix octets from before and after the reset.
- While the core is not ready (see below), codewords are discarded and counted in ``DISCARDS``.
- A codeword is otherwise never lost. The FIFO holds 16 codewords, and the core takes one every few cycles.

Egress
~~~~~~

A word transfers on each rising edge of ``core_clk`` at which ``egr_valid`` and ``egr_ready`` are both high. ``egr_valid``, ``egr_data``, ``egr_call`` and ``egr_last`` stay unchanged from the cycle ``egr_valid`` rises until that word transfers. ``egr_ready`` may be held low for any time.

A packet carries the ``L`` octets of one call whose frame sequence numbers run from ``q0``, a multiple of ``L``, to ``q0 + L - 1``. The first octet is in ``egr_data[7:0]``, the next in [15:8] and so on, four to a word, and bytes past the packet's end are 0. A packet of ``L`` octets takes ``ceil(L / 4)`` words, and ``egr_last`` is high on its last word. ``egr_call`` is the call number on every word.

- A packet becomes pending when the octet with ``seq = q0 + L - 1`` is written to the call's ring with ``dec_count >= L - 1``, that is, when its slot has decided at least ``L`` octets since it was last cleared (specification, Slot control). ``L`` is the length in force in the cycle in which that octet reaches the ring. A packet whose last octet comes with a lower count is never sent.
- The packer moves pending packets, one at a time, into a send buffer and clears their pending bit at that moment. A packet in the send buffer always leaves whole and in order, however long ``egr_ready`` stays low. The send buffer holds one packet, and the output and skid registers at the port hold up to two more words, of that packet or of earlier ones. All of them leave whole and in order.
- When an octet arrives for a call whose packet is still pending, that is, not yet in the send buffer, the pending packet is dropped, ``OVERRUNS`` increments, ``IRQ.overrun`` is set, and the new octet is then handled as usual.
- The order in which pending packets of different calls leave is free. Packets of one call leave in sequence order.

Partition ports
---------------

Every partition port is registered inside the partition with no logic between the pin and the register. The top drives every partition input straight from a register of its own, except the test controls and scan chains, which come from the top's ports, and ``core_rst_n``, which passes the test-mode bypass of the top's reset synchronizer.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - clock, and the reset from the top's synchronizer, retimed inside
   * - ``cw_valid``, ``cw_code[7:0]``, ``cw_slot[5:0]``, ``cw_seq[3:0]``, ``cw_mframe[4:0]``
     - in
     - codeword with its local slot, frame sequence and multiframe tag
   * - ``cw_ready``
     - out
     - the partition can take a codeword
   * - ``dec_valid``, ``dec_octet[7:0]``, ``dec_slot[5:0]``, ``dec_seq[3:0]``, ``dec_count[3:0]``
     - out
     - decision, with ``dec_count = min(n, 16) - 1`` for the slot's octet count ``n`` after this decision
   * - ``dec_ready``
     - in
     - the top can take a decision
   * - ``reg_req``, ``reg_write``, ``reg_addr[9:0]``, ``reg_wdata[31:0]``
     - in
     - register request
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - register response
   * - ``bist_start``
     - in
     - one-cycle pulse that starts memory BIST
   * - ``bist_done``, ``bist_fail[3:0]``
     - out
     - BIST result
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``
     - in
     - test controls and four scan chains
   * - ``scan_out[3:0]``
     - out
     - scan outputs

Handshakes
~~~~~~~~~~

Because both sides register the ports, every handshake across the partition boundary uses one-cycle pulses and a ready level that grants permission ahead.

- Codewords: the dealer pulses ``cw_valid`` for one cycle per codeword from a register, with its fields held in that cycle. ``cw_valid`` may be high only in a cycle that follows two cycles with ``cw_ready`` high and one with ``cw_valid`` low. The partition takes every codeword sent so. ``cw_ready`` is low during reset, the initialisation sweep, BIST and the sweep after it.
- Decisions: the partition pulses ``dec_valid`` for one cycle per decision, and only in a cycle two cycles after one in which ``dec_ready`` was high, because both ends register the port. The top must take every decision sent so, so it drops ``dec_ready`` while it can still take three more. Decisions leave at most every other cycle, and those of one slot in frame order.
- Registers: the top pulses ``reg_req`` for one cycle with ``reg_write``, ``reg_addr`` and ``reg_wdata``. The partition answers with a one-cycle ``reg_ack``, with ``reg_rdata`` valid in that cycle for a read and 0 for a write. The top sends no new request before the acknowledge. The acknowledge comes within 64 cycles, later only while a write is held (below).
- BIST: ``bist_start`` is a one-cycle pulse. ``bist_done`` falls within two cycles of it and rises when the run and the sweep after it have ended. ``bist_fail`` is cleared at the start and is stable from at least one cycle before ``bist_done`` rises until the next start.

The top sends ``reg_req`` only after the sweep that follows a reset or a BIST run has ended, and ``bist_start`` only when no codeword is queued or in a pass and every decision has been taken. Other use is outside this specification.

Partition registers
~~~~~~~~~~~~~~~~~~~

``reg_addr[9]`` low addresses the state store at ``reg_addr[8:0] = {slot, word}``, with the words of doc/plan.rst (state words). ``reg_addr[9]`` high addresses the partition's own registers below. Unlisted addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - reg_addr
     - name
     - access
     - bits
   * - 0x200
     - ``PASS_MAX``
     - read, clears on read
     - [7:0] longest pass, in cycles, since the last read
   * - 0x201
     - ``LAT_MAX``
     - read, clears on read
     - [7:0] longest decision latency, in cycles, since the last read
   * - 0x202
     - ``BIST``
     - read
     - [0] done, [4:1] fail
   * - 0x203
     - ``PASSES``
     - read
     - [31:0] passes since reset, wrapping
   * - 0x205
     - ``INFO``
     - read
     - [3:0] ``LANES``

Every register reads 0 after its reset, except ``INFO``. A write to a read-only register is acknowledged and ignored.

A pass's length counts the cycles from its first delay-line read to its last SRAM write, both included. The decision latency counts the clock edges from the cycle that issues the pass's first delay-line read to the edge that loads the decision register. A pass of a disabled slot loads no decision and leaves ``LAT_MAX`` unchanged. ``PASS_MAX`` and ``PASSES`` count it.

Register access against passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A read or write of a state word of any slot whose pass is not in flight completes at once, between the pass's own state accesses.
- A write to a pass-owned word (2 to 6) of the slot whose pass is in flight, from the pass's first state read to its last write-back, is held and acknowledged late. It is performed after the write-back, so the host's value wins and the pass's write-back of that word is lost.
- A write to a host-owned word (0, 1, 7) is never held. It takes effect at the slot's next pass whose state read comes after the write. If the write lands during the slot's pass in flight, whether that pass or the next one sees it is free, but no pass ever overwrites it.
- A read returns the value at the moment it is performed. A read of a pass-owned word during the pass of that slot may return the old or the new value.

Top registers
-------------

AHB-Lite transfers must be 32-bit (``ahb_hsize`` = 2) and word-aligned. Any other size or alignment ends with a two-cycle ERROR response. IDLE and BUSY transfers get a zero-wait OKAY.

Registers in the ``hclk`` domain answer with no wait state. Every other register needs the core and goes through the register bridge. While the core is not ready, such a transfer ends with an ERROR response at once. Core-ready is low from ``core_rst_n`` until the partitions' initialisation sweeps end, and from the start of a BIST run until the sweeps after it end. A transfer already passed to the core when core-ready falls for a BIST run completes normally.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - bits
   * - 0x0000
     - ``ID``
     - hclk
     - read
     - 0x50525801
   * - 0x0004
     - ``STATUS``
     - hclk
     - read
     - [0] core ready, [1] ``ahb_irq``
   * - 0x0100
     - ``CTRL``
     - core
     - read, write
     - [2:0] packet length code (0 to 4 for ``L`` = 1, 2, 4, 8, 16; 5 to 7 act as 4), [8] interrupt enable
   * - 0x0104
     - ``IRQ``
     - core
     - read, write 1 to clear
     - [0] overrun
   * - 0x0108
     - ``OVERRUNS``
     - core
     - read
     - [31:0] packets dropped by overrun since reset
   * - 0x010C
     - ``DISCARDS``
     - core
     - read
     - [15:0] codewords discarded by the ingress (before the first slot 0, while the core is not ready, or with the FIFO full), [31:16] codewords flushed by the dealer; both wrap, and either reset clears both
   * - 0x0110
     - ``MBIST_CTRL``
     - core
     - write
     - [0] start when written with 1
   * - 0x0114
     - ``MBIST_STATUS``
     - core
     - read
     - [0] done, [1] any fail
   * - 0x0118
     - ``MBIST_FAIL``
     - core
     - read
     - [17:0] fail bits: ``4P + i`` for partition ``P`` and its SRAM ``i`` (delay line, bank 0, bank 1, state store), 16 ring 0, 17 ring 1
   * - 0x4000 + 0x1000 P + 4 A
     - partition ``P``
     - core
     - as the partition
     - partition ``P``'s ``reg_addr`` A (0 to 0x3FF)

Every register reads 0 after its reset, except ``ID``. A write to a read-only register is ignored and answers OKAY. Other addresses read 0, ignore writes and answer OKAY, with no wait state and whether or not the core is ready. A write to ``CTRL`` that changes the effective packet length drops every pending packet without counting it as an overrun. ``ahb_irq`` is ``IRQ.overrun`` and ``CTRL[8]``, synchronized into ``hclk``.

Call ``c`` is slot ``c[7:2]`` of partition ``c[1:0]``, so its state word ``w`` lies at 0x4000 + 0x1000 ``c[1:0]`` + 32 ``c[7:2]`` + 4 ``w``.

Test access port
~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures ``0001``.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0001 (after reset)
     - 32 bits, 0x1A550001
   * - ``MBIST_CTRL``
     - 1000
     - 1 bit; Update-DR with 1 starts a BIST run
   * - ``MBIST_STATUS``
     - 1001
     - 19 bits captured: [0] done, [18:1] fail bits as in ``MBIST_FAIL``
   * - ``BYPASS``
     - 1111, and every unlisted code
     - 1 bit

Update-DR of ``MBIST_CTRL`` with 1 raises the start level from the rising edge of ``jtag_tck`` that leaves Update-DR until the next rising edge. Only the done bit crosses into ``tck`` through a synchronizer. The fail bits are held data, settled before done rises, and are captured with it.

Memory BIST
~~~~~~~~~~~

A run starts from ``MBIST_CTRL`` or from the TAP. The controller first lowers core-ready, so the ingress discards codewords, stops the dealer and flushes the codewords already in the FIFO, lets every pass in flight end and the gather take its decisions, and lets a packet in the send buffer leave. The drain lasts a fixed 512 cycles from the start, which covers every pass and decision in flight, and the packer then waits for the send buffer to empty, however long ``egr_ready`` stays low. The packer goes on sending pending packets during the drain and takes none after it. Packets still pending then are dropped without counting. The controller then starts the four partitions' engines and tests the two ring SRAMs with March C-. When all have ended it marks every ring empty (all pending bits cleared), and raises core-ready once the partitions' sweeps end. Calls must be enabled again after a run, because the sweep clears the state store. A start while a run is in progress is ignored. A core reset ends a run in progress, and ``MBIST_STATUS`` then reads 0.

The controller takes a start from the TAP at the rise of its level, and treats the level as high during a core reset. A TAP start while ``core_rst_n`` is low, or one whose level is still high when the reset ends (``jtag_tck`` stopped in Run-Test/Idle after Update-DR), is therefore ignored. A TAP start that rises after the third rising edge of ``core_clk`` following the release of ``core_rst_n`` is kept, also during the sweep, and runs once the sweep ends.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
     - what the other domains see
   * - ``core_rst_n``
     - resets every core register, the partitions sweep their stores (every slot disabled), pending packets and the send buffer are lost, core-ready falls
     - the ingress FIFO is cleared on both sides, and the highway side discards codewords until core-ready rises; an AHB transfer waiting on the core ends with ERROR, and later ones get ERROR until core-ready rises
   * - ``tdm_rst_n``
     - resets the highway capture, the frame numbering and the FIFO's write side
     - the FIFO's read side is cleared synchronously in the core domain before the cleared write pointer arrives, so no codeword is dealt twice or from an emptied entry
   * - ``ahb_hresetn``
     - resets the AHB slave and the ``hclk`` half of the bridge; a transfer in progress is abandoned
     - the core half finishes an access in progress and ignores its result; after the reset the ``hclk`` half holds its first data phase until the core half is idle
   * - ``jtag_trst_n``
     - the TAP goes to Test-Logic-Reset with ``IDCODE`` selected
     - a BIST run in progress continues

No port accepts a transfer while the logic behind it is in reset. ``egr_valid`` is low during a core reset, ``ahb_hreadyout`` is high and no transfer is taken during an ``hclk`` reset, and ``tdm_valid`` is ignored during a highway reset.

The core and highway resets are released through two-stage synchronizers, so the logic behind them leaves reset at the second rising edge of its clock after the port rises. The AHB and TAP resets are taken directly, because AHB-Lite releases HRESETn in step with HCLK and IEEE 1149.1 releases TRST* with TMS high, and their release is timed against their clocks.

- AHB: a transfer whose address phase is sampled at the first rising edge of ``ahb_hclk`` after ``ahb_hresetn`` rises is taken. A transfer that needs the core gets ERROR until core-ready rises.
- TAP: the first rising edge of ``jtag_tck`` after ``jtag_trst_n`` rises already follows ``jtag_tms``.
- Highway: the capture registers at the pins have no reset, and the highway reset clears neither the highway side's copy of core-ready nor that of the core's FIFO clear. A codeword at the first edge after the release is therefore kept while the core is ready, also after a core reset that ended during the highway reset. It is then discarded as usual if it comes before the first slot 0.
- A core reset zeroes both halves of ``DISCARDS``. The highway side restarts its count when the reset's clear reaches it, and codewords discarded from then on are counted, those of the reset's own cycles included. Codewords already in the FIFO when it is cleared are lost without being counted.
- A highway reset zeroes both halves of ``DISCARDS`` within four ``core_clk`` cycles of ``tdm_rst_n`` falling, and they stay 0 while it lasts.
- Core: the partitions' sweep follows, and core-ready rises only after it.
