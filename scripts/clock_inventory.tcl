set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set level $::env(INVENTORY_LEVEL)
set corner $::env(INVENTORY_CORNER)
source [file dirname [info script]]/../flow/lib/common.tcl

foreach name {INVENTORY_DATABASE INVENTORY_SPEF INVENTORY_SDC} {
    if {![file exists $::env($name)]} {
        fail "missing input $::env($name) ($name)"
    }
}
if {$level ni {ime_channel oxlip_ime}} {
    fail "unknown level $level"
}

# LIBRARIES
# One corner a session. The partition reads the SRAMs' single view, the top
# reads the partition's timing view of the corner.
define_corners $corner
foreach vt {RVT LVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib]
    }
}
if {$level eq "ime_channel"} {
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
} else {
    if {![file exists $::env(INVENTORY_PARTITION_LIB)]} {
        fail "missing input $::env(INVENTORY_PARTITION_LIB) (INVENTORY_PARTITION_LIB)"
    }
    read_liberty -corner $corner $::env(INVENTORY_PARTITION_LIB)
}

# DESIGN, CONSTRAINTS AND WIRES
read_db $::env(INVENTORY_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(INVENTORY_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef -corner $corner $::env(INVENTORY_SPEF)

# ARRIVALS
# Rising clk at each sink, early and late, with the derates of the
# constraints. The clk port itself is the reference.
proc arrival_pair {pin} {
    global corner
    set early [clock_arrival $pin $corner early]
    set late [clock_arrival $pin $corner late]
    if {$early eq "" || $late eq ""} {
        fail "no clk arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

set report [open $::env(INVENTORY_REPORT) w]
puts $report "level $level"
puts $report "corner $corner"
puts $report [format "source clk %.1f %.1f" {*}[arrival_pair [get_ports clk]]]

proc put_group {report name arrivals} {
    if {![dict size $arrivals]} {
        fail "no sinks in group $name"
    }
    set early_pin ""
    set late_pin ""
    set late_values {}
    dict for {pin pair} $arrivals {
        lassign $pair early late
        if {$early_pin eq "" || $early < $early_min} {
            set early_pin $pin
            set early_min $early
        }
        if {$late_pin eq "" || $late > $late_max} {
            set late_pin $pin
            set late_max $late
        }
        lappend late_values $late
    }
    set late_min [tcl::mathfunc::min {*}$late_values]
    set late_mean [expr {[tcl::mathop::+ {*}$late_values] / [llength $late_values]}]
    puts $report [format "group %s sinks %d early_min %.1f late_min %.1f late_mean %.1f late_max %.1f earliest %s latest %s" \
        $name [dict size $arrivals] $early_min $late_min $late_mean $late_max $early_pin $late_pin]
}

# REGISTERS
# A clock gate has a CLK pin too but is no register of the tree.
set registers {}
set gated {}
set ungated {}
set sram_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set name [get_full_name $pin]
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    switch -- [clock_sink_kind $pin] {
        sram {
            dict set sram_pins $name [arrival_pair $pin]
        }
        "gated reg" {
            dict set registers $name [arrival_pair $pin]
            dict set gated $name [dict get $registers $name]
        }
        "ungated reg" {
            dict set registers $name [arrival_pair $pin]
            dict set ungated $name [dict get $registers $name]
        }
    }
}
put_group $report registers $registers
put_group $report gated_registers $gated
put_group $report ungated_registers $ungated

# MACRO CLOCK PINS
# The SRAMs sit on the partition's register tree, the partitions on the top's.
if {$level eq "ime_channel"} {
    set pins $sram_pins
    set kind sram
} else {
    set pins {}
    for {set channel 0} {$channel < 8} {incr channel} {
        set pin [get_pins u_chan$channel/clk]
        dict set pins u_chan$channel/clk [arrival_pair $pin]
    }
    set kind partition
}
put_group $report ${kind}_pins $pins
dict for {name pair} $pins {
    puts $report [format "pin %s %s %.1f %.1f" $kind $name {*}$pair]
}
close $report
puts "clock inventory $level $corner: [dict size $registers] registers, [dict size $pins] $kind clock pins"
