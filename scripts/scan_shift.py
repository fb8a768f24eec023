#!/usr/bin/env python3
"""Flushes a random pattern through every scan chain of a Faience-RRO netlist in Icarus.

Run as: scripts/scan_shift.py --netlist build/place.v --chains build/scan_chains.txt --folder build/scan_shift
"""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

SHIFT_PERIOD = 40.0
EXTRA_CYCLES = 16
SNAPSHOT_CYCLES = 32
TIMEOUT = 900
ROOT = Path(__file__).resolve().parent.parent

# every input of the block but the clocks, resets and scan ports, held at 0
FUNCTIONAL_INPUTS = {
    "phy_valid": 1, "phy_data": 32, "phy_sop": 1, "phy_eop": 1, "phy_bytes": 2, "phy_ampdu": 1,
    "msdu_tready": 1, "hnd_valid": 1, "hnd_data": 16, "desc_tready": 1,
    "axil_awvalid": 1, "axil_awaddr": 12, "axil_wvalid": 1, "axil_wdata": 32, "axil_wstrb": 4,
    "axil_bready": 1, "axil_arvalid": 1, "axil_araddr": 12, "axil_rready": 1,
}


def read_chains(path):
    chains = {}
    lockups = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        index, position, kind, name, clock = line.split()
        if kind == "flop":
            chains.setdefault(int(index), []).append((int(position), name, clock))
        elif kind == "lockup":
            lockups.setdefault(int(index), []).append(name)
        else:
            raise SystemExit(f"unknown kind {kind} in {path}")
    for index, flops in chains.items():
        if [position for position, _, _ in flops] != list(range(len(flops))):
            raise SystemExit(f"chain {index}: positions in {path} are not 0 to {len(flops) - 1}")
    return chains, lockups


def escaped(name):
    # The database escapes brackets, and the netlist names every instance as an escaped identifier.
    return "\\" + name.replace("\\", "") + " "


def testbench(chains, cycles, patterns):
    count = max(chains) + 1
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    full = max(len(flops) for flops in chains.values()) - 1
    lines += [f"  localparam int CYCLES = {cycles};", f"  localparam int CHAINS = {count};",
              f"  localparam int FULL = {full};", f"  localparam int SNAPSHOT = {SNAPSHOT_CYCLES};", ""]
    lines += ["  reg clock = 1'b0;", f"  reg [{count - 1}:0] scan_in = '0;", "  wire [7:0] scan_out;", ""]
    lines += [f"  bit [CYCLES-1:0] pattern [CHAINS];", "  int length [CHAINS];",
              "  int output_errors [CHAINS];", "  int content_errors [CHAINS];", "  int snapshots = 0;", ""]

    ports = [".core_clk(clock)", ".lite_clk(clock)", ".rx_clk(clock)",
             ".core_rst_n(1'b1)", ".lite_rst_n(1'b1)", ".rx_rst_n(1'b1)",
             ".scan_en(1'b1)", ".test_mode(1'b1)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    ports += [f".{name}({width}'h0)" for name, width in FUNCTIONAL_INPUTS.items()]
    lines.append("  faience_rro dut (")
    lines.append(",\n".join(f"    {port}" for port in ports))
    lines += ["  );", ""]

    lines.append(f"  always #{SHIFT_PERIOD / 2} clock = !clock;")
    lines.append("")
    lines.append("  task automatic check(input int chain, input int position, input logic value, input int cycle);")
    lines.append("    if (value !== pattern[chain][cycle - position]) begin")
    lines.append("      if (content_errors[chain] < 3)")
    lines.append('        $display("chain %0d position %0d holds %b after cycle %0d, expected %b", chain, position,')
    lines.append("                 value, cycle, pattern[chain][cycle - position]);")
    lines.append("      content_errors[chain]++;")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  // contents of every flop, in the order of the chain file")
    lines.append("  task automatic snapshot(input int cycle);")
    lines.append("    snapshots++;")
    for index in sorted(chains):
        for position, name, _ in chains[index]:
            lines.append(f"    check({index}, {position}, dut.{escaped(name)}.Q, cycle);")
    lines.append("  endtask")
    lines.append("")

    lines.append("  initial begin")
    for index in sorted(chains):
        lines.append(f"    pattern[{index}] = {cycles}'h{patterns[index]:x};")
        lines.append(f"    length[{index}] = {len(chains[index])};")
    lines.append("")
    lines.append("    // One bit enters every chain at each rising edge, and the outputs are read halfway")
    lines.append("    // through the cycle, when the chain ends have settled. Once every chain is full, all")
    lines.append("    // flops are compared every SNAPSHOT cycles, so a few flops out of order cannot pass")
    lines.append("    // by chance.")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++)")
    lines.append("      scan_in[chain] = pattern[chain][0];")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("      @(negedge clock);")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("        if (cycle >= length[chain] - 1 && scan_out[chain] !== pattern[chain][cycle - length[chain] + 1])")
    lines.append("          output_errors[chain]++;")
    lines.append("        if (cycle + 1 < CYCLES)")
    lines.append("          scan_in[chain] = pattern[chain][cycle + 1];")
    lines.append("      end")
    lines.append("      if (cycle >= FULL && ((cycle - FULL) % SNAPSHOT == 0 || cycle == CYCLES - 1))")
    lines.append("        snapshot(cycle);")
    lines.append("    end")
    lines.append("")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++)")
    lines.append('      $display("chain %0d: %0d flops, %0d output errors in %0d cycles, %0d content errors in %0d snapshots",')
    lines.append("               chain, length[chain], output_errors[chain], CYCLES - length[chain] + 1, content_errors[chain],")
    lines.append("               snapshots);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    chains, lockups = read_chains(args.chains)
    if not chains:
        raise SystemExit(f"no chain in {args.chains}")
    cycles = 2 * max(len(flops) for flops in chains.values()) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    patterns = {index: generator.getrandbits(cycles) for index in chains}

    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    bench = folder / "scan_shift_tb.sv"
    bench.write_text(testbench(chains, cycles, patterns))

    # Flops get a unit delay, so that a flop behind a clock gate or clock buffers, which have
    # none, still captures the value from before the edge.
    cells = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    models = sorted(str(path) for path in (ROOT / "tb/models").glob("*.sv"))
    program = folder / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
                       "-o", str(program), str(cells / "primitives.v"), str(cells / "sky130_fd_sc_hd.v"),
                       *models, args.netlist, str(bench)]
    subprocess.run(compile_command, check=True, timeout=TIMEOUT)
    run = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=TIMEOUT)
    (folder / "scan_shift.log").write_text(run.stdout + run.stderr)

    reported = {}
    for line in run.stdout.splitlines():
        match = re.match(r"chain (\d+): (\d+) flops, (\d+) output errors in (\d+) cycles, (\d+) content errors"
                         r" in (\d+) snapshots", line)
        if match:
            reported[int(match[1])] = [int(value) for value in match.groups()[1:]]
        elif line.startswith("chain "):
            print(line)

    failed = 0
    for index in sorted(chains):
        if index not in reported:
            print(f"FAIL chain {index}: no result (simulation exit {run.returncode})")
            failed += 1
            continue
        length, output_errors, compared, content_errors, snapshots = reported[index]
        ok = run.returncode == 0 and output_errors == 0 and content_errors == 0 and compared > 0 and snapshots > 0
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} chain {index}: {length} flops, {len(lockups.get(index, []))} lockup latches,"
              f" {output_errors} output errors in {compared} cycles, {content_errors} content errors"
              f" in {snapshots} snapshots")
    print(f"scan shift: {len(chains) - failed} of {len(chains)} chains passed at {SHIFT_PERIOD:.0f} ns")
    sys.stdout.flush()
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
