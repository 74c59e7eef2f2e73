==============================
bench-1 and mutants-1: the RTL
==============================

The twelve bench runs (``signoff run signoff/dcr.toml --only lock,design,bench``) pass on the RTL.
They took 34 s together, in 0.6 to 4.0 s each. The figures of that run::

    PASS  bench        18 of 18 items passed, 143 s
    figures: bench_result_interval_cycles=33280 bench_cycles=2.4494e+05 bench_result_latency_cycles=9540 bench_switch_over_ns=70.283

The result latency of 9,540 core cycles is the largest over the runs, against 10,000. The first
runs failed on a result word with a small negative distance (``0017ff84cd000000`` against
``ffffff84cd000000``). The cause was the top connecting only 16 bits of the 21-bit offset D to the
interpolators, so -16 was read as +65,520. Widening the connection fixed it.

Mutants (``--only mutants``, 553 s)::

    OPEN  mutants      1 of 2 items passed, 553 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

The control draw passes. Survivors of the draw over all modules:

- rtl/dcr_sram.sv:32, read_data[26] of u_avg_b0_meas_i stuck at 0
- rtl/dcr_carry_save_multiplier.sv:56, a Booth partial-product term stuck at 0
- rtl/dcr_cordic.sv:211, add_on_y stuck at 1
- rtl/dcr_extractor.sv:102, bit 4 of the rounding constant of in_phase_sum inverted
- rtl/dcr_solver.sv:356, the shift clamp condition stuck at 1
- rtl/dcr_interpolator.sv:241, vector_index[0] inverted in the last-lag compare
- rtl/dcr_correlator.sv:286, accumulator_carry_re[39] stuck at 1

Each needs a case whose result word depends on that bit (for example a full-scale case for the
high read-data and accumulator bits). The bar is not met, and the miss is listed in
signoff/pending.
