=======
route-8
=======

Route-8 is the first routed build at FILTER_TAPS 12. It takes the taps-12 tree (commit 95c8c8a:
route-7's placement settings, the flow before this round's changes) through global routing,
detailed routing, fill, the final database and GDS at 10 threads, and then through a whole
sign-off run with the constraints of this round (commit 99339ae). The RTL is that of the freeze, before the
ring's synchronous clear.

Detailed routing
----------------

Global routing ended with no overflow in 12.5 minutes, with WNS +0.010 ns and hold met with the
0.1 ns margin after its repair. Its antenna repair added 6,584 diodes and left 7 nets over the
ratio; after detailed routing 229 nets were over it.
Detailed routing reached zero violations after 12 iterations, in 62 minutes at 10 threads, pin
access included.

.. list-table::
   :header-rows: 1

   * - iteration
     - route-6 (16 taps, 12 threads)
     - route-8 (12 taps, 10 threads)
   * - 0
     - 147,217 (11 min)
     - 90,850 (21 min)
   * - 1 / 2 / 3
     - 109,442 / 103,663 / 33,722
     - 55,091 / 50,526 / 9,531 (10 min each)
   * - 4 / 5 / 6 / 7
     - 14,765 / 9,413 / 7,099 / 5,530
     - 1,391 / 322 / 117 / 96 (3, 1, 1 and 1 min)
   * - 8 to 12
     - 4,388 to 828
     - 43, 43, 11, 11, 0
   * - end
     - 45 after 30 iterations, 4 h 24 min
     - 0 after 12 iterations, 62 min

The change from route-6 is route-7's placement (routability-driven global placement, met1 at 0.7
of its tracks for the global router, the registers moved out of the northeast keep-out) and the
smaller extractors. The first iteration left 38% fewer violations, and the router no longer met
the stubborn cluster in the band 0 channel that held route-6 for 20 iterations. This meets the
90-minute bar for detailed routing.

Sign-off
--------

``signoff run signoff/dcr.toml`` (8 jobs, 48 minutes, without --record) ended SIGNOFF FAIL.

- Pass: lock, design, size, structure, equiv, bench, crossings (13 of 13), placement, grid,
  coverage, gatesim, power (132.9 mW), macros, rtl, parasitics, constrained, sdc, exceptions, ir,
  mutants (the same three survivors), goals (die 6,932,700 um2 against 6,970,000).
- routing, drc and lvs failed only on their pending rows, which still held route-6's faults. The
  router's checker, KLayout's DRC and LVS found nothing on route-8. Density was not checked.
- record failed because it compares with route-6's figures in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - item
     - route-6 (16 taps)
     - route-8 (12 taps)
   * - FUNC_90 setup at ss
     - -0.209 ns, 12 endpoints
     - -0.912 ns, 98 endpoints
   * - FUNC hold at ss / tt / ff
     - +0.007 / -0.099 / -0.069 ns
     - -0.064 / -0.131 / -0.109 ns (1, 11 and 16 endpoints)
   * - SCAN_SHIFT hold at ss / tt / ff
     - -2.655 / -1.569 / -1.066 ns, about 540 endpoints
     - -1.769 / -1.223 / -0.824 ns, 17, 26 and 30 endpoints, all from scan_in
   * - antenna nets
     - 327
     - 229
   * - pins over the slew limit at ss
     - 1,790
     - 1,361
   * - ring_clk slew at tt
     - 224.9 ps
     - 304.7 ps, 926 pins over 150 ps
   * - router violations, DRC, LVS
     - 40, 8 m1.2, 15 shorts
     - 0, 0, clean
   * - power
     - 136.2 mW
     - 132.9 mW

The setup miss is one kind of path. The worst runs from u_framer/loaded through a buf_2
(u_framer/place16701) that drives 358 fF with a slew of 2.7 ns, a wire that the global router's
estimate gave far less load. The same weak drivers on long routed wires make most of the slew and
capacitance misses, and the worst slews sit at antenna diodes on such nets. The capacitance misses
include the SRAM outputs (dout0[24] of u_avg_b0_ref_i with 106.7 fF at tt against 27.56 fF), whose
read registers were not placed beside the pins. The SCAN_SHIFT misses are the scan_in paths, which
the flow never timed in shift. The ring_clk slew comes from leaf nets that span up to 700 um of
the band 0 channel, where global placement scattered the ring's registers.

What followed
-------------

- The SCAN_SHIFT hold of scan_in is repaired after the tree in the shift constraints
  (flow/scan_hold.tcl).
- A routed ECO stage repairs slew, capacitance, setup and hold on parasitics extracted from the
  routed wires, then routes the block again (flow/eco.tcl). Its first form, an incremental detailed
  route, rerouted most of the block in its first pass on route-6 and stopped on a pin without
  access point (DRT-1231). The stage now removes every signal wire and routes again from a new
  global route.

Not run on route-8: the own checks (clock report, utilization, scan shift and scan check,
floorplan check, reset and switch-over simulations of the final netlist) and the hand-off views.

Routed ECO
----------

The stage then ran on route-8's detailed route at 6 threads, beside other runs, in 1 h 47 min:
extraction in its own session, repair on those parasitics with the flow's SDC, every signal wire
removed, a new global route with antenna repair (0 overflow), detailed routing to zero violations
in 13 iterations, one antenna round with detailed routing (zero violations again), then fill, the
final database and GDS.

::

   ECO before    worst slack max -0.76   tns max -3.81   worst slack min -0.13   antenna nets 229
   RSZ-0034 Found 119 slew violations.  RSZ-0036 Found 22 capacitance violations.
   RSZ-0038 Inserted 40 buffers in 144 nets.  RSZ-0032 Inserted 186 hold buffers.
   ECO repaired  worst slack max 0.02    tns max 0.00    worst slack min 0.10
   ECO after: antenna nets 24

``signoff run signoff/dcr.toml --record`` on the result (8 jobs, 40 minutes, from a checkout of
commit f5ee571, the RTL that route-8 was built from, with the pending list cut to the items still open) ended SIGNOFF OPEN: 25 checks passed, and antenna,
slack, clocks and electrical are open. runs/signoff.csv is its record.

.. list-table::
   :header-rows: 1

   * - item
     - route-8
     - route-8 after the ECO
   * - FUNC_90 setup at ss
     - -0.912 ns, 98 endpoints
     - -2.934 ns, 8 endpoints (FUNC_72 -0.240 ns, 1)
   * - FUNC hold at ss / tt / ff
     - -0.064 / -0.131 / -0.109 ns
     - -0.138 / -0.162 / -0.139 ns (8, 26 and 32 endpoints)
   * - SCAN_SHIFT hold at ss
     - -1.769 ns (scan_in)
     - -1.871 ns (scan_in)
   * - antenna nets
     - 229
     - 24
   * - pins over the slew limit at ss, over capacitance
     - 1,361, 21
     - 1,166, 35
   * - router, DRC, LVS
     - clean
     - clean (drc, lvs and routing pass)
   * - ring_clk slew at tt
     - 304.7 ps
     - 312.2 ps
   * - power, IR drop
     - 132.9 mW
     - 132.9 mW, 0.037% (0.67 mV)

The repair met setup and hold on the first route's parasitics, but the new global route gave the
repaired nets other paths. The worst setup path now runs through a repeater that repair_design
added (u_corr1/wire27761, rated for 81.5 fF) whose net the second route made 263 fF long, with a
slew of 4.8 ns. A route that keeps the old guides for every net the repair did not touch should
keep the parasitics that the repair saw, and is the next change to the stage.

Own checks on the ECO database
------------------------------

- Clock report (ss, maximum rules, no derates): core_clk insertion 5.765 ns in FUNC_90 and
  5.766 ns in FUNC_72, spread 1.035 ns. The slowest branch (to u_framer/stage4_offset[12]) spends
  0.886 ns in the pin, mux and test multiplexer (budget 0.7), 3.378 ns in the root buffer and trunk
  (budget 1.695 ns for its wire), 0.485 ns below the trunk and 1.016 ns in balance cells. ring_clk:
  3.997 ns, spread 0.384 ns. This is the trunk before clock-4.
- Clock gating: every mode and corner, four checks each, none negative.
- Utilization report: 46.7% of the core in standard cells and macros, die 3,218.2 x 2,154.2 um.
- Scan check: after the fix to its buffer list, all items pass (16 chains of 597 or 598 flops,
  9,554 of 9,554 SCE pins on scan_en, no ring-to-core hop). Before the fix it counted 6,353 flops
  on neither tree and 1,504 SCE pins off scan_en, because it did not follow the tree's delay cells
  and repair's bufbuf_16.
- Scan shift of the routed netlist with a unit flop delay and the functional inputs at random: 16
  of 16 chains pass (119 s).
- Switch-over on the final netlist: all six directions pass, the same figures as on the RTL.
- Four-state reset on the final netlist: fails, scan_out[0], [2], [3], [5] and [15] stay X, because
  those chains end on datapath flops without reset. The control state inside passes.
- Floorplan check on the routed database: utilization 47.1% (against 44% to 47%), column height
  (route-8 has the old shares) and clock reach (3,443 um, u_corr1/lag_im[40] beside the result
  pins) fail.

``make handoff`` on the ECO database wrote every view. The layout read-back (outline, 137 pins,
eight SRAMs merged), the power netlist, the SPEF annotation and the three SDCs passed, but the port
timing comparison of the netlist with its SPEF against the Liberty models stopped OpenSTA on an
assertion (stl_vector operator[]) right after the SPEF was annotated, in FUNC_90 at ss and at tt.
On route-6 the same comparison passed.

The assertion came from the result and scan ports, whose delays in the hand-off SDC count from a
core_clk register pin (-reference_pin). The comparison deletes core_clk, and OpenSTA 3.1.0 then
fails in the next timing update. Removing those delays with unset_input_delay, with or without
deleting the clock, ends in a segmentation fault instead. The comparison sets every port's delay
itself, so its copy of the SDC now leaves the port delays out, and it runs in every mode and corner
on route-8's views. The 24 ring_clk figures of FUNC_90 at ss, ring_dout among them, are the same in
a run that keeps core_clk and the SDC's port delays.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - before
     - after
     - ring_dout setup / hold
     - other ports, largest setup / output hold
   * - FUNC_90
     - ss / tt / ff
     - assertion at ss and tt, ff not reached
     - fail at every corner, ring_dout only
     - 115 / 121, 89 / 93, 68 / 72 ps
     - 18 / 61, 13 / 22, 10 / 10 ps
   * - FUNC_72
     - ss / tt / ff
     - not reached
     - fail at every corner, ring_dout only
     - 115 / 121, 89 / 93, 68 / 72 ps
     - 18 / 61, 13 / 22, 10 / 10 ps
   * - SCAN_SHIFT
     - ss / tt / ff
     - not reached
     - pass
     - not compared
     - 1 / 58, 1 / 20, 1 / 9 ps

The limits are 20 ps, and 100 ps for output hold. Input hold agrees exactly everywhere.

::

    FAIL port_timing: func_90/ss_100C_1v60 setup ring_clk/ring_dout, 1 ports, worst slack at 0 ns
        netlist 44.118 model 44.234, largest difference 0.115 ns, 1 off: ring_dout netlist 44.118 model 44.234
    FAIL port_timing: func_90/ss_100C_1v60 hold ring_clk/ring_dout, 1 ports, worst slack at 0 ns
        netlist 5.65 model 5.528, largest difference 0.121 ns, 1 off: ring_dout netlist 5.650 model 5.528

The model's clock-to-output for ring_dout is about 0.12 ns shorter than the netlist's at ss, early
and late. In the netlist ring_dout is driven by place24832 (buf_12) through 0.32 pF of wire, with
0.845 ns of wire delay and a 1.73 ns slew at the pin at ss. We have not found why the model differs
on this net, and the comparison stays a listed miss. make handoff-bad fails each broken copy as
before, because it now needs only the figures of FUNC_90 at ss and not their passing comparison.

Pictures: runs/layout_placed_route8.png is route-8's detailed placement with the cells coloured by
unit (``make placed-image``), and runs/layout_route8.png the routed layout after the ECO, met1 to
met4 from the final GDS (``make routed-image``).
