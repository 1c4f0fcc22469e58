# Pins on the south edge, facing the NoC router
#
# From west to east: the ring and the scan inputs, the ingress bus, the clocks, resets and
# test pins under the spine, the egress bus, and the scan outputs. The event buses flank the
# spine, where u_station0 takes them.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set middle [expr {$die_w / 2}]

proc south_range {low high} {
    return [format "bottom:%.2f-%.2f" $low $high]
}

set_io_pin_constraint -region [south_range 2.0 [expr {$middle - 78.0}]] \
    -pin_names {ring_in_data[*] ring_in_frame ring_out_data[*] ring_out_frame scan_in[*]}
set_io_pin_constraint -region [south_range [expr {$middle - 76.0}] [expr {$middle - 4.0}]] \
    -pin_names {ingress_valid ingress_ready ingress_data[*]}
set_io_pin_constraint -region [south_range [expr {$middle - 3.0}] [expr {$middle + 3.0}]] \
    -pin_names {clk ring_clk rst_n ring_rst_n scan_en test_mode}
set_io_pin_constraint -region [south_range [expr {$middle + 4.0}] [expr {$middle + 76.0}]] \
    -pin_names {egress_valid egress_ready egress_data[*]}
set_io_pin_constraint -region [south_range [expr {$middle + 78.0}] [expr {$die_w - 2.0}]] \
    -pin_names {scan_out[*]}
