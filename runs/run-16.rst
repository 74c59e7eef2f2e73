======
run-16
======

Run-16 tried to mend what run-15's final ECO left, on run-15's own route: six route violations at
the northwest corner of the southwest SRAM (five met1 shorts among three nets and a met2 spacing
against the SRAM), 1.3 ps of setup on one FUNC_90 endpoint, five pins over the slew limit at ss
and two SRAM output pins over capacitance. None of its attempts gave a route that is better than
run-15's, so nothing of it stays in the flow, and run-15's database remains the best one. Its build
folder was a copy of run-15's, with the final ECO's result renamed by hand to
``5_2_final_route.odb``, the name that the stage gave it.

Cause
-----

Read on run-15's final database with the wires and pins in the database (own OpenROAD sessions),
the slew and capacitance misses that the sign-off found are long or detoured wires:

- u_corr0/net23324 runs from a buf_12 at (1,188, 469) to a buf_4 at (355, 418), a span of 884 um,
  with 1,756 um of wire (882 um on met1 and 821 um on met2). Its neighbour u_corr0/net23321 is the
  same (1,678 um for 787 um). Both pass the southwest SRAM's northwest corner.
- clknet_1_0_0_ring_tree_clk has 2,987 um of wire on ten loads, the farthest
  (clkbuf_2_1_0_ring_tree_clk_split_1, at (70, 2,139)) 1,857 um from its driver.
- u_avg_b0_ref_i's dout0[27] reaches its read register 21 um away by 212 um of wire, out of the
  SRAM's pin row, where the gcells have least room.

The repair buffers by its own Steiner estimate, which reads these nets within the limits. In an
own session on the sign-off's ss and ff SPEFs (where some nets with escaped names were not
annotated), repair_design with the routed ECO's margins found 189 slew misses, inserted 22 buffers
and left the five slew pins as they were, and the final ECO's own repair had left the two SRAM
pins over capacitance in the same way.

Cleanup ECO attempts
--------------------

A cleanup ECO stage (commits 0478602 to ce52370, reverted in b8d66a7) read the final ECO's
extracted route and the router's report of its last violations, and then:

- gave each load over the slew limit that lies more than 300 um from its driver a buffer halfway
  (buf_8, or clkbuf_16 on a clock net), with the diodes beside that load, searching 5% below the
  constraints' limit so that the ring tree buffer at 1.003 ns was found;
- marked the nets of the route violations and of the capacitance misses as changed, so that the
  global router routed them again;
- repaired setup and hold, placed the new and resized cells with every other cell locked, and
  routed only the nets without wires, keeping every other wire.

The router stopped twice in every attempt on a pin without access point, on nets that the stage
had not touched::

   [ERROR DRT-1231] Pin u_corr0/valid_pipe\[5\]$_DFF_PN0_/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_cordic0/iteration\[0\]$_DFFE_PN0P_/RESET_B does not have access point

The stage removed the wires of those two pins' nets (net24037, net24120) and routed again, which
costs a second pin access and track assignment, about 10 minutes at 14 threads. Two starts were
stopped early: 0478602, whose slew search at the limit itself missed the ring tree buffer, and
1ceacd2, whose retry read the pin names without their escapes and stopped on a missing instance.
The attempts whose routes ran:

.. list-table::
   :header-rows: 1

   * - attempt
     - changes
     - violations after iteration 0, then
     - stopped at
   * - repair with the routed ECO's margins (d338f32)
     - 3 long-wire buffers, 56 resized cells and 24 buffers (slew and capacitance), 2 resized (setup),
       26 hold buffers; 108 cells placed, 146 nets routed again
     - 5,116, 3,130, 3,080, 2,566
     - 2,541 after ten iterations
   * - setup and hold alone, 0.05 ns margins (7b9168e)
     - 3 long-wire buffers, 2 resized, 15 hold buffers; 20 cells placed, 34 nets routed again
     - 551, 243, 236, 192
     - 185 after twelve iterations
   * - buffers kept out of the SRAMs, and every net within 20 um of a violation rerouted (ce52370)
     - as above, and 192 nets near the six violations without wires
     - 4,000, 1,950, 1,792, 1,564
     - 1,413 after seven iterations

In the second attempt the halfway points of the two u_corr0 buffers lay inside the southwest SRAM,
and the legaliser put the buffers on its pin edge, in the gcell row at 455.4 to 462.3 um that has
least room; most of the 185 violations were there and at the same northwest corner as run-15's
six. The third attempt moved those points out of the SRAM (772, 487 um), and the router then had
192 nets to route afresh through that corner among the kept wires, and did not converge. A trial
of the same kind in run-15 (3,708 violations that did not clear) had ended the same way. Each
attempt was stopped, and the stage was reverted.

Route repair trial
------------------

A trial outside the repository removed only the wires of the four nets that run-15's six
violations name (net25453, net25404, net22019, u_config/net25868) and routed again with nothing
else changed. It met the same two pins without access point, and after removing the two nets'
wires too its route read 123, 35, 43, 43 and 26 violations, and ended its 30 iterations at 25
(0 antenna nets). Nearly all of them are shorts of net25453, whose driver stands 180 um south of
the corner, west of the SRAM, and whose nine loads lie 300 um east of it in the band 0 channel::

   Short   net:net27106 net:net25404                  (581.05, 501.94) met1
   Short   net:net25453 net:clknet_2_0__leaf_clock_tap_193_clk   (627.83, 477.46) met1
   Short   net:u_config/net25868 net:net25453          (550.32, 455.36) met1

So rerouting the four nets alone gives 25 violations where the final ECO's antenna rounds had
left 6, and the trial was not carried into the flow.

Other trials
------------

- Resistance-aware global routing (``ENABLE_RESISTANCE_AWARE = 1``, the router's
  ``-resistance_aware``) on run-15's clock tree database left the layers as they were (met1 29.76%,
  met3 14.93%, met4 3.92% of their resources, against 29.81%, 14.91% and 3.96% without it) and
  the same total wire length (6,322,090 um against 6,326,851 um). The repair after it then stopped::

     [ERROR GRT-0183] Net u_corr1/net28224: heap underflow during 3D maze routing.

  So it does not move the long nets off met1 and met2.
- The macro script asks for each SRAM's top edge 0.8 um above a multiple of 6.9 um, but
  place_macro then moves each macro onto its pin grid: on run-15 the mirrored rows' top edges (the
  pin edges) stand 1.41 um and 1.35 um above a multiple (456.81 um and 1,540.05 um), in the gcell
  rows that were found to have a vertical capacity of 2. In a scratch clone (x16), the macro script
  placed each macro again at the request that lands its top edge nearest the intended one (five
  requests 0.34 um apart, with the macro unplaced before each), which gave 0.73 and 0.67 um above a
  multiple on the mirrored rows. From the floorplan on, with synthesis taken from run-15, the
  global route compares with run-15's as follows (at 4 threads, so its placement is not run-15's
  either)::

     global route                     run-15           x16
     extra iterations to clear        30               6
     total wire length                6,326,851 um     6,145,830 um
     met2 resource                    1,244,644        1,256,683
     met1 / met2 / met3 / met4 use    29.81 / 18.14 / 14.91 / 3.96%    27.68 / 17.39 / 15.22 / 3.83%
     setup after its repair           +0.151 ns        -0.176 ns on 3 endpoints (u_avg_b1_meas_q read data)

  The route was not run, and the change is not in the flow: it moves the floorplan, so it belongs
  with the placement change that the northwest corner needs, judged at global route and by the
  detailed route's first iterations.

What this leaves open
---------------------

- Run-15's six route violations at the southwest SRAM's northwest corner, and the LVS short between
  net25404 and u_config/net25868 that they make.
- The 1.3 ps setup miss, the five slew pins and the two SRAM capacitance pins of run-15.
- An ECO that routes a few nets among kept wires does not converge at that corner on this
  placement. The corner's crowding, and the SRAM edge position that the macro script does not hold,
  are placement and floorplan changes, which need a run from the floorplan on.
