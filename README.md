# Kamenz-RXP

Kamenz-RXP is the x16 CXL flit-mode receive port of a 256-lane memory-fabric switch, on ASAP7 at a 1.0 GHz link clock. It takes sixteen deskewed lanes of 64 bits per cycle from the PHY and runs them as one x16, two x8 or four x4 links. Each 256-byte flit is corrected (three interleaved single-byte-correcting codewords), CRC-checked and sequence-tracked with selective NAK. Good flits behind a bad one wait in a 32-flit replay window, and protocol slots are repacked into per-link, per-class credit buffers that the switch crossbar drains on a 1.1 GHz fabric clock. The top level `kamenz_rxp` holds the lane interface, unstripe, return merge and reset synchronizers; the partition `flit_engine` is placed four times; the partition `rx_buffer` holds the 32 register-file macros and the AHB-Lite register block.

![Placed top level, run kamenz_rxp_place_4](runs/images/kamenz_rxp_place_4_placed.png)

The placed top level (999.0 x 199.8 um, run `kamenz_rxp_place_4`): engines 3 to 0 from west to east between the south and north bands, the receive buffer at the east end.

## Targets and results

The table compares the specification's targets with the latest measured figures. Bench, mutant and coverage figures come from `signoff run signoff/kamenz_rxp.toml` (`--only lock,design,bench,mutants` and `--only coverage`) in the clean-checkout run of `make ci` on commit 95afa1b, which holds the RTL and testbench of this release state. Layout figures come from the runs recorded in `runs/`. Every figure before detailed routing has ideal clocks and placement parasitics, and every figure rests on the register files' abstract views, so all layout figures are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| x16 sustained rate | at most 2 link cycles per flit | 2.00 | `+test=workload`, 95afa1b |
| x8 sustained rate | 4 link cycles per flit per link | 3.99 | `+test=x8_stream`, 95afa1b |
| x4 sustained rate | at most 8 link cycles per flit per link | 8.05 (every link within its tolerance of 8) | `+test=x4_phases`, 95afa1b |
| x16 latency, pins to class buffer | at most 20 link cycles | 15 to 17 by count of RTL stages (not measured) | specification section 13 |
| x16 latency, pins to crossbar port | (the locked goal's figure) at most 20 | 28.89 | `+test=workload`, 95afa1b |
| Testbench | every run passes on the RTL | 12 of 12 | 95afa1b |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 17 of 20 in control (85%), 2 more in control proved equivalent | 95afa1b |
| Code coverage | 90% of lines and branches | 100% of 1,420 lines, 99.8% of 491 branches (the one missed branch cannot be reached) | 95afa1b |
| flit_engine cells | 22,000 planned, 44,000 ceiling | 46,631 (43,907 without buffers) | `first_synthesis`, d31950c |
| rx_buffer cells | 18,000 planned, 36,000 ceiling | 66,268 (60,734 without buffers) | `rx_buffer_place_8`, 320d93a |
| kamenz_rxp own cells | 14,000 planned, 28,000 ceiling | 18,977 | `first_synthesis`, 9a8042b |
| flit_engine placed setup slack, SS | no worse than -50 ps | +0.7 ps | CI placement, 95afa1b |
| flit_engine clock tree | skew and insertion recorded | 60.5 ps skew, 319.5 ps mean insertion at SS (52.4 and 193.3 ps at FF), placement parasitics | `flit_engine_route_2`, d669fb2 |
| flit_engine hold cells after the tree (DR-11) | recorded | 42 (5,388 with chains in placement order) | `flit_engine_route_2`, efe0e72 |
| flit_engine global route | no overflow | 0 overflow, setup +0.5 ps, hold +8.4 ps | `flit_engine_route_2`, efe0e72 |
| flit_engine detailed route | no violations | 3,746 router violations after two iterations (route still open) | `flit_engine_route_2`, efe0e72 |
| rx_buffer placed setup slack, SS | no worse than -50 ps (link), -45 ps (fabric) | -45.0 ps (link), -92.6 ps (fabric) | `rx_buffer_place_8`, 320d93a |
| rx_buffer global route | no overflow | 11,201 after five iterations, over both macro rows | `rx_buffer_place_8`, 320d93a |
| kamenz_rxp placed setup slack, SS (own paths) | no worse than -50 ps (link), -45 ps (fabric) | +41.5 ps (link), +107.6 ps (fabric) | `kamenz_rxp_place_4`, a175517 |
| Top global route | no overflow in the bands | 15 overflow, all in the north band above engine 1 (none over the engines) | `kamenz_rxp_place_4`, a175517 |
| Flat timing across the levels | 0 at sign-off | -2,402.0 ps setup (func, SS), +1.6 ps hold (FF), on placed levels with placement-estimate parasitics | `flat_timing_place_1`, 2f7841c |
| Outline | 5:1 strip | 999.0 x 199.8 um | `kamenz_rxp_place_4`, a175517 |

## Status

Closed:
- Specification, interface, integration notes and design review in `doc/`. All findings of the review of the departures (AR-1 to AR-7) and the integration finding AR-8 are fixed; AR-3 and AR-4 wait for flat timing on routed levels as their covering run.
- Protocol model checks (`make model`): the message model, the window pipeline at x16, x8 and x4, and the credit-queue flush, each with seeded faults that must be caught.
- Full RTL of every unit and all 32 macros at full size. The twelve testbench runs pass on it, including a crossbar model that finds message boundaries by counting alone, a counter read pending across a one-cycle link reset, and crossbar credits returned a few at a time.
- Constraints for both modes at every level. `flit_engine`, the receive buffer's link clock and the top's own paths meet the placed timing target.
- Scan chains of every level are stitched again by clock leaf once the tree is built (specification section 14.7), which took the engine's hold cells from 5,388 to 42.
- Own checks of the targets that `signoff` does not measure (`make targets`, `make reset-x`, `make scan-shift-LEVEL`), each seen to fail on a committed bad input; the scan flush passes through all 92 chains of `kamenz_rxp_place_4`. Flat timing (`make flat-timing`, four sessions of mode and corner) and the IR-drop feed points of every level (`make power-sources`, from the top's bump sites) are written; flat timing fails on each of five committed bad inputs (`make flat-timing-test`).
- CI on a clean checkout (`make ci`), 12 steps passed, 0 failed, in 45 minutes on a clean clone of commit 95afa1b, coverage among them.

Open (misses of the checks that CI runs stand in `signoff/pending` with their figures):
- Milestone "trial netlist" is not closed. The receive buffer misses its fabric-clock placed target (-92.6 ps against -45, only on the `xbar_slot_data` output registers, which sit half way to the east edge), overflows in global route over both macro rows (11,201, mostly read data heading east over the credit row), and is over the size check's 1.5 times its ceiling. Its floorplan check fails: link chain 1 ends on a synchronizer's first stage at placement (the restitch after the tree avoids it, but the placement stitch does not). The top keeps 15 overflow tiles in the north band where the return merge gathers engine 1's beat; keeping the merge select a chain of per-engine stages in the RTL is the remaining fix, not made.
- The engine's detailed route had 3,746 violations after two iterations and was still running; its placement packs the south two thirds to the 0.60 density target, which the next pass lowers. No level has a routed database, GDS, views or a full `signoff run` yet.
- The top's early run counts none of the configuration bound's 2,117 endpoints as covered when the bound is written through the receive buffer's cfg pins; the same bound written from its clock pin is counted. This is listed as a tool fault (`kamenz_rxp:exceptions:paths`), and the flow's timer, which applies the bound to the same 2,117 endpoints, stands in.
- The scan ports on the west edge leave the receive buffer's chains no time in the func mode (top wire up to 845 ps); moving the partitions' scan pins to the north and south edges is proposed in run `kamenz_rxp_place_4` and needs a change of the plan's pin sides. The partitions' scan outputs have no port buffer, so the top's wire loads a functional path in engine 3 (run `flat_timing_place_1`).
- The locked goal `bench_x16_latency_cycles <= 20` is measured at the crossbar port, because a class-buffer write cannot be seen from the ports. That figure includes the clock crossing and the read side and is 28.89; the specified pin-to-class-buffer latency is 15 to 17 cycles by count of the RTL's stages.
- The x4 rate prints 8.05 against 8, within the run's tolerance on every link.
- Mutant survivors 26 and 95 (engine terms that no port can show at any width the specification allows), 103 and 108 (read-allocator cover terms in bank copies that no queue head position can reach) stand without a catching test. The engine partition's own mutant draw (`signoff/flit_engine.toml`, the top bench with its instance) leaves three survivors: `header_decode.sv:60` (flit_credit[15]), `sequence_tracker.sv:297` (release_blocked) and `sequence_tracker.sv:158` (entry_free), not yet examined. One branch of `status_counters.sv` cannot be reached from any input (its flag is cleared only by the reset that also clears the request).
- The twelve testbench runs took 43 s of CPU on a loaded machine against the 40 s aim (39.7 s on a quieter one).
- Clock trees of the receive buffer and the top, routing, GDS and views of every level, flat timing on routed levels, IR drop, every sign-off check beyond function and early constraints, and the RTL freeze.

Nothing is signed off: no level has a `signoff run` that ends in SIGNOFF PASS.

## Test command

```
make ci
```

`make ci` runs, on a clean checkout: `signoff run` on the top level for the lock, the design file, the twelve testbench runs and the mutants, and for line and branch coverage; the Verilator lint of the whole design; the lock and design checks of both partitions; the flow of `flit_engine` through placement with its constraint, macro and supply checks; `signoff run --early` on every level (the placed engine, the synthesized netlists of the others); and the floorplan and scan-target check. It ends with a line `N passed, N failed`, and took 45 minutes on a clean clone of commit 95afa1b (12 passed, 0 failed) on a 15-core machine that was running other flows.

Other entry points: `make model` (protocol model checks, outside CI), `make lint`, the flow stages `make synth-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `views-LEVEL` and `signoff-LEVEL`, the own checks `make targets-test`, `reset-x-test` and `scan-shift-test`, and `make signoff`, which builds every level to GDS and runs `signoff` and the own checks (hours, outside CI; its flat-timing step fails until every level is routed).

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
