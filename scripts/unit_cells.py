#!/usr/bin/env python3
"""Counts the cells of a synthesized dcr netlist by top-level unit."""
import argparse
import collections
import re
import sys

MODULE = re.compile(r"^module\s+(\S+)\s*\(")
INSTANCE = re.compile(r"^\s+(\\?\S+)\s+(\\?\S+)\s+\($")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}

# UNITS
# Rows of the specification's size table, by instance or top-level net name.
GROUPS = [
    ("4 extractors (mixers and 8 decimator rails)", r"u_extract_"),
    ("2 NCOs with sine tables", r"u_nco"),
    ("8 averagers and read registers", r"u_avg_|read_b"),
    ("2 correlators", r"u_corr|corr_read"),
    ("2 CORDICs, 2 interpolators", r"u_cordic|u_interp"),
    ("solver", r"u_solver"),
    ("ring and configuration, with the coefficient stores", r"u_ring$|u_config"),
    ("framer", r"u_framer"),
    ("result port, capture, clock mux, synchronisers", r""),
]


def unit_of(name):
    name = name.lstrip("\\")
    if "$dcr." in name:
        name = name.split("$dcr.", 1)[1]
    first = re.split(r"[./]", name, maxsplit=1)[0]
    return None if re.fullmatch(r"_\d+_", first) else first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    counts = collections.Counter()
    unnamed = []
    module = None
    cell = None
    with open(args.netlist) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                module = match.group(1)
                continue
            match = INSTANCE.match(line)
            if match and module is not None:
                master, name = match.groups()
                cell = None
                if not master.startswith("sky130_fd_sc_hd__"):
                    continue
                owner = unit_of(module) if module != "dcr" else unit_of(name)
                if owner is not None:
                    counts[owner] += 1
                else:
                    cell = {"pins": {}}
                    unnamed.append(cell)
                continue
            match = PIN.match(line)
            if match and cell is not None:
                cell["pins"][match.group(1)] = match.group(2).strip()

    # Cells that synthesis left at the top with generated names go to the unit of the net they
    # drive where it is named, and otherwise to the unit that most of the cells on their nets
    # belong to, repeated until nothing changes.
    readers = collections.defaultdict(list)
    for cell in unnamed:
        cell["unit"] = None
        for pin, net in cell["pins"].items():
            unit = unit_of(net.split("[")[0].strip())
            if pin in OUTPUTS and unit is not None and not net.startswith("1'"):
                cell["unit"] = unit
            readers[net].append(cell)
    for _ in range(20):
        changed = False
        for cell in unnamed:
            if cell["unit"] is not None:
                continue
            votes = collections.Counter()
            for net in cell["pins"].values():
                if net.startswith("1'"):
                    continue
                unit = unit_of(net.split("[")[0].strip())
                if unit is not None:
                    votes[unit] += 1
                votes.update(other["unit"] for other in readers[net] if other is not cell and other["unit"])
            if votes:
                cell["unit"] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    for cell in unnamed:
        counts[cell["unit"] or "top"] += 1

    if not counts:
        sys.exit(f"no cells found in {args.netlist}")
    rows = collections.Counter()
    for unit, count in counts.items():
        label = next(label for label, pattern in GROUPS if re.match(pattern, unit))
        rows[label] += count
    for label, _ in GROUPS:
        print(f"{rows[label]:7d}  {label}")
    print(f"{sum(rows.values()):7d}  total")


if __name__ == "__main__":
    main()
