===========================================
route-1: first clock tree and global route
===========================================

The synth-2 netlist went on from its global placement (place-2) with the stock clock tree builder
(cluster size 30, diameter 100 um, buffers every 600 um), timing repair after the tree with the SDC
read again, and global routing with per-layer derating (met1 0.45, met2 0.35, met3 and met4 0.15).
8 threads.

Clock tree and repair
---------------------

Repair after the tree ended at FUNC_90 WNS -1.52 ns, TNS -212 ns, on 697 endpoints, all in the
extractors (``u_extract_b1_meas/sine_low[20]``), which sizing cannot mend::

    [INFO RSZ-0046] Found 669 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 620 hold buffers.

The tree's insertion was first read as 4.6 ns and its spread as 1.66 ns, but those figures are
wrong. The clocks were propagated after the parasitics were estimated, so every clock net was
still ideal and carried no wire. The clock report now propagates the clocks first. The stock tree
was not measured again before its database was replaced.

Global route
------------

The router did not clear its overflow in three rounds of 30 extra iterations (35 minutes), and the
run was stopped there, before detailed routing. A short global route with three iterations and
``-allow_congestion`` on the same placement gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            718970        211242           29.38%            10 /  1 / 27765
    met2            752901        202229           26.86%             1 /  9 / 23103
    met3            716943        153395           21.40%             7 /  2 / 7066
    met4            467537         64210           13.73%             1 /  4 / 3444
    Total          2656351        631076           23.76%            19 / 16 / 61378

Usage is low on every layer, but 89% of the overflow lies in tiles over the SRAMs, where met1 to
met3 have no capacity. The nets in those tiles belong to the band 0 correlator, the ring and
configuration, the framer and the averagers. The placement showed why (cells per region, west of
the macro column, in it, east of it):

.. list-table::
   :header-rows: 1

   * - unit
     - west
     - column channels
     - east
   * - u_corr0
     - 3,067
     - 5,999
     - 1,146
   * - u_corr1
     - 8,035
     - 1,710
     - 128
   * - u_ring
     - 3
     - 948
     - 3,839
   * - u_config
     - 0
     - 564
     - 1,648
   * - u_framer
     - 283
     - 126
     - 2,430

The placer pulled the ring and configuration to the east, away from the ring pins and from the
front end that reads most of the working set, and split the band 0 correlator across the column.
Widening the band channels alone (0.30 to 0.38 of the spare height each, the south strip from 0.25
to 0.10) left the overflow where it was (46,514 against 43,918 on placements without the tree).
The next run keeps the ring and configuration in an inclusive region in the northwest, and the
band 0 correlator and averagers in their channel and the logic east of it.
