set hold_corner fast
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

# one mode in a session of its own, from its own constraints, since a mode that a session adds later
# gets no scene of its own and is timed on the first mode's
set mode $::env(TIMING_MODE)
set stage $::env(TIMING_STAGE)
read_db $build_dir/$::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc [mode_sdc $::env(SDC_FILE) $mode]
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules -for_timing

report_clock_skew
write_slack_report ${stage}_timing_$mode $mode
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/${stage}_limits_$mode.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 3 > $build_dir/${stage}_setup_paths_$mode.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 3 > $build_dir/${stage}_hold_paths_$mode.rpt
