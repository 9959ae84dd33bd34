set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner $::env(ABSTRACT_CORNER)
set out_dir $::env(ABSTRACT_DIR)
file mkdir $out_dir

# LIBRARIES
# One corner per session, the partition by its own view of that corner.
source [file dirname [info script]]/../lib/views.tcl
read_corner_cells $lib_dir $corner
read_liberty $::env(PARTITION_VIEWS)/ime_channel_$corner.lib

read_db $::env(ABSTRACT_SOURCE)

# CONSTRAINTS
# The functional constraints without the driving cells, as at the partition.
set view_sdc [write_view_sdc $::env(ABSTRACT_SDC) $out_dir/view_$corner.sdc]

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
