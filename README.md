# Thunderbird-PRX

Thunderbird-PRX is the V.92 upstream PCM receiver bank of a 240-call remote-access concentrator, in IHP SG13G2 at 118 MHz. It takes G.711 codewords from the span framers' TDM highway, deals each slot to one of four hardened partitions (64 slots each, one time-shared 64-tap adaptive equalizer, four SRAMs), slices each call against the pad- and robbed-bit-adjusted G.711 level set, and packs the decided octets into per-call rings toward the host packet engine. The top holds two more SRAMs, an AHB-Lite register file, memory BIST of all 18 SRAMs and an IEEE 1149.1 TAP.

![The routed partition, run 007](runs/prx_part_routed.png)

**Status: not signed off.** The partition is routed to GDS and passes 25 groups of its whole sign-off run, DRC and LVS included. Its electrical and clock-slew misses, its own mutant draw and the record check are open (signoff/pending). The top is placed with its own clock trunk and globally routed, and its routing, grid, clock balance and sign-off are open. The figures below come from commit `c5544cb` and the runs named beside them.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| setup, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty, every mode | 0 | `prx_part` +0.084 ns (sign-off, extracted); `prx_top` -0.397 ns at global route (estimate) | runs/020, runs/008 |
| hold, fast corner, every mode | 0 | `prx_part` +0.048 ns (sign-off); `prx_top` +0.063 ns at global route (estimate) | runs/020, runs/008 |
| pass length | at most 44 cycles | 39 | `test=workload`, `FIGURE pass_cycles` |
| decision latency, first delay-line read to registered decision | at most 28 cycles | 27 | `test=workload`, `FIGURE decision_latency` |
| core insertion delay, `core_clk` port to any flop or SRAM | at most 5.1 ns | 4.69 ns at the top's tree (estimated parasitics); 2.21 ns inside the partition | runs/008, runs/020 |
| core skew | at most 0.7 ns | 0.82 ns flat at the slow corner (estimate); 0.26 ns inside the partition | runs/008, runs/020 |
| static IR drop at 1.25 times power-virus power | 2% per rail | partition 0.033% at the workload's power (limit 0.6%); top open | runs/020 |
| memory BIST of 18 SRAMs through the TAP, on the final netlist | pass | partition's final netlist passes every run in gate-level simulation; top open | runs/020 |
| cells per partition (specification's ceiling 34,000) | plan 17,000 | 20,768 logic cells with `LANES` = 4, the least accepted | runs/020 |
| top's own cells (specification's ceiling 24,000) | plan 12,000 | 11,376 logic cells | runs/005 |
| partition outline, aspect at most 1.6:1, 53% start | | 1617.12 x 1031.94 um, 1.57, 52.9% | runs/005, runs/020 |
| DRC and LVS | clean | partition 0 and clean; top open | runs/020 |

## Closed and open

Closed:

- Specification (doc/plan.rst, doc/pass_schedule.rst), interface specification (doc/interface.rst), design review table (doc/design_review.rst), integration notes (doc/integration.rst), floorplan and clocking notes (doc/floorplan.rst, doc/clocking.rst), verification notes (doc/verification.rst).
- Bit-exact reference model (model/prx_model.py) with its self-test and pytest cases.
- RTL of both levels. The self-checking bench passes all seven runs on RTL. At the top's level coverage is 96.5% of lines and 95.1% of branches, and mutants are caught 27 of 30 over all modules (bar 26) and 15 of 20 in control logic (bar 14).
- Constraints for `func`, `shift` and `mbist` at both levels, and the flow with our own floorplan, macro and pin placement, power grid, scan, clock-balance and trunk scripts.
- The partition's routing: no DRC, antenna or router violations, LVS clean, equivalence, crossings, gate-level simulation, power and IR drop pass.
- Our own checks: four-state reset simulation, scan shift of all 19 chains, floorplan and scan settings, flat timing, clock insertion and skew, summed IR drop and outline, each seen to fail on a planted fault.

Open:

- Partition: SRAM input slew and read-data load, five clock pins over 150 ps at the typical corner, the partition's own mutant draw (24 of 30), and the record (signoff/pending).
- Top: detailed routing, the grid (our own summed-drop estimate at uniform activity exceeds 2%), the flat skew (0.82 ns), setup from `egr_ready` into the packer's clock gates, GDS and the whole sign-off run.
- Flat timing across the hierarchy on final netlists, and BIST through the TAP on the top's final netlist.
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
