set hold_corner fast
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

read_db $build_dir/5_1_spares.odb
read_sdc $::env(SDC_FILE)
source $flow_dir/rc.tcl
set_dont_use {sg13g2_IOPad* sg13g2_df* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set db [ord::get_db]
set block [ord::get_db_block]

proc find_one {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "$pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sample clock root at the notch's inner corner, between the two arms of the capture band
set notch [[lindex [$block getBlockages] 0] getBBox]
set sample_mux [find_one *u_sample_clk_mux.u_cell]
set mux_master [$sample_mux getMaster]
$sample_mux setLocation [expr {[$notch xMin] - [$mux_master getWidth]}] [expr {[$notch yMin] - [$mux_master getHeight]}]
$sample_mux setPlacementStatus PLACED

# scan enable tree: the repair chains are taken out and the enable pins clustered in groups of at most eight,
# level by level, with a buffer at the centre of each group
set scan_root [[[find_one u_pad_scan_en] findITerm p2c] getNet]
set sinks(0) {}
set sinks(1) {}
set replaced {}
set front [list [list $scan_root 0]]
while {[llength $front]} {
    set next {}
    foreach entry $front {
        lassign $entry net inverted
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal]} {
                        lappend next [list [$term getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
                    }
                }
                lappend replaced $inst
            } else {
                lappend sinks($inverted) $iterm
            }
        }
    }
    set front $next
}
foreach inst $replaced {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            $iterm disconnect
            if {$net ne "NULL" && $net ne $scan_root} {
                foreach load [$net getITerms] {
                    $load disconnect
                }
                odb::dbNet_destroy $net
            }
        }
    }
    odb::dbInst_destroy $inst
}
foreach iterm [concat $sinks(0) $sinks(1)] {
    $iterm disconnect
}

proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_groups [lrange $sorted $half end] $limit]]
}

proc build_tree {root iterms prefix} {
    global scan_enable_fanout scan_enable_buffers
    set db [ord::get_db]
    set block [ord::get_db_block]
    set items {}
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] x y
        lappend items [list $iterm $x $y]
    }
    set level 0
    set count 0
    while {[llength $items] > $scan_enable_fanout} {
        set master [$db findMaster [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]]
        set next {}
        foreach group [split_groups $items $scan_enable_fanout] {
            set buffer [odb::dbInst_create $block $master "${prefix}_buf_${level}_$count"]
            set net [odb::dbNet_create $block "${prefix}_${level}_$count"]
            [$buffer findITerm X] connect $net
            set x 0
            set y 0
            foreach item $group {
                [lindex $item 0] connect $net
                set x [expr {$x + [lindex $item 1]}]
                set y [expr {$y + [lindex $item 2]}]
            }
            set x [expr {int($x / [llength $group])}]
            set y [expr {int($y / [llength $group])}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
            incr count
        }
        set items $next
        incr level
    }
    foreach item $items {
        [lindex $item 0] connect $root
    }
    puts "$prefix: [llength $iterms] pins, $count buffers in $level levels"
}

# the few gates that take the enable inverted get one inverter at their centre, and a tree behind it
build_tree $scan_root $sinks(0) scan_en
if {[llength $sinks(1)]} {
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_2] scan_en_inv]
    set inverted [odb::dbNet_create $block scan_en_n]
    [$inverter findITerm A] connect $scan_root
    [$inverter findITerm Y] connect $inverted
    set x 0
    set y 0
    foreach iterm $sinks(1) {
        lassign [centre [$iterm getInst]] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    $inverter setLocation [expr {int($x / [llength $sinks(1)])}] [expr {int($y / [llength $sinks(1)])}]
    $inverter setPlacementStatus PLACED
    build_tree $inverted $sinks(1) scan_en_n
}
puts "scan enable: [llength $replaced] repair cells replaced"

# the capture registers get a tree of their own below the sample clock multiplexer; as leaves of its tree they were
# clocked about 0.6 ns before the FIFO registers behind their clock gates, which sign-off holds to 0.5 ns of the mean
set sample_clock [[$sample_mux findITerm X] getNet]
set capture_clock_pins {}
foreach iterm [$sample_clock getITerms] {
    if {[$iterm isInputSignal] && [string match *u_sample_capture.* [[$iterm getInst] getName]]} {
        lappend capture_clock_pins $iterm
    }
}
if {![llength $capture_clock_pins]} {
    error "no capture register on the sample clock multiplexer's output"
}
set capture_root [odb::dbInst_create $block [$db findMaster $capture_delay_cell] sample_capture_clock_root]
set capture_clock [odb::dbNet_create $block sample_capture_clock]
$capture_clock setSigType CLOCK
[$capture_root findITerm A] connect $sample_clock
[$capture_root findITerm X] connect $capture_clock
foreach iterm $capture_clock_pins {
    $iterm disconnect
    $iterm connect $capture_clock
}
$capture_root setLocation [[$sample_mux getBBox] xMin] [expr {[[$sample_mux getBBox] yMin] - [[$capture_root getMaster] getHeight]}]
$capture_root setPlacementStatus PLACED
puts "sample capture clock: [llength $capture_clock_pins] registers"

source $flow_dir/connect.tcl
detailed_placement

# memory clock pins leave the tree builder and join the register tree after it, since it would give
# them a tree of their own with its own latency
set memory_clocks {}
foreach inst [$block getInsts] {
    if {[lsearch $sram_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    foreach pin {A_CLK B_CLK CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set registers {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
                lappend registers [$load getInst]
            }
        }
        lappend memory_clocks [list $iterm $net $registers]
        $iterm disconnect
    }
}

# a tree from each clock pad, each clock multiplexer and each clock gate, so that the sample and host trees
# start at their multiplexers rather than hanging below the core tree through the test path
set tree_roots {}
set front {}
foreach pad {u_pad_clk_core u_pad_clk_sample u_pad_clk_host} {
    lappend front [[[find_one $pad] findITerm p2c] getNet]
}
lappend front $capture_clock
while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {$net in $tree_roots} {
        continue
    }
    lappend tree_roots $net
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ([string match sg13g2_*lgcp* $master] || [string match sg13g2_mux2* $master])} {
            foreach term [[$iterm getInst] getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    lappend front [$term getNet]
                }
            }
        }
    }
}
puts "clock tree roots: [join [lmap net $tree_roots {$net getName}]]"

# leaves held to the fanout limit
set_cts_config -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
clock_tree_synthesis -clk_nets [lmap net $tree_roots {$net getName}] -max_skew $cts_max_skew \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter

# The tree builder hangs the capture tree's root on a leaf of the sample tree, so the capture registers came
# out up to 0.23 ns after the rest of the domain, which no delay cell can take back. The root is moved to the
# multiplexer's output, ahead of the sample tree, and the delay cells below then bring it to the domain's mean.
set capture_input [$capture_root findITerm A]
set mux_output [[$sample_mux findITerm X] getNet]
if {[$capture_input getNet] ne $mux_output} {
    set leaf [$capture_input getNet]
    $capture_input disconnect
    $capture_input connect $mux_output
    puts "sample capture clock: root moved from [$leaf getName] to [$mux_output getName]"

    # tree buffers left driving nothing are removed
    while {$leaf ne $mux_output} {
        set loads 0
        foreach term [$leaf getITerms] {
            if {[$term isInputSignal]} {
                incr loads
            }
        }
        if {$loads} {
            break
        }
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set inst [$driver getInst]
        set above [[$inst findITerm A] getNet]
        puts "sample capture clock: [$inst getName] removed, it drove nothing"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $leaf
        set leaf $above
    }
}

# each memory clock pin on the leaf of its nearest register with room under the fanout limit, or else on the nearest
# net above the nearest register's leaf of the same polarity with room, since the tree is partly built from
# inverters. A memory's two clock pins can fill one leaf, and the second pin then takes the next register's leaf
# rather than a net near the root, whose wire would reach across the core.
foreach entry $memory_clocks {
    lassign $entry iterm root registers
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
        lassign [centre [$iterm getInst]] pin_x pin_y
    }
    set by_distance {}
    foreach register $registers {
        lassign [centre $register] x y
        lappend by_distance [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $register]
    }
    set by_distance [lsort -integer -index 0 $by_distance]
    set nearest [lindex $by_distance 0 1]
    set target $root
    set leaf_found 0
    foreach pair [lrange $by_distance 0 [expr {$memory_leaf_candidates - 1}]] {
        set net [[[lindex $pair 1] findITerm CLK] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] <= $cts_cluster_size} {
            set target $net
            set leaf_found 1
            break
        }
    }
    if {!$leaf_found && $nearest ne ""} {
        set net [[$nearest findITerm CLK] getNet]
        set inverted 0
        while {$net ne "NULL"} {
            if {!$inverted && [llength [$net getITerms]] <= $cts_cluster_size} {
                set target $net
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set driver_inst [$driver getInst]
            set inverted [expr {$inverted ^ [string match sg13g2_inv_* [[$driver_inst getMaster] getName]]}]
            set net NULL
            foreach term [$driver_inst getITerms] {
                if {[$term isInputSignal]} {
                    set net [$term getNet]
                }
            }
        }
    }
    $iterm connect $target

    # the leaf now reaches across to the memory's pin edge, so its driver takes the strongest size of its kind
    set driver [$target getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(sg13g2_(inv|buf))_\d+$} [[[$driver getInst] getMaster] getName] -> family]} {
        [$driver getInst] swapMaster [$db findMaster ${family}_$memory_clock_drive]
    }
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$target getName]"
}

# constraints again with the tree built, then setup and hold
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# capture registers against the rest of the sample domain, with delay cells at the root of their tree if early
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set capture_pins {}
set other_pins {}
foreach pin [all_registers -clock_pins -clock clk_sample] {
    set name [get_full_name $pin]
    if {[string match *u_sample_capture.* $name]} {
        lappend capture_pins $pin
    } elseif {![string match scan_lockup* $name]} {
        lappend other_pins $pin
    }
}
set delays 0
while 1 {
    set capture_mean [mean_arrival $capture_pins]
    set other_mean [mean_arrival $other_pins]
    puts [format "sample capture clock: %d delay cells, capture registers at %.3f ns, the others at %.3f ns" $delays $capture_mean $other_mean]
    if {$capture_mean > $other_mean + $capture_balance_tolerance} {
        error "the capture registers are clocked [format %.3f [expr {$capture_mean - $other_mean}]] ns after the sample domain"
    }
    if {$capture_mean >= $other_mean - $capture_balance_tolerance} {
        break
    }
    if {$delays >= $capture_delay_limit} {
        error "the capture registers stay [format %.3f [expr {$other_mean - $capture_mean}]] ns early after $delays delay cells"
    }
    lassign [centre $capture_root] x y
    insert_buffer -buffer_cell $capture_delay_cell -net [get_nets sample_capture_clock] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name sample_capture_delay
    incr delays
    estimate_parasitics -placement
}
if {$delays} {
    source $flow_dir/connect.tcl
    set_dont_touch [get_cells sample_capture_delay*]
}

# The tree builder hangs each clock multiplexer's test input on a leaf of the core tree, which clocked the sample
# and host domains about 0.8 ns later in the test modes than in normal operation. In the test modes every domain
# runs on clk_core, so the test input is taken off its leaf and tapped from the branch above it, where its domain's
# registers come out at the core registers' mean arrival or as near it as the tree allows. The pad's own net is
# left out, since its load would delay the whole core tree.
set core_root [[[find_one u_pad_clk_core] findITerm p2c] getNet]
set clock_muxes [list $sample_mux [find_one *u_host_clk_mux.u_cell]]
set branch_start {}
foreach mux $clock_muxes {
    set iterm [$mux findITerm A1]
    set net [$iterm getNet]
    $iterm disconnect
    set pruned 0
    while {$net ne $core_root && [llength [$net getITerms]] == 1} {
        set driver [[$net getFirstOutput] getInst]
        set up NULL
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} {
                set up [$term getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr pruned
        set net $up
    }
    dict set branch_start [$mux getName] $net
    puts "[$mux getName]: test input off the core tree, $pruned cells of its leaf removed"
}

set parent [dict create $core_root ""]
set inverted [dict create $core_root 0]
set front [list $core_root]
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || !([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])} {
                continue
            }
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL" && ![dict exists $parent [$term getNet]]} {
                    dict set parent [$term getNet] $net
                    dict set inverted [$term getNet] [expr {[dict get $inverted $net] ^ [string match sg13g2_inv_* $master]}]
                    lappend next [$term getNet]
                }
            }
        }
    }
    set front $next
}

proc nearest_pin {net x y} {
    set best -1
    set found {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] placed pin_x pin_y
        if {!$placed} {
            lassign [centre [$iterm getInst]] pin_x pin_y
        }
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
            set found [list $pin_x $pin_y $distance]
        }
    }
    return $found
}

# a tap cell from a net of the core tree to a test input, beside the net's pin nearest the multiplexer; an inverted
# net takes an inverter. Gives the test input's arrival.
proc tap_test_input {mux tap_net net tap_name} {
    global db block inverted test_tap_cells
    set old [$block findInst $tap_name]
    if {$old ne "NULL"} {
        odb::dbInst_destroy $old
    }
    set inverting [dict get $inverted $net]
    set tap [odb::dbInst_create $block [$db findMaster [lindex $test_tap_cells $inverting]] $tap_name]
    [$tap findITerm A] connect $net
    [$tap findITerm [expr {$inverting ? "Y" : "X"}]] connect $tap_net
    lassign [centre $mux] mux_x mux_y
    lassign [nearest_pin $net $mux_x $mux_y] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    estimate_parasitics -placement
    return [get_property [get_pins [$mux getName]/A1] arrival_max_rise]
}

# the core mean is taken with every test input off the tree, since the register query also follows a connected test input
set core_mean [mean_arrival [all_registers -clock_pins -clock clk_core]]
foreach mux $clock_muxes {
    set name [$mux getName]
    set prefix [string range [lindex [split $name .] end-1] 2 end]
    lassign [centre $mux] mux_x mux_y
    set functional [get_property [get_pins $name/A0] arrival_max_rise]
    set domain [get_name [get_property [get_pins $name/A0] clocks]]
    set domain_mean [mean_arrival [all_registers -clock_pins -clock $domain]]
    set target [expr {$functional + $core_mean - $domain_mean}]

    set branch {}
    for {set net [dict get $branch_start $name]} {$net ne $core_root} {set net [dict get $parent $net]} {
        if {[llength [$net getITerms]] <= $cts_cluster_size} {
            lappend branch $net
        }
    }

    set tap_net [odb::dbNet_create $block ${prefix}_test_clock]
    $tap_net setSigType CLOCK
    [$mux findITerm A1] connect $tap_net
    set best {}
    foreach net $branch {
        set test [tap_test_input $mux $tap_net $net ${prefix}_test_tap]
        puts [format "%s: test input at %.3f ns from %s, target %.3f ns" $name $test [$net getName] $target]
        if {![llength $best] || abs($test - $target) < [lindex $best 1]} {
            set best [list $net [expr {abs($test - $target)}]]
        }
        if {$test <= $target + $test_clock_tolerance} {
            break
        }
    }
    if {[lindex $best 0] ne $net} {
        set test [tap_test_input $mux $tap_net [lindex $best 0] ${prefix}_test_tap]
    }
    if {$test > max($target, $functional) + $test_clock_tolerance} {
        error "$name: the test input comes [format %.3f [expr {$test - $functional}]] ns after the functional one"
    }
    source $flow_dir/connect.tcl

    set delays 0
    while {$test < $target - $test_clock_tolerance} {
        if {$delays >= $capture_delay_limit} {
            error "$name: the test input stays [format %.3f [expr {$target - $test}]] ns early after $delays delay cells"
        }
        insert_buffer -buffer_cell $capture_delay_cell -net [get_nets [$tap_net getName]] \
            -location [list [expr {$mux_x / 1000.0}] [expr {$mux_y / 1000.0}]] -buffer_name ${prefix}_test_delay
        incr delays
        estimate_parasitics -placement
        set test [get_property [get_pins $name/A1] arrival_max_rise]
    }
    source $flow_dir/connect.tcl
    set_dont_touch [get_cells ${prefix}_test_*]
    puts [format "%s: test input at %.3f ns with %d delay cells, functional input at %.3f ns, %s registers at %.3f ns in\
        normal operation and about %.3f ns in the test modes against %.3f ns for clk_core" $name $test $delays $functional \
        $domain $domain_mean [expr {$domain_mean + $test - $functional}] $core_mean]
}

report_clock_skew
write_slack_report cts_before_repair

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "$open_supplies supply pins on no net"
}

write_db $build_dir/5_2_cts.odb
write_def $build_dir/5_2_cts.def

estimate_parasitics -placement
report_cts -out_file $build_dir/cts.rpt
report_clock_skew
write_slack_report cts_timing
write_port_report cts_ports
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 3 > $build_dir/cts_hold_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 3 > $build_dir/cts_setup_paths.rpt
