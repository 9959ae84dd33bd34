set_block_layers

# FINAL DATABASE
# The database and the DEF are written before the extraction, which drops
# the router's patches from the session's wires.
write_db $out_dir/final.odb
write_def $out_dir/final.def

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_extraction $out_dir/final.spef
read_budgets_again
report_stage_timing final
report_corner_timing final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt

# COUNTS AND POWER
# Hold buffers are the repair's hold* cells and the pads. Power uses the
# timer's default activity, so it compares layouts and is no sign-off figure.
set cells 0
set hold_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
    incr cells
    if {[string match hold* [$inst getName]]} {
        lappend hold_cells $inst
    }
}
set file [open $report_dir/final_counts.rpt w]
puts $file "cells $cells"
puts $file "hold_buffers [llength $hold_cells]"
puts $file [format "hold_buffer_area_um2 %.1f" [cell_area $hold_cells]]
close $file
foreach corner $corners {
    report_power -corner $corner -digits 4 > $report_dir/final_power_$corner.rpt
}
