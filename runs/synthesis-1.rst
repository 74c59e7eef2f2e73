===========================
synth-1: first cell count
===========================

The first synthesis of the whole RTL at FILTER_TAPS = 16 gave far more cells than the planned
38,000. We counted twice, because the count depends strongly on the mapping.

.. list-table::
   :header-rows: 1

   * - synthesis
     - FILTER_TAPS
     - cells
   * - Yosys ``synth -flatten``, ``abc -liberty`` (tt library), no buffers
     - 16
     - 61,477
   * - the same
     - 12
     - 60,744
   * - the flow (hierarchical, ``-noabc``, ABC area script, empty adder map)
     - 16
     - 129,061

The flow's count is 1.8 times the plain map, as expected for ``-noabc``. Its largest parts, from
``synth_stat.txt``::

    4717 2.43E+04   dcr_decimator$dcr.u_extract_b0_meas.u_decimator_i    (eight rails)
    6168 4.29E+04 dcr_correlator$dcr.u_corr0                             (two)
    5102 4.27E+04 dcr_ring$dcr.u_ring
    4476 4.09E+04 dcr_config$dcr.u_config

The plan's estimates were low for the full-rate multipliers. The four extractors carry sixteen
12 x 16 and 18 x 16 products (about 26,000 cells with the plain map against 10,000 planned), and
the two correlators six 18 x 19 products (about 17,000 against 8,600). The four copies of the
configuration hold 522 flops each at 16 taps.

We did not change the filter length. The plan's rule would take 12 taps, which is 1.2% smaller and
still 1.6 times the planned size, and the replay cases and bench are built for 16 and 24 taps. The
planned size has to be corrected instead. This is listed in signoff/pending (size and
filter_taps_choice). The flow settings stay, because the stock adder map gives ripple carries that
miss 11.111 ns by 4 to 7 ns in the extractor, decimator and back end (unit runs at ss).
