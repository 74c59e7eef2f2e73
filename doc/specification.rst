===========================
Ferberite-DCR specification
===========================

Ferberite-DCR is the dual-comb ranging processor of a geodetic distance meter. It is one flat
sky130hd block, top module ``dcr``, in SystemVerilog. It takes two 12-bit converter channels, the
reference arm and the measurement arm, at one sample per core cycle with no stall. Each channel is
mixed down in two optical sub-bands, decimated by 16 and averaged coherently over N interferograms
in eight 512 x 32 SRAMs (sky130_sram_2kbyte_1rw1r_32x512_8). Per band the averaged reference is then
cross-correlated against the averaged measurement, and a solver turns the two bands' group and
phase delays into a distance and a refractive index. Each result leaves as a 64-bit word on a
valid/ready port.

The ports, the register map and everything a host sees at them are given in the document
"Ferberite-DCR interface". This document gives the design behind them, its numerics and its
budgets.


Design
======

The data flow runs from the converter pins in the southwest to the result pins in the east.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - module
     - count
     - function
   * - dcr_adc_capture
     - 1
     - registers adc_ref and adc_meas on core_clk, with no logic ahead of the register
   * - dcr_framer
     - 1
     - finds both centerbursts, measures the period on the reference, locks, and schedules each
       channel's own window and the averages
   * - dcr_nco
     - 2
     - one per band, shared by both channels of the band, 32-bit phase and a quarter-wave table
   * - dcr_extractor
     - 4
     - one per channel and band, a mixer followed by two decimator rails (I and Q)
   * - dcr_decimator
     - 8
     - FILTER_TAPS shared coefficients, decimation by 16, 24-bit output
   * - dcr_averager
     - 8
     - one per macro, adds each decimated word into its SRAM
   * - dcr_correlator
     - 2
     - one complex multiply-accumulate per band, 16 lags of 512 samples
   * - dcr_cordic, dcr_interpolator
     - 2 each
     - magnitude and phase of each lag, then the peak and its fractional position
   * - dcr_solver
     - 1
     - integer orders, distance and index, four iterations
   * - dcr_result_port
     - 1
     - holds the result word for the receiver and counts dropped words
   * - dcr_ring, dcr_config
     - 1 each
     - register ring and bank in ring_clk, the commit copy, and the core's shadow and working sets

FILTER_TAPS is a top-level parameter, 12 by default (see Sizes) and legal from 12 to 24. The
pre-roll is R = max(0, FILTER_TAPS - 16) samples, so R = 0 up to 16 taps and R = 8 at 24. The
design must work at 12, 16 and 24 taps.

We pipeline every unit for the full core clock. There are no multicycle or false paths inside a
clock. A multiplier wider than 12 x 12 is split into registered partial products, and an adder
wider than about 40 bits gets a register stage or a carry split. The only single-cycle loops are
the decimator accumulator with its dump mux and the NCO phase accumulator, each an adder and a mux.
Kit cells appear only inside the wrappers dcr_clock_mux, dcr_ring_clock_mux, dcr_clock_gate,
dcr_sram, dcr_sync and dcr_reset_sync.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 36 20 30

   * - clock
     - source
     - period
     - drives
   * - smp_a
     - pin, head A
     - 11.111 ns (90 MHz)
     - side A of the clock mux
   * - smp_b
     - pin, head B, asynchronous to smp_a
     - 13.889 ns (72 MHz)
     - side B of the clock mux
   * - core_clk
     - mux output, generated from smp_a, smp_b or scan_clk by mode
     - as its source
     - datapath, macros, result port
   * - ring_clk
     - pin, asynchronous to all
     - 50 ns (20 MHz)
     - ring and register bank
   * - scan_clk
     - pin, SCAN_SHIFT only
     - 40 ns (25 MHz)
     - every scan flop through both test muxes

There are three modes on one layout:

- FUNC_90, core_clk from smp_a.
- FUNC_72, core_clk from smp_b.
- SCAN_SHIFT, test_mode = 1 and scan_en = 1, core_clk and the ring tree from scan_clk.

All three are timed at ss_100C_1v60 and ff_n40C_1v95 with 5% OCV, a setup uncertainty of 3% of
each period and a hold uncertainty of 50 ps. Both sample clocks run all the time, so both are
defined in every mode. The deselected one is stopped at its gate output in the constraints rather
than by case analysis, so the gating checks of both sides stay timed in every mode. core_clk is
created with ``-combinational`` on the mux output, so its latency is never traced through the
enable flops.

Clock mux
---------

dcr_clock_mux is the usual glitch-free mux, built from kit cells and placed beside the clock pins.

- Side a is selected by sel_a = NOT rate_sel, side b by sel_b = rate_sel.
- Each side X has two rising-edge flops on its own clock, stage1 and stage2. stage1 takes
  go_X = sel_X AND NOT busy_other, where busy_other is stage1 OR stage2 of the other side.
- stage2 drives the enable of a latch clock gate (sky130_fd_sc_hd__dlclkp_4). The latch is
  transparent while its clock is low, so the enable of GCLK_X only changes in the low phase.
- A nor2 combines GCLK_a and GCLK_b, and an inverting mux2i selects scan_clk when test_mode = 1.
  scan_clk passes an inverter first, so core_clk keeps its polarity in test. The mux output net
  is core_clk. The gates, the nor2 and the mux2i are drive-4 cells.
- The instances are u_gate_a, u_gate_b, u_combine and u_test_mux, because the constraints refer to
  them by name.
- Each side's stages are cleared while that side's own synchronised copy of rst_n is low.

The path from a clock pin through the mux to the root must stay within 0.7 ns at ss. An AND-OR
built from and2, or2 and mux2 measured 0.89 ns, which is why the combining gates are inverting.

The ring tree has its own test mux, dcr_ring_clock_mux (a kit mux2, u_test_mux), which selects
ring_clk or scan_clk by test_mode. rate_sel never reaches the ring, so a ring reset never switches
the core clock.

Switch-over
-----------

The switch-over time runs from the edge of rate_sel to the end of the first full pulse of the new
clock at the mux output. The bound is six periods of the slower clock, 6 T_B = 83.3 ns. We take
T_A = 11.111 ns and T_B = 13.889 ns and follow a switch from A to B in the worst phase.

- rate_sel rises just after a rising edge of smp_a. stage1_a takes 0 at T_A and stage2_a at 2 T_A.
- The A latch is closed during the high phase that starts at 2 T_A, so the last A pulse is that
  whole high phase and ends at 2.5 T_A.
- busy_a falls at 2 T_A. In the worst case smp_b has just risen, so stage1_b takes 1 at
  2 T_A + T_B and stage2_b at 2 T_A + 2 T_B.
- The B latch passes the enable in the following low phase. The first B pulse runs from
  2 T_A + 3 T_B to 2 T_A + 3.5 T_B.

This gives:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - switch
     - worst case
     - margin to 83.3 ns
   * - A to B
     - 2 T_A + 3.5 T_B = 22.2 + 48.6 = 70.8 ns
     - 12.5 ns
   * - B to A
     - 2 T_B + 3.5 T_A = 27.8 + 38.9 = 66.7 ns
     - 16.7 ns
   * - A to B with a third stage
     - 3 T_A + 4.5 T_B = 95.8 ns
     - fails by 12.5 ns

Three delays add one for one to these figures: rate_sel from its pin to each first stage, one
side's stages through go to the other side's first stage, and the clock path from a pin to the mux
output. The constraints bound the first two to 2 ns and 3 ns, and the third is budgeted at 0.7 ns,
so a switch takes at most 70.8 + 5.7 = 76.5 ns from A to B and 72.4 ns from B to A. The switch-over
report adds the routed worst delays of these paths at ss to its zero-delay figures. Each side has
exactly two synchroniser stages. During a switch the core clock stops low for at most
3 T_B - 0.5 T_A = 36.1 ns (A to B) or 3 T_A - 0.5 T_B = 26.4 ns (B to A), and for at least
2 T_B - 0.5 T_A = 22.2 ns or 2 T_A - 0.5 T_B = 15.3 ns. Every pulse at the output is a whole high
phase of one input, so the narrowest is T_A / 2 = 5.6 ns. The measured figures come from the
switch-over report in runs/.

Select rule
-----------

rate_sel must stay stable for at least 6 T_B = 83.3 ns after each change, and from at least 100 ns
before rst_n rises until core_clk runs. The testbench asserts this rule.

Because a switch completes within 76.5 ns, a change that is held for 83.3 ns has finished before
the next one starts. Qualifying each side by the other side's whole synchroniser, and not only by
its stage2, keeps both gates closed when rate_sel reverses after the new side's stage1 has already
taken 1. The rule is still needed because two stage1 flops that sample within the same few hundred
picoseconds can both take 1.

After rst_n rises, each side's reset synchroniser releases at its second edge, stage1 and stage2
follow at the third and fourth, and the latch opens in the next low phase. The first core_clk pulse
therefore starts at most 5 T after rst_n rises (55.6 ns in FUNC_90, 69.4 ns in FUNC_72). The core
reset is released at the second core_clk edge, at most 6 T (83.3 ns) after rst_n, and the edge after
that is the first at which the core acts.

The synchronised select is also brought into core_clk by a dcr_sync (rate_sel_core). A change of it
restarts the framer, as given under Period, lock and offset below.


Resets
======

rst_n asserts asynchronously and is released through a two-flop dcr_reset_sync in each clock
domain that it clears. ring_rst_n drives no asynchronous reset. The ring sees it only through a
two-flop dcr_sync and clears on ring_clk edges.

.. list-table::
   :header-rows: 1
   :widths: 13 30 15 12 30

   * - reset
     - clears
     - released in
     - minimum low
     - the other domain sees
   * - rst_n
     - the core_clk domain and both mux sides, so core_clk stops low
     - smp_a, smp_b, then core_clk
     - 100 ns
     - the ring reads STATUS with core in reset, not locked and not configured, after its
       synchroniser. A transfer in flight completes or is offered again after the release.
   * - ring_rst_n
     - the frame register, the register bank and commit pending, together on a ring_clk edge
       (below). Not the status synchroniser, the commit copy, offer or the ring-side
       synchronisers of ack and need.
     - ring_clk
     - 100 ns
     - nothing. The core keeps its shadow and working sets, and a transfer in flight completes.
   * - both together
     - also the commit copy and its handshake, to their defaults, by a synchronous clear in
       ring_clk
     - as above
     - 300 ns
     - the core loads the default set at its next release, with measuring disabled

The lengths are derived as follows.

- rst_n alone clears by its asynchronous assertion, and core_clk stops within half a period. We ask
  for 100 ns, two ring periods, so that the ring's synchroniser samples the reset at least once and
  STATUS shows it.
- ring_rst_n alone acts through the pin's two-flop synchroniser in the ring, so the 100 ns (two
  ring periods) must hold the pin low at an edge with setup met, and two periods always contain
  one. ring_clk must run during this reset.
- Both low must be seen inside the ring domain. Each reset reaches ring_clk through a two-flop
  synchroniser and is seen low within three ring edges (150 ns). The clear acts at the next edge,
  within 200 ns. The 300 ns leave two ring periods of margin. ring_clk must run during this
  reset.

Nothing in the ring sees the asynchronous ring reset. The first ring_clk edge that samples
ring_rst_n low sets the first stage of the pin's synchroniser, and the frame register, the register
bank and commit pending clear together two edges later. Until that clearing edge the ring shifts
and executes as usual, so a write executed before it lands whole and is then cleared, and a COMMIT
executed before it sets commit pending. A copy into the commit copy on the clearing edge still
samples the old bank and commit pending, so it takes the whole old bank, and no copy follows it.
Each outcome is thus decided on one ring_clk edge. The status synchroniser has no reset, so STATUS
always follows the core. The outcome of a ring reset at each ring edge of a commit and of a write
is given in "Ferberite-DCR interface", section Ring reset.

A single reset never clears the commit copy. The commit copy has no other reset, so at power-up
both resets must be low together for 300 ns. No port accepts a transfer while the logic behind it
is in reset. The outcomes at the ports are listed in "Ferberite-DCR interface", section Where
requests meet.

When rst_n asserts during a low phase of the selected clock, the clock gate's latch may see its
enable fall close to the next rising edge, and the last core_clk pulse can then be short. Every
core register that this pulse could disturb is cleared by the same reset.


Configuration path
==================

Configuration passes through five copies, each in one clock domain.

- The register bank holds the RW registers in ring_clk. Ring writes go here, ring reads come from
  here, and a ring reset returns it to its defaults.
- The commit copy C holds the last committed bank in ring_clk. Only a commit writes it, and only
  the both-low rule clears it.
- The shadow set holds C in core_clk after a transfer. A core reset returns it to its defaults and
  clears ``configured``.
- The working set feeds the datapath in core_clk. It is loaded from the shadow at the event that
  starts an average, and on every cycle while the framer is not locked.
- The result set holds k, K0, K1, S, A, R0 and D for the back end. It is captured from the working
  set when an average is done and is used until that average's result is posted.

C crosses to the shadow by a four-phase handshake on two levels, offer in ring_clk and ack in
core_clk. Each side sees the other's level through a dcr_sync (offer_sync, ack_sync, need_sync).
offer_sync is cleared by the core reset, so an offer that stands through a core reset is loaded at
the fifth core_clk edge after core_clk restarts.

- need (core_clk) is 1 from the core reset until a load completes, so C is offered while the core
  is held in reset.
- A COMMIT write sets commit_pending, which a ring reset clears two edges after the first edge
  that sees it.
- When offer = 0, ack_sync = 0 and either commit_pending or need_sync is 1, the ring raises offer.
  If commit_pending is set, C takes the bank on the same edge and commit_pending clears. If only
  need_sync is set, C is offered as it stands.
- When offer_sync = 1 and ack = 0, the core loads the whole of C into the shadow and sets ack,
  clears need and sets configured.
- When offer = 1 and ack_sync = 1, the ring clears offer. When offer_sync = 0 and ack = 1, the core
  clears ack.

C changes only while offer = 0 and ack_sync = 0, so it is steady whenever the core can sample it.
offer_sync rises at least one full core_clk period after offer, so the C-to-shadow bus is bounded
in the constraints by a maximum delay of one core_clk period (11.1 ns). A transfer takes about six
ring cycles (300 ns) from the copy to the return of the handshake to idle.

The core does not measure until configured = 1 and the working enable is 1. A commit in
mid-average reaches the working set at the next average start, so no result mixes two
configurations. The result set keeps the back end on its own average's constants while the next
average already runs on a new working set. The host-visible rules for commits, and what happens
when a commit meets a write, a reset or an average start, are given in "Ferberite-DCR interface".


Front end
=========

All front-end arithmetic is integer and must match bit for bit between the reference model and the
RTL. We write ``>>>`` for an arithmetic right shift (a floor), ``>>`` for a shift of a non-negative
value, and ``sext32`` for sign extension to 32 bits. Registers named in capitals are the
working-set fields of the register map.

Capture and sample index
------------------------

adc_ref and adc_meas are registered once on core_clk as 12-bit two's complement values x_ref[n] and
x_meas[n]. The sample index n counts core cycles from the core reset release, with sample n at the
capture register output in cycle n. Only differences of n enter any result. Samples are ignored
while the core is in reset.

Detection
---------

Each channel c has its own detector with threshold THR_c (THRESH_REF or THRESH_MEAS).

::

   |x| = (x < 0) ? -x : x                      so |-2048| = 2048
   trigger at n  if armed and |x[n]| >= THR_c  the event time is n
   after a trigger at n, disarmed for n+1 .. n+8191, armed again at n+8192

A detector is armed when the core leaves reset and again when the framer restarts.

Period, lock and offset
-----------------------

The limits are P_MIN = 16640 and P_MAX = 1048576 (2^20) samples, with a tolerance of 4 samples.
Reference events are numbered e_0, e_1, ... from the last restart.

- At each reference event e_k with k >= 1 the period is p_k = e_k - e_(k-1). It is good if
  P_MIN <= p_k <= P_MAX and at least one measurement event fell in (e_(k-1), e_k].
- Lock is gained at e_k when p_k and p_(k-1) are both good and ``|p_k - p_(k-1)| <= 4``.
- While locked, every event needs p_k good and ``|p_k - p_(k-1)| <= 4``, or lock is lost at that event.
- While locked, lock is also lost at sample e_k + p_k + 5 if no reference event occurred in
  e_k + 1 .. e_k + p_k + 4.

The framer restarts when lock is lost, when rate_sel_core changes, and while the working enable is
0 or configured is 0, whether it was locked or not. A restart at sample n clears the event history
(the next reference event is e_0), arms both detectors from sample n + 1 and abandons the average in
progress, which then gives no result.

A change of rate_sel_core restarts the framer at three samples in a row: m, the sample decided in
the first cycle that sees the change, and m + 1 and m + 2. Both detectors are therefore armed from
sample m + 3. The old clock can still capture samples up to m + 2 after the converter has moved to
the new head, so those samples have no timing relation to the capture registers and are never
judged. This holds while rate_sel reaches the mux's first stages within T - L of the old clock's
edge (L the core_clk insertion delay), which the 2 ns bound in the constraints ensures. Lock on the
new head then comes at its third centerburst, as after any restart.

The offset between the channels is taken at a reference event e_k, with m the latest measurement
event in (e_(k-1), e_k]:

::

   d = m - e_k
   if d < -(p_k >> 1) then d = d + p_k
   D = ((d + 8) >>> 4) << 4

D is the offset rounded to a multiple of 16, ties upward. It is taken at the event that schedules
window 0 of an average and held for all N windows of that average. With p_k <= 2^20 we have
-524288 <= D <= 524288, so D needs 21 bits signed.

Windows and averages
--------------------

Each reference event while locked, including the one at which lock is gained, predicts the next
centerburst at e_k + p_k. The events of a locked run schedule windows in a fixed sequence.

- The event at which lock is gained schedules window 0 of the first average.
- Each following event schedules the next window, up to window N - 1, where N = 2^k and
  k = AVG_LOG2.
- The event after window N - 1 schedules nothing, so one interferogram is skipped.
- The event after the skip schedules window 0 of the next average.

An average starts at the event that schedules its window 0. The working set is loaded from the
shadow at that event, and every quantity of the average, window 0 included, comes from the loaded
set. The framer computes the window 0 start one cycle after the event to read the loaded value.

For a window scheduled at e_k:

::

   s_ref  = e_k + p_k - WINDOW_OFFSET
   s_meas = s_ref + D
   E      = min(s_ref, s_meas)

Each window holds samples s .. s + 8191 of its own channel, and its pre-roll is s - R .. s - 1.
The reference start is exact and only the offset is rounded, so the windows of an average stay
coherent when P is not a multiple of 16. A window whose last write has not happened when lock is
lost is abandoned with its average.

NCO
---

Each band b has one NCO, shared by both channels of the band, with F_b = NCO_FREQ0 or NCO_FREQ1.
For the window pair scheduled at e_k the phase is

::

   phase(n) = ((n - (E - R)) * F_b) mod 2^32      for n from E - R to the later window's last sample

so the phase of sample E - R is 0 and the mixing phase of both channels is one function of sample
time. Sine and cosine come from a 256-entry table of 15-bit unsigned values:

::

   S[i] = round(32767 * sin((2i + 1) * pi / 1024)),  i = 0 .. 255   (S[0] = 101, S[255] = 32767)

No entry lies within 0.004 of a rounding tie. The RTL table rtl/dcr_sine_table.sv is generated by
model/sine_table.py and says so in its header. With q = phase[31:30] and i = phase[29:22] the
16-bit signed outputs are:

.. list-table::
   :header-rows: 1

   * - q
     - sin
     - cos
   * - 0
     - S[i]
     - S[255-i]
   * - 1
     - S[255-i]
     - -S[i]
   * - 2
     - -S[i]
     - -S[255-i]
   * - 3
     - -S[255-i]
     - S[i]

Mixer
-----

Per channel and band, with x the 12-bit sample and cos, sin the 16-bit NCO outputs:

::

   pi = x * cos
   pq = x * sin
   yI = (pi + 512) >>> 10
   yQ = ((-pq) + 512) >>> 10

The results are 18-bit signed. Because ``|x| <= 2048`` and ``|cos|, |sin| <= 32767``, we have
``|pi|, |pq| <= 67,106,816 < 2^26`` and ``|y| <= 65,534``.

Decimator
---------

Each rail (channel, band, I or Q) filters y with the T = FILTER_TAPS coefficients h[0 .. T-1] of the
working set (COEF, 16-bit signed). Output m = 0 .. 511 of a window starting at s is

::

   z_m = sum over j = 0 .. T-1 of h[j] * y[s + 16m + 15 - j]      40-bit accumulator
   o_m = (z_m + 8192) >>> 14                                       24-bit signed

Every index is at least s - R. The sum is bounded by 24 x 32768 x 65534 < 2^36, so ``|o_m| <= 3,145,632 < 2^22`` and neither value can overflow. A rail has ceil(T/16) multiply-accumulates, each a pipelined
multiplier and an accumulator with a dump mux. Its pipeline is cleared at the start of its own
pre-roll, and its clock gate stays open until the last output of its window is written.

Averager
--------

One averager serves each macro, eight in all (band x channel x rail). Window j of an average
(j = 0 .. N-1) updates word m as

::

   j = 0:  M[m] = sext32(o_m)
   j > 0:  M[m] = M[m] + sext32(o_m)          32-bit two's complement

With N <= 256, ``|M| <= 256 x 3,145,632 < 2^30``, so the sum never wraps. The macros are
``u_avg_b{b}_{ref|meas}_{i|q}/u_sram/u_macro`` under dcr.


Back end
========

The back end starts when both windows of window N - 1 have written their last word ("average
done"). At that moment it captures the result set (k, K0, K1, S, A and R0 of the average's working
set, and its D) and uses nothing else until the result is posted. All divisions truncate toward
zero, and every divisor is positive.

Correlator
----------

Per band b, the operands are 18-bit signed slices of the averaged words, with k = log2 N:

::

   a[n]  = ref_I[n][23+k:6+k]  + j ref_Q[n][23+k:6+k]
   bm[n] = meas_I[n][23+k:6+k] + j meas_Q[n][23+k:6+k]

   for L = -8 .. 7:
     C[L]  = sum over n = 0 .. 511 of bm[(n + L) mod 512] * conj(a[n])
     C_re  = sum(bm_re * a_re + bm_im * a_im)                      48-bit signed
     C_im  = sum(bm_im * a_re - bm_re * a_im)                      48-bit signed

Since ``|M| < 2^(k+22)``, the slice keeps the sign bit and never wraps. Each band has one complex
multiply-accumulate, which reads its four macros 512 times per lag for 16 lags, pipelined across
lags. The reference macros are read at n and the measurement macros at (n + L) mod 512.

CORDIC
------

A vectoring CORDIC per band runs on each lag with 52-bit signed X and Y and a 24-bit angle in turns.

::

   X = C_re, Y = C_im (sign-extended)
   if X < 0:  X = -X, Y = -Y, theta = 2^23    else theta = 0
   for i = 0 .. 23 (both updates use the old X and Y):
     if Y >= 0:  X, Y = X + (Y >>> i), Y - (X >>> i);  theta = theta + ATAN[i]
     else:       X, Y = X - (Y >>> i), Y + (X >>> i);  theta = theta - ATAN[i]
   mag[L] = X (unsigned, gain included),  phase[L] = theta mod 2^24

   ATAN = [2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430, 5215,
           2608, 1304, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
        = round(atan(2^-i) / (2 pi) * 2^24)

X stays non-negative, and with the gain of about 1.65 it stays below 2^49.

Peak and interpolation
----------------------

Per band, p is the lag with the largest mag, the lowest L on a tie.

::

   if p = -8 or p = 7:  f = 0
   else:
     a = mag[p-1], b = mag[p], c = mag[p+1]
     num = a - c
     den = 2 * (a - 2b + c)                   (den <= 0)
     if den = 0:  f = 0
     else:        Q = floor(|num| * 65536 / |den|);  f = (num > 0) ? -Q : Q

   G_b   = (D/16 + p) * 65536 + f             group delay, Q.16 decimated samples
   phi_b = phase[p]                           phase, 24-bit turns

D/16 is exact. Since b is the largest and the tie rule makes a < b, f lies in -32767 .. 32768, and
G_b needs 33 bits signed.

Solver
------

The solver is sequential, with one pipelined multiplier and one iterative divider. K_b, S, A and R0
are the result set's PHASE_PERIOD0/1, DIST_SCALE, DISP_COEF and REFRACT_INIT, all unsigned 32-bit.

::

   1. for b in 0, 1:
        q_b = trunc(G_b * 65536 / K_b)
        M_b = (q_b - (phi_b >> 8) + 32768) >>> 16
        T_b = M_b * K_b + ((phi_b * K_b) >> 24)                          Q.16
   2. OPL  = clamp((S * T_0) >>> 16, -2^47, 2^47 - 1)
      DOPL = clamp((S * (T_1 - T_0)) >>> 16, -2^31, 2^31 - 1)
   3. r = R0, then four times:
        L = trunc(OPL * 2^32 / (2^32 + r))
        r = (L > 0) ? clamp(trunc(A * DOPL * 65536 / L), 0, 2^32 - 1) : 0
   4. L_out = clamp(L, -2^39, 2^39 - 1),  r_out = min(r, 2^24 - 1)

M_b is the band's integer order, the group delay rounded against the phase. The result word packs
L_out and r_out as given in "Ferberite-DCR interface", section Result word.

Word widths
-----------

The widths below follow from the bounds above. The RTL may not use less.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - quantity
     - bound
     - width
   * - y (mixer output)
     - 65,534
     - 18 bits signed
   * - z, o
     - < 2^36, < 2^22
     - 40, 24 bits signed
   * - M (averaged word)
     - < 2^30
     - 32 bits signed
   * - D
     - 524,288
     - 21 bits signed
   * - C_re, C_im
     - < 2^44
     - 48 bits signed
   * - mag
     - < 2^49
     - 52 bits (CORDIC width)
   * - G_b, q_b
     - < 2^32
     - 33 bits signed
   * - M_b
     - < 2^16 + 1
     - 17 bits signed
   * - T_b
     - < 2^48 + 2^32
     - 50 bits signed
   * - divider dividends
     - < 2^80
     - 80 bits signed


Processing budget and minimum period
====================================

Minimum period
--------------

For one scheduling event, the band's NCO and the extractors work from the earlier pre-roll E - R to
the last averaged write of the later window. That span is ``|D| + R + 8192`` samples plus the drain,
the pipeline from the later window's last sample to its last averaged write. The next pair's NCO
clear and the next average's working-set load must both come after this span. The next pair starts
at least P - 4 samples after this one, because the period may step by the tolerance. With ``|D|`` up to
P/2 this gives

::

   P_MIN = 2 x (8192 + R + 120) = 2 x (8192 + 8 + 120) = 16,640

where the 120 cycles hold the drain and the period step. At P = 16,640 the offset is at most
exactly P/2 = 8,320, which is a multiple of 16, so the rounding of D adds nothing. The drain must
therefore not exceed 120 - 4 = 116 cycles at 24 taps (124 at 16 taps). The planned pipeline needs
about 40.

The old minimum of 12,288 samples let the next pair's NCO clear fall inside the later window, since
12,288 - 6,144 is less than 8,192. The derivation assumes that the period stays within the tolerance
of its value at the average start, as it does for a locked comb pair. The lock rule only bounds
the step between neighbouring periods.

Correlation time
----------------

The correlation reads the macros for about 8,210 cycles after average done and must end before the
first write of the next average. That write comes two periods after window N - 1 started, at the
earlier pre-roll of the next window 0. The gap is at least

::

   2P - |D| - 8192 - R - drain >= 33,280 - 8,320 - 8,192 - 8 - 116 = 16,644 cycles

at P_MIN, about twice what the correlation needs.

Result latency
--------------

A result must be posted within 10,000 core cycles of the last windowed sample, which is the later
window's last sample of window N - 1.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles
   * - last decimator output and its averaged write
     - 40
   * - correlation, 16 lags x 512 reads, pipelined across lags
     - 8,210
   * - CORDIC of the last lag, peak, interpolation divide
     - 120
   * - solver, four iterations
     - 1,000
   * - result register
     - 5
   * - total
     - 9,375

This leaves 625 cycles of margin. The bench prints the measured latency of every result, and the
largest is recorded in runs/. Results come at most once per average, which is N + 1 periods or at
least 33,280 cycles apart.


Clock gating
============

dcr_clock_gate wraps sky130_fd_sc_hd__sdlclkp_4, with GATE = enable and SCE = scan_en, so every
gate is open during scan shift. The gates sit at branch level, each driving a subtree.

- Each extractor's gate is open from the start of its pre-roll until the last output of its window
  is written.
- The correlators, CORDICs, interpolators and solver share a gate that is open from average done
  until the result is posted.


Sizes
=====

The design has 84,000 cells at FILTER_TAPS 12 after the flow's synthesis (taps-12), which are
83,992 standard cells and the eight SRAMs. The plan had estimated about 38,000. The table gives
the cells of each unit beside the plan's estimate.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - unit
     - plan (cells)
     - taps-12 (cells)
   * - 4 extractors (mixers, 8 decimator rails)
     - 10,000
     - 36,357
   * - 2 NCOs with sine tables
     - 4,300
     - 3,799
   * - coefficients and their multiplexers
     - 600
     - in the extractors and the ring
   * - 8 averagers and read registers
     - 1,600
     - 5,406
   * - 2 correlators
     - 8,600
     - 19,210
   * - 2 CORDICs, 2 interpolators
     - 4,000
     - 7,037
   * - solver
     - 3,500
     - 3,232
   * - ring, configuration, result, framer, capture, clocking
     - 3,400
     - 8,951
   * - total
     - about 36,000
     - 83,992

The count is taken by top-level instance from the synthesis netlist with scripts/unit_cells.py.
Synthesis leaves 4,240 cells at the top with generated names, most of them the averagers' logic
and their read paths, and each of them is counted with the unit of the net it drives or, failing a
named net, with the unit of most of its neighbours. The extractors and the correlators hold two
thirds of the cells and most of the difference to the plan. In the last row the ring and
configuration take 5,867 cells and the framer 2,865.

FILTER_TAPS is the sizing parameter. From 12 to 16 taps each rail keeps one multiply-accumulate, and
only the coefficient storage changes (16 bits per tap in each of bank, commit copy, shadow and
working set). From 17 to 24 each rail gets a second multiply-accumulate, about 6,000 cells more.
The cells are counted at the first synthesis, and FILTER_TAPS is set within 12 to 24 to come
nearest 38,000. The first synthesis gave 61,477 cells at 16 taps and 60,744 at 12 with a plain
map (synth-1), so 12 is nearest, although both lie far above the plan. The planned size is
therefore replaced by the measured count above instead of padding or cutting the design, and the
build uses 12 taps. The flow's synthesis gives more cells than the plain map (85,413 at 16 taps,
84,000 at 12), and it is the flow's count that the floorplan uses.


Floorplan
=========

Outline
-------

The outline is 1.5:1, wider than tall. Utilization is the area of the scan-inserted cells and the
SRAMs over the core, each flop counted at the area of its scan twin, and it is 45% at the outline.
The plan sized the core from 38,000 cells, and the measured count (see Sizes) replaces it.
flow/outline.tcl sets the outline from the netlist at the floorplan. At RTL freeze (16 taps) it
gave:

::

   macros    8 x 683.1 x 416.54 um                        = 2.276 mm2
   cells     85,220 cells, 9,868 flops as scan flops       = 0.807 mm2
   core      (2.276 + 0.807) / 0.45                       = 6.855 mm2
   width     3,206.2 um, height 2,137.9 um                = 1.5 : 1
   die       core with a margin of 22 sites and 4 rows    = 3,226.4 x 2,159.7 um

The same rule on the taps-12 netlist, with the cells' Liberty areas, gives a core 0.5% smaller.
It has not yet been taken through a floorplan here.

::

   macros    8 x 683.1 x 416.54 um                        = 2.276 mm2
   cells     83,992 cells, 9,612 flops as scan flops       = 0.792 mm2
   core      (2.276 + 0.792) / 0.45                       = 6.818 mm2
   width     3,197.9 um, height 2,132.5 um                = 1.5 : 1

The flow then adds buffers, tie cells and the clock tree. On route-6 (16 taps) the cells and SRAMs
take 45.7% of the core at global placement (floorplan check) and 46.7% on the final database, or
47.7% with the well taps (scripts/utilization.tcl).

Macro column
------------

The eight macros stand in a column two wide and four high, west of the middle. The plan put it
from x = 400 um to x = 1,830 um (2 x 683.1 um with a 64 um gap). At RTL freeze the west strip
takes 17% of the core width and the column runs from x = 556 um to x = 1,986 um, because at 13%
the front end overfilled the strip and global routing overflowed (see runs/). Port 0 has all its pins on the macro's south edge and
the south end of its west edge, so we orient the rows from south to north as MX, R0, MX, R0.

- Rows 1 and 2 face each other across a channel that holds band 0's four averagers and its
  correlator. Rows 3 and 4 do the same for band 1.
- Rows 2 and 3 stand back to back with a narrow gap.
- Each macro's read data is captured by a register beside its pins, with no logic between.
- Port 1 is tied off.

The column takes 4 x 416.54 = 1,666 um of the core height, and the rest is shared out by fixed
fractions, so that the channels follow the outline. At RTL freeze the core is 2,138 um high, which
leaves 472 um.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - strip, south to north
     - share of the spare height
     - height at RTL freeze
   * - south strip (clock trunk, the few nets between west and east)
     - 0.06
     - about 29 um, at least the 20 um from which the trunk runs lines along an edge strip
   * - band 0 channel, between rows 1 (MX) and 2 (R0)
     - 0.46
     - about 218 um
   * - back-to-back gap, between rows 2 and 3
     - 0.09
     - about 46 um, which the grid needs to cross between the halos
   * - band 1 channel, between rows 3 (MX) and 4 (R0)
     - 0.33
     - about 149 um
   * - north strip
     - the rest
     - about 16 um, at least the 14 um that a row of taps needs

Each row is then moved so that its top edge lies 0.8 um above a multiple of 6.9 um, where the router
reaches the macro pins. place_macro snaps each macro to its own pin grid, so the script tries five
requests 0.34 um apart and keeps the one whose top edge lands nearest. In run-20 the top edges lie
0.47 to 0.73 um above a multiple (run-15: 1.41 um and 1.35 um on the mirrored rows). The band channels get most of the height because each holds a correlator
and four averagers (about 12,000 cells, 0.12 mm2 at synthesis) and all of their horizontal wires,
since met1 to met3 have no track over an SRAM. The first split (0.25, 0.30, 0.09, 0.30) gave the
south strip 119 um, which only about ten nets between west and east used. At 0.06 (route-4 to
route-7) the south strip was 29 um, too low for the trunk of that time, which took a strip only
from 40 um and then ran the lines to the southeast logic through the band 0 channel (15 trunks and
41 line buffers of route-6). The present trunk takes an edge strip from 20 um. Run-9 tried 0.09,
which moved the rows 14 um north, and global routing overflowed in the band 0 channel (457), while
the same build at 0.06 (run x10) routed without overflow. The band 0 channel gets the larger share, because the placer also puts the ring, configuration and framer there
(route-4), while the east half of the band 1 channel lies beyond the clock reach and holds no
logic.

Regions
-------

- West of the column: capture, clock mux, framer, NCOs and the four extractors, band 0 to the south
  and band 1 to the north. The plan puts the ring and configuration in the northwest under the
  ring pins. The placer puts them and the framer in the band 0 channel instead, near the middle of
  their loads, and holding them in the northwest made global routing worse (route-2).
- East of the column and south of about y = 800 um: CORDICs, interpolators, solver and the result
  registers, with buffered wires to the result pins.
- Northeast: power grid and routing only.

Insertion rule
--------------

No core_clk sink may lie more than about 3.1 mm (x plus y) from the clock pins, which follows from
the trunk budget under Clock tree below. With the clock pins near y = 150 um on the west edge, the
farthest sinks are the read registers of the northeast macro of the column, beside dout0[31] at
about x = 1,677 um and y = 1,590 um. They lie 1,677 + 1,440 = 3,117 um from the pins, right at the
limit in the plan's geometry. The wider west strip of RTL freeze moves the column 128 um east, and
the farthest sink is measured by the floorplan check on the detailed placement and recorded in runs/. Global placement can leave registers on the hard blockages that keep logic out of the northeast, so they are moved west to the edge of the blockages before detailed placement, which ends with the farthest sink at 2,976 um (route-7). The east logic stays
inside x + y <= 3,100 um, which leaves a region from x = 1,830 um to 3,100 - y, about 0.7 mm2 south of y = 800 um, for about
0.23 mm2 of back-end logic at 45%.

Pins
----

The pin sides follow the converter in the southwest, the result receiver in the east and the ring
and test controller in the north. Each port's edge is given in "Ferberite-DCR interface", section
Ports.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - edge
     - pins
     - length at a 5 um pitch
   * - west, south end
     - 28
     - 140 um
   * - east, south end
     - 67
     - 335 um, inside the south 800 um
   * - north, west half
     - 40
     - 200 um

Signals route on met1 to met4.


Clock tree and timing budgets
=============================

Insertion
---------

core_clk insertion must stay within 4.0 ns from the pin and its skew within 0.6 ns, in both FUNC
modes. Insertion is the propagated arrival at ss with extracted parasitics and no OCV derate. We
judge it as follows:

- the late arrival of the rising edge at the latest register or macro clock pin of core_clk,
  counted from the sample clock pin with the SDC's driving cell on it,
- at ss, with the wires extracted by the kit's maximum rules,
- without the 5% derates of the SDC.

Skew is the spread between the latest and the earliest of the same pins under the same
conditions. We take the latest pin rather than a mean, because every branch must fit the budget
below and the limit is meant to bound each of them. The maximum rules are the wires that sign-off
pairs with ss, so our figures and its slack rest on one extraction. The derates are margins of the
slack checks and stay out of the tree's own budget.

A repeated clock wire in sky130hd measures 0.63 ns per mm at ss (clkbuf_16 every 760 um).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - segment class
     - ss budget
   * - pin, mux and test mux
     - 0.7 ns
   * - trunk
     - 1.95 ns
   * - branch clock gates and leaf clusters
     - 1.1 ns
   * - total
     - 3.75 ns, 0.25 ns margin

The trunk gets what is left, 4.0 - 0.25 - 0.7 - 1.1 = 1.95 ns, which at 0.63 ns/mm reaches
1.95 / 0.63 = 3.1 mm. This is the insertion rule of the floorplan. The trunk is our own script,
with buffers placed by query along the channels and the south strip and the tree builder below its
taps. The macros' clock pins hang on the register tree. Skew and insertion are measured by our own
script on the routed database in both FUNC modes.

The trunk script (flow/clock_trunk.tcl) moves the mux cells beside the clock pins. The mux drives
one clkbuf_16 beside it, which drives columns of up to eight trunk roots. The flops are gathered
into taps of one 400 um tile each, and a tile with more than 80 sinks is split into quarters, down
to an eighth of a tile. Each clock gate stands among its registers. They are split by tile, and
every tile past the first gets a copy of the gate on the same enable and test-enable nets, so a
gate drives only a short local subtree. Taps are grouped by the part of the trunk that reaches
them, and each group gets a trunk of its own from the root, so that a trunk node drives only its
wire and the next node. A trunk that serves one line runs straight from its root to the line and
along it. Lines run along the channels and along the south and north edge strips, which count from
20 um of height. Trunk nodes are clkbuf_16 every 1,400 um, and the last hop may stretch to 1.2
pitches. On a straight line at ss with the platform's met3 wire, the delay per mm fell from
0.634 ns at an 800 um pitch to 0.547 ns at 1,200 um and 0.515 ns at 1,500 um, and slew limits the
pitch beyond that (run clock-4). The trunk nets keep the default wire rule. A rule of double width
and spacing on met3 and met4 made global routing overflow at the west mouth of the band 0 channel
(run-9). The tree builder
works below the taps only. After it, each SRAM's clock pin joins the leaf net of its read
registers, and clock delay cells pad the early taps and leaf groups to just under the latest
branch's arrival (flow/clock_balance.tcl). The insertion that this reaches, and its miss, are
recorded in runs/.

Each class is shared out among the segments of a branch, named by the instances that the trunk
and balance scripts create. A segment is a cell with the wire it drives.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - segment
     - instances
     - ss budget
   * - pin, clock mux and test mux
     - the driving cell and wire at smp_a or smp_b, u_clock_mux/u_gate_a or u_gate_b, u_combine,
       u_test_mux
     - 0.70 ns together
   * - root buffer
     - clock_root_N
     - 0.63 ns per mm of the wire it drives
   * - trunk root
     - clock_trunk_N_root
     - 0.63 ns per mm of the wire it drives
   * - trunk node
     - clock_trunk_N_spine_M, clock_trunk_N_line_Y_M
     - 0.63 ns per mm of the wire it drives
   * - branch clock gate or tap
     - the gate itself, its copies clock_gate_N, or a buffer tap clock_tap_N
     - 0.40 ns
   * - tree builder levels
     - clkbuf_L_... between the tap and the leaf
     - 0.40 ns together
   * - leaf
     - the cell that drives the sinks, with its wire
     - 0.30 ns
   * - balance cells
     - clock_pad_N, clock_split_N
     - none

A branch's trunk budget is therefore 0.63 ns for every mm of its own trunk wire, at most 1.95 ns.
The root buffer and the trunk root drive the fan-out at the root, not a length of wire, so this
rule gives them only a few tens of picoseconds. The plan did not foresee these two stages, and they
show as over budget by nearly their whole delay. The balance cells are delay added on purpose to
branches that would otherwise be early, so they have no budget, and the total is judged without
them. The report prints every segment of the slowest and the fastest branch with its cell and wire
delay and its arrival, sums the classes against these budgets and names each segment over budget.
Only insertion and skew are limits, and the segment budgets show where a miss comes from.

Ring tree
---------

ring_clk enters on the north edge, and its test mux stands among the ring's registers, which the
placer spreads over the band 0 channel and the east logic. The ring's port budgets count from
ring_clk at the pin and its port registers may spread by 1.5 ns, so the ring tree has no insertion
limit, only the clock slew limit of 150 ps at tt. The tree builder's leaf clusters of 40 sinks
spanned up to 690 um there, and route-8 reached 312 ps. The routed ECO therefore splits each net of
the ring tree below its root among copies of its driver on the same input net, where the sinks span
more than 120 um or number more than 20 at the leaves, and more than 400 um or 8 sinks (4 at the
first level) above them (flow/ring_clock.tcl). It also removes the antenna diodes from the ring_clk
port net and buffers that net every 700 um from the pin to the test mux. The root buffer stays single,
since copies of it made the mux drive 0.5 pF.

Insertion and the mean arrival
------------------------------

The sign-off command reports a different figure, the mean core_clk arrival over the registers. It
takes the midpoint of the early and the late arrival at every register clock pin, with the SDC's
derates and the maximum rules at ss, and leaves out the SRAM clock pins and the clock gates. The
derates cancel in the midpoint. This mean is the reference of the port budgets and is not judged
against the 4.0 ns limit. The latest pin lies above the mean by up to the skew, so it is the
latest pin that binds. The steps from one figure to the other on route-6 are recorded in runs/.

SRAM read
---------

A macro drives its read data after the falling edge, and the capture register beside its pins
takes it at the next rising edge. The read therefore gets half a period less the skew between the
macro clock pin and the register, and less the setup uncertainty.

::

   FUNC_90   5.556 - 0.6 - 0.333 = 4.62 ns
   FUNC_72   6.944 - 0.6 - 0.417 = 5.93 ns

This budget covers the macro's output delay, the wire and the register's setup. The macro has a
typical-only timing model, which sign-off derates by 10%. The design review's check gives about
3.8 ns of slack in FUNC_90, an estimate on that model.

The model's tables reach an input slew of 0.04 ns, and it limits the address and mask pins to that
value, which no cell of the kit can drive. We hold every data and control input of a macro (din0,
addr0, wmask0, csb0, web0, addr1) to 0.15 ns instead, about what a buffer beside the pin gives at
ss. The flow reads a copy of the model with that limit, so repair places a strong driver close to
each pin, and sign-off holds the same pins to the design's 1.0 ns limit. The setup and hold tables
of these pins are flat over their range, so reading them at 0.15 ns changes nothing. The clock pin
is read past its table too, at the tree's slew, and the read delay from it is an extrapolation.

Converter input
---------------

The converter data arrives 1.5 ns to 4.5 ns after the sample clock at our pin, at every corner,
while the capture registers see the clock about 3.7 ns later at ss. Hold at ss therefore needs

::

   data delay >= 3.7 + 0.05 - 1.5 + hold time, about 2.5 ns

on every adc bit, two or three dlygate4sd3_1 (about 0.4 ns each at ff). Setup keeps about
11.1 + 3.7 - 4.5 - 0.33 - 2.5 = 7.5 ns less wire and setup time, about 7 ns. Hold binds at ss, not
at ff. The capture registers stay within 500 ps of the mean arrival, so hold is repaired on the
data path and never by clocking them early. The flow repairs hold at ss and at ff.

Result port
-----------

The 5.5 ns output delay counts from the mean clock arrival of core_clk, the sign-off's mean over
all its registers above. The SDC takes it as the arrival at the register nearest that mean at
every corner (at_mean_arrival), so the budget follows the tree and needs no change when insertion
moves. The port registers may sit 500 ps from that mean, so the clock-to-output and the buffered
wire to the east pins get

::

   FUNC_90   11.111 - 5.5 - 0.333 - 0.5 = 4.78 ns
   FUNC_72   13.889 - 5.5 - 0.417 - 0.5 = 7.47 ns

The res_ready input has the same budget to its register. The forwarded clock core_clk_out is
buffered from the mux output to its east pin beside res_*.


Power grid and IR drop
======================

The grid uses met4 and met5, with signals on met1 to met4. The block's supply nets are VDD and VSS,
with block pins on met5. Static IR drop must stay within 3% per rail, which at the 1.80 V typical
corner of the check is 54 mV on VDD and 54 mV on VSS. This is the block's own share, counted from
its pins.

The requirement puts each SRAM at 5 mW at 90 MHz, so the macros draw 8 x 5 = 40 mW, or 22 mA at
1.8 V. Each macro is fed from the met5 straps through a macro grid to its met4 rings. The logic's
power comes from the bench's sustained workload, and both the power and the drop are recorded in
runs/.


Scan
====

Scan ports stand in the RTL with scan_out tied low, and the chains are stitched after placement.

- There are 16 chains, with lengths within 10% of each other.
- No chain ends on the first stage of a synchroniser.
- The clock mux's own flops and every reset synchroniser stay out of the chains.
- Each chain holds core flops first and ring flops last.

The order follows the two trees in SCAN_SHIFT. The ring tree reaches its flops about 4 ns before
the core tree, so a hop from a ring flop to a core flop would miss hold by about 3.9 ns at ss. With
the core part first, only core-to-ring hops occur, and those gain hold margin. The stitch script
reports the number of ring-to-core hops, which must be zero.

The functional paths between the two trees do not follow that order. A ring register feeds the
configuration's synchroniser and shadow registers, and under scan_clk that path misses hold by
about 2.7 ns at ss, although nothing at those D pins is captured while scan_en is 1. The kit's
scan flops select SCD when SCE is 1 and carry no timing check that depends on SCE, so the
SCAN_SHIFT constraints remove the hold checks of the D pins of every scan flop and keep their
setup bound. Two checks stand behind this exception. The scan check proves that the SCE pin of
every scan flop is on scan_en, through buffers only (item scan_enable), and the shift simulation of
the netlist drives every functional data input at random in each shift cycle and still shifts every
chain bit for bit. Every shift path (scan_in to the first flop, Q to SCD, the last flop to scan_out)
keeps its hold check at ss, tt and ff, and the flow repairs them after the tree in the SCAN_SHIFT
constraints (flow/scan_hold.tcl).

The tester changes scan_in on the falling edge of scan_clk. The first flop of a chain sees the
whole core tree, about 7 ns after the pin at ss, so a rising-edge launch needed about 15 delay cells
on each scan_in net (247 on run x10). Those cells then lay on the SCD paths that the functional
modes time from the core clock, and missed setup there by up to 8 ns. With the falling-edge launch
the first flop holds its bit for about 13 ns and needs no delay cell.

The ring domain holds about 970 flops at 12 taps (40 frame bits, 458 bank bits, 458 commit copy
bits and the handshake, status and reset synchronisers), 1,100 at 16 or 1,360 at 24 taps. Each chain therefore
ends in about 70 ring flops. The core count, and so the chain length of about one sixteenth of all
scan flops, comes from the scan-inserted netlist and is recorded in runs/.


Figures from runs
=================

The following figures depend on runs and are recorded only in runs/: cell count and area, the
outline at RTL freeze, setup and hold slack in every mode and corner, insertion and skew, the
switch-over times and narrowest pulse, the result latency, power and IR drop, the scan chain
lengths, and every figure of the SRAM timing beyond the estimate above.
