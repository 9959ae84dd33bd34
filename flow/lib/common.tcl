proc fail {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

proc micron {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc to_micron {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

# REPAIR SCOPE
# Options beyond OpenROAD's that keep a setup repair to the cells of failing
# paths and a hold repair to the ends under its margin. The router's own
# options file (PLACE_ROUTE_OPTIONS) sets them, since OpenROAD has neither.
set ::setup_repair_scope {}
set ::hold_repair_scope {}

# QUERIES
proc instances_of_master {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc one_instance_of_master {name} {
    set found [instances_of_master $name]
    if {[llength $found] != 1} {
        fail "expected one instance of $name, found [llength $found]"
    }
    return [lindex $found 0]
}

proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    if {![llength $found]} {
        fail "no port matches $patterns"
    }
    return $found
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [to_micron [$master getWidth]] * [to_micron [$master getHeight]]}]
    }
    return $area
}

# SCAN
# Each DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage. Both store
# D and drive QN, so the logic after the flop keeps its polarity.
proc scan_master_of {master_name} {
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([RL])$} $master_name -> drive vt]} {
        return ""
    }
    return SDFHx${drive}_ASAP7_75t_$vt
}

proc swap_scan_flops {scan_enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm $scan_enable_port] getNet]
    set swapped 0
    foreach inst [instances_of_master DFFHQNx*] {
        set name [$inst getName]
        set scan_master [$db findMaster [scan_master_of [[$inst getMaster] getName]]]
        if {$scan_master eq "NULL" || $scan_master eq ""} {
            fail "no scan flop for [[$inst getMaster] getName] ($name)"
        }
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net ne ""} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
    return $swapped
}

# Chains follow a snake through bands of rows, so that each chain is a
# compact stripe of the core and neighbours in a chain are neighbours on
# the die. The flops of the reset synchronizer have no scan twin and stay out.
proc stitch_scan_chains {chain_count scan_in scan_out band_height} {
    set block [ord::get_db_block]
    set band [micron $band_height]
    set flops {}
    foreach inst [instances_of_master SDFHx*] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key $inst]
    }
    set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
    set total [llength $flops]
    if {$total < $chain_count} {
        fail "only $total scan flops for $chain_count chains"
    }

    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set source [[$block findBTerm "$scan_in\[$chain\]"] getNet]
        if {$source eq "NULL"} {
            fail "port $scan_in\[$chain\] has no net"
        }
        foreach entry [lrange $flops $first $last] {
            set inst [lindex $entry 2]
            [$inst findITerm SI] connect $source
            set output [$inst findITerm QN]
            set source [$output getNet]
            if {$source eq "NULL" || $source eq ""} {
                set source [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
                $output connect $source
            }
        }
        set out_port [$block findBTerm "$scan_out\[$chain\]"]
        set old_net [$out_port getNet]
        if {$old_net ne "NULL" && $old_net ne ""} {
            $out_port disconnect
            drop_dangling_net $old_net
        }
        $out_port connect $source
        lappend lengths [expr {$last - $first + 1}]
    }
    return $lengths
}

# CLOCK GATES
# The tree below a clock gate starts at the gate, so each gate is moved to the
# median place of the registers that it drives, and the rows are legalized
# again.
proc place_clock_gates_among_registers {} {
    foreach gate [instances_of_master ICG*] {
        set xs {}
        set ys {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} {
            fail "clock gate [$gate getName] drives nothing"
        }
        set middle [expr {[llength $xs] / 2}]
        $gate setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    }
    detailed_placement
}

# A scan output that the RTL tied off leaves a tie cell with no reader.
proc drop_dangling_net {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set iterms [$net getITerms]
    foreach iterm $iterms {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

# REPORTS
proc report_stage_timing {name} {
    global report_dir
    set worst [sta::worst_slack -max]
    set total [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
    set summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
        $name $worst $total $hold]
    puts $summary
    set file [open $report_dir/${name}_summary.rpt w]
    puts $file $summary
    close $file
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $report_dir/${name}_setup.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $report_dir/${name}_hold.rpt
    report_tns -digits 1 > $report_dir/${name}_tns.rpt
    report_wns -digits 1 >> $report_dir/${name}_tns.rpt
    report_design_area > $report_dir/${name}_area.rpt
}

# HOLD PATHS BY KIND
# A register counts as gated when its clock pin reaches a clock gate through
# buffers and inverters of the tree.
proc clock_pin_gating {iterm} {
    upvar #0 ::clock_net_gating known
    set net [$iterm getNet]
    set trail {}
    set kind other
    while {$net ne "NULL" && $net ne ""} {
        set name [$net getName]
        if {[info exists known($name)]} {
            set kind $known($name)
            break
        }
        lappend trail $name
        if {[llength [$net getBTerms]]} {
            set kind ungated
            break
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            set kind gated
            break
        }
        if {![regexp {^(BUF|INV|CKINV)} $master]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    foreach name $trail {
        set known($name) $kind
    }
    return $kind
}

proc hold_pin_kind {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        regsub {\[.*$} $name {} name
        regsub {^(ch|fab)[0-9]+_} $name {\1_} name
        return "port [lindex [split $name _] 0]"
    }
    set block [ord::get_db_block]
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[string match fakeram* [$master getName]]} {
            return sram
        }
        return partition
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || $clock eq ""} {
        return logic
    }
    set kind "[clock_pin_gating $clock] reg"
    switch -- [get_property $pin name] {
        SI { return "$kind SI" }
        RESETN - SETN { return "$kind reset" }
    }
    return $kind
}

# The clock pin of the register or macro that a path starts from, if any.
proc start_clock_pin {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && $iterm ne ""} {
            return [get_pins [get_full_name [get_property $pin instance]]/$name]
        }
    }
    return ""
}

# Early or late arrival of the rising clock at a pin in one corner.
proc clock_arrival {pin corner side} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {![regexp {\(\S+ \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
        return ""
    }
    return [set $side]
}

# Every end under the limit is put in a group by the kinds of its start and
# end. Launch is the early clock at the start's register, or for a port the
# reference register's early arrival. Capture is the late clock at the end,
# and skew is their difference, before CRPR.
proc report_hold_groups {name corner {limit 10.0}} {
    global report_dir
    set groups {}
    set total 0
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $limit] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set key "[hold_pin_kind $start] -> [hold_pin_kind $end]"
        set slack [get_property $path slack]
        set launch [get_property [lindex [get_property $path points] 0] arrival]
        set start_clock [start_clock_pin $start]
        if {$start_clock ne ""} {
            set launch [clock_arrival $start_clock $corner early]
        }
        set data [expr {[get_property $path arrival] - $launch}]
        set window [expr {[get_property $path required] - $launch}]
        set skew ""
        set clock_pin [get_property $path endpoint_clock_pin]
        if {$clock_pin ne "" && $clock_pin ne "NULL"} {
            set capture [clock_arrival $clock_pin $corner late]
            if {$capture ne ""} {
                set skew [expr {$capture - $launch}]
            }
        }
        dict lappend groups $key [list $slack $data $window $skew]
        incr total
    }
    set file [open $report_dir/${name}_hold_groups.rpt w]
    puts $file [format "%s %s: %d ends under %.1f ps of hold slack" $name $corner $total $limit]
    puts $file [format "%-36s %6s %8s %8s %8s %8s %8s %8s" group ends worst mean data window skew "max skew"]
    set order {}
    dict for {key rows} $groups {
        lappend order [list [llength $rows] $key]
    }
    foreach entry [lsort -integer -decreasing -index 0 $order] {
        set key [lindex $entry 1]
        set rows [dict get $groups $key]
        set slacks [lmap row $rows {lindex $row 0}]
        set datas [lmap row $rows {lindex $row 1}]
        set windows [lmap row $rows {lindex $row 2}]
        set skews [lsearch -all -inline -not [lmap row $rows {lindex $row 3}] {}]
        set mean_skew [expr {[llength $skews] ? [tcl::mathop::+ {*}$skews] / [llength $skews] : 0}]
        set max_skew [expr {[llength $skews] ? [tcl::mathfunc::max {*}$skews] : 0}]
        puts $file [format "%-36s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $key [llength $rows] \
            [tcl::mathfunc::min {*}$slacks] [expr {[tcl::mathop::+ {*}$slacks] / [llength $rows]}] \
            [expr {[tcl::mathop::+ {*}$datas] / [llength $rows]}] \
            [expr {[tcl::mathop::+ {*}$windows] / [llength $rows]}] $mean_skew $max_skew]
    }
    close $file
    puts "$name $corner: $total ends under $limit ps of hold slack"
}

# Rising clock latency of the registers, gated and ungated, and of the macro
# clock pins, by clock at every loaded corner.
proc clock_sink_kind {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return [expr {[string match fakeram* [$master getName]] ? "sram" : "partition"}]
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || $clock_iterm eq ""} {
        return ""
    }
    return "[clock_pin_gating $clock_iterm] reg"
}

proc report_clock_branches {name} {
    global report_dir corners
    set file [open $report_dir/${name}_clock_branches.rpt w]
    foreach corner $corners {
        set latencies {}
        foreach clock [all_clocks] {
            foreach pin [all_registers -clock $clock -clock_pins] {
                set kind [clock_sink_kind $pin]
                set late [clock_arrival $pin $corner late]
                if {$kind ne "" && $late ne ""} {
                    dict lappend latencies "[get_name $clock] $kind" $late
                }
            }
        }
        dict for {kind values} $latencies {
            puts $file [format "%s %-20s %6d sinks, late latency %.1f to %.1f ps, mean %.1f ps" $corner $kind \
                [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
        }
    }
    close $file
}
