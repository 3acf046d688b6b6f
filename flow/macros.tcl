source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/macro_plan.tcl

read_db $build_dir/2_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc snap_up {value origin pitch} {
    return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch}]
}

proc snap_down {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}]
}

# memories by master and wrapper instance
set macros {}
foreach inst [$block getInsts] {
    if {[lsearch $sram_masters [[$inst getMaster] getName]] >= 0} {
        lappend macros $inst
    }
}
foreach {wrapper place side} $macro_plan {
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "*.$wrapper.u_macro"]
    if {[llength $found] != 1} {
        error "$wrapper matches [llength $found] memories"
    }
    set sram($wrapper) [$block findInst [lindex $found 0]]
}
if {[llength $macros] != [llength [array names sram]]} {
    error "[llength $macros] memories, [llength [array names sram]] planned"
}

# core, notch and grids
set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
set notch [lindex [$block getBlockages] 0]
set notch_llx [microns [[$notch getBBox] xMin]]
set notch_lly [microns [[$notch getBBox] yMin]]
set core_site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [microns [$core_site getWidth]]
set row_height [microns [$core_site getHeight]]

proc macro_size {inst orient} {
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {$orient in {R90 R270 MXR90 MYR90}} {
        return [list $height $width]
    }
    return [list $width $height]
}

foreach {wrapper place side} $macro_plan {
    set facing($wrapper) $side
}

proc place_at {wrapper llx lly} {
    global sram facing pin_side_orient core_llx core_lly site_width row_height
    set x [snap_down $llx $core_llx $site_width]
    set y [snap_down $lly $core_lly $row_height]
    place_macro -macro_name [$sram($wrapper) getName] -location [list $x $y] \
        -orientation $pin_side_orient($facing($wrapper)) -exact
    return $y
}

# output buffer on the south edge, pins south onto the host strip
lassign [macro_size $sram(u_out0) R0] out_width out_height
set out_y [expr {$core_lly + $host_strip}]
set out_span [expr {2 * $out_width + $macro_spacing}]
set out_x [expr {($core_llx + $core_urx - $out_span) / 2}]
set out_x [snap_down $out_x $core_llx $site_width]
place_at u_out0 $out_x $out_y
# the second from the first one's snapped place, rounded away from it, so the spacing stays whole
place_at u_out1 [snap_up [expr {$out_x + $out_width + $macro_spacing}] $core_llx $site_width] $out_y

# accumulation pairs, I above the lane channel and Q below it
lassign [macro_size $sram(u_acc_l0_i) R0] acc_width acc_height
set pair_height [expr {2 * $acc_height + $lane_channel}]
proc place_pair {lane llx top} {
    global acc_height lane_channel pair_height
    set bottom [place_at u_acc_l${lane}_q $llx [expr {$top - $pair_height}]]
    place_at u_acc_l${lane}_i $llx [expr {$bottom + $acc_height + $lane_channel}]
    return $bottom
}

# lanes 0 and 1 in the south arm under the notch, clear of the capture band: lane 0 below lane 1 where the
# arm is tall enough above the output buffer, and beside it, to the west, under a larger notch
set east_x [expr {$core_urx - $capture_band - $acc_width}]
set lane_top [expr {$notch_lly - $capture_band}]
set upper_bottom [place_pair 1 $east_x $lane_top]
set out_top [expr {$out_y + $out_height}]
if {$upper_bottom - $macro_spacing - $pair_height >= $out_top + $macro_spacing} {
    place_pair 0 $east_x [expr {$upper_bottom - $macro_spacing}]
} else {
    place_pair 0 [snap_down [expr {$east_x - $macro_spacing - $acc_width}] $core_llx $site_width] $lane_top
}

# lanes 2 and 3 in the west arm, clear of a strip along the core edge that holds spare cells
set west_x [expr {$core_llx + $spare_strip + $macro_halo}]
set upper_bottom [place_pair 3 $west_x [expr {$core_ury - $capture_band}]]
set lower_bottom [place_pair 2 $west_x [expr {$upper_bottom - $macro_spacing}]]

# template below the west pairs, pins south onto its own logic beside the centre
lassign [macro_size $sram(u_template) R0] template_width template_height
place_at u_template $west_x [expr {$lower_bottom - $macro_spacing - $template_height}]

# keep-out, spacing and legality
set boxes {}
foreach {wrapper place side} $macro_plan {
    set box [$sram($wrapper) getBBox]
    lappend boxes $wrapper [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach {name box} $boxes {
    lassign $box llx lly urx ury
    if {$llx < $core_llx || $lly < $core_lly || $urx > $core_urx || $ury > $core_ury} {
        error "$name lies outside the core"
    }
    if {$urx > $notch_llx && $ury > $notch_lly} {
        error "$name enters the notch"
    }
    foreach {other other_box} $boxes {
        if {$other eq $name} {
            continue
        }
        lassign $other_box other_llx other_lly other_urx other_ury
        set gap_x [expr {max($other_llx - $urx, $llx - $other_urx)}]
        set gap_y [expr {max($other_lly - $ury, $lly - $other_ury)}]
        if {max($gap_x, $gap_y) < $macro_spacing - 1e-6} {
            error [format "%s and %s are %.2f um apart" $name $other [expr {max($gap_x, $gap_y)}]]
        }
    }
    puts [format "%-12s %-5s (%8.2f %8.2f) (%8.2f %8.2f)" $name [$sram($name) getOrient] $llx $lly $urx $ury]
}

# halo as a hard keep-out, rows cut around every macro
foreach {wrapper place side} $macro_plan {
    $sram($wrapper) setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/3_macros.odb
write_def $build_dir/3_macros.def
