set block [ord::get_db_block]

# ROUTER CHECK
# The detailed route must leave no marker. Its report holds one block of
# lines per marker, each opened by the rule's name.
set markers 0
set file [open $report_dir/eco_drc.rpt]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
        incr markers
    }
}
close $file
if {$markers > 0} {
    fail "the detailed route left $markers markers (reports/eco_drc.rpt)"
}

# FILL
# The fill went in ahead of the last detailed route.
check_placement

# DATABASE
# Written ahead of the extraction, which drops the router's patches.
write_db $out_dir/final.odb
write_def $out_dir/final.def

# EXTRACTED TIMING
# The extraction reaches the timer through the SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner $corners {
    read_spef -corner $corner $out_dir/final.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage_timing final
report_corner_timing final
# TRUNK ON EXTRACTED WIRES
source $flow_dir/oxlip_ime/trunk_balance.tcl
trunk_report final [tap_arrivals] [trunk_targets]

# Skew and latency by corner, with the partitions' insertion delay added at
# their clk pins.
file delete $report_dir/final_skew.rpt
foreach corner $corners {
    report_clock_skew -corner $corner -include_internal_latency -digits 1 >> $report_dir/final_skew.rpt
    report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $report_dir/final_skew.rpt
}

# COUNTS
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
        DECAP* - FILLER* { dict incr counts fill }
        TAPCELL* { dict incr counts tap }
        ime_channel { dict incr counts partition }
        default { dict incr counts cell }
    }
}
set file [open $report_dir/final_counts.rpt w]
dict for {kind count} $counts {
    puts $file "$kind $count"
}
puts $file "router_markers $markers"
close $file
