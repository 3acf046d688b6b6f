# usage: IR_DB=final.odb IR_SPEF=final.spef IR_SAIF=workload.saif IR_WINDOW=window.txt IR_WORKLOAD=plusargs
#        IR_PAD_LIST=doc/pad_list.csv IR_DIR=out IR_WORK=work IR_SUPPLY=1.2 IR_LIMIT=1.6 IR_SCALE=1.25 IR_SCALED_LIMIT=2.0 IR_MIN_ANNOTATED=95 RUN_NAME=name RUN_COMMIT=hash
#        [IR_VSRC_VDD=file IR_VSRC_VSS=file] <router> -exit scripts/ir_report.tcl
set view_corner typ
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow setup.tcl]
source [file join $script_dir net_activity.tcl]

set out_dir $::env(IR_DIR)
set work_dir $::env(IR_WORK)
file mkdir $out_dir $work_dir
set supply $::env(IR_SUPPLY)
set limit $::env(IR_LIMIT)
set scale $::env(IR_SCALE)
set scaled_limit $::env(IR_SCALED_LIMIT)
set min_annotated $::env(IR_MIN_ANNOTATED)
set scope [expr {[info exists ::env(IR_SCOPE)] ? $::env(IR_SCOPE) : "tb_uwbrx/dut"}]
set rails {VDD VSS}
array set rail_master {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss}
array set rail_voltage [list VDD $supply VSS 0.0]

set failures {}
set report ""
proc fail {message} {
    lappend ::failures $message
}
proc line {{text ""}} {
    append ::report "$text\n"
}
proc plain {name} {
    string map {\\ {}} $name
}
proc mv {volts} {
    format %.2f [expr {$volts * 1000.0}]
}
proc pct {volts} {
    format %.3f [expr {100.0 * $volts / $::supply}]
}

# sheet and cut resistances of the kit's technology file, which setup.tcl has read. The routed database carries
# the flow's wire estimates in their place (ten times the sheet resistance on Metal1, a tenth of each via's), so
# they are put back before the grid is solved.
set kit_resistance [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] > 0} {
        dict set kit_resistance [$layer getName] [$layer getResistance]
    }
}

read_db $::env(IR_DB)
read_spef $::env(IR_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_cmd_units -time ns
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scene [sta::cmd_scene]
set dbu [$block getDbUnitsPerMicron]

line "Static IR drop, run $::env(RUN_NAME), commit $::env(RUN_COMMIT)"
line
line "layout      $::env(IR_DB)"
line "parasitics  $::env(IR_SPEF)"
line "corner      typical, cells, pads and memories at 1.2 V and 25 C, supply $supply V"

# peak window of the bench run
set window {}
if {[catch {set window [string trim [read [open $::env(IR_WINDOW)]]]}] || [llength $window] != 2} {
    fail "no peak window in $::env(IR_WINDOW)"
    set window {0 0}
}
lassign $window from_ns to_ns
line "workload    $::env(IR_WORKLOAD), peak window $from_ns ns to $to_ns ns"

# net activity from the simulation
set duration_ns 0.0
set activity [dict create nets 0 unknown {} partly_x 0 all_x 0 unparsed {} duration_ns -1 density {}]
if {![file readable $::env(IR_SAIF)]} {
    fail "no activity file $::env(IR_SAIF)"
} else {
    set activity [read_net_activity $::env(IR_SAIF) $scope]
    set unparsed [dict get $activity unparsed]
    if {[llength $unparsed] > 0} {
        fail "[llength $unparsed] unparsed lines in $::env(IR_SAIF), the first \"[lindex $unparsed 0]\""
    }
    set duration_ns [dict get $activity duration_ns]
    if {$duration_ns < 0} {
        fail "no time scale or duration in $::env(IR_SAIF)"
    } elseif {abs($duration_ns - ($to_ns - $from_ns)) > 1.0} {
        fail "the activity covers [format %.3f $duration_ns] ns, the peak window [format %.3f [expr {$to_ns - $from_ns}]] ns"
    }
}
set net_density [dict get $activity density]
set nets_unknown [dict get $activity unknown]

# share of the cells' signal pins with the simulation's activity. The timer keeps the clock's own rate on a clock
# pin, which counts where it equals the simulated rate of the pin's net.
set origins [dict create]
set pin_count 0
set clock_agreed 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pin_count
        lassign [get_property $pin activity] density duty origin
        dict incr origins $origin
        if {$origin eq "clock"} {
            set net_name [plain [get_full_name [$pin net]]]
            if {[dict exists $net_density $net_name] && abs([dict get $net_density $net_name] * 1e9 - $density) <= 0.01 * $density} {
                incr clock_agreed
            }
        }
    }
}
set from_simulation [expr {[dict exists $origins user] ? [dict get $origins user] : 0}]
set annotated_pct [expr {$pin_count > 0 ? 100.0 * ($from_simulation + $clock_agreed) / $pin_count : 0.0}]
line "activity    [dict get $activity nets] nets of $scope over [format %.1f $duration_ns] ns, given to every pin of each net"
line "            [format %.2f $annotated_pct] % of $pin_count signal pins annotated: $from_simulation from the simulation,\
    $clock_agreed clock pins at their clock's rate, which equals the simulated one"
set others [dict remove $origins user clock]
if {[dict size $others] > 0 || [dict exists $origins clock] && [dict get $origins clock] != $clock_agreed} {
    line "            not annotated: [expr {[dict exists $origins clock] ? [dict get $origins clock] - $clock_agreed : 0}] clock pins\
        at a rate that the simulation does not confirm, and $others"
}
if {[llength $nets_unknown] > 0} {
    line "            [llength $nets_unknown] nets of the simulation are not in the layout, such as [lrange $nets_unknown 0 2]"
}
if {[dict get $activity partly_x] + [dict get $activity all_x] > 0} {
    line "            [dict get $activity all_x] nets are unknown for the whole window and [dict get $activity partly_x] for part\
        of it; changes to and from unknown count as no toggle"
}
if {$annotated_pct < $min_annotated} {
    fail "activity from the simulation on [format %.2f $annotated_pct] % of the signal pins, at least $min_annotated % wanted"
}

set resistances {}
dict for {name ohms} $kit_resistance {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        fail "no layer $name in the routed database"
        continue
    }
    $layer setResistance $ohms
    lappend resistances "$name $ohms"
}
if {[llength $resistances] == 0} {
    fail "no layer resistance in the technology file"
}
line "resistance  [join $resistances {, }] (ohm per square or per cut, the kit's)"
line

# power by instance; the pads draw from their own ring, which the supply pads feed outside the core ring
set core_power 0.0
set pad_power 0.0
set core_insts {}
set pad_insts {}
foreach inst [sta::network_leaf_instances] {
    set power [lindex [sta::instance_power $inst $scene] 3]
    set name [get_full_name $inst]
    set db_inst [$block findInst $name]
    if {$db_inst eq "NULL"} {
        fail "no instance $name in the layout"
        continue
    }
    if {[string match PAD* [[$db_inst getMaster] getType]]} {
        set pad_power [expr {$pad_power + $power}]
        lappend pad_insts $name
    } elseif {$power > 0} {
        set core_power [expr {$core_power + $power}]
        lappend core_insts $name $power
    }
}
line "Power"
line "-----"
with_output_to_variable text { report_power -digits 4 }
line [string trimright $text]
line "The grid carries [format %.2f [expr {$core_power * 1e3}]] mW, all but the pads' [format %.2f [expr {$pad_power * 1e3}]] mW."
line

# two shapes of a rail, {x0 y0 x1 y1 layer}, touch on one layer or overlap where a via joins their layers
proc joined {a b vias} {
    lassign $a ax0 ay0 ax1 ay1 a_layer
    lassign $b bx0 by0 bx1 by1 b_layer
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$a_layer eq $b_layer} {
        return [expr {$x0 <= $x1 && $y0 <= $y1}]
    }
    if {$x0 >= $x1 || $y0 >= $y1} {
        return 0
    }
    foreach via $vias {
        lassign $via vx0 vy0 vx1 vy1 bottom top
        if {[lsort [list $bottom $top]] eq [lsort [list $a_layer $b_layer]] && $vx0 < $x1 && $vx1 > $x0 && $vy0 < $y1 && $vy1 > $y0} {
            return 1
        }
    }
    return 0
}

# feed points: where each core supply pad's strap crosses its own leg of the core ring
set die [$block getDieArea]
set die_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2}]
set feeds {}
foreach rail $rails {
    set net [$block findNet $rail]
    set legs {}
    set straps {}
    set vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set top [[$via getTopLayer] getName]
                if {$top in {TopMetal1 TopMetal2}} {
                    lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$via getBottomLayer] getName] $top]
                }
                continue
            }
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
            if {[$box getWireShapeType] eq "RING"} {
                lappend legs $shape
            } elseif {[$box getWireShapeType] eq "STRIPE"} {
                lappend straps $shape
            }
        }
    }
    set pad_count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $rail_master($rail)} {
            continue
        }
        incr pad_count
        set pad [$inst getBBox]
        lassign [list [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]] px0 py0 px1 py1
        set vertical [expr {[$pad getDX] < [$pad getDY]}]
        if {$vertical} {
            set side [expr {($py0 + $py1) / 2 > $die_y ? "north" : "south"}]
        } else {
            set side [expr {($px0 + $px1) / 2 > $die_x ? "east" : "west"}]
        }
        # The strap is followed piece by piece from the pad's own bus: a piece joins on its own layer by
        # overlap, and on the other layer only where a via of the rail lies in the overlap. A piece that stops
        # short of the next one leaves the pad unfed, however close it comes.
        set bus {}
        foreach geometry [[$inst findITerm [string tolower $rail]] getGeometries] {
            lassign $geometry bus_layer rect
            lappend bus [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$bus_layer getName]]
        }
        set own_leg {}
        set best -1
        foreach leg $legs {
            lassign $leg lx0 ly0 lx1 ly1
            if {($lx1 - $lx0 > $ly1 - $ly0) != $vertical} {
                continue
            }
            set distance [expr {$vertical ? abs($ly0 + $ly1 - $py0 - $py1) : abs($lx0 + $lx1 - $px0 - $px1)}]
            if {$best < 0 || $distance < $best} {
                set best $distance
                set own_leg $leg
            }
        }
        if {![llength $own_leg]} {
            fail "no $rail ring leg faces [$inst getName]"
            continue
        }

        # the strap's pieces lie across the pad, between the pad and its own leg
        lassign $own_leg lx0 ly0 lx1 ly1
        set pieces {}
        foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            if {$vertical} {
                set inside [expr {$sx0 >= $px0 && $sx1 <= $px1 && $sy0 >= min($py0, $ly0) && $sy1 <= max($py1, $ly1)}]
            } else {
                set inside [expr {$sy0 >= $py0 && $sy1 <= $py1 && $sx0 >= min($px0, $lx0) && $sx1 <= max($px1, $lx1)}]
            }
            if {$inside} {
                lappend pieces $strap
            }
        }
        set joined {}
        foreach piece $pieces {
            foreach shape $bus {
                if {[joined $piece $shape $vias]} {
                    lappend joined $piece
                    break
                }
            }
        }
        set grown 1
        while {$grown} {
            set grown 0
            foreach piece $pieces {
                if {$piece in $joined} {
                    continue
                }
                foreach other $joined {
                    if {[joined $piece $other $vias]} {
                        lappend joined $piece
                        set grown 1
                        break
                    }
                }
            }
        }
        set found {}
        set leg_layer [lindex $own_leg 4]
        foreach piece $joined {
            if {[joined $piece $own_leg $vias]} {
                lassign $piece sx0 sy0 sx1 sy1 layer
                lappend found [list [expr {max($sx0, $lx0)}] [expr {max($sy0, $ly0)}] [expr {min($sx1, $lx1)}] \
                    [expr {min($sy1, $ly1)}] "$layer/$leg_layer"]
            }
        }
        if {[llength $joined] == 0} {
            fail "the strap of [$inst getName] does not reach the pad's own $rail bus"
            continue
        }
        if {[llength $found] == 0} {
            set ends [lmap piece $joined {format "%s (%.2f, %.2f) (%.2f, %.2f)" [lindex $piece 4] \
                {*}[lmap value [lrange $piece 0 3] {expr {double($value) / $dbu}}]}]
            fail "the strap of [$inst getName] does not join its pad to the $rail ring: [llength $joined] of\
                [llength $pieces] pieces from the pad's bus, [join $ends {, }]"
            continue
        }
        if {[llength $found] != 1} {
            fail "[llength $found] crossings of the strap of [$inst getName] with the $rail ring, 1 expected"
            continue
        }
        lappend feeds [list $rail [$inst getName] $side {*}[lindex $found 0]]
    }
    if {$pad_count == 0} {
        fail "no $rail_master($rail) pad in the layout"
    }
}

# the supply pads of the pad list, each with its feed point on its own side
set listed [dict create]
if {[catch {open $::env(IR_PAD_LIST)} pad_list]} {
    fail "no pad list $::env(IR_PAD_LIST)"
} else {
    while {[gets $pad_list text] >= 0} {
        lassign [split $text ,] side position pad cell
        foreach rail $rails {
            if {$cell eq $rail_master($rail)} {
                dict set listed $pad [list $rail $side $position]
            }
        }
    }
    close $pad_list
}
set fed_pads [dict create]
foreach feed $feeds {
    lassign $feed rail pad side
    dict set fed_pads $pad 1
    if {![dict exists $listed $pad]} {
        fail "$pad feeds $rail but is no supply pad of the pad list"
    } elseif {[dict get $listed $pad] ne [list $rail $side [lindex [dict get $listed $pad] 2]]} {
        fail "$pad feeds $rail on the $side side, the pad list has it as [lrange [dict get $listed $pad] 0 1]"
    }
}
dict for {pad entry} $listed {
    if {![dict exists $fed_pads $pad]} {
        fail "[lindex $entry 0] pad $pad of the pad list has no feed point"
    }
}

line "Feed points"
line "-----------"
line "Each rail is fed at the crossings of its supply pads' straps with its own leg of the core ring, as voltage sources"
line "over the whole crossing. Positions count along the side as the pad list does, coordinates are in microns."
line
line [format "%-4s %-20s %-6s %8s %9s %9s  %-36s %s" rail pad side position x y crossing layers]
set feed_table [open $out_dir/feeds.csv w]
puts $feed_table "rail,pad,side,x,y,x_min,y_min,x_max,y_max"
foreach feed $feeds {
    lassign $feed rail pad side x0 y0 x1 y1 layers
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    set corners [lmap value [list $x0 $y0 $x1 $y1] {format %.2f [expr {double($value) / $dbu}]}]
    set position [expr {[dict exists $listed $pad] ? [lindex [dict get $listed $pad] 2] : "-"}]
    line [format "%-4s %-20s %-6s %8s %9.2f %9.2f  %-36s %s" $rail $pad $side $position $x $y \
        "([join [lrange $corners 0 1] {, }]) ([join [lrange $corners 2 3] {, }])" $layers]
    puts $feed_table [join [list $rail $pad $side [format %.3f $x] [format %.3f $y] {*}$corners] ,]
}
close $feed_table
line

# source file of each rail: squares as wide as the crossing is narrow, along its length
foreach rail $rails {
    set vsrc $out_dir/$rail.vsrc
    if {[info exists ::env(IR_VSRC_$rail)] && $::env(IR_VSRC_$rail) ne ""} {
        file copy -force $::env(IR_VSRC_$rail) $vsrc
        line "$rail sources from $::env(IR_VSRC_$rail)"
        continue
    }
    set file [open $vsrc w]
    foreach feed $feeds {
        lassign $feed feed_rail pad side x0 y0 x1 y1
        if {$feed_rail ne $rail} {
            continue
        }
        set size [expr {min($x1 - $x0, $y1 - $y0)}]
        set count [expr {max(1, int(floor(double(max($x1 - $x0, $y1 - $y0)) / $size)))}]
        for {set index 0} {$index < $count} {incr index} {
            set offset [expr {($index + 0.5) * $size}]
            if {$x1 - $x0 >= $y1 - $y0} {
                set x [expr {$x0 + $offset}]
                set y [expr {($y0 + $y1) / 2.0}]
            } else {
                set x [expr {($x0 + $x1) / 2.0}]
                set y [expr {$y0 + $offset}]
            }
            puts $file [format "%.3f, %.3f, %.3f, %g" [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {double($size) / $dbu}] $rail_voltage($rail)]
        }
    }
    close $file
}

# every source on a feed point of its rail at the rail's voltage, and every feed point with a source
foreach rail $rails {
    set vsrc $out_dir/$rail.vsrc
    set fed [dict create]
    set sources 0
    set file [open $vsrc]
    while {[gets $file text] >= 0} {
        if {[string trim $text] eq ""} {
            continue
        }
        set values [split $text ,]
        if {[llength $values] != 4 || [catch {lmap value $values {expr {double([string trim $value])}}} numbers]} {
            fail "$rail source file: unparsed line \"$text\""
            continue
        }
        lassign $numbers x y size volts
        incr sources
        if {abs($volts - $rail_voltage($rail)) > 1e-6} {
            fail "$rail source at ($x, $y) is at $volts V, the rail at $rail_voltage($rail) V"
        }
        set on {}
        foreach feed $feeds {
            lassign $feed feed_rail pad side x0 y0 x1 y1
            if {$feed_rail eq $rail && $x * $dbu >= $x0 && $x * $dbu <= $x1 && $y * $dbu >= $y0 && $y * $dbu <= $y1} {
                set on $pad
            }
        }
        if {$on eq ""} {
            fail "$rail source at ($x, $y) lies on no feed point of the rail"
        } else {
            dict incr fed $on
        }
    }
    close $file
    foreach feed $feeds {
        lassign $feed feed_rail pad
        if {$feed_rail eq $rail && ![dict exists $fed $pad]} {
            fail "$rail feed point of $pad has no source"
        }
    }
    line "$rail: $sources sources on [dict size $fed] feed points"
}
line

# solve each rail at the workload's power, then at the scaled power
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach name $pad_insts {
    set_pdnsim_inst_power -inst $name -power 0
}
proc worst_pin {file rail} {
    set worst_drop -1.0
    set worst {}
    set handle [open $file]
    gets $handle
    while {[gets $handle text] >= 0} {
        lassign [split $text ,] inst term layer x y volts
        set drop [expr {$rail eq "VSS" ? $volts : $::supply - $volts}]
        if {$drop > $worst_drop} {
            set worst_drop $drop
            set worst [list $drop [plain $inst] $x $y]
        }
    }
    close $handle
    return $worst
}
proc solve {rail voltage_file expected_power} {
    file delete -force $voltage_file
    if {[catch {check_power_grid -net $rail} message]} {
        fail "$rail grid check failed: $message"
        return {}
    }
    if {[catch {with_output_to_variable text {
        analyze_power_grid -net $rail -vsrc $::out_dir/$rail.vsrc -voltage_file $voltage_file
    }} message]} {
        fail "$rail analysis did not run: $message"
        return {}
    }
    if {![regexp {Total power\s*:\s*(\S+)} $text -> power] || ![regexp {Worstcase IR drop\s*:\s*(\S+)} $text -> tool_drop]} {
        fail "$rail analysis gave no total power or worst drop"
        return {}
    }
    if {abs($power - $expected_power) > 0.01 * $expected_power} {
        fail "$rail analysis took $power W, the grid carries $expected_power W"
    }
    if {![file exists $voltage_file]} {
        fail "$rail analysis wrote no voltages"
        return {}
    }
    set worst [worst_pin $voltage_file $rail]
    if {[llength $worst] == 0 || abs([lindex $worst 0] - $tool_drop) > 0.01 * $tool_drop + 1e-5} {
        fail "$rail worst drop at the pins ([lindex $worst 0] V) is not the analysis's ($tool_drop V)"
    }
    return $worst
}
array set result {}
foreach rail $rails {
    set result($rail,1) [solve $rail $out_dir/$rail.voltage.csv $core_power]
}
foreach {name power} $core_insts {
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
}
foreach rail $rails {
    set result($rail,scaled) [solve $rail $work_dir/$rail.voltage_scaled.csv [expr {$scale * $core_power}]]
}

line "Drop"
line "----"
line "Drops are the largest at any instance pin, in mV and in % of the supply. The second solve sets every cell's power to"
line "$scale times its own."
line
line [format "%-4s %10s %10s %8s %7s  %10s %10s %8s %7s  %s" rail power drop % limit power drop % limit "worst pin at the workload's power"]
foreach rail $rails {
    set row [format %-4s $rail]
    foreach {level power level_limit} [list 1 $core_power $limit scaled [expr {$scale * $core_power}] $scaled_limit] {
        set worst $result($rail,$level)
        if {[llength $worst] == 0} {
            append row [format " %10s %10s %8s %7s " - - - $level_limit]
            continue
        }
        set drop [lindex $worst 0]
        append row [format " %7.2f mW %7s mV %8s %7s " [expr {$power * 1e3}] [mv $drop] [pct $drop] $level_limit]
        if {[pct $drop] > $level_limit} {
            fail "$rail drop [pct $drop] % at [format %.2f [expr {$power * 1e3}]] mW is over $level_limit %"
        }
    }
    if {[llength $result($rail,1)] > 0} {
        lassign $result($rail,1) drop inst x y
        append row " $inst ($x, $y)"
    }
    line $row
    if {[llength $result($rail,1)] > 0 && [llength $result($rail,scaled)] > 0} {
        set ratio [expr {[lindex $result($rail,scaled) 0] / [lindex $result($rail,1) 0]}]
        if {abs($ratio - $scale) > 0.01 * $scale} {
            fail "$rail drop grew [format %.4f $ratio] times for $scale times the power"
        }
    }
}
line

# outline and figures for the drop maps
set figures [open $work_dir/drop.txt w]
foreach rail $rails {
    if {[llength $result($rail,1)] > 0} {
        set drop [lindex $result($rail,1) 0]
        puts $figures "$rail [format %.2f [expr {$core_power * 1e3}]] [mv $drop] [pct $drop] $supply"
    }
}
close $figures
set outline [open $work_dir/outline.txt w]
set core [$block getCoreArea]
puts $outline "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
puts $outline "core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]"
close $outline

if {[llength $failures] == 0} {
    line "IR PASS: each rail within $limit % at the workload's power and $scaled_limit % at $scale times it"
} else {
    foreach message $failures {
        line "IR FAIL: $message"
    }
}
set file [open $out_dir/ir_report.txt w]
puts -nonewline $file $report
close $file
puts $report
exit [expr {[llength $failures] > 0}]
