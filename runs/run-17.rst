======
run-17
======

Run-17 adds a cleanup ECO stage after the final ECO and runs it on run-15's final route. Its build
folder was a copy of run-15's, with the final ECO's result renamed by hand to
``5_2_final_route.odb``, the name that the flow now gives it. Every stamp up to the final ECO
matched by content, so ``make THREADS=14`` started at the new stage. Fill, the final database, the
GDS, the sign-off command (``-j 10 --record``) and the own checks followed on its result. The
clone was of c543126, and its working tree held the stage exactly as commit afd9869 has it.

Cause
-----

Run-15's final ECO routed the whole block on the kept guides and reached zero violations. Its
antenna rounds then routed only the new diodes' nets among the kept wires, and the last of them
left six violations at the southwest SRAM's northwest corner, one of which reached the sign-off
as an LVS short. Run-16 showed that rerouting a few nets of that route among the kept wires does
not converge at that corner (185 to 2,541 violations left). It also found that each of run-15's
slew and capacitance misses is a long or detoured wire that the repair reads within the limits,
since it buffers by its own Steiner estimate.

Fix
---

flow/eco_cleanup.tcl (with flow/eco_cleanup_extract.tcl) runs between the final ECO and fill:

- The final ECO's result is extracted with the kit's maximum and minimum rules.
- Each load over 95% of the slew limit that lies more than 300 um from its driver gets a buffer
  halfway, moved out of an SRAM by its nearest edge when the halfway point lies inside one.
- Setup and hold are repaired with margins of 0.05 ns, on the extracted parasitics.
- New and resized cells are placed with every other cell locked, and the changed nets and the
  nets of the capacitance misses get new global routes.
- Every signal wire is removed and the block is routed in full on the guides.
- Up to three antenna rounds follow. A round repairs 20% below the ratio limit and routes the new
  diodes' nets among the kept wires; where that leaves a violation the block is routed in full
  again.

The stage found 27 slew pins (at 95% of the limit) and 2 capacitance pins on the extracted route::

   CLEANUP ECO long wire: u_corr0/net23324, 1 loads 869 um from the driver, sky130_fd_sc_hd__buf_8 at (772, 487)
   CLEANUP ECO long wire: u_corr0/net23321, 1 loads 754 um from the driver, sky130_fd_sc_hd__buf_8 at (814, 487)
   CLEANUP ECO long wire: clknet_1_0_0_ring_tree_clk, 6 loads 1015 um from the driver, sky130_fd_sc_hd__clkbuf_16 at (524, 979)

The setup repair resized two cells and moved the worst FUNC_90 endpoint from -0.00 to +0.06 ns
(the stage's own report, estimated parasitics for the changed nets). The ring tree buffer left 19
endpoints in the ring under the 0.05 ns hold margin, which took 15 dlygate4sd3_1 in u_ring. So 20
cells were placed and 34 nets routed again globally.

Route
-----

.. list-table::
   :header-rows: 1

   * - route
     - violations after each iteration
     - result
   * - full route, 92,084 wires removed
     - 92,439, 55,682, 53,508, 9,687, 1,667, 739, 472, 287, 181, 124, 92, 84, 84, 6, 2, 2, 0
     - 0 after 17 iterations
   * - antenna round 1: 92 nets, 220 diodes
     - 8,381, 2,590, 2,093, 427, 196, 150, 68, 45, 45, 9, 8, 8, 0
     - 0 after 13 iterations
   * - antenna round 2: 9 nets, 57 diodes
     - 661, 134, 79, 13, 13, 0
     - 0 after 6 iterations
   * - antenna round 3: 1 net, 6 diodes
     - 47, 4, 1, 0
     - 0 after 4 iterations, 1 antenna net left

The routes' last violations lay at the same corner as run-15's, on met1 and met2 just above the
southwest SRAM's top edge, where the final ECO's SRAM clock net and the nets into the SRAM's west
pins pass. After ten iterations of the full route, 72 of its 92 violations lay within x 500 to 600
um and y 450 to 500 um; after ten iterations of the first antenna round, all 8 did, for example::

   violation type: Short
       srcs: net:net25404 net:clknet_2_2__leaf_clock_tap_223_clk_sram
       bbox = (553.5400, 457.4000) - (553.6800, 457.5400) on Layer met1

This time every antenna round's route among the kept wires converged. The stage took 3 h 16 min at
14 threads. The full route took about 2 h of it, longer than run-15's 1 h 17 min because an
8-thread route trial of the same database ran beside it for its first hour (stopped at its first
iteration, 91,311 violations, with no pin left without access). The three antenna rounds took
1 h 9 min.

The one net left over the ratio is net28456, the enable of thirteen clock gates (twelve of
clock_gate_40 to clock_gate_57 and u_extract_b1_ref's gate), at 497.13 on met1 against 400.

Sign-off
--------

``signoff run signoff/dcr.toml --out build/signoff/full -j 10 --record`` took 71 min::

   SIGNOFF FAIL dcr (not signed off): 24 passed; failed: routing, antenna, lvs, slack; open:
   electrical; not applicable: frozen, rebuilt, levels, faults, record

Routing, lvs and slack failed only on their pending rows from run-15 ("nothing fails under the
pending row"), which are now removed. Antenna failed on the one net above, for which a row is
now listed. Electrical is open on one SRAM output pin.

.. list-table::
   :header-rows: 1

   * - item
     - run-15
     - run-17
   * - FUNC_90 setup at ss
     - -0.0013 ns on 1 endpoint
     - +0.032 ns
   * - hold, worst mode and corner
     - +0.076 ns (ff)
     - +0.057 ns (ff)
   * - LVS
     - 1 short (net25404 with u_config/net25868)
     - clean
   * - routing (the router's check)
     - 1 short
     - clean
   * - antenna
     - 0 nets
     - 1 net (net28456, 497.13 against 400 on met1)
   * - slew over 1 ns at ss
     - 5 pins (up to 1.248 ns)
     - 0 pins
   * - capacitance over the limit
     - 2 SRAM output pins at ss and tt, 1 at ff
     - 1 SRAM output pin at ss and tt (u_avg_b1_ref_i dout0[30], 29.99 fF against 27.56 fF), 0 at ff
   * - DRC (the kit's deck)
     - clean
     - clean
   * - IR drop
     - VDD 0.037%, VSS 0.036%
     - VDD 0.037% (0.67 mV), VSS 0.036% (0.64 mV)
   * - power
     - 132.7 mW
     - 132.7 mW (132.685)
   * - wire length
     - n/a
     - 4,812,400 um

Setup in FUNC_72 at ss is +1.560 ns and in SCAN_SHIFT +2.378 ns; hold at ff is +0.057 ns in every
mode. The figures are in runs/signoff.csv, written by this run.

A second start of antenna, lvs and routing alone (``--only``, -j 3), with the rows updated, ran
beside the other work on the same GDS. Its lvs item passed (10 of 10), its antenna item was open
on the listed row, and its routing item was stopped by the kernel's out-of-memory killer (``openroad exited with -9``) while
the machine also held the fourth antenna round below and the own checks. So the routing item is
judged by the full run above, where its only failure was the stale row.

Own checks on the final database
--------------------------------

All were run on run-17's final database and netlist:

- ``make handoff``: 14 read-back checks pass (GDS, LEF, netlists with and without power pins, SPEF
  for ss, tt and ff, SDC for each mode, Liberty for each mode and corner, the switch-over report).
- Switch-over on the final netlist: A to B 70.734 ns, B to A 66.567 ns, reversed within a switch
  59.505 and 67.007 ns, after a reset 59.439 and 55.230 ns, narrowest pulse 5.555 ns, 0 samples
  lost. These are run-15's figures.
- Four-state reset simulation: 0 control outputs and 0 internal nodes X after reset.
- Clock-gating report: 36 checks, 4 in every mode and corner, setup at least 8.964 ns (ss) and hold
  at least 0.416 ns (ff).
- Scan: the shift simulation passes on 16 chains, and the scan check passes.
- Utilization report: 47.1% of the core (45% +- 2.1 points).
- Clock report: core_clk insertion 4.665 ns in FUNC_90 and 4.645 ns in FUNC_72, spread 0.745 ns in
  both (run-15: 4.672 ns, 4.651 ns and 0.700 ns). The latest sink is now u_avg_b0_ref_q's
  add_data[6] behind clock_trunk_57, whose trunk root wire (1,409 um) takes 0.374 ns and whose
  branch holds a 0.886 ns balance cell. The route moved the clock wires, so the spread grew by 45
  ps. ring_clk reads 4.964 ns with 1.218 ns of spread (run-15: 0.848 ns), since the new ring tree
  buffer delays six of its branches. The sign-off's clocks item passes.
- Floorplan check on the routed database: fails on utilization alone, 47.4% against 45% -1 to +2
  points (48.5% with taps).

Fourth antenna round
--------------------

The stage allows three rounds. A fourth round was tried on a copy of the stage's result, in an
OpenROAD session of its own (outside the repository), with the loop's own steps: check, repair 20%
below the limit, route the new diode's net among the kept wires, and route in full where that
leaves a violation. It found the one net, added one diode, and the router then stopped on a pin
without access point that no round had touched, as in every fresh session on run-15's route
(run-16)::

   [ERROR DRT-1231] Pin u_cordic0/iteration\[0\]$_DFFE_PN0P_/RESET_B does not have access point

With that net's wire removed, the route among the kept wires read 95, 23 and then 22 violations for
17 iterations. The full route that followed was stopped in its first iteration to free the
machine for the CI run, so the trial gave no database. The
stage's own rounds run in the session of the full route and never met that error. So a fourth
round inside the stage is the next step, and the bound stays at three until a run shows it.

What went unchecked or is left
------------------------------

- The one antenna net, net28456.
- u_avg_b1_ref_i dout0[30] over its capacitance limit at ss and tt. Its capture register stands
  beside the pin, so the excess is wire, and the full route did not shorten it.
- core_clk insertion and spread, and utilization on the routed database, as listed in
  signoff/pending.
- The run started at the cleanup ECO on a copy of run-15's build folder, so it is not a run from
  an empty folder. Its stages before the final ECO come from run-15, run-14, run-13 and pre13.
- The comment at the head of flow/eco_final.tcl still says that the final ECO writes the database
  that fill reads. The flow now renames that result for the cleanup ECO, and the comment was left
  so that the final ECO's stamp, and with it run-15's final ECO result, stays valid.
