Thunderbird-PRX specification
=============================

Thunderbird-PRX is the V.92 upstream PCM receiver bank of a 240-call remote-access concentrator. It takes one G.711 codeword per call per 125 us frame from the span framers' TDM highway, equalizes each call with a 64-tap adaptive filter, slices the result against the G.711 level set as the network delivers it, and sends the decided octets to the host packet engine as packets. The kit is IHP SG13G2 and the core clock runs at 118 MHz.

The die holds four copies of one hardened partition, ``prx_part``, and the top, ``prx_top``. Each partition serves 64 slots with one time-shared datapath and four SRAMs. The top deals codewords to the partitions, gathers their decisions, keeps two SRAMs as per-call egress rings, and holds the register file, memory BIST and the test access port.

This note is the specification. The register and port behaviour that a testbench needs is in the interface specification (doc/interface.rst), and the pass schedule in :doc:`pass_schedule`.

Clocks and rates
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - contents
   * - ``core_clk``
     - ``core_clk``
     - 8.47 ns (118 MHz)
     - partitions, dealer, gather, egress, register file, MBIST
   * - ``hclk``
     - ``ahb_hclk``
     - 15.15 ns (66 MHz), asynchronous
     - AHB-Lite slave and its half of the register bridge
   * - ``tdm_clk``
     - ``tdm_clk``
     - 61.03 ns (16.384 MHz), asynchronous
     - highway capture and the write side of the ingress FIFO
   * - ``tck``
     - ``jtag_tck``
     - 40 ns at most, asynchronous
     - IEEE 1149.1 TAP controller

We derive the rates as follows.

- A frame is 125 us, which is 14,750 core cycles.
- The highway carries 256 slots a frame in 2,048 ``tdm_clk`` cycles, so a codeword arrives every 8 ``tdm_clk`` cycles (488 ns, 57.6 core cycles).
- Slot tag bits [1:0] select the partition and bits [7:2] the local slot, so consecutive slots go to different partitions. Each partition receives one codeword every 32 ``tdm_clk`` cycles, which is 230 core cycles.
- A pass occupies the coefficient banks for 32 cycles at four lanes (see below), so a partition is busy for at most 64 x 32 = 2,048 cycles a frame, 14% of it, and a pass always ends long before the partition's next codeword arrives. The four-entry codeword queue only absorbs the phase between the dealer and a pass in progress.
- The calls are slots 0 to 239 in a T1 arrangement (ten spans of 24). Slots 240 to 255 carry no codeword. A design with fewer valid slots behaves the same.

Resets
~~~~~~

Each domain has an active-low reset: ``core_rst_n``, ``ahb_hresetn``, ``tdm_rst_n`` and ``jtag_trst_n``. Each is asserted asynchronously in its own domain. The core and highway resets are released through ``prx_reset_sync``. The AHB and TAP resets are taken directly, because their standards release them in step with their clocks and let a transfer start in the first cycle after. In ``test_mode`` the synchronizers are bypassed so that scan controls every reset from its port. What each reset alone does, and what the other domains see, is in the interface specification.

A reset of one domain never asserts asynchronously into the flops of another. Where a structure spans two domains (the ingress FIFO, the register bridge), the other domain's reset is passed through a synchronizer and acts synchronously there, and the pointer or handshake synchronizers are two stages longer than the reset's synchronizer, so that the block on the far side acts before the cleared pointer arrives.

Datapath arithmetic
-------------------

All arithmetic is two's complement and exact unless a rounding or saturation is stated. ``sat16(v)`` clips to [-32768, 32767]. ``>>`` is an arithmetic shift (floor). The reference model in model/ follows this section bit for bit.

G.711 levels
~~~~~~~~~~~~

A codeword ``cw`` (8 bits, as on the line) has a sign ``s`` (1 for negative) and a magnitude code ``m`` (7 bits, 0 to 127). Larger ``m`` always means a larger level.

.. list-table::
   :header-rows: 1

   * - law
     - decode
     - encode
     - level ``L(m)``, with ``e = m >> 4`` and ``q = m & 15``
   * - mu-law (law 0)
     - ``t = ~cw``, ``s = t[7]``, ``m = t[6:0]``
     - ``cw = ~{s, m}``
     - ``((8q + 132) << e) - 132``
   * - A-law (law 1)
     - ``t = cw ^ 0x55``, ``s = ~t[7]``, ``m = t[6:0]``
     - ``cw = {~s, m} ^ 0x55``
     - ``16q + 8`` for ``e = 0``, else ``(16q + 264) << (e - 1)``

The expanded sample is ``x = s ? -L(m) : L(m)``, at most 32,124 (mu-law) or 32,256 (A-law) in magnitude, so it fits 16 bits. Note that every level is a small odd factor times a power of two less a constant, so a lane multiplier can work on ``(e, q)`` rather than on a 16-bit operand.

In both laws a codeword whose line bit 0 is 1 has an even ``m``. A robbed-bit frame forces line bit 0 to 1, so in such a frame only even ``m`` can be received.

Pad gain
~~~~~~~~

The network may insert a digital pad of 0, 3 or 6 dB. Pad code ``p`` (0, 1, 2) has gain ``G = 256, 181, 128``. The level that a codeword reaches the receiver with is ``Lp(m) = (L(m) * G) >> 8``. Pad code 3 is never produced. It is treated as 0, moves to 1, and a pass writes it back as 0.

Equalizer
~~~~~~~~~

Slot state: coefficients ``c[0..63]`` (16 bits, Q2.14, so 16,384 is 1.0), the delay line of the last 64 codewords, the previous error ``e_prev``, the previous equalizer output ``y_prev``, and the detector's state.

At the slot's pass ``n`` with new codeword ``x(n)``:

1. Filter with the stored coefficients: ``acc = sum(c[k] * x(n-k), k = 0..63)``, exact, where ``x(n)`` is the new codeword and ``x(n-1)`` to ``x(n-63)`` come from the delay line. Then ``y = sat16((acc + 8192) >> 14)``.
2. Shaping inverse: ``u = sat16(y + ((a * y_prev) >> 7))``, where ``a`` is the slot's shaping coefficient (signed 8 bits, Q1.7).
3. Slicer and detector (below) give the decision, its signed level ``v`` and the error ``e = sat16(v - u)``.
4. Update with the previous pass's error and regressor (delayed LMS): ``g = sat16((e_prev * mu) >> 16)`` with the slot's step ``mu`` (unsigned 16 bits), or ``g = 0`` when adaptation is off; then for every tap ``c[k] = sat16(c[k] + ((g * x(n-1-k) + 32768) >> 16))``. ``x(n-1-k)`` runs over the delay line as it stood before this pass, ``x(n-64)`` included.
5. Write ``x(n)`` into the delay line over ``x(n-64)``, and store ``e_prev = e`` and ``y_prev = y``.

The filter therefore uses coefficients that include errors up to pass ``n-2``. We chose this order so that the update never waits for the current decision, and so that the decision latency is counted from the filter's first delay-line read.

Slicer
~~~~~~

``A = |u|`` (at most 32,768). The slot's pad estimate ``p`` and robbed-bit flags are those stored before this pass.

- The candidate set is every ``m``, or in a robbed-bit frame every even ``m``.
- The decision ``m*`` is the candidate with the least ``|Lp(m) - A|``. A tie goes to the smaller ``m``.
- The full-set decision ``mf`` is the same search over every ``m``, and feeds only the robbed-bit detector.
- ``s = 1`` if ``u < 0``, else 0. The decided octet is the encode of ``(s, m*)`` in the slot's law, and ``v = s ? -Lp(m*) : Lp(m*)``.

A frame is a robbed-bit frame for the slot when the flag of phase ``mframe mod 6`` is set, where ``mframe`` is the codeword's multiframe tag (0 to 23 on T1).

Detector
~~~~~~~~

The decision-feedback detector runs after the slicer on every pass of an enabled slot, and updates the stored state that the next pass uses.

Pad. A digital pad in the network translates codewords (it decodes, scales by its gain and encodes to the nearest level), so every received codeword lies on the G.711 grid whatever the pad. The distance of a decision from its level therefore says nothing about the estimate, and we judge it from the top of the code range instead. A line with more pad than the estimate never reaches the top eighth of the codes (6 dB below ``L(127)`` lies near ``L(111)``, 3 dB below near ``L(118)``), and a line with less pad sends levels above the top of the assumed set. Only decisions with ``m* >= 96`` change ``pad_stat``:

- it falls by 8 if ``A > Lp(m*) + (Lp(m*) >> 4)``,
- otherwise it rises by 8 if ``m* >= 120``,
- otherwise it falls by 1.

``pad_stat`` is signed 6 bits and saturates at -32 and 31. Whenever ``pad_stat`` is -32 after the pass's step, the estimate moves to the next pad code (0, 1, 2, then 0 again) and ``pad_stat`` returns to 0. This holds for any value that put it there, a host-written one included, and also in a pass with ``m* < 96``.

With a unit-pulse filter, adaptation off and uniformly random levels, the estimate must reach the line's pad (0, 3 or 6 dB) from the cleared state within 1,500 frames in both laws, and then stay there. With uniformly random levels at the estimated pad, one decision in 16 lies in the top eighth and three in 16 lie in codes 96 to 119, so ``pad_stat`` rises on average. Note that a line whose traffic uses codes 120 to 127 less than one eighth as often as codes 96 to 119 drifts down and hunts. Note also that a clean line can start one false hunt from the cleared state when its first decisions in codes 96 to 119 outnumber those in the top eighth by 32 (the model shows it on 4 of 20,000 lines of 3,000 uniformly random codewords). The estimate then steps through codes 1 and 2 back to 0 within a few hundred frames.

Robbed bit. A robbed-bit frame forces line bit 0 to 1, so only even ``m`` arrive in it. We test one candidate phase ``rb_phase`` at a time and flag it after 24 even full-set decisions in a row in that phase. Half of the decisions of a clean line of random codewords are odd, so such a line is practically never flagged. For the pass in phase ``h = mframe mod 6`` with full-set decision ``mf``:

- If ``rb_flag[h]`` is set, an even ``mf`` clears ``rb_strike[h]``. An odd ``mf`` sets ``rb_strike[h]``, or clears both ``rb_flag[h]`` and ``rb_strike[h]`` if ``rb_strike[h]`` was already set. If ``h`` is also the candidate, the candidate moves to ``(h + 1) mod 6`` and ``rb_run`` returns to 0.
- Otherwise, if ``h`` is the candidate, an even ``mf`` increments ``rb_run``. When ``rb_run + 1`` is 24 or more (a host-written value up to 31 included), the pass sets ``rb_flag[h]`` and clears ``rb_strike[h]`` instead, returns ``rb_run`` to 0 and moves the candidate to ``(h + 1) mod 6``. An odd ``mf`` returns ``rb_run`` to 0 and moves the candidate to ``(h + 1) mod 6``.
- A pass in any other phase leaves the robbed-bit state alone.

A flag is thus cleared only by two odd decisions in a row in its phase, which a robbed phase with occasional decision errors seldom gives. Candidates 6 and 7 are treated as 0, and a pass writes back the candidate it used. The slicer reads the flags as stored before the pass.

Slot control
~~~~~~~~~~~~

- A pass of a disabled slot writes the codeword into the delay line and writes word 2 back with the new head, ``enabled_seen`` clear and its unlisted bits 0. It changes nothing else. It sends no decision, and its update writes the coefficients back unchanged (``g = 0``).
- A pass of an enabled slot with ``enabled_seen`` clear, or whose restart tag differs from ``restart_seen``, clears the slot first. Clearing sets ``c[0] = 16384`` and every other tap to 0, and sets ``e_prev``, ``y_prev``, the decision history, the detector state and the octet count to 0. The pass then runs normally from that state and sets ``enabled_seen`` and ``restart_seen``. The delay line and head are not cleared.
- Each decision of an enabled slot increments the octet count (16 bits, saturating). The decision carries the count after the increment as ``dec_count = min(count, 16) - 1``. The egress packer judges a packet complete by it, against the packet length in force when the packet's last octet reaches the ring (interface specification), so a packet is sent only when every octet in it was decided since the slot was last cleared, given a codeword of the call in every frame. The partition itself holds no packet length.

Partition
---------

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - store
     - wrapper instance
     - macro
     - organisation
   * - delay line
     - ``u_dline``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - address ``{slot, word[2:0]}``; codeword position ``j`` (0 to 63) lies in word ``j >> 3``, bits ``8*(j & 7) + 7 : 8*(j & 7)``; written one codeword at a time with the bit mask
   * - coefficient bank 0
     - ``u_coef0``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - tap group ``g`` (taps ``4g`` to ``4g + 3``) with even ``g``, at address ``{slot, g[3:1]}``; tap ``4g + i`` in bits ``16i + 15 : 16i``; whole-word writes
   * - coefficient bank 1
     - ``u_coef1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - the same for odd ``g``
   * - state store
     - ``u_state``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - address ``{slot, word[2:0]}``, eight words a slot; whole-word writes

The head ``h`` is the position that the next codeword will be written to. At pass ``n``, before the write, ``x(n-j)`` lies at position ``(h - j) mod 64`` for ``j`` from 1 to 64.

State words
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - owner
     - bits
   * - 0 control
     - host
     - [0] enable, [1] law (0 mu-law, 1 A-law), [2] adapt, [5:4] restart tag
   * - 1 step
     - host
     - [15:0] ``mu``, [23:16] shaping coefficient ``a``
   * - 2 history
     - pass
     - [5:0] head ``h``, [6] ``enabled_seen``, [9:8] ``restart_seen``, [31:16] ``e_prev``
   * - 3 shaping
     - pass
     - [15:0] ``y_prev``
   * - 4 decisions
     - pass
     - the last four decided octets, newest in [7:0]
   * - 5 detector
     - pass
     - [1:0] pad estimate, [7:2] ``pad_stat``, [13:8] ``rb_flag[5:0]``, [19:14] ``rb_strike[5:0]``, [22:20] ``rb_phase``, [27:23] ``rb_run``
   * - 6 count
     - pass
     - [15:0] octet count since the slot was cleared
   * - 7 spare
     - host
     - host scratch word, never read by a pass

A pass reads every word it needs and never writes a host-owned word. Bits not listed are stored as written by the host and written as 0 by a pass.

Pass
~~~~

A pass serves one slot for one frame and is started by the slot's codeword. At four lanes it occupies the coefficient banks for 32 cycles: a 16-cycle filter phase that reads each tap group once, then a 16-cycle update phase that reads each group again and writes it back. Every cycle of a pass reads one bank and, in the update phase, writes the other, so the banks and lanes are busy in every cycle. The next slot's filter phase follows the update phase with no gap.

The fixed latency runs from the pass's first delay-line read to its registered decision and is at most 28 cycles. A pass, from that first read to its last SRAM write, takes at most 44 cycles. The exact cycle table, with every SRAM access, is in :doc:`pass_schedule`. Its access pattern does not depend on the head's position within a delay-line word.

``LANES`` above four shortens the filter phase to ``ceil(64 / LANES)`` cycles only, because the update phase is bound by one read and one write of a bank per cycle.

We set ``LANES`` to 4. The cell counts below come from the flow's synthesis step before scan, and the latency and pass length from partition-level trial simulations against the reference model, which are not kept in the repository. Four lanes come nearest the plan's 17,000 cells. The plan's estimate was low mainly in the slicer (about 3,200 cells) and the lanes (about 2,100 each). The count stays under the specification's ceiling of 34,000.

The planned size over all levels is therefore corrected from about 80,000 cells to the measured one. With ``LANES`` at its floor of 4, sign-off counts 94,703 cells over the four partitions and the top in run 014 (``all_levels_cells``), about 22,000 in each partition at synthesis and about 12,600 of the top's own logic, with scan, the clock trees and the repair buffers on top. Nothing was padded or cut to approach the earlier figure, and each level stays under its ceiling in the specification.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - mapped cells
     - decision latency
     - pass length
   * - 4
     - 22,001
     - 27
     - 39
   * - 5
     - 26,989
     - 24
     - 36
   * - 6
     - 29,898
     - 22
     - 34


SRAM read path
~~~~~~~~~~~~~~

At the slow corner the macros give read data 6.42 to 6.66 ns after the clock, or 6.99 ns with 5% OCV. Of the 8.47 ns period that leaves 1.48 ns, less 0.25 ns of uncertainty, a scan flop's setup of about 0.3 ns and up to 0.1 ns of clock lead at the macro, so about 0.8 ns of wire. Read data therefore goes straight into a register at the macro's pin edge (inside ``prx_sram_512``), and every use of it, the BIST comparator included, is a cycle later. The macros ask for up to 1.06 ns of input hold on A_DIN and A_BM at the slow corner. A_BM is tied high where whole words are written, the delay line's codeword and byte enables come from one register each, and the flow adds delay cells at the pin edge for the rest.

Memory BIST and initialisation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After reset the partition writes zero to every word of its four SRAMs, in parallel, and holds ``cw_ready`` low until the sweep ends (512 cycles).

The BIST engine runs March C- on the four SRAMs in parallel through their BIST ports, with data background ``01`` replicated across the word and its inverse: up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0). It idles both ports for one cycle before and after every change of A_BIST_EN. The fail bit of each SRAM (``bist_fail[0]`` delay line, [1] bank 0, [2] bank 1, [3] state store) is sticky and settles at least one cycle before ``bist_done`` rises. After a BIST run the partition sweeps its stores again before it accepts a codeword.

Top
---

- ``tdm_ingress`` captures the highway on ``tdm_clk``, numbers frames modulo 16 from the highway's slot 0, and writes codeword, slot, multiframe tag and frame sequence into a 16-entry asynchronous FIFO.
- ``slot_dealer`` pops the FIFO in the core domain and sends each codeword to partition ``slot[1:0]`` as local slot ``slot[7:2]``.
- ``decision_gather`` takes decisions from the four partitions round-robin and writes each octet into its call's ring.
- ``egress_ring`` holds two 512x32 SRAMs, calls 0 to 127 in ring 0 and 128 to 255 in ring 1. A call has four words (16 octets). Call ``c`` lies in ring ``c[7]`` at addresses ``{c[6:0], w}`` for its words ``w`` 0 to 3. The octet of frame sequence ``q`` lies in word ``q >> 2``, byte ``q & 3``.
- ``egress_packer`` keeps a pending bit per call and sends packets through a send buffer, as the interface specification states.
- ``ahb_slave``, ``reg_bridge`` and ``prx_regs`` form the register file. ``mbist_ctrl`` runs the 18 SRAMs' BIST, and ``jtag_tap`` gives the TAP.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - every clock at 25 MHz
   * - ``mbist``
     - 0
     - 0
     - as ``func``, with the BIST engines driving the SRAMs at core speed

Full scan uses muxed scan flops. The top has 19 chains (``scan_in[18:0]``, ``scan_out[18:0]``): chain ``4P + c`` is chain ``c`` of partition ``P``, chain 16 holds the top's own ``core_clk`` flops, 17 its ``hclk`` flops and 18 its ``tdm_clk`` flops. The TAP is on no chain. No chain ends on a synchronizer's first stage.

Clock gates are ``prx_clock_gate`` (sg13g2_slgcp_1) with ``scan_en`` as the test enable. Every register bank with an enable is gated.

Clock tree
----------

``core_clk`` enters at the southwest corner, where the clock generator sits. Our own trunk runs north in the west margin to the spine and then east along it, with a tap at each partition's clock pin and at the spine's clusters. Each partition builds its own tree from its clock pin, and the top balances the partitions' taps against the latency in their timing views.

The targets are at most 5.1 ns of insertion from the ``core_clk`` port to every flop and SRAM clock pin, and at most 0.7 ns of skew with the SRAMs included. We split the skew as follows.

.. list-table::
   :header-rows: 1

   * - share
     - budget
     - reason
   * - inside a partition
     - 0.35 ns
     - a tree of about 5,000 sinks with gated branches spreads 0.3 ns on this kit
   * - balance of the top's taps
     - 0.25 ns
     - the trunk reaches the near and far partitions across 3.6 mm of die
   * - SRAM clock lead
     - 0.1 ns
     - the SRAM read path leaves under 1 ns, so the macro clock may lead its capture register by no more
   * - total
     - 0.7 ns
     -

The farthest partition pin is about 3.6 mm of trunk from the corner. Buffered every 300 um or so on Metal5, that costs roughly 12 stages of about 0.2 ns at the slow corner, near 2.4 ns. A partition tree with a fanout of eight per buffer is five or six levels deep, about 1.5 ns. The sum, near 4 ns, leaves about 1 ns of the 5.1 ns limit for the near branches' padding error and the top's own clusters. Port budgets count from the mean clock arrival at the port registers, so insertion does not shorten them. The packet engine's and the fabric's clocks must therefore reach their registers with the latency that our port registers see, as the integration notes state.

Power and IR drop
-----------------

The requirement is a static drop of at most 2% per rail at 1.25 times the power-virus power. Static drop is linear in current, so that is 1.6% at the workload's own power. We split it into 0.6% inside a partition and 1.0% at the top, which are the specification's limits at each level, and our own script adds the top's drop at each partition's supply pins to that partition's own drop, for each instance and rail, and scales the sum by 1.25.

The drop under the power virus, for each partition instance and rail, is recorded in runs/016-power-virus-ir.rst.

Supply enters through five VDD and five VSS taps on TopMetal2 along each of the north and south edges. The partitions' grid is Metal1 rails, Metal5 straps and TopMetal1 straps that are the partition's supply pins, with via stacks down to the turned coefficient banks' Metal4 stripes. The top adds TopMetal1 straps in the margins, channels and spine, TopMetal2 across the die, and Metal5 straps over the ring SRAMs.

Release 1.0
-----------

Release 1.0 needs ``signoff run --release`` to pass at both levels and ``make own-checks`` to pass every item, on one build from a clean checkout. Run 015 (runs/015-clean-build.rst) missed it on four items of the clock tree (coefficient bank 0 led its readers by 0.158 ns in every partition). Run 017 (runs/017-clean-build.rst) is the build of release 1.0: a fresh clone of commit ``57d3a09``, whose partition ECO was run again from its saved input with the SRAM input threshold of commit ``5e75563``, and whose recorded figures are commit ``ad92be7``. Both levels give ``SIGNOFF PASS`` in their whole sign-off runs and in ``signoff run --release`` (the partition 30 groups, the top 31), and ``make own-checks`` passes every item (flat timing 18 of 18, the clock tree 26 of 26, the IR sum 10 of 10, the outline 4 of 4), with four-state and scan passing on both final netlists. **Release 1.0 is declared at commit** ``ad92be7``, and its hand-off folder (``make handoff HANDOFF_RUN=017``) names that commit in its manifest. What the release leaves open is listed in the README.

Release 1.1
-----------

Release 1.1 holds release 1.0's bar on a build that no hand step touched. Run 018 (runs/018-clean-build.rst) is one uninterrupted ``make signoff`` in a fresh clone of commit ``f56fac5``. Its partition gives ``SIGNOFF PASS`` with every figure equal to run 017's, and ``signoff run --release`` passes on it (30 groups). Its top passes every group but the record, where ``excepted_endpoints`` read 2,492 against run 017's 2,504, a figure that sign-off holds exactly; run 017's top had been built on the partition's first ECO views. ``signoff run --record`` on the same databases gives ``SIGNOFF PASS prx_top`` (30 groups) and recorded the top's figures at commit ``f68c017``, after which ``signoff run --release`` on them gives ``SIGNOFF PASS prx_top`` (31 groups). ``make own-checks`` passes every item on run 018 (flat timing 18 of 18, the clock tree 26 of 26, the IR sum 10 of 10, the outline 4 of 4), with four-state and scan passing on both final netlists. **Release 1.1 is declared at commit** ``f68c017``, and its hand-off folder (``make handoff HANDOFF_RUN=018``) names that commit in its manifest and carries the top's timing models with their clock tree arcs corrected (doc/integration.rst). What the release leaves open is listed in the README.

Run 019 (runs/019-clean-build.rst) repeats the build with nothing recorded: ``make signoff`` in a fresh clone of commit ``0843600``, whose flow, RTL, constraints and sign-off configurations are release 1.1's, gives ``SIGNOFF PASS`` at both levels with both records compared, and ``make own-checks`` passes every item. Its final databases are run 018's byte for byte.

RTL freeze
----------

The RTL of both levels is frozen at commit ``5f5ca33``, the last change to rtl/, which the first routed runs of both levels were built from. A later change to rtl/ needs a reason from a timing or sign-off report, a design review finding or a failing test, and the commit message names it.

Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The partition's BIST engine keeps its hold until the sweep after a run is busy (rtl/part/part_bist.sv).
     - A failing test: the partition bench's ``test=part_bist`` saw ``cw_ready`` high for one cycle at the end of every March C- run, where the interface specification keeps it low during BIST and the sweep after it. In that cycle a register access could also have been granted just before the sweep cleared the state store.
   * - The egress packer's output and skid registers load through data enables on the free-running clock, in place of the two clock gates whose enables held ``egr_ready`` (rtl/top/egress_packer.sv).
     - A timing report: flat timing of run 014 at the slow corner in func and mbist gave -0.236 ns from the port ``egr_ready`` through a 1.5 ns ``sg13g2_nor2_1`` into the enable of the output clock gate, whose own clock arrived 1.9 ns before the mean of the port registers that the port budget counts from; sign-off's top-level timing had the same path at +0.123 ns. A clock gate's enable must settle before the gate's own, earlier clock edge, so the port's budget was shortened by the gate's place in the tree. The skid register's enable also held ``egr_ready``. The top's bench passed on the change (13 of 13 items).
   * - Each decision carries ``dec_count`` in place of ``dec_fresh``, the partition's ``PLEN`` goes, and the egress packer judges a packet by the count against ``CTRL``'s length (rtl/part/detector.sv, part_egress.sv, part_regs.sv, prx_part.sv; rtl/top/decision_gather.sv, egress_packer.sv, prx_regs.sv).
     - Failing tests: ``test=races`` sends a packet with an octet of an earlier round when a ``CTRL`` length change races a decision.
   * - The pad and robbed-bit statistics follow the rules of the Detector section (rtl/part/detector.sv).
     - Failing tests: ``test=part_detector`` (a 6 dB line stays at pad code 0) and ``test=part_robbed`` (a clean random line is flagged and its decisions change).
   * - The highway side's copies of core-ready and of the FIFO clear take no highway reset, and a highway reset clears both halves of ``DISCARDS`` (rtl/top/ingress_fifo.sv, slot_dealer.sv).
     - Failing tests: ``test=releases`` loses the codeword at the first highway edge after the release, and reads ``DISCARDS[31:16]`` unchanged after a highway reset.
   * - The TAP start synchronizer and edge detector reset high (rtl/top/mbist_ctrl.sv).
     - A failing test: ``test=releases`` sees a whole BIST run after each core reset while the TAP start level stays high.
   * - The dealer registers ``cw_valid`` and sends only under a ``cw_ready`` that has been high for two cycles (rtl/top/slot_dealer.sv).
     - A constraint fault: ``cw_valid`` was a gate of the partition's own ``cw_ready``, so the partition's two 40% port budgets could not both hold (tests/test_partition_ports.py).
