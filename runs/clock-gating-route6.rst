===================
clock-gating-route6
===================

This run times the gating checks of the clock mux on the route-6 routed database (6_final.odb of
the 16-tap build, flow of commit 7bcc4b0) with the mode SDCs unchanged since a697e0c. It uses our
own report, scripts/clock_gating.tcl as committed with this record (``make clock-gating DB=...``),
with one OpenROAD session per mode and corner. Wires are extracted from the routed database with
the kit's OpenRCX rules for the corner (maximum at ss, nominal at tt, minimum at ff), clocks are
propagated, and the SDC's 5% derates apply on chip variation.

Why an own report
-----------------

The sign-off command turns on the timer's gated-clock checks, but the slack lists of its last whole
run on route-6 hold no check of the gating kind in any mode or corner. The enables of the two
latch gates appear there as ordinary setup and hold items, without the clock that captures them.
Our report lists every check that ends on an input of u_gate_a, u_gate_b, u_combine,
u_clock_mux/u_test_mux and u_ring_clock_mux/u_test_mux with its clock and slack. It fails a mode
where either gate enable lacks its setup or hold check, and any negative slack.

Results
-------

Each gate's enable (GATE of sky130_fd_sc_hd__dlclkp_4) is checked against its own sample clock in
all three modes, because the deselected clock is stopped at the gate output and not by case
analysis. The figures are the same to the picosecond in FUNC_90, FUNC_72 and SCAN_SHIFT, since the
enable paths lie inside the sample clock domains, which the modes leave alone. They also agree to
the picosecond with the sign-off run's setup and hold items on the same pins.

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - clock
     - setup slack (ns)
     - hold slack (ns)
   * - ss_100C_1v60
     - u_clock_mux/u_gate_a/GATE
     - smp_a
     - 8.824
     - 1.555
   * - ss_100C_1v60
     - u_clock_mux/u_gate_b/GATE
     - smp_b
     - 11.480
     - 1.603
   * - tt_025C_1v80
     - u_clock_mux/u_gate_a/GATE
     - smp_a
     - 9.772
     - 0.785
   * - tt_025C_1v80
     - u_clock_mux/u_gate_b/GATE
     - smp_b
     - 12.438
     - 0.810
   * - ff_n40C_1v95
     - u_clock_mux/u_gate_a/GATE
     - smp_a
     - 10.129
     - 0.482
   * - ff_n40C_1v95
     - u_clock_mux/u_gate_b/GATE
     - smp_b
     - 12.807
     - 0.496

All nine sessions pass. Lines of the report for FUNC_72 at ff::

    GATING FUNC_72 ff_n40C_1v95 parasitics read from ff_n40C_1v95.spef
    CHECK FUNC_72 ff_n40C_1v95 u_clock_mux/u_gate_a/GATE sky130_fd_sc_hd__dlclkp_4 setup smp_a 10.129
    CHECK FUNC_72 ff_n40C_1v95 u_clock_mux/u_gate_a/GATE sky130_fd_sc_hd__dlclkp_4 hold smp_a 0.482
    CHECK FUNC_72 ff_n40C_1v95 u_clock_mux/u_gate_b/GATE sky130_fd_sc_hd__dlclkp_4 setup smp_b 12.807
    CHECK FUNC_72 ff_n40C_1v95 u_clock_mux/u_gate_b/GATE sky130_fd_sc_hd__dlclkp_4 hold smp_b 0.496
    NONE FUNC_72 ff_n40C_1v95 u_clock_mux/u_combine sky130_fd_sc_hd__nor2_4 no check on its inputs
    NONE FUNC_72 ff_n40C_1v95 u_clock_mux/u_test_mux sky130_fd_sc_hd__mux2i_4 no check on its inputs
    NONE FUNC_72 ff_n40C_1v95 u_ring_clock_mux/u_test_mux sky130_fd_sc_hd__mux2_4 no check on its inputs
    PASS clock_gating: FUNC_72 ff_n40C_1v95 4 checks, none negative

The timer finds no check on the combining gate or on either test multiplexer in any mode. test_mode
is held by case analysis in every mode and has no input delay, so the selects carry no arrival. The
deselected gate's output carries neither clock nor data once its clock is stopped there, and in
SCAN_SHIFT both inputs of the nor2 are clocks. The whole run took 10 min 42 s at two threads, about
1 min 45 s for the first session of each corner, which extracts the wires, and under a minute for
each of the others.

Failure on a bad input
----------------------

``make clock-gating-bad`` runs FUNC_90 at ss on two copies of the constraints, with wires estimated
from placement, so it needs only a placed database and is part of own-checks-bad. On the route-6
global-placement database it took 61 s:

- smp_b stopped by ``set_case_analysis 0`` on u_gate_b/GATE instead of at GCLK, which "Ferberite-DCR
  specification", section Clocks and modes, rules out: ``FAIL missing: FUNC_90 ss_100C_1v60
  u_clock_mux/u_gate_b/GATE has no setup check`` and the same for hold.
- a hold uncertainty of 3 ns on smp_b: ``FAIL slack: FUNC_90 ss_100C_1v60
  u_clock_mux/u_gate_b/GATE hold against smp_b -2.213 ns``.

Not checked
-----------

- Via resistance is left as the database's technology gives it.
- The SRAM has a typical view only. It does not lie on the enable paths.
- The timing of the test_mode strap against the clocks is checked in no mode, because it is static
  in each.
- The branch clock gates (dcr_clock_gate) are outside this report.
