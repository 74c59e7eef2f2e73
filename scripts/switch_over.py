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
FIGURES = ["switches", "cases", "reversals", "reset_cases", "shortest_input_phase_ps", "presented", "end_ps"]
NUMBER = r"(-?\d+)"
SWITCH_FIELDS = ["delta_ps", "phase_ps", "offset_ps", "restart_ps", "time_ps", "pulses", "high_ps", "low_ps",
                 "partial", "foreign", "unknown", "reopened", "outside", "lost", "inside", "untaken"]
SWITCH_LINE = re.compile(r"^SWITCH (\d+) kind +(plain|reversal|reset) from ([ab]) toward ([ab]) to ([ab]) "
                         + " ".join(f"{name} {NUMBER}" for name in SWITCH_FIELDS) + "$", re.M)
STEADY_FIELDS = ["pulses", "high_ps", "low_ps", "partial", "foreign", "unknown", "outside", "lost"]
STEADY_LINE = re.compile(r"^STEADY " + " ".join(f"{name} {NUMBER}" for name in STEADY_FIELDS) + "$", re.M)
DELAY_SECONDS = 1800
DELAY_MODES = [("FUNC_90", "dcr_func_90.sdc"), ("FUNC_72", "dcr_func_72.sdc")]
DELAY_LINE = re.compile(r"^DELAY (FUNC_90|FUNC_72) (select|stages|clock) (\S+) (\S+) (-?\d+\.\d+)$")
# Terms of each direction, as term, description, start and end: the select to both first stages, the
# old side's stages to the new side's first stage, and the new side's clock pin to the mux output.
DELAY_TERMS = {
    "a_to_b": [("select", "rate_sel to the first stages", r"rate_sel$", r"u_clock_mux/stage1_[ab]"),
               ("stages", "stages of A to stage1_b", r"u_clock_mux/stage[12]_a", r"u_clock_mux/stage1_b"),
               ("clock", "smp_b to the mux output", r"smp_b$", r"u_clock_mux/u_test_mux/Y$")],
    "b_to_a": [("select", "rate_sel to the first stages", r"rate_sel$", r"u_clock_mux/stage1_[ab]"),
               ("stages", "stages of B to stage1_a", r"u_clock_mux/stage[12]_b", r"u_clock_mux/stage1_a"),
               ("clock", "smp_a to the mux output", r"smp_a$", r"u_clock_mux/u_test_mux/Y$")],
}
GROUPS = [
    ("a_to_b", "A to B"),
    ("b_to_a", "B to A"),
    ("a_to_b_reversed", "A to B, reversed to A"),
    ("b_to_a_reversed", "B to A, reversed to B"),
    ("a_to_b_after_reset", "A to B after a reset"),
    ("b_to_a_after_reset", "B to A after a reset"),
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
    parser.add_argument("--database", default="", help="add the select and clock path delays of this database at ss")
    parser.add_argument("--spef", default="", help="parasitics at ss, else estimated from placement")
    parser.add_argument("--liberty", action="append", default=[], help="a Liberty view at ss, once per file")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"), help="folder of the mode SDCs")
    parser.add_argument("--threads", default="1")
    args = parser.parse_args()

    out = Path(os.path.abspath(args.out))
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # TOOLS AND MODELS
    tools = ("iverilog", "vvp", "openroad") if args.database else ("iverilog", "vvp")
    for tool in tools:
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
    records = []
    for match in SWITCH_LINE.finditer(log):
        index, kind, old, toward, final = match.groups()[:5]
        record = dict(zip(SWITCH_FIELDS, (int(value) for value in match.groups()[5:])))
        record.update(index=int(index), kind=kind, old=old, toward=toward, final=final)
        if kind == "reset":
            record["group"] = f"{old}_to_{toward}_after_reset"
        elif final == old:
            record["group"] = f"{old}_to_{toward}_reversed"
        else:
            record["group"] = f"{old}_to_{toward}"
        records.append(record)
    if len(records) != figures["switches"] or len(re.findall(r"^SWITCH \d+ ", log, re.M)) != len(records):
        stop(f"{len(records)} switch lines read for {figures['switches']} switches, see {out / 'simulation.log'}")
    steady_lines = STEADY_LINE.findall(log)
    if len(steady_lines) != 1:
        stop(f"the line for the time before the first switch not found once in {out / 'simulation.log'}")
    steady = dict(zip(STEADY_FIELDS, (int(value) for value in steady_lines[0])))
    shortest = figures["shortest_input_phase_ps"]
    expected = {
        "a_to_b": figures["cases"], "b_to_a": figures["cases"],
        "a_to_b_reversed": figures["reversals"], "b_to_a_reversed": figures["reversals"],
        "a_to_b_after_reset": figures["reset_cases"], "b_to_a_after_reset": figures["reset_cases"],
    }

    delays = routed_delays(args, out) if args.database else None

    # JUDGEMENT
    # A plain group also holds the switches back after each reversal, so it needs at least its own cases.
    items = []
    summary_rows = []
    for group, label in GROUPS:
        members = [record for record in records if record["group"] == group]
        done = [record for record in members if record["time_ps"] >= 0]
        times = [record["time_ps"] for record in done]
        slowest = max(times) if times else -1
        fastest = min(times) if times else -1
        enough = len(members) >= expected[group] if group in ("a_to_b", "b_to_a") else len(members) == expected[group]
        reopened = sum(record["reopened"] for record in members)
        allowed_reopen = group.endswith("_reversed")
        passed = enough and members and len(done) == len(members) and 0 <= slowest <= BOUND_PS \
            and (allowed_reopen or reopened == 0)
        planned = f"{expected[group]} planned"
        if group in ("a_to_b", "b_to_a"):
            planned = f"{expected[group]} cases, the rest back after a reversal case"
        text = (f"{label}: slowest {ns(slowest)} ns, fastest {ns(fastest)} ns over {len(done)} of {len(members)} "
                f"switches ({planned}), bound {ns(BOUND_PS)} ns (6 T_B)")
        if reopened:
            text += f", {reopened} reopened by a missing pulse of the new clock"
        items.append((f"switch_{group}", passed, text))

        high = min((record["high_ps"] for record in members), default=-1)
        low = min((record["low_ps"] for record in members), default=-1)
        pulses = sum(record["pulses"] for record in members)
        bad_shape = sum(record["partial"] + record["foreign"] + record["unknown"] for record in members)
        items.append((f"pulses_{group}", pulses > 0 and min(high, low) >= shortest and bad_shape == 0,
                      f"{label}: narrowest high {ns(high)} ns, low {ns(low)} ns over {pulses} pulses, shortest input "
                      f"phase {ns(shortest)} ns; {sum(r['partial'] for r in members)} partial, "
                      f"{sum(r['foreign'] for r in members)} from the deselected clock, "
                      f"{sum(r['unknown'] for r in members)} X or Z"))

        outside = sum(record["outside"] for record in members)
        lost = sum(record["lost"] for record in members)
        inside = sum(record["inside"] for record in members)
        untaken = sum(record["untaken"] for record in members)
        items.append((f"samples_{group}", outside > 0 and lost == 0,
                      f"{label}: {lost} of {outside} samples lost outside the switch windows "
                      f"({untaken} of {inside} not taken inside them)"))
        summary_rows.append([label, str(len(members)), ns(slowest), ns(fastest), ns(high), ns(low), f"{lost} / {outside}",
                             "PASS" if all(passed for name, passed, _ in items[-3:]) else "FAIL"])

    items.append(("pulses_steady",
                  steady["pulses"] > 0 and min(steady["high_ps"], steady["low_ps"]) >= shortest
                  and steady["partial"] + steady["foreign"] + steady["unknown"] == 0,
                  f"before the first switch: narrowest high {ns(steady['high_ps'])} ns, low {ns(steady['low_ps'])} ns "
                  f"over {steady['pulses']} pulses"))
    items.append(("samples_steady", steady["outside"] > 0 and steady["lost"] == 0,
                  f"before the first switch: {steady['lost']} of {steady['outside']} samples lost"))
    summary_rows.append(["before the first switch", "", "", "", ns(steady["high_ps"]), ns(steady["low_ps"]),
                         f"{steady['lost']} / {steady['outside']}",
                         "PASS" if all(passed for name, passed, _ in items[-2:]) else "FAIL"])
    delay_rows = []
    sums = {}
    if delays is not None:
        for group, label in GROUPS[:2]:
            zero = max((record["time_ps"] for record in records if record["group"] == group), default=-1) / 1000.0
            total = zero
            parts = [f"zero-delay {zero:.3f} ns"]
            missing = [] if zero >= 0 else ["the zero-delay switch"]
            for term, text, start_pattern, end_pattern in DELAY_TERMS[group]:
                found = [entry for entry in delays if entry[1] == term and re.match(start_pattern, entry[2])
                         and re.match(end_pattern, entry[3])]
                if not found:
                    missing.append(text)
                    delay_rows.append([label, text, "not found", "", ""])
                    continue
                mode, _, start, end, delay = max(found, key=lambda entry: entry[4])
                total += delay
                parts.append(f"{term} {delay:.3f} ns")
                delay_rows.append([label, text, f"{start} to {end}", mode, f"{delay:.3f}"])
            passed = not missing and total <= BOUND_PS / 1000.0
            text = f"{label}: " + " + ".join(parts) + f" = {total:.3f} ns, bound {ns(BOUND_PS)} ns (6 T_B)"
            if missing:
                text += ", no path found for " + ", ".join(missing)
            items.append((f"routed_{group}", passed, text))
            sums[group] = total
            delay_rows.append([label, "sum with the zero-delay slowest", "", "", f"{total:.3f}"])
    failed = [name for name, passed, _ in items if not passed]

    # REPORT
    lines = ["Switch-over of dcr_clock_mux", "============================", "",
             f"Subject: {subject}. Bench: tb/switch_over_tb.sv, zero delay. Bound {ns(BOUND_PS)} ns (6 T_B), shortest "
             f"input phase {ns(shortest)} ns. Result: {'FAIL' if failed else 'PASS'}.", "",
             "Each switch time runs from the last change of rate_sel to the fall of the first whole pulse of the new",
             "clock at core_clk_out, after which the new clock reaches the output on every rise. Pulse widths and",
             "samples count from the opening of a switch to the opening of the next one. A switch window runs from",
             "the first change of rate_sel, or from the fall of rst_n, to the rise of that first whole pulse, and",
             "after a reset until the core's reset synchroniser has released capture. A sample is lost when the",
             "capture register does not hold both channels' values one nanosecond after the edge that presented",
             "them.", "",
             "Summary", "-------", ""]
    lines += table(["direction", "switches", "slowest (ns)", "fastest (ns)", "narrowest high (ns)",
                    "narrowest low (ns)", "lost / outside", "result"], summary_rows)
    if delays is not None:
        lines += ["", "Routed delays", "-------------", "",
                  f"The select and clock path delays of {args.database} at ss "
                  f"({'parasitics from ' + args.spef if args.spef else 'wires estimated from placement'}), each the",
                  "worst of FUNC_90 and FUNC_72, are added to the slowest zero-delay switch of each direction.", ""]
        lines += table(["direction", "term", "worst path", "mode", "delay (ns)"], delay_rows)
    lines += ["", "Checks", "------", "", "::", ""]
    lines += [f"   {'PASS' if passed else 'FAIL'} {name}: {text}" for name, passed, text in items]
    lines += ["", "Switches", "--------", "",
              "Plain switches place the new clock's next rise phase ns after an old edge and change rate_sel",
              "delta ns after that edge. A reversal changes rate_sel back offset ns after the first change. After",
              "a reset, offset is the change after rst_n rises and restart the first core_clk rise after it, so a",
              "change before the restart is outside the select rule.", ""]
    rows = []
    for record in records:
        direction = dict(GROUPS)[record["group"]]
        rows.append([str(record["index"]), direction,
                     ns(record["delta_ps"]) if record["kind"] != "reset" else "",
                     ns(record["phase_ps"]) if record["kind"] != "reset" else "",
                     ns(record["offset_ps"]) if record["offset_ps"] >= 0 else "",
                     ns(record["restart_ps"]) if record["restart_ps"] >= 0 else "",
                     ns(record["time_ps"]) if record["time_ps"] >= 0 else "none",
                     ns(record["high_ps"]), str(record["reopened"]), f"{record['lost']} / {record['outside']}"])
    lines += table(["switch", "direction", "delta (ns)", "phase (ns)", "offset (ns)", "restart (ns)", "time (ns)",
                    "narrowest high (ns)", "reopened", "lost / outside"], rows)
    (out / "report.rst").write_text("\n".join(lines) + "\n")

    for name, passed, text in items:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    times = {group: max((r["time_ps"] for r in records if r["group"] == group), default=-1) for group, _ in GROUPS}
    narrowest = min([steady["high_ps"], steady["low_ps"]] + [min(r["high_ps"], r["low_ps"]) for r in records])
    lost = steady["lost"] + sum(r["lost"] for r in records)
    summary = (f"A to B {ns(times['a_to_b'])} ns, B to A {ns(times['b_to_a'])} ns, reversed {ns(times['a_to_b_reversed'])} "
               f"and {ns(times['b_to_a_reversed'])} ns, after a reset {ns(times['a_to_b_after_reset'])} and "
               f"{ns(times['b_to_a_after_reset'])} ns, narrowest pulse {ns(narrowest)} ns, {lost} samples lost, "
               f"{subject}, report {out / 'report.rst'}")
    if sums:
        summary = (f"with routed delays A to B {sums['a_to_b']:.3f} ns and B to A {sums['b_to_a']:.3f} ns "
                   f"({args.database}); " + summary)
    if failed:
        print(f"FAIL switch-over: {', '.join(failed)}; {summary}")
        sys.exit(1)
    print(f"PASS switch-over: {summary}")


def routed_delays(args, out):
    database = Path(args.database)
    for path in [database] + [Path(name) for name in args.liberty] + ([Path(args.spef)] if args.spef else []):
        if not path.is_file():
            stop(f"{path} cannot be read")
    if not args.liberty:
        stop("--database needs the Liberty views at ss (--liberty)")
    delays = []
    for mode, sdc in DELAY_MODES:
        constraints = Path(args.constraints) / sdc
        if not constraints.is_file():
            stop(f"{constraints} cannot be read")
        environment = dict(os.environ, SWITCH_DB=str(database.resolve()), SWITCH_SDC=str(constraints.resolve()),
                           SWITCH_LIBS=" ".join(str(Path(name).resolve()) for name in args.liberty),
                           SWITCH_MODE=mode, SWITCH_SPEF=str(Path(args.spef).resolve()) if args.spef else "")
        log_path = out / f"delays_{mode}.log"
        command = ["openroad", "-no_init", "-threads", args.threads, "-exit", str(ROOT / "scripts/switch_over_delays.tcl")]
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=DELAY_SECONDS, env=environment)
        except subprocess.TimeoutExpired:
            stop(f"openroad took more than {DELAY_SECONDS} s in {mode}")
        log = run.stdout + run.stderr
        log_path.write_text(log)
        if run.returncode != 0 or not re.search(rf"^END {mode}$", log, re.M):
            stop(f"openroad did not finish in {mode} (exit {run.returncode}), see {log_path}")
        for line in re.findall(r"^DELAY .*$", log, re.M):
            match = DELAY_LINE.match(line)
            if match is None:
                stop(f"unparsed line in {log_path}: {line}")
            delays.append(match.groups()[:4] + (float(match.group(5)),))
        for line in re.findall(r"^MISSING .*$", log, re.M):
            print(f"switch-over: {line}")
    return delays


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


if __name__ == "__main__":
    main()
