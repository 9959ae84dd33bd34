set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

# The M4 pins of the SRAMs sit on the M4 track pitch (0.048) and the rows on
# 0.27, so macros and the core corner go on the 2.16 grid where both meet.
set macro_grid_y 2.16
set macro_grid_x 0.108

# MACROS
set tag_ram [one_instance_of_master fakeram7_256x34]
set counter_ram [one_instance_of_master fakeram_256x64]
set line_banks [instances_of_master fakeram_256x128]
if {[llength $line_banks] != 2} {
    fail "expected two line banks, found [llength $line_banks]"
}
set line_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $line_banks]
set macros [list $tag_ram $counter_ram {*}$line_banks]

# CORE SIZE
# The outline is fixed at the specification's 79.920 x 235.440 um, with the
# core 2.16 um inside it. The utilization of the synthesized cells, with every
# flop counted at the size of its scan twin, is reported against the 52% plan.
set die_width 79.920
set die_height 235.440
set margin 2.16
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set macro_area [cell_area $macros]
set cell_insts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lappend cell_insts $inst
    }
}
set logic_area [cell_area $cell_insts]
set scan_growth 0.0
set db [ord::get_db]
foreach flop [instances_of_master DFFHQNx*] {
    set scan_master [$db findMaster [scan_master_of [[$flop getMaster] getName]]]
    set growth [expr {[to_micron [$scan_master getWidth]] - [to_micron [[$flop getMaster] getWidth]]}]
    set scan_growth [expr {$scan_growth + $growth * [to_micron [[$flop getMaster] getHeight]]}]
}

set file [open $report_dir/floorplan_size.rpt w]
puts $file [format "logic_area_um2 %.1f" $logic_area]
puts $file [format "scan_growth_um2 %.1f" $scan_growth]
puts $file [format "macro_area_um2 %.1f" $macro_area]
puts $file [format "core_um %.3f x %.3f" $core_width $core_height]
puts $file [format "die_um %.3f x %.3f" $die_width $die_height]
puts $file [format "utilization_pct %.1f" [expr {100 * ($logic_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]
close $file
puts "core $core_width x $core_height um, die $die_width x $die_height um"

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]

# MACRO PLACEMENT
# Data enter at the north and leave at the south. The tag and counter SRAMs
# take the north corners beside the intake, the line banks the south corners
# beside the read and write paths. Every SRAM has its pins on its west edge,
# so the ones on the west side are mirrored to face the logic column.
proc macro_size {inst} {
    set master [$inst getMaster]
    list [to_micron [$master getWidth]] [to_micron [$master getHeight]]
}

lassign [macro_size $counter_ram] width height
place_macro -macro_name [$counter_ram getName] -orientation MY -exact \
    -location [list $core_lx [snap [expr {$core_uy - $height}] $macro_grid_y]]

lassign [macro_size $tag_ram] width height
place_macro -macro_name [$tag_ram getName] -orientation R0 -exact \
    -location [list [snap [expr {$core_ux - $width}] $macro_grid_x] [snap [expr {$core_uy - $height}] $macro_grid_y]]

lassign [macro_size [lindex $line_banks 0]] width height
place_macro -macro_name [[lindex $line_banks 0] getName] -orientation MY -exact \
    -location [list $core_lx $core_ly]
place_macro -macro_name [[lindex $line_banks 1] getName] -orientation R0 -exact \
    -location [list [snap [expr {$core_ux - $width}] $macro_grid_x] $core_ly]

foreach macro $macros {
    $macro setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows keep 2.16 um (eight rows) from the SRAMs, so that the pin edge has
# room for the hold buffers of the macro inputs. Taps go every 25 um, inside
# the 30 um rule.
set macro_halo 2.16
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER
source $flow_dir/$block_name/pdn.tcl

# PINS
# Ports towards the top's band sit on the north edge, ports towards the
# channel controller on the south edge. Clock and reset enter at the middle
# of the north edge, as on the top's die.
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle + 0.96}] $die_height] -force_to_die_boundary

set north_ports [ports_matching {req_* wdat_* rsp_* cfg_* sts_*}]
set south_ports [ports_matching {ch_*}]
set test_ports [ports_matching {scan_* test_mode}]
set_io_pin_constraint -pin_names $north_ports -region top:*
set_io_pin_constraint -pin_names $south_ports -region bottom:*
set_io_pin_constraint -pin_names $test_ports -region top:0-[expr {$middle - 4}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1

# SCAN FLOPS
set swapped [swap_scan_flops scan_en]
puts "scan flops: $swapped"
set file [open $report_dir/floorplan_scan.rpt w]
puts $file "scan_flops $swapped"
close $file
