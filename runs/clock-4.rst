=======
clock-4
=======

Clock-4 rebuilds the core clock trunk on the taps-12 placement (FILTER_TAPS 12, route-7 settings,
its detailed placement copied unchanged) and runs only the clock tree step, at 2 threads. Every
figure is at ss without derates, with placement parasitics (the platform's wire RC, clock nets on
met3), read in both FUNC modes at every register and macro clock pin after the flow's post-tree
repair. The goal is core_clk insertion within 4.0 ns and a spread within 0.6 ns on the routed
database.

Where the insertion went
------------------------

Before padding, the slowest branch of the unchanged flow (attempt 0) was a solver register near
(2590, 190) um, in the southeast, at 5.018 ns. Every other branch was padded up to it.

.. list-table::
   :header-rows: 1

   * - segment
     - budget (ns)
     - attempt 0 (ns)
     - attempt 2 (ns)
   * - pin, clock gate, nor2 and mux2i
     - 0.70
     - 0.916
     - 0.739
   * - fan-out from the mux to the trunk roots
     - (trunk)
     - 0.593 (one stage, fanout 20)
     - 0.388 and 0.323 (fanouts 7 and 8)
   * - trunk
     - 1.95
     - 0.424, 0.457, 0.511, 0.549, 0.541
     - 0.553, 0.736, 0.633
   * - gate copy, tree builder root, leaf
     - 1.10
     - 0.402, 0.332, 0.292
     - 0.565, 0.379 (no tree builder root)
   * - slowest branch before padding
     - 3.75
     - 5.018
     - 4.326

Three causes stood out in attempt 0:

- The mux2i_4 drove three root buffers. Its rising edge took 0.43 ns and left a 0.50 ns slew, which
  made each root buffer (fanout 20) take 0.59 ns.
- The south strip is 29 um high, so the trunk script did not count it as a strip (it asked for
  40 um). Every line to the east therefore ran in the band 0 channel at y = 562 um, and the logic
  south of it hung on stubs of 400 to 500 um back down. The solver branch got 3.55 mm of trunk
  wire for a sink 2.6 mm (x plus y) from the pins.
- Each line trunk climbed its own spine node before it turned east, so the turn cost a stage.

A straight line of clkbuf_16 at ss with the platform's met3 RC (scratch openroad run, 12 buffers)
gave the delay per mm below. With the met4 RC it is about 0.11 ns/mm lower. The delay falls with
the pitch over the whole range, because the buffer's own 0.2 ns outweighs the wire, so the pitch is
set by the slew the next node can take.

.. list-table::
   :header-rows: 1

   * - pitch (um)
     - 400
     - 800
     - 1,000
     - 1,200
     - 1,500
     - 2,000
   * - ns per mm
     - 0.887
     - 0.634
     - 0.581
     - 0.547
     - 0.515
     - 0.482
   * - slew at the next node (ns)
     - 0.17
     - 0.29
     - 0.35
     - 0.41
     - 0.51
     - 0.68

Changes
-------

- The strips at the core's south and north edges count as clock strips from 20 um, so the south
  logic east of the column gets a line at y = 25 um.
- A trunk that serves one line runs from its root straight to the line and along it, with a node
  every pitch of wire, so the turn costs no stage.
- The mux drives one clkbuf_16 beside it. That root drives the column buffers (seven in attempt 2),
  and each column buffer up to eight trunk roots.
- Trunk nodes stand every 1,400 um, and the last hop may stretch to 1.2 pitches, so no node input
  sees more than about 0.57 ns at ss.
- The trunk nets (about 150) get a rule of double width and spacing on met3 and met4. It does not
  show at placement parasitics.

Results
-------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - insertion FUNC_90 / FUNC_72 (ns)
     - spread (ns)
     - slowest branch before padding
     - WNS / worst hold slack (ns)
     - hold buffers
     - clock buffers: trunk, tree builder, delay cells
   * - 0
     - flow as on main
     - 5.062 / 5.062
     - 0.304
     - 5.018, solver, southeast
     - 0.000 / +0.100
     - 504
     - 207, 1,134, 678
   * - 1
     - edge strips, line trunks, one root with columns, pitch 1,200 um, trunk rule
     - 4.619 / 4.619
     - 0.279
     - 4.587, correlator 1 gate copy in the back-to-back gap
     - 0.000 / +0.100
     - 354
     - 158, 1,134, 750
   * - 2
     - pitch 1,400 um, stretch 1.2
     - 4.353 / 4.353
     - 0.270
     - 4.326, the same gate copy
     - 0.000 / +0.100
     - 331
     - 149, 1,134, 588
   * - 3
     - strip by least wire from the root, trunk on towards branches far off the line
     - 4.456 / 4.456
     - 0.300
     - 4.394, CORDIC 1 gate
     - 0.000 / +0.100
     - 347
     - 159, 1,134, 608
   * - 4
     - as 3, but the trunk stops at the nearest branch
     - 4.371 / 4.371
     - 0.277
     - 4.338, interpolator 0, southeast
     - -0.041 / +0.100
     - 300
     - 153, 1,134, 614
   * - 5
     - as 2, pitch 1,600 um, stretch 1.15
     - 4.442 / 4.442
     - 0.293
     - 4.407, the gate copy of attempt 2
     - 0.000 / +0.100
     - 322
     - 141, 1,134, 622

Attempts 1 and 2 are committed. Attempts 3, 4 and 5 are not. In 3 the trunk passed a gate that lay
near the line and came back to it, and in 4 the southeast corner took over as the slowest branch
(4.338 ns, against 4.326 ns in attempt 2) and one framer register (stage5_meas[21]) missed setup
by 0.041 ns after repair. In 5 the gate copy's trunk still had three stages, with hops of
1,608 and 1,657 um and 0.54 to 0.56 ns of slew at the node inputs, and they took 0.11 ns more than
in attempt 2, so 1,400 um is kept.

Lines from the scratch measurement and the tree step of attempt 2::

    SUMMARY FUNC_90 sinks 8582 max 4.353 (u_avg_b0_meas_i/request_data[9]$_DFFE_PP_/CLK)
        min 4.083 (u_corr1/accumulator_carry_re[16]$_DFFE_PP_/CLK) spread 0.270
    Clock strips at y = 25.3 562.4 1618.1 2128.0 um.
    Clock trunk rule on 149 nets.
    Clock balance: 588 delay cells, 0 group buffers.
    wns max 0.000
    worst slack min 0.100

The northeast SRAM's read registers read 4.309 to 4.310 ns in attempt 2 and its clock pin
4.313 ns, so at the tree they sit near the late end of the band.

What is left
------------

Attempt 2's insertion is still 0.35 ns over 4.0 ns at placement parasitics, and its slowest branch
before padding 0.33 ns.

- Pin to mux output takes 0.739 ns in FUNC_90, 0.04 ns over its 0.7 ns. The gate is already the
  largest dlclkp, and nor2_8 in place of nor2_4 was 0.04 ns slower in a trial on a tree of the
  unchanged flow.
  The rest would need a change in dcr_clock_mux, which was not made.
- Fan-out and trunk take 2.63 ns against the trunk's 1.95 ns. The two fan-out stages cost 0.71 ns
  together, and the slowest branches get 2.9 to 3.7 mm of trunk wire from the pins.
- Gate copies and leaves stay within their 1.1 ns.

What failed or was not checked
------------------------------

- Nothing was routed. The trunk rule may crowd met3 at the band 0 channel's west mouth (307 nets
  on about 320 tracks in route-7), and global routing was not run with it.
- Placement parasitics put every clock wire on met3. How they compare with the extracted routed
  database is not settled. The same scratch measurement with route-6's 6_final.spef reads 5.613 ns
  and a spread of 1.049 ns, with the northeast read register at 4.775 ns, while the clock report on
  that database reads 4.538 ns and 1.491 ns with the register at 3.048 ns. The early register
  could not be traced from the SPEF, so whether it is balanced on a routed database is open.
- SCAN_SHIFT, ring_clk, the fast corner and sign-off were not run on these trees.
- ``make clock-report CLOCK_DB=...`` names the database as a prerequisite, so on a build whose
  stamps are out of date it reruns the flow up to that database. Here it rebuilt this build from
  synthesis, so the figures above come from a scratch script that reads the database the same way
  as scripts/clock_report.tcl.
- The specification's description of the trunk (three root buffers, a node every 800 um) now
  differs from the flow.

Later
-----

The double width and spacing rule on the trunk nets was taken out again. In the first full run with
the new trunk (run-9) it applied to 620 clock nets, and global routing still had about 750
overflows at the west mouth of the band 0 channel after 50 extra iterations, where route-8, without
the rule, had none after 36. The rest of the trunk stays as above.
