# Ferberite-DCR

Ferberite-DCR is the dual-comb ranging processor of a geodetic distance meter. It takes the
reference and measurement arms of two comb heads as 12-bit converter samples, one per core cycle,
mixes each arm down in two optical sub-bands, decimates by 16, averages N interferograms coherently
in eight 512 x 32 SRAMs, cross-correlates reference against measurement over 16 lags per band and
solves for distance and refractive index. A 64-bit result leaves on a valid/ready port. It is one
flat sky130hd block, `dcr`, closed at 90 MHz at ss 1.60 V 100 C in the modes FUNC_90, FUNC_72 and
SCAN_SHIFT.

![placed layout](runs/layout_placed.png)

## Status

The design is **not signed off**. This is the trial netlist: the whole RTL at full size, its bench,
the three-mode constraints and the flow through global placement. Clock tree, routing, GDS and a
whole sign-off run have not been done. `signoff/pending` lists every open item with its figure.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| result latency | at most 10,000 core cycles | 9,540 | bench-1 |
| switch-over | within 83.3 ns | 70.3 ns (bench, RTL) | bench-1 |
| bench runs | twelve, under 40 s | 12 pass, 34 s | bench-1 |
| mutants caught | 85% of 30, 70% of 20 in control | 76.7% of 30, control passes | mutants-1 |
| cells | about 38,000 planned | 129,061 in the flow, 61,477 with a plain map | synth-1 |
| placed setup WNS, FUNC_90 ss | within about 5% of 11.111 ns | +1.48 ns | place-1 |
| placed setup WNS, FUNC_72 ss | within about 5% of 13.888 ns | +4.17 ns | place-1 |
| utilization | 45% | 45.9% | place-1 |
| outline | 1.5:1, wider than tall | 3,228.7 x 2,159.7 um (1.495) | place-1 |
| farthest core_clk sink from the clock pins | about 3.1 mm (x plus y) | 3.097 mm in the CI placement, 3.616 mm in a placement with other blockages | place-1 |
| core_clk insertion and skew | 4.0 ns, 0.6 ns | not yet measured | |
| setup and hold after routing, IR drop, DRC, LVS | as the specification | not yet run | |

Runs are recorded in `runs/runs.rst`. The placed figures use ideal clocks.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | Python reference model and the case generator |
| tests/cases/ | replay cases written by model/cases.py |
| constraints/ | SDC by mode |
| flow/ | OpenROAD-flow-scripts configuration and Tcl hooks |
| scripts/ | own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, integration notes, review table |
| runs/ | run table, run records, layout pictures, report excerpts |

## Tools

The installed `signoff` command is the project's sign-off, and only its SIGNOFF PASS signs the
design off. The project also needs OpenROAD-flow-scripts (in `$FLOW_HOME`), OpenROAD, Yosys with read_slang,
Verilator, KLayout, Python 3 with NumPy, the sky130A PDK with its SRAM macros in `$PDK_ROOT`.

## Use

    make ci          # the test command: model, cases, bench, mutants, flow to global placement, early sign-off, floorplan check
    make cases       # regenerate tests/cases from the model
    make bench       # signoff run signoff/dcr.toml --only lock,design,bench
    make place       # synthesis, floorplan and global placement under build/flow
