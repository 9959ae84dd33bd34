set_block_layers

# HOLD PADS
# The check session reads hold on extracted wires and lists each endpoint
# under the margin with its worst slack. It saves nothing, because the
# extraction drops the router's patches. The pad session then puts buffers in
# front of those pins on the routed database and routes the touched nets
# again. The margin is the repair's 10 ps, because flat timing of the top
# reads hold inside the partition 4 to 6 ps worse than the partition's own.
set margin 10.0
set pad_list $report_dir/hold_pads.txt

if {$stage eq "hold_check"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    read_extraction $out_dir/hold_check.spef
    read_budgets_again
    report_corner_timing hold_check
    report_clock_branches hold_check
    report_hold_groups hold_check FF $margin
    set file [open $pad_list w]
    foreach corner $corners {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 20000 \
                          -endpoint_path_count 1 -slack_max 20] {
            set pin [$path pin]
            set slack [sta::time_sta_ui [$path slack]]
            if {$slack >= $margin || [$pin is_top_level_port]} continue
            puts $file [format "%s %s %.1f" [get_full_name $pin] $corner $slack]
        }
    }
    close $file
    return
}

# Each pad is one BUFx2, some 7 ps at FF and 15 ps at SS.
set step [dict create SS 15.0 FF 7.0]
set needed [dict create]
set file [open $pad_list]
foreach line [split [read $file] "\n"] {
    if {[llength $line] != 3} continue
    lassign $line pin corner slack
    set count [expr {min(6, int(ceil(($margin - $slack) / [dict get $step $corner])))}]
    if {![dict exists $needed $pin] || [dict get $needed $pin] < $count} {
        dict set needed $pin $count
    }
}
close $file

remove_fillers
global_route -start_incremental
set pads 0
dict for {pin count} $needed {
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
            -buffer_name hold_pad -net_name hold_pad
        incr pads
    }
}
puts "hold pads: $pads on [dict size $needed] pins"
set file [open $report_dir/hold_pads.rpt w]
puts $file "pins [dict size $needed]"
puts $file "pads $pads"
close $file
detailed_placement
global_route -end_incremental

file delete -force $report_dir/route_drc.rpt
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
place_fillers
check_route hold
