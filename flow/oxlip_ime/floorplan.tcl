set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Partition corners go on 0.432 um in x, where the sites (0.054) and the M5
# tracks of their pins (0.048) meet, and on 2.16 um in y, where the rows
# (0.27) and the M4 tracks meet.
set grid_x 0.432
set grid_y 2.16

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

# PARTITIONS
set partitions {}
for {set channel 0} {$channel < 8} {incr channel} {
    set inst [$block findInst u_chan$channel]
    if {$inst eq "NULL"} {
        fail "no partition instance u_chan$channel"
    }
    lappend partitions $inst
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [to_micron [$partition_master getWidth]]
set partition_height [to_micron [$partition_master getHeight]]

# MARGINS
set channel_width 12.0
set keepout_size 45.0
set keepout_gap 5.0
set south_margin 4.0
set ring_strip 10.0
set band_height 130.0
set west_margin_least 24.5
set east_margin_least 4.5

# DIE SIZE
# The outline is fixed at the specification's 799.632 x 380.160 um. The
# partition row is built outwards from the keep-out, and the margins that are
# left must hold the ring bridge in the west and the edge cells in the east.
set die_width 799.632
set die_height 380.160
set least_height [expr {$south_margin + $partition_height + $ring_strip + $band_height}]
if {$least_height > $die_height + 1e-6} {
    fail "the partition row, the ring strip and the band need $least_height um of the $die_height um die"
}

# The core stays 1.08 um inside the die, so that the rails on its edge rows
# do not cross the die edge.
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_top_layers

# KEEP-OUT
# The monitor's keep-out takes a placement blockage and routing blockages on
# M1 to M6, so that only M7 signals and the M8 and M9 mesh pass over it.
set keepout_x [expr {round(0.4 * $die_width / $grid_x) * $grid_x}]
set keepout_y [expr {round(0.5 * $die_height / $grid_y) * $grid_y}]
set keepout_lx [expr {$keepout_x - $keepout_size / 2}]
set keepout_ly [expr {$keepout_y - $keepout_size / 2}]
set keepout_ux [expr {$keepout_x + $keepout_size / 2}]
set keepout_uy [expr {$keepout_y + $keepout_size / 2}]
set keepout_box [list [micron $keepout_lx] [micron $keepout_ly] [micron $keepout_ux] [micron $keepout_uy]]

odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}

# PARTITION ROW
# The row is built outwards from the keep-out column, so snapping only ever
# narrows a channel.
set row_y [snap_up $south_margin $grid_y]
set row_top [expr {$row_y + $partition_height}]
if {$keepout_ly < $row_y || $keepout_uy > $row_top} {
    fail "keep-out $keepout_ly to $keepout_uy leaves the partition row $row_y to $row_top"
}

set partition_x(3) [snap_up [expr {$keepout_ux + $keepout_gap}] $grid_x]
for {set channel 4} {$channel < 8} {incr channel} {
    set previous [expr {$channel - 1}]
    set partition_x($channel) [snap [expr {$partition_x($previous) + $partition_width + $channel_width}] $grid_x]
}
set partition_x(2) [snap [expr {$keepout_lx - $keepout_gap - $partition_width}] $grid_x]
for {set channel 1} {$channel >= 0} {incr channel -1} {
    set next [expr {$channel + 1}]
    set partition_x($channel) [snap_up [expr {$partition_x($next) - $channel_width - $partition_width}] $grid_x]
}

set west_margin $partition_x(0)
set east_margin [expr {$die_width - $partition_x(7) - $partition_width}]
if {$west_margin < $west_margin_least - $grid_x} {
    fail "west margin $west_margin um is below $west_margin_least um"
}
if {$east_margin < $east_margin_least - $grid_x} {
    fail "east margin $east_margin um is below $east_margin_least um"
}

foreach inst $partitions {
    set channel [string range [$inst getName] 6 end]
    place_macro -macro_name [$inst getName] -orientation R0 -exact \
        -location [list $partition_x($channel) $row_y]
    $inst setPlacementStatus FIRM
}

set file [open $report_dir/floorplan_size.rpt w]
puts $file [format "partition_um %.3f x %.3f" $partition_width $partition_height]
puts $file [format "die_um %.3f x %.3f" $die_width $die_height]
puts $file [format "west_margin_um %.3f" $west_margin]
puts $file [format "east_margin_um %.3f" $east_margin]
puts $file [format "row_um %.3f to %.3f" $row_y $row_top]
puts $file [format "band_um %.3f to %.3f" [expr {$die_height - $band_height}] $die_height]
puts $file [format "keepout_um %.3f %.3f %.3f %.3f" $keepout_lx $keepout_ly $keepout_ux $keepout_uy]
foreach inst $partitions {
    set channel [string range [$inst getName] 6 end]
    puts $file [format "u_chan%s_x_um %.3f" $channel $partition_x($channel)]
}
for {set channel 0} {$channel < 7} {incr channel} {
    set next [expr {$channel + 1}]
    set gap [expr {$partition_x($next) - $partition_x($channel) - $partition_width}]
    puts $file [format "gap_%d_%d_um %.3f" $channel $next $gap]
}
close $file

# ROWS AND TAPS
# Rows stop 1.08 um short of the partitions and the keep-out, which leaves
# room for the wires to the partition pins. The row cutter sees only macros,
# so the rows across the keep-out are split here. Taps go every 25 um, inside
# the 30 um rule.
set partition_halo 1.08
set cut_lx [micron [expr {$keepout_lx - $partition_halo}]]
set cut_ly [micron [expr {$keepout_ly - $partition_halo}]]
set cut_ux [micron [expr {$keepout_ux + $partition_halo}]]
set cut_uy [micron [expr {$keepout_uy + $partition_halo}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_ly || [$box yMin] >= $cut_uy || [$box xMax] <= $cut_lx || [$box xMin] >= $cut_ux} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set row_lx [$box xMin]
    set row_ux [$box xMax]
    set row_ly [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($cut_lx - $row_lx) / $step}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_lx $row_ly $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr {$row_lx + (($cut_ux - $row_lx + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_ux - $east_x) / $step}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $row_ly $orient HORIZONTAL $east_sites $step
    }
}

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $partition_halo -halo_width_y $partition_halo

# POWER
source $flow_dir/$block_name/pdn.tcl

# CHANNEL PINS
# Each channel port sits on the south edge right below the partition pin that
# it is wired to, on the same layer, so the wire is a straight drop.
foreach inst $partitions {
    set channel [string range [$inst getName] 6 end]
    lassign [$inst getLocation] origin_x origin_y
    foreach mterm [$partition_master getMTerms] {
        set pin [$mterm getName]
        if {![string match ch_* $pin]} {
            continue
        }
        set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set layer [[$shape getTechLayer] getName]
        set x [to_micron [expr {$origin_x + ([$shape xMin] + [$shape xMax]) / 2}]]
        place_pin -pin_name ch${channel}_[string range $pin 3 end] -layer $layer \
            -location [list $x 0] -force_to_die_boundary
    }
}

# CLOCK AND RESET PINS
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle + 0.96}] $die_height] -force_to_die_boundary

# FABRIC PINS
# Port 0 takes the west quarter of the north edge and port 3 the east one,
# with 10 um kept free for the clock and reset at the middle.
set quarter [expr {$die_width / 4}]
set clock_room 5.0
for {set port 0} {$port < 4} {incr port} {
    set begin [expr {$port * $quarter}]
    set end [expr {($port + 1) * $quarter}]
    if {$port == 1} {
        set end [expr {$end - $clock_room}]
    }
    if {$port == 2} {
        set begin [expr {$begin + $clock_room}]
    }
    set_io_pin_constraint -pin_names [ports_matching fab${port}_*] \
        -region top:[format %.3f $begin]-[format %.3f $end]
}

# RING AND TEST PINS
# The ring pins face the top's ring stop at the north end of the west margin,
# the scan and test pins lie below them.
set ring_low [expr {$row_top - 40.0}]
set ring_high [expr {$row_top + $ring_strip}]
set_io_pin_constraint -pin_names [ports_matching {ring_*}] \
    -region left:[format %.3f $ring_low]-[format %.3f $ring_high]
set_io_pin_constraint -pin_names [ports_matching {scan_* test_mode}] \
    -region left:[format %.3f $row_y]-[format %.3f [expr {$ring_low - 2.0}]]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# SCAN FLOPS
set swapped [swap_scan_flops scan_en]
puts "scan flops: $swapped"
set file [open $report_dir/floorplan_scan.rpt w]
puts $file "scan_flops $swapped"
close $file
