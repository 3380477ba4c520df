# Kamenz-RXP

Kamenz-RXP is the x16 CXL flit-mode receive port of a 256-lane memory-fabric switch, on ASAP7 at a 1.0 GHz link clock. It takes sixteen deskewed lanes of 64 bits per cycle from the PHY and runs them as one x16, two x8 or four x4 links. Each 256-byte flit is corrected (three interleaved single-byte-correcting codewords), CRC-checked and sequence-tracked with selective NAK. Good flits behind a bad one wait in a 32-flit replay window, and protocol slots are repacked into per-link, per-class credit buffers that the switch crossbar drains on a 1.1 GHz fabric clock. The top level `kamenz_rxp` holds the lane interface, unstripe, return merge and reset synchronizers; the partition `flit_engine` is placed four times; the partition `rx_buffer` holds the 32 register-file macros and the AHB-Lite register block.

![Placed top level, run kamenz_rxp_place_2](runs/images/kamenz_rxp_placed.png)

The placed top level (911.25 x 182.25 um, run `kamenz_rxp_place_2`): engines 3 to 0 from west to east between the south and north bands, the receive buffer at the east end.

## Targets and results

The table compares the specification's targets with the latest measured figures. Bench and mutant figures come from `signoff run signoff/kamenz_rxp.toml --only lock,design,bench,mutants` on commit d9911c1. Layout figures come from the runs recorded in `runs/`; all are before the clock tree and routing, so they are estimates with ideal clocks and placement parasitics.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| x16 sustained rate | at most 2 link cycles per flit | 2.00 | `+test=workload`, d9911c1 |
| x8 sustained rate | 4 link cycles per flit per link | 4.01 | `+test=x8_stream`, d9911c1 |
| x4 sustained rate | at most 8 link cycles per flit per link | 8.01 | `+test=x4_phases`, d9911c1 |
| x16 latency, pins to class buffer | at most 20 link cycles | 15 to 17 by count of RTL stages (not measured) | specification section 13 |
| x16 latency, pins to crossbar port | (the locked goal's figure) at most 20 | 28.89 | `+test=workload`, d9911c1 |
| Testbench | every run passes on the RTL | 12 of 12 | d9911c1 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | d9911c1 |
| flit_engine cells | 22,000 planned, 44,000 ceiling | 46,631 (43,907 without buffers) | `first_synthesis`, d31950c |
| rx_buffer cells | 18,000 planned, 36,000 ceiling | 64,060 (58,884 without buffers) | `first_synthesis`, d31950c |
| kamenz_rxp own cells | 14,000 planned, 28,000 ceiling | 18,977 | `first_synthesis`, 9a8042b |
| flit_engine placed setup slack, SS | no worse than -50 ps | +13.3 ps | `flit_engine_place_2`, ffd4d86 |
| rx_buffer placed setup slack, SS | no worse than -50 ps (link), -45 ps (fabric) | -133.0 ps (link), -184.9 ps (fabric) | `rx_buffer_place_1`, 2342626 |
| kamenz_rxp placed setup slack, SS (own paths) | no worse than -50 ps (link), -45 ps (fabric) | -426.3 ps (link), -624.3 ps (fabric) | `kamenz_rxp_place_2`, 48ce760 |
| Top global route | no overflow in the bands | 580,947 overflow after one rip-up pass | `kamenz_rxp_place_2`, 48ce760 |
| flit_engine utilization | 52% starting | 53% | `flit_engine_place_2`, ffd4d86 |
| Outline | 5:1 strip | 911.25 x 182.25 um | `first_synthesis` |

## Status

Closed:
- Specification, interface, integration notes and design review (DR-1 to DR-12, SR-1 to SR-5, the review of the departures AR-1 to AR-7, and AR-8) in `doc/`.
- Protocol model checks (`make model`): the message model, the window pipeline at x16, x8 and x4, and the credit-queue flush in its first form and as built, each with seeded faults that must be caught.
- Full RTL of every unit and all 32 macros at full size. The twelve testbench runs pass on it, and the bench catches 28 of 30 mutants over all modules and 17 of 20 in control logic.
- Constraints for both modes at every level; every level synthesized and placed at the specification's clocks; `flit_engine` meets timing before the clock tree.
- CI on a clean checkout in about 35 minutes on a 15-core machine.

Open (misses of the checks that CI runs stand in `signoff/pending` with their figures):
- The locked goal `bench_x16_latency_cycles <= 20` is measured at the crossbar port, because a class-buffer write cannot be seen from the ports. That figure includes the clock crossing and the read side and is 28.89; the specified pin-to-class-buffer latency is 15 to 17 cycles by count of the RTL's stages.
- The x4 rate prints 8.01 against 8.
- The receive buffer's first synthesis is over the size check's 1.5 times its ceiling, and its placed timing misses the target by about 85 and 140 ps (the synchronous resets and the width field into the window's write addresses).
- The top's global route overflows in both bands along the engines; its own placed timing misses at the scan outputs and `test_mode`; boundary timing waits for the partitions' clock trees.
- Review findings AR-1, AR-2, AR-4, AR-6 and AR-8 (design review sections 4 and 6); mutant survivors 11 and 26.
- Clock trees, routing, GDS, hand-off views and every sign-off check beyond function and early constraints.

Nothing is signed off: no level has a `signoff run` that ends in SIGNOFF PASS.

## Test command

```
make ci
```

`make ci` runs, on a clean checkout: `signoff run` on the top level for the lock, the design file, the twelve testbench runs and the mutants; the Verilator lint of the whole design; the lock and design checks of both partitions; the flow of `flit_engine` through placement with its constraint, macro and supply checks; `signoff run --early` on every level (the placed engine, the synthesized netlists of the others); and the floorplan and scan-target check. It ends with a line `N passed, N failed`, and takes about 35 minutes on a 15-core machine.

Other entry points: `make model` (protocol model checks, outside CI), `make lint`, `make synth-LEVEL`, `make place-LEVEL`, `make grt-kamenz_rxp`.

## Tools

The project needs, on the PATH: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with the slang front end, Verilator, KLayout, Python 3, GNU make, and `rumur` with a C compiler for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package, clock-gate, synchronizer wrappers), `flit_engine/`, `rx_buffer/`, `top/` |
| `models/` | simulation models of the two register-file macros |
| `tb/` | reference model and self-checking top-level testbench |
| `model/` | Murphi models of the replay protocol and the window pipeline |
| `constraints/` | SDC per level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks per level |
| `designs/`, `signoff/` | design files and sign-off configurations, locked limits, open items (`signoff/pending`) |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
| `scripts/` | CI, lint and floorplan checks |
