# Signals stay on M2 to M7. The partitions' abstracts block M1 to M6 over
# their area and the keep-out has blockages on the same layers, so only M7
# crosses either. M8 and M9 hold the mesh.
set_top_layers
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# The route must end without overflow, since the detailed router does not
# converge on an overfull top. The platform's usual derating of 25% left
# 171 tracks of overflow in the band, and the full tracks leave none.
global_route -guide_file $out_dir/route.guide \
    -congestion_report_file $report_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing global_route
report_corner_timing global_route
report_clock_branches global_route
report_hold_groups global_route_before_repair FF 10.0

# REPAIR ON GLOBAL ROUTES
# The routes are updated around the repair, so the guides stay true.
# Repair passes over nets that case analysis holds constant, so the scan
# enable tree is repaired with it lifted. With it in place the tree's leaves
# came out at up to 0.347 ns against 0.32 on extracted wires, at both 10% and
# 20% of slew margin. Setup repair keeps to the cells of failing paths,
# because sizing every cell here undid the tree stage's hold padding. Hold
# is padded only at the ends under the margin: the slew repair leaves some
# 830 of them, mostly within 6 ps of it, and a repair free to pad the ends
# around them put in 7,261 buffers where this one puts in about 1,250.
global_route -start_incremental

# TRUNK ON THE GLOBAL ROUTES
# The trunk's long wires read 30 to 50 ps slower on their routes than the
# clock stage's estimate. The taps are measured here but balanced only on the
# extracted routes of the hold round: balanced on these estimates, which put
# the west half of the trunk 25 ps slower than its extraction, they came out
# 12 ps early at FF.
source $flow_dir/oxlip_ime/trunk_balance.tcl
set trunk_parasitics -global_routing
trunk_balance global_route 0

unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 10 {*}$::setup_repair_scope
report_hold_groups global_route_before_hold FF 10.0
repair_timing -hold -hold_margin 10 {*}$::hold_repair_scope
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_timing global_route_repair
report_corner_timing global_route_repair

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check is expected
# to find nothing. Anything it does find is bridged on higher metal.
set antenna_count [check_antennas -report_file $report_dir/route_antenna_global.rpt]
if {$antenna_count > 0} {
    repair_antennas -jumper_only
}

# FILL AND DETAILED ROUTE
place_top_fill
detailed_route -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set antenna_count [check_antennas -report_file $report_dir/route_antenna.rpt]
set file [open $report_dir/route_summary.rpt w]
puts $file "antenna_violations $antenna_count"
close $file

# DATABASE AND EXTRACTION
# The database is written ahead of the extraction, which drops the router's
# patches. The hold round after this stage reads the extracted wires from
# the SPEF.
write_db $out_dir/route.odb
write_def $out_dir/route.def
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/route.spef
foreach corner $corners {
    read_spef -corner $corner $out_dir/route.spef
}
report_stage_timing route
report_corner_timing route
