set hold_corner fast
source [file join [file dirname [info script]] setup.tcl]

set base_dir $::env(ECO_BASE)
set base_netlist $::env(ECO_BASE_NETLIST)
set reference_netlist $::env(ECO_REFERENCE_NETLIST)

read_db $base_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : "Metal2-Metal5"}] -clock Metal2-Metal5

set block [ord::get_db_block]
set record [open $build_dir/eco1_changes.rpt w]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# registers of the two netlists, by name without synthesis's cell-type suffix
proc register_types {netlist} {
    set types {}
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*\S+\s+\\(\S+)\$_(S?DFF\w*)_\s} $line -> name type]} {
            dict set types $name $type
        }
    }
    close $file
    return $types
}

# changed registers: those whose reset value differs between the release's synthesis and the patched one,
# and nothing else
set base_types [register_types $base_netlist]
set new_types [register_types $reference_netlist]
if {[dict size $base_types] == 0 || [dict size $base_types] != [dict size $new_types]} {
    puts "FAIL: [dict size $base_types] registers in $base_netlist against [dict size $new_types] in $reference_netlist"
    exit 1
}
set changed {}
dict for {name type} $new_types {
    if {![dict exists $base_types $name]} {
        puts "FAIL: register $name is new in $reference_netlist"
        exit 1
    }
    set old [dict get $base_types $name]
    if {$old eq $type} {
        continue
    }
    if {[string map {PN1 PN0} $old] ne [string map {PN1 PN0} $type]} {
        puts "FAIL: register $name changed from $old to $type, not only in its reset value"
        exit 1
    }
    lappend changed [list $name $old $type]
}
set eco_registers {
    u_core.u_config_regs.fp_ratio[3]
    u_core.u_config_regs.fp_ratio[5]
    u_core.u_config_regs.dll_thresh[6]
    u_core.u_config_regs.dll_thresh[9]
}
puts $record "changed registers: [llength $changed]"
if {[llength $changed] != [llength $eco_registers]} {
    puts "FAIL: [llength $changed] registers changed, expected [llength $eco_registers]"
    exit 1
}

# a spare gate serves as an inverter with one input on its signal and the rest left on their tie cells
set inverter_inputs {sg13g2_inv_2 A sg13g2_nor2_2 A sg13g2_a21oi_1 B1}
set spare_groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        dict lappend spare_groups $group $inst
    }
}
proc free_inverters {members} {
    global inverter_inputs
    set found {}
    foreach inst $members {
        set master [[$inst getMaster] getName]
        if {![dict exists $inverter_inputs $master]} {
            continue
        }
        set input [$inst findITerm [dict get $inverter_inputs $master]]
        set driver [[$input getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {
        set order {sg13g2_inv_2 sg13g2_a21oi_1 sg13g2_nor2_2}
        expr {[lsearch $order [[$a getMaster] getName]] - [lsearch $order [[$b getMaster] getName]]}
    }}} $found]
}

# a spare gate into a net's path: its input on the old net, its output on a new one
proc use_inverter {spare net_name} {
    global block inverter_inputs
    $spare setDoNotTouch 0
    set input [$spare findITerm [dict get $inverter_inputs [[$spare getMaster] getName]]]
    set tie_net [$input getNet]
    $input disconnect
    set output [$spare findITerm Y]
    set new_net [odb::dbNet_create $block $net_name]
    $output connect $new_net
    return [list $input $new_net $tie_net]
}

# the pins from a register's output to the next scan data input, through buffers and inverters
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getMTerm] getName]
        }
    }
    return ""
}
proc scan_path {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_lockup_* [$inst getName]]} {
            return [list $iterm]
        }
        if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
            set rest [scan_path [[$inst findITerm [output_pin $inst]] getNet]]
            if {$rest ne ""} {
                return [concat [list $iterm] $rest]
            }
        }
    }
    return ""
}

set touched {}
global_route -start_incremental

# each register's distance to every group with two free inverting gates; a group serves one register, and
# of the orders in which registers take their nearest free group, the one with the shortest longest distance
# and then the shortest sum is used
set registers {}
foreach name $eco_registers {
    set entry [lsearch -inline -exact -index 0 $changed $name]
    if {$entry eq ""} {
        puts "FAIL: $name is not among the changed registers"
        exit 1
    }
    set flop [$block findInst "$name\$_[lindex $entry 1]_"]
    if {$flop eq "NULL"} {
        puts "FAIL: no register $name in the database"
        exit 1
    }
    lassign [centre $flop] flop_x flop_y
    set distances {}
    dict for {group members} $spare_groups {
        set free [free_inverters $members]
        if {[llength $free] < 2} {
            continue
        }
        lassign [centre [lindex $free 0]] x y
        lappend distances [list [expr {hypot($x - $flop_x, $y - $flop_y)}] $group [lrange $free 0 1]]
    }
    lappend registers [list $name $entry $flop [lsort -real -index 0 $distances]]
}
proc orders {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        foreach rest [orders [lsearch -all -inline -exact -not $items $item]] {
            lappend result [concat [list $item] $rest]
        }
    }
    return $result
}
set plan {}
foreach order [orders [lsearch -all $registers *]] {
    set taken {}
    set choice {}
    foreach index $order {
        foreach candidate [lindex $registers $index 3] {
            if {[lindex $candidate 1] ni $taken} {
                lappend taken [lindex $candidate 1]
                dict set choice $index $candidate
                break
            }
        }
    }
    if {[dict size $choice] != [llength $registers]} {
        continue
    }
    set longest 0
    set total 0
    dict for {index candidate} $choice {
        set longest [expr {max($longest, [lindex $candidate 0])}]
        set total [expr {$total + [lindex $candidate 0]}]
    }
    if {$plan eq "" || $longest < [lindex $plan 0] || ($longest == [lindex $plan 0] && $total < [lindex $plan 1])} {
        set plan [list $longest $total $choice]
    }
}
if {$plan eq ""} {
    puts "FAIL: too few spare groups with two free inverting gates"
    exit 1
}

foreach register $registers index [lsearch -all $registers *] {
    lassign $register name entry flop distances
    lassign [centre $flop] flop_x flop_y
    lassign [dict get [lindex $plan 2] $index] distance group spares
    set rank [expr {[lsearch -exact -index 1 $distances $group] + 1}]
    # The inverter, the stronger gate, drives the long output net, and the AOI the one data pin. The NOR
    # is left: in group 25 its input pin lies under another net's Metal2, which the router then moved.
    lassign $spares q_spare d_spare
    set label [regsub -all {[^A-Za-z0-9]+} [lindex [split $name .] end] _]

    # fan-in: the data pin moves behind an inverter, so that the flop holds the complement and resets to it
    set d_pin [$flop findITerm D]
    set d_net [$d_pin getNet]
    set d_driver [$d_net getFirstOutput]
    $d_pin disconnect
    lassign [use_inverter $d_spare eco1_${label}_d] d_input d_new d_tie
    $d_input connect $d_net
    $d_pin connect $d_new

    # fan-out: every functional load moves behind the second inverter, on the net of the output's buffer
    # tree where they hang; the path to the next flop in the scan chain keeps its cells and pins, so that the
    # chain shifts with the same polarity as before
    set q_pin [$flop findITerm Q]
    set scan_path [scan_path [$q_pin getNet]]
    if {$scan_path eq ""} {
        puts "FAIL: no scan path from $name"
        exit 1
    }
    set branch_net ""
    set loads {}
    set tree_nets [list [$q_pin getNet]]
    foreach iterm [lrange $scan_path 0 end-1] {
        lappend tree_nets [[[$iterm getInst] findITerm [output_pin [$iterm getInst]]] getNet]
    }
    foreach net $tree_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || $iterm in $scan_path} {
                continue
            }
            if {$branch_net ne "" && $branch_net ne $net} {
                puts "FAIL: the loads of $name hang on more than one net of its buffer tree"
                exit 1
            }
            set branch_net $net
            lappend loads $iterm
        }
    }
    if {$branch_net eq ""} {
        puts "FAIL: $name drives nothing but the scan chain"
        exit 1
    }
    lassign [use_inverter $q_spare eco1_${label}_q] q_input q_new q_tie
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $q_new
    }
    $q_input connect $branch_net
    set q_net $branch_net
    set scan_names [lmap iterm $scan_path {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]

    puts $record [format "register %s: %s to %s, at (%.1f %.1f)" $name [lindex $entry 1] [lindex $entry 2] $flop_x $flop_y]
    puts $record [format "  spare group %s at %.1f um, the register's group %d by distance: %s on the data input, %s on the output" \
        $group $distance $rank [$d_spare getName] [$q_spare getName]]
    puts $record "  data net [$d_net getName] from [[$d_driver getInst] getName], now into [$d_spare getName]; [$d_new getName] into the flop"
    puts $record "  output net [$q_net getName]: [llength $loads] loads moved to [$q_new getName]; scan path kept: [join $scan_names {, }]"
    lappend touched $d_net $d_new $q_net $q_new $d_tie $q_tie
}

# only the nets whose pins changed lose their wires
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $record "nets routed again: [llength $touched]"
set listed [open $build_dir/eco1_nets.txt w]
foreach net $touched {
    puts $record "  [$net getName]"
    puts $listed [$net getName]
}
close $listed
global_route -end_incremental
detailed_route -output_drc $build_dir/eco1_drc.rpt -verbose 1

set antennas [check_antennas -report_file $build_dir/eco1_antennas.rpt]
set drc 0
if {[file exists $build_dir/eco1_drc.rpt]} {
    set drc [regexp -all {violation type} [read [open $build_dir/eco1_drc.rpt]]]
}
set wiring [check_wiring]
check_placement -verbose
puts $record "router_violations $drc"
puts $record "antenna_violations $antennas"
puts $record "wiring_faults $wiring"
close $record

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_masters $decap_masters] $build_dir/final.v

set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rules -allow_connection_faults
write_spef $build_dir/final.spef
