=======
clock-3
=======

Clock-3 reads the core clock of the route-6 database (FILTER_TAPS 16) again with the own clock
report, which now prints the segments of the slowest and the fastest branch and sums them against
the budgets of the specification, section Clock tree and timing budgets. Figures are at ss without
derates, with the wires extracted by the kit's maximum rules, from ``make clock-report`` unless a
row says otherwise. No flow stage was run.

Cause
-----

The first routed report (route-6) gave 4.538 ns of insertion and 1.491 ns of spread. It extracted
the wires into the database, but the timer reads parasitics only from a SPEF, so it timed every
net with its pin loads alone. The report now writes the extraction out and reads it back, and it
fails when the slowest branch shows no wire delay at all. The same session with the wires read
gives:

.. list-table::
   :header-rows: 1

   * - figure
     - first report
     - clock-3
   * - FUNC_90 insertion, latest pin
     - 4.538 ns (a band 0 decimator register)
     - 5.799 ns (u_avg_b0_ref_i/u_sram/u_macro/clk0)
   * - FUNC_72 insertion
     - 4.530 ns
     - 5.784 ns
   * - spread, earliest pin
     - 1.491 ns (u_avg_b1_meas_q/u_sram/read_data[31])
     - 1.054 ns (u_corr1/lag_im[36] at 4.745 ns)
   * - mean over the 8,710 sinks, FUNC_90
     - not printed
     - 5.204 ns
   * - ring_clk insertion, spread
     - 1.543 ns, 0.119 ns
     - 4.009 ns, 0.309 ns

The northeast read register that looked 1.5 ns early sits at 4.915 ns once its wires count. Both
FUNC modes still miss the 4.0 ns limit and the 0.6 ns skew limit.

Segments
--------

The slowest pin is an SRAM clock pin on the leaf net of tap 201. Its branch carries three balance
cells (1.295 ns) ahead of the tree builder's root, so the padding overshot there, and without them
the branch would arrive at 4.504 ns. Slowest branch in FUNC_90:

.. list-table::
   :header-rows: 1

   * - segment
     - instance
     - delay (ns)
     - arrival (ns)
     - budget (ns)
   * - pin (driving cell and wire)
     - smp_a
     - 0.087
     - 0.087
     - 0.70 for the pin, clock mux and test mux
   * - clock mux
     - u_clock_mux/u_gate_a (dlclkp_4)
     - 0.354
     - 0.441
     -
   * - clock mux
     - u_clock_mux/u_combine (nor2_4)
     - 0.092
     - 0.533
     -
   * - test mux
     - u_clock_mux/u_test_mux (mux2i_4)
     - 0.506
     - 1.039
     -
   * - root buffer, 33 um
     - clock_root_2
     - 0.670
     - 1.709
     - 0.021
   * - trunk root, 472 um
     - clock_trunk_45_root
     - 0.440
     - 2.149
     - 0.298
   * - trunk node, 989 um
     - clock_trunk_45_spine_1
     - 0.886
     - 3.035
     - 0.623
   * - trunk node, 216 um
     - clock_trunk_45_line_565_1
     - 0.629
     - 3.664
     - 0.136
   * - balance cells
     - clock_pad_16025870, clock_pad_40626116, clock_pad_56326273
     - 0.875, 0.217, 0.204
     - 4.959
     - none
   * - tree builder level
     - clkbuf_0_clock_tap_201_clk
     - 0.275
     - 5.234
     - 0.40 for the levels
   * - leaf, 324 um to the SRAM pin
     - clkbuf_2_2__f_clock_tap_201_clk
     - 0.565
     - 5.799
     - 0.30

Fastest branch in FUNC_90 (the pin, clock mux and test mux as above, 1.039 ns):

.. list-table::
   :header-rows: 1

   * - segment
     - instance
     - delay (ns)
     - arrival (ns)
     - budget (ns)
   * - root buffer, 87 um
     - clock_root_2
     - 0.683
     - 1.722
     - 0.055
   * - trunk root, 962 um
     - clock_trunk_53_root
     - 0.591
     - 2.313
     - 0.606
   * - trunk node, 805 um
     - clock_trunk_53_spine_1
     - 0.541
     - 2.854
     - 0.507
   * - trunk nodes, 800, 903 and 127 um
     - clock_trunk_53_line_1114_1 to _3
     - 0.425, 0.406, 0.282
     - 3.967
     - 0.504, 0.569, 0.080
   * - balance cell
     - clock_pad_9425804
     - 0.481
     - 4.448
     - none
   * - branch clock gate, driving its registers
     - clock_gate_116 (sdlclkp_4)
     - 0.297
     - 4.745
     - 0.40

By class, the slowest branch takes 1.039 ns in the pin and mux (budget 0.70), 2.625 ns in the
trunk (budget 1.078 ns for its 1.71 mm) and 0.840 ns below the trunk (budget 1.10), 4.504 ns
against 3.75 ns before the balance cells. The fastest takes 2.929 ns in a trunk of 3.68 mm (budget
1.95). The trunk's stages of 800 um meet their 0.50 ns share within about 0.04 ns. The misses
come from the mux (0.34 ns over), the root buffer at a fanout of 20 (0.67 ns with no wire to pay
for), the stretched spine hop of 989 um (0.89 ns) and the balance cells.

Insertion and the sign-off's mean
---------------------------------

The sign-off run of route-6 gives a mean core_clk arrival of 5.176 ns at ss in FUNC_90. The steps
from the first report's figure to it were measured in one openroad session on the route-6
database, with SPEF files extracted by the kit's nominal (ORFS rcx_patterns.rules) and maximum
rules.

.. list-table::
   :header-rows: 1

   * - measure
     - FUNC_90 (ns)
   * - latest pin, no wire parasitics, no derates (first report)
     - 4.538
   * - latest pin, nominal rules
     - 5.613
   * - latest pin, maximum rules (the judged insertion)
     - 5.799
   * - mean of the late arrivals over all 8,710 sinks, maximum rules
     - 5.204
   * - mean of the midpoint of early and late arrival over the 8,702 registers
     - 5.172
   * - the same with the SDC's 5% derates
     - 5.174
   * - sign-off command
     - 5.176

So the wires that the first report lost make 1.075 ns, the maximum rules 0.186 ns at the latest
pin (0.10 ns on the mean), and the mean lies 0.595 ns below the latest pin. The derates cancel in
the midpoint, and the eight SRAM pins move the mean by 0.001 ns. The driving cell on smp_a
(clkbuf_8 in the SDC) adds 0.087 ns in every row. The arrival at the mux output, 1.036 ns, is
the generated clock's source latency and counts in every row too.

The result port's reference is the register nearest that mean (at_mean_arrival, here
u_corr1/accumulator_carry_im[19] at 5.176 ns). The sign-off's port skew item puts every one of the
118 port registers within 0.208 ns of the mean, against 0.5 ns, and the 69 result port registers
lie from 5.015 to 5.343 ns. The port budget therefore holds with the tree as built, although the
insertion misses.

Checks on bad inputs
--------------------

- ``make clock-report-bad`` weakens every trunk buffer of a copy of the database to clkbuf_2 and
  estimates its wires from placement. The report failed with insertion 10.822 ns in FUNC_90 and
  named the root buffer, the trunk root and every trunk node of the slowest branch over budget, as
  the target expects.
- A SPEF that holds a single data net leaves the clock without wires. The report then gave the
  first report's 4.538 ns again and failed on its parasitics item ("no wire delay on the slowest
  branch").

Not done
--------

The tree was not changed, so both limits still miss. The latest unpadded branch was not
reported, and the report does not yet say where the padding overshoots.
