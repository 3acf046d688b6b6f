source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/5_place.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# core, notch and macro keep-outs in microns
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set notch [[lindex [$block getBlockages] 0] getBBox]
set keep_outs [list [list [microns [$notch xMin]] [microns [$notch yMin]] [microns [$notch xMax]] [microns [$notch yMax]]]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
            [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
    }
}

proc inside {x y box} {
    lassign $box llx lly urx ury
    return [expr {$x > $llx && $x < $urx && $y > $lly && $y < $ury}]
}

proc free_spot {x y} {
    global keep_outs core_box spare_margin
    lassign $core_box core_llx core_lly core_urx core_ury
    set x [expr {min(max($x, $core_llx + $spare_margin), $core_urx - $spare_margin)}]
    set y [expr {min(max($y, $core_lly + $spare_margin), $core_ury - $spare_margin)}]
    set candidates [list [list $x $y]]
    foreach box $keep_outs {
        if {[inside $x $y $box]} {
            lassign $box llx lly urx ury
            lappend candidates [list [expr {$llx - $spare_margin}] $y] [list [expr {$urx + $spare_margin}] $y] \
                [list $x [expr {$lly - $spare_margin}]] [list $x [expr {$ury + $spare_margin}]]
        }
    }
    set best {}
    foreach candidate $candidates {
        lassign $candidate cx cy
        if {$cx < $core_llx || $cx > $core_urx || $cy < $core_lly || $cy > $core_ury} {
            continue
        }
        set blocked 0
        foreach box $keep_outs {
            if {[inside $cx $cy $box]} {
                set blocked 1
            }
        }
        if {!$blocked} {
            set distance [expr {hypot($cx - $x, $cy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $cx $cy]
            }
        }
    }
    return [lrange $best 1 2]
}

# a lattice over the core, each point moved out of the notch and the macro halos
set spots {}
lassign $core_box core_llx core_lly core_urx core_ury
for {set y [expr {$core_lly + $spare_pitch / 2}]} {$y < $core_ury} {set y [expr {$y + $spare_pitch}]} {
    for {set x [expr {$core_llx + $spare_pitch / 2}]} {$x < $core_urx} {set x [expr {$x + $spare_pitch}]} {
        if {[inside $x $y [lindex $keep_outs 0]]} {
            continue
        }
        set spot [free_spot $x $y]
        if {$spot ne ""} {
            lappend spots $spot
        }
    }
}

# more groups where the moves left a point of the L too far from every group
proc farthest_point {spots} {
    global core_box keep_outs spare_sample
    lassign $core_box core_llx core_lly core_urx core_ury
    set worst {0 0 0}
    for {set y $core_lly} {$y <= $core_ury} {set y [expr {$y + $spare_sample}]} {
        for {set x $core_llx} {$x <= $core_urx} {set x [expr {$x + $spare_sample}]} {
            if {[inside $x $y [lindex $keep_outs 0]]} {
                continue
            }
            set nearest 1e9
            foreach spot $spots {
                set nearest [expr {min($nearest, hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y))}]
            }
            if {$nearest > [lindex $worst 0]} {
                set worst [list $nearest $x $y]
            }
        }
    }
    return $worst
}
while {1} {
    lassign [farthest_point $spots] distance x y
    if {$distance <= $spare_reach} {
        break
    }
    set spot [free_spot $x $y]
    if {$spot in $spots} {
        break
    }
    lappend spots $spot
}
puts [format "%d spare groups, farthest point of the L %.1f um from a group" [llength $spots] $distance]

# one group: gates, a flop and a clock gate, every input on a tie cell of its own group
set tie_master [$db findMaster sg13g2_tielo]
set group_index 0
foreach spot $spots {
    lassign $spot x y
    set prefix "spare_${group_index}"
    set cells {}
    set ties {}
    foreach {role master} $spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_$role"]
        lappend cells $inst
    }
    set inputs {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_$tie_index"]
        set net [odb::dbNet_create $block "${prefix}_tied_$tie_index"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend cells $tie
        incr tie_index
    }

    # cells side by side around the spot, legalized below
    set left [expr {$x - 15.0}]
    foreach inst $cells {
        $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
        set left [expr {$left + [microns [[$inst getMaster] getWidth]]}]
        if {![string match sg13g2_df* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    incr group_index
}

# Each metal-revision bit of the revision register has a tie-high and a tie-low cell behind a wrapper, and one
# of them drives the bit. The pair stands side by side beside the logic that reads the bit and is fixed there, so
# that a metal revision moves the bit from one cell to the other on metal and vias alone.
set revision_bits [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*u_revision.*g_bit.*)u_(high|low)$} [$inst getName] -> bit level]} {
        dict set revision_bits $bit $level $inst
    }
}
set revision_pairs {}
set revision_boxes {}
dict for {bit pair} $revision_bits {
    foreach level {high low} master {sg13g2_tiehi sg13g2_tielo} {
        if {![dict exists $pair $level]} {
            error "revision bit [string trimright $bit .]: no u_$level cell"
        }
        if {[[[dict get $pair $level] getMaster] getName] ne $master} {
            error "revision bit ${bit}u_$level is [[[dict get $pair $level] getMaster] getName], not $master"
        }
    }
    set high [dict get $pair high]
    set low [dict get $pair low]

    set loads {}
    foreach tie [list $high $low] {
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend loads [$load getInst]
                    }
                }
            }
        }
    }
    if {![llength $loads]} {
        error "revision bit [string trimright $bit .]: neither tie cell drives a load"
    }
    set x 0.0
    set y 0.0
    foreach load $loads {
        set box [$load getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    lassign [free_spot [microns [expr {round($x / [llength $loads])}]] [microns [expr {round($y / [llength $loads])}]]] x y

    # the row and site under the spot, with room for both cells
    set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
    set spot_x [ord::microns_to_dbu $x]
    set spot_y [ord::microns_to_dbu $y]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] < $width} {
            continue
        }
        set site [[$row getSite] getWidth]
        set left [expr {min(max($spot_x, [$box xMin]), [$box xMax] - $width)}]
        set left [expr {[$box xMin] + ($left - [$box xMin]) / $site * $site}]
        foreach taken $revision_boxes {
            lassign $taken taken_left taken_bottom taken_right
            if {$taken_bottom == [$box yMin] && $left < $taken_right && $left + $width > $taken_left} {
                set left $taken_right
            }
        }
        if {$left + $width > [$box xMax]} {
            continue
        }
        set distance [expr {abs($left - $spot_x) + abs([$box yMin] - $spot_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $left [$box yMin] [$row getOrient]]
        }
    }
    lassign $best - left bottom orient
    lappend revision_boxes [list $left $bottom [expr {$left + $width}]]
    foreach tie [list $high $low] {
        $tie setOrient $orient
        $tie setLocation $left $bottom
        $tie setPlacementStatus FIRM
        $tie setDoNotTouch 1
        set left [expr {$left + [[$tie getMaster] getWidth]}]
    }
    lappend revision_pairs [list $bit $high $low [llength $loads]]
}
if {[llength $revision_pairs]} {
    puts "metal revision: [llength $revision_pairs] tie pairs fixed beside their read logic"
} else {
    puts "metal revision: no revision register tie cells in the netlist, nothing placed"
}

source $flow_dir/connect.tcl
detailed_placement
check_placement -verbose

foreach entry $revision_pairs {
    lassign $entry bit high low loads
    set high_box [$high getBBox]
    set low_box [$low getBBox]
    if {[$high_box xMax] != [$low_box xMin] || [$high_box yMin] != [$low_box yMin] || [$low getPlacementStatus] ne "FIRM"} {
        error "revision bit [string trimright $bit .]: the tie cells are not side by side and fixed"
    }
    puts [format "metal revision bit %s: tie pair at (%.2f, %.2f), %d loads" [string trimright $bit .] [microns [$high_box xMin]] \
        [microns [$high_box yMin]] $loads]
}

write_db $build_dir/5_1_spares.odb
write_def $build_dir/5_1_spares.def
