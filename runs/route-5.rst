=======
route-5
=======

Route-5 was meant as the first run to GDS and the first whole sign-off run. It stopped in
detailed routing, so neither was reached. It rebuilds the design from
synthesis of the current RTL (the interpolator's chunk writes by fixed slices) with three
changes against route-4: the clock tree of clock-2, a placement density of 0.45 in place of
0.55, and a band 0 channel of 0.46 of the spare height (218 um) in place of 0.38 (179 um).
Detailed routing was bounded at six optimization iterations, so that the run and the sign-off
could fit into one working session.

Placement and tree
------------------

The lower density spread the cells over more of the free core, but the band 0 channel still
holds about the same number of cells (11,700 in the window that held 11,300 in route-4), now
over a fifth more height. Global placement at 0.45 also left a read register of the northeast
SRAM inside the northeast keep-out, at (2865, 1691) um. The keep-out is made soft before
detailed placement, so the register stayed there, 4,475 um (x plus y) from the clock pins.

After the tree and its repair (two corners, placement parasitics)::

    wns max -0.076
    tns max -1.351
    worst slack min 0.100

    CLOCK FUNC_90 core_clk sinks 8710 insertion max 5.210 ns min 4.866 ns spread 0.343 ns
    CLOCK FUNC_72 core_clk sinks 8710 insertion max 5.198 ns min 4.854 ns spread 0.343 ns
    CLOCK FUNC_90 ring_clk sinks 1112 insertion max 4.003 ns min 3.741 ns spread 0.261 ns

The latest sink is a register of the configuration, and insertion is 0.34 ns longer than the
same tree gave on the denser route-4 placement (clock-2).

Global route
------------

The global route converged after 33 extra iterations::

    met1   1427739   308116   21.58%   0 / 0 / 0
    met2   1247825   217110   17.40%   0 / 0 / 0
    met3    927265    97111   10.47%   0 / 0 / 0
    met4    618313    23402    3.78%   0 / 0 / 0

Repair on global-route parasitics inserted 730 buffers for slew and capacitance and 70 hold
buffers, and ended at FUNC_90 WNS +0.014 ns with hold met at the 0.1 ns margin. Antenna repair
inserted 6,207 diodes in five rounds, and 3 nets were left above the ratio.

Detailed routing
----------------

The first pass of detailed routing (12 threads, 1 h 15 min) ended at 7,099 violations, against
15,872 for route-4 after five iterations::

    iteration   route-4    route-5
    0           155,130    147,217
    1           115,285    109,442
    2           110,575    103,663
    3            42,566     33,722
    4            22,869     14,765
    5            15,872      9,413
    6           stopped      7,099

The flow then ran its own antenna repair after detailed routing (``MAX_REPAIR_ANTENNAS_ITER_DRT``
of 5). Each round inserted diodes and restarted the router, and each ended worse than the pass
before it::

    [INFO GRT-0012] Found 313 antenna violations.
    [INFO GRT-0015] Inserted 580 diodes.
    ...   Number of violations = 15003.
    [INFO GRT-0012] Found 81 antenna violations.
    [INFO GRT-0015] Inserted 195 diodes.
    ...   Number of violations = 22090.   (fifth iteration of the third pass)

The run was stopped in the third pass, two hours after detailed routing began, so no routed
database, GDS or sign-off run came out of it. The DRC report at the end of the second pass lists
13,836 violations, and 12,904 of them lie in the band 0 channel and its west mouth (x 400 to
1,400 um, y 400 to 800 um), mostly met1 shorts and spacing.

What follows
------------

- The flow now skips the antenna repair after detailed routing, since antennas are repaired
  after global routing with a 30% margin, and the first pass's result is kept.
- The widened channel and the lower density halved the violations but did not clear the band 0
  channel. The ring (2,100 cells there), configuration (700) and framer (1,200) still share it
  with the correlator (3,100) and the averagers. They need a place of their own outside the
  channel, or the channel needs fewer horizontal wires, before detailed routing can close.
- The northeast keep-out must stay hard through detailed placement, or global placement at this
  density must be kept out of it, so that no core_clk sink lands beyond the clock reach.

Not reached in this run: a routed database, GDS, hand-off views, the routed clock report, the
whole sign-off run and the own checks on the routed database.
