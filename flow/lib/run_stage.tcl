set block_name $::env(BLOCK)
set stage $::env(STAGE)
set flow_dir $::env(FLOW_DIR)
set out_dir $::env(STAGE_OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

source $flow_dir/lib/common.tcl
source $flow_dir/$block_name/setup.tcl
if {[info exists ::env(PLACE_ROUTE_OPTIONS)]} {
    source $::env(PLACE_ROUTE_OPTIONS)
}

source $flow_dir/$block_name/$::env(STAGE_SCRIPT)

if {![info exists ::env(STAGE_SAVE)] || $::env(STAGE_SAVE)} {
    write_db $out_dir/$stage.odb
    write_def $out_dir/$stage.def
}
puts "STAGE $stage done"
