set_block_layers
set_wire_rc -clock -layer M5

# GLOBAL PLACEMENT
if {$stage eq "global_place"} {
    global_placement -skip_io -density 0.62
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1

    # SCAN CHAINS
    # Chains are stitched by the places of the first placement, before the
    # port buffers go in, so that each scan port gets a buffer like any other.
    set lengths [stitch_scan_chains 8 scan_in scan_out 8.64]
    puts "scan chains: $lengths"
    set file [open $report_dir/scan_chains.rpt w]
    puts $file "chains [llength $lengths]"
    puts $file "lengths $lengths"
    close $file

    global_placement -timing_driven -virtual_cts -density 0.62

    # PORT BUFFERS
    # Each switching port gets its own buffer at the pin. They go in after
    # the last global placement, which would otherwise pull an output buffer
    # to its register: ch_meta_addr[4] was driven from 192 um inside, and its
    # pin slew at the top was 0.385 ns against 0.32. The test ports are under
    # case analysis in this mode, which buffer_ports passes over.
    buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
    foreach port {scan_en test_mode} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port \
            -buffer_name ${port}_port_buffer -net_name ${port}_buffered
    }

    estimate_parasitics -placement
    report_stage_timing global_place
    return
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing place
