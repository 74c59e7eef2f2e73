===============================
Ferberite-DCR integration notes
===============================

``dcr`` is one flat sky130hd hard block of about 3,042 x 2,028 um core, with eight SRAM macros in a
column west of its middle. The converter pins are at the south end of the west edge, the result
port at the south end of the east edge, and the ring and test pins in the west half of the north
edge. Port budgets and register behaviour are in "Ferberite-DCR interface", and the derivations
behind them in "Ferberite-DCR specification". These notes say what the chip has to provide.


Clocks
======

- smp_a (90 MHz) and smp_b (72 MHz) come from the two comb heads' converters and must both run at
  all times, including during reset. The block is timed with a clkbuf_8 driving each clock pin.
- ring_clk (20 MHz) must run whenever the ring is used and during every ring reset, because the
  register bank, the commit request and, with both resets, the commit copy are cleared
  synchronously in ring_clk.
- scan_clk (25 MHz) is needed only in test.
- core_clk is made inside the block. The chip does not supply it, and it leaves the block again on
  core_clk_out for the result receiver.

The insertion delay from smp_a or smp_b at our pin to the core registers is about 3.75 ns at ss,
which the chip's converter and receiver timing must take into account. The measured insertion and
skew are in runs/.


Reset sequence
==============

At power-up:

1. Hold rst_n and ring_rst_n low together for at least the specification's both-low time, with
   ring_clk, smp_a and smp_b running and rate_sel settled.
2. Release ring_rst_n. The ring takes frames from the third ring_clk edge after the release.
3. Release rst_n, in either order with ring_rst_n. The core starts on the default commit copy with
   measuring disabled.
4. Write the registers and CONTROL.enable = 1 over the ring, then COMMIT, and poll COMMIT until it
   reads 0.

Later, either reset may be used alone at its minimum length. A ring reset alone leaves the core
measuring on its last committed set, and a COMMIT that executed before the ring reset was asserted
still reaches the core unless it was waiting behind an earlier transfer when the bank cleared. A core reset alone brings the core back on the last committed
set without any ring access. Only both together return to the defaults.


Head select
===========

rate_sel comes from the instrument's head sequencer and is synchronised inside the block. It must
follow the specification's select rule, in particular staying stable for six smp_b periods after
each change and around the release of rst_n. The sequencer should switch between measurements. A
switch during an average abandons that average, and the first result on the new head comes after
one whole average on it. The converter must switch its data to the new head together with rate_sel.


Converter
=========

adc_ref and adc_meas are timed against the selected sample clock at our pins, as given in the port
table. The budgets are fixed at every corner, so the board and chip routing between the converter
and our pins must keep the converter's clock-to-out within that window as seen at the pins. Each
adc bit carries about 2.5 ns of delay cells inside the block for hold at ss. The measured hold and
setup slack are in runs/.


Result port
===========

The receiver must clock res_valid, res_data and res_ready with core_clk_out, not with smp_a or
smp_b. core_clk_out follows the selected head, stops low during rst_n and during a switch, and
restarts with a whole high phase. The receiver must therefore accept a stopped clock and a change of
period. The output and input budgets count from core_clk at the port registers. The delay from
there to core_clk_out at its pin is measured in runs/ and belongs in the receiver's timing.

A receiver that keeps res_ready at 1 never loses a word. A word it leaves waiting for a whole
average is dropped and counted in STATUS.


Register ring
=============

Blocks on one ring share ring_clk and ring_frame, and each ring_dout feeds the next ring_din. Every
``dcr`` adds 40 bits to the chain. The frame format and timing are in the interface, section
Register ring.

The ring budgets are the block's limits, 45% of the period each way. A direct hop from one block's
ring_dout to another's ring_din only closes if the measured clock-to-output, plus the wire and the
ring_clk skew between the two blocks, stays within the receiving block's 22.5 ns input budget. For
hold, the ring_clk skew between neighbours must stay below the measured minimum clock-to-output. The
clock-to-output figures are in runs/.

ring_rst_n asserts asynchronously. The chip should nevertheless assert it in step with ring_clk,
like ring_frame. An assertion that lands within the setup window of the one edge that copies a
commit into the commit copy can leave that copy partly written, because the bank and the pending
commit clear at once while the copy takes them.


Test mode and scan
==================

- test_mode is static. It must be 0 in function and should only change while rst_n and ring_rst_n
  are low, because it switches the core and ring trees.
- scan_en is 1 during shift and 0 in function. It also opens every clock gate of the block.
- In test, scan_clk drives both trees. Only shift (SCAN_SHIFT) is timed, at 25 MHz.
- There are 16 chains, scan_in[i] to scan_out[i], stitched after placement. Their lengths are in
  the hand-off scan report in runs/. The clock mux flops and the reset synchronisers are not
  scanned.


Power
=====

The supply nets are VDD and VSS, with block pins on met5. The block's grid uses met4 and met5 and
its signals met1 to met4, so the chip routes around the block and connects only to the met5 pins.

Static IR drop inside the block is held to 3% per rail from its own pins, with each SRAM counted
at 5 mW at 90 MHz. Drops along a hierarchy add, so the chip's grid from the pads to our met5 pins
must fit within the chip's own share on top of ours. The block's power from the sustained
workload, and its drop, are in runs/.


Hand-off
========

The Makefile builds these views from the routed database:

- GDS and LEF of the block,
- Liberty timing models, one per corner (ss_100C_1v60 and ff_n40C_1v95),
- the final netlist and its SPEF,
- the constraints for FUNC_90, FUNC_72 and SCAN_SHIFT,
- the switch-over report from RTL and zero-delay netlist simulation.

The Liberty models are written one corner per session, so each carries its own corner's
clock-to-output. The README gives the sign-off state of the views handed over.
