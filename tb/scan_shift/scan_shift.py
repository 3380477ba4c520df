#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan flush bench and chain check for netlists
# ============================================================================
"""scan_shift.py bench --top TOP --out DIR NETLIST...
scan_shift.py check DIR LOG

bench: writes DIR/scan_shift_tb.v, DIR/cells.v (cell models from the
platform's Liberty), DIR/files.f and DIR/expect.json for the netlists given,
the top's first. check: reads the simulation log and judges every chain.
"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MACRO_MODELS = {"fakeregfile_64x64": "models/fakeregfile_64x64.v",
                "fakeregfile_128x64": "models/fakeregfile_128x64.v"}

# Every chain must show the pattern over this many cycles after its length
WINDOW = 128
SHIFT_PERIOD_NS = 10

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def fail(message):
    print(f"SCAN_SHIFT ERROR: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def read_netlist(path):
    """Modules of a structural netlist: ports with widths, and instances by cell."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S):
        name, _, body = match.groups()
        ports = []
        cells = {}
        scan_flops = []
        tied = set()
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                declaration = re.match(r"(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
                direction, _, msb, lsb, names = declaration.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                for port in names.split(","):
                    ports.append((direction, port.strip(), width))
                continue
            if words[0] in KEYWORDS or len(words) < 2:
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                continue
            cell, instance_name, connections = instance.groups()
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections))
            if cell.startswith("TIE"):
                tied.update(pins.values())
            elif cell.startswith("SDFH"):
                scan_flops.append(pins.get("SE", ""))
            cells[cell] = cells.get(cell, 0) + 1

        # A flop whose scan enable is tied off is a spare and on no chain
        chained = sum(1 for enable in scan_flops if enable and enable not in tied and "'b" not in enable)
        modules[name] = {"ports": ports, "cells": cells, "chained": chained, "spares": len(scan_flops) - chained}
    if not modules:
        fail(f"{path} holds no module")
    return modules


def scan_flop_count(modules, name, memo=None):
    """Scan flops under a module, each partition counted once per instance."""
    memo = {} if memo is None else memo
    if name in memo:
        return memo[name]
    total = modules[name]["chained"]
    for cell, count in modules[name]["cells"].items():
        if cell in modules:
            total += count * scan_flop_count(modules, cell, memo)
    memo[name] = total
    return total


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

CLOCK_GATE = """module {name} (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  reg enable_latch;
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
"""


def write_cell_models(cells, out):
    flavours = sorted({cell.rsplit("_", 1)[1] for cell in cells if "_ASAP7_75t_" in cell})
    libraries = []
    for flavour in flavours:
        if flavour not in FLAVOURS:
            continue
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(str(LIBERTY_DIR / f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_*.lib*")))
            if not found:
                fail(f"no {group} {FLAVOURS[flavour]} Liberty in {LIBERTY_DIR}")
            libraries.append(found[0])
    models = out / "liberty_cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
    script += f"write_verilog -noattr {models}\n"
    (out / "liberty_cells.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-s", str(out / "liberty_cells.ys")], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        fail(f"yosys could not read the Liberty files:\n{result.stderr}")
    defined = set(re.findall(r"^module\s+(\S+)\s*\(", models.read_text(), flags=re.M))

    # Yosys leaves out the clock gates, whose Liberty has no function, and
    # the taps, which have no pins
    extra = []
    for cell in sorted(cells):
        if cell in defined:
            continue
        if cell.startswith("ICG"):
            extra.append(CLOCK_GATE.format(name=cell))
        elif re.match(r"(TAPCELL|FILLER|DECAP)", cell):
            extra.append(f"module {cell} ();\nendmodule\n")
        else:
            fail(f"no model for cell {cell}")
    (out / "extra_cells.v").write_text("".join(extra))
    return [models, out / "extra_cells.v"]


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def write_bench(top, ports, chains, cycles, out):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append("  reg shift_clock = 1'b0;")
    lines.append(f"  reg [{chains - 1}:0] scan_in = {chains}'b0;")
    lines.append(f"  wire [{chains - 1}:0] scan_out;")
    lines.append(f"  reg [31:0] pattern [0:{chains - 1}];")
    lines.append("  integer chain;")
    lines.append("  integer cycle;")
    lines.append("")
    connections = []
    for direction, name, width in ports:
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            connections.append(f".{name}()")
        elif name.endswith("clk"):
            connections.append(f".{name}(shift_clock)")
        elif name in ("scan_en", "test_mode") or name.endswith("rst_n"):
            connections.append(f".{name}({width}'b{'1' * width})")
        else:
            connections.append(f".{name}({width}'b0)")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    lines.append(f"  always #{SHIFT_PERIOD_NS / 2} shift_clock = ~shift_clock;")
    lines.append("")
    lines.append("  // Each chain gets its own maximal-length sequence")
    lines.append("  initial begin")
    lines.append(f"    for (chain = 0; chain < {chains}; chain = chain + 1) begin")
    lines.append("      pattern[chain] = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);")
    lines.append("    end")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      @(negedge shift_clock);")
    lines.append(f"      for (chain = 0; chain < {chains}; chain = chain + 1) begin")
    lines.append("        scan_in[chain] = pattern[chain][0];")
    lines.append("        pattern[chain] = {1'b0, pattern[chain][31:1]} ^ (pattern[chain][0] ? 32'h8020_0003 : 32'h0);")
    lines.append("      end")
    lines.append("      #1;")
    lines.append('      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);')
    lines.append("    end")
    lines.append('    $display("SHIFT END");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    (out / "scan_shift_tb.v").write_text("\n".join(lines) + "\n")


def bench(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    modules = {}
    for netlist in arguments.netlists:
        if not Path(netlist).is_file():
            fail(f"cannot read {netlist}")
        modules.update(read_netlist(netlist))
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in the netlists")

    ports = modules[arguments.top]["ports"]
    widths = {name: width for _, name, width in ports}
    if "scan_in" not in widths or widths.get("scan_out") != widths["scan_in"]:
        fail(f"{arguments.top} has no matching scan_in and scan_out ports")
    chains = widths["scan_in"]
    for name in ("scan_en", "test_mode"):
        if name not in widths:
            fail(f"{arguments.top} has no {name} port")

    cells = set()
    for module in modules.values():
        cells.update(cell for cell in module["cells"] if cell not in modules)
    macros = sorted(cell for cell in cells if cell in MACRO_MODELS)
    cells -= set(macros)
    files = write_cell_models(cells, out)
    files += [Path(MACRO_MODELS[macro]) for macro in macros]
    files += [Path(netlist) for netlist in arguments.netlists]

    # A chain may be up to twice the mean length before it is reported as
    # showing nothing
    flops = scan_flop_count(modules, arguments.top)
    if flops == 0:
        fail(f"{arguments.top} holds no scan flop")
    longest = 2 * -(-flops // chains)
    cycles = longest + WINDOW
    write_bench(arguments.top, ports, chains, cycles, out)
    (out / "files.f").write_text("".join(f"{path}\n" for path in [out / "scan_shift_tb.v"] + files))
    (out / "expect.json").write_text(json.dumps({"top": arguments.top, "chains": chains, "flops": flops,
                                                 "cycles": cycles, "longest": longest}, indent=2) + "\n")
    spares = sum(module["spares"] for module in modules.values())
    print(f"scan_shift: {arguments.top}, {chains} chains, {flops} scan flops, {cycles} shift cycles, "
          f"{spares} spare flops with scan enable tied off in the modules")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def chain_length(inputs, outputs, longest):
    """Smallest delay at which the output repeats the input, and its polarity."""
    cycles = len(inputs)
    for delay in range(0, longest + 1):
        if cycles - delay < WINDOW:
            break
        for polarity in (0, 1):
            if all(outputs[k] == inputs[k - delay] ^ polarity for k in range(delay, cycles)):
                return delay, polarity
    return None, None


def check(arguments):
    out = Path(arguments.out)
    for path in (out / "expect.json", Path(arguments.log)):
        if not path.is_file():
            fail(f"cannot read {path}")
    expect = json.loads((out / "expect.json").read_text())
    chains = expect["chains"]
    rows = []
    ended = False
    for line in Path(arguments.log).read_text().splitlines():
        if line.startswith("SHIFT END"):
            ended = True
        elif line.startswith("SHIFT "):
            fields = line.split()
            if len(fields) != 4 or len(fields[2]) != chains or len(fields[3]) != chains:
                fail(f"unparsed line: {line}")
            rows.append((fields[2][::-1], fields[3][::-1]))
    if not ended or len(rows) != expect["cycles"]:
        fail(f"the simulation ended after {len(rows)} of {expect['cycles']} cycles")

    failures = 0
    total = 0
    lengths = []
    for chain in range(chains):
        inputs = [int(row[0][chain]) for row in rows]
        outputs_raw = [row[1][chain] for row in rows]
        unknown = sum(1 for bit in outputs_raw[-WINDOW:] if bit not in "01")
        outputs = [int(bit) if bit in "01" else -1 for bit in outputs_raw]
        length, polarity = chain_length(inputs, outputs, expect["longest"])
        if length is None:
            print(f"FAIL chain {chain}: scan_out[{chain}] never repeats the pattern "
                  f"({unknown} of the last {WINDOW} bits unknown)")
            failures += 1
            continue
        if length == 0:
            print(f"FAIL chain {chain}: scan_in[{chain}] reaches scan_out[{chain}] through no flop")
            failures += 1
            continue
        lengths.append(length)
        total += length
        print(f"chain {chain:3d}: {length:5d} flops, {'inverted' if polarity else 'true'}")

    if failures == 0 and total != expect["flops"]:
        print(f"FAIL chains hold {total} flops, the netlist {expect['flops']}")
        failures += 1
    if failures:
        print(f"SCAN_SHIFT FAIL: {failures} faults over {chains} chains of {expect['top']}")
        sys.exit(1)
    print(f"SCAN_SHIFT PASS: {expect['top']}, {chains} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{total} scan flops, each pattern seen for {WINDOW} or more cycles")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    bench_parser = commands.add_parser("bench")
    bench_parser.add_argument("--top", required=True)
    bench_parser.add_argument("--out", required=True)
    bench_parser.add_argument("netlists", nargs="+")
    check_parser = commands.add_parser("check")
    check_parser.add_argument("out")
    check_parser.add_argument("log")
    arguments = parser.parse_args()
    if arguments.command == "bench":
        bench(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
