# Thunderbird-PRX

Thunderbird-PRX is the V.92 upstream PCM receiver bank of a 240-call remote-access concentrator, in IHP SG13G2 at 118 MHz. It takes G.711 codewords from the span framers' TDM highway, deals each slot to one of four hardened partitions (64 slots each, one time-shared 64-tap adaptive equalizer, four SRAMs), slices each call against the pad- and robbed-bit-adjusted G.711 level set, and packs the decided octets into per-call rings toward the host packet engine. The top holds two more SRAMs, an AHB-Lite register file, memory BIST of all 18 SRAMs and an IEEE 1149.1 TAP.

![The final top of run 015 with the partitions' layout merged in](runs/prx_top_layout015.png)

**Status: run 017 in progress; the figures below are run 015's.** Run 017 (runs/017-clean-build.rst) builds both levels again from a fresh clone of commit `57d3a09`, with coefficient bank 0's `A_BIST_CLK` joined to its `A_CLK` net after the partition's tree. Its partition gives SIGNOFF PASS prx_part (29 groups) and passes `signoff run --release` (30 groups), after its ECO was run again from its saved input with the SRAM input threshold of commit `5e75563`; its top routed clean, the ECO loop ended after two rounds with the flat clock tree passing every item, and its whole sign-off run is under way. Run 015 (runs/015-clean-build.rst) built both levels with `make signoff SIGNOFF_FLAGS=--record` in a fresh clone with an empty build folder. Its whole sign-off runs give SIGNOFF PASS prx_part (29 groups) and SIGNOFF PASS prx_top (30 groups, the partition's level among them), with nothing pending, and `signoff run --release` passes at both levels on the same databases (SIGNOFF PASS prx_part, 30 groups, and SIGNOFF PASS prx_top, 31 groups, each with its figures within 2% of those recorded). **Release 1.0 is not declared**, because in run 015 `make own-checks` fails four items of the clock tree: coefficient bank 0 leads its read registers by 0.158 ns in every partition (below). The hand-off of run 015 goes out as the best routed database, with that miss listed. The clone of run 015 was made at commit `173ac73` and took the later commits up to `9c807b0` before the stages that they touch (the record lists them); no commit after `173ac73` changed a file that the partition's layout reads. RTL freeze was declared at commit `5f5ca33`; two changes followed, for a failing test and for a flat timing miss (doc/plan.rst, RTL freeze).

## Targets and results

| target | limit | measured in run 015 | source |
|---|---|---|---|
| setup, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty, every mode | 0 | `prx_part` +0.097 ns; `prx_top` +0.027 ns in func and mbist, +2.614 ns in shift; flat +0.027 ns in func and mbist, +1.343 ns in shift, 18 of 18 items | sign-off, `make flat-timing` |
| hold, every mode and corner | 0 | `prx_part` +0.078 ns; `prx_top` +0.071 ns; flat +0.244 ns slow and +0.071 ns fast | sign-off, `make flat-timing` |
| pass length | at most 44 cycles | 39 | `test=workload`, `FIGURE pass_cycles` |
| decision latency, first delay-line read to registered decision | at most 28 cycles | 27 | `test=workload`, `FIGURE decision_latency` |
| core insertion delay, `core_clk` port to any flop or SRAM | at most 5.1 ns | 4.395 ns flat | `make clock-tree` |
| core skew | at most 0.7 ns | 0.372 ns flat; 0.274 ns inside each partition (share 0.35 ns); the groups' balance 0.151 ns (share 0.25 ns); SRAM clock leads +0.043 and -0.041 ns at the ring SRAMs, but +0.158 ns at coefficient bank 0 in each partition (a miss, below) (share 0.1 ns) | `make clock-tree` |
| register clock-pin slew, typical corner | 150 ps | partition 92 ps; top 96 ps | sign-off |
| static IR drop at 1.25 times power-virus power | 2% per rail | 0.297% (VDD, top) and 0.168% at a partition's pins, summed by our script from both levels' sign-off drop | `make ir-sum`, runs/016-power-virus-ir.rst |
| IR drop at each level, workload's power | partition 0.6%, top 1.0% | partition 0.040%; top 0.237% | sign-off |
| power, workload | | partition 10.48 mW; top 55.38 mW, 41.9 mW of it in the four partitions and the two ring SRAMs | sign-off |
| memory BIST of 18 SRAMs through the TAP, on the final netlist | pass | passes in gate-level simulation on both levels' final netlists | sign-off gatesim |
| no unknown control output after reset, four-state | pass | passes on RTL and on both final netlists | `make fourstate`, `make fourstate-netlist` |
| scan shift through every chain | pass | 4 chains of the partition and 19 of the top | `make scan` |
| outline at RTL freeze | partition 1,680,000 um2, top 8,050,000 um2 | 1,668,771 um2; 7,991,340 um2 | sign-off goals |
| cells, all levels | about 95,000 (corrected from 80,000, doc/plan.rst) | 94,981 | sign-off `all_levels_cells` |
| cells per partition (specification's ceiling 34,000) | plan 17,000 | 21,949 cells after synthesis, `LANES` = 4 | partition sign-off |
| partition outline, aspect at most 1.6:1, 53% start | | 1617.12 x 1031.94 um, 1.567, 52.9% | `make outline` |
| DRC and LVS | clean | partition clean; top clean (862 deck rules, LVS, antennas) | sign-off |
| mutants, design's own bench (release bar) | 26 of 30, 14 of 20 | partition 26 of 30 and 16 of 20; top 27 of 30, and 15 of 20 in the recorded run and 16 of 20 in the release run | sign-off `--release` |
| line and branch coverage | 90% | partition 98.9% and 96.7% (own bench); top 96.6% and 95.3% | sign-off |

Sign-off's own `clock_skew_ns` figure for the top reads 0.901 ns. It is not a bar of the configuration, and our clock-tree check, which takes every sink's arrival on the flat design, is the one that the table gives. runs/signoff.csv holds the figures that the run recorded.

## Closed and open

Closed:

- Specification (doc/plan.rst, doc/pass_schedule.rst), interface specification (doc/interface.rst), design review table (doc/design_review.rst), integration notes (doc/integration.rst), floorplan and clocking notes (doc/floorplan.rst, doc/clocking.rst), verification notes (doc/verification.rst).
- Bit-exact reference model (model/prx_model.py) with its self-test and pytest cases.
- RTL of both levels. The top's bench passes all ten runs on RTL and on both final netlists. Its new runs take resets and a BIST start through the ingress FIFO with its pointers at entries 9 and 15, set bit 10 of `PASSES` under short frames, and follow every call's octet count around the workload, so that the top's bench alone catches 26 of 30 of the partition's mutant draw, the release bar. The FIFO never holds more than one codeword within the specification, which doc/verification.rst derives.
- Constraints for `func`, `shift` and `mbist` at both levels, and the flow with our own floorplan, macro and pin placement, power grid, scan, clock trunk and balance, repair and ECO scripts. The top's ECO rounds now run for as long as sign-off's timing report asks for them (six in run 015), and measure the flat clock tree each round.
- Both levels: SIGNOFF PASS from a clean build, and the partition's release run passes.
- The power-virus IR record (runs/016-power-virus-ir.rst), per instance and rail, with drop maps of both levels.
- The hand-off folder (`make handoff`): GDS, LEF, Liberty per corner, netlists, SPEF per corner and a stand-alone SDC per mode and corner for both levels, with a manifest, each SDC read alone in sta and its slack compared with sign-off's (19 of 19 items on run 015, and the three planted faults fail).
- Our own checks, each seen to fail on a planted fault: flat timing 18 of 18 in every mode and corner, the summed IR drop 10 of 10, the outline 4 of 4, four-state on RTL and both final netlists, scan shift through 4 + 19 chains, and 22 of the clock tree's 26 items (insertion, skew, the groups' balance, each partition's spread, the ring SRAMs' leads).

Open:

- Coefficient bank 0's `A_BIST_CLK` in every partition still leads its read registers by 0.158 ns on the flat design (share 0.1 ns), the four items that `make clock-tree` fails, so `make own-checks` does not pass and `make signoff` ended with an error after the sign-off runs. The partition's tree builder puts the bank's two clock pins on different leaf nets, and the leaf trim pads only `A_CLK`; the new rule that pads an SRAM's pins together acts only on pins that share a net. The cure is the join after the tree that the top already has (flow/top_post_cts.tcl) in the partition's flow, and a rebuild of both levels (doc/clocking.rst, Closure). The chip's skew of 0.372 ns passes with it.
- The clean build took commits between its stages, and its top ran the first five ECO rounds before setup was repaired to 0.1 ns inside a round. A build of the final commit from a clean checkout has not run and need not give the same top; `make signoff` of it would compare with runs/signoff.csv within sign-off's 2%.
- Our flat timing now reads the flow platform's cell Liberty (revision 0.1.3), the one the flow and sign-off use. On the kit's newer copy under libs.ref (revision 0.1.4) the cells read about 4% slower at the slow corner, and run 014's worst partition path read -0.254 ns there. Neither level has been timed on 0.1.4.
- The top's timing model written for the hand-off has falling `core_clk` clock tree arcs of 3.397 ns minimum and 1.981 ns maximum at the slow corner (run 015), which cannot both be right; the cause is not known, and doc/integration.rst tells the integrator to take the latency from its arrival table instead.
- The bench sets bit 10 of `PASSES` in partition 2 only, and does not start BIST at every cycle of a pass. Its check on core-ready's timing leans on the two-stage `hclk` synchronizer and the register behind `STATUS`, which the specification does not state. The ingress FIFO never holds more than one codeword within the specification, so the runs at 9 and 15 entries take resets and a BIST start with the pointers there rather than a full FIFO (doc/verification.rst).
- The power-virus record (runs/016-power-virus-ir.rst) describes run 014 in its text and adds run 015's generated tables and maps at its end. The partition's power and drop on the activity of `u_part1` to `u_part3` come from derived copies of its configuration in build/, since `[vars]` cannot choose the instance; the drop is static at the typical corner, without dynamic drop.
- The hand-off manifest of run 015 names commit `9c807b0-dirty`, since the build's clone held the figures that its sign-off runs had just recorded.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs pytest, then `make ci` |
| `make ci` | bench, coverage and mutants on RTL; the partition's flow through placement in every mode; early sign-off of both levels; our own checks and their planted faults; model tests |
| `make part-place`, `make part-final`, `make part-abstract` | the partition through placement, to GDS, and its views one corner a session |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final`, `make top-repair`, `make top-eco`, `make top-eco-loop` | the top's stages to GDS, its routed repair round, one ECO round from sign-off's extraction, and ECO rounds while sign-off's timing report asks for them |
| `make layout`, `make signoff`, `make handoff` | both levels to GDS with their repair and ECO rounds; then the sign-off command on each level (`SIGNOFF_FLAGS=--record` records a changed design's figures) and our own checks; then the hand-off views and their check |
| `make pictures PICTURE_RUN=NNN` | small pictures of the final top, with the partitions merged in, and of the partition |
| `make checks`, `make own-checks` | our own checks: four-state and scan shift on the final databases; flat timing, clock tree, summed IR drop and outline from sign-off's outputs |
