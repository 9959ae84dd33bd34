set_top_layers
set_wire_rc -clock -layer M5

# EXTRACTED WIRES
# Hold after routing is read on the route stage's extraction, which lies a
# few picoseconds from the global route estimate either way. Ends within
# the 10 ps margin are padded again, so that the sign-off's own extraction
# finds them met.
foreach corner $corners {
    read_spef -corner $corner $out_dir/route.spef
}
# The port budgets' reference register is picked again on these wires.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_corner_timing eco_start

# SETUP AND HOLD ROUND
# Only the nets that the repair touches are routed again. Slew is not
# repaired here, because its buffers crowd the strip under the partitions,
# where the port buffers stand, and the router then leaves markers there.
# The fill is taken out for the repair and put back before the route, so
# the router sees it. Setup is repaired first with a 20 ps margin, because
# the hold buffers of the route stage leave a few fabric split ends within a
# few picoseconds of the period, and the sign-off's extraction has read the
# fabric write-data inputs up to 15 ps worse than the route stage's (its mean
# arrival, which the port budgets count from, lay 17 ps later). Hold is then
# padded again, only at the ends under the margin.
remove_fillers
global_route -start_incremental

# TRUNK ON EXTRACTED WIRES
# The taps are balanced on the route stage's extraction, in two rounds. The
# nets of the delay cells that a round adds or takes away are not in it, so
# the second round and the report read those few nets as estimates.
source $flow_dir/oxlip_ime/trunk_balance.tcl
set trunk_parasitics {}
trunk_balance eco 2

# The taps moved the mean arrival, so the budgets' reference is picked again
# before the repairs.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 {*}$::hold_repair_scope

# A hold buffer costs a ch input about 30 ps at SS for 12 ps at FF, so the
# few ends that it takes under the margin get a last setup pass, which sizes
# or swaps the buffers on failing paths only.
repair_timing -setup -setup_margin 15 {*}$::setup_repair_scope
detailed_placement
place_top_fill
global_route -end_incremental

detailed_route -output_drc $report_dir/eco_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set antenna_count [check_antennas -report_file $report_dir/eco_antenna.rpt]
set file [open $report_dir/eco_summary.rpt w]
puts $file "antenna_violations $antenna_count"
close $file
