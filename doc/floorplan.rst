Floorplan and physical flow
===========================

The partition and the top are built with OpenROAD-flow-scripts on the IHP SG13G2 kit, with our own hooks for sizing, macro and pin placement, power grid, scan and checks (flow/). Both levels are timed at the slow and the fast corner with the SRAMs' Liberty in both. These notes derive the outlines from our runs and record the decisions that the scripts carry. The figures below are from the run recorded in runs/005-part-top-place.rst, with the RTL as it stood then.

Partition outline
-----------------

The partition's core is sized at the start of the floorplan from the synthesised netlist (flow/part_size.tcl), so it follows the RTL without a hand-entered number. Utilisation means standard cells plus macros over the core area, and it starts at 53%.

- ABC's buffers are left out of the cell area, because the floorplan removes them and the placer rebuffers what the wires need.
- Every flop is counted at its scan twin's area, because scan replacement follows in the same stage. A scan flop adds 14.5 um2 on average here.
- The core must hold a coefficient bank (784.48 um once turned) below the north row of SRAMs (191.34 um), with a 20 um halo on each side of the gap between them. That sets a least height of 1015.82 um.
- The width then follows from the area, and the height grows only if the aspect would pass 1.6:1.

.. list-table:: Partition size, run 005
   :header-rows: 1

   * - quantity
     - value
   * - logic cells, without buffers and ties
     - 20,813
   * - ABC buffers and tie cells
     - 1,159 and 25
   * - cell area without buffers
     - 293,697 um2
   * - flops, and their growth to scan flops
     - 2,668, +38,727 um2
   * - macro area (three 512x64, one 512x32)
     - 530,027 um2
   * - core area at 53%
     - 1,627,265 um2
   * - least height from the macro stack
     - 1015.82 um
   * - core, snapped to rows and sites
     - 1602.24 x 1016.82 um (aspect 1.58)
   * - die, with 7.68 and 7.56 um for the pins
     - 1617.60 x 1031.94 um
   * - starting utilisation
     - 52.9%

The square root of the area over the aspect limit gives 1008.5 um, below the macro stack, so the height is the stack's and the width is 1,627,265 / 1015.82 = 1602 um. At 20,813 logic cells the outline is close to the plan's estimate of 1,580 x 1,030 um. The RTL has ranged from 20,800 to 30,800 logic cells during our runs; at 30,800 the same derivation gave 1694.88 x 1062.18 um.

Partition macros and keep-outs
------------------------------

flow/part_floorplan.tcl finds each SRAM by its master and its wrapper's instance name and places it against the core edge.

.. list-table::
   :header-rows: 1

   * - store
     - instance
     - place
     - orientation
     - pin edge faces
   * - coefficient bank 0
     - ``u_coef0``
     - west edge, south corner
     - R90
     - east
   * - coefficient bank 1
     - ``u_coef1``
     - east edge, south corner
     - MXR90
     - west
   * - delay-line store
     - ``u_dline``
     - north edge, west end
     - R0
     - south
   * - state store
     - ``u_state``
     - north edge, east end
     - R0
     - south

The macros' pins all lie on one edge (the bottom in the LEF, Metal2 at y = 0). R90 turns that edge to the east, and MXR90 turns it to the west with bit 0 still at the bottom, so the two banks face each other bit for bit at the same height across the lanes. Each macro has a hard 20 um halo of placement blockage. Where two macros face each other across a gap of under 100 um (the strips between the banks' tops and the north row), a soft blockage keeps the global placer out while repair buffers may still go in.

The partition's 141 signal pins are constrained to the middle third of the south edge on Metal2, which faces the spine at the top.

Partition power grid
--------------------

flow/part_pdn.tcl builds the grid that the architecture asks for.

- Metal1 rails on every row.
- TopMetal1 straps north to south, 2.2 um wide, a VDD and a VSS strap every 30.24 um. They are the partition's supply pins and take the rails through via stacks.
- Metal5 straps east to west, 1.2 um wide, a pair every 30.24 um, joined to TopMetal1. Over the delay-line store and the state store they cross the SRAMs' north-south Metal4 stripes, and a macro grid joins Metal4 to Metal5.
- Over the turned banks Metal5 is kept off, and a macro grid joins the banks' east-west Metal4 stripes straight to TopMetal1 through via stacks.

The pitch of 30.24 um is chosen because an SRAM's VDD stripes only cover a 38.8 um band at the pin edge (VDDARRAY covers the rest), so a pitch under that band puts a strap of each net across it however the macro is turned. The Metal5 straps run parallel to the rails, so each one lies between two rails and stays narrower than 1.4 um. A strap over a rail blocks that rail's via stack, and a wider strap needs two cuts in every via (runs/001-part-grid-rails.rst). In run 005 every SRAM supply pin shape (704 of 704) has a via, and check_power_grid finds every shape of VDD and VSS connected.

Top outline
-----------

flow/top_size.tcl sizes the top from the partition's abstract and the top's own netlist.

- The partitions stand in a 2x2 array with a 40 um channel between the two of each row and a 30 um margin round the array.
- The spine between the rows holds the ring SRAMs (191.34 um tall) with their 20 um halos, and below their pin edges a band of two halos (40 um) for the read and egress registers. That gives 271.34 um, snapped to 272.16 um.
- At 53% the top's own cells and the rings would need a spine of 256.8 um across the array's width, so the rings set the height.

.. list-table:: Top size, run 005
   :header-rows: 1

   * - quantity
     - value
   * - logic cells of the top, without buffers and ties
     - 11,376
   * - partition outline
     - 1617.60 x 1031.94 um
   * - spine
     - 272.16 um
   * - die
     - 3335.52 x 2396.52 um

The north row stands at R0 (``u_part0``) and MY (``u_part1``), the south row at MX (``u_part2``) and R180 (``u_part3``), so every partition's pin group faces the spine. The rings (``u_egress_ring.u_ring0`` and ``u_ring1``) stand upright at the spine's east end, a halo below the north row, with their pins facing south over the register band. In the first top run they stood in the middle of a 253 um spine, their read registers were pushed into the south margin, and setup missed by 0.59 ns (runs/003-top-ring-registers.rst). The 40 um channels take soft blockages, and so do the margins beside the partitions, so the placer keeps the port registers of the AHB and test ports where their channels meet the spine. In run 013 it had put the AHB slave's address registers into the north margin, 1,050 um from the spine, where their gated clock arrived with 542 ps of slew, and hold buffers found no legal site there at a lower density. Repair buffers may still use the margins.

The top's cells fill about half of the spine. The placer runs at a density of 0.50 rather than the kit's 0.65, which in run 013 packed the egress packer to 0.66 in the middle of the spine, left its west end near 0.3, and stalled the detailed router at about 6,000 markers there.

Ports are constrained to their edges by flow/top_pins.tcl: ``tdm_`` on the west edge and ``egr_`` on the east edge, both level with the spine, ``ahb_`` on the north edge and ``jtag_``, ``scan_`` and ``test_mode`` on the south edge, each group centred on its channel, and ``core_clk`` and ``core_rst_n`` within 100 um of the southwest corner.

Top power grid
--------------

flow/top_pdn.tcl builds Metal1 rails, TopMetal1 straps of 8 um at a 30.24 um pitch in the margins, the channel and the spine, where the partitions' obstructions leave room, and TopMetal2 straps of 17 um, a pair every 50.4 um, east to west across the whole die. A macro grid joins TopMetal2 to the partitions' TopMetal1 pins, and a second one puts Metal5 straps over the ring SRAMs as in the partition. The via stacks from the rails to TopMetal1 take at most four cuts a row, which keeps them 1.5 um wide under the 8 um straps.

TopMetal2 is the only east-west supply layer. North to south, the supply rides on the partitions' pins over the rows and on the top's TopMetal1 elsewhere, and only the west and east margins and the channel carry TopMetal1 the whole height of the die. The grid of runs 005 to 008 (2.2 um TopMetal1, 5 um TopMetal2) had its feed straps off the partitions' pins: the strap of each net nearest the edge lay in a margin, or overlapped the pins' ends by 0.5 um, where pdngen placed no via. All current then took the three full-height TopMetal1 straps, and our drop analysis (``make ir-sum``) found 140 mV at the partitions' VDD pins. The analysis itself is sound on this point: each partition pin is a conductor in it, and the partition's current enters at the middle of every pin.

The offset of 7 um places a TopMetal2 strap of each net across the gap between the margins' TopMetal1 stubs and the partitions' pins, VDD at the south edge and both nets at the north edge. At 8.5 um the south VDD strap missed the stubs by 1 um, and the cells of the south margin hung on their Metal1 rails (21 mV).

.. list-table:: Drop from our own analysis (activity 0.2, times 1.25, limit 24 mV)
   :header-rows: 1

   * - grid
     - rail
     - top's cells
     - partition pins with the partition's own drop
   * - run 008
     - VDD
     - 185 mV
     - 155 to 177 mV
   * - run 008
     - VSS
     - 145 mV
     - not kept
   * - run 010
     - VDD
     - 18.6 mV
     - 12.0 to 12.8 mV
   * - run 010
     - VSS
     - 20.7 mV
     - 15.4 to 15.5 mV

The worst of the top's own cells lie in the spine, which takes its supply from the channel and the margins through TopMetal2. The top's share alone at the partitions' pins is 0.90% (VDD) and 1.21% (VSS) at 1.25 times the power.

Supply enters at five VDD and five VSS points on each of the north and south edges, spread evenly over the array's width. Each point sits on the outermost TopMetal2 strap of its net that lies wholly over a partition row, since only such a strap drops onto the partitions' pins. flow/top_power_sources.tcl writes them beside the results (power_sources.txt) for the sign-off configuration's power sources.

.. list-table:: Feed points on TopMetal2, run 010 (um)
   :header-rows: 1

   * - net
     - edge
     - y
     - x
   * - VDD
     - north
     - 2307.76
     - 357.46, 1012.37, 1667.28, 2322.19, 2977.10
   * - VSS
     - north
     - 2332.96
     - 357.46, 1012.37, 1667.28, 2322.19, 2977.10
   * - VDD
     - south
     - 39.76
     - 357.46, 1012.37, 1667.28, 2322.19, 2977.10
   * - VSS
     - south
     - 64.96
     - 357.46, 1012.37, 1667.28, 2322.19, 2977.10

The points move with the die and are taken from the file of the run that is signed off.

Scan
----

Scan is inserted by our own odb scripts rather than the tool's DFT commands.

- flow/scan_replace.tcl swaps every flop of a clock that has chains for its scan twin (sg13g2_dfrbp to sg13g2_sdfrbp, and the Q-only versions alike) at the end of the floorplan stage, before the power grid, since the tool's own scan_replace is reported to crash on this kit once the grid exists. The test enable goes to ``scan_en``.
- flow/scan_stitch.tcl stitches the chains by location after global placement. Each clock's flops are split into as many vertical stripes as it has chains, and each chain runs up the west half of its stripe and back down the east half, so it starts and ends near the south edge where the scan pins are. The port's tie cell is removed and ``scan_out`` moves onto the last flop's output.
- No chain ends on a synchronizer's first stage: a first stage (the first register of ``prx_sync`` or ``prx_reset_sync``, or a flop fed by another clock's flop) is swapped off the end.
- The order is written to scan_chains.txt beside the results, one line a flop (chain, position from ``scan_in``, clock, instance), for the shift simulation.

.. list-table:: Chains, run 005
   :header-rows: 1

   * - level
     - chains
     - clock
     - flops a chain
   * - ``prx_part``
     - 0 to 3
     - ``core_clk``
     - 666
   * - ``prx_top``
     - 16
     - ``core_clk``
     - 2,547
   * - ``prx_top``
     - 17
     - ``hclk``
     - 150
   * - ``prx_top``
     - 18
     - ``tdm_clk``
     - 515

The 62 flops on ``jtag_tck`` (the TAP and its reset synchronizer) stay plain and on no chain. Chains 0 to 15 at the top are the partitions' own, wired through in the RTL.

Constraints
-----------

Each level has one SDC body (constraints/prx_part.sdc, constraints/prx_top.sdc) arranged by clock and interface, and one small file per mode that names the mode and reads the body from the project's root: ``func``, ``mbist``, ``shift`` and ``flow``. The flow file is ``func`` with ``scan_en`` and ``test_mode`` left free, so that placement and later repair also see the shift paths. Sign-off's modes hold them by case analysis and so time no path from either port. At the top the flow file drops those paths with a false path from the two ports, which leaves the flow timing what sign-off times plus the shift paths at the functional period (runs/010-top-grid-constraints.rst). The partition has a fifth file, ``views``, which is ``func`` without the driving cell on the ports. Its timing views are written from it, since the timing model would otherwise count the clock port's buffer into every arc.

- Clocks, uncertainty (0.25 ns setup, 0.05 ns hold), 5% derates on cells and nets, ``sg13g2_buf_4`` on every input and 20 fF on every output.
- Port budgets count from the clocks' mean arrival (``at_mean_arrival``), so they follow the tree once it is built. The flow reads the constraints again after the tree for that reason (flow/post_cts.tcl).
- The partition gives each port 40% of the period outside, against ``core_clk``. Every partition port is registered inside with no logic in between, and the top registers its side too, so the top keeps 40% for its clock-to-output and channel wire and 20% is left for the skew between the two trees.
- At the top the crossings between ``core_clk`` and each of ``hclk``, ``tdm_clk`` and ``tck`` are bounded by ``set_max_delay -ignore_clock_latency 8.47`` with ``set_false_path -hold``, and so are the four reset ports. There are no clock groups.

Sign-off's early run passes lock, sdc, constrained and exceptions on both levels' placed databases, provided the partition's configuration gives its ports a 40% budget with ``[[timing.port]]``, which its locked limits leave to the project.

Placement results
-----------------

Placed timing is reported by flow/report_place.tcl with the ``func`` constraints and placement parasitics, setup at the slow corner and hold at both. Clocks are still ideal and hold is not repaired before the tree.

.. list-table:: Run 005
   :header-rows: 1

   * - level
     - WNS
     - TNS
     - worst hold, fast
     - worst path
   * - ``prx_part``
     - +0.695 ns
     - 0
     - -0.218 ns
     - ``u_coef0`` A_DOUT[22] to its read register, 7.17 ns, one buffer
   * - ``prx_top``
     - +0.863 ns
     - 0
     - -0.776 ns
     - ``u_egress_ring.u_ring0`` A_DOUT[29] to its read register, 7.00 ns, one buffer

The SRAM read paths bind at both levels, as the specification (SRAM read path) expects: 6.7 to 6.9 ns of access, then one buffer on the wire past the 20 um halo to the read register. The top's worst logic path runs through 15 levels in the egress packer, from check_call[1] to load_start[0], with 0.87 ns to spare.

Checks
------

flow/ci_place.sh runs the partition through placement and fails on an unconstrained endpoint, an unclocked register or a loop in any mode, on a constraint that matches nothing, on a macro that is not fixed, leaves the core, overlaps another or lies off the manufacturing grid, on check_placement, and on a supply pin that is on no supply net or a supply net that check_power_grid finds open.

flow/check_floorplan.py holds a placed level and the flow's settings to the targets above: the settings (Metal5 for signals, 20 um halos, 53%, aspect), the outline, each macro's place, orientation and supply pins, the halos and channel blockages, the pin sides and layers, the supply pin layer, and every chain link from ``scan_in`` to ``scan_out`` through buffers. On run 005 it passes 13,817 items on the partition and 16,767 on the top. tests/cases/floorplan_bad/ turns bank 1 upright, moves a pin to the north edge, breaks a chain, puts a buffer in a halo and sets the wrong halo and top layer, and the check fails on each of them (``make part-check-bad``).

Open items
----------

- The partition is routed, with its tree padded to a spread of 0.27 ns and its views written from the routed database (runs/007-part-routed.rst, doc/clocking.rst). One fanout miss and four SRAM read data pins over their capacitance limit remain.
- The top was placed again against the routed partition's views, whose pins moved from the placement abstract's. Its trunk and tree are described in doc/clocking.rst.
- The partition's grid has not been redesigned for drop. At the top, our own analysis puts the summed drop at 1.52% (VDD) and 1.73% (VSS) at 1.25 times the power, under 2%, but the top's own cells in the spine exceed the level's 1.0% share (runs/010-top-grid-constraints.rst). The feed points and the activity of 0.2 stand in for sign-off's configuration and the workload.
- At the top's global route, the egress packer's path from ``check_call`` to ``load_start`` misses setup by 0.5 to 0.7 ns with placement parasitics, and ``clkbuf_3_6_0_u_ahb_slave/read_clk`` drives 20 loads (runs/011-top-bist-clock.rst).
