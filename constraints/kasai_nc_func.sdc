# kasai_nc, functional mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 680 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
# The clocks cross only inside the cores, whose views have no path from one clock to the
# other, so this level needs no crossing bound.
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan shift is off and the reset synchronizers are in use in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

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
set_input_delay {*}$router_side -max 270 $event_inputs
set_input_delay {*}$router_side -min 0 $event_inputs
set_output_delay {*}$router_side -max 270 $event_outputs
set_output_delay {*}$router_side -min 0 $event_outputs

# Ring on ring_clk
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set ring_side [at_mean_arrival ring_clk]
set_input_delay {*}$ring_side -max 5000 $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set_output_delay {*}$ring_side -max 5000 $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs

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
set_input_delay {*}$router_side -max 270 [get_ports $core_scan_in]
set_input_delay {*}$router_side -min 0 [get_ports $core_scan_in]
set_output_delay {*}$router_side -max 270 [get_ports $core_scan_out]
set_output_delay {*}$router_side -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_side -max 5000 [get_ports $ring_scan_in]
set_input_delay {*}$ring_side -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_side -max 5000 [get_ports $ring_scan_out]
set_output_delay {*}$ring_side -min 0 [get_ports $ring_scan_out]
# scan_en is held low here, so no scan flop captures its SI and nothing samples the scan outputs.
# Setup on these ports is false in this mode; shift mode times the chains, and hold stays checked.
set_false_path -setup -from [get_ports [concat $core_scan_in $ring_scan_in]]
# The chains' last flops drive the scan outputs, which only the tester reads in shift mode.
set_false_path -setup -to [get_ports [concat $core_scan_out $ring_scan_out]]

# Resets
# rst_n and ring_rst_n assert asynchronously and are released through a synchronizer in every
# domain of both levels. Their spread over the strip is bounded to a fifth of a ring clock period,
# so that the synchronizers release the reset at most one ring_clk edge apart.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
