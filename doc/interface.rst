=======================
Ferberite-DCR interface
=======================

The block ``dcr`` meets the instrument at four groups of ports. The converter delivers two sample
streams on the west edge, the result receiver takes 64-bit words on the east edge, and the register
ring and the test controller sit on the north edge. This document gives what is seen at these
ports. The design behind them, the clock mux, the reset lengths and the numerics are in
"Ferberite-DCR specification".


Ports
=====

Budgets count from the clock named in the clock column. "At the pin" means the clock at our pin,
and "at the registers" means the mean arrival of core_clk at the port registers. A minimum of 0 ns
means the signal may change right after the edge.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 20 38 16

   * - port
     - dir
     - width
     - clock
     - timing budget
     - edge
   * - smp_a
     - in
     - 1
     - 90 MHz, head A
     - clock
     - west, south end
   * - smp_b
     - in
     - 1
     - 72 MHz, head B
     - clock
     - west, south end
   * - rst_n
     - in
     - 1
     - asynchronous
     - active low, minimum length in the specification, section Resets
     - west, south end
   * - rate_sel
     - in
     - 1
     - asynchronous
     - 0 selects smp_a, 1 selects smp_b, held as the specification's select rule requires
     - west, south end
   * - adc_ref
     - in
     - 12
     - selected sample clock
     - 1.5 ns min, 4.5 ns max after the sample clock at the pin
     - west, south end
   * - adc_meas
     - in
     - 12
     - selected sample clock
     - as adc_ref
     - west, south end
   * - res_valid
     - out
     - 1
     - core_clk
     - stable from 5.5 ns before the next edge until 0 ns after it, at the registers
     - east, south end
   * - res_data
     - out
     - 64
     - core_clk
     - as res_valid
     - east, south end
   * - res_ready
     - in
     - 1
     - core_clk
     - 0 ns min, 5.5 ns max after the edge, at the registers
     - east, south end
   * - core_clk_out
     - out
     - 1
     - core_clk
     - forwarded clock for the result receiver
     - east, south end, beside res_*
   * - ring_clk
     - in
     - 1
     - 20 MHz
     - clock
     - north, west half
   * - ring_rst_n
     - in
     - 1
     - asynchronous
     - active low, minimum length in the specification, section Resets
     - north, west half
   * - ring_din
     - in
     - 1
     - ring_clk
     - 0 ns min, 22.5 ns max (45% of 50 ns) after ring_clk at the pin
     - north, west half
   * - ring_frame
     - in
     - 1
     - ring_clk
     - as ring_din
     - north, west half
   * - ring_dout
     - out
     - 1
     - ring_clk
     - valid 22.5 ns before the next edge, changes no earlier than the edge, at the pin
     - north, west half
   * - scan_clk
     - in
     - 1
     - 25 MHz
     - clock, SCAN_SHIFT only
     - north, west half
   * - test_mode
     - in
     - 1
     - static
     - 1 in test, 0 in function
     - north, west half
   * - scan_en
     - in
     - 1
     - static in each mode
     - 1 during shift, 0 in function
     - north, west half
   * - scan_in
     - in
     - 16
     - scan_clk
     - 0 ns min, 16 ns max (40% of 40 ns) after the falling edge of scan_clk at the pin
     - north, west half
   * - scan_out
     - out
     - 16
     - scan_clk
     - valid 16 ns before the next edge, at the pin
     - north, west half

Every data port is sampled or launched on the rising edge of its clock, except scan_in, which the
tester changes on the falling edge of scan_clk. The sign-off assumes a buf_4
driving each data input, a clkbuf_8 driving each clock input and 50 fF on each output.


Converter
=========

adc_ref and adc_meas carry 12-bit two's complement samples, launched by the sample clock that
rate_sel selects. The core takes one sample per core_clk cycle on each channel, with no stall. The
converter must switch its data to the new head together with rate_sel. Samples that arrive while
the core is in reset, or while core_clk is stopped during a switch, are not taken. No sample is
lost outside the switch-over window.


Register ring
=============

Frame
-----

The ring is a 40-bit shift register ``frame[39:0]`` in ring_clk, rising edge.

- At an edge with ring_frame = 0 the frame shifts, frame <= {frame[38:0], ring_din}.
- At an edge with ring_frame = 1 there is no shift. The frame executes, and its response is loaded
  into the frame in the same edge.
- ring_dout is frame[39], straight from the flop.

A frame is therefore 40 shift edges followed by one execute edge. Bits go in most significant
first, so the write flag is the first bit shifted in.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - bits
     - command (shifted in)
     - response (shifted out)
   * - 39
     - write, 1 for a write
     - error, 1 if the access was refused
   * - 38:32
     - address
     - address of the command
   * - 31:0
     - write data, ignored for a read
     - value of the register after the access, 0 for an unmapped address

After the execute edge ring_dout shows the error bit. The remaining response bits appear on
ring_dout one shift edge at a time, address[6] after the first and value[0] after the 39th, while
the next frame shifts in. The host samples ring_dout at each of the next 40 shift edges.

An execute edge acts on whatever the frame holds. The host must shift exactly 40 bits per device
between execute edges.

Daisy chain
-----------

Blocks on one ring share ring_clk and ring_frame, and each block's ring_dout feeds the next block's
ring_din. For a chain of M blocks the host shifts 40 M bits and then gives one execute edge, at
which every block executes its own frame. The first 40 bits shifted in reach the last block in the
chain. At the next shift the responses come out, the last block's first.

Register map
------------

The reset value is the value of the bank after a ring reset, and also of the commit copy after both
resets. Reads of RW registers return the bank, which is not necessarily what the core uses. Bits
outside the listed field read as 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 14 42

   * - addr
     - name
     - access
     - bits
     - reset value
     - meaning
   * - 0x00
     - ID
     - RO
     - [31:0]
     - 0x44435201
     - block identifier
   * - 0x01
     - CONTROL
     - RW
     - [0]
     - 0
     - enable, measuring is enabled when 1
   * - 0x02
     - COMMIT
     - W, read gives status
     - [1:0]
     - 0
     - a write of any data requests a commit. A read gives the fields below.
   * - 0x03
     - STATUS
     - RO
     - [7:0]
     - 0
     - core state, fields below
   * - 0x04
     - NCO_FREQ0
     - RW
     - [31:0]
     - 0x10000000
     - band 0 NCO phase step per sample, 2^32 per cycle
   * - 0x05
     - NCO_FREQ1
     - RW
     - [31:0]
     - 0x18000000
     - band 1 NCO phase step per sample
   * - 0x06
     - WINDOW_OFFSET
     - RW
     - [12:0]
     - 4096
     - samples from the window start to the predicted centerburst
   * - 0x07
     - AVG_LOG2
     - RW
     - [3:0]
     - 0
     - k = log2 N, from 0 to 8
   * - 0x08
     - THRESH_REF
     - RW
     - [11:0]
     - 1024
     - reference detector threshold on the sample magnitude
   * - 0x09
     - THRESH_MEAS
     - RW
     - [11:0]
     - 1024
     - measurement detector threshold
   * - 0x0A
     - PHASE_PERIOD0
     - RW
     - [31:0]
     - 0x00040000
     - K0, band 0 phase period, unsigned Q16.16 decimated samples
   * - 0x0B
     - PHASE_PERIOD1
     - RW
     - [31:0]
     - 0x00030000
     - K1, band 1 phase period
   * - 0x0C
     - DIST_SCALE
     - RW
     - [31:0]
     - 0x00010000
     - S, unsigned Q16.16
   * - 0x0D
     - DISP_COEF
     - RW
     - [31:0]
     - 0x00010000
     - A, dispersion coefficient, unsigned Q16.16
   * - 0x0E
     - REFRACT_INIT
     - RW
     - [31:0]
     - 0x0011B1D9
     - R0, start value of the refractivity, unsigned Q0.32 (2.7e-4)
   * - 0x20 + j
     - COEF[j]
     - RW
     - [15:0]
     - 0
     - filter coefficient j, 16-bit two's complement, j = 0 .. FILTER_TAPS - 1

Every other address is unmapped, including 0x20 + j for j >= FILTER_TAPS.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - register
     - bits
     - field
   * - COMMIT
     - [0]
     - commit pending, set by a COMMIT write until the bank is copied into the commit copy
   * - COMMIT
     - [1]
     - transfer in flight, 1 from the copy until the handshake with the core is back at idle
       (offer or ack_sync is 1). A read on the edge at which ack_sync falls still gives 1.
   * - STATUS
     - [0]
     - locked
   * - STATUS
     - [1]
     - core in reset
   * - STATUS
     - [2]
     - core configured, a transfer has completed since the core reset
   * - STATUS
     - [3]
     - rate_sel as seen by the core, 0 while the core is in reset
   * - STATUS
     - [7:4]
     - dropped results, count mod 16, in binary

STATUS is synchronised from core_clk. A change in the core shows in STATUS two to three ring edges
later. The dropped count crosses in Gray code and is converted back to binary in the ring.

Refusal
-------

An access is refused, and its response has error = 1, in these cases:

- an unmapped address, for a read or a write (value 0),
- a write to ID or STATUS,
- a write to AVG_LOG2 whose 32-bit data is above 8,
- a write to PHASE_PERIOD0 or PHASE_PERIOD1 whose 32-bit data, taken as unsigned, is below
  0x00010000.

A refused write changes nothing, and the response gives the register's unchanged value. A write to
COMMIT is never refused. Any other write to a register narrower than 32 bits stores the field's bits
and ignores the rest of the data (a COEF takes data[15:0] as its two's complement value), and the
response gives the stored value.


Commit and status
=================

The core never works from the bank directly. A host configures the block in this order:

1. Write the RW registers.
2. Write COMMIT. The bank is copied into the commit copy at the first ring edge at which no earlier
   transfer is in flight, and the copy is offered to the core.
3. Read COMMIT until both bits are 0. The core then holds the committed set in its shadow.

The shadow becomes the working set at the next average start, or at once while the core is not
locked. An average that is already running finishes on the old set. CONTROL.enable = 0 therefore
stops measuring at the next average start, and the average in progress still gives its result.
The core measures only when configured = 1 and enable = 1.

The commit copy takes the bank as it stands at the copy edge. A write executed after the COMMIT
write but before that edge is therefore included. This can only happen when a transfer was still
in flight, for example while the core is held in reset. A host that needs the exact set waits for
COMMIT[0] = 0 before writing again.

Several COMMIT writes before the copy give one copy. A core reset makes the core ask for the commit
copy again without any ring access, so after a core reset the core returns to the last committed
set.


Ring reset
==========

A ring reset acts on ring_clk edges only. It is named by the first edge k that samples ring_rst_n
low with setup met, so the pin fell in the ring cycle that ends at edge k. The frame register, the
register bank and commit pending clear together on edge k + 2, through the ring's own synchroniser
of the pin. STATUS, the commit copy and its handshake are not cleared by a ring reset alone.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ring edge
     - the ring
   * - k and k + 1
     - shifts and executes as usual. A write executed here lands in the bank, a COMMIT sets commit
       pending, a waiting commit can be copied, and ring_dout shows frame[39].
   * - k + 2, the clearing edge
     - clears the frame, the bank and commit pending. A frame that executes on this edge has no
       effect. A copy on this edge still takes the whole bank as it was before the edge.
   * - every later edge up to the second after ring_rst_n rises
     - holds them clear. ring_din and ring_frame are ignored, and ring_dout is 0.
   * - from the third edge after ring_rst_n rises
     - shifts and executes. ring_dout stays 0 until the first bit shifted in after the release
       reaches frame[39].

Every outcome of a ring reset is thus decided on the one edge at which the synchroniser's first
stage samples the pin. A pin that falls inside the setup window of edge k - 1 is first seen at
edge k - 1 or at edge k, and gives the whole outcome of one of them. These outcomes hold for the
minimum length of 100 ns and for any longer reset.

During a commit
---------------

Ring edges are counted here from the rising edge of ring_clk that executes the COMMIT frame (edge
0). The frame shifts in at edges -40 to -1. With no transfer in flight the copy is made at edge 1,
and the handshake is idle again after edge 6. COMMIT reads 0 from edge 7.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - first edge k
     - ring cycle of the assertion
     - outcome
   * - -42 to -3
     - before or while the COMMIT frame shifts in
     - the frame clears before it executes, so the commit is lost and the core keeps its set. The
       bank reads its defaults after the reset.
   * - -2
     - the cycle ending at edge -2, the last shift but one
     - the frame clears on the execute edge, so the commit is lost and the core keeps its set
   * - -1
     - the cycle ending at the last shift edge
     - the commit is kept. The copy at edge 1 takes the whole bank, which clears on the same edge.
   * - 0
     - between the last shift edge and the execute edge
     - the commit is kept. The copy at edge 1 takes the whole bank, which clears at edge 2.
   * - 1
     - between the execute edge and the copy
     - the commit is kept. The copy at edge 1 takes the whole bank, the transfer completes, and
       the bank clears at edge 3.
   * - 2 to 6
     - during the handshake
     - the commit is kept and the transfer completes
   * - 7 and later
     - after the handshake
     - the commit is kept
   * - -1 and later
     - a commit that waits for a transfer in flight and is copied at edge c
     - kept when c is at most k + 2, since the copy on the clearing edge takes the old bank,
       else lost and the core keeps the earlier copy

A reset whose clearing edges all come before edge -40 is over before the frame starts, and the
commit then copies the default bank. In every case the core receives a whole set.

Around a write
--------------

Here edge 0 is the execute edge of a write to a RW register, and a commit that waits for a
transfer in flight is copied at edge c, where it takes the bank as it was before that edge.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - first edge k
     - the register
     - a waiting commit copied at edge c
   * - -42 to -2
     - the frame clears at edge k + 2, no later than the execute edge, so the write is lost. The
       register keeps its old value until edge k + 2 and holds its default after it.
     - takes the old value when c is at most k + 2, else is lost and the core keeps the earlier
       copy
   * - -1 and later
     - the write lands at edge 0. The register holds the new value from edge 0 until edge k + 2
       and its default after it.
     - takes the old value when c is at most 0 and the new value when c is from 1 to k + 2, else
       is lost and the core keeps the earlier copy

The register and the commit copy therefore hold the old or the new value bit for bit, never a mix
of the two.


Result port
===========

Result word
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - name
     - meaning
   * - 63:24
     - L_out
     - distance, two's complement with 16 fraction bits, in the unit of DIST_SCALE, clamped to
       40 bits
   * - 23:0
     - r_out
     - refractivity n - 1 in units of 2^-32, unsigned, limited to 2^24 - 1

res_data is meaningful only while res_valid = 1.

Handshake
---------

res_valid and res_data come from registers. A word is held while res_valid = 1 until a rising edge
of core_clk at which res_ready = 1, and it is transferred at that edge. res_ready is ignored while
res_valid = 0. A new result from the solver is taken at one edge.

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - res_valid
     - res_ready
     - new result
     - outcome at the edge
   * - 0
     - any
     - no
     - res_valid stays 0
   * - 0
     - any
     - yes
     - the word is loaded, res_valid = 1
   * - 1
     - 0
     - no
     - the word is held
   * - 1
     - 0
     - yes
     - the new word is dropped and the dropped count increments, the old word is held
   * - 1
     - 1
     - no
     - the word is transferred, res_valid = 0
   * - 1
     - 1
     - yes
     - the word is transferred and the new word is loaded in the same edge, res_valid stays 1

Results come at most once per average. The rate and the latency bound are given in the
specification, section Processing budget and minimum period.

Result clock
------------

core_clk_out is core_clk forwarded from the mux output to the east edge, and the receiver must use
it. It follows the selected head (90 MHz or 72 MHz), stops low while rst_n holds the mux closed and
during a switch, and restarts with a whole high phase. The result budgets count from core_clk at
the port registers. The offset from there to core_clk_out at its pin is measured in runs/, and the
receiver's timing adds it.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a ring write and a pending commit's copy on one ring edge
     - the commit copy takes the bank as it was before that edge, without the write
   * - a COMMIT write on the edge of a copy
     - the copy goes ahead and commit pending stays set, so a second copy follows
   * - a COMMIT write while a transfer is in flight
     - commit pending is set and the copy waits until the handshake is idle
   * - a shadow load and an average start on one core edge
     - the working set takes the shadow as it was before that edge, and the new set waits for
       the next average start
   * - a commit at any point of an average or of the skipped interferogram
     - the next average uses the new set, and no result mixes two sets
   * - a commit while the back end runs
     - the result uses its own average's set
   * - a new result against a full port with res_ready = 0
     - dropped and counted, as in the handshake table
   * - a new result at an edge where the held word is accepted
     - loaded, nothing dropped
   * - a rate_sel change during an average
     - lock is lost, the average is abandoned and gives no result. The next result comes from
       a whole average on the new head.
   * - a rate_sel change after average done
     - that result is still posted
   * - a rate_sel change while a word is held
     - the word stays held and core_clk_out stops low during the switch
   * - ring_rst_n first seen two or more edges before the COMMIT execute edge
     - the commit is lost and the core keeps its set, as in section Ring reset
   * - ring_rst_n first seen later
     - the commit is kept unless its copy waits for a transfer beyond the clearing edge, and the
       transfer completes
   * - ring_rst_n during a frame
     - the frame runs on until the clearing edge, which loses it if it has not executed. From
       there the frame register reads 0 and ring_dout is 0 until new bits arrive.
   * - ring_rst_n around a write's execute edge, setup window included
     - the register and a waiting commit's copy take the old or the new value whole, as in
       section Ring reset
   * - rst_n during a transfer
     - the transfer repeats after the core leaves reset, and the core gets the same commit copy
   * - rst_n while a word is held
     - the word is lost, res_valid = 0 and the dropped count returns to 0
   * - rst_n and ring_rst_n low together for the specification's both-low time
     - the commit copy and the handshake return to defaults
   * - rst_n and ring_rst_n overlapping for less than that
     - the commit copy is either kept or cleared, and in either case whole
   * - the order in which the two resets are released
     - free
   * - a STATUS read against a change in the core
     - free within the two to three ring edges of the synchroniser

The core's configuration is always either the old set or the committed set, bit for bit.


First access after a reset
==========================

- After ring_rst_n rises, the ring leaves reset at the second rising edge of ring_clk. The third
  edge is the first that shifts or executes. A frame edge before it is ignored.
- After rst_n rises, core_clk starts and the core leaves reset as given in the specification,
  section Select rule. res_valid is 0 from the reset on, so res_ready has no effect in the first
  cycle. The first sample taken is sample 0 of the framer, and the first result needs lock and a
  whole average.
- After both resets, the first ring access reads the bank defaults. The core, once out of reset,
  receives the default commit copy and shows configured = 1 with measuring disabled.
