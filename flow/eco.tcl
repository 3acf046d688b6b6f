set hold_corner fast
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

# one mode a session, each on the database of the session before, because a mode that set_mode adds later
# in a session gets no scene of its own and its repair is timed on the scenes of the mode before
set mode $::env(ECO_MODE)
if {$mode ne "func" && $mode ni $test_modes} {
    error "no ECO session for mode $mode"
}
set output $build_dir/$::env(ECO_OUTPUT)
read_db $build_dir/$::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc [mode_sdc $::env(SDC_FILE) $mode]
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl
set_dont_use {sg13g2_IOPad* sg13g2_df* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set block [ord::get_db_block]

# what is left on the extracted routes
extract_parasitics -ext_model_file $rules -for_timing
write_slack_report eco_before_$mode $mode
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/eco_limits_before_$mode.rpt

# a test mode whose hold keeps its margin leaves the database as it was
set hold_slack [worst_slack -min]
if {$mode ne "func" && $hold_slack >= $test_hold_margin} {
    puts [format "%s hold slack %.3f ns meets the margin of %.3f ns, no repair" $mode $hold_slack $test_hold_margin]
    write_db $output
    write_def [file rootname $output].def
    exit
}

set antennas_before [check_antennas]

# one round: repairs inside an incremental route, with the cells that stay locked while the new and resized
# cells are legalized, then the touched nets routed again
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend standing [list $inst [[$inst getMaster] getName]]
    }
}
global_route -start_incremental

if {$mode eq "func"} {
    # the scan enable pad drives the first level of its tree, and its pin's slew
    # went over the limit: a strong buffer just inside the core beside the pad
    # takes that load, so that the pad drives one short wire
    set scan_pad [$block findInst u_pad_scan_en]
    set scan_pad_net [[$scan_pad findITerm p2c] getNet]
    set pad_box [$scan_pad getBBox]
    set core_box [$block getCoreArea]
    set micron [$block getDbUnitsPerMicron]
    set buffer_x [expr {([$core_box xMin] + 10.0 * $micron) / $micron}]
    set buffer_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2.0 / $micron}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$scan_pad_net getName] -location [list $buffer_x $buffer_y] \
        -buffer_name eco_scan_en_buffer -net_name eco_scan_en_tree

    repair_design
    repair_timing -setup -skip_cell_moves
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
} else {
    # hold in shift and capture, where every domain runs on clk_core and the sample and host trees, which
    # start behind their clock multiplexers, reach their registers over a nanosecond after the core tree
    repair_timing -hold -hold_margin $test_hold_margin -hold_missed_only -skip_cell_moves
}

foreach entry $standing {
    lassign $entry inst master
    if {[[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach entry $standing {
    [lindex $entry 0] setPlacementStatus PLACED
}
source $flow_dir/connect.tcl
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc_$mode.rpt -verbose 1

# antennas that the new wires broke, once more through the router
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
    source $flow_dir/connect.tcl
    detailed_route -output_drc $build_dir/eco_drc_$mode.rpt -verbose 1
    set antennas [check_antennas -report_file $build_dir/eco_antennas_$mode.rpt]
}
puts "antenna violations: $antennas_before before the round, $antennas after"
check_placement -verbose

write_db $output
write_def [file rootname $output].def
