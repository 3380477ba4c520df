# Kamenz-RXP

Kamenz-RXP is the x16 CXL flit-mode receive port of a 256-lane memory-fabric switch, on ASAP7 at a 1.0 GHz link clock. It takes sixteen deskewed lanes of 64 bits per cycle from the PHY and runs them as one x16, two x8 or four x4 links. Each 256-byte flit is corrected (three interleaved single-byte-correcting codewords), CRC-checked and sequence-tracked with selective NAK. Good flits behind a bad one wait in a 32-flit replay window, and protocol slots are repacked into per-link, per-class credit buffers that the switch crossbar drains on a 1.1 GHz fabric clock. The top level `kamenz_rxp` holds the lane interface, unstripe, return merge and reset synchronizers; the partition `flit_engine` is placed four times; the partition `rx_buffer` holds the 32 register-file macros and the AHB-Lite register block.

![Placed top level, run kamenz_rxp_place_3](runs/images/kamenz_rxp_place_3_placed.png)

The placed top level (999.0 x 199.8 um, run `kamenz_rxp_place_3`): engines 3 to 0 from west to east between the south and north bands, the receive buffer at the east end.

## Targets and results

The table compares the specification's targets with the latest measured figures. Bench and mutant figures come from `signoff run signoff/kamenz_rxp.toml --only lock,design,bench,mutants` on commit 4af5266 (the CI run of that commit), coverage from `--only coverage` on commit fc9a769, which has the same RTL and testbench. Layout figures come from the runs recorded in `runs/`. Every figure before detailed routing has ideal clocks and placement parasitics, and every figure rests on the register files' abstract views, so all layout figures are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| x16 sustained rate | at most 2 link cycles per flit | 2.00 | `+test=workload`, 4af5266 |
| x8 sustained rate | 4 link cycles per flit per link | 3.99 | `+test=x8_stream`, 4af5266 |
| x4 sustained rate | at most 8 link cycles per flit per link | 8.05 (every link within its tolerance of 8) | `+test=x4_phases`, 4af5266 |
| x16 latency, pins to class buffer | at most 20 link cycles | 15 to 17 by count of RTL stages (not measured) | specification section 13 |
| x16 latency, pins to crossbar port | (the locked goal's figure) at most 20 | 28.89 | `+test=workload`, 4af5266 |
| Testbench | every run passes on the RTL | 12 of 12 | 4af5266 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 17 of 20 in control (85%) | 4af5266 |
| Code coverage | 90% of lines and branches | 100% of 1,385 lines, 99.8% of 482 branches | fc9a769 |
| flit_engine cells | 22,000 planned, 44,000 ceiling | 46,631 (43,907 without buffers) | `first_synthesis`, d31950c |
| rx_buffer cells | 18,000 planned, 36,000 ceiling | 67,044 (61,663 without buffers) | `rx_buffer_place_5`, 74b3503 |
| kamenz_rxp own cells | 14,000 planned, 28,000 ceiling | 18,977 | `first_synthesis`, 9a8042b |
| flit_engine placed setup slack, SS | no worse than -50 ps | +0.7 ps (hold at FF +14.7 ps, 53% utilization) | CI placement, 4af5266 |
| flit_engine routed setup slack, SS | 0 at sign-off | -43.5 ps after two detailed-route iterations (flow's extraction) | `flit_engine_route_1`, ca1212f |
| flit_engine clock tree, SS | skew and insertion recorded | 53 ps skew, 321 ps mean insertion | `flit_engine_route_1`, ca1212f |
| rx_buffer placed setup slack, SS | no worse than -50 ps (link), -45 ps (fabric) | -128.2 ps (link), -136.0 ps (fabric) | `rx_buffer_place_5`, 74b3503 |
| kamenz_rxp placed setup slack, SS (own paths) | no worse than -50 ps (link), -45 ps (fabric) | -15.6 ps (link), +107.7 ps (fabric) | `kamenz_rxp_place_3`, 27bc213 |
| Top global route | no overflow in the bands | 178 overflow in all, none in the bands | `kamenz_rxp_place_3`, 27bc213 |
| rx_buffer global route | no overflow | 23,443 after five iterations, over both macro rows | `rx_buffer_place_3`, c78c11e |
| Outline | 5:1 strip | 999.0 x 199.8 um | `kamenz_rxp_place_3`, 27bc213 |

## Status

Closed:
- Specification, interface, integration notes and design review in `doc/`. All seven findings of the review of the departures (AR-1 to AR-7) and the integration finding AR-8 are fixed; AR-3 and AR-4 wait for flat timing as their covering run.
- Protocol model checks (`make model`): the message model, the window pipeline at x16, x8 and x4, and the credit-queue flush, each with seeded faults that must be caught.
- Full RTL of every unit and all 32 macros at full size. The twelve testbench runs pass on it, including a crossbar model that finds message boundaries by counting alone.
- Constraints for both modes at every level. `flit_engine` and the top's own paths meet the placed timing target, and the top's bands route globally without overflow.
- Own checks of the targets that `signoff` does not measure (`make targets`, `make reset-x`, `make scan-shift-LEVEL`), each seen to fail on a committed bad input. The scan flush passes through all 92 chains of the placed top (`kamenz_rxp_place_3` with the partitions' earlier placements), and no control output is unknown after reset in the four-state simulation of commit fc9a769.
- CI on a clean checkout (`make ci`), 12 steps passed at a57b687, coverage among them.

Open (misses of the checks that CI runs stand in `signoff/pending` with their figures):
- The receive buffer misses its placed timing target (the owed count of the AR-8 fix into the repack crossbar's rank logic, and the read side's grant fan-out), does not yet route globally (overflow over both macro rows), and is over the size check's 1.5 times its ceiling.
- The engine's first detailed route was lost before views and sign-off; the engine has changed since (the free-entry count of section 8) and must be routed again.
- The locked goal `bench_x16_latency_cycles <= 20` is measured at the crossbar port, because a class-buffer write cannot be seen from the ports. That figure includes the clock crossing and the read side and is 28.89; the specified pin-to-class-buffer latency is 15 to 17 cycles by count of the RTL's stages.
- The x4 rate prints 8.05 against 8, within the run's tolerance on every link.
- Mutant survivors 26 (a credit bit whose inversion cancels in its hold path), 95 (a window-empty term used only at x16, where engines 1 to 3 get no beats), 103 and 108 (the read allocator's cover terms) stand without a catching test.
- Clock trees of the receive buffer and the top, routing, GDS and views of every level, flat timing, IR drop, every sign-off check beyond function and early constraints, and the RTL freeze.

Nothing is signed off: no level has a `signoff run` that ends in SIGNOFF PASS.

## Test command

```
make ci
```

`make ci` runs, on a clean checkout: `signoff run` on the top level for the lock, the design file, the twelve testbench runs and the mutants, and for line and branch coverage; the Verilator lint of the whole design; the lock and design checks of both partitions; the flow of `flit_engine` through placement with its constraint, macro and supply checks; `signoff run --early` on every level (the placed engine, the synthesized netlists of the others); and the floorplan and scan-target check. It ends with a line `N passed, N failed`, and took 40 minutes on a clean clone of commit a57b687 (12 passed, 0 failed) on a 15-core machine that was running other flows.

Other entry points: `make model` (protocol model checks, outside CI), `make lint`, the flow stages `make synth-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `views-LEVEL` and `signoff-LEVEL`, the own checks `make targets-test`, `reset-x-test` and `scan-shift-test`, and `make signoff`, which builds every level to GDS and runs `signoff` and the own checks (hours, outside CI; it cannot pass until flat timing has a script).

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
