Pass schedule
=============

A pass runs on a fixed schedule counted from its first delay-line read, which is cycle 0. Every SRAM command comes from a register that the pass controller loads in the cycle before. Read data reaches the read register inside ``prx_sram_512`` at the end of the cycle after the read, and logic uses it in the cycle after that, so data read in cycle ``c`` is used in cycle ``c + 2``.

The table lists every SRAM access of a pass at four lanes, as the RTL issues it, and the datapath stage that works in each cycle. We write the head as ``h = 8 w0 + p0``, so ``w0`` is the head's word and ``p0`` its byte. ``w0 - r`` is delay-line address ``{slot, (w0 - r) mod 8}``. Coefficient group ``g`` lies in bank ``g mod 2`` at address ``{slot, g >> 1}``. Filter groups are ``f0`` to ``f15`` and update groups ``u0`` to ``u15``.

Cycle table at four lanes
-------------------------

.. list-table::
   :header-rows: 1

   * - cycle
     - delay line
     - bank 0
     - bank 1
     - state store
     - datapath
   * - 0
     - read ``w0``
     -
     -
     -
     -
   * - 1
     - read ``w0 - 1``
     -
     -
     -
     -
   * - 2
     - write the codeword at ``w0``, byte ``p0``
     - read ``f0``
     -
     -
     - ``w0`` kept, and placed in the window with the codeword at byte ``p0``
   * - 3
     - read ``w0 - 2``
     -
     - read ``f1``
     -
     - align ``f0``
   * - 4
     -
     - read ``f2``
     -
     -
     - align ``f1``, multiply ``f0``
   * - 5 to 13
     - read ``w0 - 3`` to ``w0 - 7`` in the odd cycles
     - read ``f4`` to ``f10``
     - read ``f3`` to ``f11``
     -
     - align ``f2`` to ``f10``, multiply ``f1`` to ``f9``
   * - 14
     -
     - read ``f12``
     -
     -
     - align ``f11``, multiply ``f10``
   * - 15
     -
     -
     - read ``f13``
     -
     - align ``f12``, multiply ``f11``
   * - 16
     -
     - read ``f14``
     -
     -
     - align ``f13``, multiply ``f12``
   * - 17
     - read ``w0 - 1``
     -
     - read ``f15``
     -
     - align ``f14`` with the kept ``w0``, multiply ``f13``
   * - 18
     -
     - read ``u0``
     -
     -
     - align ``f15``, multiply ``f14``
   * - 19
     - read ``w0 - 2``
     -
     - read ``u1``
     -
     - align ``u0``, multiply ``f15``
   * - 20
     -
     - read ``u2``
     -
     -
     - resolve the lane totals and the correction, align ``u1``, multiply ``u0``
   * - 21
     - read ``w0 - 3``
     -
     - read ``u3``
     -
     - lane tree, round ``u0``
   * - 22
     -
     - read ``u4``
     -
     -
     - ``y`` and ``y + term``, saturate ``u0``
   * - 23
     - read ``w0 - 4``
     - write ``u0``
     - read ``u5``
     -
     - slicer stage 1 (segment remainders)
   * - 24
     -
     - read ``u6``
     - write ``u1``
     -
     - slicer stage 2 (segment and step)
   * - 25
     - read ``w0 - 5``
     - write ``u2``
     - read ``u7``
     -
     - slicer stage 3 (three neighbour distances)
   * - 26
     -
     - read ``u8``
     - write ``u3``
     -
     - slicer stage 4, decision register loaded at the end
   * - 27
     - read ``w0 - 6``
     - write ``u4``
     - read ``u9``
     - write word 3
     - detector
   * - 28
     -
     - read ``u10``
     - write ``u5``
     - write word 4
     - decision to the port queue
   * - 29
     - read ``w0 - 7``
     - write ``u6``
     - read ``u11``
     - write word 5
     -
   * - 30
     -
     - read ``u12``
     - write ``u7``
     - write word 6
     -
   * - 31
     -
     - write ``u8``
     - read ``u13``
     - write word 2
     -
   * - 32
     -
     - read ``u14``
     - write ``u9``
     -
     - earliest cycle 0 of the next pass
   * - 33
     -
     - write ``u10``
     - read ``u15``
     -
     - multiply ``u13``
   * - 34 to 38
     -
     - write ``u12``, ``u14``
     - write ``u11``, ``u13``, ``u15``
     -
     - update groups written in order, one a cycle

The update aligns group ``u`` in cycle ``u + 19``, multiplies it in ``u + 20``, rounds it in ``u + 21``, saturates it into the write register in ``u + 22`` and writes it in ``u + 23``, five cycles after its read. An odd distance puts every read and write of a cycle in different banks. A disabled slot runs the same schedule with ``g = 0`` and writes only word 2.

Derived figures
---------------

- The decision register is loaded at the end of cycle 26, 27 clock edges after cycle 0, against the specification's limit of 28. ``LAT_MAX`` reads 27.
- The last SRAM write is the coefficient write of ``u15`` in cycle 38, so a pass lasts 39 cycles against the limit of 44. ``PASS_MAX`` reads 39.
- The coefficient banks are busy in every cycle from 2 to 38, and the lanes multiply in every cycle from 4 to 35.

Both monitors count real cycles between the events, from a free-running counter, so they would show any stall.

Back-to-back passes
-------------------

The next pass may start in cycle 32, and normally does when its codeword is queued. Its filter reads group ``f`` in its cycle ``f + 2``, which is our cycle ``34 + f``, while we write group ``f + 11`` there. The distance is odd, so the banks differ. A start in cycle 33 or 35 would make the distance even and put a read and a write in one bank, so the controller holds a start in those two cycles and lets it go in cycle 34 or from 36 on. The delay line has no conflict, because our last read is in cycle 29 and the next pass writes in its cycle 2. The lanes' multiply stage moves from our update (cycles 20 to 35) to the next filter (from its cycle 4, our 36) without a gap.

A codeword of the slot whose pass is in flight waits in the queue until that pass has written its state back, so a pass never reads state or samples that an earlier pass has not yet stored, and its start after that is free.

State read-ahead and setup
--------------------------

Outside the write-back in cycles 27 to 31 the state store has no fixed accesses. The next queued codeword's words 0 to 6 are read in free cycles, normally in the first cycles of the running pass, and host accesses take precedence over them. A serial multiplier then forms ``g = (e_prev * mu) >> 16``, ``g * 132`` and ``(a * y_prev) >> 7`` two bits a cycle, followed by the two saturation limits of the shaping sum, 18 cycles in all.

The running pass uses these results where the multiplier leaves them: the update context copies ``g`` and ``g * 132`` in cycle 15, and the shaping stage uses the term and the limits in cycles 22 and 23. The next setup therefore starts no earlier than cycle 8, so that it overwrites nothing still in use, and it ends by cycle 26, before the next pass may start in cycle 32.

Head position
-------------

The access pattern is the same for every head position. Only the addresses move with ``w0``, and only the byte at which the taps start in the word window moves with ``p0``. The filter's taps of group ``f`` lie in at most two words, the word read two cycles earlier and the one kept before it. Word ``w0 - r`` is read early enough for ``p0 = 0``, where it is needed soonest, and the kept head word stands in for the eighth word at the wrap, so no word is read twice in the filter. The update reads its regressor one position further back, through the same window, and writes nothing to the delay line.

More than four lanes
--------------------

With ``LANES`` of 5 or 6 the filter phase takes ``J = ceil(64 / LANES)`` cycles, 13 or 11. Filter cycle ``j`` feeds taps ``LANES * j`` on, which span at most two adjacent groups, so both banks are read in every filter cycle and each lane selects its bank and tap position. The delay-line window holds three words, because up to 13 bytes of taps may be needed in one cycle at some head position. The update phase is unchanged and starts in cycle ``J`` instead of 16, and everything after the filter moves ``16 - J`` cycles earlier.

.. list-table::
   :header-rows: 1

   * - item
     - 4 lanes
     - 5 lanes
     - 6 lanes
   * - filter bank reads
     - 2 to 17, one bank a cycle
     - 2 to 14, both banks
     - 2 to 12, both banks
   * - filter delay-line reads
     - 0, 1, 3, 5, 7, 9, 11, 13
     - 0, 1, 2, 4, 6, 7, 9, 10
     - 0, 1, 2, 3, 5, 6, 7, 9
   * - codeword write
     - 2
     - 3
     - 4
   * - update delay-line reads
     - 17 to 29, odd
     - 14 to 26, even
     - 12 to 24, even
   * - update bank reads
     - 18 to 33
     - 15 to 30
     - 13 to 28
   * - update bank writes
     - 23 to 38
     - 20 to 35
     - 18 to 33
   * - decision register loaded
     - end of 26
     - end of 23
     - end of 21
   * - latency
     - 27
     - 24
     - 22
   * - state write-back
     - 27 to 31
     - 24 to 28
     - 22 to 26
   * - pass length
     - 39
     - 36
     - 34
   * - earliest next start
     - 32
     - 34
     - 32

At five and six lanes the filter reads both banks, so the next pass waits until the update's last write is done. The passes then follow each other every 34 or 32 cycles, no faster than at four lanes, because the update phase is bound by one read and one write of a bank per cycle.
