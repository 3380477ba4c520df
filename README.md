# Kamenz-RXP

Kamenz-RXP is the x16 CXL flit-mode receive port of a 256-lane memory-fabric switch, on ASAP7 at a 1.0 GHz link clock. It takes sixteen deskewed lanes of 64 bits per cycle from the PHY and runs them as one x16, two x8 or four x4 links. Each 256-byte flit is corrected (three interleaved single-byte-correcting codewords), CRC-checked and sequence-tracked with selective NAK. Good flits behind a bad one wait in a 32-flit replay window, and protocol slots are repacked into per-link, per-class credit buffers that the switch crossbar drains on a 1.1 GHz fabric clock. The top level `kamenz_rxp` holds the lane interface, unstripe, return merge and reset synchronizers; the partition `flit_engine` is placed four times; the partition `rx_buffer` holds the 32 register-file macros and the AHB-Lite register block.

![Placed top level, run kamenz_rxp_place_5](runs/images/kamenz_rxp_place_5_placed.png)

The placed top level (999.0 x 199.8 um, run `kamenz_rxp_place_5`): engines 3 to 0 from west to east between the south and north bands, the receive buffer at the east end.

![Routed flit_engine, run flit_engine_route_9](runs/images/flit_engine_route_9_routed.png)

The routed engine partition after its fourth ECO round (run `flit_engine_route_9`, signed off), supply nets hidden.

## Targets and results

The table compares the specification's targets with the latest measured figures. Bench, mutant and coverage figures come from `signoff run signoff/kamenz_rxp.toml` (`--only lock,design,bench,mutants` and `--only coverage`) in the clean-checkout run of `make ci` on commit b35c2fc; the top's RTL changed since in e8285c8 (a width register beside each user), and `signoff run signoff/kamenz_rxp.toml --only lock,design,bench` and `--only mutants,coverage` on e8285c8 gave the same figures, survivors included. The RTL changed again in 8619e22 (the configuration fields kept through a fabric reset that finds the link domain running, and the tracker's free-entry count), and the bench gained checks of both; `--only lock,design,bench,mutants,coverage` on e2be655 passed with the rate figures below unchanged. Layout figures come from the runs recorded in `runs/`, and the engine's sign-off figures also stand in `runs/signoff.csv`, which `signoff run --record` writes. Every figure before detailed routing has ideal clocks and placement parasitics and is an estimate. The engine holds no register file; every layout figure of the receive buffer and the top rests on the register files' abstract views and is an estimate too.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| x16 sustained rate | at most 2 link cycles per flit | 2.00 with flits of mixed classes (a class alone keeps up only with 40 crossbar credits per link and class, specification section 13) | `+test=workload`, b35c2fc and e8285c8 |
| x8 sustained rate | 4 link cycles per flit per link | 3.99 with flits of mixed classes (at the default split only RWD keeps up alone, specification section 13) | `+test=x8_stream`, b35c2fc and e8285c8 |
| x4 sustained rate | at most 8 link cycles per flit per link | 8.05 with flits of mixed classes (every link within its tolerance of 8; at the default split only RWD keeps up alone, specification section 13) | `+test=x4_phases`, b35c2fc and e8285c8 |
| x16 latency, pins to class buffer | at most 20 link cycles | 15 to 17 by count of RTL stages (not measured) | specification section 13 |
| x16 latency, pins to crossbar port | (the locked goal's figure) at most 20 | 28.89 | `+test=workload`, b35c2fc and e8285c8 |
| Testbench | every run passes on the RTL | 12 of 12; the new checks of `window_full` (`+test=nak_room`) and `fabric_reset` (`+test=config_hold`) fail on the RTL of 727222c (3 and 11 errors) and pass on 8619e22; with the threshold and hold checks of 3ebd798, `signoff run signoff/kamenz_rxp.toml --only lock,design,bench` passes 16 of 16 (55 minutes beside a detailed route) | b35c2fc, e8285c8, e2be655 and the bench of 3ebd798 (61c7c32 before it was merged) |
| Port's part of the credit round trip, first lane word to the returning tx_credit_count | recorded | mean 28.2 link cycles at x16, 39.5 and 38.5 at x8, 46.7 to 52.6 at x4, per link | `+test=workload`, `x8_stream`, `x4_phases`, e2be655 |
| Gate-level runs, synthesized netlists | every run passes from three random starts and all ones | 12 of 12 items (48 simulations) at each level | `flit_engine_gatesim_1`, 454b114 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 16 of 20 in control (80%); the draw changed with the tracker's text, and its new survivor 94 (hold_valid not cleared by a link reset) is reasoned in specification section 19.2 | e2be655 (17 of 20 at b35c2fc and e8285c8) |
| Code coverage | 90% of lines and branches | 100% of lines, 99.8% of branches (the one missed branch cannot be reached) | b35c2fc and e8285c8; e2be655 passes with the same missed branch |
| flit_engine cells | 22,000 planned, 44,000 ceiling | 45,472 | `flit_engine_route_4`, 1aa3c44 |
| rx_buffer cells | 18,000 planned, 36,000 ceiling | 66,268 (60,734 without buffers) | `rx_buffer_place_10`, e11313f |
| kamenz_rxp own cells | 14,000 planned, 28,000 ceiling | 21,242 | synthesis in CI, 564fc95 |
| flit_engine placed setup slack, SS | no worse than -50 ps | +1.5 ps | CI placement, 564fc95 |
| flit_engine layout | no overflow, no route violation, timing met | 0 overflow on both global routes (-11.3 ps setup, +3.5 ps hold after the repairs); 0 router violations (83.0 minutes, 21.1 GB) at -100.2 ps routed setup; four ECO rounds (repair on the routed extraction, a reroute of the first round's router violations, then two rounds that capture the failing check-tree registers later, behind buffers on leaves of their own) end at +1.7 ps setup (SS), +8.5 ps hold (FF), no slew violation and 0 router violations (28 minutes and 24 GB a round), flow's extraction | `flit_engine_route_9`, e453872 (rounds 3 and 4: 4d5573e, 862e8bc) |
| flit_engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 25 checks passed (setup +1.7 ps, hold +8.5 ps, worst slew 304.8 ps against 320 ps, clock slew 30.7 ps at TT, port skew 23.6 ps, DRC on 36 of 180 windows, LVS by metal trace, 24 gate-level runs, mutants 28 of 30 and 20 of 20 in control on the bench of e453872, engine coverage 100% of lines and branches); `--record` renewed `runs/signoff.csv`; the lock was compared by `--only lock` in the repository's own checkout. On the bench of 3ebd798 the engine's mutants are 30 of 30 and 20 of 20 in control (`--only lock,design,mutants` at 45218b5) | `flit_engine_route_9`, 862e8bc |
| flit_engine IR drop, static, SS | at most 0.5% per rail (the partition's share of 3%) | 0.422% on VDD (2.66 mV), 0.401% on VSS (2.53 mV), worst at an output-stage clock buffer, engine's own grid | sign-off of `flit_engine_route_9`, 862e8bc |
| flit_engine power, SS | recorded | 30.6 mW with the workload's activity (3.8 mW of it in the clock tree) | sign-off of `flit_engine_route_9`, 862e8bc |
| flit_engine routed clock tree | skew and insertion recorded | link_clk skew 98.8 ps, mean insertion 312.5 ps (SS), 179.6 ps (FF), port skew 23.6 ps (SS), over 8,734 clock pins, extracted parasitics; the skew includes the check-tree registers that the third and fourth ECO rounds capture later on purpose | sign-off of `flit_engine_route_9`, 862e8bc |
| flit_engine scan flush, routed netlist | every chain shifts | 16 chains of 545 to 546 flops (8,730 scan flops) pass | `flit_engine_route_9` after its fourth ECO round, 862e8bc |
| rx_buffer outline | within the top's 5:1 strip | 248.4 x 152.55 um since fddf685 (was 192.24 um wide), so that the band holds fewer cells per area; 50% of the free core after placement | `rx_buffer_route_14`, 0e82038 |
| rx_buffer placement at 248.4 um | no worse than -50 ps (link), -45 ps (fabric) | -5.17 ps after detailed placement (TNS -52.7 ps), with two free sites beside each of 7,139 cells of the classifier and crossbar column; estimate | `rx_buffer_route_23`, 45218b5 |
| rx_buffer clock tree at 248.4 um (DR-11) | skew, insertion and hold cells recorded | -30.3 ps setup after the tree's repair (64 endpoints), 1,164 hold cells at 994 endpoints; placement parasitics, estimates | `rx_buffer_route_22`, 0912587 (repeated by `rx_buffer_route_23`) |
| rx_buffer global route at 248.4 um | no overflow, timing nearly met | 0 overflow on both routes (1,262,188 um); after the repairs -160.6 ps setup (TNS -10.3 ns), -30.9 ps hold, 1,561 slew violations (1,122 of them at scan-enable pins); worst at the merge-beat input `merge_beat[798]`, the merge register's `bypass_second` to the crossbar's `slot_beat` and the classifier's `slot_link` to the crossbar's `bank_arrival`; estimates | `rx_buffer_route_26`, 590d4fc (the same figures in `rx_buffer_route_22` to `24`) |
| rx_buffer at placement density 0.50 (experiment, 2bd478b, reverted on main in 7dda833) | no overflow, timing nearly met | the band at 0.43 to 0.47 of its row area over its whole length (0.52 to 0.55 from x = 60 to 180 um at 0.60, its west end at 0.18 to 0.30); first global route 0 overflow after 38 extra iterations, 1,365,702 um (9% more wire); -35.2 ps setup and 2,285 hold cells after the tree (-30.3 ps and 1,164 at 0.60); the global-route stage's hold repair was still running at landing; estimates | `rx_buffer_route_25`, 2bd478b |
| rx_buffer detailed route at 248.4 um | no violations | not finished: round 1 (the global route routed step by step) left 547 violations after its first step and 13 repair steps (82,502 after the first step; 17,007, 7,184, 3,802, 1,328 and 547 after repair steps 1, 2, 3, 6 and 13; 3 h 32 min at 14 threads, up to 38.6 GB, stopped by its time bound), 538 of them in the logic band between the macro rows, 248 at x = 140 to 160 um and 141 at x = 100 to 120 um, on M2 to M4 (464) | `rx_buffer_route_26`, 590d4fc (rounds at 838bf98) |
| rx_buffer routed timing at 248.4 um, flow's extraction | 0 violations | on a route with 10,063 router violations, shorts among them (estimate): -225.1 ps setup at SS (TNS -52.3 ns, the merge register's `bypass_second` to the crossbar's `slot_beat`), -33.0 ps hold at FF, 1,507 slew violations | `rx_buffer_route_24`, a951bf6 (route stage at 4d8b3b5) |
| rx_buffer detailed route, former 192.24 um outline | no violations | 73,415 router violations after three iterations (bounded; 121,022, 76,177, 73,415), 90% of them on M2 to M4 in the logic band between the macro rows | `rx_buffer_route_12`, f2e523a |
| rx_buffer routed timing, former outline, flow's extraction | 0 violations | -385.4 ps setup (SS, 2,108 endpoints), -101.1 ps hold (FF), 2,072 slew violations | `rx_buffer_route_12`, f2e523a |
| rx_buffer sign-off, former outline | SIGNOFF PASS | SIGNOFF FAIL, 16 checks passed (placement, design, grid, equiv, parasitics, corners, power, bench 16/16, macros, exceptions, clocks, constrained, sdc, coverage, 24 gate-level runs, mutants); failed: rtl, structure, crossings, drc, lvs, slack, electrical; open: size, routing, ir. Structure and crossings then got their entries (55f797f, 63f21e7): `--only structure,crossings` passes structure and leaves one crossing miss, a scan chain ending on a synchronizer's first stage | `rx_buffer_route_12`, c6dedfd |
| rx_buffer IR drop, static, SS, former outline | at most 0.5% per rail | 1.72% on VDD, 1.71% on VSS (10.8 mV at window macros 6 and 9) on a route with VDD and VSS among its shorts; estimate (abstract register files) | `rx_buffer_route_12`, c6dedfd |
| rx_buffer power, SS, former outline | recorded | 285.2 mW with the workload's activity; estimate (the register files count only what their Liberty states) | `rx_buffer_route_12`, c6dedfd |
| rx_buffer routed clock trees, former outline | skew and insertion recorded | link_clk skew 102.7 ps, mean insertion 378.9 ps (SS), 76.1 ps (FF), 8,010 registers; fabric_clk 232.6 ps, 325.6 ps (SS), 196.4 ps (FF), 2,774 registers; extracted parasitics | `rx_buffer_route_12`, f2e523a |
| kamenz_rxp placed setup slack, SS (own paths) | no worse than -50 ps (link), -45 ps (fabric) | -0.1 ps (link), +767.4 ps (fabric) | `kamenz_rxp_place_5`, ba942bb |
| Top global route | no overflow in the bands | 0 overflow | `kamenz_rxp_place_5`, ba942bb |
| Top global route with repair after it | no overflow, timing nearly met | 0 overflow; after the flow's repair on the router's parasitics +2.45 ps setup (SS), +7.51 ps hold (FF), 18 slew violations (engine views of `flit_engine_route_6`, receive buffer's clock-tree views, estimates) | `kamenz_rxp_route_9`, f2e523a |
| Top detailed route | no violations | 21,075 router violations after one iteration (bounded; 19.5 minutes, 24.9 GB) | `kamenz_rxp_route_9`, f2e523a |
| Top routed timing, flow's extraction | 0 violations | -893.2 ps setup (the configuration bound from the receive buffer's cfg_width[0] across the strip to engine 3's merge slice), 2,209 setup and 896 hold violations (worst hold -22.3 ps), 57 slew violations, with the receive buffer's routed views | `kamenz_rxp_route_9`, f2e523a |
| Top routed clock tree | skew and insertion recorded | link_clk skew 377.9 ps, mean insertion 915.1 ps (SS), 201.6 ps (FF), over the top's own 7,623 registers | `kamenz_rxp_route_9`, f2e523a |
| Top scan flush, routed netlists | every chain shifts | 92 chains, 53,353 scan flops pass | `kamenz_rxp_route_9`, f2e523a |
| Top tree and global route with the scan-input and pin-delay fixes | no overflow, timing nearly met | receive buffer registers 21.3 ps (link) and 6.9 ps (fabric) after the top's mean, were 84.8 and 42.9 ps before it; 10,181 hold cells after the tree (hold repair bound raised to 40% of the instances after RSZ-0060); 0 overflow after 16 extra iterations; after the flow's repair -780.8 ps setup (2,140 endpoints, the configuration bound), -56.7 ps hold (43 endpoints, worst `u_rx_buffer/ahb_hsel`, whose setup slack leaves no room), 6 slew violations; estimates | `kamenz_rxp_route_12`, ba84ae4 |
| Top sign-off | SIGNOFF PASS | not finished: sign-off's own process was stopped by the kernel for memory twice (46.8 and 47.2 GB) after 26 checks. Of those, 14 passed (size, placement, design, grid, parasitics, corners, equiv, rtl, bench 16/16, power, coverage, constrained, sdc, 24 gate-level runs); failed: structure and crossings (configuration gaps, now listed; `--only structure,crossings` passes both), electrical, slack, macros (the receive buffer's LEF), clocks, IR drop (24.0% on VDD); open: exceptions (tool row). LVS, DRC, routing and mutants were started one by one with `--only` (LVS alone was stopped by the kernel the same way at 46.6 GB, the tool row `kamenz_rxp:lvs`; `--only routing`: 3,336 shorts, no open net of 54,024; `--only drc,mutants`: mutants pass (the same four survivors), and the DRC deck had checked 54 of its 400 windows of the top's GDS after 14 minutes, with no result when this was written) | `kamenz_rxp_route_9`, f2e523a |
| Flat timing across the levels | 0 at sign-off | -536.8 ps setup (func and shift, SS; the configuration bound from the receive buffer to engine 3's merge slice), -104.0 ps hold (FF; the receive buffer's queue pointers), every level routed with its own extraction (the receive buffer's and the top's routes unconverged first passes) | `flat_timing_route_1`, 8bf7745 |
| Outline | 5:1 strip | 999.0 x 199.8 um | `kamenz_rxp_place_5`, ba942bb |

Earlier runs of every level, and what each decided, are in `runs/README.rst` and the records beside it.

## Status

Signed off: `flit_engine` with the RTL of 8619e22 (SIGNOFF PASS, `flit_engine_route_9` after its fourth ECO round, commit 862e8bc). Not signed off: `rx_buffer`, whose layout with the register block's mend has not finished (no detailed route without violations), and `kamenz_rxp`. The last finished layout of each level: `flit_engine` `flit_engine_route_9` (862e8bc); `rx_buffer` `rx_buffer_route_12` (f2e523a: the former 192.24 um outline, the RTL before the mend, detailed route bounded at three iterations, SIGNOFF FAIL); `kamenz_rxp` `kamenz_rxp_route_9` (f2e523a, detailed route bounded at one iteration, sign-off not finished).

Closed:
- Specification, interface, integration notes and design review in `doc/`. All findings of the review of the departures (AR-1 to AR-7) and the integration finding AR-8 are fixed; AR-3 and AR-4 wait for flat timing on routed levels as their covering run.
- Protocol model checks (`make model`): the message model, the window pipeline at x16, x8 and x4, and the credit-queue flush, each with seeded faults that must be caught.
- Full RTL of every unit and all 32 macros at full size, frozen at 6ebc567 (specification section 1; later RTL changes carry the report, review or failing test that calls for them). The outline of 999.0 x 199.8 um is stated in specification section 14.1 and bounded as a goal on die_area_um2.
- Milestone "trial netlist": every level placed within the placed timing targets (`flit_engine` +1.5 ps in CI placement, `rx_buffer` +0.1 ps and -4.4 ps in `rx_buffer_place_10` at the former outline, the top's own paths -0.1 ps and +767.4 ps in `kamenz_rxp_place_5`), and the top routes globally without overflow in its bands.
- The two RTL faults seen at the ports are mended in 8619e22. A fabric reset that finds the link domain running keeps WIDTH, REPLAY_THRESHOLD and QSPLIT, and the defaults load only while the link-reset status is set during the reset itself, so no field changes after software's read-back or while LINK_ENABLE is 1 (specification section 12.3, interface sections 5.2 and 7, integration notes section 5). The sequence tracker counts free window entries by the entry rule of specification section 8, so an in-order NOP or a bypassed flit holds its entry until the release pointer passes it. The bench checks both (`fabric_reset` with `+test=config_hold`, `window_full` with `+test=nak_room`): they fail on the RTL of 727222c and pass on 8619e22. Interface section 6 gives the least length of the power-on fabric reset (8 fabric cycles after link_clk first samples link_rst_n low), below which the fields are undefined.
- The twelve testbench runs pass (16 of 16 items with the checks of 3ebd798); the gate-level runs from random and all-ones starts pass on the synthesized netlist of every level (`flit_engine_gatesim_1`).
- Constraints for both modes at every level; scan chains of every level stitched again by clock leaf once the tree is built (specification section 14.7), with their ports checked by the floorplan check (which fails on the committed case `scan_port_reach`).
- Own checks of the targets that `signoff` does not measure (`make targets-test`, `reset-x-test`, `scan-shift-test`, `flat-timing-test`), each seen to fail on its committed bad inputs; flat timing (`make flat-timing`) and the IR-drop feed points of every level (`make power-sources`, from the top's bump sites).
- `flit_engine` is signed off on the tracker's mend (table above). Its ECO stage (`make eco-flit_engine`, `flow/flit_engine/eco.tcl`, `eco2.tcl`, `eco_skew.tcl`) repairs on the routed extraction, legalizes only the changed cells and reroutes only the touched nets; the later rounds capture registers that a gated leaf clocks before their launch behind buffers on leaves of their own, bounded by the setup of the paths they launch and the hold at their D input. Its routed netlist passes the scan flush (16 chains, 8,730 flops).
- CI on a clean checkout (`make ci`): 12 passed, 0 failed on each clean clone listed under the test command, the latest dca0319.

Open (the misses of the checks that `signoff` runs, and the partition-pin budgets, stand in `signoff/pending` with their figures):
- `rx_buffer` is not signed off with the register block's mend (8619e22), so the port as laid out still has the configuration fault that the mend repairs (interface section 7, specification section 12.3); the RTL, the bench's check (`fabric_reset`, `+test=config_hold`) and the documents carry the mend. The layout did not finish. The furthest run is `rx_buffer_route_26`: from synthesis to the global route in 1 h 26 min (590d4fc; 0 overflow, -160.6 ps setup and -30.9 ps hold after the repairs, estimates), then round 1 of the detailed route (838bf98), which left 547 router violations after 3 h 32 min at 14 threads (stopped by its time bound; its last steps removed 6 to 9% of what was left each), 538 of them in the logic band where the classifier and the repack crossbar stand. Its database lies in the build folder only, for round 2 (`make route-round-rx_buffer ROUND=2`); a first round 2 on it stopped with the router's DRT-1231 (a pin without access point) at two pins in its first repair step, and a round now writes its routes back, routes those pins' nets afresh and starts again (not yet tried on that error). The detailed route runs in rounds (`flow/rx_buffer/route_round.tcl`), each saving its database and violation report: round 1 routes the global route step by step (the router's first iteration, then repair steps only in windows that hold a violation), each later round loads the one before, and `make route-rounds-finish-rx_buffer ROUND=N` hands a round without violations to the flow's fill, final report and GDS and stamps the route stage. The ECO stage (`make eco-rx_buffer`: tie cells beside the loads of the shared tie nets, useful skew for early-clocked capture registers, repair on the routed extraction, the touched nets routed step by step) and sign-off have not run on a routed database at this outline. The routed-timing estimate of the table (-225.1 ps setup, -33.0 ps hold, 1,507 slew violations) comes from `rx_buffer_route_24`'s unfinished route.
- The receive buffer is over the size check's 1.5 times its ceiling (60,734 cells without buffers against 54,000).
- The top has not been routed at the receive buffer's new width, where it was built only to global route on both partitions' clock-tree views (`kamenz_rxp_route_11` and `12`). Its last routed database (`kamenz_rxp_route_9`, f2e523a, detailed route bounded at one iteration, 21,075 router violations) read -893.2 ps in the configuration bound from the receive buffer's cfg_width pins across the strip; its sign-off run did not finish (the kernel stopped sign-off's own process for memory at 46.8 and 47.2 GB). Its last global route (`kamenz_rxp_route_12`, ba84ae4) ends at -780.8 ps setup, all of it in that bound: the view's arc to cfg_width[0] carries 758.9 ps, 150 ps of it the receive buffer's own data path and the rest its fabric-tree insertion, which the bound's -ignore_clock_latency cannot strip from a view, and the top's own 757.7 ps exceed its 600 ps share (specification section 15); hold ends at -56.7 ps at the AHB select input, whose setup slack leaves no room for a delay cell; the band rails' via-stack rule took the own IR estimate to 27.8 mV, still over 15.75 mV (`kamenz_rxp_route_10`). Since e8285c8, WIDTH crosses into a link-clock register beside each user (specification section 11), so the bound ends in a register; no level has been built from that RTL yet, and the top's constraints bound the crossing at 909 ps since a9c55ca.
- Flat timing on the routed levels (`flat_timing_route_1`, 8bf7745, with the receive buffer's and the top's unconverged routes): -536.8 ps setup in both modes (the configuration bound from u_rx_buffer/cfg_width[0] to engine 3's merge slice; the engines' replay_threshold inputs -104.4 and -232.3 ps, the receive buffer's status-event inputs -126.3 ps setup, its merge-beat inputs -73.2 ps hold, engine 3's outputs -8.2 ps) and -104.0 ps hold (the receive buffer's queue pointers). The own target checks pass on those databases (utilization 50.57% and 51.25%, SLVT 0.00%, widest channel 5.40 um, outline 5.0000:1), as do the reset simulation (RESET_X PASS over 413 link and 454 fabric cycles) and the scan flush of the top's 92 chains with the partitions' routed netlists (53,353 scan flops, `kamenz_rxp_route_9`).
- Milestone "first full pass" is not closed: the receive buffer and the top have no converged detailed route.
- Tool row `kamenz_rxp:exceptions:paths`: the top's early runs count none of the configuration bound's 2,117 endpoints as covered when the bound is written through the receive buffer's cfg pins, while the same bound written from its clock pin is counted; the flow's timer, which applies the bound to the same 2,117 endpoints, stands in. Last tried with signoff 1.6d on the global route of `kamenz_rxp_route_12`. In this pass an early run on the synthesized top (45218b5) matched no path of those lines either, but without the partitions' Liberty views, which this machine did not have, so it decides nothing.
- Tool row `kamenz_rxp:lvs`: sign-off's own process needs more than the machine's 47 GB for the top's LVS trace (`kamenz_rxp_route_9`); no own check stands in, and the top's own wiring between the partitions is not traced. Not tried again: no top GDS exists at the receive buffer's new width.

Known limits:
- The locked goal `bench_x16_latency_cycles <= 20` is measured at the crossbar port, because a class-buffer write cannot be seen from the ports. That figure includes the clock crossing and the read side and is 28.89; the specified pin-to-class-buffer latency is 15 to 17 cycles by count of the RTL's stages (not measured).
- The x4 rate prints 8.05 against 8, within the run's tolerance on every link.
- Mutant survivors and the reasoning for each are in specification section 19.2 (reasoning, not proofs); one branch of `status_counters.sv` cannot be reached from any input (its flag is cleared only by the reset that also clears the request).
- The twelve testbench runs took 36.1 s in the clean-clone CI of b35c2fc, 40.5 s in the engine's sign-off run on a loaded machine and 50 s in the clean-clone CI of dca0319 beside two flows, against the 40 s aim.
- The checks of the bench of e2be655 have these limits. The RSP fill of `config_hold` does not fail on the old RTL by itself, because the register read-backs fail first and the run brings the link up again (a copy without the second bring-up showed the overrun). The exact order of the second case (read-back matching, defaults after it) occurs only when software starts at once after the reset; with later starts the old RTL fails in the read-back instead. A fabric reset just long enough for the link-reset status to arrive during it is not tested; there either outcome is legal. The two checks added about 7% to the bench's run time (best of four serial runs, not on a clean machine).
- The reference model drops an in-order PAYLOAD flit only when it arrives less than 12 cycles after E passed the stored flit on its entry, while at x16 the release timing of specification section 9 keeps the entry held for up to 15 cycles. The in-order case of `window_full` therefore turns off the model's exact checks until the next link reset and judges the replay requests itself; the model was not changed.
- One case of the configuration lock remains (specification section 12.3): a fabric reset that begins while the link-reset status still reads set after a link_rst_n pulse loads the defaults while the link domain runs for up to three link cycles, until the cleared LINK_ENABLE resets it again.
- The rtl comparison of `rx_buffer_route_12` reads 13 outputs and 2,495 registers different from the RTL while equiv and the 24 gate-level runs pass; the registers of two-dimensional arrays stand under one flattened word index in the netlist, so 468 RTL and 313 netlist registers find no partner (`rx_buffer:rtl:*`). Whether the comparison or the naming is at fault is not settled.
- The shared scan restitch leaves a moved scan_out port's name on the old net; each level's later hook renames it.
- Every make target that runs after a stamp check redoes the route stage's final report once (about 8 minutes), because the check dates the results again but not the flow's logs.
- The detailed routers need most of the machine's 47 GB: 21 to 33 GB for the engine's route and 24 GB for each of its ECO rounds, 26 to 36 GB for the receive buffer's at 12 to 14 threads, 24.9 GB for the top's first pass. Nothing else of size runs beside them: the CI run's two syntheses beside the receive buffer's router once left under 1.2 GB, and the kernel stopped the router (`rx_buffer_route_18`). `signoff run` on the top needs more than the machine has.

## Test command

```
make ci
```

`make ci` runs, on a clean checkout: `signoff run` on the top level for the lock, the design file, the twelve testbench runs and the mutants, and for line and branch coverage; the Verilator lint of the whole design; the lock and design checks of both partitions; the flow of `flit_engine` through placement with its constraint, macro and supply checks; `signoff run --early` on every level (the placed engine, the synthesized netlists of the others); and the floorplan and scan-target check. It ends with a line `N passed, N failed`. On a 15-core machine that was running other flows it took 13 to 17 minutes on clean clones of commits 8bf7745, 662267e, 50ba6ad and a9c55ca, and 40 minutes on one of 8a08f79 beside a global route and a sign-off run; 12 passed and 0 failed on each, and on a clean clone of dca0319 in 90 minutes beside two flows on a 2.0 GHz machine (bench 16 of 16, mutants 29 of 30 and 16 of 20 with the survivors of specification section 19.2, coverage passed). Most of the time goes to the three compiles of the bench (its own, coverage's and the mutants'): since dca0319 the bench's byte and slot loops stay rolled in the simulator, and its C++ is 48 MB instead of 253 MB (41 instead of 71 minutes to compile on one 2.0 GHz core), with every run printing the same lines, and on the earlier clean clones of b35c2fc, 421bcf7, 9fd935d, 46263a6, 6385613, b571d97 and fe55c77.

Other entry points: `make model` (protocol model checks, outside CI), `make lint`, the flow stages `make synth-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `route-round-rx_buffer ROUND=N` (with `ROUND_STEPS`, `ROUND_UNTIL` and `ROUND_DESTROY_PINS`; round 1 from the global route) and `route-rounds-finish-rx_buffer ROUND=N` (the receive buffer's detailed route in rounds), `drc-columns-test` (the violation-report counter's own case), `eco-flit_engine` and `eco-rx_buffer` (the ECO stage on the routed level, four rounds for the engine and one for the receive buffer), `views-LEVEL` and `signoff-LEVEL` (with `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`), the own checks `make targets-test`, `reset-x-test` and `scan-shift-test`, and `make signoff`, which builds every level to GDS and runs `signoff` and the own checks (hours, outside CI; its flat-timing step fails until every level is routed).

## Tools

The project needs, on the PATH: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with the slang front end, Verilator, Icarus Verilog (reset and scan simulations), KLayout, Python 3, GNU make, and `rumur` with a C compiler for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package, clock-gate, synchronizer wrappers), `flit_engine/`, `rx_buffer/`, `top/` |
| `models/` | simulation models of the two register-file macros |
| `tb/` | reference model and self-checking top-level testbench; `reset_x/` four-state reset simulation, `scan_shift/` scan flush simulation |
| `model/` | Murphi models of the replay protocol and the window pipeline |
| `constraints/` | SDC per level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks per level |
| `designs/`, `signoff/` | design files and sign-off configurations, locked limits, open items (`signoff/pending`) |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
| `scripts/` | CI, lint and floorplan checks; `targets/` checks of the targets that `signoff` does not measure |
| `tests/cases/` | bad inputs that each own check must fail on |
