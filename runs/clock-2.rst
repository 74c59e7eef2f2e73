=======
clock-2
=======

Clock-2 rebuilds the core clock tree on the route-4 placement and stops after global routing. It
was made to find where the 5.86 ns of core_clk insertion goes and to take out what the trunk
script itself adds. Figures are at ss without derates, with placement parasitics, from
scripts/clock_report.tcl on the tree step's database.

Where the insertion went
------------------------

Before padding, the slowest branch of route-4 was the tap of the band 1 averagers' read
registers at (810, 1689) um, at 5.765 ns. Every other branch was padded up to it, and the
padding overshot by about 0.09 ns.

.. list-table::
   :header-rows: 1

   * - segment
     - route-4 (ns)
   * - pin and mux
     - 0.78
   * - trunk root
     - 0.39
   * - first spine stage (136 um)
     - 0.43
   * - spine stages 2 to 4
     - 0.73, 0.80, 0.69
   * - first line stage
     - 0.72
   * - three tree-builder levels below the tap
     - 0.56, 0.30, 0.31

Each spine node drove the next hop, a whole 800 um line and up to six tap stubs, with fanouts of
up to 8 and slews of 0.62 ns. The trunk took 3.8 ns for 2.5 mm, about 1.5 ns/mm against the
0.63 ns/mm of a repeated clock wire. Taps held up to 200 sinks. A gated branch paid another
1.14 ns at the root (root buffer, gate and the gate's own trunk root) before its first wire.

Changes
-------

- Each clock gate stands among its registers. Its registers are split by tile, and every tile
  past the first gets a copy of the gate on the same enable and test-enable nets.
- Gate taps and buffer taps hang on one tree from the root. Taps are grouped by the part of the
  spine or line that reaches them, at most six to a group, and each group gets a trunk of its own,
  so that a node on the way out drives only wire and the next node.
- The mux drives three root buffers, each with a column of up to 20 trunk roots.
- A tile with more than 80 sinks (CTS_TAP_LIMIT) is split into quarters, down to an eighth of a
  tile.
- Balancing finds taps by their driver, so a gate counts as a tap and can be padded ahead of its
  clock pin. Behind a gate, the tree builder's root buffer is removed where it drives four buffers
  or fewer. Branches are padded to 0.03 ns short of the target instead of up to 0.02 ns over it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - clock-2
   * - core_clk FUNC_90 insertion max / min / spread (ns)
     - 5.855 / 5.560 / 0.295
     - 4.873 / 4.570 / 0.303
   * - core_clk FUNC_72 insertion max / min / spread (ns)
     - 5.842 / 5.547 / 0.295
     - 4.860 / 4.557 / 0.303
   * - ring_clk insertion max / min / spread (ns)
     - 4.040 / 3.640 / 0.400
     - unchanged
   * - after the tree's repair: WNS / TNS / hold (ns)
     - -0.060 / -0.093 / +0.100
     - -0.003 / -0.003 / +0.100
   * - hold buffers in the tree step
     - 1,145
     - 499
   * - clkbuf_16 trunk buffers, tree-builder buffers, delay cells
     - 89, 1,033, 704
     - 205, 1,152, 655
   * - clock gates
     - 11
     - 164 (11 and 153 copies)
   * - trunk wire (half perimeter)
     - 55 mm
     - 115 mm
   * - global route
     - clean after 27 iterations
     - clean after 31, wire length +2.5%, WNS 0.000, hold +0.100

The four setup misses left after the tree step are on scan-enable pins, whose fanout grew with
the gate copies. The slowest branch is now a copy of the solver's gate at (2353, 364) um, at
4.825 ns: mux 0.88, root buffer 0.59 (fanout 20), trunk root 0.43, three 800 um trunk stages of
about 0.5 each, last line node 0.45, gate copy 0.38, tree-builder root 0.34 and leaf 0.30. The
trunk now runs at about 0.63 ns/mm.

What is left
------------

The far-east gated logic lies about 2.8 mm of routed path from the pins, because its clock goes
east along the band 0 channel, and the farthest sink is still about 3.36 mm (x plus y) away. Mux,
fan-out stage, wire at 0.63 ns/mm and tap and leaf add up to about 4.6 to 4.8 ns, so 4.0 ns needs
the east logic and the read registers of the northeast SRAM inside the 3.1 mm that the
specification's clock budget allows, or a shorter path from the pins to the column.

Tried and not taken: a gate driving the tree builder's loads directly wherever the builder's root
was its only load (latest tap 5.73 ns, WNS -0.225 ns), a tap limit of 50 sinks (276 gate copies,
WNS -1.68 ns with the misses on scan-enable pins), and four loads per gate raised to eight
(4.595 to 5.012 ns, spread 0.417 ns).

Not run on this tree: detailed routing, the scan chain check, equivalence and sign-off. Route-4
keeps the tree of route-3.
