=======
route-7
=======

Route-7 is the placement for the next run to GDS, judged at global routing and not routed in
detail. It starts from the route-5 floorplan and synthesis (FILTER_TAPS 16) and changes three
things, each aimed at a cause found in route-5's detailed routing and placement. It ran at 2
threads in a build of its own (52.5 minutes from floorplan to global route).

Causes
------

- The soft strips, macro gaps and the northeast keep-out leave 1.86 mm2 of free core for about
  0.9 mm2 of cells, so the placer raises a lower target density to about 0.5. PLACE_DENSITY 0.45
  did not thin the band 0 channel, which stood at 0.47 of its area and 0.51 at its west mouth.
- With every met1 track given to the global router, met1 carried 47.7% of the global route's wire
  and met3 15%. Nearly all of route-5's detailed-route violations were met1 shorts and spacing in
  the band 0 channel, where the cells' pins need met1.
- Global placement left 26 core_clk registers on the hard blockages of the keep-out, among them
  the northeast SRAM's read registers, and the keep-out turns soft before detailed placement.

Changes
-------

- Routability-driven global placement (GPL_ROUTABILITY_DRIVEN = 1, -routability_max_density
  0.55). It inflated 11% of the cell area.
- met1 keeps 70% of its tracks for the global router (adjustment 0.3), the other layers all of
  theirs. At 0.45 the overflow in the band 0 channel did not clear (1,487 after 65 extra
  iterations), since met3 is then full at the channel's west mouth.
- Before detailed placement every core_clk register on a hard blockage is moved west to the
  staircase edge at its own height, and the legaliser keeps it there. Repair buffers can still go
  into the keep-out.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - route-7
   * - global route overflow, extra iterations
     - 0, 33
     - 0, 36
   * - wire share met1 / met2 / met3 / met4 at global route
     - 47.7 / 33.6 / 15.0 / 3.6%
     - 39.9 / 34.7 / 21.4 / 4.1%
   * - cells in x 400 to 1,400 um, y 400 to 800 um (detailed placement)
     - 9,780, 0.108 mm2
     - 8,255, 0.089 mm2
   * - band 0 channel density, west mouth density
     - 0.47, 0.51
     - 0.41, 0.48
   * - nets across the west mouth on met1 / met3
     - 455 / 303
     - 340 / 307
   * - FUNC_90 WNS after global-route repair
     - +0.014 ns
     - +0.003 ns
   * - worst hold slack after global-route repair
     - 0.100 ns
     - 0.097 ns (met, 3 ps inside the flow's 0.1 ns margin)
   * - core_clk insertion, spread (placement parasitics)
     - 5.210, 0.343 ns
     - 5.159, 0.326 ns
   * - ring_clk insertion, spread
     - 4.003, 0.261 ns
     - 4.213, 0.871 ns
   * - farthest core_clk sink after detailed placement
     - 4,475 um
     - 2,976 um (the northeast SRAM's clock pin), farthest register 2,909 um
   * - antenna diodes, nets left above the ratio
     - 6,207, 3
     - 6,723, 9

In the window at the channel's west mouth, the ring fell from 1,501 to 1,108 cells, the
configuration from 594 to 354 and the framer from 230 to 13. The ring's own wires through the
window barely changed, and 132 ring-to-ring nets still cross the mouth. met3 at the mouth now
holds 307 nets on about 320 tracks.

What failed or was not checked
------------------------------

- An exclusive region for band 0 stalls global placement. The placer charges every row gap of the
  die against the region's 0.28 mm2 and sees negative free area (target density -0.03).
- A hard blockage over the channel with incremental placement converged, but wirelength rose by
  84%, since the area taken from the channel has to be absorbed where the core is already at 0.5.
- Band 1's correlator cannot move into its own channel. The part of that channel inside the clock
  reach is already at 0.44.
- core_clk insertion still misses 4.0 ns by about 1.16 ns. The latest branch is about 5.34 ns in
  both runs, so the far registers were not what set it.
- The ring_clk spread rose from 0.26 to 0.87 ns. The specification sets no limit on it, but it
  has not been looked at.
- The floorplan check reads the global-placement database, where the moved registers have not
  moved yet, and reports 4,227 um. On the detailed placement it passes at 2,976 um.
- Not run: detailed routing, sign-off and the own checks on a routed database.
