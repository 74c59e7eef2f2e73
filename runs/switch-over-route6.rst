==================
switch-over-route6
==================

This run simulates the clock mux switching under traffic with our switch-over report,
scripts/switch_over.py and tb/switch_over_tb.sv, at commit 6a0b03b. It was run once on the RTL
(``make switch-over``, FILTER_TAPS 12 as in the top) and once on the route-6 final netlist
(``make switch-over NETLIST=.../6_final.v``, the 16-tap build of the flow of commit 7bcc4b0). Both
use Icarus Verilog at zero delay, with the kit's cell models under ``-DFUNCTIONAL
-DUNIT_DELAY=#0`` and the kit's SRAM model. The two reports are the same line for line apart from
their subject.

What the bench does
-------------------

The converter follows the selected clock on both channels (adc_ref and adc_meas), and every
sample is checked at the capture register 1 ns after the edge that presented it. The switch-over
time runs from the last edge of rate_sel to the fall of the first whole pulse of the new clock at
core_clk_out, as in "Ferberite-DCR specification", section Switch-over, and the bound is
6 T_B = 83.334 ns.
The narrowest high and low phases at the output are held against the shortest input phase,
5.555 ns. A sample is lost outside the switch window when the capture register misses it after the
window has closed.

- Plain switches, 34 each way: rate_sel 0.05 ns to three quarters of a period after an old edge,
  with the new clock's rise placed at eight phases and at the two worst ones, just before and just
  after the old side's stage2 falls.
- Reversals, 12 each way: rate_sel returns 1 to 56 ns after the first change, which is inside the
  switch in every case. If the old gate was still open at the reversal, it passes one more pulse
  and then closes for a few cycles. The switch then counts to the first whole pulse from which the
  final clock reaches the output on every rise (5 cases, "reopened" in the report).
- After a reset, 7 each way: rst_n low for 400 ns with rate_sel held, and rate_sel changed 1 to 6
  and 8 old periods (plus 0.5 ns) after rst_n rises. core_clk runs again 48.9 ns (smp_a) or 60.0 ns
  (smp_b) after rst_n rises, so 8 of the 14 changes come before that and are outside the select
  rule. Capture resumes at the third core_clk rise after the restart, when the core's reset
  synchroniser has released, and the window of these switches runs from the fall of rst_n to there.

The plain groups also hold the switch back after each reversal case, 12 each way.

Results
-------

.. list-table::
   :header-rows: 1

   * - direction
     - switches
     - slowest (ns)
     - fastest (ns)
     - narrowest high / low (ns)
     - samples lost outside / judged
   * - A to B
     - 46
     - 70.734
     - 48.979
     - 5.556 / 5.555
     - 0 / 712
   * - B to A
     - 46
     - 66.567
     - 45.159
     - 5.556 / 5.555
     - 0 / 876
   * - A to B, reversed to A
     - 12
     - 59.505
     - 5.617
     - 5.556 / 5.555
     - 0 / 249
   * - B to A, reversed to B
     - 12
     - 67.007
     - 9.784
     - 5.556 / 5.555
     - 0 / 201
   * - A to B after a reset
     - 7
     - 59.439
     - 45.574
     - 5.556 / 5.555
     - 0 / 97
   * - B to A after a reset
     - 7
     - 55.230
     - 35.914
     - 5.556 / 5.555
     - 0 / 123

The slowest plain switches, 70.734 ns and 66.567 ns, lie 0.1 ns below the specification's worst
cases of 70.834 ns and 66.667 ns, because in those cases rate_sel follows the old edge by 0.05 ns
and the new clock rises 0.05 ns before the old side's stage2 falls. No pulse is cut, none comes from
the deselected clock outside a switch, and core_clk_out shows no X or Z while it is judged. The
summary line of the netlist run::

    PASS switch-over: A to B 70.734 ns, B to A 66.567 ns, reversed 59.505 and 67.007 ns, after a
    reset 59.439 and 55.230 ns, narrowest pulse 5.555 ns, 0 samples lost, netlist .../6_final.v

The RTL run took 17 s and the netlist run 60 s, compile included, on a machine shared with other
flow runs.

Failure on a bad input
----------------------

``make switch-over-bad`` runs the RTL with two broken copies of dcr_clock_mux.sv:

- A third synchroniser stage on each side: ``FAIL switch_a_to_b: A to B: slowest 95.507 ns``, and
  B to A at 90.297 ns.
- Each side qualified by the other side's stage2 alone, the mux of finding S4 in "Ferberite-DCR
  design review". Only the
  reversals catch it, with two high phases of 10.694 ns and 8.958 ns, longer than either clock's,
  so both gates were open together: ``FAIL pulses_a_to_b_reversed: ... 2 partial``. Every plain
  switch passes on it.

Not checked
-----------

The bench runs at zero delay, so it cannot show two stage1 flops that sample within a few hundred
picoseconds of each other. The select rule of the specification remains the guard against that case.
The routed netlist was not simulated with delays.
