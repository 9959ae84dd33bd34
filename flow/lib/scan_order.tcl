# SCAN ORDER BY CLOCK BRANCH
# The place stage stitches the chains by location, before the clock tree
# exists. A link between registers on two branches of the tree sees the skew
# between the branches as hold, and such links took most of the hold buffers
# (before hold repair, about 2,800 scan-input ends under the margin in the
# partition and 8,200 at the top). Once the tree stands, the chains are
# ordered again, so that the registers under one clock gate or one leaf
# buffer, which share the net on their CLK pin, follow each other.
#
# The chains are found by walking the netlist from the scan inputs, through
# the buffers and inverters that repair put into the links, and must have
# the lengths of the place stage's chain report. The number of chains and
# each chain's length stay, and so do each chain's head (the net on its
# first SI) and tail (the pin that its last QN fed). Every new link runs
# straight from QN to SI and so inverts once, as the stitched links do;
# a link that the walk finds with an odd number of inverters stops the run.
# The script uses odb alone.

proc scan_order_none {object} {
    expr {$object eq "" || $object eq "NULL"}
}

proc scan_order_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[scan_order_none [$inst findITerm A]] || [scan_order_none [$inst findITerm Y]]} {
        return ""
    }
    if {[regexp {^(INV|CKINV)} $master]} {
        return inverter
    }
    if {[regexp {^(BUF|HB)} $master]} {
        return buffer
    }
    return ""
}

proc scan_order_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_order_clock_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    expr {[scan_order_none $net] ? "" : [$net getName]}
}

proc scan_order_is_flop {inst} {
    expr {![scan_order_none [$inst findITerm SI]] && ![scan_order_none [$inst findITerm QN]]}
}

# Walks from a scan pin back to what drives it, through buffers and
# inverters. Returns the kind of source (flop, port, pin of a partition,
# none or other), its name, the number of inverters on the way and the pin
# on the source's own net that the walk came in by.
proc scan_order_source {pin} {
    set net [$pin getNet]
    set inverters 0
    for {set steps 0} {$steps < 1000} {incr steps} {
        if {[scan_order_none $net]} {
            return [list none "" $inverters $pin]
        }
        set driver [scan_order_driver $net]
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list port [$bterm getName] $inverters $pin]
                }
            }
            return [list none [$net getName] $inverters $pin]
        }
        set inst [$driver getInst]
        set output [[$driver getMTerm] getName]
        set kind [scan_order_repeater $inst]
        if {$kind ne "" && $output eq "Y"} {
            if {$kind eq "inverter"} {
                incr inverters
            }
            set pin [$inst findITerm A]
            set net [$pin getNet]
            continue
        }
        if {$output eq "QN" && [scan_order_is_flop $inst]} {
            return [list flop [$inst getName] $inverters $pin]
        }
        if {[[$inst getMaster] isBlock]} {
            return [list pin "[$inst getName]/$output" $inverters $pin]
        }
        return [list other "[$inst getName]/$output" $inverters $pin]
    }
    return [list other "a loop of buffers" $inverters $pin]
}

# Loads and ports on a net.
proc scan_order_sinks {net} {
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    return $sinks
}

# The pin that a chain's tail hangs from, walking back from the pin where
# the chain must come out, through buffers and inverters, to the last
# flop's QN. The tail is the pin farthest back whose way to the end feeds
# nothing else, so that moving it takes no functional load along, and with
# an even number of inverters between it and QN, so that the chain keeps
# its polarity. Returns the kind and name of the source, as
# scan_order_source does, and the tail pin.
proc scan_order_tail {end_pin} {
    set pin $end_pin
    set net [$pin getNet]
    set alone 1
    set inverters 0
    set path {}
    for {set steps 0} {$steps < 1000} {incr steps} {
        lappend path [list $pin $alone $inverters]
        if {[scan_order_none $net]} {
            return [list none "" ""]
        }
        set driver [scan_order_driver $net]
        if {$driver eq ""} {
            return [list none [$net getName] ""]
        }
        set inst [$driver getInst]
        set output [[$driver getMTerm] getName]
        set kind [scan_order_repeater $inst]
        if {$kind ne "" && $output eq "Y"} {
            if {[scan_order_sinks $net] != 1} {
                set alone 0
            }
            if {$kind eq "inverter"} {
                incr inverters
            }
            set pin [$inst findITerm A]
            set net [$pin getNet]
            continue
        }
        if {$output ne "QN" || ![scan_order_is_flop $inst]} {
            return [list other "[$inst getName]/$output" ""]
        }
        foreach step [lreverse $path] {
            lassign $step pin alone before
            if {$alone && ($inverters - $before) % 2 == 0} {
                return [list flop [$inst getName] $pin]
            }
        }
        return [list flop [$inst getName] ""]
    }
    return [list other "a loop of buffers" ""]
}

# The clock port that a register's CLK pin traces back to, through the
# buffers, inverters and clock gates of the tree.
proc scan_order_clock_port {inst} {
    upvar #0 ::scan_order_clock_ports known
    set net [[$inst findITerm CLK] getNet]
    set trail {}
    set port ""
    for {set steps 0} {$steps < 200} {incr steps} {
        if {[scan_order_none $net]} {
            break
        }
        set name [$net getName]
        if {[info exists known($name)]} {
            set port $known($name)
            break
        }
        lappend trail $name
        set found ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set found [$bterm getName]
            }
        }
        if {$found ne ""} {
            set port $found
            break
        }
        set driver [scan_order_driver $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        set next [$cell findITerm CLK]
        if {[scan_order_none $next]} {
            set next [$cell findITerm A]
        }
        if {[scan_order_none $next]} {
            break
        }
        set net [$next getNet]
    }
    foreach name $trail {
        set known($name) $port
    }
    return $port
}

# PLACES
# Flops count from the middle of their box, other pins from their shapes,
# ports from their first pin.
proc scan_order_inst_xy {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_order_pin_xy {pin} {
    if {[string match *dbBTerm* $pin]} {
        lassign [$pin getFirstPinLocation] found x y
    } else {
        lassign [$pin getAvgXY] found x y
    }
    if {!$found} {
        set inst [$pin getInst]
        return [scan_order_inst_xy $inst]
    }
    list $x $y
}

# What drives a chain's head net, for the length of the first link.
proc scan_order_head_xy {net} {
    set driver [scan_order_driver $net]
    if {$driver ne ""} {
        return [scan_order_pin_xy $driver]
    }
    foreach bterm [$net getBTerms] {
        return [scan_order_pin_xy $bterm]
    }
    fail "scan head net [$net getName] has no driver"
}

proc scan_order_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# CHAINS
# Each chain to find is a dict: name, start (the port that feeds it), end
# (the port or partition pin where it must come out), length and clock.
proc scan_order_end_pin {block end} {
    lassign $end kind name pin
    if {$kind eq "port"} {
        set found [$block findBTerm $name]
    } else {
        set inst [$block findInst $name]
        set found [expr {[scan_order_none $inst] ? "" : [$inst findITerm $pin]}]
    }
    if {[scan_order_none $found]} {
        fail "scan chain end [join [lrange $end 1 end] /] not found"
    }
    return $found
}

# Finds every chain of the list in the netlist. Returns one dict for each
# chain, its entry of the list with its flops (instances), head net and
# tail pin added. Stops the run on any chain that does not fit the list,
# on a walk that does not end where the list says, and on any scan flop
# that no chain reaches.
proc scan_order_find_chains {specs} {
    set block [ord::get_db_block]
    set problems {}
    set follower [dict create]
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {![scan_order_is_flop $inst]} {
            continue
        }
        set name [$inst getName]
        dict set flops $name $inst
        lassign [scan_order_source [$inst findITerm SI]] kind source inverters
        if {$kind ni {flop port}} {
            if {$kind eq "none"} {
                lappend problems "the SI of $name is driven from nothing"
            } else {
                lappend problems "the SI of $name is driven from $kind $source"
            }
            continue
        }
        if {$kind eq "flop" && $inverters % 2} {
            lappend problems "the link from $source to $name has an odd number of inverters ($inverters)"
        }
        set key $kind:$source
        if {[dict exists $follower $key]} {
            lappend problems "$source feeds the SI of both [dict get $follower $key] and $name"
            continue
        }
        dict set follower $key $name
    }

    set chains {}
    set covered [dict create]
    foreach spec $specs {
        set chain_name [dict get $spec name]
        set members {}
        set key port:[dict get $spec start]
        while {[dict exists $follower $key]} {
            set name [dict get $follower $key]
            if {[dict exists $covered $name]} {
                lappend problems "$chain_name comes back to $name"
                break
            }
            dict set covered $name 1
            lappend members [dict get $flops $name]
            set key flop:$name
        }
        set expected [dict get $spec length]
        if {[llength $members] != $expected} {
            lappend problems "$chain_name has [llength $members] flops from [dict get $spec start], the chain report says $expected"
        }
        if {![llength $members]} {
            continue
        }
        set end_pin [scan_order_end_pin $block [dict get $spec end]]
        lassign [scan_order_tail $end_pin] kind source tail
        set last [[lindex $members end] getName]
        if {$kind ne "flop" || $source ne $last} {
            lappend problems "$chain_name ends on $last, but [join [lrange [dict get $spec end] 1 end] /] is driven from $kind $source"
        } elseif {$tail eq ""} {
            lappend problems "$chain_name has no pin to hang its tail from that keeps its polarity and feeds the end alone"
        }
        foreach inst $members {
            set port [scan_order_clock_port $inst]
            if {$port ne [dict get $spec clock]} {
                lappend problems "$chain_name holds [$inst getName], clocked from '$port', not [dict get $spec clock]"
                break
            }
        }
        set head [[[lindex $members 0] findITerm SI] getNet]
        lappend chains [dict merge $spec [dict create flops $members head $head tail $tail]]
    }

    set left {}
    dict for {name inst} $flops {
        if {![dict exists $covered $name]} {
            lappend left $name
        }
    }
    if {[llength $left]} {
        lappend problems "[llength $left] of [dict size $flops] scan flops are on no chain, e.g. [lrange $left 0 2]"
    }
    if {[llength $problems]} {
        set count [llength $problems]
        fail "scan order: $count [expr {$count == 1 ? "problem" : "problems"}]: [join [lrange $problems 0 9] {; }]"
    }
    return $chains
}

# Links whose two flops share their CLK net, and the Manhattan length of
# every link from the head's driver through the flops to the tail pin.
proc scan_order_measure {chains} {
    set same 0
    set links 0
    set length 0
    foreach chain $chains {
        set flops [dict get $chain flops]
        set previous [scan_order_head_xy [dict get $chain head]]
        set previous_clock ""
        set first 1
        foreach inst $flops {
            set here [scan_order_inst_xy $inst]
            set clock [scan_order_clock_net $inst]
            incr length [scan_order_distance $previous $here]
            if {!$first} {
                incr links
                if {$clock ne "" && $clock eq $previous_clock} {
                    incr same
                }
            }
            set first 0
            set previous $here
            set previous_clock $clock
        }
        incr length [scan_order_distance $previous [scan_order_pin_xy [dict get $chain tail]]]
    }
    list $links $same $length
}

# ORDER
# Within a group of flops on one CLK net, a short serpentine: strips across
# one axis, each walked along the other, one way and then back. Groups are
# small, so one to four strips across either axis are tried and the
# shortest walk is kept. Returns the four ways to walk it (two mirror
# images, each either way round), each a list of {inst x y}.
proc scan_order_strip_walk {members across strips mirror} {
    set along [expr {$across == 1 ? 2 : 1}]
    set values [lmap member $members {lindex $member $across}]
    set low [tcl::mathfunc::min {*}$values]
    set size [expr {max(1.0, double([tcl::mathfunc::max {*}$values] - $low) / $strips)}]
    set keyed {}
    foreach member $members {
        set strip [expr {min($strips - 1, int(([lindex $member $across] - $low) / $size))}]
        set key [lindex $member $along]
        if {($strip + $mirror) % 2} {
            set key [expr {-$key}]
        }
        lappend keyed [list $strip $key [lindex $member $across] $member]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    lmap item [lsort -integer -index 0 $keyed] {lindex $item 3}
}

proc scan_order_walk_length {walk} {
    set length 0
    set previous [lrange [lindex $walk 0] 1 2]
    foreach member [lrange $walk 1 end] {
        set here [lrange $member 1 2]
        incr length [scan_order_distance $previous $here]
        set previous $here
    }
    return $length
}

proc scan_order_group_walks {members} {
    if {[llength $members] < 2} {
        return [list $members]
    }
    set best ""
    foreach across {1 2} {
        for {set strips 1} {$strips <= 4} {incr strips} {
            set walk [scan_order_strip_walk $members $across $strips 0]
            set length [scan_order_walk_length $walk]
            if {$best eq "" || $length < $best_length} {
                set best [list $across $strips]
                set best_length $length
            }
        }
    }
    set walks {}
    foreach mirror {0 1} {
        set walk [scan_order_strip_walk $members {*}$best $mirror]
        lappend walks $walk [lreverse $walk]
    }
    return $walks
}

# The groups, as {x y count index} with the centroid in x and y, in the
# order of a serpentine: cut into bands of about equal flop count across
# one axis, each band walked along the other axis, one way and then back.
# Reverse starts from the last band, and flip starts the first band the
# other way.
proc scan_order_group_sequence {groups axis bands reverse flip total} {
    set across [expr {$axis ? 0 : 1}]
    set along [expr {$axis ? 1 : 0}]
    set keyed {}
    set count 0
    foreach group [lsort -real -index $across $groups] {
        set size [lindex $group 2]
        set band [expr {min($bands - 1, int($bands * ($count + $size / 2.0) / $total))}]
        incr count $size
        if {$reverse} {
            set band [expr {$bands - 1 - $band}]
        }
        set key [lindex $group $along]
        if {($band + $flip) % 2} {
            set key [expr {-$key}]
        }
        lappend keyed [list $band $key [lindex $group 3]]
    }
    set keyed [lsort -real -index 1 $keyed]
    lmap item [lsort -integer -index 0 $keyed] {lindex $item 2}
}

# Which of the ways that end at the places given, each at its cost so
# far, reaches the next place cheapest. Returns its index and that cost.
proc scan_order_cheapest {places costs next} {
    set best 0
    set best_cost ""
    set index 0
    foreach place $places cost $costs {
        set cost [expr {$cost + [scan_order_distance $place $next]}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best $index
            set best_cost $cost
        }
        incr index
    }
    list $best $best_cost
}

# Joins the groups in sequence, each walked the way that makes the whole
# order shortest from the start to the end point (a shortest path over the
# four ways of each group). Walks are given with their first and last
# places and their own length.
proc scan_order_join {sequence walks ends start end} {
    set previous_lasts [list $start]
    set previous_costs [list 0]
    set choices {}
    foreach group $sequence {
        set here_costs {}
        set here_lasts {}
        set here_choices {}
        foreach walk_end [lindex $ends $group] {
            lassign $walk_end first last length
            lassign [scan_order_cheapest $previous_lasts $previous_costs $first] best best_cost
            lappend here_costs [expr {$best_cost + $length}]
            lappend here_lasts $last
            lappend here_choices $best
        }
        lappend choices $here_choices
        set previous_costs $here_costs
        set previous_lasts $here_lasts
    }
    set best [lindex [scan_order_cheapest $previous_lasts $previous_costs $end] 0]
    set picked {}
    for {set position [expr {[llength $sequence] - 1}]} {$position >= 0} {incr position -1} {
        lappend picked $best
        set best [lindex $choices $position $best]
    }
    set order {}
    foreach group $sequence way [lreverse $picked] {
        lappend order {*}[lindex $walks $group $way]
    }
    return $order
}

# The SI length of an order cut into chains of the given lengths, heads and
# tails counted.
proc scan_order_cut_length {order heads tails lengths} {
    set total 0
    set first 0
    foreach length $lengths head $heads tail $tails {
        set previous $head
        foreach member [lrange $order $first [expr {$first + $length - 1}]] {
            set here [lrange $member 1 2]
            incr total [scan_order_distance $previous $here]
            set previous $here
        }
        incr total [scan_order_distance $previous $tail]
        incr first $length
    }
    return $total
}

# A new order for the flops of a set of chains, as one list of instances,
# to be cut into the chains in their order. A few band counts (two and more
# per chain, and the count that suits the groups' spread), both axes and
# the four starting corners are tried, and the order with the shortest SI
# length, heads and tails counted, is kept.
proc scan_order_new_order {chains} {
    set by_clock [dict create]
    set heads {}
    set tails {}
    set lengths {}
    foreach chain $chains {
        foreach inst [dict get $chain flops] {
            lassign [scan_order_inst_xy $inst] x y
            dict lappend by_clock [scan_order_clock_net $inst] [list $inst $x $y]
        }
        lappend heads [scan_order_head_xy [dict get $chain head]]
        lappend tails [scan_order_pin_xy [dict get $chain tail]]
        lappend lengths [llength [dict get $chain flops]]
    }
    set total [tcl::mathop::+ {*}$lengths]

    set groups {}
    set walks {}
    set ends {}
    set index 0
    dict for {clock members} $by_clock {
        set x [expr {double([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]]) / [llength $members]}]
        set y [expr {double([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]]) / [llength $members]}]
        lappend groups [list $x $y [llength $members] $index]
        set group_walks [scan_order_group_walks $members]
        lappend walks $group_walks
        lappend ends [lmap walk $group_walks {
            list [lrange [lindex $walk 0] 1 2] [lrange [lindex $walk end] 1 2] [scan_order_walk_length $walk]
        }]
        incr index
    }

    # The band width at which a serpentine over points spread evenly is
    # shortest is sqrt(3 A / n).
    set xs [lmap group $groups {lindex $group 0}]
    set ys [lmap group $groups {lindex $group 1}]
    set spans [list [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}] \
                   [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]]
    set band_width [expr {sqrt(3.0 * [lindex $spans 0] * [lindex $spans 1] / [llength $groups])}]
    set chain_count [llength $chains]

    set best ""
    set best_length 0
    set best_name ""
    foreach axis {0 1} {
        set counts {}
        foreach per_chain {2 4 6 8} {
            lappend counts [expr {$per_chain * $chain_count}]
        }
        lappend counts [expr {2 * max(1, round([lindex $spans $axis] / $band_width / 2.0))}]
        foreach bands [lsort -integer -unique $counts] {
            if {$bands > [llength $groups]} {
                continue
            }
            foreach reverse {0 1} {
                foreach flip {0 1} {
                    set sequence [scan_order_group_sequence $groups $axis $bands $reverse $flip $total]
                    set order [scan_order_join $sequence $walks $ends [lindex $heads 0] [lindex $tails end]]
                    set length [scan_order_cut_length $order $heads $tails $lengths]
                    if {$best eq "" || $length < $best_length} {
                        set best $order
                        set best_length $length
                        set best_name "[expr {$axis ? "columns" : "rows"}] $bands reverse $reverse flip $flip"
                    }
                }
            }
        }
    }
    puts "scan order: [dict size $by_clock] clock nets, serpentine over $best_name, [format %.1f [to_micron $best_length]] um"
    return [list [lmap member $best {lindex $member 0}] [dict size $by_clock]]
}

# A chain that ends on a scan output port must not end on the first stage
# of a synchronizer: the nearest flop before it that is not one takes the
# end.
proc scan_order_keep_synchronizers {flops} {
    if {![string match *_sync.stage1* [[lindex $flops end] getName]]} {
        return $flops
    }
    for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
        set inst [lindex $flops $index]
        if {![string match *_sync.stage1* [$inst getName]]} {
            return [concat [lreplace $flops $index $index] [list $inst]]
        }
    }
    fail "scan order: every flop of a chain is the first stage of a synchronizer"
}

# REWIRING
proc scan_order_move {pin net} {
    if {[string match *dbBTerm* $pin]} {
        $pin disconnect
        $pin connect $net
        return
    }
    set inst [$pin getInst]
    set kept [$inst isDoNotTouch]
    if {$kept} {
        $inst setDoNotTouch 0
    }
    $pin disconnect
    $pin connect $net
    if {$kept} {
        $inst setDoNotTouch 1
    }
}

# A net left with no load and no port is destroyed, and a buffer or
# inverter that drove only it goes with it, back along the old link.
proc scan_order_drop_dead_net {net} {
    set nets 0
    set repeaters 0
    while {![scan_order_none $net]} {
        if {[$net isDoNotTouch] || [scan_order_sinks $net]} {
            break
        }
        set driver [scan_order_driver $net]
        if {$driver ne "" && [[$driver getInst] isDoNotTouch]} {
            break
        }
        odb::dbNet_destroy $net
        incr nets
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[scan_order_repeater $inst] eq ""} {
            break
        }
        set net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr repeaters
    }
    list $nets $repeaters
}

# Connects each chain's flops in the new order from its head net to its
# tail pin, then drops the nets that the old links leave without a load.
proc scan_order_rewire {chains orders} {
    set block [ord::get_db_block]
    set old_nets [dict create]
    foreach chain $chains order $orders {
        set net [dict get $chain head]
        foreach inst $order {
            set si [$inst findITerm SI]
            set old [$si getNet]
            if {$old ne $net} {
                if {![scan_order_none $old]} {
                    dict set old_nets [$old getName] 1
                }
                $si disconnect
                $si connect $net
            }
            set net [[$inst findITerm QN] getNet]
            if {[scan_order_none $net]} {
                fail "scan order: [$inst getName] has no net on QN"
            }
        }
        set tail [dict get $chain tail]
        set old [$tail getNet]
        if {$old ne $net} {
            dict set old_nets [$old getName] 1
            scan_order_move $tail $net
        }
    }
    set nets 0
    set repeaters 0
    foreach name [dict keys $old_nets] {
        lassign [scan_order_drop_dead_net [$block findNet $name]] dropped_nets dropped_repeaters
        incr nets $dropped_nets
        incr repeaters $dropped_repeaters
    }
    list $nets $repeaters
}

# ENTRY
# Level is partition or top. The chain report is the place stage's
# (scan_chains.rpt), and the order report gets the counts and SI lengths
# before and after.
proc scan_order_report_numbers {file key} {
    if {![file readable $file]} {
        fail "scan order: no chain report $file"
    }
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    foreach line $lines {
        if {[lindex $line 0] eq $key} {
            set numbers [lrange $line 1 end]
            foreach number $numbers {
                if {![string is integer -strict $number] || $number < 1} {
                    fail "scan order: $file has '$line'"
                }
            }
            return $numbers
        }
    }
    fail "scan order: $file has no line $key"
}

proc order_scan_chains_by_clock {level chain_report order_report} {
    set block [ord::get_db_block]
    # Each set of chains is ordered as one, then cut into its chains.
    set sets {}
    if {$level eq "partition"} {
        set lengths [scan_order_report_numbers $chain_report lengths]
        set count [scan_order_report_numbers $chain_report chains]
        if {[llength $lengths] != 8 || $count != 8} {
            fail "scan order: $chain_report gives $count chains of lengths $lengths, not 8"
        }
        set specs {}
        for {set chain 0} {$chain < 8} {incr chain} {
            lappend specs [dict create name "chain $chain" start "scan_in\[$chain\]" \
                end [list port "scan_out\[$chain\]"] length [lindex $lengths $chain] clock clk port_end 1]
        }
        lappend sets $specs
    } elseif {$level eq "top"} {
        set segments [scan_order_report_numbers $chain_report top_segments]
        set ring [scan_order_report_numbers $chain_report ring_chain]
        if {[llength $segments] != 8 || [llength $ring] != 1} {
            fail "scan order: $chain_report gives segments $segments and ring chain $ring, not 8 and 1"
        }
        set specs {}
        for {set chain 0} {$chain < 8} {incr chain} {
            lappend specs [dict create name "top segment $chain" start "scan_in\[$chain\]" \
                end [list pin u_chan0 "scan_in\[$chain\]"] length [lindex $segments $chain] clock clk port_end 0]
        }
        lappend sets $specs
        lappend sets [list [dict create name "chain 8" start "scan_in\[8\]" \
            end [list port "scan_out\[8\]"] length $ring clock ring_clk port_end 1]]

        # The chains run on through the partitions, which stay as they are.
        for {set chain 0} {$chain < 8} {incr chain} {
            for {set partition 1} {$partition <= 8} {incr partition} {
                if {$partition < 8} {
                    set end [scan_order_end_pin $block [list pin u_chan$partition "scan_in\[$chain\]"]]
                    set where "u_chan$partition/scan_in\[$chain\]"
                } else {
                    set end [scan_order_end_pin $block [list port "scan_out\[$chain\]"]]
                    set where "scan_out\[$chain\]"
                }
                lassign [scan_order_source $end] kind source
                set wanted "u_chan[expr {$partition - 1}]/scan_out\[$chain\]"
                if {$kind ne "pin" || $source ne $wanted} {
                    fail "scan order: $where is driven from $kind $source, not $wanted"
                }
            }
        }
    } else {
        fail "scan order: no level $level"
    }

    set found [scan_order_find_chains [concat {*}$sets]]
    lassign [scan_order_measure $found] links same_before length_before

    # NEW ORDER
    set orders {}
    set clock_nets 0
    set first 0
    foreach specs $sets {
        set chains [lrange $found $first [expr {$first + [llength $specs] - 1}]]
        incr first [llength $specs]
        lassign [scan_order_new_order $chains] order nets
        incr clock_nets $nets
        set start 0
        foreach chain $chains {
            set length [llength [dict get $chain flops]]
            set flops [lrange $order $start [expr {$start + $length - 1}]]
            incr start $length
            if {[dict get $chain port_end]} {
                set flops [scan_order_keep_synchronizers $flops]
            }
            lappend orders $flops
        }
    }

    lassign [scan_order_rewire $found $orders] dropped_nets dropped_repeaters

    # The new chains are found again, against the same report, and must be
    # the new orders.
    set again [scan_order_find_chains [concat {*}$sets]]
    foreach chain $again order $orders {
        if {[lmap inst [dict get $chain flops] {$inst getName}] ne [lmap inst $order {$inst getName}]} {
            fail "scan order: [dict get $chain name] is not in the new order after rewiring"
        }
    }
    lassign [scan_order_measure $again] links_after same_after length_after

    set flops [tcl::mathop::+ {*}[lmap chain $again {llength [dict get $chain flops]}]]
    set file [open $order_report w]
    puts $file "level $level"
    puts $file "chains [llength $again]"
    puts $file "scan_flops $flops"
    puts $file "clock_nets $clock_nets"
    puts $file "flop_links $links"
    puts $file "same_clock_links_before $same_before"
    puts $file "same_clock_links_after $same_after"
    puts $file [format "si_length_um_before %.1f" [to_micron $length_before]]
    puts $file [format "si_length_um_after %.1f" [to_micron $length_after]]
    puts $file "si_nets_destroyed $dropped_nets"
    puts $file "repeaters_destroyed $dropped_repeaters"
    close $file
    puts [format "scan order %s: %d of %d links on one clock net, was %d; SI length %.1f um, was %.1f um" \
        $level $same_after $links_after $same_before [to_micron $length_after] [to_micron $length_before]]
}
