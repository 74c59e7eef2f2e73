====================================================
route-2: frozen RTL, scan, own trunk, global route
====================================================

The frozen RTL (85,220 cells) went through the flow with the scan chains stitched after global
placement, the wider band channels (shares 0.10, 0.38, 0.09 and 0.38 of the spare height) and the
second version of the core clock trunk. 8 threads up to the tree, 12 for global routing.

Placement and clock tree
------------------------

After detailed placement FUNC_90 meets setup with ideal clocks (WNS 0.00 ns on
``3_place.odb``). The trunk now starts at the clock pins: the mux cells are moved there, the
11 clock gates sit beside the mux, each driving a trunk of its own, and the ungated flops hang on
105 taps below a core trunk. Branches are padded from measured cell delays. On the placed tree, at
ss without derates (``make clock-report``, placement parasitics)::

    CLOCK FUNC_90 core_clk sinks 8710 insertion max 5.557 ns min 5.225 ns spread 0.331 ns
    FAIL insertion: FUNC_90 5.557 ns above 4.000 ns
    PASS skew: FUNC_90 0.331 ns within 0.600 ns
    CLOCK FUNC_90 ring_clk sinks 1112 insertion max 4.050 ns min 3.291 ns spread 0.759 ns

FUNC_72 reads the same within 4 ps. The mux output now comes 0.78 ns after the pin (2.74 ns in
clock-1). Insertion misses by 1.56 ns because every gated register is reached through the mux, the
root buffer, its gate, the gate's own trunk and a two-level tree below each tap. The gates stand at
the root because the registers behind each one are spread over most of the die (the band 1
correlator's from x = 11 um to 2,169 um).

Repair after the tree left FUNC_90 at WNS -1.507 ns and TNS -3.4 ns on four endpoints, all scan
outputs, whose functional budget was 40% of the period. It is now 10%. Hold was met with the
0.1 ns margin after 902 hold buffers.

Global route
------------

A short global route (15 iterations, ``-allow_congestion``) on this placement::

    met1   1040627   263505   25.32%   4 / 1 / 4001
    met2    958284   240666   25.11%   1 / 3 / 2227
    met3    731957   112737   15.40%   4 / 0 / 1944
    met4    521706    38005    7.28%   1 / 2 / 105

The overflow fell from 61,378 (route-1) to 8,277, almost all of it in the band 0 channel and the
two macro rows beside it. The flow's global route did not clear it: with derating 0.25, 0.2, 0.15
and 0.1 it ran two rounds of 30 extra iterations, and with 0.15, 0.1, 0.1 and 0.05 five rounds
(67 minutes), and both runs were stopped. Detailed routing was not started.

Placement trials, each judged by the same short global route:

.. list-table::
   :header-rows: 1

   * - trial
     - overflow
     - outcome
   * - this placement
     - 8,277
     - as above
   * - target density 0.62 in place of 0.55
     - 9,911
     - no gain
   * - inclusive regions for the ring and configuration (northwest) and for band 0
     - not reached
     - global placement stalled at overflow 0.89 and 2.0 in the regions
   * - ring and configuration held in the northwest during global placement
     - 21,623
     - worse, since their nets to the back end and the channels grew longer
   * - west strip 17% of the core width in place of 13% (column from x = 556 um), derating 0.15,
       0.1, 0.1 and 0.05
     - 67
     - taken into the flow; farthest core_clk sink 3,311 um (3,356 before)

Cells per side of the column show what fills the band 0 channel: the ring (1,526 cells in the
column, 3,360 east of it), the configuration (647 and 1,370), the framer (2,355 east) and both
correlators split across it. The west logic fills its 0.41 mm wide strip, and the placer moves the
rest east, so that the nets between the front end and the configuration cross the band 0 channel.
The cause is the floorplan's capacity west of the column. With the west strip widened from 13% to
17% of the core width the same short global route ended at an overflow of 67::

    met1   1151722   235931   20.49%   1 / 1 / 6
    met2   1055017   194838   18.47%   0 / 2 / 43
    met3    822510    98662   12.00%   2 / 0 / 11
    met4    522272    25454    4.87%   0 / 1 / 7

The flow now uses that floorplan (route-3 in the runs table). On it, the tree and repair gave::

    wns max -0.060
    tns max -0.093
    worst slack min 0.100

    CLOCK FUNC_90 core_clk sinks 8710 insertion max 5.855 ns min 5.560 ns spread 0.295 ns
    CLOCK FUNC_90 ring_clk sinks 1112 insertion max 4.040 ns min 3.640 ns spread 0.400 ns

The flow's global route then ran 65 extra iterations in rounds. After each round it dropped the
double-spacing rule of one more clock net (``GRT-0273 Disabled NDR (to reduce congestion)``), and
it was stopped there. The tree builder puts that rule on 430 clock nets. Without it on every clock
net, the short global route on the same database ends at an overflow of 606 (met3 339). The next
run builds the tree with the rule on its root nets only. Detailed routing has not been started.
