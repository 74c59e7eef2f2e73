======
run-14
======

Run-14 is ``make signoff THREADS=14`` in a clean clone of commit 323915f. Its build folder held
run-13's stages up to the detailed route (pre13's folder, which started empty at commit 66809b8,
runs/place-2.rst and runs/run-13.rst). Every stamp up to the detailed route matched by content, so
make started at the routed ECO, which is what this run changes. Two earlier starts of the same
run stopped at the ECO and are described below.

Cause
-----

Run-13's routed ECO read +0.08 ns of setup and +0.10 ns of hold after its repair, and the sign-off
of its route found -0.626 ns and -0.258 ns. Two causes were found on run-13's route before the ECO.

The repair had no wire model for the nets that it changed. Its log says so once per repair::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The platform has no wire load model, so every buffer that the repair added and every net of the
ring tree split was timed as a wire without capacitance. A net that the ring tree split made from
a leaf of the ring tree read 0.000 pF of wire in the ECO session, and the port net ring_clk kept
the 0.265 pF of its routed SPEF while it drove only the first port buffer. The ring flops then
looked early, which hid the hold misses on ring_frame, and the repeater chains looked fast, which
hid the setup misses on u_corr1's lag registers.

The ECO also extracted the routed wires with the flow's own rules, while the sign-off uses the
kit's maximum rules at ss and its minimum rules at ff. On the same route (run-13n) the ECO's
first report read -0.05 ns of setup and the sign-off -0.356 ns. With the kit's rules the ECO now
reads what the sign-off read::

   ECO before                  flow's rules      kit's rules (run-14)
   worst slack max             -0.05             -0.35
   tns max                     -0.05             -0.92
   worst slack min             -0.01             +0.05

Fix
---

- flow/eco_extract.tcl runs twice side by side, with the kit's maximum and minimum rules, and
  flow/eco.tcl reads the two SPEFs into the slow and the fast corner.
- flow/eco.tcl estimates parasitics from placement before it reads the SPEFs. The tool estimates no
  single net before it has estimated the whole block once, and then estimates every net that the
  repair changes.
- The ring tree split edits the database directly, which the estimator does not follow (the
  repair stopped on EST-0104). After the split the block is estimated and annotated again, and the
  83 nets that the split touched are estimated from their placement.
- The first level of the ring tree is no longer split. On run-13 its seven copies put 812 fF on
  the root net.
- Each group of the split is seeded at the sink farthest from the seeds before it. The first stage
  of the ring reset synchroniser, 1.5 mm from the other sinks of its branch net, had shared a copy
  placed between them (289 ps at tt on run-13). With estimated split nets on run-13's route, the
  worst ring clock pin at ss fell from 449 to 176 ps.
- The global router no longer follows the repair in its incremental mode. With estimated
  parasitics, the setup repair stopped inside that mode on GRT-0703 (the second start below). The
  ECO now routes the whole block globally again after the repair, once the wires are removed.
- The antenna rounds aim 20% below the ratio limit, and there are up to four.
- The ECO's setup margin is 0.1 ns, against 0.05 ns, for the detours that the placement estimate
  of a repaired net leaves out.

Starts that stopped
-------------------

- Commit 9733e21 (estimates, with the flow's rules): the repair found 174 setup and 330 hold
  endpoints and left +0.13 ns and +0.10 ns. It was stopped in its route once the difference in
  extraction rules was found.
- Commit 7e012a6 (the kit's rules): the setup repair started at -0.359 ns on 369 endpoints and
  stopped at its first move::

     [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Routed ECO
----------

The repair of run-14::

   Ring clock: 31 nets clknet_leaf_*_ring_tree_clk split, 32 buffers added
   Ring clock: 4 nets clknet_2_*_ring_tree_clk split, 10 buffers added
   Ring clock port: 3 buffers over 2091 um
   ECO ring tree nets estimated: 83
   [INFO RSZ-0034] Found 818 slew violations.
   [INFO RSZ-0036] Found 13 capacitance violations.
   [INFO RSZ-0037] Found 134 long wires.
   [INFO RSZ-0039] Resized 496 instances.
   [INFO RSZ-0038] Inserted 382 buffers in 469 nets.
          0* |  ... |   -0.359 |  ... |    369 | u_interp0/step\[2\]$_DFFE_PN0P_/SCE
      final |  ... |    0.118 |  ... |      0 | u_interp0/step\[2\]$_DFFE_PN0P_/SCE
   [INFO RSZ-0046] Found 347 endpoints with hold violations.
          0 |  ... |  -1.077 | -28.855 | u_ring/commit_pending$_SDFF_PN0_/D
      final |  ... |   0.100 |   0.000 | u_ring/commit_coef[20]$_SDFFE_PP0P_/SCD
   [INFO RSZ-0032] Inserted 58 hold buffers.

Run-13's repair, with the wires of its new nets missing, had found 1 setup and 202 hold endpoints.
Its own slew report after the repair still lists place25319/A at 2.91 ns and u_framer/place23842/A
at 2.51 ns (see Slew below). The global route after the repair had no overflow, 6,406,498 um of
wire (pre13: 6,326,851 um).

The full route went from 90,538 violations after the first iteration to 0 after fourteen, in
1 h 10 min with pin access at 14 threads (run-13's ECO: 1 h 37 min, ten iterations, at 10
threads). The antenna rounds found 441 nets (1,422 diodes), then 65 (364), 16 (80) and 4 (16),
and the flow's check after the fourth left none::

   ECO antenna round 1: 441 nets
   ECO antenna round 4: 4 nets
   ECO after: antenna nets 0

The rounds took 1 h 10 min. The new global route gives every net new guides, and the diodes of
the first global route no longer sit where the new routes need them, so the first round found
more nets than run-13's (256). Fill, the final report and GDS followed, 2 h 40 min after make
had started at the ECO. With pre13's 70 minutes to global routing and run-13's 1 h 33 min of
detailed routing, the flow from RTL to GDS is about 5 h 25 min on this machine.

Sign-off
--------

The sign-off command ran at 14 jobs, in 1 h 1 min, and wrote its figures to runs/signoff.csv::

   SIGNOFF FAIL dcr (not signed off): 25 passed; failed: antenna; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Its open and failed items::

   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row dcr:antenna: remove the row
   OPEN  slack        71 of 72 items passed
           fail setup/FUNC_90/ss_100C_1v60: -0.32207 ns (at least 0), u_corr0/operand_meas_real[1]$_DFF_P_/Q to u_corr0/product_sum[0][96]$_DFF_P_/D; 4 of 21900 endpoints miss, by 0.505 ns in all
   OPEN  clocks       21 of 24 items passed
           fail slew/FUNC_90/tt_025C_1v80: 206.61 ps (at most 150), u_avg_b0_ref_i/write_word[23]$_DFF_P_/CLK; 36 of 9564 pins over
   OPEN  electrical   10 of 28 items passed
           fail slew/FUNC_90/ss_100C_1v60: 39 pins over; worst u_framer/place23842/A 2.722 ns (at most 1), GRT_ANTENNA_182/DIODE 2.722 ns (at most 1)
           fail capacitance/FUNC_90/ss_100C_1v60: 5 pins over; worst _8741_/X 448.5 fF (at most 339.7), u_avg_b0_ref_i/u_sram/u_macro/dout0[27] 40.53 fF (at most 27.56)

The antenna check failed only on its pending row, since no net breaks a rule any more. The row is
removed.

.. list-table::
   :header-rows: 1

   * - figure
     - run-13n, without the ECO
     - run-13, with the ECO
     - run-14
   * - antenna nets
     - 236
     - 2
     - 0
   * - FUNC_90 setup at ss
     - -0.356 ns, 3 endpoints
     - -0.626 ns, 7 endpoints
     - -0.322 ns, 4 endpoints, 0.505 ns in all
   * - hold
     - met, +0.048 ns at ff
     - -0.258 ns at tt (ring_frame)
     - met in every mode at every corner
   * - pins over the slew limit at ss, tt, ff
     - 410, 47, 8
     - 27 at ss
     - 39, 8, 7
   * - pins over capacitance at ss
     - 5
     - 3
     - 5
   * - clock pins over 150 ps at tt
     - 625 (ring_clk, up to 1,144.9 ps)
     - 37 (ring_clk, up to 289.3 ps)
     - 36 (up to 206.6 ps, the worst on core_clk)
   * - DRC, LVS, routing
     - clean
     - clean
     - 0 violations (3 of 3), LVS 10 of 10, routing 6 of 6
   * - IR drop, power
     - 0.037%, 132.2 mW
     - not read
     - 0.037% (0.67 mV), 132.5 mW (60.1 mW in the SRAMs, 32.6 mW in the clock network)
   * - hand-off port timing against the models
     - not run
     - not run
     - every port within 20 ps (ring_dout 17 ps; run-11: 50 ps)

The setup miss is run-13n's. Its launch clock still passes clock_trunk_57_line_562_1, now in
1.046 ns, and reaches u_corr0/operand_meas_real[1] at 4.865 ns against 4.070 ns at the capture
flop. The ECO's own report had read -0.35 ns before its repair and +0.118 ns after it, and the
repair made few changes (3 buffers, 5 resized cells). Since the ECO routes every net again, the
clock nets are routed again too, and we have not yet compared the ECO's clock arrivals with the
sign-off's on this path.

The slew and capacitance misses sit nearly all on u_avg_b0_ref_i/write_done, driven by _8741_
(and2_4) west of the southwest SRAM, whose loads sit about 390 um east of it above that SRAM. On
run-13's route the net was 2,133 um long for a span of 396 um: its global route runs down into the
south strip, east under the SRAM and back north through the gap between the two southern SRAMs,
around the band 0 channel's congested west mouth. The ECO's new global route keeps that detour
(about 1,560 um of met1 and 1,780 um of met2 in its guides). The repair cannot see it, because it
sizes and buffers a net by its Steiner tree, so it left the net whole. On run-13 the worst slew was
on net3810 (u_avg_b0_ref_q/wait_data[0]), 2,542 um routed for a span of 437 um, with 4.1 kOhm and
0.50 pF by the kit's maximum rules. Its new global route runs about 530 um, mostly on met3, and it
is no longer among the misses. The clock pin slew misses were not read pin by pin. The worst is
on a core_clk leaf in the same corner of the block.

Own checks
----------

Run in the same clone on the final database, beside the sign-off command:

- hand-off: every view written and read back (14 checks), port timing within 20 ps everywhere
- switch-over on the zero-delay final netlist: A to B 70.734 ns, B to A 66.567 ns, with a reversal
  59.505 and 67.007 ns, after a reset 59.439 and 55.230 ns against 83.334 ns, narrowest pulse
  5.555 ns, 0 samples lost
- four-state reset simulation of the final netlist: 0 of 19 control outputs X
- clock-gating: 36 checks, 4 in each mode and corner, setup at least 8.966 ns, hold at least
  0.416 ns (ff)
- utilization 47.0% of the core, die 3,218.6 x 2,154.2 um (1.494)
- clock report, core_clk (ss, maximum rules, no derates)::

     CLOCK FUNC_90 core_clk sinks 8582 insertion max 4.683 ns (u_avg_b0_ref_i/u_sram/u_macro/clk0) min 4.006 ns (u_framer/stage1_time[0]$_DFFE_PP_/CLK) spread 0.676 ns mean 4.260 ns
     CLASS FUNC_90 slowest mux       0.726 ns, budget  0.700 ns, over by 0.026 ns
     CLASS FUNC_90 slowest trunk     1.418 ns, budget  1.057 ns, over by 0.362 ns
     CLASS FUNC_90 slowest branch    1.419 ns, budget  1.100 ns, over by 0.319 ns
     CLASS FUNC_90 slowest balance   1.119 ns, no budget
     CLOCK FUNC_90 ring_clk sinks 982 insertion max 4.756 ns (u_ring/commit_coef[13]$_SDFFE_PP0P_/CLK) min 3.907 ns (u_ring/u_sync_resets/stage1[0]$_DFF_P_/CLK) spread 0.849 ns mean 4.362 ns

  FUNC_72 reads 4.661 ns and 0.676 ns.

- scan shift simulation of the final netlist: 16 chains, 0 failed, each chain's 597 or 598 flops
  shifted out in order
- scan check: chains, lengths (597 to 598), coverage, ring-to-core hops (0), chain ends, scan
  enable and scan ports pass. Its clock domain item failed at first with all 982 ring flops "on
  neither tree", because it took the cell on the ring_clk port net, now the ECO's first port
  buffer, for the ring tree's root. The check now follows the port net past clock buffers and
  diodes to the cell that ring_clk enters, and then passes on this database (982 flops on the
  ring tree), on the placed and the routed databases before the ECO, and still fails the database
  with a cut chain (check-scan-bad). The fixed check was run from a clone of the later commit on
  run-14's databases.
- floorplan check on the routed database: every item passes but utilization, 47.3% of the core
  against 45% with -1 to +2 points (run-11: 46.7%), after the ECO's 1,882 antenna diodes and its
  buffers. It stays listed as pending.

Not run: a run from an empty build folder. The clock pin slew misses were not read pin by pin.
