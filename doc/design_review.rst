===========================
Ferberite-DCR design review
===========================

The plan was reviewed before design work by reviewers who had no part in it and worked from the
requirements and the plan alone. Each finding below has a concrete failing case. R1 to R12 come from
the first round. S1 to S6 come from a second round on the revised plan, because the fix of R1
changed the architecture. Every fix is in "Ferberite-DCR specification" and "Ferberite-DCR
interface". No requirement was eased. P1 to P6 were found later, on the design itself.

Model cases carry a _t12, _t16 or _t24 suffix for the filter length. Bench runs, sign-off checks and own scripts are named by kind.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At 100 m with P = 10,240 the measurement burst lies 591 samples (37 decimated) from the
       reference burst, outside 16 lags of one shared window, so almost every distance posted a
       wrong but valid result
     - serious
     - each channel gets its own window, the offset D goes to the solver, lags -8 to 7 around
       it, one NCO per band from the earlier pre-roll
     - model cases offset_few_*, offset_hundreds_*, offset_thousands_* at both signs, replayed bit for bit by the bench
   * - R2
     - sinks 4.1 mm from the clock pins gave 4.4 ns insertion at ss (mux 0.89 ns, gated leaf
       1.16 ns) against 4.0 ns
     - serious
     - no sink beyond 3.1 mm, column moved west, inverting mux gates within 0.7 ns, gates at
       branch level, budget 3.75 ns
     - CI floorplan check of the largest pin-to-sink distance, own script insertion and skew in
       FUNC_90 and FUNC_72
   * - R3
     - adc hold at ss missed by 2.1 to 3.1 ns on all 24 bits, since the 1.5 ns minimum delay is
       fixed and the tree is 3.7 ns
     - serious
     - about 2.5 ns of delay per bit at ss, hold repaired at ss and ff
     - signoff hold FUNC_90 and FUNC_72 at ss and ff, signoff early on the placed database
   * - R4
     - a ring reset during a commit loaded defaults into the core, and a core reset reloaded
       writes that were never committed
     - serious
     - commit copy written only by a commit, handshake that survives a ring reset, core reset
       asks for the commit copy again
     - bench runs reset_ring_in_commit (each core cycle) and reset_core_in_frame (each ring
       cycle)
   * - R5
     - with N = 8, a new NCO word and N = 4 committed in window 6 mixed two sets, and an equality
       test on the window count could stop results
     - serious
     - shadow set reaches the working set only at an average start, count compare that cannot
       be passed over
     - bench run commit_mid_average (each window and the skip), result within (N+1)P + 10,000
       cycles
   * - R6
     - after a head change an A-head period inside the B range kept lock, so the next average
       used a misplaced window
     - serious
     - synchronised rate_sel in the core, a change restarts the framer, no result from an
       average that spans it
     - model case rate_change, bench run switch
   * - R7
     - 1,024 windows of 24-bit words wrap 32 bits, and one fixed 18-bit slice cannot serve N = 1
       and N = 256
     - serious above N = 256
     - N = 2^k up to 256, operands are bits [23+k:6+k], AVG_LOG2 above 8 refused
     - model cases full_scale_n1 and full_scale_n256, bench run ring_errors
   * - R8
     - closing the extractor gate at the window end flushed stale products into the next output
       0, and at 24 taps the pre-roll was mixed before the NCO cleared
     - minor
     - gates open until the last write, NCO cleared at the earlier pre-roll, pipelines at their
       own
     - model cases window_edges, window_start and window_end at 16 and 24 taps (words 0 and 511)
   * - R9
     - in SCAN_SHIFT the ring tree is 4 ns ahead of the core tree, so a ring-to-core hop missed
       hold by 3.9 ns
     - minor
     - core flops first and ring flops last in every chain
     - signoff hold SCAN_SHIFT at ss and ff, own script scan_stitch (zero ring-to-core hops),
       own script scan_shift
   * - R10
     - 4 x 416.54 + 150 + 60 + 150 = 2,026 um of macros and channels in a 2,028 um core left no
       room and pushed west-east nets through full channels
     - minor
     - channel widths set from the outline, with a south strip
     - CI floorplan check, global route overflow in runs/
   * - R11
     - the switch-over was counted to the enable edge (62.5 ns), while the first full pulse ends
       later, and a third stage gives 101 ns
     - minor
     - exactly two stages, figures restated (now 70.8 ns and 66.7 ns)
     - own script switchover report, RTL and zero-delay netlist, rate_sel just after an old
       clock edge
   * - R12
     - behind a gating cell the timer could trace core_clk latency through the enable flop
     - minor
     - core_clk created with -combinational on the mux output
     - signoff timing, mux output arrival in each mode equals the gate path
   * - S1
     - with P = 16,650 each window start rounded to 16 moves by up to 15 samples between windows,
       so the averaged windows are not coherent
     - serious
     - exact reference start, one rounded offset D held for the whole average
     - model case period_odd
   * - S2
     - at P = 12,288 with an offset near P/2 the next pair's NCO clear falls inside the later
       window (12,288 - 6,144 < 8,192)
     - serious
     - P_MIN = 2 x (8192 + 8 + 120) = 16,640
     - model cases offset_half_pos and offset_half_neg at 24 taps, bench run framer_limits
   * - S3
     - the result receiver had no clock that follows the mux, so in FUNC_72 it could not time
       res_* against either sample clock
     - serious
     - core_clk_out forwarded beside res_*
     - signoff port budgets on res_* in FUNC_90 and FUNC_72 at ss and ff
   * - S4
     - rate_sel 0, 1, 0 within a switch, with A qualified only by stage2 of B, let both stage2
       flops reach 1 and both gates open
     - serious
     - stability rule of 6 smp_b periods, each side qualified by the other side's stage1 and
       stage2
     - bench assertion on the stability rule, own script switchover report with a reversal at
       83.3 ns
   * - S5
     - with N = 1 a commit landing just before the next average start replaced S and K while the
       correlator and solver still ran on the last average
     - serious
     - result set captured at average done
     - model cases commit_constants and commit_n256, bench run commit_mid_average
   * - S6
     - at power-up the commit copy held random bits, and the core, asking for it out of reset,
       could start measuring with them
     - serious
     - commit copy and handshake cleared when both resets are seen low
     - bench run reset_both_min from a random state, own script four-state reset simulation
   * - P1
     - a ring reset asserted inside the setup window of the ring_clk edge that copies a pending
       commit can hand the commit copy a mix of bank bits and defaults, because the bank clears
       asynchronously while the copy samples it on that edge
     - minor
     - the bank, commit pending and the frame shifter whose decode feeds them no longer take the
       asynchronous ring reset. All three clear together two ring_clk edges after the first edge
       that samples ring_rst_n low, through the pin's own synchroniser in the ring, and the status
       synchroniser has no reset, so no ring flop sees the asynchronous reset. A write executed
       before the clearing edge lands whole and is then cleared, a copy on the clearing edge takes
       the whole old bank, and none follows, so every outcome is decided on the one edge at which
       the synchroniser's first stage samples the pin. A commit is now lost when the reset is
       first seen two or more edges before its execute edge, and the interface gives the outcome
       at every ring edge of a commit and of a write.
     - bench run reset_ring_in_commit (a reset first seen at each ring edge from -42 to 7 of a
       commit, one against a waiting commit, and one first seen at each ring edge from -3 to 3 of
       a write of AVG_LOG2 from 2 to 1 with a waiting commit copied on the edge after the write,
       and on the write's edge and the clearing edge; the copy must give N = 4 or N = 2, where a
       mix of the two values would give N = 1 or N = 8),
       model tests of the outcome per ring edge of a commit and of a write with a waiting commit,
       own script copy_inputs (no flop with an asynchronous reset feeds the commit copy, the bank
       or commit_pending). The setup window itself is not simulated, because the bench has no
       delays.
   * - P2
     - with the column ending at x = 1,858 um, the read registers of the northeast macro sit
       3,616 um (x plus y) from the clock pins, past the 3.1 mm that the insertion budget allows
     - serious
     - open: with the clock gates copied into the tiles of their registers and a trunk of its own
       for each group of taps, insertion on the placed tree fell from 5.86 ns to 4.87 ns at a
       spread of 0.30 ns (clock-2); the far-east logic is about 2.8 mm of trunk from the pins and
       the farthest sink 3.36 mm, so 4.0 ns needs the east logic pulled inside the reach; with
       the column at x 554 to 1,985 um and the farthest sink at 3,012 um, run-20's final database
       reads 4.695 ns at a spread of 0.683 ns
     - CI floorplan check item clock_reach (listed as a miss), own script clock report after the
       tree
   * - P3
     - the west logic (extractors, NCOs, framer, ring and configuration, about 0.5 mm2 with scan)
       fills its 0.41 mm wide strip at the placer's density, so the ring, configuration and
       framer land east of the column and their nets cross the band 0 channel, where global
       routing overflows (8,277 after 15 iterations, route-2)
     - serious
     - west strip widened from 13% to 17% of the core width, which left an overflow of 67 in the
       same short global route (route-3); the rest sat at the west mouth of the band 0 channel and
       the pin edge of the southwest SRAM, and cleared once the global router kept every track and
       the clock nets had no spacing rule (route-4); detailed routing still stalls there (7,099
       violations after six iterations at a density of 0.45 and a channel of 218 um, route-5) and
       comes down to 116 after 22 iterations at about ten minutes each (route-6), because the ring,
       configuration and framer share the channel with band 0's logic; routability-driven
       placement and met1 at 0.3 for the global router thin the channel's west mouth by a sixth
       (route-7, judged at global route); with the SRAM top edges held to the routing grid,
       run-20 routed globally with no overflow and in detail to 0 violations in 38 minutes
     - global route overflow and detailed-routing violations in runs/ (run-20)
   * - P4
     - after a head switch the old clock still captures up to two samples that the converter
       launched on the new clock, and the framer judged the last of them. A mixed word above the
       threshold became e_0, so lock and the first result on the new head came one interferogram
       late
     - serious
     - the framer stays idle for three cycles after rate_sel_core changes and arms both detectors
       from sample m + 3 (specification, Period, lock and offset)
     - bench run switch, a word above the threshold over a switch each way (bench-4)
   * - P5
     - the switch-over bound was not held by the constraints: 5 ns from rate_sel and 11.1 ns
       between the mux sides added to the zero-delay 70.8 ns give 86.9 ns
     - serious
     - rate_sel to the first stages bounded to 2 ns and each side's stages to the other side's
       first stage to 3 ns, 76.5 ns in the worst case with the 0.7 ns clock budget
     - sign-off timing of the bounds, own script switch-over report with the database's delays
       at ss (run-20's final database: 73.5 ns A to B, 69.3 ns B to A)
   * - P6
     - the result port was timed from the mean core_clk arrival at its registers, while the
       receiver clocks it with core_clk_out, which leaves the tree earlier; res_ready missed hold
       against core_clk_out at tt and ff (run-20 clock tree database, estimate)
     - minor
     - a buf_2 after the res_ready input buffer in the cleanup ECO
     - own script result clock, FUNC_90 and FUNC_72 at ss, tt and ff (run-20's final database: every
       slack positive, res_ready hold 0.134 ns at ff)
