#!/usr/bin/env python3

import argparse
import csv
import re
import sys


def block_of(text, name):
    escaped = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
    start = text.find(" " + escaped + " (")
    if start < 0:
        sys.exit(f"{name} is not in the netlist")
    return start, text.index(");", start)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.chains, newline="") as handle:
        flops = sorted((int(row["position"]), row["instance"]) for row in csv.DictReader(handle)
                       if int(row["chain"]) == args.chain)
    if len(flops) < 3:
        sys.exit(f"chain {args.chain} has {len(flops)} flops")
    position = len(flops) // 2
    skipped = flops[position - 1][1]
    moved = flops[position][1]
    text = open(args.netlist).read()

    # The flop after the middle one takes the middle one's scan input, so the chain is one shorter.
    start, end = block_of(text, skipped)
    source = re.search(r"\.SCD\(([^()]*)\)", text[start:end]).group(1)
    start, end = block_of(text, moved)
    block = re.sub(r"\.SCD\([^()]*\)", lambda match: f".SCD({source})", text[start:end], count=1)
    with open(args.out, "w") as handle:
        handle.write(text[:start] + block + text[end:])
    print(f"chain {args.chain}: {moved} (position {position + 1}) now takes {source}, so {skipped} is left out")


if __name__ == "__main__":
    main()
