# Ferberite-DCR

Ferberite-DCR is the dual-comb ranging processor of a geodetic distance meter. It takes the
reference and measurement arms of two comb heads as 12-bit converter samples, one per core cycle,
mixes each arm down in two optical sub-bands, decimates by 16, averages N interferograms coherently
in eight 512 x 32 SRAMs, cross-correlates reference against measurement over 16 lags per band and
solves for distance and refractive index. A 64-bit result leaves on a valid/ready port. It is one
flat sky130hd block, `dcr`, closed at 90 MHz at ss 1.60 V 100 C in the modes FUNC_90, FUNC_72 and
SCAN_SHIFT.

## Status

The design is **not signed off**. The 12-tap build has been taken to GDS (route-8): detailed
routing ends at zero violations in 62 minutes, and after the routed ECO stage the whole sign-off
run ends SIGNOFF OPEN with 25 checks passed. DRC, LVS and the router's check are clean, IR drop is
0.037% and power 132.9 mW. Open are antennas (24 nets), slack (FUNC_90 setup -2.934 ns at ss on 8
endpoints, hold -0.162 ns at tt, SCAN_SHIFT hold on scan_in), the ring_clk slew and the slew and
capacitance limits (runs/route-8.rst). core_clk insertion is 5.77 ns against 4.0 ns. The first
build of the current commit (run-9) failed global routing, so no routed database of it exists
(runs/run-9.rst). `signoff/pending` lists every open item with its figure.

![placement of route-8, cells coloured by unit: extractors blue, correlators red, averagers green, ring pink, configuration olive, framer teal, CORDICs orange, interpolators yellow, solver purple; the clock keep-out hatched in the northeast](runs/layout_placed_route8.png)

### RTL freeze

The RTL is frozen at the commit that pipelined the mixers, the decimator products and the
framer's threshold compare. From here on an RTL change needs a reason from a report, a review or a
failing test. At freeze the scan-inserted netlist has 85,220 cells and 0.807 mm2 of cells, each flop
counted at the area of its scan twin, with 2.276 mm2 of SRAM. At 45% utilization that gives a core
of 3,206.2 x 2,137.9 um (1.5:1, wider than tall) and a die of 3,226.4 x 2,159.7 um.

Three RTL changes have been made since the freeze. The top's FILTER_TAPS default is 12, the plan's
sizing rule applied to the first cell count (60,744 cells at 12 taps against 61,477 at 16,
synth-1), and the bench replays the 12-tap cases. The freeze figures above are those of the
16-tap build. The interpolator writes its 18-bit chunks by fixed
slices instead of an indexed part-select, with the same function (Yosys proves the two forms
equivalent). Yosys writes the indexed form as a select at a negative offset, which Verilator
evaluates wrongly, so the mutants check's control run failed on it (run mutants-2). The ring's
register bank and commit request clear two ring_clk edges after the first edge that sees
ring_rst_n low, instead of with the asynchronous ring reset, so a commit copy on the clearing edge
takes the whole old bank (design review P1, run bench-2).

## Targets

| target | specification | measured | run |
|---|---|---|---|
| result latency | at most 10,000 core cycles | 9,545 | bench (CI) |
| switch-over | within 83.3 ns, no pulse narrower than 5.555 ns, no sample lost outside the switch | 70.7 ns A to B, 66.6 ns B to A, 67.0 ns with a reversal within the switch, 59.4 ns in the first cycles after a reset; narrowest pulse 5.555 ns, no sample lost; RTL and zero-delay netlists of route-6 and of route-8 after the ECO | switch-over-route6, route-8 |
| clock mux gating checks | pass in all three modes | both gate enables timed in every mode and corner, none negative on route-8 after the ECO; setup at least 8.824 ns (ss), hold at least 0.482 ns (ff) on route-6 | clock-gating-route6, route-8 |
| bench runs | twelve, under 40 s | 12 pass, 52 s at two runs at a time on a loaded machine (27 to 37 s before case phase_fine) | bench-2 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control; the three survivors cannot reach a port in legal operation (tb/README.rst) | mutants-2 |
| coverage | 90% of lines and branches | 99.9% of lines, 99.7% of branches | coverage (CI) |
| cells | about 38,000 planned, at most 1.5 times the ceiling of 76,000 | 84,000 at 12 taps after the flow's synthesis; 85,220 at 16 taps at RTL freeze | taps-12, synth-2 |
| setup WNS FUNC_90 ss, detailed placement, ideal clocks | within about 5% of 11.111 ns | 0.00 ns (met) | route-2 |
| setup WNS FUNC_90 ss after the tree | met | -0.076 ns, TNS -1.35 ns, placement parasitics; +0.014 ns after repair at global route | route-5, commit 7bcc4b0 |
| hold ss and ff after the tree | met | met with the flow's 0.1 ns margin | route-5 |
| utilization | 45% of scan-inserted cells and SRAMs at the outline | 45.7% at global placement (CI, current commit), 46.7% on route-8 after the ECO by the utilization report; the floorplan check reads 47.1% there (miss of its 44% to 47% band) | route-8 |
| outline | 1.5:1, wider than tall, die at most 6,970,000 um2 | die 3,218.2 x 2,154.2 um (1.494), 6,932,700 um2 | route-8 |
| scan chains | 16, lengths within 10% | 16 of 597 or 598 flops, no ring-to-core hop, every SCE on scan_en; shift simulation of the routed netlist passes with the functional inputs at random | route-8 |
| core_clk insertion | at most 4.0 ns, latest pin at ss, maximum extraction rules, no derates | 5.765 ns in FUNC_90, 5.766 ns in FUNC_72 on route-8 after the ECO; the rebuilt trunk reads 4.353 ns at placement parasitics and has not been routed (miss) | route-8, clock-4 |
| core_clk skew | at most 0.6 ns | 1.035 ns spread on route-8 after the ECO, 0.270 ns for the rebuilt trunk at placement parasitics (miss) | route-8, clock-4 |
| farthest core_clk sink from the clock pins | about 3.1 mm (x plus y) | 2.97 mm at detailed placement of the current commit (CI, the northeast SRAM's clock pin); 3.44 mm on route-8, whose placement put a correlator register beside the result pins (miss) | CI, route-8 |
| global route | no overflow | 0 after 36 iterations (route-8); 457 at the end for the current commit (miss) | route-8, run-9 |
| detailed route | no violations, about 90 minutes | 0 after 12 iterations in 62 minutes at 10 threads | route-8 |
| setup and hold after routing | met | after the ECO: FUNC_90 setup -2.934 ns at ss (8 endpoints), FUNC_72 -0.240 ns; hold -0.138, -0.162 and -0.139 ns at ss, tt and ff; SCAN_SHIFT hold -1.871 ns at ss on scan_in (misses) | route-8 |
| IR drop | at most 3% | 0.037% (0.67 mV) | route-8 |
| antennas, LVS | none | 24 nets over the ratio (miss), LVS clean | route-8 |
| DRC | none | clean (density not checked) | route-8 |
| power | no limit | 132.9 mW over the workload, 60.1 mW of it in the eight SRAMs | route-8 |
| routed clock report | as the specification | segments of the slowest and the fastest branch against their budgets; ring_clk 4.00 ns with 0.38 ns spread; ring_clk slew 312 ps at tt against 150 ps (miss) | route-8 |

Runs are recorded in `runs/runs.rst`. The placed figures use placement parasitics, and the SRAM
has a typical-only model, so its timing is an estimate.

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
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the sky130A PDK with its SRAM macros in `$PDK_ROOT`.

## Use

    make ci          # the test command: model, cases, bench, mutants, coverage, flow to global placement,
                     # early sign-off, floorplan, scan and own checks, each own check also on a bad input
    make cases       # regenerate tests/cases from the model
    make bench       # signoff run signoff/dcr.toml --only lock,design,bench
    make place       # synthesis, floorplan, global placement and scan stitching under build/flow
    make cts         # detailed placement and the clock tree; make grt, route, final and gds go on
    make signoff     # the flow to GDS, the hand-off views, the sign-off command (--record, into
                     # runs/signoff.csv) and every own script
    make handoff     # GDS, LEF, netlists, SPEF by corner, SDC by mode and Liberty by mode and corner under
                     # build/handoff, each read back by OpenSTA, OpenROAD or KLayout
    make handoff-bad # each hand-off read-back fails on a broken copy of its view
    make clock-gating DB=X.odb   # the clock mux's gating checks by mode and corner on a routed database
