==============================
synth-2: ABC's delay script
==============================

synth-1 mapped with ABC's area script (``ABC_AREA = 1``), which on this kit is the script that maps
for delay, and gave 129,061 cells. That is above the specification's ceiling of 1.5 times the
planned cells. synth-2 keeps hierarchical synthesis, ``-noabc`` and the empty adder map, and maps
with the default script (``ABC_AREA = 0``).

.. list-table::
   :header-rows: 1

   * - run
     - ABC script
     - cells (synth_stat.txt)
     - cells judged by ``signoff --only size``
     - FUNC_90 WNS after global placement
   * - synth-1, place-1
     - area (``ABC_AREA = 1``)
     - 129,061
     - fails
     - +1.48 ns
   * - synth-2, place-2
     - default (``ABC_AREA = 0``)
     - 83,467
     - 83,459, passes
     - -0.80 ns (TNS -25.5 ns)

Cell area is 0.72 mm2 of logic and 2.28 mm2 of SRAM. The largest parts are the two correlators
(79,600 um2 each), the four extractors (64,500 um2 each), the ring (43,500 um2) and the
configuration (40,800 um2).

The misses at global placement are in the extractor mixers, whose 12 x 9 low products
(``sine_low``, ``cosine_low``) are mapped as one long chain of majority gates, and in the framer's
combinational load of the working set into about 500 enables. Both are fixed in the RTL (see the
runs table). FUNC_72 and SCAN_SHIFT have no failing path.
