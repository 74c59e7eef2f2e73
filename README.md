# Ferberite-DCR

Ferberite-DCR is the dual-comb ranging processor of a geodetic distance meter. It takes the
reference and measurement arms of two comb heads as 12-bit converter samples, one per core cycle,
mixes each arm down in two optical sub-bands, decimates by 16, averages N interferograms coherently
in eight 512 x 32 SRAMs, cross-correlates reference against measurement over 16 lags per band and
solves for distance and refractive index. A 64-bit result leaves on a valid/ready port. It is one
flat sky130hd block, `dcr`, closed at 90 MHz at ss 1.60 V 100 C in the modes FUNC_90, FUNC_72 and
SCAN_SHIFT.

## Status

The design is **not signed off**. Release 1.0 is not signed off either (see Release 1.0 below).

The RTL and the constraints changed after run-17. The framer now stays idle for three cycles after
a head switch, so no detector judges a sample that the old clock captured after rate_sel changed
(bench-4), and the clock mux's select paths are bounded to 2 ns and 3 ns, which keeps a switch
within 76.5 ns. Run-17's routed database is therefore of the earlier RTL and constraints. Its
figures below stay the best measured on a finished layout, and they are marked run-17.

Run-20 (runs/run-20.rst) lays out the current RTL from an empty build folder. Its detailed route
reached 0 violations after 14 iterations in 38 minutes, and on that route, before any ECO, the
sign-off's slack check passed 72 of 72 items (FUNC_90 setup +0.097 ns at ss, hold +0.059 ns at ff),
the switch-over with its routed delays is 73.5 ns, and the result port meets every slack against
core_clk_out. Its routed ECO stopped on a ring clock buffer left without a load and, once that was
fixed, ended at 0 route violations and 0 antenna nets. The final ECO then stopped inside the global
router's incremental mode (GRT-0703), so the final and cleanup ECOs now route the block globally in
full. Started again, the final ECO ended at 0 route violations and 0 antenna nets, and on its full
route the sign-off's slack and clocks checks passed (72 of 72 and 24 of 24). The run was in the
cleanup ECO when this was written. Its GDS and the full sign-off are still to come.

Run-17's sign-off command (`-j 10 --record`) read
`SIGNOFF FAIL dcr (not signed off): 24 passed; failed: routing, antenna, lvs, slack; open: electrical; not applicable: frozen, rebuilt, levels, faults, record`.
Routing, lvs and slack failed only on their pending rows from run-15, which are now removed. What
run-17 left open:

- one net over the antenna ratio (net28456, the enable of thirteen clock gates, 497.13 against 400
  on met1), which the last of the three antenna rounds left;
- one SRAM output pin over its capacitance limit at ss and tt (u_avg_b1_ref_i dout0[30], 29.99 fF
  against 27.56 fF);
- core_clk insertion (4.665 ns against 4.0 ns) and spread (0.745 ns against 0.6 ns; run-15 0.700
  ns), which three tree designs have missed;
- utilization on the routed database (47.4% against 45% -1 to +2 points);
- a `make signoff` run from an empty build folder that ends, which run-20 is.

`signoff/pending` lists every open item with its figure.

![final placement of run-14, cells coloured by unit: extractors blue, correlators red, averagers green, ring pink, configuration olive, framer teal, CORDICs orange, interpolators yellow, solver purple; the clock keep-out hatched in the northeast](runs/layout_placed_run14.png)

![routed layout of run-17, from the GDS: the eight SRAMs in two columns, the band 0 and band 1 channels between them, the west strip and the southeast logic](runs/layout_run17.png)

### RTL freeze

The RTL is frozen at the commit that pipelined the mixers, the decimator products and the
framer's threshold compare. From here on an RTL change needs a reason from a report, a review or a
failing test. At freeze the scan-inserted netlist has 85,220 cells and 0.807 mm2 of cells, each flop
counted at the area of its scan twin, with 2.276 mm2 of SRAM. At 45% utilization that gives a core
of 3,206.2 x 2,137.9 um (1.5:1, wider than tall) and a die of 3,226.4 x 2,159.7 um.

Four RTL changes have been made since the freeze. The top's FILTER_TAPS default is 12, the plan's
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
were made before this last change, and run-13 is the first run of it.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| result latency | at most 10,000 core cycles | 9,545 | bench (CI) |
| switch-over | within 83.3 ns, no pulse narrower than 5.555 ns, no sample lost outside the switch | zero-delay final netlist: 70.7 ns A to B, 66.6 ns B to A, 59.5 and 67.0 ns with a reversal within the switch, 59.4 and 55.2 ns in the first cycles after a reset; narrowest pulse 5.555 ns, no sample lost (run-17). With the select, stage and clock path delays at ss of run-20's detailed route: 73.5 ns A to B, 69.3 ns B to A | run-17 (netlist), run-20 (delays) |
| result port against core_clk_out | valid 5.5 ns before the next core_clk_out edge, 0 ns hold; res_ready 0 to 5.5 ns after it | every slack positive in FUNC_90 and FUNC_72 at ss, tt and ff; res_ready hold 0.023 ns at ff, core_clk_out 0.233 ns (ff) to 0.649 ns (ss) ahead of the port registers' mean | run-20 (detailed route, before the ECOs) |
| clock mux gating checks | pass in all three modes | 4 checks in every mode and corner (36), none negative: setup at least 8.964 ns, hold at least 0.416 ns (ff) | run-17 |
| bench runs | twelve, under 40 s | 12 pass, 49 s of processor time at three runs at a time beside a layout run; over the aim | bench-4 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 in control, one of each draw proved equivalent; the three survivors cannot reach a port in legal operation (tb/README.rst) | bench-4 |
| coverage | 90% of lines and branches | 99.9% of lines, 99.7% of branches | coverage (CI) |
| cells | about 38,000 planned, at most 1.5 times the ceiling of 76,000 | 84,000 at 12 taps after the flow's synthesis; 85,220 at 16 taps at RTL freeze | taps-12, synth-2 |
| setup WNS FUNC_90 ss, detailed placement, ideal clocks | within about 5% of 11.111 ns | 0.00 ns (met) | route-2 |
| setup WNS FUNC_90 ss after the tree | met | -0.076 ns, TNS -1.35 ns, placement parasitics; +0.014 ns after repair at global route | route-5, commit 7bcc4b0 |
| hold ss and ff after the tree | met | met with the flow's 0.1 ns margin | route-5 |
| utilization | 45% of scan-inserted cells and SRAMs at the outline | 47.1% of the core on the final database by the utilization report (45% +- 2.1 points); the floorplan check reads 47.4% against 45% -1 to +2 points (miss) | run-17 |
| outline | 1.5:1, wider than tall, die at most 6,970,000 um2 | die 3,218.6 x 2,154.2 um (1.494), 6.934 mm2 | run-14 |
| scan chains | 16, lengths within 10% | 16 of 597 or 598 flops, no ring-to-core hop, every SCE on scan_en; shift simulation of the routed netlist passes (16 chains) | run-17, run-14 |
| core_clk insertion | at most 4.0 ns, latest pin at ss, maximum extraction rules, no derates | 4.665 ns in FUNC_90, 4.645 ns in FUNC_72 (miss), the latest sink u_avg_b0_ref_q/add_data[6] behind clock_trunk_57, whose trunk root wire takes 0.374 ns and whose branch holds a 0.886 ns balance cell (run-17); run-15: 4.672 ns | run-17, run-15 |
| core_clk skew | at most 0.6 ns | 0.745 ns spread in both FUNC modes (miss, run-17); 0.700 ns on run-15 | run-17, run-15 |
| farthest core_clk sink from the clock pins | about 3.1 mm (x plus y) | 3,081 um on the routed database (limit 3,100 um) | run-14 |
| global route | no overflow | 0 after the ECO's repair, 6,406,498 um; 0 after 19 extra iterations on run-11 | run-14, run-11 |
| detailed route | no violations, about 90 minutes | 0 after 10 iterations in 1 h 33 min at 10 threads (run-13); the cleanup ECO's full route 0 after 17 iterations in about 2 h at 14 threads beside an 8-thread trial, and three antenna rounds, each routed to 0, in 1 h 9 min (run-17); run-15's final ECO left 6 violations after its antenna rounds | run-13, run-17, run-15 |
| setup and hold after routing | met | sign-off: met in every mode at every corner, FUNC_90 setup +0.032 ns at ss, FUNC_72 +1.560 ns, SCAN_SHIFT +2.378 ns, hold +0.057 ns at ff; run-15: -0.0013 ns on 1 endpoint | run-17 |
| IR drop | at most 3% | 0.037% on VDD (0.67 mV), 0.036% on VSS | run-17 |
| antennas, LVS | none | LVS clean; 1 net over the antenna ratio, net28456 at 497.13 against 400 on met1 (miss, run-17); run-15: 0 antenna nets and 1 LVS short | run-17, run-15 |
| slew and capacitance | the kit's limits, slew at most 1 ns | sign-off: 0 pins over the slew limit, 1 SRAM output pin over capacitance at ss and tt (u_avg_b1_ref_i dout0[30], 29.99 fF against 27.56 fF), 0 at ff (miss); run-15: 5 slew and 2 capacitance pins at ss | run-17 |
| DRC | none | the deck clean (3 of 3 items), and the router's check clean | run-17 |
| power | no limit | 132.7 mW over the workload at tt (run-17); 132.5 mW on run-14, 60.1 mW of it in the eight SRAMs and 32.6 mW in the clock network | run-17, run-14 |
| hand-off views | every view written and read back | GDS, LEF, netlists, SPEF by corner, SDC by mode, Liberty by mode and corner and the switch-over report written and read back (14 checks pass on run-17); port timing of netlist and SPEF against the models within 20 ps on every port in every mode and corner (ring_dout 17 ps) | run-17 |
| routed clock report | as the specification | segments of the slowest and the fastest branch against their budgets; ring_clk 4.964 ns with 1.218 ns spread (run-15: 0.848 ns); the sign-off's clocks item passes (24 of 24) | run-17 |

Runs are recorded in `runs/runs.rst`. The placed figures use placement parasitics, and the SRAM
has a typical-only model, so its timing is an estimate.

## Release 1.0

Release 1.0 is commit 6e5e5ed, whose figures are those of run-11 (runs/run-11.rst). The table above
now gives run-17's figures where that run measured them. Release 1.0 contains the RTL at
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
taken from earlier runs of the same inputs.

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
