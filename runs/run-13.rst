======
run-13
======

Run-13 is the first routed run of the current RTL, with the synchronous ring reset (design review
P1), the scan chains that end on reset flops and the repair margins before routing. Its stages up
to global routing are those of pre13 (runs/place-2.rst), which started from an empty build folder
at commit 66809b8. A clean clone of commit c9c66a3 took a copy of that folder on with ``make
signoff THREADS=10``. Every stamp up to global routing matched, so make started at the detailed
route. It is not a release run, since it ran in two clones and two build folders.

Detailed route
--------------

The route ended at 0 violations after ten iterations (90,238 after the first), in 1 h 33 min at
10 threads beside two trials at 3 threads each (13.4 CPU hours). Run-11 had needed 16 iterations
and 1 h 30 min. No iteration ran on one or two threads. The router left 236 nets over an antenna
ratio (run-11: 204).

The ECO's own timing on the routed parasitics, before its repair::

   ECO before
   worst slack max -0.05
   worst slack min -0.01

Run-11 had read -0.27 ns at the same point, and 1,747 slew and 57 capacitance misses against
584 and 6 here.

Routed ECO
----------

The ECO's repair removed 37 ring_clk diodes, renamed 6,385 diodes of global routing, split 37 ring
tree nets among 49 buffers and put 3 buffers on the ring_clk port net. It repaired 673 slew, 14
capacitance and 134 wire length misses (388 cells resized, 368 buffers), 1 setup endpoint and 202
hold endpoints (187 hold buffers, most of them behind the ring tree split), and left its own timing
at +0.08 ns setup and +0.10 ns hold, with 46 slew and 6 capacitance misses in its estimate.

Its full route went from 9,897 violations after the first iteration to 0 after ten, in 1 h 29 min
after 8 minutes of pin access (run-12: 2 h 30 min, 19 iterations). The first
antenna round found 256 nets and inserted 391 diodes without a stop, so the renaming ahead of the
route cured both the signal 11 of run-11 and the DRT-1231 of run-12. The route after it ended at 0
violations, the second round found 32 nets (76 diodes) and the third 5 (8 diodes), and the
flow's own check left 2 nets over a ratio. Fill, the final report and GDS followed, 4 h 28 min
after make had started at the detailed route. With pre13's 70 minutes to global routing, the flow
from RTL to GDS took about 5 h 40 min at 10 threads, beside other runs.

Sign-off of the ECO's route
---------------------------

``make signoff`` went on to the sign-off command at 10 jobs with the bench of commit c9c66a3, so
its gatesim failed as run-13n's did (see Gate-level simulation). The hand-off views and the own
checks that ``make signoff`` runs after it had not ended when this record was written::

   SIGNOFF FAIL dcr (not signed off): 24 passed; failed: gatesim; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run-13n, without the ECO
     - run-13, with the ECO
   * - antenna nets
     - 236
     - 2 (work_coef[43] on met1, ratio 515.7; u_ring/net21028 on met3, ratio 763.3)
   * - pins over the slew limit at ss
     - 410 (worst 2.911 ns)
     - 27 (worst place25319/A, 2.742 ns)
   * - pins over capacitance at ss
     - 5
     - 3
   * - clock pins over 150 ps at tt
     - 625 (up to 1,144.9 ps)
     - 37 (up to 289.3 ps, the ring reset synchroniser's first stage)
   * - FUNC_90 setup at ss
     - -0.356 ns, 3 endpoints
     - -0.626 ns, 7 endpoints (u_corr1/accumulator_carry_im[24] to u_corr1/lag_im[47]), 2.09 ns in all
   * - hold
     - met, +0.048 ns at ff
     - ring_frame to u_ring/frame[33]: -0.161 ns at ss, -0.258 ns at tt, -0.161 ns at ff, 9 to 15 endpoints, in FUNC_90 and FUNC_72
   * - DRC, routing, LVS, crossings, equiv, IR, power
     - pass
     - pass

The antenna rounds and the repair did most of what they were for. The hold misses come from the
ring tree split. Copies of the two level-1 ring buffers went onto the root net, which now drives
865 fF at 1.19 ns of slew, the level-1 copy then takes 1.43 ns, and the three port buffers add
about 1.5 ns, so ring_clk reaches frame[33] at 4.96 ns in this path (run-13n's own clock report had the latest
ring sink at 3.835 ns)::

    12  865.4842    1.1910    0.5894    2.6942 ^ clkbuf_0_ring_tree_clk/X (sky130_fd_sc_hd__clkbuf_16)
     2   66.1318    0.1559    1.4340    4.1282 ^ clkbuf_1_1_0_ring_tree_clk_split_1/X (sky130_fd_sc_hd__clkbuf_16)
    ...
                                       -0.1612   slack (VIOLATED)

The ring inputs have a minimum input delay of 0 against ring_clk at the pin, so every
nanosecond of ring tree latency must be matched on the data side. The ECO's hold repair read
+0.10 ns. The split changes the ring tree's nets by direct database edits, which leave the routed
SPEF's annotation on the nets whose loads changed, so the repair is likely to have timed the root
net with its old load. The next ECO should leave the level-1 nets whole, drop the stale
annotation of every net that the split touches before the repair, and leave the port buffers out
where the port net meets the slew limit without them. None of this has been run.

Sign-off of the detailed route without the ECO (run-13n)
--------------------------------------------------------

The detailed route before the ECO was carried to GDS in a folder of its own (fill, final report and GDS by the
flow's own targets at 4 threads) and signed off at 4 jobs in 1 h 58 min, beside the ECO::

   SIGNOFF FAIL dcr (not signed off): 24 passed; failed: gatesim, record; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run-11 without the ECO
     - run-13n
   * - FUNC_90 setup at ss
     - -0.244 ns, 50 endpoints, TNS -3.209 ns
     - -0.356 ns, 3 of 21,900 endpoints, TNS -0.901 ns
   * - hold, worst
     - +0.053 ns at ff
     - +0.048 ns at ff, every mode met
   * - pins over the slew limit at ss, tt, ff
     - 1,926 at ss (worst 2.478 ns)
     - 410, 47 and 8 (worst place25319/A, 2.911 ns at ss)
   * - pins over capacitance at ss
     - 22
     - 5 (worst u_avg_b0_ref_q/wait_data[0] Q, 500.1 fF against 341.5)
   * - clock pins over 150 ps at tt
     - 952 (ring_clk, up to 252.9 ps)
     - 625 (ring_clk, up to 1,144.9 ps)
   * - antenna nets
     - 204
     - 236
   * - crossings
     - pass
     - pass, 12 of 12
   * - IR drop, power
     - 0.037%, 131.4 mW
     - 0.037% (0.67 mV), 132.2 mW
   * - DRC, LVS
     - clean
     - routing 6 of 6, drc 3 of 3, LVS 10 of 10

The margins before routing took the slew misses at ss from 1,926 to 410 and the capacitance
misses from 22 to 5, and cut the setup misses from 50 endpoints to 3. The worst setup path now
starts late rather than running long. Its launch clock passes clock_trunk_57_line_562_1 at
1.104 ns, so the flop clocks at 4.896 ns against 4.070 ns at the capture flop::

     1  358.4612    0.4474    0.4334    1.8880 ^ clock_trunk_57_root/X (sky130_fd_sc_hd__clkbuf_16)
     5  113.6215    0.2042    1.1043    2.9923 ^ clock_trunk_57_line_562_1/X (sky130_fd_sc_hd__clkbuf_16)
    ...
                    0.1498    0.0057    4.8955 ^ u_corr0/operand_meas_real[1]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_4)
                                       -0.3559   slack (VIOLATED)

The ECO's own timing read -0.05 ns on the same route, so its setup margin (0.05 ns) does not
cover the difference between its estimate and sign-off here. Run-11 had agreed to 30 ps.

The ring_clk slew is worse than on run-11. The first stage of the ring reset pin's synchroniser
(u_ring/u_sync_resets, new with the synchronous ring reset) sits beside the ring_rst_n pin in the
northwest, and the tree builder hung it on a branch net (clknet_2_1_0_ring_tree_clk) whose sinks
span 898 x 1,594 um. The ECO's ring tree split covers branch nets of that name, so it is expected
to cure this as it cured run-11's leaf nets. That is not measured yet.

Gate-level simulation
---------------------

All 24 netlist runs failed, on the synthesised netlist as well as the final one, with the same
two checks in the first ring cycles::

   BENCH FAIL at 57.000 ns: ring_dout 1, expected 0
   BENCH FAIL at 107.000 ns: ring_dout 1, expected 0

The netlist runs start every variable at ones or at random values, and the RTL runs at zeros. The
frame register has had no asynchronous reset since the ring reset became synchronous, so until its
first clearing edge it holds what it powered up with, as the specification says (Reset, "Nothing
in the ring sees the asynchronous ring reset"). The bench's ring model still started with the
frame known to be zero, which the asynchronous clear used to make true, and it modelled the
synchroniser's unknown first stages by x, which a two-state simulator turns into 0 or 1, so that
at ones it expected the clear one edge early (the failure at 107 ns). The same RTL bench built
with ``--x-initial unique`` and run at ones reproduced the failure. The bench now starts with
nothing of the frame known and keeps the synchroniser's stages unknown by flags until ring_rst_n
has passed through them. Run ring_errors then passes at zeros, ones and random values (323,630
checks each), and ``signoff run --only lock,design,bench,gatesim`` on run-13n's synthesised and
final netlists passes::

   PASS  bench        18 of 18 items passed, 746 s
   PASS  gatesim      24 of 24 items passed, 2512 s

Own checks on run-13n
---------------------

The four-state reset simulation of the final netlist passes, so the chains that end on reset flops
hold in the routed netlist too (run-11's final netlist had eight scan_out bits X)::

   PASS reset-x: 0 control outputs and 0 internal nodes X after reset, res_data 0 X bits

The own clock report (ss, maximum rules, no derates) reads core_clk later and wider than on
run-11::

   CLOCK FUNC_90 core_clk sinks 8582 insertion max 4.814 ns (u_solver/period0[28]$_DFFE_PP_/CLK) min 4.021 ns (u_solver/operand_y[16]$_DFF_P_/CLK) spread 0.793 ns mean 4.275 ns
   CLASS FUNC_90 slowest trunk     2.341 ns, budget  1.901 ns, over by 0.440 ns
   CLASS FUNC_90 slowest balance   0.759 ns, no budget
   CLOCK FUNC_90 ring_clk sinks 982 insertion max 3.835 ns (u_ring/commit_coef[129]$_SDFFE_PP0P_/CLK) min 3.054 ns (u_ring/commit_coef[190]$_SDFFE_PP0P_/CLK) spread 0.781 ns mean 3.494 ns

FUNC_72 reads 4.794 ns and 0.793 ns. On run-11's route (arrivals with the constraints' derates),
the sinks whose arrival less their balance cells was the latest (u_corr1's lag registers, no balance cell) lay only 0.08 ns below the latest
arrival, so taking balance cells out with routed parasitics would not reach 4.0 ns. The trunk
itself is what is over.

Not checked on run-13n: the hand-off views and their read-back, the switch-over report and the
clock-gating report. The record check failed because runs/signoff.csv holds run-11's figures
(excepted endpoints 10,826 against 10,758), since the run was made without ``--record``.
