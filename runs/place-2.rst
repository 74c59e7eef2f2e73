=======
place-2
=======

Trials of this session's placement and repair changes, each on a copy of run-11's build folder, at
3 or 4 threads beside other runs. The commit messages call them p12, p12s and p13.

Chain ends (p12)
----------------

Run-11's four-state reset simulation of its final netlist left scan_out 0, 2, 3, 4, 9, 13, 14 and
15 X, because those chains ended on datapath flops without reset. The stitch now ends a chain on
the nearest flop of its last domain that has an asynchronous reset or set and is not a
synchroniser's first stage. p12 ran global placement again on run-11's floorplan with that stitch
and wrote the placed netlist:

.. list-table::
   :header-rows: 1

   * - check
     - run-11 (final netlist)
     - p12 (placed netlist)
   * - four-state reset, control outputs X after 300 ns
     - 8 of 19 (scan_out)
     - 0 of 19
   * - check-scan
     - pass
     - pass, 0 ring-to-core hops
   * - shift simulation, 16 chains
     - pass
     - pass
   * - chain wire, x plus y
     - 274,338 um
     - 276,560 um

Five ring chains still end on ring flops without an asynchronous reset, since the ring has few of
them. They are cleared by the ring's synchronous clear while ring_clk runs in reset, and the
simulation finds them defined.

Repair margins (p12, p12s)
--------------------------

Run-11's extracted route held 1,747 slew and 57 capacitance misses and lost 0.32 ns of setup
(+0.049 ns at global routing, -0.27 ns after extraction), all left to the routed ECO. p12 went on
to global routing with SLEW_MARGIN 30 and CAP_MARGIN 20, and p12s the same with SETUP_SLACK_MARGIN
0.3 from the tree on:

.. list-table::
   :header-rows: 1

   * - figure
     - run-11
     - p12
     - p12s
   * - resizing: slew and capacitance misses, buffers
     - 334 and 117, 761 buffers
     - 1,190 and 153, 1,220 buffers
     - as p12
   * - after the tree's repair: setup WNS, TNS (flow's timing)
     - -1.523 ns, -40.9 ns
     - -0.943 ns, -49.9 ns
     - -0.943 ns, -6.0 ns
   * - global routing: overflow, demand
     - 0 after 19 iterations, 668,550
     - 0 after 19 iterations, 672,384
     - 0, 672,141
   * - repair at global routing: slew and capacitance misses, buffers
     - 260 and 76, 363 buffers
     - 1,500 and 88, 572 buffers
     - 1,501 and 88, 578 buffers
   * - setup after repair at global routing
     - +0.028 ns
     - +0.004 ns
     - +0.303 ns (24 cells resized, 4 buffers)
   * - hold buffers at global routing
     - 69
     - 95
     - 88

The WNS after the tree is u_framer/first_window_meas in all three, a path that the repair after the
tree does not take and global routing's repair does. p12's detailed route ran its first iteration
at 4 threads (92,233 violations, against run-11's 89,916) and was then stopped to free the cores
for the sign-off run, so the margins' effect on the extracted route is not measured yet. Both
margins are in the flow (commits adfd0f1 and e296f7c).

Synchronous ring reset (p13)
----------------------------

With the ring reset synchronous (design review P1) the ring has no flop with an asynchronous
reset, and CI's placement of commit 8ae2e19 stopped in the stitch::

   [ERROR FLW-0906] Scan stitch: lengths 598 598 597 ..., 0 ring-to-core hops, 1 chains end on a first stage.

Chain 3 held a single ring flop, a synchroniser's first stage, and no other ring flop to end on.
The stitch now exchanges such a flop for the nearest ring flop of another chain. p13 placed the
new RTL on CI's floorplan with it: 16 chains of 597 or 598, 0 ring-to-core hops, none ending on a
first stage, chain wire 285,218 um, 9 chains ending on ring flops without an asynchronous reset,
and the four-state reset simulation (0 of 19 control outputs and 0 of 40 internal nodes X),
check-scan and the shift simulation of the placed netlist pass.

Whole pre-route flow of the current RTL (pre13)
-----------------------------------------------

``make grt THREADS=10`` in a clean clone of commit 7be266b with an empty build folder, beside the
CI rehearsal: synthesis 6 min 19 s, global placement 14 min 23 s, the tree 7 min 55 s and global
routing 26 min 58 s, 70 minutes to the globally routed database. The stitch gave 16 chains of 597 or
598 with 0 ring-to-core hops. Setup after the tree's repair was +0.039 ns (1 endpoint short of the
0.3 ns margin). Global routing ended with no overflow after 30 extra iterations (demand 669,826);
its repair fixed 1,519 slew and 89 capacitance misses with 600 buffers and left setup at +0.151 ns
and hold at +0.100 ns (113 hold buffers, the converter inputs among them). Detailed routing and
what follows were not run.
