set_block_layers
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# The stage ends here, so that congestion and timing can be judged before the
# detailed route is started.
if {$stage eq "global_route"} {
    set_global_routing_layer_adjustment M2-M6 0.25
    global_route -congestion_report_file $report_dir/global_route_congestion.rpt -verbose

    estimate_parasitics -global_routing
    read_budgets_again
    report_corner_timing global_route_before_repair
    report_clock_branches global_route
    report_hold_groups global_route_before_repair FF 10.0

    # Hold keeps the 10 ps of the tree stage. The routed tree keeps the
    # balance of its estimate (gated branches 5 ps ahead of the ungated ones
    # in both), so a larger margin here only pads scan links and ports that
    # meet hold on extracted wires. The routes of the nets that the repair
    # touches are updated at the end.
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 10
    repair_timing -hold -hold_margin 10
    detailed_placement
    global_route -end_incremental
    check_placement

    estimate_parasitics -global_routing
    report_stage_timing global_route
    report_corner_timing global_route
    return
}

# DETAILED ROUTE
file delete -force $report_dir/route_drc.rpt
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

place_fillers
check_route route
