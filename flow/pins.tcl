# PIN SIDES
# The converter, both sample clocks, rate_sel and rst_n enter the west edge at its south end, the result
# port and the forwarded clock leave the east edge at its south end, and the ring and test pins use
# the west half of the north edge, west of the macro column.
set die [ord::get_die_area]
lassign $die die_x1 die_y1 die_x2 die_y2

set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$die_y1 + 20}] [expr {$die_y1 + 80}]] \
    -pin_names {smp_a smp_b rate_sel rst_n}
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$die_y1 + 80}] [expr {$die_y1 + 320}]] \
    -pin_names {adc_ref[*] adc_meas[*]}
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$die_y1 + 20}] [expr {$die_y1 + 60}]] \
    -pin_names {core_clk_out res_valid res_ready}
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$die_y1 + 60}] [expr {$die_y1 + 420}]] \
    -pin_names {res_data[*]}
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$die_x1 + 20}] [expr {$die_x1 + 80}]] \
    -pin_names {ring_clk scan_clk ring_rst_n test_mode scan_en}
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$die_x1 + 80}] [expr {$die_x1 + 380}]] \
    -pin_names {ring_din ring_frame ring_dout scan_in[*] scan_out[*]}
