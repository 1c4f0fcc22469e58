# Pins on the east (spine) edge, grouped beside the logic that they serve
#
# From south to north: the output events above the last-sent memory, the ring, clocks,
# resets and test pins in the middle, and the input events below the lookup pair.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set south [expr {$core_y0 + 28.0}]
set north [expr {$core_y1 - 48.0}]
set middle [expr {($south + $north) / 2}]

proc east_range {low high} {
    return [format "right:%.2f-%.2f" $low $high]
}

set_io_pin_constraint -region [east_range $south [expr {$south + 30.0}]] \
    -pin_names {event_out_valid event_out_ready event_out_data[*]}
set_io_pin_constraint -region [east_range [expr {$middle - 12.0}] [expr {$middle + 12.0}]] \
    -pin_names {clk ring_clk rst_n ring_rst_n scan_en test_mode scan_in[*] scan_out[*]
                ring_in_data[*] ring_in_frame ring_out_data[*] ring_out_frame}
set_io_pin_constraint -region [east_range [expr {$north - 30.0}] $north] \
    -pin_names {event_in_valid event_in_ready event_in_data[*]}
