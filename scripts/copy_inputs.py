#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SYNCHRONOUS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
ASYNCHRONOUS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sr", "$dlatch",
                "$adlatch", "$dlatchsr"}
RESET_PORTS = {"ring_rst_pin_n", "core_rst_pin_n"}


def stop(text):
    print(f"FAIL copy_inputs: {text}")
    sys.exit(1)


def elaborate(ring, out):
    sync = os.path.join(ROOT, "rtl", "dcr_sync.sv")
    netlist = os.path.join(out, "ring.json")
    script = f"read_slang {ring} {sync} --top dcr_ring; proc; opt_clean; write_json {netlist}"
    try:
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                             timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        stop(f"yosys did not run: {error}")
    with open(os.path.join(out, "yosys.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0:
        stop(f"yosys exited with {run.returncode}, see {out}/yosys.log")
    with open(netlist) as handle:
        return json.load(handle)["modules"]["dcr_ring"]


def fan_in(cells, names, drivers, inputs):
    """Flops and reset pins in the combinational cone of the inputs of `cells`."""
    sources = {}
    resets = set()
    seen = set()
    pending = []
    for cell in cells:
        if cell["type"] in ASYNCHRONOUS:
            sources.setdefault(names.get(cell["connections"]["Q"][0], "?").split("[")[0], set()).add(cell["type"])
        for port, bits in cell["connections"].items():
            if port != "CLK" and cell["port_directions"].get(port) == "input":
                pending.extend(bits)
    while pending:
        bit = pending.pop()
        if isinstance(bit, str) or bit in seen:
            continue
        seen.add(bit)
        if bit in inputs:
            if inputs[bit] in RESET_PORTS:
                resets.add(inputs[bit])
            continue
        cell = drivers.get(bit)
        if cell is None:
            stop(f"net {names.get(bit, bit)} has no driver")
        if cell["type"] in SYNCHRONOUS | ASYNCHRONOUS:
            net = names.get(bit, "?").split("[")[0]
            sources.setdefault(net, set()).add(cell["type"])
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                pending.extend(bits)
    return sources, resets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--ring", default=os.path.join(ROOT, "rtl", "dcr_ring.sv"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    module = elaborate(os.path.abspath(arguments.ring), arguments.out)

    # NAMES AND DRIVERS
    names = {}
    # A flop's bits are named after the widest net that holds them, so the frame is not listed
    # under the fields decoded from it.
    for net, info in sorted(module["netnames"].items(),
                            key=lambda item: (item[0].startswith("$"), -len(item[1]["bits"]))):
        for bit in info["bits"]:
            names.setdefault(bit, net)
    drivers = {}
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = cell
    inputs = {}
    for port, info in module["ports"].items():
        if info["direction"] == "input":
            for bit in info["bits"]:
                inputs[bit] = port

    # CHECKED FLOPS
    # The commit copy drives the commit_* outputs. The bank and commit pending are found by the
    # names of their outputs.
    groups = {"the commit copy": [], "the bank": [], "commit_pending": []}
    for port, info in module["ports"].items():
        if info["direction"] == "output" and port.startswith("commit_"):
            for bit in info["bits"]:
                cell = drivers.get(bit)
                if cell is None or cell["type"] not in SYNCHRONOUS | ASYNCHRONOUS:
                    stop(f"{port} is not driven straight from a flop")
                if cell not in groups["the commit copy"]:
                    groups["the commit copy"].append(cell)
    for cell in module["cells"].values():
        if cell["type"] not in SYNCHRONOUS | ASYNCHRONOUS:
            continue
        net = names.get(cell["connections"]["Q"][0], "").split("[")[0]
        if net.startswith("bank_"):
            groups["the bank"].append(cell)
        elif net == "commit_pending":
            groups["commit_pending"].append(cell)
    for group, cells in groups.items():
        if not cells:
            stop(f"no flop of {group} found in dcr_ring")

    failed = False
    for group, cells in groups.items():
        sources, resets = fan_in(cells, names, drivers, inputs)
        asynchronous = sorted(net for net, kinds in sources.items() if kinds & ASYNCHRONOUS)
        listing = ", ".join(f"{net} ({'/'.join(sorted(kinds))})" for net, kinds in sorted(sources.items()))
        print(f"{group}: {len(cells)} flop cells; flops in the input cone: {listing}")
        if resets:
            print(f"FAIL copy_inputs: reset pins {', '.join(sorted(resets))} reach {group} without a flop")
        if asynchronous:
            print(f"FAIL copy_inputs: flops with an asynchronous reset feed {group}: {', '.join(asynchronous)}")
        if resets or asynchronous:
            failed = True
        else:
            print(f"PASS copy_inputs: the {len(sources)} flop groups that feed {group} have no asynchronous reset")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
