#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIOD_NS = 10
MARGIN_CYCLES = 100


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"Scan shift: {message}", flush=True)


def run(command, log, **options):
    try:
        with open(log, "w") as handle:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")


# Read the ports and instance counts of each module
def read_modules(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    text = path.read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        ports = []
        for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
            direction, high, low, port = declaration.groups()
            width = int(high) - int(low) + 1 if high is not None else 1
            ports.append((direction, port, width))
        instances = {}
        for instance in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
            master = instance.group(1)
            if master not in ("input", "output", "inout", "wire", "assign"):
                instances[master] = instances.get(master, 0) + 1
        modules[name] = (ports, instances)
    if not modules:
        fail(f"{path} holds no module")
    return modules


# List the typical Liberty files in use
def cell_libraries(flavours):
    if not os.environ.get("FLOW_HOME"):
        fail("environment variable FLOW_HOME is not set")
    lib_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    files = []
    for vt in sorted(flavours):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            files.append(lib_dir / f"asap7sc7p5t_{group}_{vt}_TT_nldm_{date}.lib.gz")
        files.append(lib_dir / f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib")
    for path in files:
        if not path.is_file():
            fail(f"{path} does not exist")
    return files


# Write cell models from the Liberty functions
# Yosys cannot model the clock gates' state tables, so they are dropped here and modelled apart.
def write_cell_models(libraries, path, log):
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    script += f" delete ICG*; write_verilog -noattr {path}"
    result = run(["yosys", "-q", "-p", script], log)
    if result.returncode != 0 or not path.is_file():
        fail(f"yosys could not write the cell models, see {log}")
    return set(re.findall(r"^module\s+(\S+)\s*\(", path.read_text(), re.M))


# Write models of the other clock gates
# The kit's gate latches ENA or SE while CLK is low and passes CLK while the latch holds a one.
def write_gate_models(names, path):
    lines = ["// Clock gate models for this run", ""]
    for name in sorted(names):
        lines += [
            f"module {name} (",
            "  input  logic CLK,",
            "  input  logic ENA,",
            "  input  logic SE,",
            "  output logic GCLK",
            ");",
            "  logic enable_latched;",
            "  always_latch begin",
            "    if (!CLK) begin",
            "      enable_latched = ENA | SE;",
            "    end",
            "  end",
            "  assign GCLK = CLK & enable_latched;",
            "endmodule",
            "",
        ]
    path.write_text("\n".join(lines))


# Write the shift testbench
def write_testbench(top, ports, chains, cycles, path):
    connections = []
    for direction, port, width in ports:
        if port in ("clk", "cfg_clk"):
            connections.append(f".{port}(clk)")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f".{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f".{port}(scan_out)")
        elif direction == "input" and port.endswith("rst_n"):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}({width}'d0)")
    port_list = ",\n    ".join(connections)
    text = f"""// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  logic clk = 1'b0;
  logic [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] pattern [{cycles}];
  integer log_file;

  // Run every clock at 100 MHz
  always #{PERIOD_NS // 2} clk = ~clk;

  {top} dut (
    {port_list}
  );

  // Shift the pattern and record scan_out before each rising edge
  initial begin
    $readmemh("pattern.hex", pattern);
    log_file = $fopen("shift.log", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      @(posedge clk);
      #{PERIOD_NS // 2 - 1};
      $fwrite(log_file, "%h\\n", scan_out);
      if (cycle % 1000 == 999) begin
        $display("Scan shift: %0d of %0d cycles", cycle + 1, {cycles});
      end
    end
    $fclose(log_file);
    $display("Scan shift: simulation done");
    $finish;
  end

endmodule
"""
    path.write_text(text)


# Find where a chain's output repeats its input
def chain_length(sent, seen):
    cycles = len(sent)
    for delay in range(cycles - MARGIN_CYCLES // 2):
        for polarity in (0, 1):
            if all(seen[cycle] == sent[cycle - delay] ^ polarity for cycle in range(delay, cycles)):
                return delay + 1, polarity, cycles - delay
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--level", required=True, choices=("sf_slice", "sf_top"))
    parser.add_argument("--slice-netlist", required=True, type=Path)
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)

    # Read the netlists
    netlists = [args.slice_netlist]
    if args.level == "sf_top":
        if args.top_netlist is None:
            fail("the top needs --top-netlist")
        netlists.append(args.top_netlist)
    modules = {}
    for netlist in netlists:
        progress(f"reading {netlist}")
        modules.update(read_modules(netlist))
    if args.level not in modules:
        fail(f"no module {args.level} in the netlists")
    ports, _ = modules[args.level]
    widths = {port: width for _, port, width in ports}
    if "scan_in" not in widths or "scan_out" not in widths or widths["scan_in"] != widths["scan_out"]:
        fail(f"{args.level} has no matching scan_in and scan_out ports")
    chains = widths["scan_in"]

    # Count the cells of the whole level
    counts = {}
    for module, (_, instances) in modules.items():
        if args.level == "sf_top" and module == "sf_slice":
            multiple = modules["sf_top"][1].get("sf_slice", 0)
        else:
            multiple = 1
        for master, count in instances.items():
            counts[master] = counts.get(master, 0) + count * multiple
    masters = {master for master in counts if master not in modules}
    flavours = {match.group(1) for master in masters if (match := re.search(r"_ASAP7_75t_(SL|L|R)$", master))}
    vt_names = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
    scan_flops = sum(count for master, count in counts.items() if master.startswith("SDF"))
    plain_flops = sum(count for master, count in counts.items() if re.match(r"(DFF|DHL|DLL)", master))
    progress(f"{sum(counts[master] for master in masters)} cells, {scan_flops} scan flops, {plain_flops} other registers, {chains} chains")
    if plain_flops:
        fail(f"{plain_flops} registers are not scan flops, so no chain can hold them")

    # Build the cell models
    progress(f"writing cell models from the {', '.join(sorted(vt_names[flavour] for flavour in flavours))} Liberty files")
    cell_models = args.out / "cell_models.v"
    known = write_cell_models(cell_libraries({vt_names[flavour] for flavour in flavours}), cell_models, args.out / "yosys.log")
    gate_file = ROOT / "tb/cells/icg_cells.sv"
    gate_known = set(re.findall(r"^module\s+(\w+)", gate_file.read_text(), re.M))
    gate_missing = {master for master in masters if master.startswith("ICG") and master not in gate_known}
    gate_models = args.out / "gate_models.sv"
    write_gate_models(gate_missing, gate_models)
    memory_file = ROOT / "tb/macros/fakeram7_64x256.sv"
    unknown = sorted(masters - known - gate_known - gate_missing - {"fakeram7_64x256"})
    if unknown:
        fail(f"no model for {', '.join(unknown[:5])}")

    # Write the pattern and the testbench
    cycles = scan_flops + MARGIN_CYCLES
    generator = random.Random(args.seed)
    sent = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]
    with open(args.out / "pattern.hex", "w") as handle:
        for cycle in range(cycles):
            word = sum(sent[chain][cycle] << chain for chain in range(chains))
            handle.write(f"{word:x}\n")
    testbench = args.out / "scan_shift_tb.sv"
    write_testbench(args.level, ports, chains, cycles, testbench)

    # Build with Verilator
    progress(f"building {args.level} with Verilator")
    start = time.time()
    build_log = args.out / "build.log"
    command = [
        "verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
        "--top-module", "scan_shift_tb", "-CFLAGS", "-O1", "-Mdir", str(args.out / "obj"), "-o", "scan_shift",
        str(cell_models), str(gate_file), str(gate_models), str(memory_file),
        *[str(netlist) for netlist in netlists], str(testbench),
    ]
    result = run(command, build_log)
    if result.returncode != 0:
        fail(f"Verilator build failed, see {build_log}")
    progress(f"built in {time.time() - start:.0f} s")

    # Run the shift
    progress(f"shifting {cycles} cycles at {1000 // PERIOD_NS} MHz with scan_en at 1")
    start = time.time()
    run_log = args.out / "run.log"
    shift_log = args.out / "shift.log"
    if shift_log.exists():
        shift_log.unlink()
    result = run(
        [str(args.out / "obj/scan_shift"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
        run_log, cwd=args.out,
    )
    if result.returncode != 0 or "simulation done" not in run_log.read_text():
        fail(f"the simulation did not finish, see {run_log}")
    progress(f"ran in {time.time() - start:.0f} s")

    # Compare each chain's output with its input
    lines = shift_log.read_text().split()
    if len(lines) != cycles:
        fail(f"{shift_log} holds {len(lines)} cycles, expected {cycles}")
    try:
        words = [int(line, 16) for line in lines]
    except ValueError:
        fail(f"{shift_log} holds a value that is not hexadecimal")
    total = 0
    failures = 0
    print(f"{'chain':>5}  {'length':>6}  {'polarity':<13}  {'bits compared':>13}", flush=True)
    for chain in range(chains):
        seen = [(word >> chain) & 1 for word in words]
        found = chain_length(sent[chain], seen)
        if found is None:
            print(f"{chain:>5}  {'-':>6}  {'-':<13}  {'-':>13}  output never repeats the input", flush=True)
            failures += 1
            continue
        length, polarity, compared = found
        total += length
        print(f"{chain:>5}  {length:>6}  {'inverting' if polarity else 'not inverting':<13}  {compared:>13}", flush=True)
        print(f"FIGURE scan_chain_length {args.level} {chain} {length}")

    # Judge the level
    progress(f"chains hold {total} flops, the netlist has {scan_flops} scan flops")
    if failures:
        fail(f"{failures} of {chains} chains do not shift")
    if total != scan_flops:
        fail(f"the chains hold {total} flops, but the netlist has {scan_flops}")
    print(f"PASS: all {chains} chains of {args.level} shift {scan_flops} flops", flush=True)


if __name__ == "__main__":
    main()
