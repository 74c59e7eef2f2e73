# Ferberite-DCR

Ferberite-DCR is the dual-comb ranging processor of a geodetic distance meter. It takes the
reference and measurement arms of two comb heads as 12-bit converter samples, one per core cycle,
mixes each arm down in two optical sub-bands, decimates by 16, averages N interferograms coherently
in eight 512 x 32 SRAMs, cross-correlates reference against measurement over 16 lags per band and
solves for distance and refractive index. A 64-bit result leaves on a valid/ready port. It is one
flat sky130hd block, `dcr`, closed at 90 MHz at ss 1.60 V 100 C in the modes FUNC_90, FUNC_72 and
SCAN_SHIFT.

## Status

Run-20 is the first run from an empty build folder that ends with **SIGNOFF PASS**. It was brought
forward between stages to later commits that changed only the ECO stages still to run, and ended
with `make signoff` at commit abd7649 (runs/run-20.rst). Its sign-off command
(`signoff run signoff/dcr.toml -j 12 --record`) read
`SIGNOFF PASS dcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, with FUNC_90
setup +0.066 ns at ss and hold +0.054 ns at ff.

The design is still **not signed off**, because two of the project's own scripts fail on the same
database:

- core_clk insertion is 4.695 ns in FUNC_90 against 4.0 ns, and the spread of the arrivals 0.683 ns
  against 0.6 ns (own clock report, maximum extraction rules, ss). Four tree designs have missed it.
- the floorplan check reads 47.4% of the core in cells and macros on the routed database against
  45% -1 to +2 points. The utilization report reads 47.1%, within its 2.1 points.

Every other own script passes on run-20's final database: the switch-over report (73.5 ns A to B and
69.3 ns B to A with the routed select, stage and clock delays at ss), the result port against
core_clk_out, the four-state reset simulation, the clock mux's gating checks, the scan checks and
shift simulation, the utilization report and the hand-off read-backs. `signoff/pending` lists the
two misses with their figures.

Run-20 lays out the current RTL and constraints. The framer stays idle for three cycles after a
head switch, so no detector judges a sample that the old clock captured after rate_sel changed
(bench-4), and the clock mux's select paths are bounded to 2 ns and 3 ns, which keeps a switch
within 76.5 ns. After the detailed route, four ECO stages run on the routed
database: the routed ECO, the final ECO and the cleanup ECO each repair and route the block again in
full, and the patch ECO mends what the last full route left and routes only the nets it changes.

![routed layout of run-20, from the GDS: the eight SRAMs in two columns, the band 0 and band 1 channels between them, the west strip and the southeast logic](runs/layout_run20.png)

### RTL freeze

The RTL is frozen at the commit that pipelined the mixers, the decimator products and the
framer's threshold compare. From here on an RTL change needs a reason from a report, a review or a
failing test. At freeze the scan-inserted netlist has 85,220 cells and 0.807 mm2 of cells, each flop
counted at the area of its scan twin, with 2.276 mm2 of SRAM. At 45% utilization that gives a core
of 3,206.2 x 2,137.9 um (1.5:1, wider than tall) and a die of 3,226.4 x 2,159.7 um.

Five RTL changes have been made since the freeze. The top's FILTER_TAPS default is 12, the plan's
sizing rule applied to the first cell count (60,744 cells at 12 taps against 61,477 at 16,
synth-1), and the bench replays the 12-tap cases. The freeze figures above are those of the
16-tap build. The interpolator writes its 18-bit chunks by fixed
slices instead of an indexed part-select, with the same function (Yosys proves the two forms
equivalent). Yosys writes the indexed form as a select at a negative offset, which Verilator
evaluates wrongly, so the mutants check's control run failed on it (run mutants-2). The ring's
register bank and commit request clear two ring_clk edges after the first edge that sees
ring_rst_n low, instead of with the asynchronous ring reset, so a commit copy on the clearing edge
takes the whole old bank (design review P1, run bench-2). The frame register, whose decode feeds
the bank and the commit request, now clears on that same edge, and the status synchroniser has no
reset, so nothing in the ring takes the asynchronous ring reset and a write around a ring reset
lands whole or not at all (design review P1, run bench-3). Run-11 and the layout runs before it
were made before that change, and run-13 is the first run of it. The framer stays idle for three
cycles after rate_sel_core changes, so that no detector judges a sample that the old clock took
after the switch (design review P4, run bench-4). Run-20 is the first layout of it.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| result latency | at most 10,000 core cycles | 9,545 | bench (CI) |
| switch-over | within 83.3 ns, no pulse narrower than 5.555 ns, no sample lost outside the switch | zero-delay final netlist: 70.7 ns A to B, 66.6 ns B to A, 59.5 and 67.0 ns with a reversal within the switch, 59.4 and 55.2 ns in the first cycles after a reset; narrowest pulse 5.555 ns, no sample lost. With the select, stage and clock path delays at ss of the final database: 73.5 ns A to B, 69.3 ns B to A | run-20 |
| result port against core_clk_out | valid 5.5 ns before the next core_clk_out edge, 0 ns hold; res_ready 0 to 5.5 ns after it | every slack positive in FUNC_90 and FUNC_72 at ss, tt and ff; res_ready hold 0.134 ns at ff, core_clk_out 0.267 ns (ff) to 0.760 ns (ss) ahead of the port registers' mean (doc/integration.rst) | run-20 |
| clock mux gating checks | pass in all three modes | 4 checks in every mode and corner (36), none negative: setup at least 8.853 ns, hold at least 0.471 ns | run-20 |
| bench runs | twelve, under 40 s | 12 pass, 49 s of processor time at three runs at a time beside a layout run; over the aim | bench-4 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control, one of each draw proved equivalent; the three survivors cannot reach a port in legal operation (tb/README.rst) | bench-4 |
| coverage | 90% of lines and branches | 99.9% of lines, 99.7% of branches | coverage (CI) |
| cells | about 38,000 planned, at most 1.5 times the ceiling of 76,000 | 84,000 at 12 taps after the flow's synthesis; 85,220 at 16 taps at RTL freeze | taps-12, synth-2 |
| setup WNS FUNC_90 ss, detailed placement, ideal clocks | within about 5% of 11.111 ns | 0.00 ns (met) | route-2 |
| setup WNS FUNC_90 ss after the tree | met | -0.076 ns, TNS -1.35 ns, placement parasitics; +0.014 ns after repair at global route | route-5, commit 7bcc4b0 |
| hold ss and ff after the tree | met | met with the flow's 0.1 ns margin | route-5 |
| utilization | 45% of scan-inserted cells and SRAMs at the outline | 47.1% of the core on the final database by the utilization report (45% +- 2.1 points); the floorplan check reads 47.4% against 45% -1 to +2 points (miss), 48.5% with taps | run-20 |
| outline | 1.5:1, wider than tall, die at most 6,970,000 um2 | die 3,218.2 x 2,154.2 um (1.494), 6.933 mm2 | run-20 |
| scan chains | 16, lengths within 10% | 16 of 597 or 598 flops, no ring-to-core hop, every SCE on scan_en; shift simulation of the routed netlist passes (16 chains, 662 bits each) | run-20 |
| core_clk insertion | at most 4.0 ns, latest pin at ss, maximum extraction rules, no derates | 4.695 ns in FUNC_90, 4.689 ns in FUNC_72 (miss); the slowest branch's mux 0.763 ns, trunk 1.513 ns and branch 1.280 ns are each over budget, and its balance cells add 1.139 ns | run-20 |
| core_clk skew | at most 0.6 ns | 0.683 ns spread in both FUNC modes (miss); run-17 0.745 ns, run-15 0.700 ns | run-20 |
| farthest core_clk sink from the clock pins | about 3.1 mm (x plus y) | 3,012 um on the routed database (limit 3,100 um) | run-20 |
| global route | no overflow | 0 after 9 extra iterations, 6,300,983 um | run-20 |
| detailed route | no violations, about 90 minutes | 0 after 14 iterations in 38 min at 12 threads; each ECO's full route 0 after 13 iterations, and the patch ECO's route of 31 changed nets 0 after 4 iterations | run-20 |
| setup and hold after routing | met | sign-off: met in every mode at every corner, FUNC_90 setup +0.066 ns at ss, FUNC_72 +1.099 ns, SCAN_SHIFT +1.099 ns, hold +0.054 ns at ff | run-20 |
| IR drop | at most 3% | 0.04% on VDD (0.67 mV), 0.04% on VSS (0.63 mV) | run-20 |
| antennas, LVS | none | no net over the antenna ratio, LVS clean (10 of 10 items) | run-20 |
| slew and capacitance | the kit's limits, slew at most 1 ns | sign-off: 28 of 28 items, no pin over the slew or capacitance limit at any corner | run-20 |
| DRC | none | the deck clean (3 of 3 items), and the router's check clean | run-20 |
| power | no limit | 133.7 mW over the workload at tt (run-20); 132.5 mW on run-14, 60.1 mW of it in the eight SRAMs and 32.6 mW in the clock network | run-20, run-14 |
| hand-off views | every view written and read back | GDS, LEF, netlists, SPEF by corner, SDC by mode, Liberty by mode and corner and the switch-over report written and read back (14 checks pass); port timing of netlist and SPEF against the models within 20 ps on every port in every mode and corner (res_data 18 ps) | run-20 |
| routed clock report | as the specification | segments of the slowest and the fastest branch against their budgets; ring_clk 5.289 ns with 0.766 ns spread; the sign-off's clocks item passes (24 of 24) | run-20 |

Runs are recorded in `runs/runs.rst`. The placed figures use placement parasitics, and the SRAM
has a typical-only model, so its timing is an estimate.

## Release 1.0

Release 1.0 is commit 6e5e5ed, whose figures are those of run-11 (runs/run-11.rst). The table above
now gives run-20's figures where that run measured them. Release 1.0 contains the RTL at
FILTER_TAPS 12, its constraints for FUNC_90, FUNC_72 and SCAN_SHIFT, the flow to GDS with the routed
ECO, the hand-off views (`make handoff`) and the integration notes (doc/integration.rst). It is
**not signed off**. `signoff run signoff/dcr.toml --release` on run-11's database without the ECO
ended SIGNOFF FAIL: 26 checks passed, and antenna, slack, clocks and electrical failed, since the release bars let no open item stand (runs/run-11.rst). Open at release: the four sign-off checks in `signoff/pending` (antennas,
slack, clocks, electrical), core_clk insertion and skew, scan_out unknown after reset in the final
netlist, the ring_dout timing model, design review P1's bank write case, and a `make signoff` from a
clean checkout that ends: run-11's stopped at the ECO's antenna repair. Since the release, the scan
chains end on reset flops, so the final netlists of run-13n and run-14 pass the four-state reset
simulation (0 of 19 control outputs X), design review P1 is closed in the RTL (bench-3), and on
run-14 the antennas and hold pass, the ring_dout model is within its tolerance and a `make
signoff` in a clean clone reached the sign-off command, with its stages up to the detailed route
taken from earlier runs of the same inputs. Run-20's `make signoff` from an empty build folder ended
with SIGNOFF PASS, while core_clk insertion and skew and the routed utilization stay missed by the
project's own scripts.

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
    make signoff     # the flow to GDS, the sign-off command (--record, into runs/signoff.csv),
                     # the hand-off views and every own script
    make handoff     # GDS, LEF, netlists, SPEF by corner, SDC by mode and Liberty by mode and corner under
                     # build/handoff, each read back by OpenSTA, OpenROAD or KLayout
    make handoff-bad # each hand-off read-back fails on a broken copy of its view
    make clock-gating DB=X.odb   # the clock mux's gating checks by mode and corner on a routed database
    make result-clock DB=X.odb SPEF_DIR=build/handoff   # the result port against core_clk_out by mode and corner
    make switch-over NETLIST=X.v DB=X.odb   # the switch-over report plus the select and clock path delays at ss
