# kasai_nc, scan shift mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
# The clocks cross only inside the cores, whose views have no path from one clock to the
# other, so this level needs no crossing bound.
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# The tester holds scan_en and test_mode high for the whole shift, and test_mode hands the resets straight through.
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

# Chains and pins per clock
# Even chains run on the core clock and odd chains on the ring clock.
set core_inputs {ingress_valid ingress_data[*] egress_ready scan_en test_mode}
set core_outputs {ingress_ready egress_valid egress_data[*]}
set ring_inputs {ring_in_data[*] ring_in_frame}
set ring_outputs {ring_out_data[*] ring_out_frame}
for {set chain 0} {$chain < 18} {incr chain 2} {
    set ring_chain [expr {$chain + 1}]
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
    lappend ring_inputs "scan_in\[$ring_chain\]"
    lappend ring_outputs "scan_out\[$ring_chain\]"
}

# Core clock pins
# The tester owns 40% of the shift period at every pin.
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 4000 [get_ports $core_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_inputs]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_outputs]

# Ring clock pins
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports $ring_inputs]
set_input_delay {*}$ring_outside -min 0 [get_ports $ring_inputs]
set_output_delay {*}$ring_outside -max 4000 [get_ports $ring_outputs]
set_output_delay {*}$ring_outside -min 0 [get_ports $ring_outputs]
set_input_delay {*}$ring_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]

# Resets
# With test_mode high the resets pass the synchronizers and reach the reset of every
# register, so they settle within the shift period less the tester's 40%.
set_max_delay 6000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The tester holds the resets through the whole shift, so they have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
