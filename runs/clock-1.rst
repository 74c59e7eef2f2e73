=========================================
clock-1: first own trunk for the core clock
=========================================

The first version of flow/clock_trunk.tcl built a spine of clkbuf_16 north from the clock mux
through the west logic and lines east along the south strip and the two band channels, with a
buffer every 600 um. The core clock's flops were gathered into one tap (clkbuf_8) per 400 um tile,
20 taps, and each of the 11 clock gates became a branch of its own. Every branch hung on its
nearest trunk buffer, and the tree builder worked below the branches only. The SRAMs' clock pins
were moved onto the leaf net that clocks most of their read registers (3 to 9 of them each).

Measured on the place-2 placement at ss, placement parasitics, before any padding::

    clock_trunk_root/X         3.375 ns
    clock_trunk_spine_3/X      5.383 ns   (7 loads, slew 0.78 ns)
    clock_trunk_line_66_3/X    8.530 ns
    branch mean arrivals       4.92 to 10.48 ns

So insertion was about 10.5 ns and the spread between branches 5.6 ns, against 4.0 ns and
0.6 ns. A full report of one path showed three causes:

- The mux cells sat where the placer had put them, near the middle of their 3,384 direct sinks
  and far from the clock pins. The nor2_4 drove 0.356 pF with a 0.72 ns slew, and the mux output
  came at 2.74 ns against the plan's 0.7 ns.
- Trunk buffers carried up to eight branches on long stubs, so each 600 um hop cost 0.55 to
  0.85 ns, not the 0.38 ns that the plan's 0.63 ns per mm gives.
- The branches' own trees took 1.2 to 2.6 ns, the most below the large clock gates (765 flops
  under the correlator's gate).

The padding step then made things worse. It counted 0.45 ns for a clkdlybuf4s50_1, which measures
0.85 to 0.9 ns at ss, and each added cell loaded the trunk, so the latest branch moved too. After
three rounds the latest flop was at 23 ns.

The measurement had a trap of its own. With the clocks propagated after the parasitics were
estimated, the clock nets stayed ideal and got no wire, and every figure read about half of the
true one. scripts/clock_report.tcl now propagates the clocks first.

The trunk is being reworked with the mux cells placed at the clock pins, light trunk nets with
their own branch drivers, and padding from the measured cell delay.
