# Hook after detailed routing: timing repair on extracted wires
#
# Hold is repaired here on extracted wires, and only large misses before, since the estimates of
# the earlier stages scatter by 5 to 9 ps an endpoint and a buffer put in on them is never taken
# out. laypnr's repair_routed_timing repairs setup and hold on its own extraction, routes what it
# changed, extracts again and undoes rounds that lose. That extraction is not OpenROAD's, which
# sign-off reads, and each level's margins allow for the difference (runs/correlation.rst).

# The port paths of the first station leave little room between setup and hold, and a
# repair that aims at both margins at once stalls. Setup is repaired with its margin first,
# then hold is given more in a second call that keeps a smaller setup margin.
#
# Extraction is exact on every net, as sign-off's is, rather than laypnr's quick pricing of most
# nets, since the ingress paths leave only a few picoseconds between setup and hold.
set extraction [list -ext_model_file $::env(ROUTED_RCX_RULES) -exact]

# Port delays from the routed clock arrival
# The stage's constraints keep the register that the tree stage chose for the mean clock
# arrival, so they are read again on the extracted layout.
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(ROUTED_RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(ROUTED_SDC)
set_propagated_clock [all_clocks]

# Port references by corner
# With both corners in one session the constraints count the port delays from one register,
# chosen between the two corners' means, which lay up to 17 ps from sign-off's at FF on the
# ingress paths of the top. The register nearest each corner's own mean is named here, in the
# way the constraints' helper finds the mean, and the constraints are read once more with it.
# Registers on the port registers' own branches (ROUTED_REFERENCE_AVOID) are passed over: such a
# reference gave the ingress paths 8 ps of reconvergence credit that sign-off, whose pick at the
# mean fell in another station, did not give.
if {[info commands ::clock_arrival::sinks] eq ""} {
    error "routed repair: the constraints' clock arrival helper is not loaded"
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict for {corner pins} [::clock_arrival::sinks $name] {
        set mean [::clock_arrival::mean $pins]
        set best ""
        dict for {pin time} $pins {
            set skip 0
            foreach pattern $::env(ROUTED_REFERENCE_AVOID) {
                if {[string match $pattern [get_full_name $pin]]} {
                    set skip 1
                }
            }
            if {$skip} {
                continue
            }
            set gap [expr {abs($time - $mean)}]
            if {$best eq "" || $gap < $best_gap} {
                set best $pin
                set best_gap $gap
            }
        }
        set ::flow_port_reference($name,$corner) [get_full_name $best]
        puts [format "Port reference of %s at %s: %s, %.1f ps from the mean" $name $corner [get_full_name $best] $best_gap]
    }
}
read_sdc $::env(ROUTED_SDC)
set_propagated_clock [all_clocks]

# The routing stage does not carry the flow's list of barred cells. Without it the repair put
# delay cells (HB1xp67, 74 ps at SS) for the hold of u_station1's own registers on the stem of
# its staged reset, which also feeds a clock gate enable in u_station2 (+7.3 ps at sign-off).
set_dont_use $::env(ROUTED_DONT_USE)

# At the top, which is mostly cores with more than ten times its cells' area free, area is cheap.
# At the default trade the repair stopped a few picoseconds short on the ingress paths into
# u_station0 (RSZ-9933: further steps gained less than they cost).
if {[info exists ::env(ROUTED_AREA_PER_PERIOD)]} {
    set_opt_config -area_per_period $::env(ROUTED_AREA_PER_PERIOD)
}
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin 3 \
    -rounds 6 -more_rounds -all_gains -extract_args $extraction
repair_routed_timing -setup_margin $::env(ROUTED_KEPT_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -rounds 6 -more_rounds -all_gains -extract_args $extraction
