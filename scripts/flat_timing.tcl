set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set views $::env(FLAT_VIEWS)
set routed [expr {$views in {final flow}}]

set passed 0
set failed 0
proc item {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

set description [dict get {
    final "the sign-off folders' routed views, parasitics extracted at each corner, clocks propagated"
    flow "the flow's routed views, its one extraction at both corners, clocks propagated"
    placed "the placed views, parasitics estimated from placement, clocks ideal"
} $views]
puts "flat timing $mode $corner on $description"

# INPUTS
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc $::env(FLAT_SDC)
set missing {}
foreach file [list $partition_netlist $top_netlist $partition_spef $top_spef $sdc {*}$::env(FLAT_LIBERTY)] {
    if {![file isfile $file] || [file size $file] == 0} {
        lappend missing $file
    }
}
item [expr {![llength $missing] && [llength $::env(FLAT_LIBERTY)]}] inputs [expr {[llength $missing] ? "missing $missing" : "two netlists, two parasitics files, [llength $::env(FLAT_LIBERTY)] Liberty files and the $mode constraints"}]
if {[llength $missing]} {
    finish
}

# LIBRARIES
foreach lib $::env(FLAT_LIBERTY) {
    read_liberty $lib
}

# DESIGN
read_verilog $partition_netlist
read_verilog $top_netlist
link_design oxlip_ime

set copies [get_cells -filter "ref_name == ime_channel" *]
set copy_names [lsort [lmap copy $copies {get_full_name $copy}]]
item [expr {[llength $copy_names] == 8}] partitions "[llength $copy_names] copies of ime_channel: $copy_names"

# PARASITICS
# Each copy takes the partition's file under its own instance path.
foreach name $copy_names {
    read_spef -path $name $partition_spef
}
read_spef $top_spef
set annotation_report [file rootname $report].annotation
report_parasitic_annotation -report_unannotated > $annotation_report
set file [open $annotation_report]
set annotation_text [read $file]
close $file
set unannotated 0
set partial 0
regexp {Found ([0-9]+) unannotated drivers} $annotation_text -> unannotated
regexp {Found ([0-9]+) partially unannotated drivers} $annotation_text -> partial
puts "parasitics: [llength $copy_names] copies of [file tail $partition_spef] and [file tail $top_spef],\
    $unannotated drivers without and $partial with partial parasitics, listed in [file tail $annotation_report]"

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the top's own
# registers, the ones that the top's sign-off averages over with each
# partition as a macro. Flat, the mean over every register would take in the
# partitions' registers as well, which the tree clocks ahead of the band's,
# and would move the reference of every top port. The constraints are read
# from a copy in which each at_mean_arrival names top_reference instead.
proc top_register {pin} {
    global copy_names
    set name [get_full_name [$pin instance]]
    foreach copy $copy_names {
        if {[string first "$copy/" $name] == 0} {
            return 0
        }
    }
    return 1
}

# The words '-clock CLOCK -reference_pin PIN' for the top register whose
# rising clock arrives nearest the mean over the top's registers at every
# corner; '-clock CLOCK' before the tree. The arrivals come from the helpers
# that the constraints source for at_mean_arrival: {corner {pin latency}} of
# the rising-edge registers, in the session's time unit.
proc top_reference {clock} {
    global references
    if {!$::clock_tree_built} {
        return [list -clock $clock]
    }
    set offsets {}
    set counts {}
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times {}
        dict for {pin time} $pins {
            if {[top_register $pin]} {
                dict set times $pin $time
            }
        }
        if {![dict size $times]} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
        lappend counts [format "%s: %d top registers, mean %.1f" $corner [dict size $times] $mean]
        dict for {pin time} $times {
            dict lappend offsets $pin [expr {abs($time - $mean)}]
        }
    }
    if {![dict size $offsets]} {
        error "top_reference: clock $clock reaches no rising-edge register of the top"
    }
    set ranked [lmap {pin gaps} $offsets {list [tcl::mathfunc::max {*}$gaps] [get_full_name $pin] $pin}]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    dict set references $clock "$label ([join $counts {, }], [format %.1f $off] off)"
    return [list -clock $clock -reference_pin $pin]
}

set ::clock_tree_built $routed
set references {}
set sdc_in [open $sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set replaced [regsub -all {\[at_mean_arrival } $sdc_text {[top_reference } sdc_text]
set flat_sdc [file rootname $report].sdc
set sdc_out [open $flat_sdc w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out
if {[catch {read_sdc $flat_sdc} message]} {
    item 0 reference/$mode/$corner "the constraints stopped: $message"
    finish
}
if {$routed} {
    set_propagated_clock [all_clocks]
}
if {!$replaced} {
    item 0 reference/$mode/$corner "[file tail $sdc] takes no at_mean_arrival, so its port delays name no reference register"
} elseif {$routed} {
    item [expr {[dict size $references] == $replaced}] reference/$mode/$corner \
        "$replaced port references in [file tail $sdc]: [join [lmap {clock text} $references {string cat "$clock at $text"}] {; }]"
} else {
    item [expr {$replaced > 0}] reference/$mode/$corner "$replaced port references in [file tail $sdc], against the clock edge before the tree"
}

# COVERAGE
set setup_report [file rootname $report].setup
check_setup -verbose > $setup_report
set file [open $setup_report]
set setup_text [read $file]
close $file
set unclocked 0
set unconstrained 0
regexp {There (?:are|is) ([0-9]+) register/latch pins? with no clock} $setup_text -> unclocked
regexp {There (?:are|is) ([0-9]+) unconstrained endpoints?} $setup_text -> unconstrained
item [expr {$unclocked == 0}] clocked/$mode/$corner "$unclocked register clock pins without a clock, $unconstrained unconstrained endpoints"

# WORST PATHS
# A path crosses the boundary where it passes a pin of a partition copy.
set boundary [get_pins -of_objects $copies]
set file [open $report w]
puts $file "Flat timing of oxlip_ime, mode $mode, corner $corner, on $description"
close $file
foreach {check delay} {setup max hold min} {
    set worst [sta::worst_slack -$delay]
    set total [sta::total_negative_slack -$delay]
    item [expr {$worst >= 0}] $check/$mode/$corner [format "worst slack %.1f ps, total negative %.1f ps" $worst $total]

    # One path comes back for each path group, so the worst is taken over all.
    set paths [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1]
    if {[llength $paths]} {
        set across [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
        item [expr {$across >= 0}] $check/$mode/$corner/boundary [format "worst slack %.1f ps across a partition's pins" $across]
    } else {
        item 0 $check/$mode/$corner/boundary "no timed path crosses a partition's pins"
    }

    set file [open $report a]
    puts $file "\nWORST $check PATH"
    close $file
    report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded -fields {slew capacitance} -digits 1 >> $report
    set file [open $report a]
    puts $file "\nWORST $check PATH ACROSS THE BOUNDARY"
    close $file
    report_checks -path_delay $delay -through $boundary -group_path_count 1 -format full_clock_expanded -fields {slew capacitance} -digits 1 >> $report
}
finish
