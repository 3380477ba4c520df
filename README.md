# Kamenz-RXP

Kamenz-RXP is the x16 CXL flit-mode receive port of a 256-lane memory-fabric switch, on ASAP7 at a 1.0 GHz link clock. It takes sixteen deskewed lanes of 64 bits per cycle from the PHY and runs them as one x16, two x8 or four x4 links. Each 256-byte flit is corrected (three interleaved single-byte-correcting codewords), CRC-checked and sequence-tracked with selective NAK. Good flits behind a bad one wait in a 32-flit replay window, and protocol slots are repacked into per-link, per-class credit buffers that the switch crossbar drains on a 1.1 GHz fabric clock. The top level `kamenz_rxp` holds the lane interface, unstripe, return merge and reset synchronizers; the partition `flit_engine` is placed four times; the partition `rx_buffer` holds the 32 register-file macros and the AHB-Lite register block.

![Placed top level, run kamenz_rxp_place_5](runs/images/kamenz_rxp_place_5_placed.png)

The placed top level (999.0 x 199.8 um, run `kamenz_rxp_place_5`): engines 3 to 0 from west to east between the south and north bands, the receive buffer at the east end.

## Targets and results

The table compares the specification's targets with the latest measured figures. Bench, mutant and coverage figures come from `signoff run signoff/kamenz_rxp.toml` (`--only lock,design,bench,mutants` and `--only coverage`) in the clean-checkout run of `make ci` on commit b35c2fc, which holds the RTL and testbench of this state. Layout figures come from the runs recorded in `runs/`, and the engine's sign-off figures also stand in `runs/signoff.csv`, which `signoff run --record` writes. Every figure before detailed routing has ideal clocks and placement parasitics and is an estimate. The engine holds no register file; every layout figure of the receive buffer and the top rests on the register files' abstract views and is an estimate too.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| x16 sustained rate | at most 2 link cycles per flit | 2.00 | `+test=workload`, b35c2fc |
| x8 sustained rate | 4 link cycles per flit per link | 3.99 | `+test=x8_stream`, b35c2fc |
| x4 sustained rate | at most 8 link cycles per flit per link | 8.05 (every link within its tolerance of 8) | `+test=x4_phases`, b35c2fc |
| x16 latency, pins to class buffer | at most 20 link cycles | 15 to 17 by count of RTL stages (not measured) | specification section 13 |
| x16 latency, pins to crossbar port | (the locked goal's figure) at most 20 | 28.89 | `+test=workload`, b35c2fc |
| Testbench | every run passes on the RTL | 12 of 12 | b35c2fc |
| Gate-level runs, synthesized netlists | every run passes from three random starts and all ones | 12 of 12 items (48 simulations) at each level | `flit_engine_gatesim_1`, 454b114 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 17 of 20 in control (85%) | b35c2fc |
| Code coverage | 90% of lines and branches | 100% of lines, 99.8% of branches (the one missed branch cannot be reached) | b35c2fc |
| flit_engine cells | 22,000 planned, 44,000 ceiling | 45,472 | `flit_engine_route_4`, 1aa3c44 |
| rx_buffer cells | 18,000 planned, 36,000 ceiling | 66,268 (60,734 without buffers) | `rx_buffer_place_10`, e11313f |
| kamenz_rxp own cells | 14,000 planned, 28,000 ceiling | 21,242 | synthesis in CI, 564fc95 |
| flit_engine placed setup slack, SS | no worse than -50 ps | +1.5 ps | CI placement, 564fc95 |
| flit_engine hold cells after the tree (DR-11) | recorded | 32 (own grid; 36 in `flit_engine_route_5`) | `flit_engine_route_6`, 831ad51 |
| flit_engine global route | no overflow | 0 overflow, setup +41.2 ps | `flit_engine_route_6`, 831ad51 |
| flit_engine detailed route | no violations | 0 router violations after eight iterations (72.9 minutes on 6 threads, 32.8 GB) | `flit_engine_route_6`, 831ad51 |
| flit_engine routed timing, SS, flow's extraction | 0 violations | -18.7 ps setup (10 endpoints), 13 slew violations, hold +2.6 ps (FF) | `flit_engine_route_6`, 831ad51 |
| flit_engine ECO on the routed database | setup met, no slew violation | -2.8 ps setup (3 endpoints), 9 slew violations (SS), hold +15.7 ps (SS) and +8.6 ps (FF); its detailed route stopped twice on DRT-1231 and ended with 441 router violations (the kit's DRC deck passes). On the shared grid (`flit_engine_eco_3`, a20c7f2): +9.7 ps, no slew violation, 0 router violations | `flit_engine_route_6`, 831ad51 |
| flit_engine sign-off | SIGNOFF PASS | SIGNOFF OPEN, 22 checks passed: IR drop, DRC, LVS, routing, equivalence, structure, crossings, power, bench 15/15, the 24 gate-level runs, the RTL comparison, mutants and coverage pass; open: setup -2.8 ps at 3 endpoints, 9 pins over the slew limit, 4 clock pins over the clock-slew limit at TT (the ECO's misses, on the pending list). Run with `--record`, which renewed `runs/signoff.csv` | `flit_engine_route_6`, 831ad51 (pending list of c67f836) |
| flit_engine IR drop, static, SS | at most 0.5% per rail (the partition's share of 3%) | 0.341% on VDD (2.15 mV), 0.352% on VSS (2.22 mV) with the engine's own grid (0.554% and 0.552% on the shared grid, `flit_engine_eco_3`) | `flit_engine_route_6`, 831ad51 |
| flit_engine power, SS | recorded | 29.1 mW with the workload's activity | `flit_engine_route_6`, 831ad51 |
| flit_engine routed clock tree | skew and insertion recorded | link_clk skew 72.2 ps, mean insertion 325.8 ps (SS); 53.6 ps, 183.8 ps (FF), over 8,740 registers, extracted parasitics | `flit_engine_route_6`, 831ad51 |
| flit_engine scan flush, routed netlist | every chain shifts | 16 chains of 546 flops pass | `flit_engine_route_6`, 831ad51 (and `flit_engine_eco_3`) |
| rx_buffer placed setup slack, SS | no worse than -50 ps (link), -45 ps (fabric) | +0.1 ps (link), -4.4 ps (fabric) | `rx_buffer_place_10`, e11313f |
| rx_buffer clock tree | skew and insertion recorded | link_clk -13.3 ps after the tree (32 repack-crossbar endpoints), fabric_clk -0.3 ps, hold +5.1/+8.4 ps at FF with 70 delay cells; macro clock arrivals -40.0 to +97.2 ps from the registers' mean (placement parasitics) | `rx_buffer_route_6`, 98737a0 |
| rx_buffer global route | no overflow | 0 overflow after 19 extra iterations, with the M5 strap gaps over the window macros' pin ends and rows kept out of the pin channels (repair after global route not finished) | `rx_buffer_route_6`, 98737a0 |
| rx_buffer global route of the tree, new hook | no overflow, timing nearly met | 0 overflow after 17 extra iterations; without the repair passes -196.4 ps setup, -197.3 ps hold, 1,220 slew violations | `rx_buffer_route_7`, 3f04386 |
| rx_buffer global route, repair and second route, new grid | no overflow, timing nearly met | 0 overflow on both routes; repair on the first route's parasitics to -49.7 ps setup at 53 endpoints; on the second route's parasitics -246.7 ps setup, -178.4 ps hold and 1,144 slew violations (placement parasitics on the same database: -44.1 ps, -66.2 ps, 2) | `rx_buffer_route_11`, 831ad51 |
| kamenz_rxp placed setup slack, SS (own paths) | no worse than -50 ps (link), -45 ps (fabric) | -0.1 ps (link), +767.4 ps (fabric) | `kamenz_rxp_place_5`, ba942bb |
| Top global route | no overflow in the bands | 0 overflow | `kamenz_rxp_place_5`, ba942bb |
| Top clock tree | skew and insertion recorded | 284.3 ps skew, mean insertion 1,042.8 ps, 6,923 hold buffers, -100.0 ps setup at one endpoint after the tree (engine views of `flit_engine_eco_1`, receive buffer estimated from its placed view) | `kamenz_rxp_route_4`, 35ebdd8 |
| Top global route of the tree | no overflow, timing nearly met | 0 overflow; with the merge hold register, -233.3 ps setup (SS, link reset to link 3's outputs) and -64.0 ps hold (FF) before repair, the merge chain at -2.7 ps (it was -393.5 ps in `kamenz_rxp_route_5`); after repair on the router's parasitics -68.7 ps setup at engine 3's link_rst_n (8 endpoints, -159.1 ps TNS) and +8.0 ps hold, an estimate not routed again | `kamenz_rxp_route_7`, 6ebc567 |
| Top global route of the tree, reset tree kept whole | no overflow, timing nearly met | 0 overflow; -105.4 ps setup (SS, merge chain to the hold register), -3,012.4 ps TNS, -58.9 ps hold (FF) before any repair after the route; the link reset reaches engine 3's pin at -13.3 ps (placement parasitics; partition views from their clock-tree databases, estimates) | `kamenz_rxp_route_8`, b571d97 |
| Top detailed route | no violations | not routed: stopped after the first iteration with 18,936 violations (60 minutes on 8 threads, 24.2 GB) | `kamenz_rxp_route_6`, 2156721 |
| Partition pins at the top | within the partition budgets | every engine output met (engine 3 +162.2 ps, was -238.3 ps), receive buffer -88.6 ps (inputs) and -45.4 ps (outputs), engine 3 link_rst_n -65.2 ps (estimates, receive buffer view without a clock tree) | `kamenz_rxp_route_7`, 6ebc567 |
| Flat timing across the levels | 0 at sign-off | -2,402.0 ps setup (func, SS), +1.6 ps hold (FF), on placed levels with placement-estimate parasitics | `flat_timing_place_1`, 2f7841c |
| Outline | 5:1 strip | 999.0 x 199.8 um | `kamenz_rxp_place_5`, ba942bb |

## Status

Closed:
- Specification, interface, integration notes and design review in `doc/`. All findings of the review of the departures (AR-1 to AR-7) and the integration finding AR-8 are fixed; AR-3 and AR-4 wait for flat timing on routed levels as their covering run.
- Protocol model checks (`make model`): the message model, the window pipeline at x16, x8 and x4, and the credit-queue flush, each with seeded faults that must be caught.
- Full RTL of every unit and all 32 macros at full size. The twelve testbench runs pass on it. The return merge is a chain of kept stages, one per engine and 65-bit slice, each with its own copy of the engine's owner bit, registered once between engines 2 and 1 (6ebc567, called for by the -393.5 ps of `kamenz_rxp_route_5`).
- RTL freeze is declared at commit 6ebc567 (specification section 1), with the outline of 999.0 x 199.8 um stated in section 14.1 and bounded as a goal on die_area_um2. Later RTL changes need a reason from a report, a review or a failing test in their commit message.
- Milestone "trial netlist": every level is placed within the placed timing targets (`flit_engine` +1.5 ps in CI placement, `rx_buffer` +0.1 ps and -4.4 ps in `rx_buffer_place_10`, the top's own paths -0.1 ps and +767.4 ps in `kamenz_rxp_place_5`), and the top routes globally without overflow in its bands.
- `flit_engine` is routed to GDS with zero router violations (`flit_engine_route_5`), rebuilt with the corrected scan restitch, whose chains keep every functional driver. Its repairs keep a slew and setup margin for the growth of routed wires.
- The ECO stage (`make eco-flit_engine`) repairs a routed level on its extracted parasitics with buffering, legalizes only the changed cells, keeps the wires of cells swapped in place to another threshold voltage and reroutes only the touched nets. It adds a buffer at each scan port that lacks one and renames nets that keep a moved scan_out port's name. On the database of `flit_engine_route_5` it took setup from -21.6 ps to +9.7 ps and 24 slew violations to none, with zero router violations (`flit_engine_eco_3`). The engine's sign-off run of that database passes timing (setup +9.7 ps, hold +8.3 ps), DRC, LVS trace, routing, clocks, crossings, equivalence, structure, electrical, power, the 24 gate-level runs, the RTL comparison, bench, mutants and coverage; its only measured miss is the IR drop.
- The testbench arms its checks and the RTL assertions once the power-on reset of both domains is released, so the gate-level runs from random and all-ones starts pass on the synthesized netlist of every level (`flit_engine_gatesim_1`).
- Constraints for both modes at every level. The func mode cuts setup at the top's scan ports, which carry data only in the shift mode; the floorplan check holds each scan_in port to its chain's first scan input and every scan enable to scan_en, and fails on the committed case `scan_port_reach`.
- Scan chains of every level are stitched again by clock leaf once the tree is built (specification section 14.7); the engine needed 36 hold cells after its tree. The global-route hooks of the receive buffer and the top rename nets that the restitch leaves with a moved scan_out port's name and buffer scan ports without a buffer, as the engine's ECO does. The engine's routed netlist passes the scan flush (16 chains of 546 flops, `flit_engine_eco_3` and `flit_engine_route_6`).
- Own checks of the targets that `signoff` does not measure (`make targets`, `make reset-x`, `make scan-shift-LEVEL`), each seen to fail on a committed bad input; the scan flush passes through all 92 chains of `kamenz_rxp_place_5`. Flat timing (`make flat-timing`, four sessions of mode and corner) and the IR-drop feed points of every level (`make power-sources`, from the top's bump sites) are written; flat timing fails on each of five committed bad inputs (`make flat-timing-test`).
- CI on a clean checkout (`make ci`), 12 passed, 0 failed on clean clones of commits b35c2fc, 421bcf7, 9fd935d, 46263a6, 6385613, b571d97 and fe55c77, coverage among them.

Open (misses of the checks that CI runs, and the partition-pin budgets, stand in `signoff/pending` with their figures):
- Milestone "first full pass" is not closed. Only the engine has a routed database, GDS and a full `signoff run`.
- `flit_engine`, rebuilt with its own power grid (`flit_engine_route_6`, M5 straps 0.216 um wide): the static IR drop now passes at 0.341% on VDD and 0.352% on VSS against the 0.5% share (it read 0.554% and 0.552% on the shared grid in `flit_engine_eco_3`, whose sign-off ended SIGNOFF OPEN on that miss alone). The rebuild routes with zero router violations (-18.7 ps setup before the ECO), but its ECO's detailed route stopped twice on DRT-1231 (a pin without access point), routed a third time after destroying the named nets' wires, and ended with 441 router violations, 195 of them against the supply nets; the kit's DRC deck and sign-off's routing check pass it. Its sign-off run with `--record` ends SIGNOFF OPEN with 22 checks passed; the open ones are the ECO's misses: setup -2.8 ps at 3 endpoints, 9 pins over the slew limit and 4 clock pins over the clock-slew limit at TT (`flit_engine:slack:setup/*`, `flit_engine:electrical:slew/*`, `flit_engine:clocks:slew/*`).
- The receive buffer was rebuilt with its extra M6 strap pairs and its new feed points (`rx_buffer_route_11`, 168f677). Both global routes reach zero overflow, and the repair on the first route's parasitics leaves -49.7 ps at 53 endpoints, but on the second route's parasitics the level reads -246.7 ps setup, -178.4 ps hold and 1,144 slew violations, against -44.1 ps, -66.2 ps and 2 with placement parasitics on the same database: some routes are much longer than their estimate (a clock net of five loads runs through 222 guide boxes across 133 by 55 um, with 665.6 ps of slew). The cause was not found. The detailed route of that database went from 121,022 violations after its first iteration to 76,177 after its second and was stopped in its third, since it would not have ended within the session; the receive buffer has no routed database, views, GDS or sign-off run (`rx_buffer:routing`). Its IR drop is only estimated (2.92 and 2.89 mV at a window macro with the new grid, `partition_grid_1`, on the abstract macro model). The macros' clock arrivals spread from -40.0 to +97.2 ps around the registers' mean after the tree (`rx_buffer_route_6`).
- The top was rebuilt from synthesis on the partitions' clock-tree views (`kamenz_rxp_route_8`, estimates). The placement hook of 99479b3 and the clock-tree hook of 4223d4b ran in the flow for the first time; two faults they met were mended: a scan hop that crossed the engine row had been given a crossing pair, which the restitch could not remove (68c612c), and with the synchronizer clocked earlier the hold repair put delay cells on the reset's shared trunk (-276.1 ps at link 3's outputs), so the reset's buffer tree is now kept whole through the repairs (b571d97). Its global route has zero overflow at -105.4 ps setup in the merge chain and -58.9 ps hold in link 0's gather stage, before any repair after the route; the link reset reaches engine 3's pin at -13.3 ps on placement parasitics. The top has no routed database, GDS or sign-off run, and waits for the partitions' routed views.
- The top's partition pins on the placement of `kamenz_rxp_route_7` (estimates): the receive buffer's crossbar and AHB-Lite pins miss by 88.6 ps and 45.4 ps and engine 3's link reset by 65.2 ps; every engine output meets its budget.
- Flat timing on routed levels, the top's scan flush on a routed netlist and IR drop at the receive buffer and the top are not run, since those levels are not routed.
- The receive buffer is over the size check's 1.5 times its ceiling (60,734 cells without buffers against 54,000).
- The top's early run counts none of the configuration bound's 2,117 endpoints as covered when the bound is written through the receive buffer's cfg pins; the same bound written from its clock pin is counted. This is listed as a tool fault (`kamenz_rxp:exceptions:paths`), tried again with signoff 1.6d, and the flow's timer, which applies the bound to the same 2,117 endpoints, stands in.
- The locked goal `bench_x16_latency_cycles <= 20` is measured at the crossbar port, because a class-buffer write cannot be seen from the ports. That figure includes the clock crossing and the read side and is 28.89; the specified pin-to-class-buffer latency is 15 to 17 cycles by count of the RTL's stages. The merge hold register lies off the x16 path and left it unchanged.
- The x4 rate prints 8.05 against 8, within the run's tolerance on every link.
- Mutant survivors and the reasoning for each are listed in specification section 19.2; one branch of `status_counters.sv` cannot be reached from any input (its flag is cleared only by the reset that also clears the request).
- The twelve testbench runs took 36.1 s in the clean-clone CI of b35c2fc and 40.5 s in the engine's sign-off run on a loaded machine, against the 40 s aim.
- The shared scan restitch still leaves a moved scan_out port's name on the old net; each level's later hook renames it. A change to the shared script would restart the engine at its tree.
- Every make target that runs after a stamp check redoes the route stage's final report once (about 8 minutes), because the check dates the results again but not the flow's logs.
- The detailed routers need most of the machine's 47 GB: 24.2 GB for the top's first pass (`kamenz_rxp_route_5`), 32.8 GB for the engine's route and 22 GB for its ECO (`flit_engine_route_6`), and 30 GB for the receive buffer's first iterations (`rx_buffer_route_11`). No two of them run side by side, and a sign-off run beside the receive buffer's route was stopped once for memory.

Nothing is signed off: no level has a `signoff run` that ends in SIGNOFF PASS.

## Test command

```
make ci
```

`make ci` runs, on a clean checkout: `signoff run` on the top level for the lock, the design file, the twelve testbench runs and the mutants, and for line and branch coverage; the Verilator lint of the whole design; the lock and design checks of both partitions; the flow of `flit_engine` through placement with its constraint, macro and supply checks; `signoff run --early` on every level (the placed engine, the synthesized netlists of the others); and the floorplan and scan-target check. It ends with a line `N passed, N failed`, and took 16 minutes on a clean clone of commit b571d97 (12 passed, 0 failed) on a 15-core machine that was running other flows.

Other entry points: `make model` (protocol model checks, outside CI), `make lint`, the flow stages `make synth-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `eco-flit_engine` (the ECO stage on the routed engine), `views-LEVEL` and `signoff-LEVEL` (with `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`), the own checks `make targets-test`, `reset-x-test` and `scan-shift-test`, and `make signoff`, which builds every level to GDS and runs `signoff` and the own checks (hours, outside CI; its flat-timing step fails until every level is routed).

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
