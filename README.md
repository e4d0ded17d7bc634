# Thunderbird-PRX

Thunderbird-PRX is the V.92 upstream PCM receiver bank of a 240-call remote-access concentrator, in IHP SG13G2 at 118 MHz. It takes G.711 codewords from the span framers' TDM highway, deals each slot to one of four hardened partitions (64 slots each, one time-shared 64-tap adaptive equalizer, four SRAMs), slices each call against the pad- and robbed-bit-adjusted G.711 level set, and packs the decided octets into per-call rings toward the host packet engine. The top holds two more SRAMs, an AHB-Lite register file, memory BIST of all 18 SRAMs and an IEEE 1149.1 TAP.

![The top routed for the first full pass, run 013](runs/prx_top_routed.png)

**Status: not signed off.** Both levels are routed to GDS and have had a whole sign-off run in every mode at the slow, typical and fast corners. The partition's run is OPEN: 27 groups pass, DRC, LVS and timing among them, and only its own mutant draw is open (25 of 30 caught, bar 26). The top's run (run 013) FAILS: 20 groups pass, gate-level simulation with BIST of all 18 SRAMs through the TAP, equivalence, power and IR drop among them, but the first pass stopped the top's router with 12,504 markers, 70% of them where the egress packer sits in the spine, and routing, DRC, LVS, antennas, timing, clock slew and the electrical limits fail on it. Every miss stands in signoff/pending with its figure and cause. RTL freeze is declared at commit `5f5ca33` (doc/plan.rst). The sign-off figures below come from commit `0a342df` (the top's run used the sign-off configuration of `09420cc`; `0a342df` then renamed the crossings after the final netlist and listed `ahb_htrans[0]` as unread), our own checks' figures from commit `e14d05b`, and the runs named beside them.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| setup, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty, every mode | 0 | `prx_part` +0.079 ns; `prx_top` -4.319 ns in func and mbist (133 endpoints in the egress packer, unfinished route), +2.76 ns in shift; flat -4.445 ns in func and mbist, +0.546 ns in shift | sign-off, `make flat-timing`, runs/013 |
| hold, every mode and corner | 0 | `prx_part` +0.013 ns; `prx_top` -0.455 ns slow, -0.143 ns fast, 7 endpoints; flat -0.501 ns slow, -0.171 ns fast | sign-off, `make flat-timing`, runs/013 |
| pass length | at most 44 cycles | 39 | `test=workload`, `FIGURE pass_cycles` |
| decision latency, first delay-line read to registered decision | at most 28 cycles | 27 | `test=workload`, `FIGURE decision_latency` |
| core insertion delay, `core_clk` port to any flop or SRAM | at most 5.1 ns | 5.80 ns flat, at an egress packer register (unfinished route) | `make clock-tree`, runs/013 |
| core skew | at most 0.7 ns | 2.07 ns flat, the top's own registers from 3.42 to 5.49 ns; 0.26 to 0.27 ns inside each partition (share 0.35 ns); the taps' balance 0.69 ns (share 0.25 ns); coefficient bank 0's SRAM clock leads its read registers by 0.22 ns in each partition (share 0.1 ns) | `make clock-tree`, runs/013 |
| static IR drop at 1.25 times power-virus power | 2% per rail | 0.242% (VDD, top) and 0.151% at a partition's pins, summed by our script from both levels' sign-off drop | `make ir-sum`, runs/013 |
| IR drop at each level, workload's power | partition 0.6%, top 1.0% | partition 0.033%; top 0.193% | sign-off |
| power, workload | | 53.16 mW (40.90 mW of it the four partitions) | sign-off, runs/013 |
| memory BIST of 18 SRAMs through the TAP, on the final netlist | pass | passes in gate-level simulation on both levels' final netlists | sign-off gatesim |
| no unknown control output after reset, four-state | pass | passes on both final netlists | `make fourstate-netlist` |
| cells, all levels | about 80,000 | 94,703 | sign-off `all_levels_cells` |
| cells per partition (specification's ceiling 34,000) | plan 17,000 | 20,768 logic cells with `LANES` = 4 | partition sign-off |
| top's own cells (specification's ceiling 24,000) | plan 12,000 | 11,631 logic cells | runs/013 |
| partition outline, aspect at most 1.6:1, 53% start | | 1617.12 x 1031.94 um, 1.57, 52.9% | `make outline` |
| DRC and LVS | clean | partition clean; top 1,878 DRC markers and 514 shorts | sign-off, runs/013 |

The partition's figures come from `signoff run signoff/prx_part.toml --record` on the partition of run 009, and the top's from `signoff run signoff/prx_top.toml --record` in run 013; both are in runs/signoff.csv.

## Closed and open

Closed:

- Specification (doc/plan.rst, doc/pass_schedule.rst), interface specification (doc/interface.rst), design review table (doc/design_review.rst), integration notes (doc/integration.rst), floorplan and clocking notes (doc/floorplan.rst, doc/clocking.rst), verification notes (doc/verification.rst).
- Bit-exact reference model (model/prx_model.py) with its self-test and pytest cases.
- RTL of both levels, frozen at `5f5ca33`. The self-checking bench passes all seven runs on RTL and on both final netlists. Coverage is 96.5% of lines and 95.1% of branches, and the top's mutant draws catch 27 of 30 (bar 26) and 14 of 20 (bar 14).
- Constraints for `func`, `shift` and `mbist` at both levels, and the flow with our own floorplan, macro and pin placement, power grid, scan, clock-balance, trunk and ECO scripts.
- The partition, through its whole sign-off run but for its own mutant draw.
- The top's first full pass to GDS and its whole sign-off run, with every miss listed.
- Our own checks, each seen to fail on a planted fault: the four-state reset check and the scan shift of all 19 chains pass on the final databases, the summed IR drop and the outline pass; flat timing and the clock-tree check run on sign-off's outputs of both levels and report the misses below.

Open:

- The top's route: the router stalls in the spine where the egress packer sits, so routing, DRC, LVS, antennas, setup and hold, clock-pin slew and the electrical limits fail at the top (signoff/pending, runs/013). The packer needs a lower placement density or pipelined selects, then a full route, antenna repair, a routed repair round and an ECO.
- Flat timing misses in func and mbist (setup -4.445 ns, hold -0.501 ns, all at the egress packer), and the flat clock tree misses insertion (5.80 ns), skew (2.07 ns) and the taps' balance (0.69 ns), all set by the top's registers on this route. Coefficient bank 0's SRAM clock leads its read registers by 0.22 ns in each partition with sign-off's slow extraction, over the 0.1 ns share, though the partition's sign-off timing passes.
- The partition's own mutant draw: 25 of 30 against 26. No run within the interface contract reaches the five survivors (doc/verification.rst), and the top's `levels` check stays open while it does.
- `make signoff` has not run end to end from a clean checkout; its steps ran one by one in this pass.
- `make handoff` ran on these results. Its mode SDC files source `constraints/prx_*.sdc` by repository path, and the port budgets use the sign-off command's `at_mean_arrival`, so the hand-off constraints serve only beside the repository and that command.
- No run brings the ingress FIFO to 9 or 15 entries from the ports, and BIST is started at two points of a pass only (doc/verification.rst).

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs pytest, then `make ci` |
| `make ci` | bench, coverage and mutants on RTL; the partition's flow through placement in every mode; early sign-off of both levels; our own checks and their planted faults; model tests |
| `make part-place`, `make part-final`, `make part-abstract` | the partition through placement, to GDS, and its views one corner a session |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final` | the top's stages, to GDS |
| `make layout`, `make signoff`, `make handoff` | both levels to GDS; then the sign-off command on each level and our own checks; then the hand-off views |
| `make checks`, `make own-checks` | our own checks: four-state and scan shift on the final databases; flat timing, clock tree, summed IR drop and outline from sign-off's outputs |
