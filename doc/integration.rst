===============================
Ferberite-DCR integration notes
===============================

``dcr`` is one flat sky130hd hard block with eight SRAM macros in a column west of its middle. The
route-6 layout, a 16-tap build, is 3,226.9 x 2,159.68 um. The converter pins are at the south end of
the west edge, the result port at the south end of the east edge, and the ring and test pins in the
west half of the north edge. Register behaviour is in "Ferberite-DCR interface", and the derivations
behind the budgets in "Ferberite-DCR specification". These notes say what the chip has to provide.

Figures marked route-6 come from the route-6 database (FILTER_TAPS 16) and its sign-off run. The
build now uses 12 taps, so they will change with the first routed 12-tap layout.


Pins
====

Every signal pin is on met2 (north edge) or met3 (west and east edges). VDD and VSS are met5 straps.
Budgets count from the rising edge of the clock named. "At the pin" is the clock at our pin, "at the
registers" the mean core_clk arrival at the result port's registers.

.. list-table::
   :header-rows: 1
   :widths: 14 5 5 10 16 50

   * - port
     - dir
     - width
     - edge
     - clock
     - budget and what it assumes
   * - smp_a, smp_b
     - in
     - 1
     - west
     - 90 MHz, 72 MHz
     - free-running sample clocks, driven like a clkbuf_8
   * - rate_sel
     - in
     - 1
     - west
     - asynchronous
     - none at the pin, held as under Head select
   * - rst_n
     - in
     - 1
     - west
     - asynchronous
     - none at the pin, lengths under Resets
   * - adc_ref, adc_meas
     - in
     - 12 each
     - west
     - selected sample clock
     - valid from 4.5 ns after the edge until 1.5 ns after the next edge at the pin, so the
       converter's clock-to-out plus board and chip wiring must lie between 1.5 ns and 4.5 ns
   * - res_valid, res_data
     - out
     - 1, 64
     - east
     - core_clk at the registers
     - the receiver may take up to 5.5 ns of setup and 0 ns of hold, against 50 fF
   * - res_ready
     - in
     - 1
     - east
     - core_clk at the registers
     - valid 0 ns after the edge and at most 5.5 ns after it
   * - core_clk_out
     - out
     - 1
     - east
     - core_clk
     - forwarded clock for the result receiver, 50 fF
   * - ring_clk
     - in
     - 1
     - north
     - 20 MHz
     - clock, driven like a clkbuf_8
   * - ring_rst_n
     - in
     - 1
     - north
     - asynchronous
     - none at the pin, lengths under Resets
   * - ring_din, ring_frame
     - in
     - 1 each
     - north
     - ring_clk at the pin
     - 0 ns minimum, 22.5 ns maximum after the edge
   * - ring_dout
     - out
     - 1
     - north
     - ring_clk at the pin
     - the next block may take 22.5 ns of setup and 0 ns of hold, against 50 fF
   * - scan_clk
     - in
     - 1
     - north
     - 25 MHz
     - test only
   * - test_mode, scan_en
     - in
     - 1 each
     - north
     - static
     - both 0 in function, both 1 in shift
   * - scan_in
     - in
     - 16
     - north
     - scan_clk at the pin, falling edge
     - 0 ns minimum, 16 ns maximum after the falling edge
   * - scan_out
     - out
     - 16
     - north
     - scan_clk at the pin
     - the tester may take 16 ns of setup and 0 ns of hold, against 50 fF

The asynchronous inputs may change at any time. Inside the block they reach their synchronisers and
clears within 5 ns. Every data input is assumed to be driven like a buf_4. In function the scan ports keep 10% of the
core period against core_clk, which only matters for a chip that reuses them.


Clocks
======

smp_a (90 MHz) and smp_b (72 MHz) come from the two comb heads' converters and must both run at all
times, including during reset. core_clk is made inside the block by a glitch-free mux of the two and
leaves the block again on core_clk_out. ring_clk (20 MHz) must run whenever the ring is used and
during every ring reset. scan_clk (25 MHz) is needed only in test.

The result port is timed against core_clk at its registers. The receiver must clock res_valid,
res_data and res_ready with core_clk_out, not with smp_a or smp_b. core_clk_out follows the
selected head, stops low during rst_n and during a switch, and restarts with a whole high phase.

``make result-clock DB=... SPEF_DIR=...`` times the result port as the receiver sees it, with the
budgets of the table under Pins counted from core_clk_out at our pin. It runs FUNC_90 and FUNC_72
at ss, tt and ff, each in an OpenROAD session of its own with propagated clocks, and reads the
corner's SPEF from SPEF_DIR (as the hand-off writes it) or estimates the wires from placement. It
reports the core_clk arrival at the port registers, the core_clk_out arrival at its pin, the offset
between the two, and the worst setup and hold slack of the outputs and of res_ready. Any negative
slack fails the target.

On run-20's final database, with the hand-off's SPEF of each corner, core_clk_out reaches its pin
ahead of the mean core_clk arrival at the 69 port registers, and every slack is positive. The
receiver adds the offset to its own timing.

.. list-table::
   :header-rows: 1

   * - corner (FUNC_90)
     - core_clk_out minus the mean of the registers (ns)
     - outputs setup / hold (ns)
     - res_ready setup / hold (ns)
   * - ss_100C_1v60
     - -0.760 (-1.145 to -0.589 from each register)
     - 1.420 / 1.591
     - 1.379 / 0.585
   * - tt_025C_1v80
     - -0.413 (-0.616 to -0.321)
     - 3.351 / 0.804
     - 3.145 / 0.252
   * - ff_n40C_1v95
     - -0.267 (-0.394 to -0.208)
     - 4.164 / 0.522
     - 3.898 / 0.134

FUNC_72 gives the same offsets and hold slacks, with 2.8 ns more setup slack. res_ready passes a
buf_2 after its input buffer, which the cleanup ECO adds, because on the clock tree database it
missed hold by 25 ps at ff (placement estimate).


Head select
===========

rate_sel comes from the instrument's head sequencer and is synchronised inside the block. It must
stay stable for at least 83.3 ns (six smp_b periods) after each change, and from at least 100 ns
before rst_n rises until core_clk runs. A switch completes within 70.8 ns at zero delay and within
76.5 ns with the delays that the constraints and the clock budget allow, and core_clk stops low for
at most 36.1 ns during it. A switch during an average abandons that average, and the first result on
the new head comes after one whole average on it. The converter must switch its data to the new head
together with rate_sel.


Converter
=========

adc_ref and adc_meas are launched by the sample clock that rate_sel selects and are timed against
that clock at our pins. The window is fixed at every corner. Each adc bit carries hold delay cells
inside the block, which is what lets the minimum be 1.5 ns. A converter whose
data can change sooner than 1.5 ns after its clock at our pin breaks hold, so board and chip
routing must keep the data path at least as long as the clock path plus that margin.


Resets
======

Both resets assert asynchronously and are released through two-flop synchronisers.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low
     - clocks that must run
     - effect
   * - rst_n alone
     - 100 ns
     - smp_a, smp_b
     - core and clock mux cleared, core returns on the last committed set
   * - ring_rst_n alone
     - 100 ns
     - ring_clk
     - ring cleared except the commit copy, core keeps measuring
   * - both together
     - 300 ns
     - smp_a, smp_b, ring_clk
     - also the commit copy and its handshake, back to the defaults

At power-up both must be low together for 300 ns. The release order is free. After ring_rst_n rises
the third ring_clk edge is the first that shifts or executes. After rst_n rises the first core_clk
pulse comes within 55.6 ns (FUNC_90) or 69.4 ns (FUNC_72). The frame, the register bank and the
commit request clear on ring_clk edges, two edges after the first that samples ring_rst_n low, so
ring_clk must run during every ring reset. A COMMIT that executed before that clearing edge still
reaches the core, unless it was waiting behind an earlier transfer when the bank cleared.

Power-up then continues with a write of the registers and CONTROL.enable = 1 over the ring, a COMMIT
write, and polling of COMMIT until it reads 0.


Register ring
=============

Blocks on one ring share ring_clk and ring_frame, and each ring_dout feeds the next ring_din. Every
``dcr`` adds 40 bits to the chain. A direct hop from one block's ring_dout to another's ring_din
closes if the clock-to-output plus the wire and the ring_clk skew between the two blocks stays
within 22.5 ns. For hold the skew must stay below the minimum clock-to-output. In the route-6
models ring_dout leaves 5.4 ns (ss) after ring_clk at our pin.


Scan
====

- test_mode selects scan_clk for both the core tree and the ring tree. It must be 0 in function
  and should change only while rst_n and ring_rst_n are low.
- scan_en = 1 shifts and opens every clock gate. It is static within each mode.
- There are 16 chains, scan_in[i] to scan_out[i], stitched after placement with core flops first
  and ring flops last. The clock mux flops and the reset synchronisers are not scanned. The chain
  lengths were not measured on route-6, because the scan shift check was not run on the routed
  database.
- Only shift (SCAN_SHIFT) is timed, at 25 MHz.

A capture mode would need more than a constraint file. In SCAN_SHIFT the ring tree reaches its flops
about 3 ns before the core tree, so every capture path from a ring flop into a core flop would miss
hold by about that much. Such a mode needs either the two trees balanced in test or a capture clock
that pulses the two domains separately, and hold repair across the crossings. Shift hold itself is
met at every corner on run-17 (+0.297 ns at ss, +0.057 ns at ff).


Power
=====

The supply nets are VDD and VSS. The block's grid uses met4 and met5 and its signals met1 to met4,
so the chip connects only to the met5 straps, which are the VDD and VSS pins in the LEF, and must
route no signals over the block on met4 or below.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - power over the bench's sustained workload
     - 132.7 mW (60.1 mW SRAMs)
     - run-17 sign-off run
   * - static IR drop inside the block
     - 0.037% (0.67 mV) on VDD and 0.036% (0.64 mV) on VSS, with every met5 pin shape as a source
     - run-17 sign-off run
   * - limit on the block's own drop
     - 3% per rail (54 mV at 1.80 V)
     - specification

The IR figure counts each SRAM at 5 mW, as the requirement states, and not at the 60.1 mW that the
power run puts on the eight macros together. The drop from the pads to our met5 pins is the chip's
own share and adds to ours.


Hand-off views
==============

``make handoff`` writes the views to build/handoff from the final database, each in an OpenROAD
session of its own, and then reads every view back. A view that does not read back fails the target.
``make handoff-bad`` shows each read-back failing on a broken copy (a LEF with res_data[0] moved by
10 um, an SDC naming an unknown port, a Liberty model without the adc_ref[0] setup arc, and a
truncated model).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - view
     - contents
     - read back by
   * - dcr.gds
     - the flow's GDS with the SRAM and cell layouts merged
     - KLayout: top cell dcr, extent equal to the LEF outline, the eight SRAM instances with their
       diffusion, no empty cell, every LEF pin shape on its metal's pin layer and every label inside
       its pin
   * - dcr.lef
     - abstract with pins and obstructions
     - KLayout, as above
   * - dcr.v, dcr_power.v
     - netlist without and with supplies (the latter with fill, tap and decap cells)
     - OpenSTA links dcr.v without warnings. OpenROAD links dcr_power.v against the LEFs with every
       cell's supply pins connected and the same logic cells
   * - dcr_ss_100C_1v60.spef, dcr_tt_025C_1v80.spef, dcr_ff_n40C_1v95.spef
     - OpenRCX with the kit's max, nominal and min rules
     - OpenSTA, every net with loads annotated
   * - dcr_func_90.sdc, dcr_func_72.sdc, dcr_scan_shift.sdc
     - the mode constraints as written by the tool, with the result port's reference register
       restored
     - OpenSTA on dcr.v, no warning
   * - dcr_MODE_CORNER.lib, nine models
     - one per mode and corner, each written with one corner loaded
     - OpenSTA, port by port against dcr.v with the corner's SPEF
   * - switch_over.rst
     - switch-over report of the final netlist, with the final database's select and clock path
       delays at ss
     - copied from the own switch-over check

The port comparison sets every data input 0 ns after one clock and requires every output 0 ns after
it, with the clocks asynchronous to each other, then compares the worst setup and hold slack of each
port between the netlist and the model. The tolerance is 20 ps. That is what the output tables'
interpolation at 50 fF can cost, and it is small against the 50 ps hold uncertainty. On route-6 the
largest setup difference was 17 ps (res_data at ss) and the inputs' hold agreed exactly. Output hold is
compared to 100 ps instead, because the model has a single clock-to-output table, the late one, and
its early delay is therefore up to 62 ps late (route-6, FUNC_90 at ss). Ports held by case analysis
or named in a path exception (test_mode, scan_en, rate_sel, rst_n, ring_rst_n, and in SCAN_SHIFT the
idle converter, result and ring ports) are listed and not compared, because a model carries no
exceptions. core_clk_out is not compared either, because it is a clock output.

How the models are written:

- core_clk and core_clk_out are removed for the model, so every arc refers to the sample clock pin
  (or scan_clk) and includes the tree insertion.
- The SDC's driving cells are left out, so the integrator's own drivers are not counted twice.
- The models carry no derates and no uncertainty. Our SDC derates cells and nets by 5% and the SRAM
  by 10%, which at ss moves the converter's setup requirement by about 0.5 ns. The chip must derate
  the model's arcs itself.
- The model's clock tree path groups are dropped, because OpenSTA added them to the capture clock
  a second time.
- In each functional mode the netlist also reaches the result port and some scan_out bits from the
  deselected sample clock through the stopped side of the clock mux. The model has no such arc, and
  the comparison lists it without failing.


Estimated or not characterised
==============================

- The SRAM has a typical view only (TT, 1.8 V, 25 C), used at every corner with a 10% derate in our
  SDC.
- No model carries OCV derates, and none has an early clock-to-output table.
- The IR figure assumes 5 mW per SRAM.
- Route-6 still fails its sign-off (setup -0.209 ns in FUNC_90 at ss, hold at tt, ff and in shift,
  router shorts, antennas, DRC), so the views are for integration trials and not for tape-out.
