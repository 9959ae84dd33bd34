set_block_layers
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own and clock
# them well ahead of the registers, which costs hold buffers at every SRAM
# output. Their clock pins are taken off clk here and hung on the register
# tree once it stands.
set sram_clock_pins {}
foreach macro [instances_of_master fakeram*] {
    set pin [$macro findITerm clk]
    if {[[$pin getNet] getName] ne "clk"} {
        fail "[$macro getName]/clk is not on clk"
    }
    $pin disconnect
    lappend sram_clock_pins $pin
}

# CLOCK GATES AMONG THEIR REGISTERS
# Global placement leaves some gates far from what they drive (the write
# path's command gates about 90 um from the middle of their 49 registers).
place_clock_gates_among_registers

# CLOCK TREE
# M5 is priced for the clock wires, which the tree is routed on. The tree is
# built of LVT buffers, and each leaf takes up to 64 sinks within 60 um, which
# leaves five cells between the clk pin and a gated register (seven with RVT
# buffers and clusters of 20 to 30). The skew bound keeps the port registers
# near the mean arrival that the port budgets count from.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    -sink_clustering_size 64 -sink_clustering_max_diameter 60 \
    -max_skew 25

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own, of the master of the nearest leaf
# buffer, fed from the net one level above that leaf. Its clock then leads
# the registers by about 20 ps at SS, which covers most of the 50 ps hold
# that the SRAM views ask at every input (fed from the leaf's own input, the
# SRAMs trailed the registers by 17 ps and 337 SRAM inputs were under the
# margin). Its clock pin loads 25 fF, which a shared leaf would feel. Only
# leaves that reach clk through buffers alone are taken, because a leaf
# behind a clock gate would gate the SRAM.
proc ungated_leaf_buffers {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            set next [$output getNet]
            if {$next eq "NULL"} continue
            lappend queue $next
            foreach load [$next getITerms] {
                if {[[$load getMTerm] getName] eq "CLK" && [string match {*DF*} [[[$load getInst] getMaster] getName]]} {
                    lappend leaves $inst
                    break
                }
            }
        }
    }
    return $leaves
}

set leaves [ungated_leaf_buffers [$block findNet clk]]
if {![llength $leaves]} {
    fail "no ungated leaf of the clock tree"
}
set file [open $report_dir/clock_sram_buffers.rpt w]
foreach pin $sram_clock_pins {
    set macro [$pin getInst]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set feed [[[$iterm getInst] findITerm A] getNet]
        }
    }
    $pin connect $feed
    set master [[$best getMaster] getName]
    set macro_box [$macro getBBox]
    set inward [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -3.0 : 3.0}]
    set location [list [expr {[to_micron $pin_x] + $inward}] [to_micron $pin_y]]
    set name [string map {. _} [$macro getName]]
    insert_buffer -buffer_cell $master -load_pins [list [$macro getName]/clk] -location $location \
        -buffer_name ${name}_clock_buffer -net_name ${name}_clock
    puts $file [format "%s %s from %s, %.1f um" [$macro getName] $master [$best getName] [to_micron $best_distance]]
}
close $file

# SCAN ORDER BY CLOCK BRANCH
source $flow_dir/lib/scan_order.tcl
order_scan_chains_by_clock partition $report_dir/scan_chains.rpt $report_dir/clock_scan_order.rpt
detailed_placement
set_propagated_clock [all_clocks]

# PORT BUDGETS AFTER THE TREE
# The budgets count from the mean arrival at the registers once the tree
# exists, so the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_budgets_again

# REPAIR
# Hold is repaired at both corners with 10 ps in hand. The scan links and the
# port inputs take most of the buffers, and every SRAM input needs several
# for the 50 ps hold check in the SRAM view.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 15

# HOLD BEFORE REPAIR
report_clock_branches clock
report_hold_groups clock_before_repair FF 10.0

repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing clock
report_corner_timing clock
