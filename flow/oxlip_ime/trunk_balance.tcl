# TAP BALANCE
# Every tap's registers must meet the partitions' registers, whose mean
# arrival is the trunk's delay to their clk pins plus the insertion delay of
# the partition's timing view at the pin's slew (the middle of its earliest
# and latest register). The fabric taps aim trunk_fabric_advance ahead. A tap
# is moved by adding delay cells in front of it, or by taking some away,
# whichever count leaves the smaller error over SS and FF together. The clock
# stage balances on estimated wires, the route stage only measures on the
# global routes, and the hold round balances again on the extracted routes;
# each writes the measure behind its last round.
set trunk_fabric_advance {SS 15.0 FF 10.0}

# Delay cells and their delay in a chain, by corner. The BUFx2 is the fine
# step: a cell moves SS about twice as far as FF, so a tap that is right at
# SS and early at FF can only split the error between them, and a finer step
# splits it closer.
set trunk_delay_cells {BUFx4_ASAP7_75t_L {SS 25.0 FF 12.0} BUFx2_ASAP7_75t_L {SS 17.0 FF 8.0}}

proc tap_of_register {iterm} {
    upvar #0 ::tap_of_net known
    set net [$iterm getNet]
    set trail {}
    set tap ""
    while {$net ne "NULL" && $net ne ""} {
        set name [$net getName]
        if {[info exists known($name)]} {
            set tap $known($name)
            break
        }
        lappend trail $name
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} break
        if {[string match clock_*tap? [$driver getName]]} {
            set tap [$driver getName]
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    foreach name $trail {
        set known($name) $tap
    }
    return $tap
}

# The view's clock tree tables are indexed by the slew at the clk pin.
proc view_insertion {corner slew} {
    set file [open $::env(PARTITION_LIB_$corner)]
    set text [read $file]
    close $file
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(([^)]*)\) \{\s*values\("([^"]+)"}]
        if {![regexp $pattern $text -> template times]} {
            fail "no $kind in the partition view of $corner"
        }
        set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]+)"}]
        if {![regexp $pattern $text -> slews]} {
            fail "no index of $template in the partition view of $corner"
        }
        set slews [split $slews ,]
        set times [split $times ,]
        set index 0
        while {$index < [llength $slews] - 2 && $slew > [lindex $slews [expr {$index + 1}]]} {
            incr index
        }
        set s0 [lindex $slews $index]
        set s1 [lindex $slews [expr {$index + 1}]]
        set t0 [lindex $times $index]
        set t1 [lindex $times [expr {$index + 1}]]
        lappend values [expr {$t0 + ($t1 - $t0) * ($slew - $s0) / ($s1 - $s0)}]
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2}
}

proc middle_arrival {pin corner} {
    expr {([clock_arrival $pin $corner early] + [clock_arrival $pin $corner late]) / 2}
}

# {corner {tap {sum count min max}}}, from the middle of early and late.
proc tap_arrivals {} {
    global corners
    array unset ::tap_of_net
    set block [ord::get_db_block]
    set found {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {[[$inst getMaster] isBlock]} continue
        set tap [tap_of_register [$inst findITerm CLK]]
        if {$tap eq ""} {
            fail "[$inst getName] reaches no tap of the trunk"
        }
        foreach corner $corners {
            set time [middle_arrival $pin $corner]
            if {[dict exists $found $corner $tap]} {
                lassign [dict get $found $corner $tap] sum count low high
                dict set found $corner $tap [list [expr {$sum + $time}] [incr count] [expr {min($low, $time)}] [expr {max($high, $time)}]]
            } else {
                dict set found $corner $tap [list $time 1 $time $time]
            }
        }
    }
    return $found
}

# Each partition's registers: pin arrival plus the view's insertion at the
# pin's slew, and their mean as the target.
proc trunk_targets {} {
    global corners
    set targets {}
    foreach corner $corners {
        set registers {}
        foreach channel {0 1 2 3 4 5 6 7} {
            set pin [get_pins u_chan$channel/clk]
            set arrival [middle_arrival $pin $corner]
            set slew [get_property $pin slew_max]
            set insertion [view_insertion $corner $slew]
            dict set targets pin_$corner $channel [list $arrival $slew $insertion]
            lappend registers [expr {$arrival + $insertion}]
        }
        dict set targets $corner [expr {[tcl::mathop::+ {*}$registers] / 8}]
        dict set targets registers_$corner $registers
    }
    return $targets
}

# A tap's delay cells stand ahead of its feed.
proc feed_of {tap} {
    return ${tap}_feed
}

proc delay_cells_of {tap} {
    set cells {}
    set net [[[[ord::get_db_block] findInst [feed_of $tap]] findITerm A] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match ${tap}_delay* [$driver getName]]} break
        lappend cells $driver
        set net [[$driver findITerm A] getNet]
    }
    return $cells
}

proc add_delay_cells {tap master count} {
    set block [ord::get_db_block]
    set feed [feed_of $tap]
    lassign [[$block findInst $feed] getLocation] x y
    unset_dont_touch [get_cells $feed]
    for {set cell 0} {$cell < $count} {incr cell} {
        set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $feed/A] \
            -location [list [to_micron $x] [to_micron $y]] \
            -buffer_name ${tap}_delay -net_name ${tap}_delay]
        set_dont_touch $buffer
    }
    set_dont_touch [get_cells $feed]
}

# The cells nearest the feed go first: their loads move to their input net.
proc remove_delay_cells {tap count} {
    set block [ord::get_db_block]
    unset_dont_touch [get_cells [feed_of $tap]]
    foreach cell [lrange [delay_cells_of $tap] 0 [expr {$count - 1}]] {
        set input [[$cell findITerm A] getNet]
        set output [[$cell findITerm Y] getNet]
        unset_dont_touch [get_cells [$cell getName]]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $cell} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
    }
    set_dont_touch [get_cells [feed_of $tap]]
}

proc tap_aim {tap corner targets} {
    global trunk_fabric_advance
    set aim [dict get $targets $corner]
    if {[string match clock_fabric_tap* $tap]} {
        set aim [expr {$aim - [dict get $trunk_fabric_advance $corner]}]
    }
    return $aim
}

proc count_of {cells master} {
    llength [lsearch -all [lmap cell $cells {[$cell getMaster] getName}] $master]
}

# The count of coarse and fine delay cells ahead of a feed that leaves the
# smallest error over the corners, for errors measured with the cells now in.
proc best_delay {feed errors} {
    global trunk_delay_cells corners
    lassign [dict keys $trunk_delay_cells] coarse fine
    set present [delay_cells_of $feed]
    set coarse_now [count_of $present $coarse]
    set fine_now [count_of $present $fine]
    set best [list $coarse_now $fine_now]
    set best_error ""
    for {set coarse_count 0} {$coarse_count <= 14} {incr coarse_count} {
        for {set fine_count 0} {$fine_count <= 2} {incr fine_count} {
            set worst 0.0
            foreach corner $corners {
                set error [expr {[dict get $errors $corner] \
                    + ($coarse_count - $coarse_now) * [dict get $trunk_delay_cells $coarse $corner] \
                    + ($fine_count - $fine_now) * [dict get $trunk_delay_cells $fine $corner]}]
                set worst [expr {max($worst, abs($error))}]
            }
            if {$best_error eq "" || $worst < $best_error - 0.5} {
                set best [list $coarse_count $fine_count]
                set best_error $worst
            }
        }
    }
    if {$best ne [list $coarse_now $fine_now]} {
        remove_delay_cells $feed [llength $present]
        add_delay_cells $feed $coarse [lindex $best 0]
        add_delay_cells $feed $fine [lindex $best 1]
    }
}

proc trunk_balance {name rounds} {
    global corners
    for {set round 0} {$round <= $rounds} {incr round} {
        set arrivals [tap_arrivals]
        set targets [trunk_targets]
        if {$round == $rounds} break
        dict for {tap entry} [dict get $arrivals SS] {
            set errors {}
            foreach corner $corners {
                lassign [dict get $arrivals $corner $tap] sum count
                dict set errors $corner [expr {$sum / $count - [tap_aim $tap $corner $targets]}]
            }
            best_delay $tap $errors
        }
        detailed_placement
        if {[llength $::trunk_parasitics]} {
            estimate_parasitics {*}$::trunk_parasitics
        }
    }
    trunk_report $name $arrivals $targets
}

proc trunk_report {name arrivals targets} {
    global report_dir corners
    set block [ord::get_db_block]
    set file [open $report_dir/${name}_trunk.rpt w]
    foreach corner $corners {
        puts $file [format "%s target %.1f ps, the partitions' registers' mean" $corner [dict get $targets $corner]]
        dict for {channel entry} [dict get $targets pin_$corner] {
            lassign $entry arrival slew insertion
            set registers [expr {$arrival + $insertion}]
            puts $file [format "%s u_chan%d clk pin %.1f ps, slew %.1f ps, view insertion %.1f ps, registers %.1f ps" \
                $corner $channel $arrival $slew $insertion $registers]
        }
        set sum_all 0.0
        set count_all 0
        dict for {tap entry} [dict get $arrivals $corner] {
            lassign $entry sum count low high
            puts $file [format "%s %-18s %6d registers, mean %.1f ps (%+.1f from its aim), %.1f to %.1f ps, %d delay cells" \
                $corner $tap $count [expr {$sum / $count}] [expr {$sum / $count - [tap_aim $tap $corner $targets]}] \
                $low $high [llength [delay_cells_of $tap]]]
            set sum_all [expr {$sum_all + $sum}]
            incr count_all $count
        }
        set band [expr {$sum_all / $count_all}]
        puts $file [format "%s band mean %.1f ps over %d registers" $corner $band $count_all]
        set registers [dict get $targets registers_$corner]
        puts $file [format "%s partitions' registers from the band mean: %s" $corner \
            [join [lmap time $registers {format %+.1f [expr {$time - $band}]}] " "]]
        foreach cell {clock_root clock_centre clock_half0 clock_half1 clock_pair0 clock_pair1 clock_pair2 clock_pair3} {
            set net [[[$block findInst $cell] findITerm Y] getNet]
            set box [$net getTermBBox]
            puts $file [format "%s %-13s in %.1f ps, out %.1f ps, %d loads over %.0f x %.0f um" $corner $cell \
                [middle_arrival [get_pins $cell/A] $corner] [middle_arrival [get_pins $cell/Y] $corner] \
                [expr {[llength [$net getITerms]] - 1}] [to_micron [expr {[$box xMax] - [$box xMin]}]] \
                [to_micron [expr {[$box yMax] - [$box yMin]}]]]
        }
    }
    close $file
}
