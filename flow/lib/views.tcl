# Helpers shared by the view sessions of both levels.

# The cell Liberty of one corner, both flavours. A missing or doubled file
# stops the session.
proc read_corner_cells {lib_dir corner} {
    foreach vt {RVT LVT} {
        foreach family {AO INVBUF OA SIMPLE SEQ} {
            set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib]
            if {[llength $found] != 1} {
                puts "FLOW ERROR: expected one $family $vt Liberty file at corner $corner, found [llength $found]"
                exit 1
            }
            read_liberty $found
        }
    }
}

# A copy of the functional constraints without the driving cells, which
# would otherwise be counted into every arc of the model. Returns its path.
proc write_view_sdc {sdc out} {
    set sdc_in [open $sdc]
    set kept {}
    foreach line [split [read $sdc_in] "\n"] {
        if {[regexp {^\s*set_driving_cell\M} $line]} {
            continue
        }
        lappend kept $line
    }
    close $sdc_in
    set sdc_out [open $out w]
    puts $sdc_out [join $kept "\n"]
    close $sdc_out
    return $out
}
