# Thunderbird-PRX

Thunderbird-PRX is the V.92 upstream PCM receiver bank of a 240-call remote-access concentrator, in IHP SG13G2 at 118 MHz. It takes G.711 codewords from the span framers' TDM highway, deals each slot to one of four hardened partitions (64 slots each, one time-shared 64-tap adaptive equalizer, four SRAMs), slices each call against the pad- and robbed-bit-adjusted G.711 level set, and packs the decided octets into per-call rings toward the host packet engine. The top holds two more SRAMs, an AHB-Lite register file, memory BIST of all 18 SRAMs and an IEEE 1149.1 TAP.

![The final top of run 023 with the partitions' layout merged in](runs/prx_top_layout023.png)

**Status: run 023, `make signoff SIGNOFF_FLAGS=--record` of a fresh clone (flow of commit `382ac3e`, bench of `090a24c`; RTL and constraints unchanged since run 021), gives SIGNOFF PASS prx_part (29 groups) and SIGNOFF PASS prx_top (30 groups), and `signoff run --release` passes at both levels on its databases (partition 30 groups, record 19 of 19; top 31 groups, record 20 of 20). Our own checks pass every item on it. The figures below are run 023's; the recorded ones are in runs/signoff.csv as of commit `b5ec415`.** Run 023 (runs/023-eco-antennas.rst) mends the antenna miss that a clean `make signoff` of commit `e37430d` met (`net9803` on Metal2 at `u_dline/place8706/A`, ratio 321.08 against 200): the partition's ECO round now repairs antennas in up to three rounds, and both ECO loops ask sign-off for antennas as well as timing. The top's sign-off step of that `make signoff` was stopped once by the end of a working session and was run again, with the steps after it, on the same databases; the layout was not run again. Release 1.1 (commit `f68c017`, run 018) is the last declared release, and its faults, mended since, are listed in doc/design_review.rst.

## Targets and results

| target | limit | measured in run 023 | source |
|---|---|---|---|
| setup, slow corner 1.08 V 125 C, 5% OCV, 0.25 ns uncertainty, every mode | 0 | `prx_part` +0.063 ns; `prx_top` +0.125 ns; flat +0.063 ns in func and mbist (inside `u_part1`), +0.779 ns in shift, 18 of 18 items | sign-off, `make flat-timing` |
| hold, every mode and corner | 0 | `prx_part` +0.078 ns; `prx_top` +0.071 ns; flat +0.232 ns slow and +0.071 ns fast | sign-off, `make flat-timing` |
| pass length | at most 44 cycles | 39 | `test=workload`, `FIGURE pass_cycles` |
| decision latency, first delay-line read to registered decision | at most 28 cycles | 27 | `test=workload`, `FIGURE decision_latency` |
| core insertion delay, `core_clk` port to any flop or SRAM | at most 5.1 ns | 4.749 ns flat | `make clock-tree` |
| core skew | at most 0.7 ns | 0.483 ns flat; 0.282 ns inside each partition (share 0.35 ns); the groups' balance 0.223 ns (share 0.25 ns); SRAM clock leads at most +0.064 ns (share 0.1 ns); 26 of 26 items | `make clock-tree` |
| register clock-pin slew, typical corner | 150 ps | partition 95 ps; top 125 ps | sign-off |
| static IR drop at 1.25 times power-virus power | 2% per rail | 0.329% (VDD, top) and 0.166% at a partition's pins, summed by our script from both levels' sign-off drop | `make ir-sum` |
| IR drop at each level, workload's power | partition 0.6%, top 1.0% | partition 0.033%; top 0.263% | sign-off |
| power, workload | | partition 10.81 mW; top 57.65 mW, each of the four partitions counted at the partition's own 10.81 mW | sign-off |
| memory BIST of 18 SRAMs through the TAP, on the final netlist | pass | passes in gate-level simulation on both levels' final netlists | sign-off gatesim |
| no unknown control output after reset, four-state | pass | passes on RTL and on both final netlists | `make fourstate`, `make fourstate-netlist` |
| scan shift through every chain | pass | 4 chains of the partition and 19 of the top | `make scan` |
| outline at RTL freeze | partition 1,680,000 um2, top 8,050,000 um2 | 1,670,257 um2 die; partition 1618.56 x 1031.94 um, aspect 1.568, 52.9% start, channels 40.00 um (outline 4 of 4) | sign-off goals, `make outline` |
| cells, all levels | about 95,000 (corrected from 80,000, doc/plan.rst) | 95,117 | sign-off `all_levels_cells` |
| cells per partition (specification's ceiling 34,000) | plan 17,000 | 21,976 cells after synthesis, `LANES` = 4 | partition sign-off |
| DRC and LVS | clean | partition clean; top clean | sign-off |
| mutants, design's own bench (release bar) | 26 of 30, 14 of 20 | partition 26 of 30 and 16 of 20 (release run); top 27 of 30 and 15 of 20 | sign-off |
| line and branch coverage | 90% | partition 98.6% and 96.6% (own bench), 99.3% and 97.8% with the partition bench; top 96.5% and 95.2% | sign-off |

Sign-off's own `clock_skew_ns` figure for the top reads 0.808 ns. It is not a bar of the configuration, and our clock-tree check, which takes every sink's arrival on the flat design, is the one that the table gives.

## Closed and open

Closed:

- Specification (doc/plan.rst, doc/pass_schedule.rst), interface specification (doc/interface.rst), design review table with the seven faults of release 1.1 (doc/design_review.rst), integration notes (doc/integration.rst), floorplan and clocking notes (doc/floorplan.rst, doc/clocking.rst), verification notes (doc/verification.rst).
- Bit-exact reference model (model/prx_model.py) with its self-test and pytest cases, the new pad and robbed-bit rules included.
- RTL of both levels with the mends for the seven faults of release 1.1: freshness judged at the packer from each decision's `dec_count`, the new pad and robbed-bit detector rules, the first highway edges after a reset kept, a TAP start level ignored after a core reset, `DISCARDS` cleared by either reset, and `cw_valid` registered in the dealer. Each fault has a test that fails on release 1.1 (commit `4532609`) and passes now: `test=races` and `test=releases` in the top bench, `test=part_detector` and `test=part_robbed` in the partition bench, and tests/test_partition_ports.py for the registered handshake. The dealer's rule of a ready high for two cycles is proved against the four partition queues on the RTL (tests/test_dealer_queue.py), with two planted faults that fail the proof.
- The top's bench passes all twelve runs on RTL and on both levels' final netlists of run 023 (24 of 24 gate-level items at each level), and the partition's bench its six runs.
- Constraints for `func`, `shift` and `mbist` at both levels, and the flow with our own floorplan, macro and pin placement, power grid, scan, clock trunk and balance, repair and ECO scripts. The balance pads an SRAM with its read registers' leaf; the partition's ECO rounds repair setup, slew, load, fanout, clock pins and antennas (up to three antenna rounds) with sign-off's extraction while sign-off's timing or antenna report has a miss; the top's ECO rounds run while sign-off's timing or antenna report or the flat clock tree outside the partitions calls for them.
- The top bench holds every partition's `PASS_MAX` and `LAT_MAX` to the pass schedule's figures for the `LANES` that `INFO` reports (39 and 27 at four lanes). An update phase loaded one cycle late fails four of its runs; the ports show that fault only there, as doc/verification.rst explains.
- Sign-off of run 023: SIGNOFF PASS prx_part (29 groups) and SIGNOFF PASS prx_top (30 groups), with `--record`; both release runs pass on its databases (partition 30 groups, record 19 of 19; top 31 groups, record 20 of 20).
- Our own checks on run 023, each seen to fail on a planted fault: flat timing 18 of 18 in every mode and corner, the flat clock tree 26 of 26, the summed IR drop 10 of 10, the outline 4 of 4, four-state on RTL and both final netlists, and scan shift through 4 + 19 chains. signoff/pending is empty.
- The power-virus record's final section (runs/016-power-virus-ir.rst) on run 023, with the partition's power and drop on each instance's activity, and run 023's hand-off views (`make handoff HANDOFF_RUN=023`: 25 of 25 items; `make handoff-check-bad` fails on its four planted faults), from which doc/integration.rst's generated tables come (`make handoff-figures`).
- Releases 1.0 (commit `ad92be7`, run 017) and 1.1 (commit `f68c017`, run 018), with their hand-off folders.

Open:

- The groups' balance, 0.223 ns against its 0.25 ns share, the flat setup slack, +0.063 ns at `u_part1/u_ctrl/u_setup/gain[12]` (the partition's own worst path), and the top's hold at the fast corner, +0.071 ns, have the least margin of run 023's figures.
- The top bench's twelve runs took 72 to 80 s together in run 023's sign-off runs, against sign-off's advice of 40 s (`test=passes` is the longest), which makes gate-level simulation and the mutant check slow.
- The pad detector judges the estimate by how often decisions reach the top eighth of the codes. A line whose traffic uses codes 120 to 127 less than one eighth as often as codes 96 to 119 drifts and hunts, and a clean line of uniformly random codewords starts one false hunt from the cleared state on about 2 lines in 10,000 in the model (doc/plan.rst, Detector). The bench's detector runs use mu-law only, with one fixed draw.
- `test=races` sweeps the `CTRL` write in 10 ns steps, so a race window narrower than a step could be missed; its case after a BIST run passes on release 1.1 too. `test=releases` finds a flushed codeword for the `DISCARDS` case by trying five BIST start offsets, so a change of about 100 ns in the BIST start's latency would fail it without a fault.
- No bench run within the specification fills the partition's codeword queue. The dealer's rule of a ready high for two cycles is shown by the proof above, not by a simulation through the ports.
- Which endpoints make the difference in `excepted_endpoints` between run 017's hand-built top (2,504), runs 018 to 020 (2,492), run 021 (2,502), run 022 (2,500) and run 023 (2,502) was not traced to single endpoints. Between runs 021 and 022 sign-off's audit counts one endpoint fewer under the reset ports' `set_max_delay` and `set_false_path -hold` in shift mode (757 to 756 each) and no other change.
- Our flat timing reads the flow platform's cell Liberty (revision 0.1.3), the one the flow and sign-off use. On the kit's newer copy (revision 0.1.4) run 018 failed setup by 0.296 ns at the partition's setup multiplier, and run 023 fails it by 0.297 ns (TNS -11.117 ns) at `u_part1/u_ctrl/u_setup/gain[12]` in func and mbist, with hold +0.039 ns at the fast corner (`PRX_FLAT_CELLS=kit`); the other 16 items pass. Both levels are built and signed off on 0.1.3.
- At the top, BIST is started at a few points of the traffic; no run starts it at every cycle of a packet held in the send buffer, and the ports cannot show that both SRAM ports idle around each change of `A_BIST_EN` (doc/verification.rst).
- IR drop is static at the typical corner, without dynamic drop.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, SymbiYosys with ABC and Yices (tests/test_dealer_queue.py), Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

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
