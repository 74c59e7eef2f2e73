=======
taps-12
=======

Taps-12 is the first build at FILTER_TAPS = 12, the value that the plan's sizing rule takes from
the first cell count (60,744 cells at 12 taps against 61,477 at 16 with a plain map, synth-1). It
uses the route-7 flow settings and ran at 4 threads from synthesis through the clock tree, where
it was stopped to free the machine. Placed timing is at ss with ideal clocks and placement
parasitics, read by flow/placed_timing.tcl.

.. list-table::
   :header-rows: 1

   * - figure
     - 16 taps (route-5)
     - 12 taps
   * - cells after the flow's synthesis
     - 85,413
     - 84,000
   * - area after synthesis, SRAMs included
     - 3,022,936 um2
     - 3,008,105 um2
   * - FUNC_90 WNS, TNS at global placement, before repair
     - not recorded for route-5
     - -3.44, -143.89 ns
   * - FUNC_90 and FUNC_72 WNS at detailed placement
     - 0.00 ns (route-2)
     - 0.00 and 0.00 ns
   * - FUNC_90 WNS after the tree and its repair, worst hold slack
     - -0.076 ns, 0.100 ns
     - 0.000 ns, 0.100 ns
   * - core_clk registers moved out of the northeast keep-out
     - none (not yet in the flow)
     - 38

The flow's cell count moves by only 1.7%, because the coefficients are one of many stores and each
rail keeps one multiply-accumulate from 12 to 16 taps. Not run on this build: global and detailed
routing and sign-off.
