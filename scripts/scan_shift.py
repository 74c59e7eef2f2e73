#!/usr/bin/env python3

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
import time

PERIOD_NS = 40
CHAIN_COUNT = 16
EXTRA_CYCLES = 64
HELD_INPUTS = {"scan_clk", "scan_en", "test_mode", "scan_in", "rst_n", "ring_rst_n", "smp_a", "smp_b", "ring_clk"}


def fail(text):
    print(f"FAIL inputs: {text}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            chains.setdefault(int(row["chain"]), []).append((int(row["position"]), row["instance"]))
    for chain, flops in chains.items():
        flops.sort()
        if [position for position, _ in flops] != list(range(1, len(flops) + 1)):
            fail(f"{path}: chain {chain} has gaps in its positions")
        chains[chain] = [name for _, name in flops]
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    return chains


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def top_ports(netlist, top):
    text = open(netlist).read()
    match = re.search(r"^module\s+" + top + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{netlist} holds no module {top}")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*([^;]+);", match.group(1), re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return ports


def sram_stub(model, path):
    # The macros take no part in shift, so only their ports are kept.
    text = open(model).read()
    header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M)
    parameters = re.findall(r"^\s*parameter\s+[^;]+;", text, re.M)
    ports = re.findall(r"^\s*(?:input|output)\b[^;]*;", text, re.M)
    with open(path, "w") as handle:
        handle.write(f"module {header.group(1)} ({header.group(2)});\n")
        handle.write("\n".join(parameters + ports) + "\nendmodule\n")


def pattern(chain, length):
    # A leading one marks the chain's length, a per-chain LFSR fills the rest.
    state = 0xACE1 ^ (chain * 0x1F35 + 1)
    bits = [1]
    while len(bits) < length:
        bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(bit)
    return bits


def write_bench(path, ports, chains, patterns, fill, cycles):
    lines = ["`timescale 1ns / 1ps", "module scan_shift_tb;"]
    for direction, width, name in ports:
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width} {name};")
    lines.append("  dcr dut (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    for chain in range(CHAIN_COUNT):
        text = "".join(str(bit) for bit in reversed(patterns[chain]))
        lines.append(f"  reg [{cycles - 1}:0] pattern_{chain} = {cycles}'b{text};")
    # The functional data inputs change at random between edges, so the functional inputs of every
    # scan flop carry noise while the chains shift.
    noisy = [name for direction, _, name in ports if direction == "input" and name not in HELD_INPUTS]
    lines += [
        "  integer cycle;",
        "  integer seed = 1;",
        "  task tick;",
        "    begin",
    ]
    lines += [f"      {name} = $random(seed);" for name in noisy]
    lines += [
        f"      #{PERIOD_NS // 2 - 1};",
        "      $display(\"OUT %0d %b\", cycle, scan_out);",
        "      #1 scan_clk = 1;",
        f"      #{PERIOD_NS // 2} scan_clk = 0;",
        "    end",
        "  endtask",
        "  initial begin",
    ]
    for direction, width, name in ports:
        if direction == "input":
            lines.append(f"    {name} = 0;")
    lines += [
        "    test_mode = 1;",
        "    scan_en = 1;",
        "    cycle = -1;",
        "    repeat (4) tick;",
        "    rst_n = 1;",
        "    ring_rst_n = 1;",
        "    repeat (4) tick;",
        f"    repeat ({fill}) tick;",
        "    $display(\"FILLED %b\", scan_out);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
    ]
    for chain in range(CHAIN_COUNT):
        lines.append(f"      scan_in[{chain}] = pattern_{chain}[cycle];")
    lines += ["      tick;", "    end", f"    #{PERIOD_NS // 2 - 1};"]
    for chain, flops in chains.items():
        for position, name in enumerate(flops, 1):
            lines.append(f"    $display(\"Q {chain} {position} %b\", dut.{escaped(name)}.Q);")
    lines += ["    $display(\"DONE\");", "    $finish;", "  end", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--flop-delay", type=int, default=0)
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT", "")
    cells = os.path.join(pdk, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    sram = os.path.join(pdk, "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v")
    for path in (args.netlist, args.chains, os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v"), sram):
        if not os.path.isfile(path):
            fail(f"{path} cannot be read")
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")

    os.makedirs(args.out, exist_ok=True)
    chains = read_chains(args.chains)
    longest = max(len(flops) for flops in chains.values())
    fill = longest + 8
    cycles = longest + EXTRA_CYCLES
    patterns = {chain: pattern(chain, cycles) for chain in chains}
    ports = top_ports(args.netlist, "dcr")
    names = {name for _, _, name in ports}
    for name in ("scan_clk", "scan_en", "test_mode", "scan_in", "scan_out", "rst_n", "ring_rst_n"):
        if name not in names:
            fail(f"{args.netlist}: dcr has no port {name}")

    bench = os.path.join(args.out, "scan_shift_tb.v")
    stub = os.path.join(args.out, "sram_stub.v")
    binary = os.path.join(args.out, "scan_shift.vvp")
    log = os.path.join(args.out, "scan_shift.log")
    sram_stub(sram, stub)
    write_bench(bench, ports, chains, patterns, fill, cycles)

    # Every cell is zero delay by default. Behind a clock tree a flop can take its neighbour's new value
    # in the same time step, so such a netlist gives flops and latches the kit's unit delay (ns).
    start = time.time()
    unit_delay = f"-DUNIT_DELAY=#{args.flop_delay}" if args.flop_delay else "-DUNIT_DELAY="
    compile_command = ["iverilog", "-g2005", "-DFUNCTIONAL", unit_delay, "-s", "scan_shift_tb", "-o", binary,
                       os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v"), stub, args.netlist, bench]
    try:
        with open(log, "w") as handle:
            compiled = subprocess.run(compile_command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
            if compiled.returncode != 0:
                fail(f"iverilog exited with {compiled.returncode}, see {log}")
            left = max(1, args.timeout - int(time.time() - start))
            simulated = subprocess.run(["vvp", "-n", binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, timeout=left)
            handle.write(simulated.stdout)
    except subprocess.TimeoutExpired:
        fail(f"simulation stopped after {args.timeout} s")
    if "DONE" not in simulated.stdout:
        fail(f"the bench did not finish, see {log}")

    # OUT lines hold scan_out[15:0] just before each rising edge of scan_clk.
    outputs = {}
    filled = None
    states = {}
    for line in simulated.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["OUT"] and int(fields[1]) >= 0:
            outputs[int(fields[1])] = fields[2]
        elif fields[:1] == ["FILLED"]:
            filled = fields[1]
        elif fields[:1] == ["Q"]:
            states[(int(fields[1]), int(fields[2]))] = fields[3]
    if filled is None or len(outputs) != cycles:
        fail(f"the bench printed {len(outputs)} of {cycles} shift cycles, see {log}")

    failures = 0
    for chain, flops in sorted(chains.items()):
        expected = len(flops)
        stream = [outputs[cycle][CHAIN_COUNT - 1 - chain] for cycle in range(cycles)]
        measured = stream.index("1") if "1" in stream else None
        faults = []
        if filled[CHAIN_COUNT - 1 - chain] != "0":
            faults.append(f"scan_out {filled[CHAIN_COUNT - 1 - chain]} after {fill} zeros")
        if measured is None:
            faults.append("the leading one never reached scan_out")
        else:
            if measured != expected:
                faults.append(f"length {measured}, report {expected}")
            wrong = [cycle for cycle in range(cycles)
                     if stream[cycle] != (str(patterns[chain][cycle - measured]) if cycle >= measured else "0")]
            if wrong:
                faults.append(f"{len(wrong)} bits differ from the pattern, first at cycle {wrong[0]}")
        misplaced = [position for position in range(1, expected + 1)
                     if states.get((chain, position)) != str(patterns[chain][cycles - position])]
        if misplaced:
            faults.append(f"{len(misplaced)} listed flops hold the wrong bit, first at position {misplaced[0]}"
                          f" ({flops[misplaced[0] - 1]})")
        if faults:
            failures += 1
            print(f"FAIL chain {chain}: " + ", ".join(faults))
        else:
            print(f"PASS chain {chain}: length {measured} as reported, {cycles} bits shifted out in order")
    print(f"scan shift: {len(chains)} chains, {failures} failed, {time.time() - start:.0f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
