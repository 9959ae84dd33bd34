set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(LAYOUT_DEF)

# The whole die is named as the area, since the default view of a die this
# size fails to save.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true

# CONGESTION
# The map of the global route is drawn as routing blockages of this session
# only, one layer for each band of track use, so that each band takes its
# layer's colour. The layers are those that the partitions and the keep-out
# leave free.
if {[info exists ::env(CONGESTION_MAP)]} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set bands {{0.25 M7 "25 to 50%"} {0.5 M8 "50 to 75%"} {0.75 M9 "75 to 100%"} {1.0 Pad "over 100%"}}
    set map [open $::env(CONGESTION_MAP)]
    gets $map
    while {[gets $map line] >= 0} {
        lassign [split $line ,] x y size usage
        set layer ""
        foreach band $bands {
            if {$usage >= [lindex $band 0]} {
                set layer [lindex $band 1]
            }
        }
        if {$layer eq ""} {
            continue
        }
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] \
            [ord::microns_to_dbu [expr {$x + $size}]] [ord::microns_to_dbu [expr {$y + $size}]]
    }
    close $map
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Nets/*" visible false
    set row 0
    foreach band $bands {
        gui::set_display_controls "Layers/[lindex $band 1]" visible true
        set label_y [expr {[lindex $area 3] - 8 - 8 * $row}]
        odb::dbObstruction_create $block [$tech findLayer [lindex $band 1]] \
            [ord::microns_to_dbu 4] [ord::microns_to_dbu [expr {$label_y - 2.5}]] \
            [ord::microns_to_dbu 12] [ord::microns_to_dbu [expr {$label_y + 2.5}]]
        gui::add_label 62 $label_y "[lindex $band 2] of the tracks"
        incr row
    }
    save_image -area $area -resolution 0.5 $::env(PICTURE)
    exit
}

# CLOCK TRUNK
# Only the clock nets on M6 and M7, which carry the trunk. The local trees
# lie mostly on M4 and M5 below it.
if {[info exists ::env(TRUNK)]} {
    foreach layer {M6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    save_image -area $area -resolution 0.9 $::env(PICTURE)
    exit
}

# ROUTING
# The signal layers over the partitions and the band, with the supply nets
# and the cells hidden, so that the wires show.
if {[info exists ::env(ROUTED)]} {
    foreach layer {M2 M3 M4 M5 M6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    save_image -area $area -resolution 0.9 $::env(PICTURE)
    exit
}

# PLACEMENT
# Single cells are far below a pixel at this scale, so the placement shows as
# the density map over the partitions and the keep-out.
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
save_image -area $area -resolution 0.5 $::env(PICTURE)
exit
