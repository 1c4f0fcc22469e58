# neuron_core, functional timing for synthesis and layout, with the test pins left free (times in ps, loads in fF)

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

# Event interface on clk
# Every event pin has a register right behind it inside the core, so the core keeps
# 40% of the period and the station hop in the top gets the other 60% (408 ps).
set event_inputs [get_ports {event_in_valid event_in_data[*] event_out_ready}]
set event_outputs [get_ports {event_in_ready event_out_valid event_out_data[*]}]
set core_outside [at_mean_arrival clk]
# A session that holds both corners counts these delays from one register for both. Where the
# routed repair has named the register at each corner's own mean, the late delays count from the
# slow corner's and the early ones from the fast corner's, as sign-off counts them corner by corner.
set core_outside_late $core_outside
set core_outside_early $core_outside
if {[info exists ::flow_port_reference(clk,slow)]} {
    set core_outside_late [list -clock clk -reference_pin [get_pins $::flow_port_reference(clk,slow)]]
    set core_outside_early [list -clock clk -reference_pin [get_pins $::flow_port_reference(clk,fast)]]
}
set_input_delay {*}$core_outside_late -max 408 $event_inputs
set_input_delay {*}$core_outside_early -min 0 $event_inputs
set_output_delay {*}$core_outside_late -max 408 $event_outputs
set_output_delay {*}$core_outside_early -min 0 $event_outputs

# Ring interface on ring_clk
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set ring_outside [at_mean_arrival ring_clk]
# A session that holds both corners counts these delays from one register for both. Where the
# routed repair has named the register at each corner's own mean, the late delays count from the
# slow corner's and the early ones from the fast corner's, as sign-off counts them corner by corner.
set ring_outside_late $ring_outside
set ring_outside_early $ring_outside
if {[info exists ::flow_port_reference(ring_clk,slow)]} {
    set ring_outside_late [list -clock ring_clk -reference_pin [get_pins $::flow_port_reference(ring_clk,slow)]]
    set ring_outside_early [list -clock ring_clk -reference_pin [get_pins $::flow_port_reference(ring_clk,fast)]]
}
set_input_delay {*}$ring_outside_late -max 6000 $ring_inputs
set_input_delay {*}$ring_outside_early -min 0 $ring_inputs
set_output_delay {*}$ring_outside_late -max 6000 $ring_outputs
set_output_delay {*}$ring_outside_early -min 0 $ring_outputs

# Scan pins, idle in this mode
set_input_delay {*}$core_outside_late -max 408 [get_ports scan_in[0]]
set_input_delay {*}$core_outside_early -min 0 [get_ports scan_in[0]]
set_output_delay {*}$core_outside_late -max 408 [get_ports scan_out[0]]
set_output_delay {*}$core_outside_early -min 0 [get_ports scan_out[0]]
set_input_delay {*}$ring_outside_late -max 6000 [get_ports scan_in[1]]
set_input_delay {*}$ring_outside_early -min 0 [get_ports scan_in[1]]
set_output_delay {*}$ring_outside_late -max 6000 [get_ports scan_out[1]]
set_output_delay {*}$ring_outside_early -min 0 [get_ports scan_out[1]]

# Test pins
set_input_delay {*}$core_outside_late -max 408 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside_early -min 0 [get_ports {scan_en test_mode}]
# scan_en and test_mode change only under the 10 ns shift clock, which spans 14 core periods,
# so their paths into registers of either clock get that long; hold stays as timed.
set_max_delay 9520 -from [get_ports {scan_en test_mode}]

# Resets
# rst_n and ring_rst_n assert asynchronously and are released through the synchronizers,
# so only their spread inside the core is bounded, well within one core clock period.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
# The resets reach the ready and valid outputs through the synchronizers' test_mode bypass,
# which the flow leaves free. One core clock period inside the core bounds that path.
set_max_delay 1088 -from [get_ports {rst_n ring_rst_n}] -to [all_outputs]

# Ring and core clock crossing
# Data cross under a request and acknowledge handshake and are held until acknowledged,
# so each path only has to settle within one core clock period (the shorter clock).
set_max_delay 680 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The same handshake bound applies to the acknowledge and the core's reset state going back.
set_max_delay 680 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The two clocks are asynchronous, so hold across the crossing has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Likewise in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
