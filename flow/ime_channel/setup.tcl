set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x34}

# LIBRARIES
# Placement is timed at the slow corner only. From the clock tree on, the
# fast corner is loaded beside it, so that hold is repaired where it is
# shortest. The SRAMs have one view, which serves both corners.
set corners SS
if {$stage in {clock global_route route hold_check hold final}} {
    set corners {SS FF}
}
define_corners {*}$corners
foreach corner $corners {
    foreach vt {RVT LVT} {
        foreach family {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib]
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# DESIGN
set design_input $::env(STAGE_INPUT)
if {[file extension $design_input] eq ".v"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $design_input
    link_design $block_name
} else {
    read_db $design_input
}

# Stages after the tree read the constraints with the tree built, so that
# the clocks are propagated and the port budgets count from the mean arrival.
if {$stage in {global_route route hold_check hold final}} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl

# CELL CHOICE
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# LAYERS
# Signals stay on M1 to M6, so the top can cross the block on M7.
proc set_block_layers {} {
    set_routing_layers -signal M2-M6 -clock M4-M6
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
    report_clock_skew -digits 1 > $report_dir/${name}_skew.rpt
    report_clock_latency -digits 1 >> $report_dir/${name}_skew.rpt
}

# PORT BUDGETS ON THE WIRES AT HAND
# The register nearest the mean arrival is picked when the constraints are
# read, so they are read again once the stage has its parasitics.
proc read_budgets_again {} {
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

# FILL AND ROUTE CHECKS
# Every gap in every row gets a filler, so that the wells and implants run
# unbroken between the cells.
proc place_fillers {} {
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
    global_connect
    check_placement
}

# The router writes its report only at the end of a route, so a missing
# report counts as a failed route.
proc check_route {name} {
    global report_dir
    if {![file exists $report_dir/route_drc.rpt]} {
        fail "the router wrote no report"
    }
    set violations 0
    set file [open $report_dir/route_drc.rpt]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*violation type} $line]} {
            incr violations
        }
    }
    close $file
    set antennas [check_antennas -report_file $report_dir/${name}_antennas.rpt]
    set file [open $report_dir/${name}_checks.rpt w]
    puts $file "router_violations $violations"
    puts $file "antenna_violations $antennas"
    close $file
    puts "$name: router violations $violations, antenna violations $antennas"
    if {$violations || $antennas} {
        fail "the route is not clean (${name}_checks.rpt)"
    }
}

# EXTRACTED WIRES
# The timer takes the extraction only through a SPEF read back into it, one
# copy for each loaded corner.
proc read_extraction {spef} {
    global corners
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
