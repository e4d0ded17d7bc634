# Thunderbird-PRX

Thunderbird-PRX is the V.92 upstream PCM receiver bank of a 240-call remote-access concentrator, in IHP SG13G2 at 118 MHz. It takes G.711 codewords from the span framers' TDM highway, deals each slot to one of four hardened partitions (64 slots each, one time-shared 64-tap adaptive equalizer, four SRAMs), slices each call against the pad- and robbed-bit-adjusted G.711 level set, and packs the decided octets into per-call rings toward the host packet engine. The top holds two more SRAMs, an AHB-Lite register file, memory BIST of all 18 SRAMs and an IEEE 1149.1 TAP.

![Routing congestion of the final top, run 014](runs/prx_top_congestion014.png)

**Status: both levels are signed off.** The partition's whole sign-off run gives SIGNOFF PASS (28 groups), and the top's whole sign-off run in every mode at the slow, typical and fast corners gives SIGNOFF PASS (30 groups, the partition's level among them), with nothing pending. Our own checks add misses that the sign-off command does not measure: flat setup and hold with both levels' parasitics, flat skew, the balance of the clock groups and the SRAM clock leads against the plan's shares. RTL freeze was declared at commit `5f5ca33`; one change followed for a failing test (doc/plan.rst, RTL freeze). The figures below come from the sign-off runs and our own checks on the layouts built with the scripts of commit `b00f774` (the partition with those of `8f75b14`), recorded in runs/014-top-clean-route.rst.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| setup, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty, every mode | 0 | `prx_part` +0.069 ns; `prx_top` +0.057 ns in func and mbist, +2.775 ns in shift; flat -0.254 ns in func and mbist (a path inside `u_part0`'s setup multiplier), +1.190 ns in shift | sign-off, `make flat-timing`, runs/014 |
| hold, every mode and corner | 0 | `prx_part` +0.017 ns; `prx_top` +0.079 ns; flat +0.157 ns slow and -0.006 ns fast (a coefficient bank's data pin in `u_part3`) | sign-off, `make flat-timing`, runs/014 |
| pass length | at most 44 cycles | 39 | `test=workload`, `FIGURE pass_cycles` |
| decision latency, first delay-line read to registered decision | at most 28 cycles | 27 | `test=workload`, `FIGURE decision_latency` |
| core insertion delay, `core_clk` port to any flop or SRAM | at most 5.1 ns | 4.681 ns flat | `make clock-tree`, runs/014 |
| core skew | at most 0.7 ns | 1.007 ns flat; 0.251 ns inside each partition (share 0.35 ns); the groups' balance 0.508 ns (share 0.25 ns); SRAM clock leads up to +0.423 ns at ring SRAM 0 and +0.212 ns at a partition's delay-line store (share 0.1 ns) | `make clock-tree`, runs/014 |
| register clock-pin slew, typical corner | 150 ps | partition 100 ps; top 109 ps | sign-off |
| static IR drop at 1.25 times power-virus power | 2% per rail | 0.265% (VSS, top) and 0.165% at a partition's pins, summed by our script from both levels' sign-off drop | `make ir-sum`, runs/014 |
| IR drop at each level, workload's power | partition 0.6%, top 1.0% | partition 0.041%; top 0.212% | sign-off |
| power, workload | | partition 10.50 mW; top 53.79 mW, 42.0 mW of it in the four partitions and the two ring SRAMs | sign-off, runs/014 |
| memory BIST of 18 SRAMs through the TAP, on the final netlist | pass | passes in gate-level simulation on both levels' final netlists | sign-off gatesim |
| no unknown control output after reset, four-state | pass | passes on both final netlists | `make fourstate-netlist` |
| scan shift through every chain | pass | 4 chains of the partition and 19 of the top | `make scan` |
| cells, all levels | about 80,000 | 94,703 | sign-off `all_levels_cells` |
| cells per partition (specification's ceiling 34,000) | plan 17,000 | 21,949 cells after synthesis, `LANES` = 4 | partition sign-off |
| partition outline, aspect at most 1.6:1, 53% start | | 1617.12 x 1031.94 um, 1.57, 52.9% | `make outline` |
| DRC and LVS | clean | partition clean; top clean | sign-off, runs/014 |

The partition's figures come from `signoff run signoff/prx_part.toml --record`, and the top's from `signoff run signoff/prx_top.toml --record`, both in run 014 and both in runs/signoff.csv.

## Closed and open

Closed:

- Specification (doc/plan.rst, doc/pass_schedule.rst), interface specification (doc/interface.rst), design review table (doc/design_review.rst), integration notes (doc/integration.rst), floorplan and clocking notes (doc/floorplan.rst, doc/clocking.rst), verification notes (doc/verification.rst).
- Bit-exact reference model (model/prx_model.py) with its self-test and pytest cases.
- RTL of both levels. The top's bench passes all seven runs on RTL and on both final netlists, with 96.5% of lines and 95.1% of branches, and its mutant draws catch 27 of 30 (bar 26) and 14 of 20 (bar 14). The partition's own bench (tb/prx_part_tb.sv) adds three runs at the partition's ports; with both, the partition's draws catch 27 of 30 and 17 of 20.
- Constraints for `func`, `shift` and `mbist` at both levels, and the flow with our own floorplan, macro and pin placement, power grid, scan, clock trunk and balance, repair and ECO scripts.
- The partition: SIGNOFF PASS.
- The top: SIGNOFF PASS, routed clean (the router reaches 0 markers in five iterations), after a routed repair round and five ECO rounds from sign-off's own extraction.
- Our own checks, each seen to fail on a planted fault: four-state reset and scan shift pass on the final databases, the summed IR drop, the outline and flat insertion pass.

Open:

- Our own flat checks with both levels' parasitics: setup -0.254 ns in func and mbist on a path inside `u_part0`'s setup multiplier and -0.236 ns from `egr_ready` into the packer's output clock gate, ten paths in all, and hold -0.006 ns at the fast corner at a coefficient bank's data pin; flat skew 1.007 ns, the groups' balance 0.508 ns, and SRAM clock leads over the 0.1 ns share at the ring SRAMs and at two SRAMs of each partition (doc/clocking.rst). Sign-off, which reads the partitions through their views, passes setup and hold at both levels.
- At a release only the design's own bench counts for the partition's mutant draw, and the top's bench alone catches 25 of 30 of it, below the bar.
- `make layout` runs the top's repair round and five ECO rounds with the scripts as they stand now; run 014 ran its first rounds with earlier versions of them, so a build from a clean checkout need not give the same top. `make signoff` has not run end to end from a clean checkout.
- `make handoff` ran on these results (GDS, LEF, Liberty per corner, netlists, SPEF and SDC of both levels in build/handoff). Its constraints need the repository: the mode SDC files source `constraints/prx_*.sdc` by repository path, and the port budgets use the sign-off command's `at_mean_arrival`, so they serve only beside the repository and that command.
- All levels hold 94,703 cells against the plan's estimate of about 80,000; each level stays under its ceiling in the specification.
- No run brings the ingress FIFO to 9 or 15 entries from the ports, and BIST is started at two points of a pass only (doc/verification.rst).

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs pytest, then `make ci` |
| `make ci` | bench, coverage and mutants on RTL; the partition's flow through placement in every mode; early sign-off of both levels; our own checks and their planted faults; model tests |
| `make part-place`, `make part-final`, `make part-abstract` | the partition through placement, to GDS, and its views one corner a session |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final`, `make top-repair`, `make top-eco` | the top's stages to GDS, its routed repair round and one ECO round from sign-off's extraction |
| `make layout`, `make signoff`, `make handoff` | both levels to GDS with their repair and ECO rounds; then the sign-off command on each level and our own checks; then the hand-off views |
| `make checks`, `make own-checks` | our own checks: four-state and scan shift on the final databases; flat timing, clock tree, summed IR drop and outline from sign-off's outputs |
