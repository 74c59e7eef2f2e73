=======
route-4
=======

Route-4 is the first run past global routing. It starts from the placement of route-3 (west strip
17% of the core width) and changes two settings: the clock tree gets no double-spacing rules, and
the global router keeps every track of every layer.

Clock nets without the spacing rule
-----------------------------------

In route-3 the tree builder put its double-spacing rule on 430 clock nets, and the flow's global
route spent round after round dropping it from one net at a time::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clock_tap_39_clk

The tree is now built with ``-apply_ndr none``. Timing after the tree and its repair is the same as
in route-3 (FUNC_90, ss and ff, placement parasitics)::

    wns max -0.060
    tns max -0.093
    worst slack min 0.100

Overflow at the pin edge of the southwest SRAM
----------------------------------------------

Without the rules the short global route (15 iterations) still ended at 606, and 100 iterations
did not clear it (655 at the end). About two thirds of the report's entries are single wires in
gcells of capacity 0 just inside the macros of rows 1 and 2, at the west mouth of the band 0
channel (x 550 to 1,050 um, y 420 to 730 um). The rest lie on the port-0 pin edge of
``u_avg_b0_ref_i`` (y = 476.1 um), where the met2 and met4 capacity of a gcell is 1 or 2::

    violation type: Vertical congestion
        srcs: net:u_avg_b0_ref_i\/u_sram/macro_data\[1\] net:net25325 net:u_corr0/net16204
        comment: capacity:2 usage:3 overflow:1
        bbox = (703.8000, 476.1000) - (710.7000, 483.0000) on Layer -

The layers are used to under 20% over the die, so the derating that the flow applied to every
gcell (0.15, 0.10, 0.10 and 0.05 on met1 to met4) took tracks from exactly these gcells. Two
short global routes on the route-4 tree database compared the settings:

.. list-table::
   :header-rows: 1

   * - derating met1, met2, met3, met4
     - overflow after 15 iterations
     - after 100 iterations
   * - 0.15, 0.10, 0.10, 0.05 (route-3)
     - 606
     - 655
   * - 0.10, 0.10, 0, 0
     - 196
     - 200
   * - 0, 0, 0, 0
     - 166
     - 0 (converged)

The flow now sets no derating. Its own global route converged after 27 extra iterations::

    met1   1430229   273881   19.15%   0 / 0 / 0
    met2   1247354   193656   15.53%   0 / 0 / 0
    met3    927544    90850    9.79%   0 / 0 / 0
    met4    618422    17272    2.79%   0 / 0 / 0

Repair on global-route parasitics then inserted 138 buffers for slew and capacitance and 119 hold
buffers, and ended with FUNC_90 WNS +0.002 ns and hold met with the 0.1 ns margin (ss and ff).
Antenna repair with a 30% margin inserted 4,667 diodes in five rounds; 10 nets stayed above the
margin, which detailed routing and the final check judge.

Detailed routing
----------------

Detailed routing started on 14 threads and was stopped after five optimization iterations
(1 h 45 min), because the count fell by only a third an iteration from the fourth on::

    iteration        0        1        2       3       4       5
    violations  155,130  115,285  110,575  42,566  22,869  15,872

    Viol/Layer        mcon   met1    via   met2   met3   met4
    Cut Spacing         42      0      5      0      0      0
    Metal Spacing        0   3321      0    970     81      1
    Short                0   9190      2   2166     76     15

Of the 14,425 violations in the report after iteration 5, about 11,000 lie in the band 0 channel
and its west mouth (x 400 to 1,200 um, y 400 to 650 um), mostly met1 shorts between the nets of
the correlator, the ring and the configuration. That is the region where global routing had
overflowed, and it is cleared there only on paper: the global router now counts every met1
track, and met1 carried 46% of the wire. The channel holds the ring (5,028 cells), the
configuration (2,264) and the framer (2,830) besides its averagers and part of the correlator,
at the placer's target density of 0.55.

The next run (route-5) places at a density of 0.45 and gives the band 0 channel 0.46 of the
spare height in place of 0.38 (about 217 um in place of 179 um), taking it from the south strip
and the band 1 channel. It also takes the clock tree of clock-2.
