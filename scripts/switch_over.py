#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "switch_over_tb.sv"
PERIOD_B_PS = 13889
BOUND_PS = 6 * PERIOD_B_PS
COMPILE_SECONDS = 600
RUN_SECONDS = 900
FIGURES = [
    "switches_planned", "switches_a_to_b", "switches_b_to_a",
    "switch_a_to_b_max_ps", "switch_a_to_b_min_ps", "switch_b_to_a_max_ps", "switch_b_to_a_min_ps",
    "pulses", "narrowest_high_ps", "narrowest_low_ps", "shortest_input_phase_ps",
    "partial_pulses", "unknown_levels", "foreign_pulses",
    "samples_outside", "samples_lost_outside", "samples_in_window", "samples_lost_in_window",
]


def stop(text):
    print(f"FAIL switch-over: {text}")
    sys.exit(1)


def ns(picoseconds):
    return f"{picoseconds / 1000.0:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", default="")
    parser.add_argument("--swap", action="append", default=[],
                        help="RTL=COPY, simulate COPY in place of the design file RTL")
    args = parser.parse_args()

    out = Path(os.path.abspath(args.out))
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # TOOLS AND MODELS
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(f"{tool} is not on PATH")
    pdk = os.environ.get("PDK_ROOT", "")
    if not pdk:
        stop("PDK_ROOT is not set")
    cells = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    sram = Path(pdk) / "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    for path in (cells / "primitives.v", cells / "sky130_fd_sc_hd.v", sram, BENCH):
        if not path.is_file():
            stop(f"{path} cannot be read")

    # Icarus cannot bind the model's memory before its declaration, so a run-time copy declares it
    # first. VERBOSE is cleared to keep the log to the bench's lines.
    text = sram.read_text()
    declaration = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
    if declaration is None or "parameter VERBOSE = 1" not in text or "  input  clk0; // clock" not in text:
        stop(f"{sram} does not have the expected memory declaration")
    text = text.replace(declaration.group(0), "")
    text = text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
    text = text.replace("  input  clk0; // clock", declaration.group(0) + "  input  clk0; // clock", 1)
    sram_copy = out / sram.name
    sram_copy.write_text(text)

    # DESIGN
    defines = ["-DFUNCTIONAL", "-DUNIT_DELAY=#0"]
    if args.netlist:
        netlist = Path(args.netlist)
        if not netlist.is_file():
            stop(f"netlist {netlist} cannot be read")
        design = [str(netlist.resolve())]
        defines.append("-DNETLIST")
        subject = f"netlist {netlist}"
    else:
        files = json.loads((ROOT / "design.json").read_text())["files"]
        swaps = dict(item.split("=", 1) for item in args.swap)
        for original, copy in swaps.items():
            if original not in files:
                stop(f"{original} is not a design file")
            if not Path(copy).is_file():
                stop(f"{copy} cannot be read")
        design = [str(Path(swaps.get(name, ROOT / name)).resolve()) for name in files]
        subject = "RTL" + "".join(f", {original} replaced by {copy}" for original, copy in swaps.items())

    # SIMULATION
    image = out / "switch_over.vvp"
    command = ["iverilog", "-g2012", *defines, "-o", str(image), "-s", "switch_over_tb",
               str(cells / "primitives.v"), str(cells / "sky130_fd_sc_hd.v"), str(sram_copy), *design, str(BENCH)]
    try:
        build = subprocess.run(command, capture_output=True, text=True, timeout=COMPILE_SECONDS)
    except subprocess.TimeoutExpired:
        stop(f"iverilog took more than {COMPILE_SECONDS} s")
    (out / "compile.log").write_text(" ".join(command) + "\n" + build.stdout + build.stderr)
    if build.returncode != 0:
        stop(f"iverilog exited with {build.returncode}, see {out / 'compile.log'}")

    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=RUN_SECONDS,
                             cwd=out)
    except subprocess.TimeoutExpired:
        stop(f"the simulation took more than {RUN_SECONDS} s")
    log = run.stdout + run.stderr
    (out / "simulation.log").write_text(log)
    if run.returncode != 0:
        stop(f"vvp exited with {run.returncode}, see {out / 'simulation.log'}")
    if "SWITCH_OVER_TB DONE" not in log or "WATCHDOG" in log:
        stop(f"the bench did not finish, see {out / 'simulation.log'}")

    # FIGURES
    figures = {}
    for name in FIGURES:
        found = re.findall(rf"^FIGURE {name} (-?\d+)$", log, re.M)
        if len(found) != 1:
            stop(f"figure {name} not found once in {out / 'simulation.log'}")
        figures[name] = int(found[0])
    switches = re.findall(r"^SWITCH (\d+) (a_to_b|b_to_a) delta_ps (\d+) phase_ps (\d+) time_ps (\d+|none)$", log, re.M)
    if len(switches) != figures["switches_planned"]:
        stop(f"{len(switches)} switch lines for {figures['switches_planned']} planned switches")

    # JUDGEMENT
    items = []
    per_direction = figures["switches_planned"] // 2
    for direction, label in (("a_to_b", "A to B"), ("b_to_a", "B to A")):
        done = figures[f"switches_{direction}"]
        slowest = figures[f"switch_{direction}_max_ps"]
        fastest = figures[f"switch_{direction}_min_ps"]
        passed = done == per_direction and 0 <= slowest <= BOUND_PS
        items.append((f"switch_{direction}", passed,
                      f"{label} slowest {ns(slowest)} ns, fastest {ns(fastest)} ns over {done} of {per_direction} "
                      f"switches, bound {ns(BOUND_PS)} ns (6 T_B)"))
    narrowest = min(figures["narrowest_high_ps"], figures["narrowest_low_ps"])
    items.append(("narrowest_pulse",
                  figures["pulses"] > 0 and narrowest >= figures["shortest_input_phase_ps"],
                  f"narrowest high {ns(figures['narrowest_high_ps'])} ns, low {ns(figures['narrowest_low_ps'])} ns "
                  f"over {figures['pulses']} pulses, shortest input phase {ns(figures['shortest_input_phase_ps'])} ns"))
    items.append(("pulse_shape",
                  figures["partial_pulses"] == 0 and figures["unknown_levels"] == 0 and figures["foreign_pulses"] == 0,
                  f"{figures['partial_pulses']} pulses that are not a whole input high phase, "
                  f"{figures['foreign_pulses']} from the deselected clock outside a switch, "
                  f"{figures['unknown_levels']} X or Z levels"))
    items.append(("samples_lost", figures["samples_outside"] > 0 and figures["samples_lost_outside"] == 0,
                  f"{figures['samples_lost_outside']} of {figures['samples_outside']} samples lost outside the "
                  f"switch windows ({figures['samples_lost_in_window']} of {figures['samples_in_window']} "
                  f"not taken inside them)"))
    failed = [name for name, passed, _ in items if not passed]

    # REPORT
    lines = [f"Switch-over of dcr_clock_mux, {subject}", ""]
    lines += [f"{'PASS' if passed else 'FAIL'} {name}: {text}" for name, passed, text in items]
    lines += ["", "switch  direction  rate_sel after old edge (ns)  new clock after old edge (ns)  time (ns)"]
    for index, direction, delta, phase, time in switches:
        shown = "none" if time == "none" else ns(int(time))
        lines.append(f"{int(index):6d}  {direction:9s}  {ns(int(delta)):>28s}  {ns(int(phase)):>29s}  {shown:>9s}")
    (out / "report.txt").write_text("\n".join(lines) + "\n")

    for name, passed, text in items:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    summary = (f"A to B {ns(figures['switch_a_to_b_max_ps'])} ns, B to A {ns(figures['switch_b_to_a_max_ps'])} ns, "
               f"narrowest pulse {ns(narrowest)} ns, {figures['samples_lost_outside']} samples lost, {subject}, "
               f"report {out / 'report.txt'}")
    if failed:
        print(f"FAIL switch-over: {', '.join(failed)}; {summary}")
        sys.exit(1)
    print(f"PASS switch-over: {summary}")


if __name__ == "__main__":
    main()
