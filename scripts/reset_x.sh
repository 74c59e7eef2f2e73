#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
python=${PYTHON:-python3}
seconds=600

stop() {
    echo "FAIL reset-x: $1"
    exit 1
}

# ARGUMENTS
[ $# -ge 1 ] || stop "no output folder given (scripts/reset_x.sh OUT [--netlist FILE] [--swap RTL=COPY])"
out=$(realpath -ms "$1")
shift
netlist=""
swaps=()
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=${2:-}; [ -n "$netlist" ] || stop "--netlist needs a file"; shift 2 ;;
        --swap) swaps+=("${2:-}"); shift 2 ;;
        *) stop "unknown argument $1" ;;
    esac
done
rm -rf "$out"
mkdir -p "$out" || stop "cannot make $out"

# TOOLS AND MODELS
for tool in iverilog vvp timeout "$python"; do
    command -v "$tool" >/dev/null || stop "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
bench=$root/tb/reset_x_tb.sv
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" "$bench"; do
    [ -r "$file" ] || stop "$file cannot be read"
done

# Icarus cannot bind the model's memory before its declaration, so a run-time copy declares it
# first. VERBOSE is cleared to keep the log to the bench's lines.
awk '/^reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];/ {next}
     /^  input  clk0; \/\/ clock/ {print "reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}
     {sub(/parameter VERBOSE = 1/, "parameter VERBOSE = 0"); print}' "$sram" > "$out/sram.v"
[ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$out/sram.v")" = 1 ] || stop "$sram does not have the expected memory declaration"

# DESIGN
defines=(-DFUNCTIONAL "-DUNIT_DELAY=#0")
if [ -n "$netlist" ]; then
    [ -r "$netlist" ] || stop "netlist $netlist cannot be read"
    design=("$(realpath "$netlist")")
    defines+=(-DNETLIST)
    subject="netlist $netlist"
else
    mapfile -t design < <("$python" - "$root" "${swaps[@]}" <<'EOF'
import json, os, sys
root = sys.argv[1]
swaps = dict(item.split("=", 1) for item in sys.argv[2:])
files = json.load(open(os.path.join(root, "design.json")))["files"]
for original in swaps:
    if original not in files:
        sys.exit(f"{original} is not a design file")
for name in files:
    print(os.path.abspath(swaps.get(name, os.path.join(root, name))))
EOF
    )
    [ ${#design[@]} -gt 0 ] || stop "no design files from design.json and the swaps"
    subject="RTL"
    for swap in "${swaps[@]}"; do
        subject+=", ${swap%%=*} replaced by ${swap#*=}"
    done
fi
for file in "${design[@]}"; do
    [ -r "$file" ] || stop "$file cannot be read"
done

# SIMULATION
timeout $seconds iverilog -g2012 "${defines[@]}" -o "$out/reset_x.vvp" -s reset_x_tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/sram.v" "${design[@]}" "$bench" > "$out/compile.log" 2>&1
status=$?
[ $status -ne 124 ] || stop "iverilog took more than $seconds s"
[ $status -eq 0 ] || stop "iverilog exited with $status, see $out/compile.log"
(cd "$out" && timeout $seconds vvp -n reset_x.vvp > simulation.log 2>&1)
status=$?
[ $status -ne 124 ] || stop "the simulation took more than $seconds s"
[ $status -eq 0 ] || stop "vvp exited with $status, see $out/simulation.log"
grep -q '^RESET_X_TB DONE$' "$out/simulation.log" || stop "the bench did not finish, see $out/simulation.log"

# FIGURES
figure() {
    local value
    value=$(grep "^FIGURE $1 " "$out/simulation.log" | awk '{print $3}')
    [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || stop "figure $1 not found once in $out/simulation.log"
    printf -v "$2" '%s' "$value"
}
figure unknown_before_reset before
figure reset_ns reset_ns
figure judged_ns judged_ns
figure outputs_watched outputs
figure outputs_unknown outputs_x
figure internal_watched internal
figure internal_unknown internal_x
figure res_data_unknown_bits_at_release data_release
figure res_data_unknown_bits_at_end data_end
figure first_pulse_after_release_ns first_pulse
figure configured_after_release_ns configured
output_nodes=$(grep '^XNODE output ' "$out/simulation.log" | awk '{print $3}' | paste -sd, -)
internal_nodes=$(grep '^XNODE internal ' "$out/simulation.log" | awk '{print $3}' | paste -sd, -)

# JUDGEMENT
failed=()
line() {
    local name=$1 passed=$2 text=$3
    if [ "$passed" = 1 ]; then
        echo "PASS $name: $text"
    else
        echo "FAIL $name: $text"
        failed+=("$name")
    fi
}
{
    echo "Four-state reset of dcr, $subject"
    echo
    line four_state_start $([ "$before" -gt 0 ] && echo 1 || echo 0) \
        "$before watched nodes at X before the reset (four-state start, no initial values)"
    line control_outputs $([ "$outputs_x" -eq 0 ] && echo 1 || echo 0) \
        "$outputs_x of $outputs control outputs X or Z after a ${reset_ns} ns reset of both (res_valid, ring_dout, core_clk_out, scan_out[15:0])${output_nodes:+: $output_nodes}"
    line control_state $([ "$internal_x" -eq 0 ] && echo 1 || echo 0) \
        "$internal_x of $internal internal control nodes X or Z (mux stages, reset synchronisers, handshake, framer, valid chain)${internal_nodes:+: $internal_nodes}"
    line core_clock $([ "$first_pulse" -ge 0 ] && echo 1 || echo 0) \
        "first core_clk_out pulse ${first_pulse} ns after the release, configured at ${configured} ns, judged for ${judged_ns} ns"
    echo "DATA res_data: $data_release bits X or Z at the release, $data_end at the end (data output, reported only)"
} > "$out/report.txt"
grep '^XNODE' "$out/simulation.log" >> "$out/report.txt"
grep -v '^Four-state\|^$' "$out/report.txt"

summary="$outputs_x control outputs and $internal_x internal nodes X after reset, res_data $data_release X bits, $subject, report $out/report.txt"
if [ ${#failed[@]} -gt 0 ]; then
    echo "FAIL reset-x: $summary"
    exit 1
fi
echo "PASS reset-x: $summary"
