====
Runs
====

One line per run that decided something. Slack is at ss_100C_1v60 in FUNC_90 unless noted. Placed
timing uses ideal clocks and placement parasitics, so hold is not meaningful before the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - synth-1
     - synthesis (flow settings, FILTER_TAPS 16)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 129,061 cells, 762,800 um2 of cells
     - synthesis-1.rst
   * - place-1
     - global placement
     - +1.48 (FUNC_72 +4.17, SCAN_SHIFT +17.28)
     - 0
     - not judged
     - not run
     - not run
     - utilization 45.9%, die 3,228.7 x 2,159.7 um
     - place-1.rst
   * - bench-1
     - RTL bench, 12 runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench-1.rst
   * - mutants-1
     - RTL mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench-1.rst
