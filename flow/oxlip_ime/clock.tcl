set_top_layers
set block [ord::get_db_block]

# PORT BUFFERS
# Every port gets a buffer of its own, the ch ports too, which would
# otherwise run straight into a partition pin with nothing to pad for hold.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
detailed_placement

# The buffers are kept out of the repairs below, which would otherwise fold a
# port buffer into the logic that it drives (seen on fab0_wdat_valid and
# fab0_rsp_ready) and leave the port with no buffer of its own. They are
# therefore placed at a size that needs no repair.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend port_buffers [get_cells [$inst getName]]
        }
    }
}
set_dont_touch $port_buffers

# The top's clock gates stay where global placement put them. Moved to the
# middle of their registers, the fabric ports' gates took their enables some
# 100 um from the pins, and fab0_wdat_valid missed the gate's setup by 50 ps.
source $flow_dir/oxlip_ime/clock_trunk.tcl

# LOCAL TREES
# The tree builder makes the trees below the taps and the whole ring_clk
# tree, of LVT buffers as in the partition. The skew bound keeps the port
# registers near the mean arrival that the port budgets count from.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    -sink_clustering_size 64 -sink_clustering_max_diameter 60 \
    -max_skew 25
set_propagated_clock [all_clocks]

source $flow_dir/oxlip_ime/trunk_balance.tcl

# The fabric ports' gates take their enables from the pins, 625 ps into the
# period, and check them against their own clock, which the fabric taps
# bring early. The tree builder leaves the gates on a tap as they are, and an
# RVT gate there missed that check by 40 ps, where its LVT twin, with a setup
# time 30 ps shorter, meets it. The fabric taps' RVT gates are swapped.
foreach gate [instances_of_master ICG*_ASAP7_75t_R] {
    if {[string match clock_fabric_tap* [tap_of_register [$gate findITerm CLK]]]} {
        replace_cell [$gate getName] [string map {_75t_R _75t_L} [[$gate getMaster] getName]]
    }
}
set trunk_parasitics -placement
estimate_parasitics -placement
trunk_balance clock 2

# SCAN ORDER BY CLOCK BRANCH
source $flow_dir/lib/scan_order.tcl
order_scan_chains_by_clock top $report_dir/scan_chains.rpt $report_dir/clock_scan_order.rpt
set_propagated_clock [all_clocks]

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 15

# HOLD BEFORE REPAIR
report_clock_branches clock
report_hold_groups clock_before_repair FF 15.0

repair_timing -hold -hold_margin 15 -max_buffer_percent 40

# SHIFT HOLD
# The scan links are only timed with scan_en at 1. Their hold is repaired
# with both test inputs switched over under the functional clocks, because
# reading the shift constraints into this session would leave the budgets
# of both files in force. Hold does not depend on the period.
set_case_analysis 1 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -hold -hold_margin 15
report_corner_timing clock_shift
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing clock
report_corner_timing clock

# TREE REPORTS
# Skew and latency by corner, with the partitions' insertion delay added at
# their clk pins.
file delete $report_dir/clock_skew.rpt
foreach corner $corners {
    report_clock_skew -corner $corner -include_internal_latency -digits 1 >> $report_dir/clock_skew.rpt
    report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $report_dir/clock_skew.rpt
}
set file [open $report_dir/clock_partitions.rpt w]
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

# SCAN ENABLE TREE
proc buffer_tree_depth {net depth} {
    set worst [list $depth [llength [$net getITerms]]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match {BUF*} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lassign [buffer_tree_depth [$output getNet] [expr {$depth + 1}]] below fanout
                set worst [list [expr {max([lindex $worst 0], $below)}] [expr {max([lindex $worst 1], $fanout)}]]
            }
        }
    }
    return $worst
}
lassign [buffer_tree_depth [[$block findBTerm scan_en] getNet] 0] depth fanout
set file [open $report_dir/clock_scan_enable.rpt w]
puts $file "scan_en_levels $depth"
puts $file "scan_en_largest_fanout $fanout"
close $file
