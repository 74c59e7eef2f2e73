======
run-11
======

Run-11 is the release run: ``make signoff THREADS=10`` in a clean clone of commit 6e5e5ed, with
build/ a link to an empty folder, on a new machine (15 cores of an Intel Xeon at 2.0 GHz, 47 GB)
after the stop that lost run-10's databases. Every stage ran from the committed files at 10 threads,
from synthesis to the sign-off command and the own checks. The CI rehearsal of commit 122c3fe ran
beside it from its 25th to its 74th minute (17 passed, 0 failed).

Stage times
-----------

Each from the stage's log (elapsed time) or from the log files' times where the flow writes none.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 6 min 41 s
   * - floorplan, macros, taps, grid
     - 1 min
   * - global placement (without and with the pins), pins
     - 15 min
   * - resizing
     - 5 min 1 s
   * - detailed placement
     - 1 min 24 s
   * - clock tree
     - 6 min 58 s
   * - shift hold repair
     - 37 s
   * - global routing with its repairs
     - 15 min 30 s
   * - detailed routing
     - 89 min 35 s
   * - routed ECO: extraction and repair
     - 5 min
   * - routed ECO: detailed routing to zero violations
     - about 115 min (05:13 to about 07:08, from the log's times)
   * - routed ECO: first antenna round
     - stopped on signal 11 at 07:13:50; ``make signoff`` ended there with exit status 2 after 4 h 28 min

Placement and global routing
----------------------------

Synthesis gave 85,018 cells (3.011 mm2 with the SRAMs). Resizing after global placement fixed 334
slew and 117 capacitance misses with 761 buffers. The shift hold repair found nothing to do (worst
hold slack 0.088 ns in SCAN_SHIFT). Global routing ended with no overflow after 19 extra iterations,
as run-10 did, with nearly the same demand (668,550 against 667,039)::

   met1            946724        278553           29.42%             0 /  0 /  0
   met2           1245266        224577           18.03%             0 /  0 /  0
   met3            921185        140150           15.21%             0 /  0 /  0
   met4            617103         25270            4.09%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:03:06

Setup was met at global routing without repair (+0.049 ns before hold repair), 69 hold buffers went
in, and antenna repair left 2 nets over the ratio.

Detailed routing
----------------

Detailed routing ended at zero violations after 16 iterations in 89 min 35 s at 10 threads, the
first 20 minutes beside the CI rehearsal (run-10: 48 minutes on the earlier machine; route-8: 62).
Each of the first four iterations took 16 minutes and about 2.5 CPU hours here::

   [INFO DRT-0199]   Number of violations = 89916.
   [INFO DRT-0199]   Number of violations = 55499.
   [INFO DRT-0199]   Number of violations = 49955.
   [INFO DRT-0199]   Number of violations = 9771.
   [INFO DRT-0199]   Number of violations = 1691.

Routed ECO
----------

On the extracted wires the flow's own timing before the ECO read FUNC_90 setup -0.27 ns (TNS
-41.78 ns), hold 0.00 ns and 204 nets over an antenna ratio. The ECO removed the 55 antenna diodes
of ring_clk, split 32 ring tree nets among 71 new buffers, put 4 buffers on the ring_clk port net
(2,839 um), repaired 1,747 slew, 57 capacitance and 117 wire length misses (1,366 cells resized,
488 buffers), then setup (408 endpoints, to +0.056 ns) and hold (111 endpoints, 112 buffers)::

   ECO repaired
   worst slack max 0.06
   tns max 0.00
   worst slack min 0.10

The repair left 311 pins over the slew limit in its own estimate, 104 of them antenna diodes on
nets that the second route changes.

The own clock report on the detailed route before the ECO (FUNC_90, ss, maximum rules) read
core_clk insertion 4.650 ns and spread 0.669 ns (route-8: 5.765 and 1.035 ns). The slowest branch
is u_interp1/previous[5]; 0.768 ns of it is balance cells, which pad branches up to the target that
the tree builder set from placement parasitics.

The ECO's detailed route went from 95,812 violations after the first iteration to 0 after 19,
slower than the main route because iterations 9 to 17 ran on one or two threads on a cluster of
met1 shorts at about (550, 457) um in the band 0 channel, around u_corr0/net16835. Its first antenna
round found 282 nets over a ratio, and the router's antenna repair then stopped::

   ECO antenna round 1: 282 nets
   [INFO GRT-0012] Found 282 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(...)

The step had not written the routed result yet, so the ECO's route was lost and ``make signoff``
stopped before fill, GDS, the hand-off views and the sign-off command. The cause inside the repair
is not found: the same stop came three times in the repair session on run-10 and now in a fresh
session after a clean route. flow/eco_route.tcl now writes 5_2_eco_drt.odb before the antenna
rounds (commit a8be548), which has not been run yet.

The pre-ECO database carried on by hand (run-11 without the ECO)
----------------------------------------------------------------

To have a signed-off figure of this run at all, a clone of the same commit took a copy of the
run's build folder, with the detailed route (5_2_drt.odb) copied to 5_2_route.odb, and ran the
flow's fill, final and GDS steps, the hand-off views, the sign-off command (``--record``, and a
second run with ``--release``) and every own check of ``make signoff`` by hand. Everything below
is that database: the ECO's slew, antenna, ring tree and setup repairs are not in it.

Sign-off run with --record, 8 jobs (signoff 1.6d), SIGNOFF OPEN (25 passed; open: antenna, slack, clocks, electrical), 67 minutes beside the other runs; it wrote runs/signoff.csv. What failed::

   OPEN  antenna      0 of 1 items passed
         fail nets: 204 nets break an antenna rule: u_extract_b1_meas/net19425 on met2 ...
         (ratio 1086.34, at most 400.00), commit_coef[186] on met3 at u_ring/frame[34] (ratio 5766.49)
   OPEN  electrical   9 of 28 items passed
         fail slew/FUNC_90/ss_100C_1v60: 1926 pins over; worst u_corr0/place23662/A 2.478 ns
         fail capacitance/FUNC_90/ss_100C_1v60: 22 pins over; worst u_corr0/product_sum[0][95] 440.9 fF (341.5)
         fail capacitance/FUNC_90/tt_025C_1v80: 15 pins over; worst u_avg_b0_ref_q/u_sram/u_macro/dout0[9] 96.01 fF (27.56)
   OPEN  slack        71 of 72 items passed
         fail setup/FUNC_90/ss_100C_1v60: -0.24445 ns, u_corr1/chunk[0] to u_corr1/lag_re[40]; 50 of 21848 endpoints, 3.209 ns in all
   OPEN  clocks       21 of 24 items passed
         fail slew/FUNC_90/tt_025C_1v80: 252.85 ps (at most 150), u_ring/bank_disp_coef[12]/CLK; 952 of 9566 pins over

Hold passes in every mode at every corner, SCAN_SHIFT included, and FUNC_72 setup passes. lock,
design, size, structure, equiv, bench, coverage, crossings, parasitics, corners, constrained,
exceptions, sdc, grid, gatesim, macros, ir, rtl, routing, mutants, drc, lvs, power, placement and goals passed: DRC 0 violations, LVS clean, IR drop 0.037% (0.67 mV), power 131.4 mW (60.1 mW SRAMs, 31.4 mW clock), 97,792 placed cells, 0.926 mm2 of cells, die 6,935,662 um2.

Worst slack by mode and corner (ns, setup / hold): FUNC_90 ss -0.244 / 0.346, tt 2.482 / 0.117, ff 3.244 / 0.053; FUNC_72 ss 2.035 / 0.372, tt 3.529 / 0.117, ff 4.105 / 0.053; SCAN_SHIFT ss 2.039 / 0.391, tt 3.529 / 0.117, ff 3.672 / 0.053.

Own checks on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report, FUNC_90 (ss, maximum rules, no derates)
     - core_clk insertion 4.650 ns (u_interp1/previous[5]), earliest 3.982 ns, spread 0.669 ns, mean
       4.276 ns: miss of 4.0 and 0.6 ns. ring_clk 3.904 ns, spread 0.499 ns
   * - clock report, FUNC_72
     - insertion 4.625 ns, spread 0.669 ns (miss)
   * - clock report, SCAN_SHIFT
     - core_clk 6.184 ns, scan_clk spread 2.692 ns (reported, not judged)
   * - clock gating
     - 4 checks in each mode and corner, none negative; setup at least 8.750 ns (ss, smp_a), hold at
       least 0.499 ns (ff, smp_b)
   * - utilization
     - 46.7% of the core in cells and macros (45% +- 2.1 points), die 3,219.5 x 2,154.2 um, 1.495
   * - scan shift (netlist, unit flop delay)
     - 16 chains of 597 or 598, each shifted out in order
   * - scan check
     - 9,554 scan flops on 16 chains, 0 ring-to-core hops, no chain ends on a synchroniser's first stage
   * - floorplan check on the routed database
     - passed
   * - switch-over, final netlist
     - A to B 70.734 ns, B to A 66.567 ns, reversed 59.505 and 67.007 ns, after a reset 59.439 and
       55.230 ns, narrowest pulse 5.555 ns, 0 samples lost (the RTL run gives the same figures)
   * - four-state reset, final netlist
     - FAIL: scan_out[0], [2], [3], [4], [9], [13], [14], [15] X after a 300 ns reset of both; control
       state and every other output defined (the RTL passes)
   * - hand-off read-back
     - every view written and read; the port timing comparison fails in FUNC_90 and FUNC_72 on
       ring_dout alone, 50, 40 and 31 ps off in setup at ss, tt and ff (20 ps allowed; route-8: 115,
       89 and 68 ps)

Core clock, slowest branch in FUNC_90 (own clock report)::

   SEGMENT pin                  smp_a                                  0.097    0.097
   SEGMENT clock mux            u_clock_mux/u_gate_a      dlclkp_4     0.358    0.455
   SEGMENT clock mux            u_clock_mux/u_combine     nor2_4       0.091    0.546
   SEGMENT test multiplexer     u_clock_mux/u_test_mux    mux2i_4      0.246    0.792
   SEGMENT tree level           clock_root                clkbuf_16    0.371    1.164
   SEGMENT tree level           clock_column_0            clkbuf_16    0.328    1.491
   SEGMENT trunk root           clock_trunk_7_root        clkbuf_16    0.788    2.279  1400 um, budget 0.882
   SEGMENT trunk node           clock_trunk_7_line_562_1  clkbuf_16    0.804    3.083  1082 um, budget 0.682
   SEGMENT trunk node           clock_trunk_7_line_562_2  clkbuf_16    0.520    3.603   200 um, budget 0.126
   SEGMENT balance cell         clock_pad_22027315        clkdlybuf4s25_1  0.555  4.158
   SEGMENT balance cell         clock_pad_58827683        clkbuf_8     0.214    4.371
   SEGMENT branch gate or tap   clock_gate_23             sdlclkp_4    0.279    4.650  budget 0.4
   CLASS FUNC_90 slowest total     3.882 ns, budget  3.750 ns, over by 0.132 ns, arrival 4.650 ns with the balance cells

Not checked on this database: the ECO's repairs, which are not in it. The --release run on it (4 jobs, beside the --record run and the
own checks, 2 h 4 min) ended::

   SIGNOFF FAIL dcr (not signed off): 26 passed; failed: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults
