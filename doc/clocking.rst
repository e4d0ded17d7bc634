Clock trees
===========

This note describes how ``core_clk`` is distributed at both levels, as flow/ builds it, and records the arrivals that we measured. The targets are those of the clock tree section of the plan: at most 0.35 ns of spread inside a partition, an SRAM clock within 0.1 ns of the registers that capture its read data, at most 5.1 ns of insertion from the ``core_clk`` port, and at most 0.7 ns of skew over the whole chip.

Partition tree
--------------

The stock tree builder runs from the partition's clock pin with clusters of eight sinks (the kit's fanout limit) and 100 um between root buffers. It builds one tree for the SRAMs and the 68 clock gates and one for the free registers, and a tree below each gate. The gates' subtrees end up between 2.23 and 2.66 ns at the slow corner, so the registers spread over 0.53 ns with placement parasitics (runs/006-part-first-tree.rst). Its own level balancing (``-balance_levels``) changed nothing here.

flow/clock_balance.tcl pads the early leaves after the tree.

- Each leaf net whose registers all arrive earlier than the latest register less ``PRX_CLOCK_SPREAD`` (0.25 ns) gets buffers in front of those registers, one for every ``PRX_PAD_STEP`` (0.12 ns) that it is short, placed at the registers' centroid.
- An SRAM whose clock leads its latest read register by more than ``PRX_SRAM_LEAD`` (0.07 ns) gets a buffer on its clock pin. Otherwise the floor for its read registers rises to the SRAM's arrival less that lead. A leaf of read registers that is padded for the spread has no ceiling of its own, so in the same round the SRAM gets as many buffers as keep it within that lead of the padded leaf's estimate (arrival plus one ``PRX_PAD_STEP`` a buffer).
- The rounds repeat until nothing is short, and the first round's latest register stays the goal, so that an overshoot does not raise the floor.
- Arrivals are the earlier of a pin's rise and fall, so that a register behind a clock inverter counts from the clock's rising edge.

The padding is judged with placement parasitics, and after routing the padded leaves came out early again (0.41 ns of spread). flow/route_repair.tcl therefore repeats one round on the routed database with the extracted parasitics, together with design-rule, hold and setup repair, and routes only the changed nets.

Sign-off still found five registers of ``g_lane[2]`` at 175 ps of clock slew at the typical corner, against 150 ps, behind one ``sg13g2_buf_2`` pad. flow/part_eco.tcl reads sign-off's extraction and turns every ``sg13g2_buf_2`` pad whose registers see more than 0.15 ns at the slow corner into ``sg13g2_buf_4``. That took eight pads in runs/009-part-eco.rst. The worst clock pin then reads 103 ps at the typical corner, and the register arrivals still span 2.16 to 2.44 ns at the slow corner.

.. list-table:: Partition register arrivals, core_clk pin to register clock pins (ns)
   :header-rows: 1

   * - stage
     - parasitics
     - slow
     - fast
   * - stock tree (006)
     - placement
     - 2.14 to 2.67
     -
   * - padded tree
     - placement
     - 2.38 to 2.67
     - 1.10 to 1.33
   * - routed
     - extracted
     - 2.02 to 2.43
     -
   * - routed, repaired once
     - extracted
     - 2.15 to 2.44
     - 0.97 to 1.11
   * - routed, repaired twice
     - extracted
     - 2.17 to 2.44
     - 0.97 to 1.11
   * - routed, ECO (009)
     - extracted
     - 2.16 to 2.44
     - 0.97 to 1.11

These figures include the ``sg13g2_buf_4`` that the constraints put on the clock port. After the ECO every SRAM clock lies between 0.08 ns after and 0.02 ns before its read registers at the slow corner.

Top trunk
---------

flow/top_clock_trunk.tcl runs before the tree builder at the top.

- It sorts the sinks of ``core_clk`` into groups: the two partitions of the west column, the two of the east column, and the top's own registers, clock gates and ring SRAMs in four bands of equal width along the spine.
- It places ``sg13g2_buf_16`` trunk buffers every 500 um from the port, along the south margin to the west margin, north to the middle of the spine and east along it, with an ``sg13g2_buf_8`` tap for each group at the group's mean x.
- The tree builder then runs only on the band taps' nets, the other clocks' roots and the gated nets with more than six registers (``-clk_nets``), so the trunk is not buffered again. A gate with six registers or fewer drives them itself. In run 013 the builder had given each of the packer's 256 five-register nets a root and leaf buffers of its largest size, 768 ``sg13g2_buf_16`` in all, which were added after placement into the densest part of the spine.

After the tree, flow/top_clock_pad.tcl pads each tap as a whole with ``sg13g2_buf_4`` stages, until its sinks reach up to the latest group. A partition's clock pin counts with the middle of the clock tree arcs in its slow view, so the top's registers are balanced against the partitions' registers rather than against their pins. flow/clock_balance.tcl then trims the leaves with a spread of 0.3 ns, which with the partition's own 0.28 ns stays within the 0.7 ns of skew.

The leaf trim delays a ring SRAM's ``A_CLK`` when the macro leads its read registers, but it does not see the macro's ``A_BIST_CLK``, which stayed on the tap's net 0.6 ns earlier. flow/top_post_cts.tcl therefore moves ``A_BIST_CLK`` onto the net that drives ``A_CLK`` after the trim, since both pins take ``core_clk``. A pad in front of a partition's clock pin is an ``sg13g2_buf_16``.

flow/report_clock.tcl reports the arrivals of a stage for one corner (``make part-clock`` or ``make top-clock``), and at the top it adds the partitions' registers from their views' clock tree arcs to a flat spread.

In runs/008-top-trunk.rst the trunk took nine buffers, and the taps 1 to 16 buffers each, since the top's own trees are 1.5 to 2 ns shorter than the partitions' inner trees. The leaf trim then added 1,270 buffers. With placement parasitics the insertion is at most 4.69 ns at the slow corner, under the 5.1 ns limit, and the flat spread is 0.82 ns at the slow corner and 0.50 ns at the fast one. The slow figure misses the 0.7 ns budget, mostly because one small pad in front of the west partitions' shared pin net overshot by 0.3 ns.

In runs/011-top-bist-clock.rst, with the partition's final database and the top's global route with placement parasitics, ``make clock-tree`` finds these figures at the slow corner:

.. list-table:: Top clock at the slow corner, run 008 and run 011
   :header-rows: 1

   * - figure
     - run 008
     - run 011
     - limit
   * - insertion
     - 4.69 ns
     - 4.645 ns
     - 5.1 ns
   * - flat skew
     - 0.82 ns
     - 0.612 ns
     - 0.7 ns
   * - top's own registers
     - 3.87 to 4.32 ns
     - 3.765 to 4.377 ns
     -
   * - centres of the five groups
     -
     - 0.166 ns apart
     - 0.25 ns
   * - ring SRAMs against their readers
     - +0.03 to +0.10 ns
     - -0.002 and +0.064 ns
     - 0.1 ns

Run 008's figures come from flow/report_clock.tcl and count the rings' ``A_CLK`` only. Measured from ``A_BIST_CLK`` as well, the rings led their readers by 0.49 and 0.61 ns before the change (runs/010-top-grid-constraints.rst).

Routed top
----------

In run 014 the top went through a routed repair round and five ECO rounds (runs/014-top-clean-route.rst). Each round pads the early leaves again with sign-off's or the flow's extraction, and the top's ECO then sizes every clock buffer by the spread of its registers and makes the buffers in front of slow clock pins stronger (flow/top_eco_extra.tcl). ``make clock-tree`` on sign-off's outputs of both levels finds these figures at the slow corner.

.. list-table:: Flat clock at the slow corner, run 014
   :header-rows: 1

   * - figure
     - run 014
     - limit
   * - insertion
     - 4.681 ns, at a register of ``u_part3``
     - 5.1 ns
   * - flat skew
     - 1.007 ns, from ring SRAM 0's ``A_BIST_CLK`` at 3.409 ns to ``u_part3`` at 4.416 ns
     - 0.7 ns
   * - spread inside each partition
     - 0.251 ns
     - 0.35 ns
   * - centres of the five groups
     - 0.508 ns apart, the top's registers at 3.783 ns and ``u_part3`` at 4.291 ns
     - 0.25 ns
   * - ring SRAMs against their readers
     - +0.423 and +0.114 ns
     - 0.1 ns
   * - coefficient bank 0 and delay-line store against their readers, in each partition
     - +0.160 and +0.212 ns
     - 0.1 ns

Insertion now meets its limit, but the skew, the balance of the groups and the SRAM leads miss their shares. The top's registers arrive 0.27 to 0.51 ns before the partitions' registers, and the east partitions 0.18 to 0.24 ns after the west ones. The ECO rounds made 468 drivers stronger, 297 for their slew or load and 171 clock buffers for the spread of their registers, and split 11 spread leaves, which moves those registers earlier; we did not measure the tree between the rounds, so how much of the gap each round made is not known. Sign-off's own timing, which reads the partitions through their views, passes setup and hold in every mode and corner. Sign-off's own clock checks, clock-pin slew and the port registers' spread, pass.

Closure
-------

Run 014's flat figures had four causes, which we found by reading its paths and sinks.

- The partitions' clock pins were driven in pairs. One ``sg13g2_buf_16`` pad stood between the two partitions of a column and drove both pins, 0.39 pF in all, since each pin carries the partition's inner root net with two ``sg13g2_buf_16`` and 144 fF of wire. The pins saw 0.34 ns (``u_part0``) to 0.53 ns (``u_part3``) of slew, against the 0.24 ns that the partition was built and its views were written with (an ``sg13g2_buf_4`` at the pin). The trunk now gives each partition pin its own ``sg13g2_buf_16`` 8 um outside it (flow/top_clock_trunk.tcl), and a later pad in front of a partition stands at its pin rather than at the partition's middle (flow/clock_common.tcl).
- An SRAM's ``A_BIST_CLK`` was left behind when its ``A_CLK`` was padded. ``all_registers`` gives ``A_CLK`` alone, so the leaf trim moved only that pin onto a pad. In every partition coefficient bank 0 and the delay-line store kept ``A_BIST_CLK`` on the leaf net, 0.12 and 0.20 ns before ``A_CLK``, and at the top each ECO round's trim split ring SRAM 0's pins again after flow/top_post_cts.tcl had joined them, until ``A_BIST_CLK`` led its read registers by 0.42 ns. The trim now pads an SRAM's clock pins on one net together, and each top ECO round joins ``A_BIST_CLK`` to ``A_CLK``'s net again (flow/top_eco_extra.tcl). That cured the delay-line store, whose pins shared a net when its routed repair padded it, and the ring SRAMs. It did not cure coefficient bank 0: the partition's tree builder had already put its two pins on different leaf nets, so its ``A_BIST_CLK`` still led its read registers by 0.135 ns in run 015. flow/post_cts.tcl now joins every SRAM's ``A_BIST_CLK`` to its ``A_CLK`` net right after the tree and before the balance, at both levels, and removes the tree buffers that the move leaves without loads. In run 017 it moved coefficient bank 0's ``A_BIST_CLK`` off a chain of eight delay buffers that the tree builder had given that pin alone, and removed them.
- The top's leaves were trimmed to 0.3 ns below the latest sink. A partition pin counts at its mean inner latency, so the top's registers settled 0.27 to 0.51 ns before the partitions' centres. The floor is now 0.15 ns. With the partitions' own 0.25 ns of spread, centres that lie within 0.15 ns and SRAM leads within 0.1 ns, the chip's skew stays within 0.125 + 0.15 + 0.125 + 0.1 = 0.5 ns in the flow's estimate, which leaves 0.2 ns of the 0.7 ns for the difference between the flow's and sign-off's extraction.
- The ECO rounds changed the tree without measuring it. flow/top_eco_loop.sh now measures the flat tree with ``tests/timing/clock_tree.py`` on each round's own sign-off extraction, before the round, and stops when sign-off's timing report asks for nothing more. Items that lie inside a partition, an SRAM lead or the spread of its registers, are listed in the loop's summary but start no top round, since no top round edits the partition's tree.

The plan's split of the 0.7 ns (0.35 ns inside a partition, 0.25 ns of balance and 0.1 ns of SRAM lead) is unchanged.

In run 015 (runs/015-clean-build.rst), built from a clean checkout with these changes, ``make clock-tree`` on sign-off's outputs finds 4.395 ns of insertion, 0.372 ns of flat skew, 0.274 ns of spread inside each partition, the groups' centres 0.151 ns apart, and the ring SRAMs at +0.043 and -0.041 ns against their readers. Coefficient bank 0 still leads its readers by 0.158 ns in every partition, for the reason above. The record gives the tree before each ECO round.

In run 017 (runs/017-clean-build.rst), with the partition's join, ``make clock-tree`` on sign-off's outputs passes all 26 items: 4.411 ns of insertion, 0.431 ns of flat skew, 0.255 to 0.262 ns of spread inside the partitions, the groups' centres 0.190 ns apart, and every SRAM within +0.055 ns of its readers (coefficient bank 0 of ``u_part0`` the most). Within the 0.7 ns, the split of the plan holds: 0.262 of 0.35 ns inside a partition, 0.190 of 0.25 ns of balance, and 0.055 of 0.1 ns of lead.

In run 021 the routed repair rounds padded coefficient bank 1's read registers twice for the spread, and the bank led them by 0.176 ns in every partition; the balance now pads an SRAM together with its readers' leaf (above). In run 023 (runs/023-eco-antennas.rst) ``make clock-tree`` passes all 26 items: 4.749 ns of insertion, 0.483 ns of flat skew, 0.282 ns of spread inside each partition, the groups' centres 0.223 ns apart, and every SRAM within +0.064 ns of its readers (coefficient bank 1 the most). The balance has the least margin, 0.027 ns under its 0.25 ns share.
