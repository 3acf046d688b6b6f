set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/pads.tcl
source $flow_dir/macro_plan.tcl

# utilization is held to the target within half a point, because snapping the notch to the row and site
# grid moves it by under a tenth of a point and a larger miss means the notch no longer fits the netlist
set utilization_tolerance 0.5

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_io/lef/sg13g2_io.lef
foreach macro $sram_masters {
    read_lef $pdk/sg13g2_sram/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set results {}
set failed 0

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc result {name expected measured pass} {
    global results failed
    lappend results [list $name $expected $measured [expr {$pass ? "pass" : "FAIL"}]]
    if {!$pass} {
        incr failed
    }
}

proc overlaps {box llx lly urx ury} {
    return [expr {[$box xMin] < $urx && [$box xMax] > $llx && [$box yMin] < $ury && [$box yMax] > $lly}]
}

# notch, the one placement blockage, in the north-east corner of the core
set core [$block getCoreArea]
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
    result "notch blockage" "1" [llength $blockages] 0
    set notch_box {0 0 0 0}
} else {
    set box [[lindex $blockages 0] getBBox]
    set notch_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set corner [expr {[$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]}]
    result "notch at the north-east core corner" "yes" [expr {$corner ? "yes" : "no"}] $corner
}
lassign $notch_box notch_llx notch_lly notch_urx notch_ury

# The ADC corner is the one that release 2.0 froze (specification, section Floorplan), and the next revision's
# converter needs at least 540 um each way in whole sites and rows. Its placement blockage and the routing
# obstruction on every blocked layer must stand on the frozen coordinates, at the same point of the
# manufacturing grid.
set corner_frozen {1459.20 1459.08 2144.64 2143.26}
set corner_least 540.0
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
if {[$tech hasManufacturingGrid]} {
    set grid [$tech getManufacturingGrid]
} else {
    set grid 0
}
result "manufacturing grid (um)" "> 0" [expr {$grid ? [microns $grid] : "none"}] [expr {$grid > 0}]
set frozen [list]
foreach value $corner_frozen origin [list [$die xMin] [$die yMin] [$die xMin] [$die yMin]] {
    lappend frozen [expr {[ord::microns_to_dbu $value] + $origin}]
}
proc on_frozen {box frozen grid} {
    foreach value $box expected $frozen {
        if {!$grid || abs($value - $expected) >= $grid} {
            return 0
        }
    }
    return 1
}
proc die_point {x y} {
    global die
    return [format "(%.3f, %.3f)" [microns [expr {$x - [$die xMin]}]] [microns [expr {$y - [$die yMin]}]]]
}
set corner_width [microns [expr {$notch_urx - $notch_llx}]]
set corner_height [microns [expr {$notch_ury - $notch_lly}]]
result "corner size (um)" ">= $corner_least x $corner_least" [format "%.2f x %.2f" $corner_width $corner_height] \
    [expr {$corner_width >= $corner_least && $corner_height >= $corner_least}]
result "corner lower left on the die (um)" [format "(%.2f, %.2f)" {*}[lrange $corner_frozen 0 1]] \
    [die_point $notch_llx $notch_lly] [on_frozen [list $notch_llx $notch_lly] [lrange $frozen 0 1] $grid]
result "corner upper right on the die (um)" [format "(%.2f, %.2f)" {*}[lrange $corner_frozen 2 3]] \
    [die_point $notch_urx $notch_ury] [on_frozen [list $notch_urx $notch_ury] [lrange $frozen 2 3] $grid]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set whole [expr {($notch_urx - $notch_llx) % $site_width == 0 && ($notch_ury - $notch_lly) % $row_height == 0 &&
    ($notch_llx - [$core xMin]) % $site_width == 0 && ($notch_lly - [$core yMin]) % $row_height == 0}]
result "corner in whole sites and rows" "yes" [expr {$whole ? "yes" : "no"}] $whole
set kept {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[on_frozen [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $frozen $grid]} {
        lappend kept [[$box getTechLayer] getName]
    }
}
set unkept {}
foreach layer $blocked_layers {
    if {$layer ni $kept} {
        lappend unkept $layer
    }
}
result "layers without a keep-out on the corner" 0 [llength $unkept] [expr {[llength $unkept] == 0}]
if {[llength $unkept]} {
    puts "  no keep-out on [join $unkept {, }]"
}

set l_area [expr {double([$core dx]) * [$core dy] - double($notch_urx - $notch_llx) * ($notch_ury - $notch_lly)}]

# utilization over the L, from the start of placement
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + [$master getArea]}]
    } elseif {[string match CORE* [$master getType]]} {
        set cell_area [expr {$cell_area + [$master getArea]}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
if {$::env(CHECK_STAGE) eq "start"} {
    puts [format "start_utilization %.3f" $utilization]
    exit 0
}
set start_utilization $::env(START_UTILIZATION)
set target [expr {100.0 * $target_utilization}]
result "utilization over the L at start (%)" [format "%.1f +- %.1f" $target $utilization_tolerance] \
    [format "%.2f" $start_utilization] [expr {abs($start_utilization - $target) <= $utilization_tolerance}]
result "utilization over the L placed (%)" "report" [format "%.2f" $utilization] 1
result "notch size (um)" "report" [format "%.2f x %.2f" [microns [expr {$notch_urx - $notch_llx}]] \
    [microns [expr {$notch_ury - $notch_lly}]]] 1

# no cell, wire or grid shape in the notch
set inside {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$notch_box]} {
        lappend inside [$inst getName]
    }
}
result "cells in the notch" 0 [llength $inside] [expr {[llength $inside] == 0}]
set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box {*}$notch_box]} {
                incr shapes
            }
        }
    }
}
result "grid shapes in the notch" 0 $shapes [expr {$shapes == 0}]

# layer and extent of each signal route segment, from the DEF text
proc route_segments {def_file} {
    set text [read [set channel [open $def_file]]]
    close $channel
    set start [string first "\nNETS " $text]
    if {$start < 0} {
        error "$def_file has no NETS section"
    }
    set stop [string first "\nEND NETS" $text $start]
    set tokens [regexp -all -inline {\S+} [string range $text $start $stop]]
    set segments {}
    set layer ""
    set last {}
    set count [llength $tokens]
    for {set index 0} {$index < $count} {incr index} {
        set token [lindex $tokens $index]
        if {$token in {ROUTED NEW FIXED COVER NOSHIELD}} {
            incr index
            set layer [lindex $tokens $index]
            set last {}
            continue
        }
        if {$layer eq ""} {
            continue
        }
        if {$token eq "("} {
            set x [lindex $tokens [incr index]]
            set y [lindex $tokens [incr index]]
            while {[lindex $tokens [incr index]] ne ")"} {
                if {$index >= $count} {
                    error "unfinished point in $def_file"
                }
            }
            if {$x eq "*"} {
                set x [lindex $last 0]
            }
            if {$y eq "*"} {
                set y [lindex $last 1]
            }
            if {![string is integer -strict $x] || ![string is integer -strict $y]} {
                error "unparsed point ( $x $y ) in $def_file"
            }
            if {[llength $last]} {
                lappend segments [list $layer [expr {min($x, [lindex $last 0])}] [expr {min($y, [lindex $last 1])}] \
                    [expr {max($x, [lindex $last 0])}] [expr {max($y, [lindex $last 1])}]]
            } else {
                lappend segments [list $layer $x $y $x $y]
            }
            set last [list $x $y]
        } elseif {$token in {+ ; -}} {
            set layer ""
        } elseif {$token eq "RECT"} {
            incr index 6
        } elseif {$token in {MASK STYLE TAPERRULE SHAPE}} {
            incr index
        } elseif {$token in {TAPER VIRTUAL}} {
        } elseif {[llength $last]} {
            lappend segments [list "via:$token" {*}$last {*}$last]
        } else {
            error "unparsed token $token in $def_file"
        }
    }
    return $segments
}

set segments [route_segments $::env(CHECK_DEF)]
set wires 0
foreach segment $segments {
    lassign $segment layer llx lly urx ury
    if {$llx <= $notch_urx && $urx >= $notch_llx && $lly <= $notch_ury && $ury >= $notch_lly} {
        incr wires
    }
}
result "signal wires in the notch" 0 $wires [expr {$wires == 0}]
set rows 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$notch_box]} {
        incr rows
    }
}
result "rows in the notch" 0 $rows [expr {$rows == 0}]

# keep-out around every macro
set halo [ord::microns_to_dbu $macro_halo]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} {
        continue
    }
    foreach macro $macros {
        set box [$macro getBBox]
        if {[overlaps [$inst getBBox] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]} {
            incr intruders
        }
    }
}
result "cells inside a macro halo of $macro_halo um" 0 $intruders [expr {$intruders == 0}]

# pads on their planned side and in their planned order
set misplaced {}
foreach side {north east south west} {
    set positions {}
    foreach name $side_pads($side) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend misplaced "$name missing"
            continue
        }
        set box [$inst getBBox]
        set found [expr {[$box yMin] <= [$die yMin] + [$box getDY] ? "south" :
            [$box yMax] >= [$die yMax] - [$box getDY] ? "north" :
            [$box xMin] <= [$die xMin] + [$box getDX] ? "west" : "east"}]
        if {$found ne $side} {
            lappend misplaced "$name on $found"
        }
        lappend positions [expr {$side in {north south} ? [$box xMin] : [$box yMin]}]
    }
    if {$positions ne [lsort -integer $positions]} {
        lappend misplaced "$side out of order"
    }
}
result "pads off their planned side or order" 0 [llength $misplaced] [expr {[llength $misplaced] == 0}]
foreach entry $misplaced {
    puts "  $entry"
}

# supply pads: five core pairs with one of each on every side, ten for the i/o supply, and an iovdd and
# an iovss on every side that has output drivers
array set supply_count {sg13g2_IOPadVdd 0 sg13g2_IOPadVss 0 sg13g2_IOPadIOVdd 0 sg13g2_IOPadIOVss 0}
set short_sides {}
set unserved_sides {}
foreach side {north east south west} {
    array unset on_side
    array set on_side {sg13g2_IOPadVdd 0 sg13g2_IOPadVss 0 sg13g2_IOPadIOVdd 0 sg13g2_IOPadIOVss 0 outputs 0}
    foreach name $side_pads($side) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[info exists supply_count($master)]} {
            incr supply_count($master)
            incr on_side($master)
        } elseif {[string match sg13g2_IOPadOut* $master]} {
            incr on_side(outputs)
        }
    }
    if {$on_side(sg13g2_IOPadVdd) == 0 || $on_side(sg13g2_IOPadVss) == 0} {
        lappend short_sides $side
    }
    if {$on_side(outputs) > 0 && ($on_side(sg13g2_IOPadIOVdd) == 0 || $on_side(sg13g2_IOPadIOVss) == 0)} {
        lappend unserved_sides "$side ($on_side(outputs) outputs)"
    }
}
set core_pads "$supply_count(sg13g2_IOPadVdd) / $supply_count(sg13g2_IOPadVss)"
result "core supply pads, vdd / vss" "5 / 5" $core_pads [expr {$core_pads eq "5 / 5"}]
set io_pads [expr {$supply_count(sg13g2_IOPadIOVdd) + $supply_count(sg13g2_IOPadIOVss)}]
result "i/o supply pads" 10 $io_pads [expr {$io_pads == 10}]
result "sides without a core vdd and vss pad" 0 [llength $short_sides] [expr {[llength $short_sides] == 0}]
result "sides with outputs but no iovdd and iovss pad" 0 [llength $unserved_sides] [expr {[llength $unserved_sides] == 0}]
foreach entry [concat $short_sides $unserved_sides] {
    puts "  $entry"
}

# macro pin edge facing its planned side
set wrong {}
foreach {wrapper place side} $macro_plan {
    set found {}
    foreach macro $macros {
        if {[string match "*.$wrapper.u_macro" [$macro getName]]} {
            lappend found $macro
        }
    }
    if {[llength $found] != 1} {
        lappend wrong "$wrapper found [llength $found] times"
        continue
    }
    set macro [lindex $found 0]
    set box [$macro getBBox]
    set pins_llx [$box xMax]
    set pins_lly [$box yMax]
    set pins_urx [$box xMin]
    set pins_ury [$box yMin]
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set pins_llx [expr {min($pins_llx, [$pin xMin])}]
        set pins_lly [expr {min($pins_lly, [$pin yMin])}]
        set pins_urx [expr {max($pins_urx, [$pin xMax])}]
        set pins_ury [expr {max($pins_ury, [$pin yMax])}]
    }
    set facing [expr {$pins_ury - $pins_lly < $pins_urx - $pins_llx ?
        ($pins_lly == [$box yMin] ? "south" : $pins_ury == [$box yMax] ? "north" : "inside") :
        ($pins_llx == [$box xMin] ? "west" : $pins_urx == [$box xMax] ? "east" : "inside")}]
    if {$facing ne $side || [$macro getPlacementStatus] ne "FIRM"} {
        lappend wrong "$wrapper faces $facing, [$macro getPlacementStatus]"
    }
}
result "macros not facing their logic or not fixed" 0 [llength $wrong] [expr {[llength $wrong] == 0}]
foreach entry $wrong {
    puts "  $entry"
}

# scan chains from sample_i[7:0] through scan flops and lockup latches, and through the buffers, delay cells
# and inverter pairs that repairs put between them
proc loads {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
            set output [$inst findITerm X]
        } elseif {[string match sg13g2_inv* $master]} {
            set output [$inst findITerm Y]
        } else {
            lappend found [list $iterm $inverted]
            continue
        }
        if {[$output getNet] ne "NULL"} {
            set found [concat $found [loads [$output getNet] [expr {$inverted ^ [string match sg13g2_inv* $master]}]]]
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained 0
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
    set pad [$block findInst u_pad_sample_i_$chain]
    set net [expr {$pad eq "NULL" ? "NULL" : [[$pad findITerm p2c] getNet]}]
    set length 0
    set last ""
    set visited {}
    while {$net ne "NULL"} {
        set next {}
        foreach load [loads $net 0] {
            lassign $load iterm inverted
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) ||
                ($pin eq "D" && [string match *lockup* [[$iterm getInst] getName]])} {
                lappend next $iterm
                if {$inverted} {
                    lappend chain_faults "chain $chain is inverted before [[$iterm getInst] getName]"
                }
            }
        }
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            lappend chain_faults "chain $chain forks"
            break
        }
        set inst [[lindex $next 0] getInst]
        if {[lsearch -exact $visited [$inst getName]] >= 0} {
            lappend chain_faults "chain $chain loops"
            break
        }
        lappend visited [$inst getName]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            incr length
            set last [$inst getName]
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {[string match *u_stage1 $last]} {
        lappend chain_faults "chain $chain ends on $last"
    }
    lappend lengths $length
    incr chained $length
}
set ties [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] *u_scan_out_tie_*]]
set present [llength [lsearch -all -not -exact $lengths 0]]
result "scan chains" 8 $present [expr {$present == 8}]
result "scan flops in chains / scan flops" "all" "$chained / $scan_flops" [expr {$chained == $scan_flops && $scan_flops > 0}]
result "chain lengths, longest less shortest" "<= 1" [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}] \
    [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
result "scan-out placeholders left" 0 $ties [expr {$ties == 0}]
result "chain faults" 0 [llength $chain_faults] [expr {[llength $chain_faults] == 0}]
foreach entry $chain_faults {
    puts "  $entry"
}

# signals on Metal1 to Metal5 only, in the settings and in the layout
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set extra_layers {}
foreach layer $signal_layers {
    if {$layer ni $allowed} {
        lappend extra_layers $layer
    }
}
result "signal layers in the flow settings" [join $allowed ,] [join $signal_layers ,] [expr {[llength $extra_layers] == 0}]
set high_wires 0
foreach segment $segments {
    set layer [lindex $segment 0]
    if {[string match via:* $layer]} {
        set via [$block findVia [string range $layer 4 end]]
        if {$via eq "NULL"} {
            set via [$tech findVia [string range $layer 4 end]]
        }
        if {$via eq "NULL"} {
            error "unknown via [string range $layer 4 end]"
        }
        set layer [[$via getTopLayer] getName]
    }
    if {$layer ni $allowed} {
        incr high_wires
    }
}
result "signal route pieces above Metal5 (of [llength $segments])" 0 $high_wires [expr {$high_wires == 0}]
set signal_ports 0
set high_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_ports
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set high_layers {}
    foreach layer $layers {
        if {$layer ni $allowed} {
            lappend high_layers $layer
        }
    }
    if {[llength $layers] == 0 || [llength $high_layers]} {
        lappend high_ports "[$bterm getName] on [lsort -unique $layers]"
    }
}
result "signal ports above Metal5 or without a pin (of $signal_ports)" 0 [llength $high_ports] [expr {[llength $high_ports] == 0 && $signal_ports > 0}]
foreach entry [lrange $high_ports 0 4] {
    puts "  $entry"
}

# table
puts [format "%-46s %-18s %-20s %s" check expected measured result]
foreach row $results {
    puts [format "%-46s %-18s %-20s %s" {*}$row]
}
if {$failed} {
    puts "FAIL: $failed of [llength $results] checks failed on $::env(CHECK_DEF)"
    exit 1
}
puts "PASS: [llength $results] checks on $::env(CHECK_DEF)"
exit 0
