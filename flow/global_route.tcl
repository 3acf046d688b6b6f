set hold_corner fast
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

read_db $build_dir/5_2_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl
set_dont_use {sg13g2_IOPad* sg13g2_df* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# signals on Metal2 to Metal5, Metal1 for pin access alone; the top metals carry the grid
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# the router writes a congestion report only where edges overflow, so old reports go first
file delete -force $build_dir/congestion.rpt $build_dir/congestion_repaired.rpt
global_route -congestion_report_file $build_dir/congestion.rpt -congestion_iterations 100 -verbose

# setup and hold on the global routes, then the touched nets routed again
estimate_parasitics -global_routing
write_slack_report global_route_before_repair
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/congestion_repaired.rpt

# antenna diodes on the global routes
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
source $flow_dir/connect.tcl
check_placement -verbose
set antennas [check_antennas -report_file $build_dir/global_route_antennas.rpt]
puts "antenna violations after repair: $antennas"

# overflowed gcell edges of the first route and of the repaired one, for the run records
set record [open $build_dir/global_route_checks.rpt w]
foreach {name file} {overflow_edges congestion.rpt overflow_edges_repaired congestion_repaired.rpt} {
    set count 0
    if {[file exists $build_dir/$file]} {
        set count [regexp -all {violation type} [read [open $build_dir/$file]]]
    }
    puts $record "$name $count"
}
close $record
puts [read [open $build_dir/global_route_checks.rpt]]

write_db $build_dir/5_3_global_route.odb
write_def $build_dir/5_3_global_route.def

estimate_parasitics -global_routing
report_clock_skew
write_slack_report global_route_timing
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 3 > $build_dir/global_route_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 3 > $build_dir/global_route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/global_route_limits.rpt
