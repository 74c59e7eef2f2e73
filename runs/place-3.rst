=======
place-3
=======

Global routing of pre13 (runs/place-2.rst) leaves 6,422 antenna diodes on 802 nets, up to 55 on one
net, and the diodes break the slew limit on 375 pins in the flow's own estimate after global
routing. The nets that carry them are long single-load nets between repeaters. Pre13 at global
routing, by the nets' pin spans (half perimeter):

.. list-table::
   :header-rows: 1

   * - span (um)
     - nets
     - nets with diodes
     - diodes
   * - under 300
     - 88,771
     - 222
     - 494
   * - 300 to 500
     - 1,682
     - 265
     - 2,011
   * - 500 to 800
     - 769
     - 225
     - 2,845
   * - 800 and more
     - 304
     - 90
     - 1,072

One diode_2 raises a gate's allowed side-area ratio to 2,778, and each further diode adds only
about 174, so a long run on one layer needs tens of them. On run-11's routed database most of the
slew misses at ss lay on 117 such nets, which carried 1,238 diodes.

Trial g14
---------

The trial moved two steps of the routed ECO ahead of global routing on pre13's database after the
tree (its 4_cts.odb), in a clone of commit c9c66a3 with two hooks changed:

- the ring tree split and the ring_clk port buffers (flow/ring_clock.tcl), before the global route,
- the flow's repair at global routing with a wire length limit and a slew margin of 50%, by a
  repair_design_helper of our own, before the antenna repair.

Run g14a cut wires at 500 um and ran at 3 threads. The ring step split 37 ring tree nets among 49
buffers and put 3 buffers on the ring_clk port net, with no error in legalisation or global
routing. Global routing had no overflow.

.. list-table::
   :header-rows: 1

   * - at global routing
     - pre13
     - g14a
   * - repair_design: slew, capacitance, long wires found
     - 1,519, 89, not cut
     - 12,503, 89, 1,012
   * - repair_design: cells resized, buffers
     - 1,174, 600
     - 11,369, 2,850
   * - repair_design time
     - 8 min 28 s at 10 threads
     - about 72 min at 3 threads
   * - setup after repair (u_corr1/lag_im[47])
     - +0.151 ns
     - -0.662 ns
   * - hold after repair
     - +0.100 ns
     - +0.101 ns
   * - antenna diodes
     - 6,422
     - 3,390
   * - slew and capacitance misses after the diodes
     - 375, 6
     - 298, 15

The diodes fell by half, but the slew misses after them hardly fell, setup lost 0.8 ns at the same
endpoint (u_corr1/lag_im[47]), and the repair took about eight times as long. The change is
not taken into the flow. Run g14b cut wires at 300 um: its repair inserted 5,188 buffers (2,495
long wires), and setup after the timing repair read -2.224 ns at u_corr1/lag_im[40] (TNS -188.4
ns). It was stopped before its antenna repair.

What the next step should try instead is a repair after the antenna repair, so that the diodes are
counted as load, with the flow's own margins and no shorter wire limit. The ring tree split ran
cleanly ahead of global routing, which would take its 187 hold buffers (run-13's ECO) out of the
routed ECO, but it has not been routed in that place.
