# Thunderbird-PRX

Thunderbird-PRX is the V.92 upstream PCM receiver bank of a 240-call remote-access concentrator, in IHP SG13G2 at 118 MHz. It takes G.711 codewords from the span framers' TDM highway, deals each slot to one of four hardened partitions (64 slots each, one time-shared 64-tap adaptive equalizer, four SRAMs), slices each call against the pad- and robbed-bit-adjusted G.711 level set, and packs the decided octets into per-call rings toward the host packet engine. The top holds two more SRAMs, an AHB-Lite register file, memory BIST of all 18 SRAMs and an IEEE 1149.1 TAP.

![The routed partition after its ECO, run 009](runs/prx_part_eco.png)

**Status: not signed off.** The partition is routed to GDS and its whole sign-off run passes 27 groups, DRC, LVS, timing in every mode and corner, gate-level simulation, equivalence, crossings, power, IR drop and the record among them. Only its own mutant draw is open (25 of 30 caught, bar 26; signoff/pending). The top is placed with its own clock trunk, tree and grid and judged at global route, and its detailed routing, GDS and sign-off are open. The top's latest run (012) takes the packer's new register (commit `5f5ca33`) from synthesis to global route with no overflow, and shows -0.76 ns of setup on the TAP's TDO recovery from `jtag_trst_n` and -0.146 ns of hold. The figures below come from commit `4980adb` and the runs named beside them.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| setup, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty, every mode | 0 | `prx_part` +0.079 ns (sign-off, extracted); `prx_top` +0.43 ns at placement, -0.76 ns at global route on the TAP's reset recovery (estimate) | record run, runs/012 |
| hold, fast corner, every mode | 0 | `prx_part` +0.013 ns (sign-off); `prx_top` -0.146 ns at global route, 7 endpoints (estimate) | record run, runs/012 |
| pass length | at most 44 cycles | 39 | `test=workload`, `FIGURE pass_cycles` |
| decision latency, first delay-line read to registered decision | at most 28 cycles | 27 | `test=workload`, `FIGURE decision_latency` |
| core insertion delay, `core_clk` port to any flop or SRAM | at most 5.1 ns | 4.69 ns at the top's tree (estimated parasitics); 2.21 ns inside the partition | runs/008, record run |
| core skew | at most 0.7 ns | 0.61 ns flat at the slow corner (estimate); 0.26 ns inside the partition | runs/011, record run |
| static IR drop at 1.25 times power-virus power | 2% per rail | partition 0.033% at the workload's power (limit 0.6%); summed at the partitions' pins about 1.3% (VSS) at a uniform activity of 0.2, an estimate | record run, runs/011 |
| memory BIST of 18 SRAMs through the TAP, on the final netlist | pass | the partition's final netlist passes every run in gate-level simulation; the top's is open | record run |
| cells per partition (specification's ceiling 34,000) | plan 17,000 | 20,768 logic cells with `LANES` = 4, the least accepted | record run |
| top's own cells (specification's ceiling 24,000) | plan 12,000 | 11,376 logic cells | runs/005 |
| partition outline, aspect at most 1.6:1, 53% start | | 1617.12 x 1031.94 um, 1.57, 52.9% | runs/005 |
| DRC and LVS | clean | partition 0 markers and clean; top open | record run |

The record run is `signoff run signoff/prx_part.toml --record` on the partition of run 009; its figures are in runs/signoff.csv.

## Closed and open

Closed:

- Specification (doc/plan.rst, doc/pass_schedule.rst), interface specification (doc/interface.rst), design review table (doc/design_review.rst), integration notes (doc/integration.rst), floorplan and clocking notes (doc/floorplan.rst, doc/clocking.rst), verification notes (doc/verification.rst).
- Bit-exact reference model (model/prx_model.py) with its self-test and pytest cases.
- RTL of both levels. The self-checking bench passes all seven runs on RTL. At the top's level coverage is 96.5% of lines and 95.1% of branches, and mutants are caught 27 of 30 over all modules (bar 26) and 14 of 20 in control logic (bar 14).
- Constraints for `func`, `shift` and `mbist` at both levels, and the flow with our own floorplan, macro and pin placement, power grid, scan, clock-balance, trunk and ECO scripts.
- The partition, through its whole sign-off run but for its own mutant draw.
- Our own checks: four-state reset simulation, scan shift of all 19 chains, floorplan and scan settings, flat timing, clock insertion and skew, summed IR drop and outline, each seen to fail on a planted fault.

Open:

- The partition's own mutant draw: 25 of 30 over all modules against 26 (signoff/pending, doc/verification.rst).
- Top: the TAP's TDO recovery from `jtag_trst_n` and hold at global route (run 012), detailed routing, GDS, hold at the AHB port registers, one clock buffer over the fanout limit, and the whole sign-off run. The top's own cells take 1.2% to 1.4% of drop before scaling, above the 1.0% share of the plan, though the sums stay under 2%.
- Flat timing across the hierarchy and BIST through the TAP on the top's final netlist.
- `make handoff` and `make signoff` are written but have not been run end to end.
- No run brings the ingress FIFO to 9 or 15 entries from the ports, and BIST is started at two points of a pass only (doc/verification.rst).

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs pytest, then `make ci` |
| `make ci` | bench, coverage and mutants on RTL; the partition's flow through placement in every mode; early sign-off of both levels; our own checks and their planted faults; model tests |
| `make part-place`, `make part-final`, `make part-abstract` | the partition through placement, to GDS, and its views one corner a session |
| `make top-place`, `make top-cts`, `make top-route` | the top's stages |
| `make fourstate`, `make scan`, `make own-checks` | our own checks on the latest databases |
