# Kamenz-RXP

Kamenz-RXP is the x16 CXL flit-mode receive port of a 256-lane memory-fabric switch, on ASAP7 at a 1.0 GHz link clock. It takes sixteen deskewed lanes of 64 bits per cycle from the PHY and runs them as one x16, two x8 or four x4 links. Each 256-byte flit is corrected (three interleaved single-byte-correcting codewords), CRC-checked and sequence-tracked with selective NAK. Good flits behind a bad one wait in a 32-flit replay window, and protocol slots are repacked into per-link, per-class credit buffers that the switch crossbar drains on a 1.1 GHz fabric clock. The top level `kamenz_rxp` holds the lane interface, unstripe, return merge and reset synchronizers; the partition `flit_engine` is placed four times; the partition `rx_buffer` holds the 32 register-file macros and the AHB-Lite register block.

![Placed top level, run kamenz_rxp_place_5](runs/images/kamenz_rxp_place_5_placed.png)

The placed top level (999.0 x 199.8 um, run `kamenz_rxp_place_5`): engines 3 to 0 from west to east between the south and north bands, the receive buffer at the east end.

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
| flit_engine hold cells after the tree (DR-11) | recorded | 32 (own grid; 36 in `flit_engine_route_5`) | `flit_engine_route_6`, 831ad51 |
| flit_engine global route | no overflow | 0 overflow, setup +41.2 ps | `flit_engine_route_6`, 831ad51 |
| flit_engine detailed route | no violations | 0 router violations after eight iterations (72.9 minutes on 6 threads, 32.8 GB) | `flit_engine_route_6`, 831ad51 |
| flit_engine routed timing, SS, flow's extraction | 0 violations | -18.7 ps setup (10 endpoints), 13 slew violations, hold +2.6 ps (FF) | `flit_engine_route_6`, 831ad51 |
| flit_engine ECO on the routed database | setup met, no slew violation | -2.8 ps setup (3 endpoints), 9 slew violations (SS), hold +15.7 ps (SS) and +8.6 ps (FF); its detailed route stopped twice on DRT-1231 and ended with 441 router violations (the kit's DRC deck passes). On the shared grid (`flit_engine_eco_3`, a20c7f2): +9.7 ps, no slew violation, 0 router violations | `flit_engine_route_6`, 831ad51 |
| flit_engine second ECO round on the first round's routed database | setup met, no slew violation, no route violation | +14.5 ps setup (SS), hold +16.9 ps (SS) and +8.6 ps (FF), 0 slew violations, 0 router violations after 6 iterations (21.7 minutes, 24.8 GB), flow's extraction; 5 register clock pins moved to a nearer leaf, 3 long nets split, 7 cells new or resized | `flit_engine_eco_4`, 830aa97 |
| flit_engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 25 checks passed (setup +14.5 ps, hold +8.6 ps, worst slew 319.4 ps against 320 ps, clock slew 36.6 ps at TT, port skew 32.7 ps, IR 0.352%, DRC on 36 of 180 windows, LVS by metal trace); `--record` renewed `runs/signoff.csv`. Before the second ECO round: SIGNOFF OPEN with 22 passed (`flit_engine_route_6` and its rebuild `flit_engine_route_7`) | `flit_engine_eco_4`, 1d3dc28 |
| flit_engine IR drop, static, SS | at most 0.5% per rail (the partition's share of 3%) | 0.422% on VDD (2.66 mV), 0.401% on VSS (2.53 mV), worst at an output-stage clock buffer, engine's own grid | sign-off of `flit_engine_route_9`, 862e8bc |
| flit_engine power, SS | recorded | 30.6 mW with the workload's activity (3.8 mW of it in the clock tree) | sign-off of `flit_engine_route_9`, 862e8bc |
| flit_engine routed clock tree | skew and insertion recorded | link_clk skew 98.8 ps, mean insertion 312.5 ps (SS), 179.6 ps (FF), port skew 23.6 ps (SS), over 8,734 clock pins, extracted parasitics; the skew includes the check-tree registers that the third and fourth ECO rounds capture later on purpose | sign-off of `flit_engine_route_9`, 862e8bc |
| flit_engine scan flush, routed netlist | every chain shifts | 16 chains of 545 to 546 flops (8,730 scan flops) pass | `flit_engine_route_9` after its fourth ECO round, 862e8bc |
| rx_buffer placed setup slack, SS | no worse than -50 ps (link), -45 ps (fabric) | +0.1 ps (link), -4.4 ps (fabric) | `rx_buffer_place_10`, e11313f |
| rx_buffer clock tree | skew and insertion recorded | link_clk -13.3 ps after the tree (32 repack-crossbar endpoints), fabric_clk -0.3 ps, hold +5.1/+8.4 ps at FF with 70 delay cells; macro clock arrivals -40.0 to +97.2 ps from the registers' mean (placement parasitics) | `rx_buffer_route_6`, 98737a0 |
| rx_buffer global route | no overflow | 0 overflow after 19 extra iterations, with the M5 strap gaps over the window macros' pin ends and rows kept out of the pin channels (repair after global route not finished) | `rx_buffer_route_6`, 98737a0 |
| rx_buffer global route of the tree, new hook | no overflow, timing nearly met | 0 overflow after 17 extra iterations; without the repair passes -196.4 ps setup, -197.3 ps hold, 1,220 slew violations | `rx_buffer_route_7`, 3f04386 |
| rx_buffer global route, repair and second route, new grid | no overflow, timing nearly met | 0 overflow on both routes; repair on the first route's parasitics to -49.7 ps setup at 53 endpoints; on the second route's parasitics -246.7 ps setup, -178.4 ps hold and 1,144 slew violations (placement parasitics on the same database: -44.1 ps, -66.2 ps, 2) | `rx_buffer_route_11`, 831ad51 |
| rx_buffer detailed route | no violations | 73,415 router violations after three iterations (bounded; 121,022, 76,177, 73,415), 90% of them on M2 to M4 in the logic band between the macro rows | `rx_buffer_route_12`, f2e523a |
| rx_buffer routed timing, flow's extraction | 0 violations | -385.4 ps setup (SS, 2,108 endpoints), -101.1 ps hold (FF), 2,072 slew violations | `rx_buffer_route_12`, f2e523a |
| rx_buffer sign-off | SIGNOFF PASS | SIGNOFF FAIL, 16 checks passed (placement, design, grid, equiv, parasitics, corners, power, bench 16/16, macros, exceptions, clocks, constrained, sdc, coverage, 24 gate-level runs, mutants); failed: rtl, structure, crossings, drc, lvs, slack, electrical; open: size, routing, ir. Structure and crossings then got their entries (55f797f, 63f21e7): `--only structure,crossings` passes structure and leaves one crossing miss, a scan chain ending on a synchronizer's first stage | `rx_buffer_route_12`, c6dedfd |
| rx_buffer IR drop, static, SS | at most 0.5% per rail | 1.72% on VDD, 1.71% on VSS (10.8 mV at window macros 6 and 9) on a route with VDD and VSS among its shorts; estimate (abstract register files) | `rx_buffer_route_12`, c6dedfd |
| rx_buffer power, SS | recorded | 285.2 mW with the workload's activity; estimate (the register files count only what their Liberty states) | `rx_buffer_route_12`, c6dedfd |
| rx_buffer routed clock trees | skew and insertion recorded | link_clk skew 102.7 ps, mean insertion 378.9 ps (SS), 76.1 ps (FF), 8,010 registers; fabric_clk 232.6 ps, 325.6 ps (SS), 196.4 ps (FF), 2,774 registers; extracted parasitics | `rx_buffer_route_12`, f2e523a |
| rx_buffer outline | within the top's 5:1 strip | 248.4 x 152.55 um since fddf685 (was 192.24 um wide), so that the band holds fewer cells per area; 50% of the free core after placement | `rx_buffer_route_14`, 0e82038 |
| rx_buffer placement at 248.4 um | no worse than -50 ps (link), -45 ps (fabric) | +0.141 ps after placement repair without the placer's routability mode (with it: -179.5 ps and twice the wirelength, `rx_buffer_route_13`, 13e5a59) | `rx_buffer_route_14`, 0e82038 |
| rx_buffer clock tree at 248.4 um (DR-11) | skew, insertion and hold cells recorded | -4.8 ps setup after the tree's repair (10 endpoints), hold met with 297 delay cells; link_clk skew 97.4 ps, mean insertion 428.7 ps (SS), fabric_clk 135.2 ps, 466.2 ps (SS); placement parasitics, estimates | `rx_buffer_route_14`, 0e82038 |
| rx_buffer global route at 248.4 um | no overflow | not converged: 2,410, 2,588, 1,506, 1,343 and 1,271 tracks of overflow after 10 to 50 extra iterations, 1,638 after 30 of a second round, then stopped; horizontal congestion over the east half of the credit row and below the window row's middle. A placement density of 0.52 (4,270 at the 10th iteration) and a blockage over the east strip (`rx_buffer_route_15`, 49d1ea4: -65.0 ps placed, legalization failed) were worse | `rx_buffer_route_14`, 0e82038 |
| rx_buffer global route, credit row at the east end | no overflow | 383, 422, 144, 10 and 2 tracks of overflow after 10 to 50 extra iterations (first round), 7 after 50 of a second round, 324 and 359 after 10 and 20 of a third, then stopped; the rest over the window row's west middle. Global placement HPWL 793k um (was 861k); after the tree -39.6 ps setup (81 endpoints) with 90 hold cells; estimates | `rx_buffer_route_16`, 380af5d |
| rx_buffer global route, M6 not derated | no overflow | 128, 92, 56, 50 and 57 tracks after 10 to 50 extra iterations, then stopped; the horizontal overflow over the window row was gone, and what stayed was vertical at the mouths of the two window pin channels nearest the classifier | `rx_buffer_route_17`, 2104e5d |
| rx_buffer global route, window pin channels 5 um | no overflow, timing nearly met | 0 overflow after 14 extra iterations on the first route and on the second route after the repairs; after the tree -35.9 ps setup (45 endpoints) with 129 hold cells; after the repairs on the global route -80.2 ps setup (TNS -12.5 ns), -11.7 ps hold, 2,078 hold cells (most at the crossbar slot data outputs), 699 pins over the slew limit (worst 1,146.8 ps on one tie net); estimates | `rx_buffer_route_18`, 1422865 |
| rx_buffer detailed route at 248.4 um | no violations | 81,585, 37,427, 35,163, 10,700, 5,698, 3,886 and 2,819 violations after iterations 0 to 6 (12 threads, up to 34.5 GB), 2,632 a third into the 7th, when the kernel stopped the router for memory (a CI run beside it); started again from the same global route | `rx_buffer_route_18`, 1422865 |
| rx_buffer rebuild at 248.4 um, detailed route | no violations | the rebuild from synthesis repeats the global route figure for figure (0 overflow, -80.2 ps setup, -11.7 ps hold, 2,078 hold cells); the detailed route repeats the counts to the 6th iteration and goes on to 2,125, 1,766, 1,471, 791, 577, 446, 366 and 300 after iterations 7 to 14 (12 threads, 26 to 34 GB, each iteration from the 11th slower), not ended when this state was written; of the 791 left after the 10th, 494 lie between x = 100 and 125 um in the logic band (M2 to M4) | `rx_buffer_route_19`, 4408d0b |
| flit_engine rebuild | repeats the signed-off route | 0 overflow, +41.22 ps at global route; 0 router violations after 8 iterations (73.3 minutes, 32.8 GB); -18.70 ps routed setup, as `flit_engine_route_6`; ECO, views and sign-off of the rebuild not run | `flit_engine_route_8`, 4408d0b |
| flit_engine with the tracker's mend (8619e22), layout | no overflow, no route violation, timing met | 0 overflow on both global routes (-11.3 ps setup, +3.5 ps hold after the repairs); 0 router violations (83.0 minutes, 21.1 GB); -100.2 ps routed setup (39 endpoints), 162 slew violations; first ECO round -38.1 ps and 3,650 router violations after two DRT-1231 restarts; the second round routes them to 0 violations and ends at -35.7 ps setup (25 endpoints of the check tree, captured 49.9 ps before their launch), 2 slew violations; the third round puts those 25 registers' clock pins behind 28 buffers on their own leaves (-2.9 ps at one endpoint), and the fourth takes the registers below +5 ps (4 behind 3 buffers): +1.7 ps setup (SS), +8.5 ps hold (FF), no slew violation, 0 router violations (28 minutes and 24 GB a round), flow's extraction | `flit_engine_route_9`, e453872 (rounds 3 and 4: 4d5573e, 862e8bc) |
| flit_engine sign-off with the tracker's mend | SIGNOFF PASS | SIGNOFF PASS, 25 checks passed (setup +1.7 ps, hold +8.5 ps, worst slew 304.8 ps against 320 ps, clock slew 30.7 ps at TT, port skew 23.6 ps, IR 0.422% on VDD and 0.401% on VSS, DRC on 36 of 180 windows, LVS by metal trace, 24 gate-level runs, mutants 28 of 30 and 20 of 20 in control with survivors 16 and 25 of the tracker, which the bench of 3ebd798 catches: `--only lock,design,mutants` at 45218b5 gives 30 of 30 and 20 of 20, engine coverage 100% of lines and branches, 30.6 mW); `--record` renewed `runs/signoff.csv`; the lock was compared by `--only lock` in the repository's own checkout | `flit_engine_route_9`, 862e8bc |
| rx_buffer with a density cap over the crossbar column | no overflow, timing nearly met | column density 0.43 (0.53 beside it); 0 overflow on both global routes; -225.5 ps setup (TNS -55.9 ns), -52.9 ps hold, 1,043 hold cells after the tree; cap taken out again (c7d628e) | `rx_buffer_route_20`, 9e1bc37 |
| kamenz_rxp placed setup slack, SS (own paths) | no worse than -50 ps (link), -45 ps (fabric) | -0.1 ps (link), +767.4 ps (fabric) | `kamenz_rxp_place_5`, ba942bb |
| Top global route | no overflow in the bands | 0 overflow | `kamenz_rxp_place_5`, ba942bb |
| Top clock tree | skew and insertion recorded | 284.3 ps skew, mean insertion 1,042.8 ps, 6,923 hold buffers, -100.0 ps setup at one endpoint after the tree (engine views of `flit_engine_eco_1`, receive buffer estimated from its placed view) | `kamenz_rxp_route_4`, 35ebdd8 |
| Top global route of the tree | no overflow, timing nearly met | 0 overflow; with the merge hold register, -233.3 ps setup (SS, link reset to link 3's outputs) and -64.0 ps hold (FF) before repair, the merge chain at -2.7 ps (it was -393.5 ps in `kamenz_rxp_route_5`); after repair on the router's parasitics -68.7 ps setup at engine 3's link_rst_n (8 endpoints, -159.1 ps TNS) and +8.0 ps hold, an estimate not routed again | `kamenz_rxp_route_7`, 6ebc567 |
| Top global route of the tree, reset tree kept whole | no overflow, timing nearly met | 0 overflow; -105.4 ps setup (SS, merge chain to the hold register), -3,012.4 ps TNS, -58.9 ps hold (FF) before any repair after the route; the link reset reaches engine 3's pin at -13.3 ps (placement parasitics; partition views from their clock-tree databases, estimates) | `kamenz_rxp_route_8`, b571d97 |
| Top global route with repair after it | no overflow, timing nearly met | 0 overflow; after the flow's repair on the router's parasitics +2.45 ps setup (SS), +7.51 ps hold (FF), 18 slew violations (engine views of `flit_engine_route_6`, receive buffer's clock-tree views, estimates) | `kamenz_rxp_route_9`, f2e523a |
| Top detailed route | no violations | 21,075 router violations after one iteration (bounded; 19.5 minutes, 24.9 GB) | `kamenz_rxp_route_9`, f2e523a |
| Top routed timing, flow's extraction | 0 violations | -893.2 ps setup (the configuration bound from the receive buffer's cfg_width[0] across the strip to engine 3's merge slice), 2,209 setup and 896 hold violations (worst hold -22.3 ps), 57 slew violations, with the receive buffer's routed views | `kamenz_rxp_route_9`, f2e523a |
| Top routed clock tree | skew and insertion recorded | link_clk skew 377.9 ps, mean insertion 915.1 ps (SS), 201.6 ps (FF), over the top's own 7,623 registers | `kamenz_rxp_route_9`, f2e523a |
| Top scan flush, routed netlists | every chain shifts | 92 chains, 53,353 scan flops pass | `kamenz_rxp_route_9`, f2e523a |
| Top clock tree and global route, receive buffer timed | no overflow, timing nearly met | 0 overflow after 16 extra iterations (2,021,950 um); after the flow's repair -721.5 ps setup (SS, 2,150 endpoints, all under the configuration bound), -49.9 ps hold (FF, 90 endpoints), 6 slew violations; 9,490 hold cells after the tree (partition views from their clock-tree databases, estimates) | `kamenz_rxp_route_11`, 07e2766 |
| Top tree and global route with the scan-input and pin-delay fixes | no overflow, timing nearly met | receive buffer registers 21.3 ps (link) and 6.9 ps (fabric) after the top's mean, were 84.8 and 42.9 ps before it; 10,181 hold cells after the tree (hold repair bound raised to 40% of the instances after RSZ-0060); 0 overflow after 16 extra iterations; after the flow's repair -780.8 ps setup (2,140 endpoints, the configuration bound), -56.7 ps hold (43 endpoints, worst `u_rx_buffer/ahb_hsel`, whose setup slack leaves no room), 6 slew violations; estimates | `kamenz_rxp_route_12`, ba84ae4 |
| Top sign-off | SIGNOFF PASS | not finished: sign-off's own process was stopped by the kernel for memory twice (46.8 and 47.2 GB) after 26 checks. Of those, 14 passed (size, placement, design, grid, parasitics, corners, equiv, rtl, bench 16/16, power, coverage, constrained, sdc, 24 gate-level runs); failed: structure and crossings (configuration gaps, now listed; `--only structure,crossings` passes both), electrical, slack, macros (the receive buffer's LEF), clocks, IR drop (24.0% on VDD); open: exceptions (tool row). LVS, DRC, routing and mutants were started one by one with `--only` (LVS alone was stopped by the kernel the same way at 46.6 GB, the tool row `kamenz_rxp:lvs`; `--only routing`: 3,336 shorts, no open net of 54,024; `--only drc,mutants`: mutants pass (the same four survivors), and the DRC deck had checked 54 of its 400 windows of the top's GDS after 14 minutes, with no result when this was written) | `kamenz_rxp_route_9`, f2e523a |
| Partition pins at the top | within the partition budgets | every engine output met (engine 3 +162.2 ps, was -238.3 ps), receive buffer -88.6 ps (inputs) and -45.4 ps (outputs), engine 3 link_rst_n -65.2 ps (estimates, receive buffer view without a clock tree) | `kamenz_rxp_route_7`, 6ebc567 |
| Flat timing across the levels | 0 at sign-off | -536.8 ps setup (func and shift, SS; the configuration bound from the receive buffer to engine 3's merge slice), -104.0 ps hold (FF; the receive buffer's queue pointers), every level routed with its own extraction (the receive buffer's and the top's routes unconverged first passes) | `flat_timing_route_1`, 8bf7745 |
| Outline | 5:1 strip | 999.0 x 199.8 um | `kamenz_rxp_place_5`, ba942bb |

## Status

Closed:
- Specification, interface, integration notes and design review in `doc/`. All findings of the review of the departures (AR-1 to AR-7) and the integration finding AR-8 are fixed; AR-3 and AR-4 wait for flat timing on routed levels as their covering run.
- Protocol model checks (`make model`): the message model, the window pipeline at x16, x8 and x4, and the credit-queue flush, each with seeded faults that must be caught.
- Full RTL of every unit and all 32 macros at full size. The twelve testbench runs pass on it. The return merge is a chain of kept stages, one per engine and 65-bit slice, each with its own copy of the engine's owner bit, registered once between engines 2 and 1 (6ebc567, called for by the -393.5 ps of `kamenz_rxp_route_5`).
- RTL freeze is declared at commit 6ebc567 (specification section 1), with the outline of 999.0 x 199.8 um stated in section 14.1 and bounded as a goal on die_area_um2. Later RTL changes need a reason from a report, a review or a failing test in their commit message.
- Two RTL faults seen at the ports are mended in 8619e22. A fabric reset no longer loads the configuration defaults when the link-reset status first arrives after it: a fabric reset that finds the link domain running keeps WIDTH, REPLAY_THRESHOLD and QSPLIT, and the defaults load only while the status is set during the reset itself (as at power-on), so no field changes after software's read-back or while LINK_ENABLE is 1 (specification section 12.3, interface sections 5.2 and 7, integration notes section 5). The sequence tracker's free-entry count now follows the entry rule of specification section 8, so an in-order NOP or a bypassed flit holds its entry until the release pointer passes it and the NAK-or-replay choice counts it. The bench checks both (`fabric_reset` with `+test=config_hold`, `window_full` with `+test=nak_room`): they fail on the RTL of 727222c and pass on 8619e22, and all twelve runs pass on e2be655.
- Milestone "trial netlist": every level is placed within the placed timing targets (`flit_engine` +1.5 ps in CI placement, `rx_buffer` +0.1 ps and -4.4 ps in `rx_buffer_place_10`, the top's own paths -0.1 ps and +767.4 ps in `kamenz_rxp_place_5`), and the top routes globally without overflow in its bands.
- `flit_engine` is routed to GDS with zero router violations (`flit_engine_route_5`), rebuilt with the corrected scan restitch, whose chains keep every functional driver. Its repairs keep a slew and setup margin for the growth of routed wires.
- The ECO stage (`make eco-flit_engine`) repairs a routed level on its extracted parasitics with buffering, legalizes only the changed cells, keeps the wires of cells swapped in place to another threshold voltage and reroutes only the touched nets. It adds a buffer at each scan port that lacks one and renames nets that keep a moved scan_out port's name. On the database of `flit_engine_route_5` it took setup from -21.6 ps to +9.7 ps and 24 slew violations to none, with zero router violations (`flit_engine_eco_3`). The engine's sign-off run of that database passes timing (setup +9.7 ps, hold +8.3 ps), DRC, LVS trace, routing, clocks, crossings, equivalence, structure, electrical, power, the 24 gate-level runs, the RTL comparison, bench, mutants and coverage; its only measured miss is the IR drop.
- The testbench arms its checks and the RTL assertions once the power-on reset of both domains is released, so the gate-level runs from random and all-ones starts pass on the synthesized netlist of every level (`flit_engine_gatesim_1`).
- Constraints for both modes at every level. The func mode cuts setup at the top's scan ports, which carry data only in the shift mode; the floorplan check holds each scan_in port to its chain's first scan input and every scan enable to scan_en, and fails on the committed case `scan_port_reach`.
- Scan chains of every level are stitched again by clock leaf once the tree is built (specification section 14.7); the engine needed 36 hold cells after its tree. The global-route hooks of the receive buffer and the top rename nets that the restitch leaves with a moved scan_out port's name and buffer scan ports without a buffer, as the engine's ECO does. The engine's routed netlist passes the scan flush (16 chains of 546 flops, `flit_engine_eco_3` and `flit_engine_route_6`).
- Own checks of the targets that `signoff` does not measure (`make targets`, `make reset-x`, `make scan-shift-LEVEL`), each seen to fail on a committed bad input; the scan flush passes through all 92 chains of `kamenz_rxp_place_5`. Flat timing (`make flat-timing`, four sessions of mode and corner) and the IR-drop feed points of every level (`make power-sources`, from the top's bump sites) are written; flat timing fails on each of five committed bad inputs (`make flat-timing-test`).
- CI on a clean checkout (`make ci`), 12 passed, 0 failed on clean clones of commits b35c2fc, 421bcf7, 9fd935d, 46263a6, 6385613, b571d97, fe55c77, 8bf7745, 662267e, 50ba6ad and a9c55ca, coverage among them.
- `flit_engine` is signed off again with the tracker's mend (8619e22): `signoff run` ends SIGNOFF PASS with 25 checks passed on the database of the fourth ECO round of `flit_engine_route_9` (commit 862e8bc; setup +1.7 ps, hold +8.5 ps). The level was built from synthesis (e453872). Its flow's incremental route after the global-route repairs stopped on GRT-0116, so the engine now repairs on the first global route's parasitics and routes again in full, and it routed with 0 violations (83 minutes, 21.1 GB) at -100.2 ps setup. The first ECO round's route stopped twice on DRT-1231 and ended with 3,650 violations, which the second round routed to none, at -35.7 ps setup at 25 check-tree registers captured on the gated `stage_clk` 49.9 ps before their launch register's leaf, and 2 slew pins over the limit. The setup repair had read those paths as met on the placement estimates of the nets that it resized, which the routed wires did not keep, so the third and fourth rounds (`flow/flit_engine/eco_skew.tcl`) capture such registers later instead: each one's clock pin goes behind a chain of buffers on its own leaf, bounded by the setup of the paths that it launches and the hold at its D input. The later edges moved hold misses to the registers' scan inputs (up to -36.9 ps), which that bound did not read and the rounds' hold repair mended with 20 hold cells. The third round left one endpoint at -2.9 ps that had not failed before, so the fourth takes every register below +5 ps. The engine's draw of mutants left two survivors in the tracker (16, release_blocked stuck at 0, and 25, one bit of the skip_taken update inverted). Since 3ebd798 the bench catches both on RTL copies with the change made by hand: `window_full` with `+test=nak_room` tests the free entries exactly at and one below REPLAY_THRESHOLD at x8 and x16 (8 errors on survivor 25), and `window_full` brings an in-order flit to the pins within the hold of a release after E jumps (1 error on survivor 16, whose release comes two cycles early). The tool's mutant check on that bench (`signoff run signoff/flit_engine.toml --only lock,design,mutants` at 45218b5, 76 minutes) catches 30 of 30 and 20 of 20 in control, 16 and 25 by `window_full`.

Open (misses of the checks that CI runs, and the partition-pin budgets, stand in `signoff/pending` with their figures):
- Milestone "first full pass" is not closed. Every level has had a routed database, GDS and a full `signoff run` (`flit_engine_route_6` and its rebuild `flit_engine_route_7`, `rx_buffer_route_12`, `kamenz_rxp_route_9`), but the receive buffer's and the top's detailed routes were bounded (three and one iterations) and ended with 73,415 and 21,075 router violations, and the top's full run did not finish: sign-off's own process was stopped by the kernel for memory twice (46.8 and 47.2 GB) after 26 of its checks had run. Since then the receive buffer was widened to 248.4 um (fddf685) so that its band holds fewer cells; at that width it has no routed database yet, because its global route did not converge (`rx_buffer_route_14`), and the top has been rebuilt only to global route on both partitions' clock-tree views (`kamenz_rxp_route_11` and `kamenz_rxp_route_12`).
- The receive buffer (`rx_buffer_route_12`, f2e523a) was routed from the global route of `rx_buffer_route_11` with its detailed route bounded at three iterations (`flow/rx_buffer/detail_route.mk`): 121,022, 76,177 and 73,415 violations, 90% of them on M2 to M4 in the logic band between the macro rows, where the classifier, crossbar and credit write banks stand; the band's density is the cause found, and the level is 12% over its size bound. Its GDS and routed views were written (the views with a clock-only SDC of their own, c6dedfd), and its first full sign-off ends SIGNOFF FAIL with 16 checks passed; the misses (routing, DRC, LVS shorts, setup -385.4 ps, hold -104.0 ps, 2,072 slew pins, IR 1.72% on a route with VDD and VSS shorted, size) stand in `signoff/pending`. The configuration lacked crossing entries and the lists of constant and unread ports, which it now has (63f21e7, 55f797f); one scan chain still ends on a synchronizer's first stage, which the corrected restitch (63f21e7) removes when the level is built again from its tree. The rtl comparison reads 13 outputs and 2,495 registers different from the RTL while equiv and the 24 gate-level runs pass; in its point list the registers of the two-dimensional arrays (crossbar credits, credit release, status counters) stand under one flattened word index in the netlist, so 468 RTL and 313 netlist registers find no partner and what they feed compares as different (`rx_buffer:rtl:*`); whether the comparison or the naming is at fault is not settled. The earlier question of the second global route's long wires (`rx_buffer_route_11`) is not settled.
- The receive buffer at 248.4 um: the placer's routability mode inflated cells on its own congestion estimate and doubled the placed wirelength (`rx_buffer_route_13`: 1,497k against 865k um, -179.5 ps after placement, 57,765 tracks of global-route overflow), so it is off (0e82038). Without it the level places at +0.141 ps and 50% of the free core, and after the tree reads -4.8 ps with 297 hold cells (`rx_buffer_route_14`), but the global route kept 1,271 to 2,588 tracks of horizontal overflow through 50 extra iterations and a second round, in a column over the east half of the credit row (the eastern banks' read data on M6, the only horizontal layer over the macros, towards the read side and the crossbar pins on the east edge) and below the window row's middle (classifier, merged beat and window read data). A lower placement density made it worse, and a placement blockage over the east strip pushed the crossbar output registers away from their pins (-65.0 ps, legalization failed, `rx_buffer_route_15`) and was taken out again (4746556). A count of the nets across vertical cut lines on that run's tree showed up to 3,920 nets across the middle, a third of them the credit banks' own: the banks stood under the repack crossbar, which deals each the whole beat, far from their macros at the west end, and their read data ran 150 um on average to the east edge. With the credit row moved 12 um short of the east end (380af5d, `rx_buffer_route_16`) the placed wirelength fell by 8% and the global route's overflow to 2 tracks after 50 extra iterations, but not to zero: the router's second round (after it took the non-default rule off a clock net) ended at 7 tracks and its third rose again to 359, when the run was stopped, over the window row's west middle, and setup after the tree fell to -39.6 ps. With M6 no longer derated (2104e5d, `rx_buffer_route_17`) the horizontal overflow over the window row went, and what stayed was vertical at the mouths of the two window pin channels nearest the classifier; with the window channels 5 um wide, as the credit channels (1422865, `rx_buffer_route_18`), both global routes end without overflow after 14 extra iterations. The repairs on the global route leave -80.2 ps setup and -11.7 ps hold (worst at the AHB read data register, clocked 136.8 ps before the mean arrival from which the AHB input budget counts, and at the repack crossbar's bank arrivals, launched 70.9 ps after their capture), and the first detailed route at this width converged (2,819 violations after its 6th iteration, each iteration from the 3rd cutting the count by a quarter to a half) until the kernel stopped it for memory in its 7th. Its restart was lost with the machine's build folder; the level was built again from synthesis (`rx_buffer_route_19`), which repeated every figure to the global route and the detailed route's counts to its 6th iteration, and went on to 300 violations after its 14th, each iteration from the 11th slower and cutting the count by a fifth or less; it had not ended when this state was written. The router's report after the 10th iteration puts 494 of its 791 violations between x = 100 and 125 um in the logic band (M2 to M4), below the middle of the window row, where the classifier and the repack crossbar stand; a density bound or padding over that column is the next change to judge. The ECO stage for the level (`flow/rx_buffer/eco.tcl`, cde1161) adds tie cells beside the loads of the four shared tie nets and repairs on the routed extraction; since 0579141 it first moves the clock pins of early-clocked capture registers to a nearby later leaf of the same tree where their own launch paths have room (useful skew: on the global route of `rx_buffer_route_19` with placement parasitics 69 pins moved and TNS went from -1,881.5 to -830.5 ps, the AHB read-data registers from a leaf at 476 ps to the other read-data bits' leaf at 548 ps). It has not yet run on a routed database. The level is not routed at this width. With the mended register block (8619e22) the level was built again with the cell density over that column capped at 80% of the target during global placement (`rx_buffer_route_20`, 9e1bc37): the column's density fell from about 0.53 to 0.43 and both global routes ended without overflow, but setup at the global route fell to -225.5 ps (TNS -55.9 ns) and hold to -52.9 ps, against -80.2 ps and -11.7 ps in `rx_buffer_route_19`, because the crossbar's registers moved away from the banks they drive and 1,043 hold cells were needed after the tree (129 before). Its detailed route was not run. The cap is therefore not kept as it stands; the next change over the column must keep the crossbar's registers beside their banks. Offering the global router fewer M2 to M4 tracks over the column instead (`rx_buffer_route_21`, 10fafb6) left 4,701 and 4,459 tracks of overflow after 10 and 20 extra iterations, nearly all in the column, whose wires mostly end there; it was stopped and taken out. Since 031f536 the cells of the column keep two free sites on their right from detailed placement through the clock tree, and the global-route stage keeps the free sites that each cell has (0912587), so that the cells stay where global placement put them and no two of them abut (`rx_buffer_route_22`: -5.2 ps after detailed placement, -30.3 ps after the tree with 1,164 hold cells, and the first global route without overflow after some 22 extra iterations (1,253,417 um) in a first try that then stopped on the stage's placement check; then both global routes without overflow, -160.6 ps setup and -30.9 ps hold after the repairs; its detailed route, at 82,502 and 36,502 violations after iterations 0 and 1 as route_19 was, had not ended when this state was written).
- The top (`kamenz_rxp_route_9`, f2e523a) was placed, clock-tree built and routed on the engine's routed views and the receive buffer's clock-tree views. With the flow's repair after the global route its global route meets setup (+2.45 ps) and hold (+7.51 ps); the detailed route was bounded at one iteration (21,075 violations in 19.5 minutes). With the receive buffer's routed views the final report reads -893.2 ps, in the configuration bound from the receive buffer's cfg_width pins across the strip, which the repairs never saw since they set the receive buffer's arcs aside. A delay buffer and its output net shared one name in the top's clock-tree hook, which made the routed netlist unreadable to sign-off; the hook now names the nets apart (158c8ee), and the 37 nets of this database were renamed the same way before sign-off. Its sign-off run did not finish (see the table above and `kamenz_rxp_route_9`), and its misses stand in `signoff/pending`.
- The top with the receive buffer timed in its repairs (`kamenz_rxp_route_10` to `12`, BUFFER_ASIDE=0, 77c773d): setup repair with the reset trunk kept whole stopped on ODB-0373 and now runs with the trunk free and hold repair with it kept (9dba079); a scan input on the trunk gets a buffer of its own (aa77ee2); the receive buffer's pins get delay buffers when its registers come before the top's mean (b28dfd3); hold repair may insert up to 40% of the instances (ba84ae4). The global route has no overflow, but setup ends at -780.8 ps after the flow's repair, all of it the configuration bound from the receive buffer's cfg_* pins: the view's arc to cfg_width[0] carries 758.9 ps, of which 150 ps is the receive buffer's own data path and the rest its fabric-tree insertion, which the bound's -ignore_clock_latency cannot strip from a view, and the top's own 757.7 ps exceed its 600 ps share (specification section 15). Hold ends at -56.7 ps at the AHB select input, whose setup slack leaves no room for a delay cell. The band rails' via-stack rule (one stack in two and each rail's end stacks) took the own IR estimate from 138 mV to 27.8 mV, still over 15.75 mV (`kamenz_rxp_route_10`).
- The top's partition pins, by flat timing on the routed levels (`flat_timing_route_1`): the receive buffer's configuration outputs miss the 1,000 ps bound by up to 536.8 ps at engine 3's merge slice, and the engines' replay_threshold inputs from them by 104.4 ps (engine 2) and 232.3 ps (engine 3); the receive buffer's status-event inputs miss setup by 126.3 ps and its merge-beat inputs hold by 73.2 ps; engine 3's outputs miss by 8.2 ps. The configuration fields fan out from the east end to every engine within one bound, which the placement of their registers (specification section 11) has not yet met. These figures were taken with the top's constraints bounding the crossing at 1,000 ps; since a9c55ca they bound it at 909 ps, as the specification's table of crossings and its configuration lock (sections 11 and 12.3) give, so the miss grows by 91 ps at the top's next build. Since e8285c8, WIDTH crosses into a link-clock register in each beat gather, in the return merge beside the slot owner and in the link outputs, decoded after it (specification section 11), as the engines already registered both fields at their pins; the bound then ends in a register and the decoded width's fan-out has a whole link period. The bench (16 of 16), coverage (100% of lines, 99.8% of branches) and mutants (29 of 30, 17 of 20 in control, the same survivors) gave the same figures on that RTL (`signoff run signoff/kamenz_rxp.toml --only lock,design,bench` and `--only mutants,coverage`), and the four-state reset simulation passes; no level has been built from it yet.
- Flat timing ran on the routed levels for the first time (`flat_timing_route_1`): -536.8 ps setup and -104.0 ps hold in both modes (`flat_timing`). It accepts a tie cell's partially annotated net, since none is timed through it (8bf7745); its five bad-input cases, run again on the routed levels after that change, each fail as they must (`make flat-timing-test FLAT_STAGE=6_final`). The own target checks pass on the routed databases (utilization 50.57% and 51.25%, SLVT 0.00%, widest channel 5.40 um, outline 5.0000:1), and the reset simulation passes (RESET_X PASS over 413 link and 454 fabric cycles). The scan flush passes through all 92 chains of the top's routed netlist with the partitions' routed netlists (53,353 scan flops, SCAN_SHIFT PASS, `kamenz_rxp_route_9`).
- The receive buffer is over the size check's 1.5 times its ceiling (60,734 cells without buffers against 54,000).
- The top's early run counts none of the configuration bound's 2,117 endpoints as covered when the bound is written through the receive buffer's cfg pins; the same bound written from its clock pin is counted. This is listed as a tool fault (`kamenz_rxp:exceptions:paths`), tried again with signoff 1.6d (last on the placement of `kamenz_rxp_route_11`, same result), and the flow's timer, which applies the bound to the same 2,117 endpoints, stands in.
- The locked goal `bench_x16_latency_cycles <= 20` is measured at the crossbar port, because a class-buffer write cannot be seen from the ports. That figure includes the clock crossing and the read side and is 28.89; the specified pin-to-class-buffer latency is 15 to 17 cycles by count of the RTL's stages. The merge hold register lies off the x16 path and left it unchanged.
- The x4 rate prints 8.05 against 8, within the run's tolerance on every link.
- Mutant survivors and the reasoning for each are listed in specification section 19.2; one branch of `status_counters.sv` cannot be reached from any input (its flag is cleared only by the reset that also clears the request).
- The twelve testbench runs took 36.1 s in the clean-clone CI of b35c2fc and 40.5 s in the engine's sign-off run on a loaded machine, against the 40 s aim.
- The checks added in e2be655's bench have these known limits. The RSP fill of `config_hold` does not fail on the old RTL by itself, because the register read-backs fail first and the run brings the link up again (a copy without the second bring-up showed the overrun). The exact order of the second case (read-back matching, defaults after it) occurs only when software starts at once after the reset; with later starts the old RTL fails in the read-back instead. The boundary of a fabric reset just long enough for the link-reset status to arrive during it is not tested, and there either outcome is legal. The two checks added about 7% to the bench's run time (best of four serial runs of the two runs), which was not measured on a clean machine.
- The reference model drops an in-order PAYLOAD flit only when it arrives less than 12 cycles after E passed the stored flit on its entry, while at x16 the release timing of specification section 9 keeps the entry held for up to 15 cycles. The new in-order case of `window_full` therefore turns off the model's exact checks until the next link reset and judges the replay requests itself; the model was not changed.
- One case of the configuration lock remains (specification section 12.3): a fabric reset that begins while the link-reset status still reads set after a link_rst_n pulse loads the defaults while the link domain runs for up to three link cycles, until the cleared LINK_ENABLE resets it again. It was so before 8619e22 and is not mended.
- The shared scan restitch still leaves a moved scan_out port's name on the old net; each level's later hook renames it. The shared restitch changed in 63f21e7 (chain ends off synchronizer first stages), so the next build of every level, the engine too, starts again at its tree.
- Every make target that runs after a stamp check redoes the route stage's final report once (about 8 minutes), because the check dates the results again but not the flow's logs.
- The detailed routers need most of the machine's 47 GB: 24.9 GB for the top's first pass (`kamenz_rxp_route_9`), 32.8 GB for the engine's route and 22 GB for its ECO (`flit_engine_route_6`), 24.8 GB for the ECO's second round (`flit_engine_eco_4`), and 30.7 GB for the receive buffer's (`rx_buffer_route_12`), 34.5 GB at 12 threads (`rx_buffer_route_18`). No two of them run side by side, and nothing else of size beside them: the CI run's two syntheses (5.7 GB each) beside the receive buffer's router left under 1.2 GB, and the kernel stopped the router (`rx_buffer_route_18`). `signoff run` on the top needs more than the machine has (stopped by the kernel at 47.2 GB of its own), and flat timing was stopped twice for memory while it ran. The top's LVS tool row (`kamenz_rxp:lvs`) was not tried again in this pass, since the top has no GDS at the receive buffer's new width.

Signed off: `flit_engine` with the RTL of 8619e22 (SIGNOFF PASS, `flit_engine_route_9` after its fourth ECO round, commit 862e8bc; earlier RTL: `flit_engine_eco_4`, 1d3dc28). Not signed off: `rx_buffer` (not routed at its new width) and `kamenz_rxp`.

## Test command

```
make ci
```

`make ci` runs, on a clean checkout: `signoff run` on the top level for the lock, the design file, the twelve testbench runs and the mutants, and for line and branch coverage; the Verilator lint of the whole design; the lock and design checks of both partitions; the flow of `flit_engine` through placement with its constraint, macro and supply checks; `signoff run --early` on every level (the placed engine, the synthesized netlists of the others); and the floorplan and scan-target check. It ends with a line `N passed, N failed`, and took 17 minutes on a clean clone of commit 8bf7745 and 15 minutes on one of 662267e and 13 minutes on one of 50ba6ad and 16 minutes on one of a9c55ca and 40 minutes on one of 8a08f79, beside a global route and a sign-off run (12 passed, 0 failed each), on a 15-core machine that was running other flows.

Other entry points: `make model` (protocol model checks, outside CI), `make lint`, the flow stages `make synth-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `eco-flit_engine` (the ECO stage on the routed engine, in four rounds), `views-LEVEL` and `signoff-LEVEL` (with `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`), the own checks `make targets-test`, `reset-x-test` and `scan-shift-test`, and `make signoff`, which builds every level to GDS and runs `signoff` and the own checks (hours, outside CI; its flat-timing step fails until every level is routed).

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
