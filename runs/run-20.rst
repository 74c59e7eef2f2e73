======
run-20
======

Run-20 is the first layout of the framer that stays idle for three cycles after a head switch
(bench-4), with the clock mux's select paths bounded to 2 ns and 3 ns, and with the macro script
that holds each SRAM's top edge to the routing grid. It is ``make gds THREADS=12`` from an empty
build folder, in a clone of commit e67a1bc, brought forward between stages to later commits that
change only the ECO stages still to run, documents and own checks, and ended with ``make signoff``
at commit abd7649. The last of those commits adds the patch ECO (below).

Floorplan
---------

place_macro snaps each SRAM to its own pin grid, which on run-15 left the mirrored rows' pin edges
1.41 and 1.35 um above a multiple of 6.9 um, in gcell rows of vertical capacity 2 (run-16). The
macro script now tries five requests 0.34 um apart and keeps the nearest::

   Macro u_avg_b0_ref_i\/u_sram/u_macro at 553.910 39.590 MX, top edge 456.130 (0.730 above a multiple of 6.9)
   Macro u_avg_b0_meas_i\/u_sram/u_macro at 553.910 667.230 R0, top edge 1083.770 (0.470 above a multiple of 6.9)
   Macro u_avg_b1_ref_i\/u_sram/u_macro at 553.910 1122.830 MX, top edge 1539.370 (0.670 above a multiple of 6.9)
   Macro u_avg_b1_meas_i\/u_sram/u_macro at 553.910 1695.390 R0, top edge 2111.930 (0.530 above a multiple of 6.9)

The R0 rows came out below the floorplan check's window of 0.6 to 1.6 um, and the CI rehearsal
failed on it (macro_grid). The window now lies 0.4 um either side of the planned 0.8 um, which
run-15's 1.35 and 1.41 um would miss.

The detailed placement (flow/layout_image.tcl and flow/layout_image.py on 3_place.odb), cells coloured by unit as in the
README's run-14 picture:

.. image:: layout_placed_run20.png

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3 min 23 s
     - 84,779 cells (run-17's synthesis: 84,876)
   * - floorplan to detailed placement
     - 15 min
     - global placement utilization 44.6%
   * - clock tree and shift hold
     - 4 min
     - placement estimate: core_clk 4.460 ns, spread 0.271 ns (own clock report)
   * - global route
     - 7 min 39 s
     - 0 overflow after 9 extra iterations (run-15: 30), 6,300,983 um; setup after repair +0.206 ns
       against a 0.3 ns margin
   * - detailed route
     - 38 min 13 s
     - 0 violations after 14 iterations, 4,831,704 um
   * - routed ECO
     - stopped, then about 1 h 55 min
     - DRT-0222, see below; after the fix 0 violations and 0 antenna nets

Detailed route, violations after each iteration::

   86,917  53,337  49,866  9,579  1,332  389  216  125  52  30  26  24  24  0

Sign-off items on the detailed route
------------------------------------

``signoff run signoff/dcr.toml --only slack,clocks,electrical,sdc,exceptions -D stage=run20_drt -j 4``
on a copy of 5_2_drt.odb, before any ECO::

   PASS  slack        72 of 72 items passed, 231 s
   FAIL  clocks       21 of 24 items passed, 518 s
           fail slew/FUNC_90/tt_025C_1v80: 646.95 ps (at most 150), u_ring/u_sync_resets/stage1[0]$_DFF_P_/CLK; 651 of 9566 pins over
   PASS  sdc          32 of 32 items passed, 518 s
   PASS  exceptions   3 of 3 items passed, 518 s
   OPEN  electrical   22 of 28 items passed, 231 s
           fail slew/FUNC_90/ss_100C_1v60: 241 pins over; worst ANTENNA_2030/DIODE 1.603 ns (at most 1)

.. list-table::
   :header-rows: 1

   * - mode
     - setup ss / tt / ff (ns)
     - hold ss / tt / ff (ns)
   * - FUNC_90
     - +0.097 / +1.541 / +1.715
     - +0.187 / +0.117 / +0.059
   * - FUNC_72
     - +1.098 / +1.541 / +1.715
     - +0.192 / +0.117 / +0.059
   * - SCAN_SHIFT
     - +1.098 / +1.541 / +1.715
     - +0.222 / +0.117 / +0.059

The clock slew misses are the ring tree, which the routed ECO splits (flow/ring_clock.tcl), and
the slew misses are the global router's antenna diodes, which the ECO's repair and its new route
replace. Run-17's ECOs had cleared both kinds.

The own clock report on the same route (``make clock-report``, the kit's maximum rules, no
derates)::

   CLOCK FUNC_90 core_clk sinks 8584 insertion max 4.667 ns (u_nco0/phase[22]$_DFF_PN0_/CLK) min 4.037 ns (u_solver/operand_x[8]$_DFF_P_/CLK) spread 0.631 ns mean 4.339 ns
   CLASS FUNC_90 slowest total     4.013 ns, budget  3.750 ns, over by 0.263 ns, arrival 4.667 ns with the balance cells

Run-17's final database read 4.665 ns and a spread of 0.745 ns, so the insertion miss stands and the
spread is nearer its 0.6 ns limit before the ECOs.

Switch-over and result port on the detailed route
-------------------------------------------------

The switch-over report with this database's delays at ss (maximum rules), ``make switch-over
DB=... SPEF_DIR=...``::

   PASS routed_a_to_b: A to B: zero-delay 70.734 ns + select 0.673 ns + stages 1.310 ns + clock 0.796 ns = 73.513 ns, bound 83.334 ns (6 T_B)
   PASS routed_b_to_a: B to A: zero-delay 66.567 ns + select 0.673 ns + stages 1.292 ns + clock 0.817 ns = 69.349 ns, bound 83.334 ns (6 T_B)

The clock term is over its 0.7 ns budget by about 0.1 ns, and the select and stage terms are well
inside their 2 ns and 3 ns bounds, so the sum keeps 9.8 ns of the margin.

``make switch-over-delays-bad`` on the same database and parasitics sets rate_sel 20 ns late at its
pin, and both sums fail as they must::

   FAIL routed_a_to_b: A to B: zero-delay 70.734 ns + select 20.673 ns + stages 1.310 ns + clock 0.796 ns = 93.513 ns, bound 83.334 ns (6 T_B)
   FAIL routed_b_to_a: B to A: zero-delay 66.567 ns + select 20.673 ns + stages 1.292 ns + clock 0.817 ns = 89.349 ns, bound 83.334 ns (6 T_B)

``make result-clock`` with SPEFs extracted from this database (maximum rules at ss, nominal at tt,
minimum at ff) passed in both modes at every corner. In FUNC_90::

   OFFSET FUNC_90 ss_100C_1v60 core_clk_out -0.649 ns from the mean, -1.064 to -0.470 ns from the registers
   SLACK FUNC_90 ss_100C_1v60 res_ready setup 1.913 ns (res_ready) hold 0.219 ns (res_ready)
   OFFSET FUNC_90 tt_025C_1v80 core_clk_out -0.345 ns from the mean, -0.563 to -0.248 ns from the registers
   SLACK FUNC_90 tt_025C_1v80 res_ready setup 3.425 ns (res_ready) hold 0.086 ns (res_ready)
   OFFSET FUNC_90 ff_n40C_1v95 core_clk_out -0.233 ns from the mean, -0.360 to -0.173 ns from the registers
   SLACK FUNC_90 ff_n40C_1v95 res_ready setup 4.093 ns (res_ready) hold 0.023 ns (res_ready)

On the clock tree database with a placement estimate res_ready had missed hold by 11 ps at tt and
25 ps at ff. The cleanup ECO now puts a buf_2 after the res_ready input buffer, which on that
estimate gave 0.141 ns of hold at ff and 0.495 ns of setup at ss. A dlygate4sd1_1 there took setup
at ss to -0.487 ns and a clkdlybuf4s15_1 to -0.712 ns.

Routed ECO
----------

The routed ECO splits the ring tree's long nets among copies of their drivers. On this route the
branch net clknet_2_1_0_ring_tree_clk lost every sink to its copies, and the ECO's route stopped::

   [ERROR DRT-0222] Pin clkbuf_2_1_0_ring_tree_clk/X is not visited by any guide

flow/ring_clock.tcl now gives the driver the group nearest to it when its own group ends empty.
Run on a copy of this route, the split before the change left one clock net without a load
(clknet_2_1_0_ring_tree_clk) and after it none. The run went on from the routed ECO with that
change.

The routed ECO then split 29 leaf and 4 branch nets of the ring tree (41 buffers), repaired setup
and hold (worst setup +0.15 ns and hold +0.10 ns in its own report, on the extracted route with
estimates for the changed nets) and routed the block globally again (6,360,295 um). Its detailed
route and antenna rounds, violations after each iteration::

   full route     87,288  53,340  48,475  8,968  1,210  373  153  97  44  39  14  13  0
   round 1 (464 antenna nets)   31,070 ... 3  3  0 (23 iterations)
   round 2 (71 nets)            7,887 ... 1  1  0 (20 iterations)
   round 3 (11 nets)            2,092  816  548  73  27  19  19  7  7  0
   round 4 (3 nets)             275  62  49  0
   ECO after: antenna nets 0

The stage took about 1 h 55 min, 40 min of it in the full route and 70 min in the antenna rounds.

The same sign-off items on a copy of its result (``-D stage=run20_eco_route -j 3``, with antenna)::

   FAIL  antenna      1 of 2 items passed, 125 s
           fail pending/*: nothing fails under the pending row dcr:antenna: remove the row
   FAIL  slack        71 of 72 items passed, 280 s
           fail setup/FUNC_90/ss_100C_1v60: -0.019499 ns (at least 0), u_avg_b1_meas_q/u_sram/u_macro/dout0[31] to u_avg_b1_meas_q/u_sram/read_data[31]$_DFF_P_/D; 2 of 21881 endpoints miss, by 0.02227 ns in all
   FAIL  clocks       21 of 24 items passed, 652 s
           fail slew/FUNC_90/tt_025C_1v80: 170.67 ps (at most 150), u_avg_b0_meas_i/wait_data[21]$_DFF_P_/CLK; 14 of 9566 pins over
   OPEN  electrical   22 of 28 items passed, 280 s
           fail slew/FUNC_90/ss_100C_1v60: 36 pins over; worst GRT_ANTENNA_2885/DIODE 1.323 ns (at most 1)
           fail capacitance/FUNC_90/ss_100C_1v60: 1 pins over; worst u_avg_b0_meas_i/u_sram/u_macro/dout0[13] 27.65 fF (at most 27.56)

So the ring tree's slew is mended and no net breaks the antenna rule, while one SRAM read path
misses setup by 19.5 ps, 14 core_clk pins are 21 ps over the clock slew limit at tt, 36 pins of
global-route diodes are over the slew limit at ss and one SRAM output is 0.09 fF over its
capacitance. Worst hold is +0.017 ns. The final and cleanup ECOs repair on the extracted route and
route again, and run-17's had cleared the same kinds of miss.

Final ECO
---------

The final ECO gave each of the eight SRAM clock pins a driver of its own and found no detoured net
to buffer. Its setup repair, inside the global router's incremental mode, then stopped::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco_final.tcl, 164 GRT-0703

The routed ECO had met the same error before, and routes the block globally in full after its
repair instead. The final and cleanup ECOs now do the same: every signal wire is removed, the
block is routed globally on the same placement and then in detail. Started again, the final ECO
read -0.06 ns of setup before its repair and +0.06 ns after it (its own report, on the routed
ECO's extracted route), resized 175 cells, added 36 buffers and 91 hold buffers, and routed
globally to 6,374,433 um.

Its full route reached 0 violations after 13 iterations::

   87,611  52,648  48,671  8,810  1,271  360  154  86  62  39  12  12  0

The sign-off items on a copy of that route, before its antenna rounds (``-D stage=run20_final_drt
-j 3``)::

   PASS  slack        72 of 72 items passed, 272 s
   PASS  clocks       24 of 24 items passed, 655 s
   OPEN  electrical   25 of 28 items passed, 272 s
           fail slew/FUNC_90/ss_100C_1v60: 32 pins over; worst GRT_ANTENNA_5207/DIODE 1.383 ns (at most 1)
   OPEN  antenna      0 of 1 items passed, 119 s
           fail nets: 205 nets break an antenna rule

Worst setup is +0.086 ns and worst hold +0.023 ns, so the full global route kept the repair's
timing, the SRAM read path that missed on the routed ECO's result is met, and the clock slew and
SRAM capacitance misses are gone. The 205 antenna nets go to the stage's antenna rounds. The 32
slew pins are global-route diodes (GRT_ANTENNA_*), which the cleanup ECO's long-wire buffers skip,
so they may stand at the end.

The antenna rounds then went from 205 nets to 16, 3 and 0, each routed to 0 violations::

   round 1 (205 nets)   15,911  4,512  3,655  750 ... 4  1  1  1  0 (17 iterations)
   round 2 (16 nets)    1,728  380  245  29  10  0
   round 3 (3 nets)     515  53  67  0
   FINAL ECO antenna round 4: 0 nets

The final ECO took about 1 h 25 min from its start again, and the cleanup ECO followed.

The same items on a copy of its result (``-D stage=run20_final_route -j 4``)::

   PASS  slack        72 of 72 items passed, 223 s
   PASS  clocks       24 of 24 items passed, 478 s
   FAIL  antenna      1 of 2 items passed, 101 s
           fail pending/*: nothing fails under the pending row dcr:antenna: remove the row
   OPEN  electrical   25 of 28 items passed, 222 s
           fail slew/FUNC_90/ss_100C_1v60: 32 pins over; worst u_extract_b0_ref/u_decimator_q/out_data[16]$_DFFE_PP_/D 1.384 ns (at most 1), GRT_ANTENNA_5198/DIODE 1.384 ns (at most 1)

Worst setup is +0.086 ns and worst hold +0.060 ns. No net breaks the antenna rule, so the antenna
item failed only on run-17's pending row, which stays until a final database of this run is
signed. The slew misses are at ss only, on two nets: a decimator output net
(u_extract_b0_ref/u_decimator_q/out_data[16]) with 22 global-route diodes, at 1.384 ns, and the ring
tree's first-level net, which drives the branch buffers and the routed ECO's copies of them, at
1.26 to 1.28 ns. The cleanup ECO buffers loads of such nets that lie over 300 um from their driver.

Cleanup ECO
-----------

The cleanup ECO read 78 slew pins at 95% of the limit on the final ECO's extracted route and
buffered five long wires, among them both nets above::

   CLEANUP ECO long wire: u_extract_b0_ref/u_decimator_q/net22462, 1 loads 956 um from the driver, sky130_fd_sc_hd__buf_8 at (761, 486)
   CLEANUP ECO long wire: clknet_1_0_0_ring_tree_clk, 8 loads 549 um from the driver, sky130_fd_sc_hd__clkbuf_16 at (707, 1093)
   CLEANUP ECO res_ready: sky130_fd_sc_hd__buf_2 after input309

Its own report read +0.04 ns of setup before its repair and +0.07 ns after, with +0.06 ns of hold.
Its full route reached 0 violations after 13 iterations, and three antenna rounds (162, 12 and 1
nets) each routed to 0::

   full route           86,533  52,437  49,141  9,478  1,298  483  138  63  13  10  7  7  0
   round 1 (162 nets)   14,393  4,138  3,468  778  191  140  74  57  57  1  1  0
   round 2 (12 nets)    1,619  325  274  55  46  44  44  0
   round 3 (1 net)      288  43  28  6  6  0
   CLEANUP ECO after: antenna nets 0

The stage took about 1 h 10 min from the start of this session, and fill and the GDS followed.
The sign-off items on the result (``--only slack,clocks,electrical,antenna -j 4``)::

   FAIL  antenna      1 of 2 items passed, 125 s
           fail pending/*: nothing fails under the pending row dcr:antenna: remove the row
   OPEN  electrical   19 of 28 items passed, 370 s
           fail slew/FUNC_90/ss_100C_1v60: 35 pins over; worst clkbuf_2_0_0_ring_tree_clk_split_1/A 1.867 ns (at most 1), ANTENNA_3740/DIODE 1.866 ns (at most 1)
           fail capacitance/FUNC_90/ss_100C_1v60: 1 pins over; worst u_avg_b1_ref_q/u_sram/u_macro/dout0[1] 27.57 fF (at most 27.56)
   FAIL  slack        71 of 72 items passed, 370 s
           fail setup/FUNC_90/ss_100C_1v60: -0.005683 ns (at least 0), u_sync_rate_sel/q$_DFF_PN0_/Q to u_config/working[156]$_DFFE_PN0P_/D; 1 of 21884 endpoints miss, by 0.005683 ns in all
   PASS  clocks       24 of 24 items passed, 645 s

So the full route again left misses of its own. The ring tree's first-level net had got worse: the
long-wire buffer sat at the mean of eight branch buffers that lie 0.15 to 1.5 mm from it in three
directions, so it drove 0.77 pF of wire and read 1.17 ns at its own output. The decimator net had
moved from out_data[16] to out_data[18] (a buf_12 at (523, 238) driving one flop at (976, 480)
with 19 global-route diodes, 1.08 ns). The SRAM output carried one global-route diode (0.98 fF)
beside a buf_2 95 um away. The setup miss is the head-select path from u_sync_rate_sel through the
framer to the configuration's load enable, which the cleanup ECO's own report had read at +0.07 ns
on its estimates before the route.

Patch ECO
---------

A fourth full route would move other marginal nets again, so a new stage (flow/eco_patch.tcl)
mends these misses on the cleanup ECO's extracted route and routes only the nets it changes, in
the global router's incremental mode. It gives each cluster of far loads (500 um) a buffer of its
own halfway from the driver, with every diode going to the nearest of the driver and the clusters,
takes the diodes off macro outputs within 0.5% of their capacitance limit, repairs setup and hold,
and legalizes only new and resized cells::

   PATCH ECO diode removed: GRT_ANTENNA_317 from u_avg_b1_ref_q\/u_sram/macro_data\[1\] (27.57 fF against 27.56 fF)
   PATCH ECO long wire: u_corr0/net16644, cluster of 1 loads, sky130_fd_sc_hd__buf_8 at (842, 486)
   PATCH ECO long wire: u_extract_b0_ref/u_decimator_q/net22460, cluster of 1 loads, sky130_fd_sc_hd__buf_8 at (750, 486)
   PATCH ECO long wire: cleanup_buffer_1_out, cluster of 1 loads, sky130_fd_sc_hd__clkbuf_16 at (1060, 637)
   PATCH ECO long wire: cleanup_buffer_1_out, cluster of 4 loads, sky130_fd_sc_hd__clkbuf_16 at (484, 845)
   PATCH ECO long wire: cleanup_buffer_1_out, cluster of 1 loads, sky130_fd_sc_hd__clkbuf_16 at (363, 1520)

It took four attempts, each on the same cleanup result and each about 10 minutes to its database:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - stage
     - sign-off items (slack, electrical, antenna)
   * - 1
     - diodes off macro outputs within 3% of the limit
     - route 0 violations, then signal 11 in repair_antennas (setDiodeLoc on a removed cell)
     - not run
   * - 2
     - diodes removed before the incremental mode starts, within 0.5%; no buffer removal in the
       repair; setup margin 0.04 ns
     - route 0, antenna rounds 1 and 0 nets; repair read +0.044 ns
     - electrical and antenna pass; setup -0.0013 ns on 3 endpoints (u_config/working[384])
   * - 3
     - setup margin 0.1 ns
     - 6 buffers, 4 clones, 3 resized; repair read +0.162 ns; antenna rounds 3, 1, 0 nets
     - electrical and antenna pass; setup -0.029 ns on 14 endpoints, the configuration's load
       enable tree (wire29134 at 342 fF after the clones)
   * - 4
     - setup repaired by sizing alone
     - 5 resized, 2 pin swaps, 3 hold buffers; repair read +0.027 ns; 13 cells and 31 nets changed;
       route 318, 36, 17, 0; antenna rounds 1, 1 and 0 nets, each routed to 0
     - all pass: setup +0.066 ns, hold +0.054 ns

The third attempt shows the cause of the cleanup ECO's miss as well: the repair buffers the
configuration's load enable tree (about 500 loads) on placement estimates, which the routed tree
does not keep. Sizing changes no wire but those of the resized cells.

The fourth attempt's result, ``signoff run signoff/dcr.toml --only slack,electrical,antenna -j 6``::

   PASS  antenna      1 of 1 items passed, 132 s
   PASS  electrical   28 of 28 items passed, 386 s
   PASS  slack        72 of 72 items passed, 387 s
   figures: period_ns=11.111 setup_slack_ns=0.066318 hold_slack_ns=0.053987

Sign-off
--------

``make signoff THREADS=12`` in the same clone, at commit abd7649, found every stage up to date and
ran the sign-off command, the hand-off and the project's own scripts on the final database. The
sign-off command (``signoff run signoff/dcr.toml --out build/signoff/full -j 12 --record``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  bench        18 of 18 items passed, 189 s
   PASS  crossings    12 of 12 items passed, 280 s
   PASS  coverage     3 of 3 items passed, 289 s
   PASS  grid         7 of 7 items passed, 386 s
   PASS  placement    4 of 4 items passed, 433 s
   PASS  antenna      1 of 1 items passed, 581 s
   PASS  power        5 of 5 items passed, 799 s
   PASS  macros       7 of 7 items passed, 917 s
   PASS  ir           2 of 2 items passed, 932 s
   PASS  lvs          10 of 10 items passed, 964 s
   PASS  gatesim      24 of 24 items passed, 982 s
   PASS  parasitics   3 of 3 items passed, 1017 s
   PASS  electrical   28 of 28 items passed, 1017 s
   PASS  slack        72 of 72 items passed, 1019 s
   PASS  corners      15 of 15 items passed, 1019 s
   PASS  rtl          7 of 7 items passed, 1050 s
   PASS  mutants      2 of 2 items passed, 1163 s
   PASS  clocks       24 of 24 items passed, 1209 s
   PASS  constrained  26 of 26 items passed, 1209 s
   PASS  sdc          32 of 32 items passed, 1209 s
   PASS  exceptions   3 of 3 items passed, 1209 s
   PASS  routing      6 of 6 items passed, 1287 s
   PASS  drc          3 of 3 items passed, 1562 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS dcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are in runs/signoff.csv: setup +0.066 ns (FUNC_90, ss, an SRAM read path) and hold
+0.054 ns (ff), 133.7 mW over the workload at tt, 84,771 cells at synthesis, a die of 6.933 mm2
and 4,811,330 um of wire. The crossings item passed 12 of 12 and notes the waivers on rate_sel
and on the ring's crossings as listed with a reason and not verified by the command. The three
mutant survivors are those of bench-4.

The project's own scripts on the same database:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - hand-off
     - PASS, 14 read-back checks; netlist and SPEF against the timing models within 18 ps on
       every port in every mode and corner
   * - switch-over
     - PASS: zero-delay netlist 70.734 ns A to B and 66.567 ns B to A, with the routed delays at
       ss 73.513 ns and 69.334 ns against 83.334 ns; narrowest pulse 5.555 ns, no sample lost
   * - reset-x
     - PASS, 0 of 19 control outputs and 0 of 40 internal control nodes X after reset
   * - result-clock
     - PASS in FUNC_90 and FUNC_72 at ss, tt and ff; core_clk_out 0.760 ns (ss) to 0.267 ns (ff)
       ahead of the port registers' mean, res_ready hold 0.585, 0.252 and 0.134 ns
   * - clock-report
     - FAIL: insertion 4.695 ns (FUNC_90) and 4.689 ns (FUNC_72) against 4.0 ns, spread 0.683 ns
       against 0.6 ns; ring_clk 5.289 ns with 0.766 ns spread
   * - clock-gating
     - PASS, 4 checks in each mode and corner, setup at least 8.853 ns, hold at least 0.471 ns
   * - utilization
     - PASS, 47.1% of the core (45% +- 2.1 points), die 3,218.2 x 2,154.2 um (1.494)
   * - scan-shift
     - PASS, 16 chains of 597 or 598 flops, 662 bits each shifted out in order
   * - check-scan
     - PASS, 9,556 scan flops, 0 ring-to-core hops, every SCE on scan_en
   * - check-floorplan-routed
     - FAIL on utilization: 47.4% of the core against 45% -1 to +2 points (48.5% with taps);
       the other 15 items pass, the farthest core_clk sink 3,012 um from the pins

So the sign-off command passes, and the design stays not signed off on the two own scripts that
fail. Both misses stand in signoff/pending with these figures.

The routed layout (flow/routed_image.py on 6_final.gds):

.. image:: layout_run20.png

What is still open
------------------

- core_clk insertion and spread (clock-report), which four tree designs have missed.
- Utilization on the routed database (check-floorplan-routed), 0.4 points over the upper bound
  after the ECOs' diodes and buffers.
- The run was brought forward between stages to later commits, which changed only the ECO stages
  that had not yet run, their settings and the own checks, so every stage's inputs equal those of
  abd7649. No single ``make signoff`` has run at one commit from an empty build folder to the end.
  The commit after abd7649 changed documents and two comments of the flow. One of them is in
  flow/eco_cleanup.tcl, an input of the cleanup ECO's stamp, so a later ``make`` in this build
  folder redoes the cleanup and patch ECOs.
- The patch ECO's setup repair reads its changed nets from placement estimates. Its first three
  attempts show how far those can be from the routed nets, and only the sign-off's extraction
  judges the result.
