# kasai_nc, functional timing for synthesis and layout, with the test pins left free (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 680 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drive and load at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
# The memory macros come with a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set typical_only [get_lib_cells {fakeram_256x64/* fakeram_256x128/* fakeregfile_64x64/* fakeram7_128x64/*}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

source /opt/signoff/sdc.tcl

# Ingress and egress on clk
set event_inputs [get_ports {ingress_valid ingress_data[*] egress_ready}]
set event_outputs [get_ports {ingress_ready egress_valid egress_data[*]}]
set router_side [at_mean_arrival clk]
# A session that holds both corners counts these delays from one register for both. Where the
# routed repair has named the register at each corner's own mean, the late delays count from the
# slow corner's and the early ones from the fast corner's, as sign-off counts them corner by corner.
set router_side_late $router_side
set router_side_early $router_side
if {[info exists ::flow_port_reference(clk,slow)]} {
    set router_side_late [list -clock clk -reference_pin [get_pins $::flow_port_reference(clk,slow)]]
    set router_side_early [list -clock clk -reference_pin [get_pins $::flow_port_reference(clk,fast)]]
}
set_input_delay {*}$router_side_late -max 270 $event_inputs
set_input_delay {*}$router_side_early -min 0 $event_inputs
set_output_delay {*}$router_side_late -max 270 $event_outputs
set_output_delay {*}$router_side_early -min 0 $event_outputs

# Ring on ring_clk
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set ring_side [at_mean_arrival ring_clk]
# A session that holds both corners counts these delays from one register for both. Where the
# routed repair has named the register at each corner's own mean, the late delays count from the
# slow corner's and the early ones from the fast corner's, as sign-off counts them corner by corner.
set ring_side_late $ring_side
set ring_side_early $ring_side
if {[info exists ::flow_port_reference(ring_clk,slow)]} {
    set ring_side_late [list -clock ring_clk -reference_pin [get_pins $::flow_port_reference(ring_clk,slow)]]
    set ring_side_early [list -clock ring_clk -reference_pin [get_pins $::flow_port_reference(ring_clk,fast)]]
}
set_input_delay {*}$ring_side_late -max 5000 $ring_inputs
set_input_delay {*}$ring_side_early -min 0 $ring_inputs
set_output_delay {*}$ring_side_late -max 5000 $ring_outputs
set_output_delay {*}$ring_side_early -min 0 $ring_outputs

# Scan pins, idle in this mode
# Even chains run on the core clock and odd chains on the ring clock.
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 18} {incr chain 2} {
    set ring_chain [expr {$chain + 1}]
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
    lappend ring_scan_in "scan_in\[$ring_chain\]"
    lappend ring_scan_out "scan_out\[$ring_chain\]"
}
set_input_delay {*}$router_side_late -max 270 [get_ports $core_scan_in]
set_input_delay {*}$router_side_early -min 0 [get_ports $core_scan_in]
set_output_delay {*}$router_side_late -max 270 [get_ports $core_scan_out]
set_output_delay {*}$router_side_early -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_side_late -max 5000 [get_ports $ring_scan_in]
set_input_delay {*}$ring_side_early -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_side_late -max 5000 [get_ports $ring_scan_out]
set_output_delay {*}$ring_side_early -min 0 [get_ports $ring_scan_out]
# The core clock chains carry data only under the 10 ns shift clock, which spans 14 core periods,
# and their far ends lie up to 900 um from the ports.
set_multicycle_path -setup 14 -from [get_ports $core_scan_in]
set_multicycle_path -setup 14 -to [get_ports $core_scan_out]
# Hold of the same paths is checked at the launching edge, as in shift mode.
set_multicycle_path -hold 13 -from [get_ports $core_scan_in]
set_multicycle_path -hold 13 -to [get_ports $core_scan_out]

# Test pins
# test_mode only selects the raw resets in the synchronizers and never changes in a mode, and
# left free it would put the raw resets on the ring outputs under the reset bound below.
set_case_analysis 0 [get_ports test_mode]
set_input_delay {*}$router_side_late -max 270 [get_ports scan_en]
set_input_delay {*}$router_side_early -min 0 [get_ports scan_en]
# scan_en changes only under the 10 ns shift clock, which spans 14 core periods.
set_multicycle_path -setup 14 -from [get_ports scan_en]
# Hold of the same paths is checked at the launching edge, as in shift mode.
set_multicycle_path -hold 13 -from [get_ports scan_en]
# The same 14 core periods hold for scan_en into the ring clock domain, where the crossing bound below would apply.
set_max_delay 9520 -from [get_ports scan_en] -to [get_clocks ring_clk]

# Resets
# rst_n and ring_rst_n assert asynchronously and are released through a synchronizer in every
# domain of both levels. Their spread over the strip is bounded to a fifth of a ring clock period,
# so that the synchronizers release the reset at most one ring_clk edge apart.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring and core clock crossing
# Data cross under a request and acknowledge handshake and are held until acknowledged,
# so each path only has to settle within one core clock period (the shorter clock).
set_max_delay 680 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The same handshake bound applies to the acknowledge and the reset state going back.
set_max_delay 680 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks are asynchronous, so hold across the crossing has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Likewise in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
