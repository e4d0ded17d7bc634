Integration notes
=================

``prx_top`` is delivered as a hard block for the concentrator's chip. It contains the four hardened partitions (``u_part0`` to ``u_part3``, each a ``prx_part``), the two ring SRAMs and the top's own logic, and it routes signals on Metal1 to Metal5 with its supply on TopMetal1 and TopMetal2. The chip sees it through its GDS, its abstract LEF and its timing views. These notes give what the chip needs to place, feed, clock, reset and test it.

The figures come from run 023, one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` of both levels in a fresh clone (runs/023-eco-antennas.rst), whose figures were recorded at both levels. The tables marked as generated are written by ``make handoff-figures`` from the hand-off folder and the sign-off outputs of the run that is handed off, so a later run replaces them with one command. The few figures in the text name their run.

Hand-off views
--------------

``make handoff HANDOFF_RUN=NAME`` fills build/handoff from the flow's results and the last whole sign-off run of each level, and then checks it. The four source folders are make variables (``HANDOFF_PART_SIGNOFF``, ``HANDOFF_TOP_SIGNOFF``, ``HANDOFF_PART_RESULTS``, ``HANDOFF_TOP_RESULTS``) whose defaults are the usual build folders. Every file is listed in MANIFEST.tsv with its level, kind, corner, mode, the run name, the commit of the build (``git rev-parse --short HEAD``, marked ``-dirty`` when tracked files were changed) and the file it was copied or written from. Without ``HANDOFF_RUN`` the run is ``unnamed``.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - source
   * - layout
     - ``prx_part.gds``, ``prx_top.gds``
     - the flow's final GDS. The top's GDS already holds the partition's and the SRAMs' layouts.
   * - abstract
     - ``prx_part.lef``, ``prx_top.lef``
     - the partition's abstract that the top was built on, and the top's written from sign-off's final layout
   * - timing model
     - ``LEVEL.CORNER.lib``
     - the partition's views that the top was signed off with, and the top's written from its ``func`` SDC of the same corner
   * - netlist
     - ``prx_part.v``, ``prx_top.v``
     - sign-off's final netlists. The top's netlist holds the partitions as ``prx_part`` instances.
   * - parasitics
     - ``LEVEL.CORNER.spef``
     - sign-off's own extraction at each corner
   * - constraints
     - ``LEVEL.MODE.CORNER.sdc``
     - our constraints of each mode, read on sign-off's final layout and written back (below)

The corners are ``slow`` (1.08 V, 125 C, maximum RC), ``typ`` (1.20 V, 25 C) and ``fast`` (1.32 V, -40 C, minimum RC). The kit's fast SRAM view is the one it ships, at -55 C.

Both timing models follow the partition's convention. They are written without a driving cell on the ports and with no source latency, so a model's arcs start at its pins and count the block's own clock tree through its clock tree arcs. The top's model is written in ``func`` mode, so its scan inputs carry only the arcs left with ``scan_en`` at 0. Timing in ``shift`` needs the netlist, the SPEF and the ``shift`` SDC.

The clock tree arcs of the top's model are rewritten after OpenROAD writes it. ``write_timing_model`` picks each clock's earliest and latest sink by its latency with a macro's own clock tree arcs counted in, but writes only the network delay up to that sink's pin (in the OpenSTA search code, ``MakeTimingModel::makeClkTreePaths`` takes the delay that ``ClkLatency::findClkDelays`` stores beside the latency it compared). The latest ``core_clk`` sinks are registers inside a partition, so the maximum arc lacked the partition's own tree: on run 017's slow view it read 1.937 ns rising under a minimum of 3.719 ns, the network delay to ``u_part0/core_clk`` without the partition's 2.150 ns. flow/handoff/top_views.tcl therefore writes ``report_clock_latency -include_internal_latency`` for each clock under the model's own conditions (no derating, no source latency), and flow/handoff/clock_tree.py puts each reported latency into its arc, after checking that the value written was the report's network latency for the same edge. On run 017's views the slow model's ``core_clk`` arcs become 3.719 to 4.087 ns rising and 3.341 to 4.262 ns falling, and on run 018's 3.791 to 4.206 ns rising and 3.403 to 4.352 ns falling (the written maximum was 2.056 and 2.090 ns); the other clocks end at registers of the top and keep their values.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

Our constraints read a body file from the repository and count the port budgets from the clock's mean arrival through the sign-off command's ``at_mean_arrival``, which names a reference register. The hand-off SDC must stand alone, so flow/handoff/write_sdc.tcl reads each mode's constraints on sign-off's final layout and extraction in an OpenROAD session, as sign-off reads them, and writes them back with ``write_sdc``. flow/handoff/resolve_sdc.py then turns each reference register into a number.

- A port delay with a reference register counts from that register's clock arrival, the late one for ``-max`` and the early one for ``-min``. The arrival is added to an input delay and taken from an output delay, so the delay counts from the clock's edge at its port and times exactly the same paths.
- The arrival differs at each corner, so there is one SDC for each mode and corner, nine for each level.
- Each file begins with comment lines that give, for every clock, the mean arrival at the registers and the reference register with its early and late arrival. A budget is the delay less the late arrival for ``-max`` inputs, and the delay plus it for ``-max`` outputs.

The hand-off SDC sources nothing and names no file or path. flow/handoff/check.py (``make handoff-check``) copies each SDC with its level's netlist, SPEF and Liberty into an empty folder and reads it in OpenSTA. A file fails on any of these:

- a ``source``, ``read_sdc`` or other command that reads a file, an absolute path, the repository's path, or a reference pin left in it
- a clock without its arrival line, or no clock at all
- a driver with loads that the SPEF leaves without parasitics
- an error or a warning while the SDC is read
- a finding of ``check_setup`` (unclocked registers, loops, generated clocks, several clocks on one register)
- a port without a delay, unless a ``set_max_delay`` starts from it (the core and highway resets)
- an unconstrained endpoint. ``check_setup`` also counts an endpoint that only such a ``set_max_delay`` reaches, which in ``shift`` are the partitions' ``core_rst_n`` pins and one synchronizer stage behind ``tdm_rst_n``. The check times each such endpoint and passes it only if a path reaches it.
- setup or hold slack that differs from sign-off's figure for that mode and corner by more than 1 ps
- a manifest entry whose file is missing or differs, or a file that the manifest does not list
- a timing model (all six) with a clock tree arc whose minimum exceeds its maximum, or with one bound missing

On run 023's views (``make handoff HANDOFF_RUN=023``) all 25 items pass: the manifest, the six models' clock tree arcs, and the 18 SDCs, whose worst setup and hold slack equals sign-off's in every mode and corner (the top's ``func`` at the slow corner +0.1246 ns and +0.2317 ns, the partition's +0.0626 ns and +0.2655 ns). The manifest names commit ``b5ec415``, which holds the figures that the run's ``--record`` wrote into runs/signoff.csv. Release 1.1's folder came from run 018 at commit ``f68c017``. Release 1.0's folder, from run 017 at commit ``ad92be7``, passed the 19 items that the check then had; run 017's views written again at commit ``d1fc3d5``, with the clock tree arcs rewritten, pass all 25. ``make handoff-check-bad`` plants three faults in the partition's ``func`` SDC at the slow corner (the clock removed, a file sourced, the repository named in a comment) and one in the top's slow model (the bounds of every clock tree arc swapped), and the check fails on each. The SDC's last two faults read without error in OpenSTA and are caught by the text check alone.

Pins
----

Signal pins are grouped by interface at the die's edges: AHB on the north edge, the highway on the west edge, egress on the east edge, and ``core_clk``, ``core_rst_n``, the TAP and scan on the south edge. ``ahb_htrans[0]`` is not read, since an AHB-Lite slave without bursts has no use for it, so its pin stands apart from the AHB group. The abstract blocks every layer from Metal1 to TopMetal2 over the whole die outside the pins, so no chip route may cross the block.

.. generated by flow/handoff/figures.py: pins prx_top

.. list-table:: Pins of ``prx_top`` from its hand-off LEF (3337.44 x 2396.52 um), run 023
   :header-rows: 1

   * - pins
     - direction
     - edge
     - layer
     - place (um)
   * - ``ahb_haddr[15:0]``
     - input
     - north
     - Metal2
     - x 1370.30 to 1389.70
   * - ``ahb_hclk``
     - input
     - north
     - Metal2
     - x 1377.98 to 1378.18
   * - ``ahb_hrdata[31:0]``
     - output
     - north
     - Metal2
     - x 1369.34 to 1456.90
   * - ``ahb_hready``
     - input
     - north
     - Metal2
     - x 1415.42 to 1415.62
   * - ``ahb_hreadyout``
     - output
     - north
     - Metal2
     - x 1416.38 to 1416.58
   * - ``ahb_hresetn``
     - input
     - north
     - Metal2
     - x 1417.34 to 1417.54
   * - ``ahb_hresp``
     - output
     - north
     - Metal2
     - x 1418.30 to 1418.50
   * - ``ahb_hsel``
     - input
     - north
     - Metal2
     - x 1419.26 to 1419.46
   * - ``ahb_hsize[2:0]``
     - input
     - north
     - Metal2
     - x 1420.22 to 1422.34
   * - ``ahb_htrans[1:0]``
     - input
     - north
     - Metal2
     - x 1423.10 to 1968.58
   * - ``ahb_hwdata[31:0]``
     - input
     - north
     - Metal2
     - x 1424.06 to 1454.02
   * - ``ahb_hwrite``
     - input
     - north
     - Metal2
     - x 1454.78 to 1454.98
   * - ``ahb_irq``
     - output
     - north
     - Metal2
     - x 1455.74 to 1455.94
   * - ``egr_call[7:0]``
     - output
     - east
     - Metal3
     - y 1072.16 to 1242.04
   * - ``egr_data[31:0]``
     - output
     - east
     - Metal3
     - y 1073.00 to 1297.48
   * - ``egr_last``
     - output
     - east
     - Metal3
     - y 1236.80 to 1237.00
   * - ``egr_ready``
     - input
     - east
     - Metal3
     - y 1230.92 to 1231.12
   * - ``egr_valid``
     - output
     - east
     - Metal3
     - y 1230.08 to 1230.28
   * - ``core_clk``
     - input
     - south
     - Metal2
     - x 128.06 to 128.26
   * - ``core_rst_n``
     - input
     - south
     - Metal2
     - x 129.02 to 129.22
   * - ``jtag_tck``
     - input
     - south
     - Metal2
     - x 1392.38 to 1392.58
   * - ``jtag_tdi``
     - input
     - south
     - Metal2
     - x 1380.86 to 1381.06
   * - ``jtag_tdo``
     - output
     - south
     - Metal2
     - x 1369.34 to 1369.54
   * - ``jtag_tms``
     - input
     - south
     - Metal2
     - x 1388.54 to 1388.74
   * - ``jtag_trst_n``
     - input
     - south
     - Metal2
     - x 1381.82 to 1382.02
   * - ``scan_en``
     - input
     - south
     - Metal2
     - x 1393.34 to 1393.54
   * - ``scan_in[18:0]``
     - input
     - south
     - Metal2
     - x 1370.30 to 1968.58
   * - ``scan_out[18:0]``
     - output
     - south
     - Metal2
     - x 1371.26 to 1961.86
   * - ``test_mode``
     - input
     - south
     - Metal2
     - x 1394.30 to 1394.50
   * - ``tdm_clk``
     - input
     - west
     - Metal3
     - y 1322.48 to 1322.68
   * - ``tdm_code[7:0]``
     - input
     - west
     - Metal3
     - y 1164.56 to 1321.00
   * - ``tdm_mframe[4:0]``
     - input
     - west
     - Metal3
     - y 1073.84 to 1323.52
   * - ``tdm_rst_n``
     - input
     - west
     - Metal3
     - y 1259.48 to 1259.68
   * - ``tdm_slot[7:0]``
     - input
     - west
     - Metal3
     - y 1072.16 to 1321.84
   * - ``tdm_valid``
     - input
     - west
     - Metal3
     - y 1140.20 to 1140.40
   * - ``VDD``
     - inout
     - straps
     - TopMetal2
     - 47 straps east to west, 17 um wide
   * - ``VSS``
     - inout
     - straps
     - TopMetal2
     - 48 straps east to west, 17 um wide

.. end of generated pins prx_top

Clocks and port budgets
-----------------------

``core_clk`` enters on the south edge beside the southwest corner, where the clock generator sits. Our trunk carries it along the south and west margins to the spine and east along the spine, with a tap at each partition's clock pin and at the top's own clusters. In run 023 our flat clock check (``make clock-tree``) finds at most 4.749 ns of insertion from the ``core_clk`` pin at the slow corner, at a register of ``u_part1``, against the limit of 5.1 ns, and 0.483 ns of skew.

The port budgets count from each clock's mean arrival at our registers, not from the clock pin. The chip must therefore clock the far end of each interface at the same arrival.

- The packet engine's egress registers must see ``core_clk`` at the top's mean arrival in the table below (4.157 ns at the slow corner in run 023). Any difference comes out of the 3.8 ns that it has outside.
- The AHB fabric's registers must see ``ahb_hclk`` at the top's mean arrival of ``hclk``, and the span framers' highway registers ``tdm_clk`` at that of ``tdm_clk``.
- The TAP and scan ports are budgeted at 40% of their clock's period against the same arrivals.

.. list-table:: Port budgets outside the block
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
   * - AHB-Lite (``ahb_``)
     - ``hclk``
     - 6.8 ns
     - 6.8 ns
   * - highway (``tdm_``)
     - ``tdm_clk``
     - 27 ns
     -
   * - egress (``egr_``)
     - ``core_clk``
     - 3.8 ns
     - 3.8 ns
   * - TAP (``jtag_``)
     - ``tck``
     - 16 ns
     - 16 ns
   * - scan chains 0 to 16, ``test_mode``, ``scan_en``
     - ``core_clk``
     - 40% of the period
     - 40% of the period
   * - scan chain 17
     - ``hclk``
     - 40% of the period
     - 40% of the period
   * - scan chain 18
     - ``tdm_clk``
     - 40% of the period
     - 40% of the period

The minimum delays are 0 everywhere. Every input is timed with an ``sg13g2_buf_4`` driver and every output with a 20 fF load. Egress outputs come straight from registers beside their pins, and ``egr_ready`` enters a skid buffer beside its pin. ``jtag_tdo`` changes on the falling edge of ``jtag_tck`` and is taken outside on the next rising edge.

.. generated by flow/handoff/figures.py: clock arrival

.. list-table:: Mean clock arrival at the registers in ns, func mode, sign-off run 023
   :header-rows: 1

   * - level
     - clock
     - slow
     - typical
     - fast
   * - ``prx_part``
     - ``core_clk`` (``core_clk``)
     - 2.553
     - 1.624
     - 1.111
   * - ``prx_top``
     - ``core_clk`` (``core_clk``)
     - 4.157
     - 2.621
     - 1.789
   * - ``prx_top``
     - ``hclk`` (``ahb_hclk``)
     - 1.296
     - 0.824
     - 0.554
   * - ``prx_top``
     - ``tdm_clk`` (``tdm_clk``)
     - 1.016
     - 0.647
     - 0.433
   * - ``prx_top``
     - ``tck`` (``jtag_tck``)
     - 1.324
     - 0.907
     - 0.659

.. end of generated clock arrival

The four clocks are asynchronous to one another, and every crossing inside the block is synchronized and bounded by ``set_max_delay`` of one core period. In ``shift`` every clock runs at 25 MHz. The core and highway resets are bounded the same way instead of being given an input delay.

Supply
------

The block has one supply, VDD and VSS at 1.2 V nominal. TopMetal2 straps run east to west across the whole die, and they are the top's supply pins. Sign-off feeds each net at ten points on TopMetal2, five on the outermost strap of the net that lies wholly over the north row of partitions and five on that over the south row, and holds them at the nominal supply. The chip's core ring must feed the straps at these points. A feed elsewhere changes the drop inside the block and must be analysed again.

Sign-off's power analysis writes each resistor's current of the grid but no current per source, so flow/handoff/figures.py adds up, for each point, the currents of the resistors that cross the edge of its square. The points of a net add up to the workload's whole current, which checks the sum.

.. generated by flow/handoff/figures.py: supply points

.. list-table:: Supply points and their current at the workload's power (57.6 mW at 1.2 V), sign-off run 023
   :header-rows: 1

   * - net
     - edge
     - layer
     - centre x, y (um)
     - current (mA)
     - at 1.25 times (mA)
   * - ``VDD``
     - north
     - TopMetal2
     - 357.46, 2307.76
     - 4.72
     - 5.90
   * - ``VDD``
     - north
     - TopMetal2
     - 1012.37, 2307.76
     - 4.94
     - 6.17
   * - ``VDD``
     - north
     - TopMetal2
     - 1667.28, 2307.76
     - 5.08
     - 6.35
   * - ``VDD``
     - north
     - TopMetal2
     - 2322.19, 2307.76
     - 4.71
     - 5.89
   * - ``VDD``
     - north
     - TopMetal2
     - 2977.10, 2307.76
     - 4.84
     - 6.05
   * - ``VDD``
     - south
     - TopMetal2
     - 357.46, 39.76
     - 4.59
     - 5.74
   * - ``VDD``
     - south
     - TopMetal2
     - 1012.37, 39.76
     - 4.72
     - 5.89
   * - ``VDD``
     - south
     - TopMetal2
     - 1667.28, 39.76
     - 4.65
     - 5.81
   * - ``VDD``
     - south
     - TopMetal2
     - 2322.19, 39.76
     - 5.19
     - 6.48
   * - ``VDD``
     - south
     - TopMetal2
     - 2977.10, 39.76
     - 4.61
     - 5.76
   * - ``VSS``
     - north
     - TopMetal2
     - 357.46, 2332.96
     - 5.03
     - 6.29
   * - ``VSS``
     - north
     - TopMetal2
     - 1012.37, 2332.96
     - 3.94
     - 4.93
   * - ``VSS``
     - north
     - TopMetal2
     - 1667.28, 2332.96
     - 6.18
     - 7.73
   * - ``VSS``
     - north
     - TopMetal2
     - 2322.19, 2332.96
     - 4.08
     - 5.09
   * - ``VSS``
     - north
     - TopMetal2
     - 2977.10, 2332.96
     - 4.82
     - 6.03
   * - ``VSS``
     - south
     - TopMetal2
     - 357.46, 64.96
     - 5.03
     - 6.28
   * - ``VSS``
     - south
     - TopMetal2
     - 1012.37, 64.96
     - 3.93
     - 4.92
   * - ``VSS``
     - south
     - TopMetal2
     - 1667.28, 64.96
     - 6.16
     - 7.70
   * - ``VSS``
     - south
     - TopMetal2
     - 2322.19, 64.96
     - 4.06
     - 5.08
   * - ``VSS``
     - south
     - TopMetal2
     - 2977.10, 64.96
     - 4.81
     - 6.01

The currents of each net add up to VDD 48.04 mA, VSS 48.04 mA.

.. end of generated supply points

The power is that of the power-virus workload (``test=workload``). In run 023 sign-off finds a static drop of 0.263% at the top and 0.033% inside the partition at that power, against the levels' shares of 1.0% and 0.6%. Our own sum of both levels (``make ir-sum``) gives 0.329% at 1.25 times the power, against 2%. These drops are taken from the feed points, so the chip's ring, bumps and package add their own.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously. Each reset alone and its effect on the other domains are specified in the interface specification (Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - release
     - the chip must
   * - ``core_rst_n``
     - ``core_clk``
     - through a two-stage synchronizer
     - keep ``core_clk`` running while it releases the reset
   * - ``tdm_rst_n``
     - ``tdm_clk``
     - through a two-stage synchronizer
     - keep ``tdm_clk`` running while it releases the reset
   * - ``ahb_hresetn``
     - ``hclk``
     - taken directly, timed as an AHB input (6.8 ns)
     - release it in step with ``ahb_hclk``, as AHB-Lite requires
   * - ``jtag_trst_n``
     - ``tck``
     - taken directly, timed as a TAP input
     - release it with ``jtag_tms`` high, as IEEE 1149.1 requires

- After ``core_rst_n`` the partitions sweep their stores before core-ready rises. Until then the highway side discards codewords and an AHB transfer that needs the core ends with ERROR.
- No port accepts a transfer while the logic behind it is in reset. ``egr_valid`` is low during a core reset.
- In ``test_mode`` the reset synchronizers are bypassed, so every reset comes straight from its port.

Test access
-----------

``test_mode`` and ``scan_en`` must be held at 0 in functional use and during memory BIST. In scan shift both are 1 and every clock runs at 25 MHz. The chains are muxed-scan flops, and ``scan_en`` opens every clock gate.

There are 19 chains on ``scan_in[18:0]`` and ``scan_out[18:0]``. Chain ``4P + c`` for P from 0 to 3 is chain ``c`` of partition ``P``, wired through the top. Chain 16 holds the top's own ``core_clk`` flops, 17 its ``hclk`` flops and 18 its ``tdm_clk`` flops. The TAP's flops are on no chain. The order of every chain is written beside each level's results (scan_chains.txt), one line a flop, and our shift simulation (``make scan``) runs every chain.

.. generated by flow/handoff/figures.py: scan chains

.. list-table:: Scan chains of each level, run 023
   :header-rows: 1

   * - level
     - chain
     - clock
     - flops
   * - ``prx_part``
     - 0
     - ``core_clk``
     - 667
   * - ``prx_part``
     - 1
     - ``core_clk``
     - 667
   * - ``prx_part``
     - 2
     - ``core_clk``
     - 667
   * - ``prx_part``
     - 3
     - ``core_clk``
     - 667
   * - ``prx_top``
     - 16
     - ``core_clk``
     - 2,610
   * - ``prx_top``
     - 17
     - ``ahb_hclk``
     - 148
   * - ``prx_top``
     - 18
     - ``tdm_clk``
     - 516

.. end of generated scan chains

The TAP follows IEEE 1149.1 with a 4-bit instruction register, and it runs memory BIST of all 18 SRAMs.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0001, selected after reset
     - 32 bits, 0x1A550001
   * - ``MBIST_CTRL``
     - 1000
     - 1 bit. Update-DR with 1 starts a BIST run.
   * - ``MBIST_STATUS``
     - 1001
     - 19 bits captured: [0] done, [18:1] the fail bits
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit

Fail bit ``4P + i`` belongs to SRAM ``i`` of partition ``P`` (delay line, coefficient bank 0, coefficient bank 1, state store), bit 16 to ring 0 and bit 17 to ring 1. A run is started by shifting 1 into ``MBIST_CTRL`` and is then polled through ``MBIST_STATUS`` until done is 1. The fail bits read 0 until done has been seen. A run stops the traffic, drains it, discards highway codewords while it lasts and clears the rings and the slots' state, so every call must be enabled again afterwards. A start during a run is ignored, and so is a TAP start while ``core_rst_n`` is low or whose level is still high after it (``jtag_tck`` stopped in Run-Test/Idle after Update-DR). The same run can be started and read over AHB (``MBIST_CTRL``, ``MBIST_STATUS`` and ``MBIST_FAIL``).

Sign-off simulates every bench run on the final netlist of ``prx_top``, and two of them end with BIST. The ``bist`` run starts BIST three times: from the TAP in traffic, over AHB with a TAP reset during the run, and from the TAP with stuck bits planted in nine SRAMs (fail bits 0x1A5A5). The ``heads`` run starts it over AHB with stuck bits in the other nine (0x25A5A). After each start the bench tries a second start through the TAP, polls ``MBIST_STATUS`` through the TAP until done, and compares the fail bits there and over AHB with those expected. Both runs pass from three seeds and from all-ones power-up, and they print these lines:

.. generated by flow/handoff/figures.py: bist

Final netlist of ``prx_top``, sign-off run 023, ``test=bist,sram_faults=1a5a5,sram_fault_ns=260000.seed1``:

.. code-block:: text

         0.0 ns run bist: 303 highway entries, 78 actions, 24 egress words
    121877.1 ns codewords since the mark: 53 passes, 115 discarded, 0 flushed, 168 sent
    335062.8 ns run bist: 12 egress words in 10 packets, 2 optional packets sent and 6 missing, 94 AHB transfers
   BENCH PASS

Final netlist of ``prx_top``, sign-off run 023, ``test=heads,preload=preload,preload_ns=6000,sram_faults=25a5a,sram_fault_ns=135000.seed1``:

.. code-block:: text

         0.0 ns run heads: 133 highway entries, 162 actions, 128 egress words
    209206.6 ns run heads: 128 egress words in 128 packets, 0 optional packets sent and 0 missing, 211 AHB transfers
   BENCH PASS

.. end of generated bist

Partition abstract
------------------

The partition is hardened once and placed four times at the top, the north row at R0 (``u_part0``) and MY (``u_part1``) and the south row at MX (``u_part2``) and R180 (``u_part3``), so that every pin group faces the spine.

- The top was placed, routed and signed off against ``prx_part.lef`` and the ``prx_part`` timing models, which are handed off unchanged. The top's netlist holds the partitions as instances of ``prx_part``, so hierarchical timing reads ``prx_part.CORNER.lib`` as that cell, as sign-off does.
- The partition's model carries its internal tree as clock tree arcs, and the top balances its own registers against the middle of those arcs.
- Flat timing reads ``prx_part.v`` and the partition's SPEF in place of the model. Because the partition's SPEF ends at its pins, its wires must be joined to the top's nets that cross the pins, as our flat timing does.
- The partition's pins are all on Metal2 on its south edge, and its supply pins are TopMetal1 straps north to south, which the top's TopMetal2 straps cross and join through vias.
- The chip needs none of the partition's files, since ``prx_top.gds`` already holds the partition's layout.

.. generated by flow/handoff/figures.py: pins prx_part

.. list-table:: Pins of ``prx_part`` from its hand-off LEF (1618.56 x 1031.94 um), run 023
   :header-rows: 1

   * - pins
     - direction
     - edge
     - layer
     - place (um)
   * - ``bist_done``
     - output
     - south
     - Metal2
     - x 985.34 to 985.54
   * - ``bist_fail[3:0]``
     - output
     - south
     - Metal2
     - x 540.86 to 1016.26
   * - ``bist_start``
     - input
     - south
     - Metal2
     - x 980.54 to 980.74
   * - ``core_clk``
     - input
     - south
     - Metal2
     - x 541.82 to 542.02
   * - ``core_rst_n``
     - input
     - south
     - Metal2
     - x 1078.46 to 1078.66
   * - ``cw_code[7:0]``
     - input
     - south
     - Metal2
     - x 727.10 to 771.46
   * - ``cw_mframe[4:0]``
     - input
     - south
     - Metal2
     - x 777.02 to 869.38
   * - ``cw_ready``
     - output
     - south
     - Metal2
     - x 953.66 to 953.86
   * - ``cw_seq[3:0]``
     - input
     - south
     - Metal2
     - x 779.90 to 874.18
   * - ``cw_slot[5:0]``
     - input
     - south
     - Metal2
     - x 776.06 to 871.30
   * - ``cw_valid``
     - input
     - south
     - Metal2
     - x 907.58 to 907.78
   * - ``dec_count[3:0]``
     - output
     - south
     - Metal2
     - x 1003.58 to 1077.70
   * - ``dec_octet[7:0]``
     - output
     - south
     - Metal2
     - x 933.50 to 1076.74
   * - ``dec_ready``
     - input
     - south
     - Metal2
     - x 963.26 to 963.46
   * - ``dec_seq[3:0]``
     - output
     - south
     - Metal2
     - x 934.46 to 998.02
   * - ``dec_slot[5:0]``
     - output
     - south
     - Metal2
     - x 979.58 to 1058.50
   * - ``dec_valid``
     - output
     - south
     - Metal2
     - x 964.22 to 964.42
   * - ``reg_ack``
     - output
     - south
     - Metal2
     - x 1072.70 to 1072.90
   * - ``reg_addr[9:0]``
     - input
     - south
     - Metal2
     - x 1051.58 to 1071.94
   * - ``reg_rdata[31:0]``
     - output
     - south
     - Metal2
     - x 1026.62 to 1066.18
   * - ``reg_req``
     - input
     - south
     - Metal2
     - x 1025.66 to 1025.86
   * - ``reg_wdata[31:0]``
     - input
     - south
     - Metal2
     - x 990.14 to 1024.90
   * - ``reg_write``
     - input
     - south
     - Metal2
     - x 989.18 to 989.38
   * - ``scan_en``
     - input
     - south
     - Metal2
     - x 542.78 to 542.98
   * - ``scan_in[3:0]``
     - input
     - south
     - Metal2
     - x 539.90 to 1009.54
   * - ``scan_out[3:0]``
     - output
     - south
     - Metal2
     - x 543.74 to 987.46
   * - ``test_mode``
     - input
     - south
     - Metal2
     - x 986.30 to 986.50
   * - ``VDD``
     - inout
     - straps
     - TopMetal1
     - 53 straps north to south, 2.2 um wide
   * - ``VSS``
     - inout
     - straps
     - TopMetal1
     - 53 straps north to south, 2.2 um wide

.. end of generated pins prx_part

Not checked
-----------

- The hand-off SDC was read in OpenSTA only. No other timer has read it.
- The top's timing model was not compared with timing on its netlist, and it is written in ``func`` mode only. Its clock tree arcs are rewritten from the clock latency report (above); the hand-off folder of run 017 that release 1.0 names was written before that change, and its ``core_clk`` maximum arcs lack the partitions' own tree (slow corner: 1.937 ns rising maximum against a 3.719 ns minimum).
- The abstracts were not checked against the GDS or against a chip floorplan, and no chip-level DRC or LVS has run with the block.
- The BIST and bench runs on the final netlist are zero-delay simulations with the bench's own SRAM models. Timing at the netlist rests on static timing alone.
- No scan capture mode (``test_mode`` 1, ``scan_en`` 0) is constrained or timed.
- The drop is static, with ideal feed points. No dynamic drop or electromigration limit of the chip's ring was analysed.
- The clock arrivals that the chip must match come from run 023's tree. Our clock targets, which sign-off does not measure, pass on it (flat skew 0.483 ns against 0.7 ns, the groups' balance 0.223 ns against 0.25 ns, SRAM leads at most +0.064 ns against 0.1 ns); a later run moves them.
