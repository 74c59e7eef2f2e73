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

The design is **not signed off**. See "Targets" below and `signoff/pending` for every open item.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| cells at first synthesis | about 38,000 | pending | |
| result latency | at most 10,000 cycles | pending | |
| placed setup WNS, FUNC_90 ss | within 5% of 11.111 ns | pending | |
| placed setup WNS, FUNC_72 ss | within 5% of 13.888 ns | pending | |
| utilization | 45% | pending | |
| outline | 1.5:1, wider than tall | pending | |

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

The project needs OpenROAD-flow-scripts (in `$FLOW_HOME`), OpenROAD, Yosys with read_slang,
Verilator, KLayout, Python 3 with NumPy, the sky130A PDK with its SRAM macros in `$PDK_ROOT`, and the
installed `signoff` command, which is the project's sign-off.

## Use

    make ci          # the test command: model, cases, bench, mutants, flow to global placement, early sign-off, floorplan check
    make cases       # regenerate tests/cases from the model
    make bench       # signoff run signoff/dcr.toml --only lock,design,bench
    make place       # synthesis, floorplan and global placement under build/flow
