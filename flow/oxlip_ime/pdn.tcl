# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# PARTITION STRAPS
# The partitions' supply pins are their M6 straps. The top's M6 straps follow
# the same rows, and M7 straps cross both.
proc strap_centres {master net} {
    set centres {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ne $net} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] eq "M6"} {
                    lappend centres [to_micron [expr {([$shape yMin] + [$shape yMax]) / 2}]]
                }
            }
        }
    }
    if {[llength $centres] < 2} {
        fail "[$master getName] has fewer than two M6 straps on $net"
    }
    lsort -real $centres
}

set partition_inst [$block findInst u_chan0]
set partition_master [$partition_inst getMaster]
set partition_y [to_micron [lindex [$partition_inst getLocation] 1]]
set ground_centres [strap_centres $partition_master VSS]
set power_centres [strap_centres $partition_master VDD]
set strap_pitch [expr {[lindex $ground_centres 1] - [lindex $ground_centres 0]}]
# Strap offsets count from the core's lower edge.
set core_y [to_micron [[$block getCoreArea] yMin]]
set first_ground [expr {$partition_y + [lindex $ground_centres 0] - $core_y}]
set power_above_ground [expr {[lindex $power_centres 0] - [lindex $ground_centres 0]}]
if {$power_above_ground <= 0} {
    fail "expected the partition's first M6 strap to be VSS"
}

# CORE GRID
# M1 and M2 rails and M5 and M6 straps feed the top's own cells. M6 follows
# the partition straps exactly (width, spacing, pitch).
set m6_width 0.288
set m6_spacing [expr {$power_above_ground - $m6_width}]
set m6_offset [expr {fmod($first_ground, $strap_pitch)}]

# M7 straps join M6 to the mesh at every crossing. M8 and M6 run the same
# way, so a direct M6 to M8 stack would spread V6 cuts and a wide M7 pad along
# the whole strap, which the M7 width limit (0.64 um) and V6 spacing forbid.
# Two 0.544 um straps every 10.8 um take under 12% of the M7 tracks, which the
# top's signals use to about 1%.
set m7_width 0.544
set m7_pitch [expr {2 * $strap_pitch}]
set m7_spacing [expr {$strap_pitch - $m7_width}]
set m7_offset [expr {$strap_pitch / 2}]

# M8 straps are 1.6 um wide at four partition pitches. VSS lies over a
# partition VSS strap and VDD over the VDD strap one pitch above it.
set mesh_width 1.6
set mesh_pitch [expr {4 * $strap_pitch}]
set m8_spacing [expr {$strap_pitch + $power_above_ground - $mesh_width}]
set m8_offset [expr {fmod($first_ground, $mesh_pitch)}]
set m9_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set m9_offset [expr {$mesh_pitch / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $m8_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $m9_spacing -pitch $mesh_pitch -offset $m9_offset

# EXTRA M8 VDD STRAPS
# The M8 VDD straps every 21.6 um leave two places poorly fed. The south
# strip's M6 VDD strap lies 10.8 um of M7 below the first one, and every VDD
# bump lies between two of them (8.8 um above one, 12.8 um below the next),
# so its current runs along M9 first. One M8 VDD strap is laid over the strip
# strap and one under each VDD bump row of the bump plan (21.6 um + 43.2 k).
# VSS is left as it is. The north feed point of each VSS bump lies 0.2 um
# below a VSS strap, and a second strap does not fit in the strip at the
# 1.0 um spacing of wide M8 wires.
set strip_offset [expr {$m6_offset + $power_above_ground}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $strip_offset \
    -number_of_straps 1 -nets VDD

set bump_row_y 21.6
set bump_row_pitch [expr {2 * $mesh_pitch}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $bump_row_pitch \
    -offset [expr {$bump_row_y - $core_y}] -nets VDD

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays break the cut spacing of V6 (its wide cuts stand
# 0.034 um apart in x, 0.045 needed), V7 (0.078 um pitch) and V8 (0.114 um).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The M7 straps and the mesh pass over the partitions, which only need the
# V6 arrays down to their M6 pins.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells ime_channel
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
