set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# LIBRARIES
# Placement is timed at the slow corner only. From the clock tree on, the
# fast corner is loaded beside it, so that hold is repaired where it is
# shortest. The partitions are timed by their own view of each corner.
set corners SS
if {$stage in {clock route eco final}} {
    set corners {SS FF}
}
define_corners {*}$corners
foreach corner $corners {
    foreach vt {RVT LVT} {
        foreach family {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib]
        }
    }
    read_liberty -corner $corner $::env(PARTITION_LIB_$corner)
}

# DESIGN
set design_input $::env(STAGE_INPUT)
if {[file extension $design_input] eq ".v"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $::env(PARTITION_LEF)
    read_verilog $design_input
    link_design $block_name
} else {
    read_db $design_input
}

# Stages behind the clock tree read the port budgets against its arrivals.
set tree_stage [expr {$stage in {route eco final}}]
if {$tree_stage} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$tree_stage} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

# CELL CHOICE
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* *_SL *_SRAM}

# LAYERS
# The top routes on M2 to M7, and the partitions' blockages leave it only M7
# above them. M1 holds the cell pins and the rails. The layers need tracks,
# so a stage sets them once the floorplan is there.
proc set_top_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# TIMING BY CORNER
proc report_corner_timing {name} {
    global report_dir corners
    set file [open $report_dir/${name}_corners.rpt w]
    foreach corner $corners {
        set line [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $name $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
        puts $line
        puts $file $line
    }
    close $file
}

# FILL
# Every gap in the rows takes a decap or filler cell, so the wells and
# implants run through. The decaps come first because the rows are mostly
# empty at the top. The filler picks the flavour of each gap's neighbours,
# so both RVT and LVT sets are given. Fill goes in ahead of each detailed
# route, because decaps placed after it can break spacing to its M1 wires.
proc place_top_fill {} {
    set masters {}
    foreach vt {R L} {
        foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend masters ${name}_ASAP7_75t_$vt
        }
    }
    filler_placement $masters
    global_connect
    check_placement
}

# CLOCK TRUNK NETS
# The trunk's nets carry the rule clock_trunk, which the database keeps. The
# layer range does not stay in the database, so each stage sets it again,
# with a length limit a tenth over each net's span. Without it the routes of
# the two halves came out 10 ps apart in one layout and level in the next.
proc trunk_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
            lappend found $net
        }
    }
    return $found
}

proc route_trunk_on_upper_layers {} {
    foreach net [trunk_nets] {
        set box [$net getTermBBox]
        set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        set_net_routing -layers M6-M7 -max_length [expr {1.1 * $span + 10.0}] [get_nets [$net getName]]
    }
}
route_trunk_on_upper_layers
