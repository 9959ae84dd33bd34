set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner $::env(ABSTRACT_CORNER)
set out_dir $::env(ABSTRACT_DIR)
file mkdir $out_dir

# LIBRARIES
# One corner per session, the partition by its own view of that corner.
foreach vt {RVT LVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib]
        if {[llength $found] != 1} {
            puts "FLOW ERROR: expected one $family $vt Liberty file at corner $corner, found [llength $found]"
            exit 1
        }
        read_liberty $found
    }
}
read_liberty $::env(PARTITION_VIEWS)/ime_channel_$corner.lib

read_db $::env(ABSTRACT_SOURCE)

# CONSTRAINTS
# The functional constraints without the driving cells, which would be
# counted into every arc of the model, as at the partition.
set sdc_in [open $::env(ABSTRACT_SDC)]
set kept {}
foreach line [split [read $sdc_in] "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        continue
    }
    lappend kept $line
}
close $sdc_in
set view_sdc $out_dir/view_$corner.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [join $kept "\n"]
close $sdc_out

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# PARASITICS
# The final stage's extraction, read back into the timer.
read_spef $::env(ABSTRACT_SPEF)

# VIEWS
write_timing_model -library_name oxlip_ime_$corner -cell_name oxlip_ime $out_dir/oxlip_ime_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/oxlip_ime.lef
}
puts "abstract $corner from $::env(ABSTRACT_SOURCE)"
