set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set source_db $::env(ABSTRACT_SOURCE)
set corner $::env(ABSTRACT_CORNER)
set out_dir $::env(ABSTRACT_DIR)
set stage [file rootname [file tail $source_db]]
file mkdir $out_dir

# LIBRARIES
# One corner per session. With several corners loaded, every view gets the
# slow corner's clock-to-output, which hides hold misses at the top.
source [file dirname [info script]]/../lib/views.tcl
read_corner_cells $lib_dir $corner
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34} {
    read_liberty $lib_dir/$macro.lib
}

read_db $source_db

# CONSTRAINTS
# The view is written from the functional constraints without the driving
# cells, which would otherwise be counted into every arc of the model. The
# case analysis stays, so that the reset pin is timed to the synchronizer
# alone and not through the test bypass. The scan arcs (scan_in to the first
# flop, clk to scan_out) do not depend on it.
set view_sdc [write_view_sdc $::env(ABSTRACT_SDC) $out_dir/view_$corner.sdc]

# Databases from the clock tree on carry a built tree.
set built_tree [expr {$stage ni {floorplan global_place place}}]
if {$built_tree} {
    set ::clock_tree_built 1
}
read_sdc $view_sdc
if {$built_tree} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

# PARASITICS
if {$stage in {route final}} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/ime_channel_$corner.spef
    read_spef $out_dir/ime_channel_$corner.spef
} else {
    estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name ime_channel_$corner -cell_name ime_channel $out_dir/ime_channel_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/ime_channel.lef
}

set record [open $out_dir/source_$corner.txt w]
puts $record "source $source_db"
puts $record "stage $stage"
close $record
puts "abstract $corner from $stage"
