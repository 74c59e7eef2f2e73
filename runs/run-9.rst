=====
run-9
=====

Run-9 was to be the release candidate: the RTL with the ring's synchronous clear, the constraints
and flow of this round (scan ports from the mean arrival, the SRAM inputs held to 0.15 ns, the
D-pin exception and the shift hold repair in SCAN_SHIFT, the routed ECO stage), the floorplan
shares that give the south strip 43 um, and the rebuilt clock trunk of clock-4. It ran at 6 threads
from synthesis and stopped in global routing, which failed twice.

Global routing
--------------

With the trunk's double width and spacing rule (620 clock nets), global routing still had about 750
overflows after 50 extra iterations, at the west mouth of the band 0 channel (x 400 to 800 um,
y 400 to 800 um), where met3 is nearly full. The run was stopped there, the rule was removed, and
the tree was built again.

Without the rule the overflow fell to 153 after 10 extra iterations and 45 to 51 from 40 on, then
the step ended with GRT-0116:

::

   met1            946010        260105           27.49%             1 /  0 / 10
   met2           1245033        256742           20.62%             0 /  1 / 25
   met3            921125        157421           17.09%             3 /  0 / 321
   met4            616954         34182            5.54%             0 /  2 / 101
   Total          3729122        708450           19.00%             4 /  3 / 457
   [ERROR GRT-0116] Global routing finished with congestion.

.. list-table::
   :header-rows: 1

   * - figure, tree database
     - route-8
     - run-9
   * - instances
     - 147,489
     - 149,175
   * - global route demand, met1 to met4
     - 654,332
     - 708,450
   * - signal HPWL
     - 3.95 m
     - 4.13 m
   * - clock HPWL
     - 0.25 m
     - 0.24 m
   * - overflow
     - 0 after 36 extra iterations
     - 457 at the end
   * - cells in x 400 to 800 um, y 400 to 800 um
     - 5,637, 49,774 um2
     - 5,630, 46,267 um2

The clock wire fell with the new trunk, and the cells at the channel's mouth did not grow. The
signal wire grew by 4.5%. The causes left to separate are the placement changes of this round: the
macro rows 13.6 um further north with a band 1 channel 7 um lower, repair buffers that hold the
SRAM inputs to 0.15 ns, 246 shift hold buffers on the scan_in nets, which run from the north pins,
and the ring's synchronous clear.

A copy of run-9 with the old floorplan shares (0.06, 0.46, 0.09, 0.33) was placed and given its
tree, and its global routing stopped at once on GRT-0029: the output pin of a hold buffer,
u_framer/hold28384, had no shape below met4. The shift hold repair had placed a
sky130_fd_sc_hd__probe_p_8 there, whose output has shapes on met4 and met5 only, because that step
runs outside the flow's scripts and had not read the platform's dont_use list. With the list the
copy routed without overflow (run-10).

What was not run
----------------

Detailed routing, the routed ECO stage and sign-off of run-9. The next run changes one of these at
a time and judges each at global routing against route-8.
