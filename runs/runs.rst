====
Runs
====

One line per run that decided something. Slack is at ss_100C_1v60 in FUNC_90 unless noted. Placed
timing uses ideal clocks and placement parasitics, so hold is not meaningful before the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - synth-1
     - synthesis (flow settings, FILTER_TAPS 16)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 129,061 cells, 762,800 um2 of cells
     - synthesis-1.rst
   * - place-1
     - global placement
     - +1.48 (FUNC_72 +4.17, SCAN_SHIFT +17.28)
     - 0
     - not judged
     - not run
     - not run
     - utilization 45.9%, die 3,228.7 x 2,159.7 um
     - place-1.rst
   * - bench-1
     - RTL bench, 12 runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench-1.rst
   * - mutants-1
     - RTL mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench-1.rst
   * - synth-2
     - synthesis (ABC default script, FILTER_TAPS 16)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 83,467 cells
     - synthesis-2.rst
   * - place-2
     - global placement of synth-2
     - -0.80
     - -25.5
     - not judged
     - not run
     - not run
     - utilization 46.3%
     - synthesis-2.rst
   * - route-1
     - stock clock tree, global route stopped with overflow
     - -1.52 after the tree
     - -212
     - +0.1 margin not reached (RSZ-0064), 620 hold buffers
     - 61,378 (three iterations), not cleared in 90
     - not run
     - as place-2
     - route-1.rst
   * - clock-1
     - first own trunk, clock tree only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - insertion 10.5 ns, spread 5.6 ns
     - clock-1.rst
   * - route-2
     - frozen RTL, scan, own trunk, global route stopped with overflow
     - -1.51 after the tree (four scan outputs; every other endpoint met)
     - -3.4
     - met with 0.1 ns margin, 902 hold buffers
     - 8,277 (15 iterations), not cleared in 150
     - not run
     - 85,220 cells at synthesis, core 3,206.2 x 2,137.9 um; insertion 5.56 ns, spread 0.33 ns
     - route-2.rst
   * - route-3
     - west strip 17%, tree, global route stopped in its NDR rounds
     - -0.06 after the tree
     - -0.09
     - met with 0.1 ns margin
     - 67 before the tree, 606 after it without clock NDRs (15 iterations)
     - not run
     - insertion 5.86 ns, spread 0.30 ns
     - route-2.rst
   * - mutants-2
     - frozen RTL, interpolator chunk writes by fixed slices
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants-2.rst
   * - route-4
     - tree without spacing rules, global route with every track, detailed route stopped
     - +0.002 at global route
     - 0
     - met with 0.1 ns margin
     - 0 after 27 iterations (flow's global route)
     - 15,872 after five iterations of detailed routing, stopped
     - insertion 5.86 ns (tree of route-3)
     - route-4.rst
   * - clock-2
     - tree with gates among their registers, on the route-4 placement, to global route
     - -0.003 after the tree, 0.000 at global route
     - -0.003
     - met with 0.1 ns margin, 499 hold buffers
     - 0 after 31 iterations
     - not run
     - insertion 4.87 ns, spread 0.30 ns (placement parasitics)
     - clock-2.rst
   * - route-5
     - current RTL, tree of clock-2, density 0.45, band 0 channel 218 um; detailed route stopped
     - -0.076 after the tree, +0.014 at global route
     - -1.351 after the tree, 0 at global route
     - met with 0.1 ns margin, 560 and 70 hold buffers
     - 0 after 33 iterations
     - 7,099 after six iterations, then worse in the flow's antenna rounds; stopped
     - insertion 5.21 ns, spread 0.34 ns (placement parasitics); utilization 46.6%
     - route-5.rst
   * - route-6
     - route-5's global route, detailed routing to 30 iterations, final database and GDS; whole sign-off run still in its DRC deck at this commit
     - -0.209 at ss after routing (12 endpoints)
     - -0.757
     - -0.099 at tt, -0.069 at ff (SRAM data inputs); SCAN_SHIFT -2.655 at ss
     - 0 (route-5)
     - 45 router violations after 30 iterations, 15 shorts in LVS, 327 antenna nets
     - as route-5
     - route-6.rst
   * - route-7
     - route-5 floorplan, routability-driven placement, met1 at 0.3 for the global router, registers kept out of the keep-out; to global route
     - +0.003 at global route
     - 0 at global route
     - met, 0.097 ns against the flow's 0.1 ns margin
     - 0 after 36 iterations
     - not run
     - insertion 5.16 ns, spread 0.33 ns (placement parasitics); farthest core_clk sink 2,976 um
     - route-7.rst
   * - taps-12
     - FILTER_TAPS 12 with the route-7 settings, synthesis to the clock tree
     - 0.00 at detailed placement in FUNC_90 and FUNC_72, 0.000 after the tree
     - 0
     - met with 0.1 ns margin
     - not run
     - not run
     - 84,000 cells at synthesis
     - taps-12.rst
   * - switch-over-route6
     - own switch-over report on the RTL and the route-6 final netlist at zero delay
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - switch-over-route6.rst
   * - clock-3
     - own clock report with branch segments on the route-6 database; no flow stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - insertion 5.80 ns, spread 1.05 ns (extracted, maximum rules); 4.54 ns before was timed without wires
     - clock-3.rst
   * - bench-2
     - RTL bench, 12 runs, ring bank cleared on a ring_clk edge (review P1)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench-2.rst
   * - clock-4
     - taps-12 placement, clock tree step only: edge strips, line trunks, one mux root with columns, 1,400 um node pitch, trunk wire rule
     - 0.000 after the tree
     - 0
     - met with 0.1 ns margin, 331 hold buffers
     - not run
     - not run
     - insertion 4.35 ns, spread 0.27 ns (placement parasitics), 5.06 and 0.30 ns before
     - clock-4.rst
   * - route-8
     - GDS and a whole sign-off run, FILTER_TAPS 12, route-7 placement; detailed routing to 0 violations in 62 min
     - -0.912
     - -14.74
     - -0.131 at tt, SCAN_SHIFT -1.769 (scan_in)
     - 0 after 36 iterations
     - 0 (DRC, LVS and routing clean)
     - 83,992 cells at synthesis, die 6.933 mm2
     - route-8.rst
   * - route-8 ECO
     - routed ECO (repair on extracted parasitics, route again), GDS, sign-off run with --record: SIGNOFF OPEN, 25 passed
     - -2.934
     - -5.99
     - -0.162 at tt, SCAN_SHIFT -1.871 (scan_in)
     - 0
     - 0 (DRC, LVS and routing clean), 24 antenna nets
     - 0.934 mm2 of cells, 132.9 mW, IR drop 0.037%
     - route-8.rst
   * - run-9
     - global routing, this round's RTL, constraints, floorplan shares and trunk: GRT-0116
     - n/a
     - n/a
     - met after the tree, shift hold repaired (-6.975 to +0.043 ns)
     - 457 at the end
     - not run
     - 149,175 instances after the tree
     - run-9.rst
   * - x10
     - global routing, run-9 with the route-8 floorplan shares; GRT-0029 on a probe_p_8 that the shift hold repair placed
     - n/a
     - n/a
     - shift hold repaired with 247 delay cells on scan_in
     - 0 after 31 iterations, then GRT-0029
     - not run
     - n/a
     - run-9.rst, run-10.rst
   * - run-10
     - detailed routing to 0 violations in 48 min at 10 threads; routed ECO cut off by a machine stop, databases lost
     - +0.06 (flow's own timing before the ECO)
     - 0
     - -0.03 (flow's own timing before the ECO)
     - 0 after 19 iterations
     - 0 after 12 iterations (router), 199 antenna nets before the ECO
     - n/a
     - run-10.rst
   * - run-11
     - release run, make signoff from a clean checkout: detailed routing to 0 in 89.6 min at 10 threads, the ECO's route to 0, then signal 11 in the ECO's antenna repair; the route without the ECO carried to GDS and sign-off by hand: SIGNOFF OPEN, 25 passed
     - -0.244
     - -3.21
     - +0.053 at ff, every mode
     - 0 after 19 iterations
     - 0 (DRC, LVS and routing clean), 204 antenna nets
     - 97,792 cells, 0.926 mm2 of cells, 131.4 mW, IR drop 0.037%
     - run-11.rst
   * - bench-3
     - RTL bench, 12 runs, ring frame cleared on the bank's ring_clk edge (review P1)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench-3.rst
   * - run-12
     - make signoff on a copy of run-11's folder from the routed ECO: the ECO's route to 0 in 2 h 30 min, its antenna round stopped on DRT-1231, the route before it taken to GDS and sign-off: SIGNOFF FAIL, 17 passed, eight checks unable to read the netlist (a buffer and a net of one name)
     - -4.996
     - -198.5
     - -0.034 at ff (ring_din), -0.450 in SCAN_SHIFT at ss
     - 0 (run-11's global route)
     - 0 (routing and LVS clean), 282 antenna nets
     - n/a
     - run-12.rst
   * - eco-inc
     - the routed ECO with only the touched nets' wires removed (3,644 of 85,731): DRT-1231 on an untouched pin after 20 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - not reached
     - n/a
     - run-12.rst
   * - place-2
     - global routing on run-11's floorplan with chains ending on reset flops and repair margins (p12, p12s); placement of the synchronous ring reset RTL (p13)
     - +0.004 at global routing (p12), +0.303 with the setup margin (p12s)
     - 0
     - +0.100 after hold repair at global routing (p12)
     - 0 after 19 iterations
     - not run (p12's route stopped after its first iteration, 92,233 violations)
     - 1,220 buffers at resizing, 572 at global routing
     - place-2.rst
   * - run-13n
     - run-13's detailed route of the current RTL (pre13's folder, 0 violations after ten iterations in 1 h 33 min), without the routed ECO, to GDS and sign-off: SIGNOFF FAIL, 24 passed, gatesim failed on the bench's power-up model of the ring frame
     - -0.356
     - -0.901
     - +0.048 at ff
     - 0 (pre13's global route)
     - 0 (routing, DRC and LVS clean), 236 antenna nets
     - 48% by the router
     - run-13.rst
   * - run-13
     - run-13n's route through the routed ECO (full route 0 after ten iterations in 1 h 29 min, antenna rounds of 391, 76 and 8 diodes without a stop) to GDS and the sign-off command: SIGNOFF FAIL, 24 passed, gatesim failed on the old bench
     - -0.626
     - -2.09
     - -0.258 at tt, -0.161 at ss and ff (ring_frame, after the ring tree split)
     - 0 (pre13's global route)
     - 0 (routing, DRC and LVS clean), 2 antenna nets
     - n/a
     - run-13.rst
   * - g14a
     - pre13 after the tree: the ring tree split ahead of global routing and repair at global routing with a 500 um wire limit and a 50% slew margin
     - -0.662 after repair at global routing
     - -2.4
     - +0.101 after hold repair at global routing
     - 0
     - not run
     - 2,850 buffers at global routing, 3,390 antenna diodes (pre13: 600 and 6,422)
     - place-3.rst
   * - run-14
     - make signoff in a clean clone of 323915f on run-13's detailed route: the routed ECO with the kit's extraction rules and estimated parasitics for the nets it changes, a new global route (no overflow), a full route (0 after 14 iterations in 1 h 10 min) and four antenna rounds, GDS and the sign-off command: SIGNOFF FAIL, 25 passed, antenna failed on its stale pending row alone, slack, clocks and electrical open
     - -0.322
     - -0.505
     - met in every mode at every corner
     - 0 (the ECO's global route)
     - 0 (DRC, routing and LVS clean), 0 antenna nets
     - 47.0% of the core
     - run-14.rst
   * - run-15
     - make signoff in a clean clone of 482663e on run-14's routed ECO result: the final ECO (repair on that route's extracted parasitics, SRAM clock pins given drivers of their own, the detoured write_done buffered, the changed nets routed globally alone, a full route on the kept guides, 0 after 21 iterations in 1 h 15 min); four antenna rounds left 0 antenna nets and 6 route violations (5 shorts) at the southwest SRAM's northwest corner; the sign-off command, started again in the next session: SIGNOFF FAIL, 24 passed, routing and lvs failed on one short, clocks on its stale pending row alone, record on figures not recorded, slack and electrical open
     - -0.0013 (sign-off)
     - -0.0013
     - met in every mode at every corner, +0.076 at ff
     - 0 (328 nets rerouted incrementally)
     - 6 route violations (5 met1 shorts), the sign-off's DRC deck clean, LVS and routing 1 short, 0 antenna nets
     - 47.1% of the core
     - run-15.rst
   * - run-16
     - cleanup ECO attempts on run-15's final route (long-wire buffers, setup and hold repair, the violations' nets routed again among the kept wires), each stopped at 2,541, 185 and 1,413 violations; a reroute of the four violation nets alone ended at 25; nothing kept, the stage reverted
     - n/a (run-15's route is kept)
     - n/a
     - n/a
     - 0 (34 to 146 nets rerouted incrementally)
     - 25 to 2,541 route violations, none clean
     - 20 to 108 cells placed by the stage
     - run-16.rst
   * - run-17
     - make THREADS=14 in a clone of c543126 holding the cleanup ECO of afd9869, on a copy of run-15's build folder: the cleanup ECO on the final ECO's route (3 long-wire buffers, 2 resized and 15 hold cells, a full route on the kept guides, 0 after 17 iterations, and three antenna rounds, each routed to 0), GDS and the sign-off command: SIGNOFF FAIL, 24 passed, routing, lvs and slack failed only on their stale pending rows, antenna failed on 1 net, electrical open on 1 SRAM output pin
     - +0.032 (sign-off)
     - 0.000
     - met in every mode at every corner, +0.057 at ff
     - 0 (34 nets rerouted incrementally)
     - 0 route violations, the sign-off's DRC deck clean, LVS clean, 1 antenna net
     - 47.1% of the core
     - run-17.rst
   * - bench-4
     - RTL bench, 12 runs, a converter word over a head switch each way (framer idle for three cycles after rate_sel_core changes); fails on the earlier framer, passes on the fixed one; mutants pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench-4.rst
   * - run-20
     - make gds THREADS=12 from an empty build folder, then make signoff at abd7649: framer idle for three cycles after a head switch, mux select bounds, SRAM top edges held to the grid; global route 0 overflow after 9 extra iterations, detailed route 0 after 14 iterations in 38 min; the routed ECO stopped on DRT-0222 and, fixed, ended clean; the final ECO stopped on GRT-0703 and, with a full global route, ended clean; the cleanup ECO's full route left two slew nets, an SRAM output 0.01 fF over and a 5.7 ps setup miss, which the new patch ECO mended in its fourth attempt by routing 31 changed nets alone; SIGNOFF PASS (29 passed); own scripts: clock-report fails (4.695 ns, spread 0.683 ns) and check-floorplan-routed fails on utilization (47.4%), every other one passes
     - +0.066 (sign-off)
     - 0
     - met in every mode at every corner, +0.054 at ff
     - 0 (9 extra iterations)
     - 0 route violations, the sign-off's DRC deck clean, LVS clean, no antenna net
     - 84,771 cells at synthesis, 47.1% of the core
     - run-20.rst
