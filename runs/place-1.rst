============================
place-1: first placement
============================

The full design went through synthesis, floorplan and global placement with the flow in flow/
(8 threads). Global placement took 8 minutes and ended at an overflow of 0.158.

Placed timing, ss_100C_1v60, ideal clocks, from the per-mode SDC on ``3_3_place_gp.odb``:

.. list-table::
   :header-rows: 1

   * - mode
     - worst core_clk path
     - slack (ns)
   * - FUNC_90
     - u_config/working[21] (load of the working set from the framer)
     - +1.48
   * - FUNC_72
     - the same
     - +4.17
   * - SCAN_SHIFT
     - u_avg_b1_meas_i/u_sram/read_data[25]
     - +17.28

TNS is 0 in every mode. The worst path is the framer's combinational ``load_working`` into about
700 enables of the configuration, which should be registered if it tightens after the tree.

The floorplan check (scripts/check_floorplan.tcl) passed every item but one::

    PASS outline: die 3228.7 x 2159.7 um, width to height 1.495 (1.5 +- 0.02)
    PASS utilization: cells and macros 45.9% of the core (45%, -1 to +2 points), 47.0% with taps
    PASS orientation: rows MX R0 MX R0 from the south
    PASS column_height: core 2138 um: south strip 119.2, band 0 channel 141.7, back-to-back 45.9, band 1 channel 142.4, north strip 22.6 um
    FAIL clock_reach: 8473 core_clk sinks (0 not found in the layout), farthest 3616 um (x plus y) from the clock pins at u_avg_b1_meas_q/u_sram/read_data[31]$_DFF_P_/CLK, limit 3100 um

In that placement the read registers beside the port-0 pins of the northeast macro lie past the
3.1 mm reach that the clock budget allows. The plan's geometry puts the top row's pins about
1,700 um north of the clock pins, so the macro's far pins are out of reach and only its registers
can be pulled west. The placement that CI makes from the committed flow passes with 3 um to spare::

    PASS clock_reach: 8473 core_clk sinks (0 not found in the layout), farthest 3097 um (x plus y) from the clock pins at u_extract_b1_meas/count[12]$_DFF_PN0_/CLK, limit 3100 um

The margin is too small to trust, so the finding stays open in the review table (P2), and the
insertion itself is to be measured after the clock tree.

The same check fails on a met5 routing setting (``make check-floorplan-bad``)::

    FAIL routing_layers: signals met1 to met5, signal pins on met2, met3

Not run: detailed placement, clock tree, routing.
