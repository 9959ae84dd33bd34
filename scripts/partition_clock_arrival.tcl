set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corners {SS TT FF}

# LIBRARIES
define_corners {*}$corners
foreach corner $corners {
    foreach vt {RVT LVT} {
        foreach family {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib]
        }
    }
    read_liberty -corner $corner $::env(PARTITION_VIEWS)/ime_channel_$corner.lib
}
read_db $::env(ARRIVAL_DATABASE)

# CONSTRAINTS AND WIRES
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach corner $corners {
    read_spef -corner $corner $::env(ARRIVAL_SPEF)
}

# ARRIVAL AT THE PARTITION CLOCK PINS
# Early and late arrival of each copy's clk pin, with the derates of the
# constraints, in the form of the clock stage's own report.
set file [open $::env(ARRIVAL_REPORT) w]
foreach corner $corners {
    for {set channel 0} {$channel < 8} {incr channel} {
        with_output_to_variable text {
            report_arrival -scene $corner -digits 1 [get_pins u_chan$channel/clk]
        }
        puts $file "$corner u_chan$channel/clk"
        puts $file $text
    }
}
close $file
