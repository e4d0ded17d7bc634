# Thunderbird-PRX

Thunderbird-PRX is the V.92 upstream PCM receiver bank of a 240-call remote-access concentrator, in IHP SG13G2 at 118 MHz. It takes G.711 codewords from the span framers' TDM highway, deals each slot to one of four hardened partitions (64 slots each, one time-shared 64-tap adaptive equalizer, four SRAMs), slices each call against the pad- and robbed-bit-adjusted G.711 level set, and packs the decided octets into per-call rings toward the host packet engine. The top holds two more SRAMs, an AHB-Lite register file, memory BIST of all 18 SRAMs and an IEEE 1149.1 TAP.

![Top level after placement, run 005](runs/prx_top_placed.png)

**Status: not signed off.** Both levels are placed at full size with timing met at placement. Clock trees, routing, GDS and the full sign-off run are open. The figures below come from commit `d9ee53e` and the runs named beside them.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty | 8.47 ns | placed WNS +0.695 ns (`prx_part`), +0.863 ns (`prx_top`, on the partition's placement abstract, ideal clocks, estimate) | runs/005 |
| hold, fast corner | met | not repaired yet; -0.218 ns and -0.776 ns at placement | runs/005 |
| pass length | at most 44 cycles | 39 | `test=workload`, `FIGURE pass_cycles` |
| decision latency, first delay-line read to registered decision | at most 28 cycles | 27 | `test=workload`, `FIGURE decision_latency` |
| cells per partition (specification's ceiling 34,000) | plan 17,000 | 20,813 logic cells with `LANES` = 4, the least accepted | runs/005 |
| top's own cells (specification's ceiling 24,000) | plan 12,000 | 11,376 logic cells | runs/005 |
| partition outline, aspect at most 1.6:1, 53% start | | 1617.60 x 1031.94 um, 1.58, 52.9% | runs/005 |
| core insertion delay | at most 5.1 ns | open: no clock tree at the top yet | |
| core skew | at most 0.7 ns | open | |
| static IR drop at 1.25 times power-virus power | 2% per rail | open | |
| memory BIST of 18 SRAMs through the TAP on the final netlist | pass | passes on RTL (`test=bist`); final netlist open | |

## Closed and open

Closed:

- Specification (doc/plan.rst, doc/pass_schedule.rst), interface specification (doc/interface.rst), design review table (doc/design_review.rst), integration notes (doc/integration.rst), floorplan derivation (doc/floorplan.rst).
- Bit-exact reference model (model/prx_model.py) with its self-test and pytest cases.
- RTL of both levels. The self-checking bench passes all seven runs on RTL (`signoff run signoff/prx_top.toml --only lock,design,bench`). Coverage is 96.5% of lines and 95.1% of branches. Mutants: 27 of 30 caught over all modules (bar 26) and 15 of 20 in control logic (bar 14). The eight survivors and why no test within the interface contract reaches them are listed in doc/verification.rst.
- Constraints for `func`, `shift` and `mbist` at both levels, and the flow through placement with our own floorplan, macro and pin placement, power grid and scan scripts.
- Our own checks: four-state reset simulation (tests/fourstate), scan shift of all 19 chains (tests/scan), and the floorplan and scan settings check (flow/check_floorplan.py), each seen to fail on a planted fault.

Open:

- Clock trees, routing, GDS, partition abstracts and the full sign-off run of both levels, with gate-level simulation, equivalence, crossings, timing in every mode and corner, power, IR drop, DRC and LVS.
- Flat timing, insertion and skew, and the summed IR drop by our own scripts.
- No run brings the ingress FIFO to 9 or 15 entries from the ports, because the framers' contract of one codeword every eight `tdm_clk` cycles cannot fill it. BIST is started at two points of a pass, not at every cycle.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs pytest, then `make ci` |
| `make ci` | bench, coverage and mutants on RTL; the partition's flow through placement in every mode; early sign-off of both levels; floorplan check; model tests |
| `make part-place`, `make top-place` | the flow through placement |
| `make fourstate`, `make scan-part`, `make scan-top` | our own four-state and scan checks |
