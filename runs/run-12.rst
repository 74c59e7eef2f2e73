======
run-12
======

Run-12 takes run-11's build folder to the end with the routed ECO in it. It is ``make signoff
THREADS=10`` in a clean clone of commit 8ba68c1 whose build/ links to a copy of run-11's folder.
The stamps of every stage up to the detailed route matched, so make started at the routed ECO. It
is not a release run, since its build folder did not start empty.

Antenna repair stop
-------------------

The signal 11 that ended run-11 was reproduced in 6 minutes on run-11's detailed route before the
ECO, in a fresh session at 2 threads with nothing but ``check_antennas`` and ``repair_antennas``:

.. list-table::
   :header-rows: 1

   * - before the repair
     - result
   * - route as written
     - 204 nets, 311 diodes inserted, no stop
   * - the 55 ring_clk diodes destroyed, as the ECO does
     - signal 11 in dbInst::getBBox under RepairAntennas::setDiodeLoc
   * - the 55 destroyed, then the other 7,102 diodes renamed
     - 311 diodes inserted, no stop

The repair names its diodes ANTENNA_<n>, as the global route's repair did, and the stop comes
only once some of those are gone, so a clash of a new name with an old one is the likely cause.
Commit 8ba68c1 renamed the diodes in place at the start of each antenna round.

Routed ECO
----------

The repair matched run-11's to the figure: FUNC_90 setup -0.27 ns before (TNS -41.78 ns), 204
antenna nets, 55 ring_clk diodes removed, 32 ring tree nets split among 71 buffers, 4 buffers on
the ring_clk port net, 1,747 slew, 57 capacitance and 117 wire length misses repaired (1,366 cells
resized, 488 buffers), 408 setup and 111 hold endpoints (112 hold buffers), setup +0.06 ns and
hold +0.10 ns after it. Its detailed route went the same way as run-11's, from 95,812 violations
after the first iteration to 0 after 19, in 2 h 30 min at 10 threads (15.5 CPU hours, beside
other runs), again slowed by the met1 short cluster at about (550, 457) um.

The first antenna round found 282 nets, renamed 7,102 diodes and inserted 426 without a stop. The
route that followed in the same session then stopped::

   [ERROR DRT-1231] Pin ANTENNA_815/DIODE does not have access point
   [ERROR DRT-1231] Pin ROUND0_ANTENNA_343/DIODE does not have access point
   ...
   Error: eco_route.tcl, 34 DRT-1231

Old diodes under their new names and new diodes under reused numbers both lost their access
points, so the router of that session still knew the instances by their old names. The detailed
route before the antenna rounds had been written (5_2_eco_drt.odb, commit a8be548), and it was
taken on as the routed result: fill, final report, GDS, the sign-off command, the hand-off views
and the own checks ran from it by ``make signoff``, with the Makefile of commit f450c87 (sign-off
ahead of the hand-off views) applied to the clone. Its antennas are those of the route before
the rounds.

Commit 92110e7 moves the renaming into the ECO's repair session, ahead of its detailed route, and
the antenna rounds run without it. That order has not been run.

Incremental ECO route (trial eco-inc)
-------------------------------------

To shorten the ECO, a clone removed only the wires of nets whose cells changed, moved, were added
or went away (9,533 nets touched, 3,644 wires removed, against 85,731 in the flow) and routed
incrementally at 4 threads. The first iteration reached 60% with 25,910 violations in 20 minutes
and stopped::

   [ERROR DRT-1231] Pin u_cordic0/add_on_theta$_DFFE_PN0P_/RESET_B does not have access point

That cell, its neighbours and its net were the same as in the route before the ECO, wire
included, so the pin access of a fresh session over existing wires is what fails, not the ECO's
edits. The flow keeps the full new route.

Sign-off of the ECO's route
---------------------------

``signoff run --record`` at 10 jobs, from ``make signoff`` (the bench, mutants and coverage are of
commit 8ba68c1's RTL, before the synchronous ring reset), 69 minutes::

   SIGNOFF FAIL dcr (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics; open: antenna, slack, clocks, electrical

Eight checks could not read the final netlist::

   ERROR power        error run: yosys exited with 1: .../layout/final.v:122016: ERROR: Cannot add cell `\ring_clk_port_1' because a signal with the same name was already created

flow/ring_clock.tcl gave each ring_clk port buffer and the net it drives the same name, which
Verilog does not allow. The netlist switch-over and four-state reset simulations failed on the same
line, and the hand-off SPEF read-back on it (pin ring_clk_port_2:18 not found). Commit 9812c8a names
the nets ring_clk_port_N_clk. On a copy of run-12's final database with the four nets renamed so,
``signoff run --only`` passed structure (6 of 6), equiv (6 of 6), crossings (13 of 13),
parasitics (3 of 3), rtl (7 of 7) and gatesim (24 of 24), so the parasitics failure below was the
same clash. Power and IR were not run again.

The rest is worse than run-11's route without the ECO, so run-11 without the ECO stays the best
routed database and runs/signoff.csv stays its record::

   OPEN  antenna      fail nets: 282 nets break an antenna rule: net24074 on met3 at u_cordic0/_2202_/A0 (ratio 417.34) ...
   FAIL  parasitics   fail ss_100C_1v60: 3 of 91624 loaded nets have no or partial parasitics (unrouted or open?): ring_clk_port_2, ring_clk_port_3, ring_clk_port_4
   OPEN  electrical   fail slew/FUNC_90/ss_100C_1v60: 410 pins over; worst place23889/A 4.37 ns (at most 1), wire28957/X 4.366 ns
                      fail capacitance/FUNC_90/ss_100C_1v60: 94 pins over; worst wire28957/X 239.9 fF (at most 81.49)
   OPEN  slack        fail setup/FUNC_90/ss_100C_1v60: -4.996 ns, u_corr1/chunk[0] to u_corr1/lag_re[40]; 240 of 21848 endpoints miss, by 198.5 ns in all
                      fail setup/FUNC_72/ss_100C_1v60: -2.302 ns, the same path; 3 endpoints
                      fail hold/FUNC_90/ff_n40C_1v95: -0.034 ns, ring_din to u_ring/frame[0]; 1 endpoint (FUNC_72 the same)
                      fail hold/SCAN_SHIFT/ss_100C_1v60: -0.450 ns, u_extract_b0_meas/.../product_sum[6] to u_ring/commit_coef[30]/SCD; 3 endpoints
   OPEN  clocks       fail slew/FUNC_90/tt_025C_1v80: 176 ps (at most 150), u_avg_b0_ref_i/write_word[20]/CLK; 26 of 9566 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - run-11 without the ECO
     - run-12, with the ECO
   * - FUNC_90 setup at ss
     - -0.244 ns, 50 endpoints
     - -4.996 ns, 240 endpoints
   * - hold, worst
     - met everywhere
     - -0.034 ns at ff (ring_din), -0.450 ns in SCAN_SHIFT at ss
   * - pins over the slew limit at ss
     - 1,926, worst 2.478 ns
     - 410, worst 4.37 ns
   * - pins over capacitance at ss
     - 22
     - 94
   * - clock pins over 150 ps at tt
     - 952 (ring_clk)
     - 26 (core_clk)
   * - antenna nets
     - 204
     - 282 (no antenna round)
   * - nets without parasitics
     - none
     - ring_clk_port_2 to 4

The ring tree's split fixed the ring_clk slew, and slew misses fell by four fifths, but the slowest
path now runs through three wire repeaters that the ECO added as clkbuf_1 and that drive about
100 fF each on the new route::

     1   98.6010    1.8047    1.5679   13.7683 ^ u_corr1/wire28571/X (sky130_fd_sc_hd__clkbuf_1)
     1  119.3397    2.1817    2.0994   15.8677 ^ u_corr1/wire28570/X (sky130_fd_sc_hd__clkbuf_1)
     1   89.2272    1.6297    1.4461   18.9088 ^ u_corr1/wire28554/X (sky130_fd_sc_hd__clkbuf_1)

The repair judged those repeaters within the slew limit, so it saw a small part of the load that
they drive on the new route. It does estimate the nets that it creates: in a session on run-11's
route that read the routed SPEF and then repaired wire length at 300 um, a new repeater's net had
50.5 fF of estimated wire, and the SPEF's figures stood for the nets it left alone. The estimate
is a Steiner tree of the pins with the platform's per-layer values, and the new route's detours
and coupling are not in it. Route-8's ECO missed in the same way (repeaters drove up to three
times the load that the repair had seen). The worst slew and capacitance pins (wire28957,
place23889) are of the same kind.

Commit 52c031c bars the repeaters weaker than buf_4 and clkbuf_4 from the ECO's repair, which it
has not been run with.

ECO repair with the weak repeaters barred
-----------------------------------------

The repair step alone (flow/eco.tcl, no route) was run again on run-11's detailed route at 4
threads. With buf_1, buf_2, clkbuf_1 and clkbuf_2 barred it took 18 dlymetal6s2s_1 and a
clkdlybuf4s18_1 as wire repeaters instead, so the delay cells now stay out until the hold repair.
The wire repeaters it adds, by cell (instances named wire*, those of the earlier stages included):

.. list-table::
   :header-rows: 1

   * - cell
     - run-12's ECO
     - barred repeaters, delay cells kept for hold
   * - clkbuf_1, clkbuf_2, buf_1
     - 83, 14, 1
     - 0, 0, 0
   * - delay cells
     - 0
     - 0
   * - buf_4, clkbuf_4, buf_6
     - 5, 0, 93
     - 20, 21, 155

It repaired as before (1,366 cells resized, 495 buffers against 488, 113 hold buffers against 112,
the flow's own timing +0.06 ns setup and +0.10 ns hold) and renamed the 7,102 diodes of global
routing. Its route and the sign-off figures after it are not measured.
