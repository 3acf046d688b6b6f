source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design uwbrx_chip

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc snap_down {value pitch} {
    return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

source $flow_dir/pads.tcl

# every pad of the netlist sits on exactly one side
set listed {}
foreach side {north east south west} {
    if {[llength $side_pads($side)] != $pads_per_side} {
        error "$side side lists [llength $side_pads($side)] pads, not $pads_per_side"
    }
    set supplies 0
    foreach name $side_pads($side) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "pad $name is not in the netlist"
        }
        if {[lsearch $supply_masters [[$inst getMaster] getName]] >= 0} {
            incr supplies
        }
        lappend listed $name
    }
    if {$supplies != $supplies_per_side} {
        error "$side side holds $supplies supply pads, not $supplies_per_side"
    }
}
foreach inst [$block getInsts] {
    if {[string match "PAD*" [[$inst getMaster] getType]]} {
        if {[lsearch $listed [$inst getName]] < 0} {
            error "pad [$inst getName] is on no side"
        }
    }
}

# die from the pad ring
set pad_master [$db findMaster sg13g2_IOPadIn]
set pad_width [microns [$pad_master getWidth]]
set pad_depth [microns [$pad_master getHeight]]
set corner_size [microns [[$db findMaster sg13g2_Corner] getWidth]]
set row_length [expr {$pads_per_side * $pad_width + 2 * $supplies_per_side * $supply_filler_width}]
set die_size [expr {$row_length + 2 * $corner_size + 2 * $bond_and_seal_width}]

# core inside the pad ring, leaving room for the core ring and the pad straps
set core_site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [microns [$core_site getWidth]]
set row_height [microns [$core_site getHeight]]
set ring_depth [expr {$ring_core_offset + 2 * $ring_width + $ring_spacing}]
set core_gap [expr {$ring_depth + $pad_to_ring_clearance}]
set pad_inner_edge [expr {$bond_and_seal_width + $pad_depth}]
set core_llx [snap_up [expr {$pad_inner_edge + $core_gap}] $site_width]
set core_lly [snap_up [expr {$pad_inner_edge + $core_gap}] $row_height]
set core_urx [snap_down [expr {$die_size - $pad_inner_edge - $core_gap}] $site_width]
set core_ury [snap_down [expr {$die_size - $pad_inner_edge - $core_gap}] $row_height]
puts [format "die %.2f um square, pad row %.2f um, core (%.2f %.2f) (%.2f %.2f)" \
    $die_size $row_length $core_llx $core_lly $core_urx $core_ury]

initialize_floorplan -die_area [list 0 0 $die_size $die_size] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] -site CoreSite

# pad ring, its supply buses on the global nets
source $flow_dir/connect.tcl
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset $bond_and_seal_width
set row_names {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST}
set row_start [expr {$bond_and_seal_width + $corner_size}]
foreach {side row} $row_names {
    set location $row_start
    foreach name $side_pads($side) {
        set supply [expr {[lsearch $supply_masters [[[$block findInst $name] getMaster] getName]] >= 0}]
        if {$supply} {
            set location [expr {$location + $supply_filler_width}]
        }
        place_pad -row $row -location $location $name
        set location [expr {$location + $pad_width}]
        if {$supply} {
            set location [expr {$location + $supply_filler_width}]
        }
    }
    if {abs($location - $row_start - $row_length) > 1e-6} {
        error "$side pads end at $location, not at [expr {$row_start + $row_length}]"
    }
}
place_corners sg13g2_Corner
foreach {side row} $row_names {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_io_terminals */pad
remove_io_rows

# signal ports move down to the pad pin's Metal5 shape, because no signal may sit above Metal5 and the
# label must still land on the pad
set port_layer [[$db getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
    }
    if {[llength $boxes] != 1} {
        error "port [$bterm getName] has [llength $boxes] pin shapes on its pad, not one"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $port_layer {*}[lindex $boxes 0]
    $bpin setPlacementStatus FIRM
}

# notch at the north-east corner, sized for the target utilization after scan insertion
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match "CORE*" [$master getType]]} {
        set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
        if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
            set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
        }
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set notch_area [expr {$core_area - ($cell_area + $macro_area) / $target_utilization}]
if {$notch_area <= 0} {
    error [format "cells and macros need %.0f um2 at %.2f, more than the core" \
        [expr {($cell_area + $macro_area) / $target_utilization}] $target_utilization]
}
set notch_width [snap_down [expr {sqrt($notch_area)}] $site_width]
set notch_height [snap_down [expr {$notch_area / $notch_width}] $row_height]

# The RTL freeze of release 2.0 fixed the notch, so later netlists keep its size. The size that the netlist
# would give is still printed, so that the utilization it leaves can be seen.
if {[info exists frozen_notch]} {
    puts [format "notch for this netlist %.2f x %.2f um, held at release 2.0's %.2f x %.2f um" $notch_width $notch_height \
        {*}$frozen_notch]
    lassign $frozen_notch notch_width notch_height
}

# a trial floorplan holds the notch at a given size in whole sites and rows, whatever the netlist needs
if {[info exists ::env(NOTCH_SIZE)] && $::env(NOTCH_SIZE) ne ""} {
    set notch_width [snap_up $::env(NOTCH_SIZE) $site_width]
    set notch_height [snap_up $::env(NOTCH_SIZE) $row_height]
    puts [format "trial notch held at %.2f x %.2f um" $notch_width $notch_height]
}
set notch [list [expr {$core_urx - $notch_width}] [expr {$core_ury - $notch_height}] $core_urx $core_ury]
set l_area [expr {$core_area - $notch_width * $notch_height}]
puts [format "cells %.0f um2 with scan, macros %.0f um2, notch %.2f x %.2f um, utilization over the L %.2f %%" \
    $cell_area $macro_area $notch_width $notch_height [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

# notch holds no cells, wires or grid
create_blockage -region $notch
set tech [$db getTech]
lassign [lmap value $notch {ord::microns_to_dbu $value}] notch_llx notch_lly notch_urx notch_ury
foreach layer_name $blocked_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $notch_llx $notch_lly $notch_urx $notch_ury
}
# the row just below the notch loses the same span, because its top rail would run along the notch's edge
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] >= $notch_lly && [$box yMax] <= $notch_ury && [$box xMax] > $notch_llx} {
        set site [$row getSite]
        set sites [expr {($notch_llx - [$box xMin]) / [$site getWidth]}]
        set name [$row getName]
        set origin [$row getOrigin]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    }
}

# routing tracks on the cell grid
foreach layer_name $signal_layers {
    make_tracks $layer_name -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# derived sizes for the run records
set record [open $build_dir/floorplan.txt w]
puts $record "die $die_size"
puts $record "core $core_llx $core_lly $core_urx $core_ury"
puts $record "notch $notch"
puts $record "cell_area $cell_area"
puts $record "macro_area $macro_area"
puts $record "target_utilization $target_utilization"
foreach side {north east south west} {
    puts $record "side $side $side_pads($side)"
}
close $record

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
