======
run-15
======

Run-15 is ``make signoff THREADS=14`` in a clean clone of commit 482663e. Its build folder was a
copy of run-14's, whose routed ECO result (``5_2_route.odb``) was renamed by hand to the name that
the flow now gives it (``5_2_eco_route.odb``), and whose fill, final database and GDS were removed.
Every stamp up to the routed ECO's route matched by content, so make started at the final ECO,
which is what this run adds. Three earlier starts of the same run stopped in the final ECO and are
described below.

Cause
-----

Run-14's routed ECO read +0.118 ns of setup after its repair, and the sign-off read -0.322 ns on
the routed result. The repair had read run-13's route, and the ECO then routed the whole block
again from a new global route, so every net that the repair had not changed took new wires too.
Read on run-14's own route, with the kit's rules, the slack agrees with the sign-off's to the two
decimals that the repair's report prints::

   run-14's routed ECO result     sign-off     first report of the final ECO (trial and run-15)
   FUNC_90 setup at ss            -0.322 ns    -0.32 ns
   TNS                            -0.505 ns    -0.51 ns

Three other misses of run-14 come from long wires that the repair could not see or mend:

- u_avg_b0_ref_i/write_done (driver _8741_, and2_4, west of the southwest SRAM; one load about
  390 um east in the band 0 channel) ran 2,494 um for a span of 444 um, down into the south strip,
  east under the SRAM and north through the gap between the southern SRAMs. The repair buffers a
  net by its Steiner tree, so it added nothing. Its pins made 8 of the 39 slew misses at ss (2.72 ns
  against 1 ns) and the worst capacitance miss (448.5 fF against 339.7 fF).
- The 36 clock pins over 150 ps at tt are the flops of three leaf nets of core_clk
  (clknet_2_2__leaf_clock_tap_223_clk 11, clknet_1_1__leaf_clock_tap_224_clk 14,
  clknet_3_7__leaf_clock_tap_212_clk 11), read pin by pin with OpenSTA on run-14's final netlist and
  the sign-off's tt SPEF. Each of them also drives an SRAM's clock pin, which stands on the SRAM's
  west edge about 400 um from the leaf buffer in the channel; those nets ran 649 to 859 um. The
  SRAM clock pins themselves read 0.081 to 0.337 ns there.
- The launch clock of the setup miss passes clock_trunk_57_root_clk, which runs 1,759 um from the
  trunk root near the southwest corner to its first line buffer in the band 0 channel, by the south
  strip and the gap between the southern SRAMs, mostly on met1 and met2: 2,294 Ohm and 0.33 pF by
  the kit's maximum rules (1.30 Ohm/um; met3 would give about 0.16 Ohm/um), while the flow
  estimates clock wires on met3 (the platform's set_wire_rc -clock -layer met3) until they are
  extracted. Other trunk and ring tree nets read 0.8 to 1.5
  Ohm/um in the same way (clock_trunk_54_line_1618_1_clk 1,587 um at 1,921 Ohm,
  clknet_1_1_0_ring_tree_clk 1,791 um at 1,679 Ohm).

Fix
---

A final ECO stage (flow/eco_final.tcl, with flow/eco_final_extract.tcl) now runs between the
routed ECO and fill:

- The routed ECO's result is extracted with the kit's maximum and minimum rules, and the repair
  reads those SPEFs, with placement estimates for the nets it changes.
- Each SRAM clock pin that shares its net with flops gets a copy of the net's driver beside that
  driver, on its input, so the flops' net stays short and the long wire to the SRAM has a driver of
  its own (8 SRAMs).
- A net whose global-route guides are over 2,500 um and over six times its span gets a buf_8
  halfway between its driver and the mean of its loads. On run-14's route that is write_done alone
  (3,581 um of guides for a span of 439 um); no other net had over 2,187 um of guides.
- Slew, capacitance and wire length are repaired with the routed ECO's margins, setup with a margin
  of 0.05 ns and hold with the flow's 0.1 ns.
- The changed nets get new global routes in the router's incremental mode, the other nets keep the
  routed ECO's guides, every signal wire is removed, and the block is routed in full on those
  guides, with the routed ECO's antenna rounds after it.

The trunk nets on met1 and met2 are not changed by this stage. ``set_routing_layers -clock
met3-met4`` before the global route left their guides as they were in a trial on run-14's
repaired database (clock_trunk_57_root_clk: 812 um of met1 and 640 um of met2 guides with and
without it, the same total demand of 676,212), so that lead is open.

Trials on run-14's route
------------------------

Run in run-14's build folder with scripts outside the repository, before this run:

- The same repair, with the changed nets routed alone and every other wire kept: 677 nets changed,
  589 wires removed, the incremental global route rerouted 302 nets. The detailed route then
  stopped on a pin without access point on a net that had kept its wire, and again in a second
  session on the same database::

     [ERROR DRT-1231] Pin u_cordic0/iteration\[0\]$_DFFE_PN0P_/RESET_B does not have access point

  With that net's wire removed too, a second route ran through (15 min with pin access at 12
  threads) and ended with 3,708 violations that 30 iterations did not clear (1,794 met1 shorts,
  764 met3, 628 met2), between the new wires and kept ones. So the final ECO routes the whole block
  on the kept guides instead.
- A repair at global routing (repair_design on global-route parasitics in the router's incremental
  mode, after the ECO's global route) buffered write_done into two nets with 358 um of guides, and
  left every pin within 1 ns of slew at ss but wire29494/A (1.04 ns), the SRAM input pins aside,
  which the flow's view holds to 0.15 ns. It was not carried further.
- ``global_route -grid_origin`` at (0, 610) and (1110, 610) DBU left the congested gcells where they
  were: the rows at the top edges of the mirrored SRAMs (455.4 to 462.3 um and 1,538.7 to
  1,545.6 um), where vertical capacity is 2.

Starts that stopped
-------------------

- Commit 975aec2: insert_buffer, which the detour step used then, stopped the tool on signal 11 in
  dbBlock::makeNewName. The detour buffer is now made by direct database edits (32a2a05).
- Commit 32a2a05 took a detour at four times the span and 1,500 um of guides: it found 33 nets,
  nearly all nets of many loads whose routes are 1.5 to 3.5 times their span (net22029: 2,187 um of
  guides, 393 um routed), and was stopped before its repair (e9d6406 sets six times and 2,500 um).
- Commit e9d6406 was stopped in its extraction to correct a comment in flow/eco_final.tcl
  (482663e).

Final ECO
---------

The stage of run-15, before and after its repair (setup at ss, hold at ff)::

   FINAL ECO before            worst slack max -0.32   tns max -0.51   worst slack min 0.05
   FINAL ECO SRAM clock pins given a driver of their own: 8
   FINAL ECO detour: u_avg_b0_ref_i\/write_done, 3581 um of guides for a span of 439 um, buffer at (733, 455)
   [INFO RSZ-0034] Found 350 slew violations.
   [INFO RSZ-0036] Found 12 capacitance violations.
   [INFO RSZ-0039] Resized 162 instances.
   [INFO RSZ-0038] Inserted 59 buffers in 208 nets.
          0* | ... |   -0.145 | ... |      9 | u_corr1/lag_re\[44\]$_DFFE_PP_/D
      final | ... |    0.050 | ... |      0 | u_corr1/lag_re\[44\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 25 hold buffers.
   FINAL ECO repaired          worst slack max 0.05    tns max 0.00    worst slack min 0.10

After the repair the SPEF view still lists five inputs of ring tree buffers, on nets that the
repair does not touch, and wire29166/A at 1.00 to 1.01 ns of slew at ss. The detailed placement
moved 261 cells (at most 68.5 um), and the incremental global route rerouted 328 nets with no
overflow. The full route started at 92,276 violations after its first iteration (run-14's ECO
route: 90,538).

Route
-----

The full route on the kept guides went from 92,276 violations after its first iteration to 0 after
21 iterations, in 1 h 15 min with pin access at 14 threads (run-14's ECO route: 90,538 and 0 after
14 iterations in 1 h 10 min). The antenna rounds then found 128 nets, where run-14's first round had
found 441; the routed ECO's 1,882 diodes stay in place. The route of the first round ended its 30
iterations with 3 violations left, at the northwest corner of the southwest SRAM (two met1 shorts at
(545.3, 456.0) and a met2 spacing violation against the SRAM at (554.5, 456.2)); its later
iterations took 3 to 5 minutes each on a few violations there. The second round found 15 nets and
its route ended with 4 violations after 30 iterations, the third found 4 nets and its route ended
with 5 violations, and the fourth found 1 net and its route ended with 6 violations. By the times at
which the log reached each round, the four routes took about 65, 32, 22 and 15 minutes (run-14's
first three rounds: 16, 15 and 9 minutes, each ending at 0). The stage then found no antenna net,
and left these six violations in the route, all at the northwest corner of the southwest SRAM::

   FINAL ECO after: antenna nets 0
   Short           u_config/net25868  net25453   (545.26, 456.04) met1
   Short           u_config/net25868  net25404   (545.26, 455.70), (550.32, 455.36), (551.70, 458.08), (548.48, 456.04) met1
   Metal Spacing   u_avg_b0_ref_i/u_sram/u_macro  net22019   (554.53, 456.19) met2

Five of them are shorts between three nets, which the DRC and the LVS check of the sign-off will
see. The final ECO's route took 3 h 30 min in all (13:05 against 09:35 at the start of its
route), and the whole stage about 3 h 45 min from its extraction.

Timing on the route before the antenna rounds
---------------------------------------------

Not the sign-off's: an own OpenROAD session on ``5_2_final_eco_drt.odb`` (the full route, before
the antenna rounds), with the flow's constraints, the kit's maximum rules at the slow corner and
its minimum rules at the fast corner, as the routed ECO reads them (scripts outside the
repository; on run-14's route the same reading gave the sign-off's -0.32 ns and TNS -0.51 ns)::

   OWN15 routed
   worst slack max 0.00
   tns max 0.00
   worst slack min 0.08
   u_corr1/lag_re[44]$_DFFE_PP_/D          13.81   13.81    0.00 (MET)
   u_corr0/product_carry[0][97]$_DFF_P_/D  14.61   14.59    0.02 (MET)
   u_corr0/product_sum[0][96]$_DFF_P_/D    14.48   14.41    0.07 (MET)
   max slew    u_corr0/place23324/A 1.25, GRT_ANTENNA_33/DIODE 1.25,
               u_corr0/place23321/A 1.10, GRT_ANTENNA_3715/DIODE 1.10 (limit 1.00)
   max capacitance  u_avg_b0_ref_i/u_sram/u_macro/dout0[27] 0.05 pF, u_avg_b1_ref_i/u_sram/u_macro/dout0[30] 0.03 pF (limit 0.0276)

So setup at ss came out 0.05 ns below the repair's own figure (+0.05 ns), where run-14's new global
route had cost 0.44 ns, and write_done is off the slew and capacitance lists. The SRAM pins and
the two u_corr0 buffers that run-14's sign-off also listed stay. The ring tree buffer inputs that
the repair's SPEF view had at 1.00 to 1.01 ns are within the limit on the new route.

Clock pin slew at tt on the same database, read the same way as run-14's misses (own session, the
kit's nominal rules, the tt Liberty, FUNC_90's constraints): no flop clock pin is over 150 ps. The
flops of the three leaf nets that carried run-14's 36 misses are within the limit now that the
SRAM clock pins have drivers of their own, and the SRAM clock pins read 0.055 to 0.199 ns (run-14:
0.081 to 0.337 ns). Two clock gate pins are over, as on run-14 (0.28 ns there), which the sign-off
did not count among its 36 pins::

   SLEW clock_gate_120/CLK 0.301054 clock_trunk_54_line_1618_2_clk
   SLEW clock_gate_117/CLK 0.296264 clock_trunk_54_line_1618_2_clk
   SRAMCLK u_avg_b0_ref_i/u_sram/u_macro/clk0 0.142976

The sign-off command's timing reports
-------------------------------------

The sign-off command started at 13:07, and its timing reports were read at landing, before its
verdict (see Sign-off below), as they stood
(``build/signoff/full/timing/MODE/CORNER``: setup.rpt, hold.rpt, max_slew.rpt and
max_capacitance.rpt, and the endpoint slacks in sta.tsv); the SRAM address and mask pins that the
configuration lists under [[timing.macro_pin]] are left out of the slew counts::

   mode         corner          setup       hold       slew pins   capacitance pins
   FUNC_90      ss_100C_1v60    -0.0013     +0.2554    5           2
   FUNC_90      tt_025C_1v80    +2.2681     +0.1430    0           2
   FUNC_90      ff_n40C_1v95    +3.1134     +0.0758    0           1
   FUNC_72      ss_100C_1v60    +1.5157     +0.2769    5           2
   FUNC_72      tt_025C_1v80    +3.5888     +0.1430    0           2
   FUNC_72      ff_n40C_1v95    +4.2284     +0.0758    0           1
   SCAN_SHIFT   ss_100C_1v60    +2.4462     +0.2937    5           2
   SCAN_SHIFT   tt_025C_1v80    +3.7466     +0.1430    0           2
   SCAN_SHIFT   ff_n40C_1v95    +3.4638     +0.0758    0           1

The one setup miss is 1.3 ps, on one endpoint of 21,900::

   slack  max  setup  0  -0.001290  u_corr1/lag_re[44]$_DFFE_PP_/D  u_corr1/chunk[0]$_DFFE_PN0P_/Q

against -0.322 ns on 4 endpoints on run-14. The slew misses at ss are u_corr0/place23324/A
(1.248 ns), u_corr0/place23321/A (1.103 ns), their two diodes and clkbuf_2_1_0_ring_tree_clk_split_1/A
(1.003 ns), against 39 pins on run-14; the capacitance misses are u_avg_b0_ref_i's dout0[27]
(44.9 fF against 27.56 fF) and u_avg_b1_ref_i's dout0[30] (30.9 fF). Hold is met in every mode
at every corner. The command's antenna check had also ended (``Found 0 net violations``, ``Found 0
pin violations``). Its clock checks, DRC, LVS, IR drop and power had not reported at landing.

Own checks on the final database
--------------------------------

Run from the same clone on ``6_final.odb`` once fill and the final report had ended, beside the
sign-off command:

- clock report, core_clk (ss, maximum rules, no derates)::

     CLOCK FUNC_90 core_clk sinks 8582 insertion max 4.672 ns (u_corr0/operand_meas_real[8]$_DFF_P_/CLK) min 3.971 ns (u_cordic1/operand_a[11]$_DFF_P_/CLK) spread 0.700 ns mean 4.257 ns
     SEGMENT trunk root           clock_trunk_57_root                  sky130_fd_sc_hd__clkbuf_16   0.413   0.370   0.782    2.167    1409   0.888
     SEGMENT trunk node           clock_trunk_57_line_562_1            sky130_fd_sc_hd__clkbuf_16   0.630   0.007   0.637    2.803     108   0.068
     SEGMENT branch gate or tap   clock_gate_144                       sky130_fd_sc_hd__sdlclkp_4   0.683   0.004   0.687    4.124     111     0.4
     SEGMENT leaf                 clkbuf_2_3__f_clock_tap_144_clk      sky130_fd_sc_hd__clkbuf_16   0.540   0.007   0.547    4.672     123     0.3
     CLASS FUNC_90 slowest mux       0.725 ns, budget  0.700 ns, over by 0.025 ns
     CLASS FUNC_90 slowest trunk     1.419 ns, budget  0.956 ns, over by 0.463 ns
     CLASS FUNC_90 slowest branch    1.893 ns, budget  1.100 ns, over by 0.793 ns
     CLASS FUNC_90 slowest balance   0.634 ns, no budget
     CLOCK FUNC_90 ring_clk sinks 982 insertion max 4.742 ns (u_ring/commit_coef[125]$_SDFFE_PP0P_/CLK) min 3.893 ns (u_ring/u_sync_resets/stage1[0]$_DFF_P_/CLK) spread 0.848 ns mean 4.332 ns

  FUNC_72 reads 4.651 ns and 0.700 ns. The latest sink is no longer the southwest SRAM's clock pin
  (run-14: 4.683 ns there) but a u_corr0 operand flop behind clock_trunk_57, whose branch is the
  one of run-14's setup miss; the spread grew from 0.676 to 0.700 ns, since the SRAM clock pins now
  arrive earlier.
- utilization 47.1% of the core, die 3,218.6 x 2,154.2 um (1.494)
- scan check: every item passes (982 flops on the ring tree, 16 chains of 597 or 598 flops)
- floorplan check on the routed database: every item passes but utilization, 47.4% of the core
  against 45% with -1 to +2 points (run-14: 47.3%)

Sign-off
--------

The make of run-15 was stopped in the sign-off command when that session ended, after its timing
reports above. In the next session the command was started again on the same build folder from
the same clone (``signoff run signoff/dcr.toml --out build/signoff/full -j 4``, without
``--record``), and it ran to its verdict in 2 h 0 min::

   SIGNOFF FAIL dcr (not signed off): 24 passed; failed: routing, lvs, clocks, record; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

- routing and lvs fail on one short, the five met1 shorts that the final ECO's antenna rounds left
  at the southwest SRAM's northwest corner, merged::

     fail rules/Short/met1: 1 ... net25404 and u_config/net25868 at 548.550 456.110 um
     fail shorts 1 shorts: net25404 [u_avg_b0_ref_i/add_data[23]$_DFF_P_/D (605.82, 499.12)] with u_config/net25868 [u_config/_1926_/A1 (523.94, 458.32)]

  The DRC deck passes (236 rules), since the shorted shapes are legal geometry and the met2
  spacing is against the SRAM, whose inside the deck does not check.
- clocks fails only on its pending row: every clock item passes. Clock pin slew at tt is 139.83 ps
  at most (u_avg_b0_ref_i/write_word[26]), against run-14's 206.6 ps on 36 pins, and port skew is
  0.322 ns on core_clk and 0.406 ns on ring_clk at ss (limits 0.5 and 1.5 ns).
- record fails on two figures that differ from runs/signoff.csv, which holds run-14's
  (setup_slack_ns -0.00129 against -0.32207, excepted_endpoints 10,938 against 10,928), because
  this start did not pass ``--record``.
- slack and electrical stay open with the figures in the table above.
- antenna (0 nets), DRC, IR drop (VDD 0.037%, VSS 0.036%), power (132.7 mW on the workload at tt),
  grid, macros, equivalence, crossings, bench, gate-level simulation, coverage and mutants pass.

The hand-off views were written from run-15's final database and read back (``make -k -j 3
handoff``, 14 read-back checks pass), and the switch-over report on its netlist gives the same
figures as run-14's (A to B 70.734 ns, B to A 66.567 ns, narrowest pulse 5.555 ns, no sample lost).
The own checks that make runs after the sign-off command were run from the same clone on the same
database:

- four-state reset simulation of the final netlist: 0 of 19 control outputs and 0 of 40 internal
  control nodes X after reset;
- scan shift simulation of the routed netlist: 16 chains, 0 failed (152 s);
- clock-gating report: 4 checks in every mode and corner (36), none negative, setup at least
  8.965 ns at ss and hold at least 0.416 ns at ff in each of FUNC_90, FUNC_72 and SCAN_SHIFT.

What this run leaves open:

- The route left six violations, five of them shorts, at the northwest corner of the southwest
  SRAM, where the band 0 channel's west mouth meets the SRAM's pin row, and its iterations there
  are slow. Run-14's route there was clean. The placement, not this stage, decides how crowded
  that corner is; a scripted round that routes those four nets again was not tried.
- The trunk nets stay on met1 and met2 (clock_trunk_57_root_clk at 1.30 Ohm/um on run-14), and
  core_clk insertion (4.672 ns) and spread (0.700 ns) still miss 4.0 and 0.6 ns.
- The two u_corr0 buffers over the slew limit and the SRAM output pins over capacitance came back
  on the new route, after the repair had mended them on the old one.
- flow/eco_final.tcl repeats the routed ECO's cell settings and report (flow/eco.tcl) and its
  antenna rounds (flow/eco_route.tcl), as ``duplicates`` lists. Moving them into one file would
  change the routed ECO's stamps and repeat its 2 h 20 min on the next run that reuses this build
  folder, so it waits for the next change to the routed ECO.
