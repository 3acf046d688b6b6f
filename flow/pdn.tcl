source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_macros.odb

set block [ord::get_db_block]

# global connections
source $flow_dir/connect.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring around the square core, mesh over the L, rails in every row
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch \
    -offset [expr {$mesh_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch \
    -offset [expr {$mesh_pitch / 2}] -extend_to_core_ring
# a stack as wide as the strap took most of a gcell's vertical tracks on Metal2 to Metal5 at every
# rail, which is where global routing overflowed, so each stack is held to a few columns of cuts
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $rail_stack_columns
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Metal5 straps across the memories' Metal4 supply pins, joined to the mesh
define_pdn_grid -name sram_grid -macro -cells $sram_masters -halo $macro_halo -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# the generator cuts the inner (VSS) ring where it passes within a wide-metal spacing of the notch's
# obstructions, which stand for the empty corner and are not drawn, so each ring leg is joined again
# from end to end, in one piece, and both rings run whole around the square core
set tech [[ord::get_db] getTech]
set rejoined 0
foreach ring_net {VDD VSS} {
    array unset span
    foreach swire [[$block findNet $ring_net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
                continue
            }
            set layer [$box getTechLayer]
            set keys {}
            if {[$box getDX] >= [$box getDY]} {
                lappend keys [list [list [$layer getName] h [$box yMin] [$box yMax]] [$box xMin] [$box xMax]]
            }
            if {[$box getDY] >= [$box getDX]} {
                lappend keys [list [list [$layer getName] v [$box xMin] [$box xMax]] [$box yMin] [$box yMax]]
            }
            foreach entry $keys {
                lassign $entry key low high
                if {[info exists span($key)]} {
                    lassign $span($key) pieces first last leg_swire
                    set span($key) [list [concat $pieces [list $box]] [expr {min($first, $low)}] [expr {max($last, $high)}] $leg_swire]
                } else {
                    set span($key) [list [list $box] $low $high $swire]
                }
            }
        }
    }
    set cut {}
    foreach key [array names span] {
        lassign $span($key) pieces first last leg_swire
        if {[llength $pieces] < 2} {
            continue
        }
        lappend cut {*}$pieces
        lassign $key layer_name direction across_low across_high
        set layer [$tech findLayer $layer_name]
        if {$direction eq "h"} {
            odb::dbSBox_create $leg_swire $layer $first $across_low $last $across_high RING
        } else {
            odb::dbSBox_create $leg_swire $layer $across_low $first $across_high $last RING
        }
        puts "$ring_net ring leg on $layer_name joined from [ord::dbu_to_microns $first] to [ord::dbu_to_microns $last] um"
        incr rejoined
    }
    foreach box [lsort -unique $cut] {
        odb::dbSBox_destroy $box
    }
}
puts "$rejoined ring legs joined"

# pad straps from each core supply pad to its ring leg. VDD is the outer ring and leaves its pads on
# TopMetal2, because the pads' own VSS bus on TopMetal1 lies between their VDD bus and the core. VSS leaves
# on TopMetal1 from that bus, and on the east and west sides climbs to TopMetal2 in the gap before the ring
# to cross the VDD leg, which is TopMetal1 there.
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set strap_via [$tech findVia TopVia2EWNS]
set die [$block getDieArea]
set die_centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set half_strap [ord::microns_to_dbu [expr {$pad_strap_width / 2}]]
set via_pitch [ord::microns_to_dbu 1.96]
set via_inset [ord::microns_to_dbu 1.0]
set strap_step [ord::microns_to_dbu 1.0]
set strap_clearance [ord::microns_to_dbu 3.0]
set leg_clearance [ord::microns_to_dbu 3.0]

# depth into the pad, from its bond edge, at which each pad's own bus starts on the strap's layer
set bus_depth(VDD) [ord::microns_to_dbu 141.5]
set bus_depth(VSS) [ord::microns_to_dbu 160.0]
set bus_half_width(VDD) [ord::microns_to_dbu 32.5]
set bus_half_width(VSS) [ord::microns_to_dbu 40.0]

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

proc via_array {swire box existing} {
    global strap_via via_pitch via_inset
    lassign $box llx lly urx ury
    for {set x [expr {$llx + $via_inset}]} {$x <= $urx - $via_inset} {incr x $via_pitch} {
        for {set y [expr {$lly + $via_inset}]} {$y <= $ury - $via_inset} {incr y $via_pitch} {
            set clear 1
            foreach via $existing {
                lassign $via vx0 vy0 vx1 vy1
                if {$x > $vx0 - $via_pitch && $x < $vx1 + $via_pitch && $y > $vy0 - $via_pitch && $y < $vy1 + $via_pitch} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                odb::dbSBox_create $swire $strap_via $x $y STRIPE
            }
        }
    }
}

set straps 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_IOPadVdd"} {
        set net_name VDD
    } elseif {$master eq "sg13g2_IOPadVss"} {
        set net_name VSS
    } else {
        continue
    }
    set net [$block findNet $net_name]
    set pad [$inst getBBox]
    set centre_x [expr {([$pad xMin] + [$pad xMax]) / 2}]
    set centre_y [expr {([$pad yMin] + [$pad yMax]) / 2}]
    set vertical [expr {[$pad getDX] < [$pad getDY]}]

    # the pad's own leg, and the other rail's leg on the way to it
    array unset leg
    foreach ring_net {VDD VSS} {
        foreach swire [[$block findNet $ring_net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
                    continue
                }
                set leg_vertical [expr {[$box getDY] > [$box getDX]}]
                if {$leg_vertical == $vertical} {
                    continue
                }
                if {$vertical && !([$box xMin] < $centre_x && [$box xMax] > $centre_x)} {
                    continue
                }
                if {!$vertical && !([$box yMin] < $centre_y && [$box yMax] > $centre_y)} {
                    continue
                }
                set distance [expr {$vertical ? abs(([$box yMin] + [$box yMax]) / 2 - $centre_y) : abs(([$box xMin] + [$box xMax]) / 2 - $centre_x)}]
                if {![info exists leg($ring_net)] || $distance < [lindex $leg($ring_net) 0]} {
                    set leg($ring_net) [list $distance $box [$box getTechLayer]]
                }
            }
        }
    }
    lassign $leg($net_name) - own_leg own_leg_layer

    # strap extent along the pad's depth, from its bus to the far edge of its own leg
    if {$vertical} {
        set toward [expr {$centre_y < $die_centre_y ? 1 : -1}]
        set bond_edge [expr {$toward > 0 ? [$pad yMin] : [$pad yMax]}]
    } else {
        set toward [expr {$centre_x < $die_centre_x ? 1 : -1}]
        set bond_edge [expr {$toward > 0 ? [$pad xMin] : [$pad xMax]}]
    }
    set bus_start [expr {$bond_edge + $toward * $bus_depth($net_name)}]
    if {$vertical} {
        set leg_far [expr {$toward > 0 ? [$own_leg yMax] : [$own_leg yMin]}]
        set other_near [expr {$toward > 0 ? [[lindex $leg(VDD) 1] yMin] : [[lindex $leg(VDD) 1] yMax]}]
        set pad_inner [expr {$toward > 0 ? [$pad yMax] : [$pad yMin]}]
    } else {
        set leg_far [expr {$toward > 0 ? [$own_leg xMax] : [$own_leg xMin]}]
        set other_near [expr {$toward > 0 ? [[lindex $leg(VDD) 1] xMin] : [[lindex $leg(VDD) 1] xMax]}]
        set pad_inner [expr {$toward > 0 ? [$pad xMax] : [$pad xMin]}]
    }

    # segments as {layer depth_from depth_to}, along the strap
    if {$net_name eq "VDD"} {
        set segments [list [list $top_metal2 $bus_start $leg_far]]
    } elseif {$vertical} {
        set segments [list [list $top_metal1 $bus_start $leg_far]]
    } else {
        # The TopMetal2 piece starts inside the pad so that it always overlaps the TopMetal1
        # piece and takes a via; started beyond the pad, it left the east and west Vss straps open.
        set step_point [expr {$other_near - $toward * $leg_clearance}]
        set segments [list [list $top_metal1 $bus_start $step_point] \
            [list $top_metal2 [expr {$pad_inner - $toward * [ord::microns_to_dbu 6.0]}] $leg_far]]
    }

    # slide the strap along the pad, up to the pad's edges, clear of the other rail on each layer
    set other_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set other_shapes {}
    foreach swire [[$block findNet $other_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend other_shapes [list [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
    }
    set room [expr {$bus_half_width($net_name) - $half_strap}]
    set placed {}
    for {set step 0} {$step <= $room && $placed eq ""} {incr step $strap_step} {
        foreach shift [list $step [expr {-$step}]] {
            set boxes {}
            foreach segment $segments {
                lassign $segment layer from to
                set across [expr {($vertical ? $centre_x : $centre_y) + $shift}]
                set low [expr {min($from, $to)}]
                set high [expr {max($from, $to)}]
                if {$vertical} {
                    lappend boxes [list $layer [list [expr {$across - $half_strap}] $low [expr {$across + $half_strap}] $high]]
                } else {
                    lappend boxes [list $layer [list $low [expr {$across - $half_strap}] $high [expr {$across + $half_strap}]]]
                }
            }
            set clear 1
            foreach entry $boxes {
                lassign $entry layer box
                lassign $box x0 y0 x1 y1
                set grown [list [expr {$x0 - $strap_clearance}] [expr {$y0 - $strap_clearance}] [expr {$x1 + $strap_clearance}] [expr {$y1 + $strap_clearance}]]
                foreach shape $other_shapes {
                    if {[lindex $shape 0] eq $layer && [overlap $grown [lindex $shape 1]]} {
                        set clear 0
                        break
                    }
                }
            }
            if {$clear} {
                set placed $boxes
                break
            }
        }
    }
    if {$placed eq ""} {
        error "no place on [$inst getName] for a strap clear of the other rail"
    }

    # strap, then vias where it changes layer and where it meets a leg on the other layer
    set existing {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach entry $placed {
        lassign $entry layer box
        odb::dbSBox_create $swire $layer {*}$box STRIPE
    }
    set leg_box [list [$own_leg xMin] [$own_leg yMin] [$own_leg xMax] [$own_leg yMax]]
    foreach entry $placed {
        lassign $entry layer box
        if {$layer ne $own_leg_layer && [overlap $box $leg_box]} {
            lassign $box x0 y0 x1 y1
            lassign $leg_box lx0 ly0 lx1 ly1
            via_array $swire [list [expr {max($x0, $lx0)}] [expr {max($y0, $ly0)}] [expr {min($x1, $lx1)}] [expr {min($y1, $ly1)}]] $existing
        }
    }
    if {[llength $placed] == 2} {
        lassign [lindex $placed 0 1] ax0 ay0 ax1 ay1
        lassign [lindex $placed 1 1] bx0 by0 bx1 by1
        via_array $swire [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]] {}
    }
    incr straps
}
puts "$straps pad straps"

# supply terminals on the supply pads
foreach {name master pin} {VDD sg13g2_IOPadVdd vdd VSS sg13g2_IOPadVss vss IOVDD sg13g2_IOPadIOVdd iovdd IOVSS sg13g2_IOPadIOVss iovss} {
    set net [$block findNet $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set pad_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend pad_pins "[$inst getName]/$pin"
        }
    }
    place_io_terminals $pad_pins
    check_power_grid -net $name
}

write_db $build_dir/4_pdn.odb
write_def $build_dir/4_pdn.def
