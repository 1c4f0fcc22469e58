# Hook after detailed routing of the top: timing repair on extracted wires
#
# Global routing leaves the spine's long hops and the port paths a few tens of picoseconds
# short at one corner or the other. laypnr's repair_routed_timing repairs setup and hold on
# extracted wires, routes what it changed, extracts again and undoes rounds that lose.

# The port paths of the first station leave little room between setup and hold, and a
# repair that aims at both margins at once stalls. Setup is repaired with its margin first,
# then hold is given more in a second call that keeps a smaller setup margin.
#
# Extraction is exact on every net, as sign-off's is, rather than laypnr's quick pricing of most
# nets, since the ingress paths leave only a few picoseconds between setup and hold.
set extraction [list -ext_model_file $::env(ROUTED_RCX_RULES) -exact]

# The routing stage does not carry the flow's list of barred cells. Without it the repair put
# delay cells (HB1xp67, 74 ps at SS) for the hold of u_station1's own registers on the stem of
# its staged reset, which also feeds a clock gate enable in u_station2 (+7.3 ps at sign-off).
set_dont_use $::env(ROUTED_DONT_USE)

# The top is mostly cores, with more than ten times its cells' area free, so area is cheap here.
# At the default trade the repair stopped a few picoseconds short on the ingress paths into
# u_station0 (RSZ-9933: further steps gained less than they cost).
set_opt_config -area_per_period 20
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin 3 \
    -rounds 6 -more_rounds -all_gains -extract_args $extraction
repair_routed_timing -setup_margin $::env(ROUTED_KEPT_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -rounds 3 -all_gains -extract_args $extraction
