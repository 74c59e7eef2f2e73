=======
route-6
=======

Route-6 takes route-5's global route (commit 7bcc4b0 flow up to global routing, FILTER_TAPS 16)
through detailed routing again, with the router's bound raised from six to 30 optimization
iterations and without the flow's antenna rounds after detailed routing, then through fill, the
final database, GDS and a whole sign-off run. Route-5 had stopped at
six iterations because the first three took over half an hour, but its fifth and sixth took only
4 and 3 minutes and each removed a quarter of what was left. It ran at 12 threads.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - minutes
   * - 0 / 1 / 2
     - 147,217 / 109,442 / 103,663
     - 11 / 11 / 11
   * - 3 / 4 / 5 / 6
     - 33,722 / 14,765 / 9,413 / 7,099
     - 16 / 6 / 5 / 3
   * - 7 / 8 / 9 / 10
     - 5,530 / 4,388 / 3,405 / 1,615
     - 4 / 8 / 14 / 14
   * - 11 / 12 / 13 / 14
     - 964 / 828 / 637 / 563
     - 12 / 10 / 10 / 9
   * - 15 / 16 / 17 / 18
     - 551 / 517 / 579 / 338
     - 11 / 11 / 4 / 10
   * - 19 / 20 / 21 / 22
     - 216 / 144 / 134 / 116
     - 9 / 12 / 15 / 10
   * - 23 / 24 / 25
     - 113 / 76 / 76
     - about 12 each
   * - 26 to 30
     - 49, 47, 45, 45, 45
     - under 2 each

From the ninth iteration on, the router kept only 1.2 to 2.5 of its 12 threads busy (cpu time over
elapsed time), as the work narrowed to the few regions that still held violations.
Detailed routing took 4 h 24 min and ended with 45 violations. The final database and GDS followed
in 4 minutes. The routed layout (layout_route6.png, from ``make routed-image``) shows the rows filled
with fill cells everywhere outside the macros, so the placement picture of route-5 stays the
clearer view of where the logic lies.

Sign-off
--------

The whole sign-off run (``signoff run signoff/dcr.toml --record``, 12 jobs, on the route-6
database of the 16-tap build, 43 minutes) ended SIGNOFF FAIL. Most of its failed checks failed only
on pending rows that still said no routed database existed. runs/signoff.csv holds its figures, as
written by the command's --record.

- passed every item: lock, design, size, bench, coverage and mutants. Passed every item but the
  pending row that still named them as not reached (since removed): structure, equiv, rtl,
  gatesim, placement, macros, grid, power, ir, parasitics, corners, exceptions and constrained. IR drop is 0.04% (0.67 mV)
  with every met5 pin shape as a source.
- slack: FUNC_90 setup at ss -0.209 ns on 12 of 22,362 endpoints (TNS -0.757 ns), from the band 0
  correlator's operand registers to its partial products. Hold misses by up to 0.099 ns at tt and
  0.069 ns at ff on one averager's SRAM data inputs, and by 2.655 ns at ss in SCAN_SHIFT on 538
  endpoints, the worst from the ring's handshake toggle into the configuration's synchroniser.
- antenna: 327 nets over the ratio (up to 725.7 against 400), since antennas are repaired only after
  global routing and detailed routing added length.
- routing and LVS: 40 router violations and 15 shorts between nets, mostly in the band 0 channel.
- electrical: 1,790 pins over the 1 ns slew limit at ss (worst 4.72 ns at two antenna diodes) and
  27 over their capacitance limit. clocks: 1,102 ring_clk pins over 150 ps of slew at tt.
- sdc: the scan ports in the functional modes are budgeted against core_clk at the pin instead of
  the mean clock arrival.
- crossings: the chains' last ring flops reach scan_out in the functional modes (seven crossings
  each), which the configuration did not list. With an entry for them (scheme other, from
  u_ring.*), ``--only crossings`` on the same database passes all 13 items.
- drc: 8 breaks of the met1 spacing rule m1.2 in the band 0 channel. Density was not checked.
- power 136.2 mW over the workload (60.1 mW of it in the SRAMs, 35.8 mW in the clock network).

Slack by mode and corner (ns, worst endpoint)::

    mode         corner          setup     hold
    FUNC_90      ss_100C_1v60   -0.209    +0.007
    FUNC_90      tt_025C_1v80   +3.116    -0.099
    FUNC_90      ff_n40C_1v95   +3.819    -0.069
    FUNC_72      ss_100C_1v60   +2.464    +0.007
    FUNC_72      tt_025C_1v80   +4.105    -0.099
    FUNC_72      ff_n40C_1v95   +4.459    -0.069
    SCAN_SHIFT   ss_100C_1v60   +1.787    -2.655
    SCAN_SHIFT   tt_025C_1v80   +4.105    -1.569
    SCAN_SHIFT   ff_n40C_1v95   +4.459    -1.066

The only setup miss is FUNC_90 at ss (TNS -0.757 ns). The mean core_clk arrival is 5.18 ns at ss in
FUNC_90 and 5.16 ns in FUNC_72, and the command reads a clock skew of 1.04 ns.

What follows
------------

- The router closes the band 0 channel to 45 violations without a change of placement, but the
  tail from the ninth iteration on takes about three hours at 12 threads. Route-7's placement
  takes a sixth of the cells out of the channel's west mouth and a sixth of the wire off met1.
- An antenna round on the routed database (repair_antennas, then detailed routing again) was
  started as an ECO stage and had not ended at this commit. It inserted 715 diodes.
- The own clock report on the routed database (``make clock-report``, ss, extracted) read
  core_clk insertion 4.538 ns in FUNC_90 and 4.530 ns in FUNC_72 with a spread of 1.491 ns. Those
  figures were timed without the wires, because the extraction never reached the timer. Read
  again with the wires (clock-3), insertion is 5.799 ns in FUNC_90 and 5.784 ns in FUNC_72 with a
  spread of 1.054 ns, and ring_clk 4.009 ns with a spread of 0.309 ns.
- Not run on the routed database: utilization, scan shift, scan check, floorplan check, and the
  switch-over and reset simulations of the final netlist.
