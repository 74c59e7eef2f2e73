======
run-10
======

Run-10 is the build of this round's RTL and flow with the floorplan shares of route-8 (0.06, 0.46,
0.09, 0.33), scan_in launched on the falling edge of scan_clk in SCAN_SHIFT, the platform's dont_use
list in the shift hold repair and in the ECO, and the ECO on the kept global route. Synthesis,
placement and the tree come from run x10 (6 threads), the copy of run-9 with the old shares. Global
routing ran at 6 threads, detailed routing and the ECO at 10.

Global routing
--------------

Three global routes of the same RTL, tree and flow differ in the floorplan shares and in met1's
adjustment:

.. list-table::
   :header-rows: 1

   * - build
     - south strip share, met1 adjustment
     - extra iterations
     - overflow
     - demand, met1 to met4
   * - run-9
     - 0.09, 0.3
     - 100
     - 457 (GRT-0116)
     - 708,450
   * - run-9 placement, second try
     - 0.09, 0.2
     - 28
     - 0
     - 687,720
   * - x10
     - 0.06, 0.3
     - 31
     - 0
     - 668,899
   * - run-10
     - 0.06, 0.3
     - 19
     - 0
     - 667,039

run-9's placement also routes once met1 keeps 80% of its tracks, but route-5 showed that detailed
routing cannot clear a crowded met1 in the band 0 channel, so the 0.06 shares and the 0.3 adjustment
of route-8 stay. The south strip is 29 um, above the 20 um from which the trunk runs its lines along
an edge strip.

::

   met1            946781        277529           29.31%             0 /  0 /  0
   met2           1245266        224028           17.99%             0 /  0 /  0
   met3            921185        140369           15.24%             0 /  0 /  0
   met4            617103         25113            4.07%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:01:51

Shift hold and scan_in
----------------------

x10's shift hold repair put 247 delay cells on the 16 scan_in nets (about 7 ns each, the core tree
at the first flop of each chain), and the repair after global routing then found them as SCD setup
misses of up to 8.25 ns in the flow's constraints, where scan_en is free, and began to remove them.
In run-10 the tester changes scan_in on the falling edge of scan_clk, and the shift hold repair finds
nothing to do::

   worst slack min 0.091
   [INFO RSZ-0033] No hold violations found.

After global routing, repair took FUNC_90 setup from -0.762 ns (412 endpoints) to -0.207 ns and
repaired hold on 91 endpoints. Antenna repair left no net over the ratio.

Detailed routing
----------------

Detailed routing went from 89,966 violations after the first iteration to 0 after the twelfth, in
48 minutes at 10 threads (the step, pin access included), with the CI rehearsal beside it (route-8: 90,850, 0 after twelve, 62
minutes).

::

   [INFO DRT-0199]   Number of violations = 89966.
   [INFO DRT-0199]   Number of violations = 54789.
   [INFO DRT-0199]   Number of violations = 51440.
   [INFO DRT-0199]   Number of violations = 9023.
   [INFO DRT-0199]   Number of violations = 1491.

Before the ECO the flow's own timing, on the extracted wires at its two corners, was FUNC_90 setup
+0.06 ns and hold -0.03 ns, with 199 nets over an antenna ratio (route-8: -0.76 ns and -0.13 ns).

Clock reach
-----------

The CI rehearsal of the 0.06 shares failed the floorplan check's clock reach: u_result/res_data[2]
stood 3,477 um from the clock pins, on the soft part of the keep-out beside the result pins. Run-10's
own placement has the same register there. Detailed placement now moves every core_clk register
beyond 3.1 mm back west to 3.0 mm (4 registers on run-10's resized placement), and the rehearsal
passes. Run-10 was placed before that step, so its routed database keeps the 4 registers beyond the
reach; its stamps were brought up to date by hand so that routing went on.

Routed ECO and the machine stop
-------------------------------

The ECO's repair session on run-10's detailed route (flow/eco.tcl, 10 threads) found 1,726 slew
misses on the extracted wires, inserted 484 buffers for them and 110 hold buffers, and ended with
FUNC_90 setup +0.07 ns and hold +0.10 ns in the flow's own timing. Its detailed route of the
changed design (flow/eco_route.tcl) went from 95,655 violations after the first iteration to 59,811
after the second; then the machine stopped, and every build folder under the cache was lost with it,
run-10's databases and the pre-ECO sign-off run that had reached lvs among them. Run-10 has no routed
database, GDS or sign-off result. Its placement, tree, global and detailed routing figures above
stand as measured. The next build is the release run from a clean checkout, which rebuilds every
stage from the committed files (run-11).

Not checked on run-10: the ECO's result, antennas and slack after the ECO, DRC, LVS, IR drop, power,
the own checks and the hand-off views.
