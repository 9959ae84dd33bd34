# CLOCK TRUNK
# The clk pin at the middle of the north edge feeds a trunk of LVT buffers on
# M6 and M7 at twice their width and spacing: a root under the pin, a centre
# node, a node over each half of the partition row and a node over each pair
# of partitions. A pair node drives the pin drivers of its two partitions and
# the feeds of the column taps above them, and each half the feeds of two
# fabric taps. Every band tap drives a local tree, which the tree
# builder makes, and each tap's feed is then padded with delay cells until its
# registers' mean arrival meets its target (trunk_balance.tcl).

proc trunk_buffer {master name x y loads} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [micron $x] [micron $y]
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells $inst
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    return $inst
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [to_micron $x] [to_micron $y]
}

proc inst_x {inst} {
    to_micron [lindex [$inst getLocation] 0]
}

proc centre_of {iterms} {
    set xs [lmap iterm $iterms {lindex [pin_xy $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [pin_xy $iterm] 1}]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc nearest {value candidates} {
    set best 0
    for {set index 1} {$index < [llength $candidates]} {incr index} {
        if {abs($value - [lindex $candidates $index]) < abs($value - [lindex $candidates $best])} {
            set best $index
        }
    }
    return $best
}

set trunk_cell BUFx24_ASAP7_75t_L
set pin_cell BUFx12_ASAP7_75t_L
set trunk_cells {}

# SINKS
set clk_net [[$block findBTerm clk] getNet]
set partition_pins {}
set band_sinks {}
foreach iterm [$clk_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend partition_pins [list [lindex [pin_xy $iterm] 0] $iterm]
    } else {
        lappend band_sinks $iterm
    }
}
set partition_pins [lmap entry [lsort -real -index 0 $partition_pins] {lindex $entry 1}]
if {[llength $partition_pins] != 8} {
    fail "expected 8 partition clk pins on clk, found [llength $partition_pins]"
}
set partition_x [lmap pin $partition_pins {lindex [pin_xy $pin] 0}]

# The pair nodes stand just above the partitions' pins, the halves a little
# higher, and the centre in the middle of the band.
set pin_y [lindex [pin_xy [lindex $partition_pins 0]] 1]
set die_top [to_micron [[$block getDieArea] yMax]]
set pair_y [expr {$pin_y + 6.0}]
set half_y [expr {$pin_y + 22.0}]
set centre_y [expr {($pin_y + $die_top) / 2}]

# FABRIC INPUT REGISTERS
# The registers that a fabric port's inputs reach first take their clock from
# a tap of the port's own, at the port's pins. An ungated register is moved as
# it is, and a clock gate only where every register that it drives is such a
# register.
set port_x {}
set fabric_ends {}
for {set port 0} {$port < 4} {incr port} {
    set names [ports_matching [list fab${port}_req_valid fab${port}_req_write fab${port}_req_addr* \
        fab${port}_req_key* fab${port}_req_id* fab${port}_wdat_valid fab${port}_wdat_data*]]
    set xs [lmap name $names {
        set box [[$block findBTerm $name] getBBox]
        to_micron [expr {([$box xMin] + [$box xMax]) / 2}]}]
    lappend port_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    foreach pin [get_fanout -from [get_ports $names] -endpoints_only] {
        dict set fabric_ends [string map {\\ {}} [get_full_name [get_property $pin instance]]] $port
    }
}
set fabric_loads [lrepeat 4 {}]
set fabric_sinks {}
foreach sink $band_sinks {
    set inst [$sink getInst]
    set ports {}
    if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [string map {\\ {}} [[$iterm getInst] getName]]
            lappend ports [expr {[dict exists $fabric_ends $name] ? [dict get $fabric_ends $name] : "none"}]
        }
    } else {
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $fabric_ends $name]} {
            lappend ports [dict get $fabric_ends $name]
        }
    }
    set ports [lsort -unique $ports]
    if {[llength $ports] == 1 && $ports ne "none"} {
        lset fabric_loads $ports [concat [lindex $fabric_loads $ports] [list $sink]]
        lappend fabric_sinks $sink
    }
}
set band_sinks [lmap sink $band_sinks {expr {$sink in $fabric_sinks ? [continue] : $sink}}]

# BAND TAPS
# One tap for each partition's column, and a sink goes to the column nearest
# in x. Each tap stands at the middle of its sinks.
set tap_loads [lrepeat 8 {}]
foreach sink $band_sinks {
    set tap [nearest [lindex [pin_xy $sink] 0] $partition_x]
    lset tap_loads $tap [concat [lindex $tap_loads $tap] [list $sink]]
}
set taps {}
for {set tap 0} {$tap < 8} {incr tap} {
    lassign [centre_of [lindex $tap_loads $tap]] x y
    lappend taps [trunk_buffer $trunk_cell clock_tap$tap $x $y [lindex $tap_loads $tap]]
}
set fabric_taps {}
for {set port 0} {$port < 4} {incr port} {
    if {![llength [lindex $fabric_loads $port]]} {
        fail "no fabric input register found for port $port"
    }
    lassign [centre_of [lindex $fabric_loads $port]] x y
    lappend fabric_taps [trunk_buffer $trunk_cell clock_fabric_tap$port $x $y [lindex $fabric_loads $port]]
}

# TAP FEEDS
# Each tap is fed by a cell of its own that stands at the node feeding it, so
# that a node drives only short wires to cells beside it, whatever the place
# of its taps. Delay cells go in ahead of the feed, at the node as well.
proc tap_feed {tap x y} {
    trunk_buffer BUFx12_ASAP7_75t_L [$tap getName]_feed $x $y [list [$tap findITerm A]]
}

# PAIRS, HALVES, CENTRE AND ROOT
set pair_x {}
foreach {west east} $partition_x {
    lappend pair_x [expr {($west + $east) / 2}]
}
set pair_loads [lrepeat 4 {}]
# Each partition pin has a driver of its own, so that every pin sees the same
# cell. The pair over the keep-out column reaches 67 um to its pins and the
# others 46 um, and with the drivers at the pins its partitions came 6 ps
# after the others at SS and 7 ps at FF. Every driver therefore stands at
# the mean reach from its pair node, short of its pin or past it.
set reaches {}
for {set tap 0} {$tap < 8} {incr tap} {
    lappend reaches [expr {abs([lindex $partition_x $tap] - [lindex $pair_x [expr {$tap / 2}]])}]
}
set reach [expr {[tcl::mathop::+ {*}$reaches] / 8}]
set pin_drivers {}
for {set tap 0} {$tap < 8} {incr tap} {
    lassign [pin_xy [lindex $partition_pins $tap]] x y
    set side [expr {$tap % 2 ? 1 : -1}]
    set x [expr {[lindex $pair_x [expr {$tap / 2}]] + $side * $reach}]
    lappend pin_drivers [trunk_buffer $pin_cell clock_pin$tap $x [expr {$y + 3.0}] [list [lindex $partition_pins $tap]]]
}
for {set tap 0} {$tap < 8} {incr tap} {
    set pair [expr {$tap / 2}]
    set feed [tap_feed [lindex $taps $tap] [lindex $pair_x $pair] [expr {$pair_y + 2.0}]]
    lset pair_loads $pair [concat [lindex $pair_loads $pair] [list [[lindex $pin_drivers $tap] findITerm A] [$feed findITerm A]]]
}
set pairs {}
for {set pair 0} {$pair < 4} {incr pair} {
    lappend pairs [trunk_buffer $trunk_cell clock_pair$pair [lindex $pair_x $pair] $pair_y [lindex $pair_loads $pair]]
}
# The fabric taps hang on the halves, two on each, so that every node of a
# level drives the same loads. On the pairs nearest to them they put two or
# three more loads on the pair over u_chan2 and u_chan3, whose pins then came
# 10 ps after the others.
set half_x [list [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}] [expr {([lindex $pair_x 2] + [lindex $pair_x 3]) / 2}]]
set fabric_order [lsort -real -index 1 [lmap tap $fabric_taps {list $tap [inst_x $tap]}]]
set halves {}
foreach x $half_x {west east} $pairs first {0 2} {
    set loads [list [$west findITerm A] [$east findITerm A]]
    foreach entry [lrange $fabric_order $first [expr {$first + 1}]] {
        lappend loads [[tap_feed [lindex $entry 0] $x [expr {$half_y + 2.0}]] findITerm A]
    }
    lappend halves [trunk_buffer $trunk_cell clock_half[llength $halves] $x $half_y $loads]
}
set centre_x [expr {([inst_x [lindex $halves 0]] + [inst_x [lindex $halves 1]]) / 2}]
set centre [trunk_buffer $trunk_cell clock_centre $centre_x $centre_y [lmap half $halves {$half findITerm A}]]
set pin_box [[$block findBTerm clk] getBBox]
set root [trunk_buffer $trunk_cell clock_root [to_micron [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
    [expr {[to_micron [$pin_box yMin]] - 8.0}] [list [$centre findITerm A]]]
[$root findITerm A] connect $clk_net
detailed_placement

# TRUNK WIRES
# The rule's name marks a trunk net in every later stage (trunk_nets).
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach cell $trunk_cells {
    if {![string match clock_*tap? [$cell getName]] && ![string match clock_pin* [$cell getName]]} {
        assign_ndr -ndr clock_trunk -net [[[$cell findITerm Y] getNet] getName]
    }
}
route_trunk_on_upper_layers
set_dont_touch [lmap cell $trunk_cells {get_cells [$cell getName]}]
set trunk_skip [list [$clk_net getName]]
foreach cell $trunk_cells {
    if {![string match clock_*tap? [$cell getName]]} {
        lappend trunk_skip [[[$cell findITerm Y] getNet] getName]
    }
}
set_cts_config -skip_nets $trunk_skip

