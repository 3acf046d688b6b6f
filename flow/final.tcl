set hold_corner fast
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/6_1_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set block [ord::get_db_block]

# plain fill in the rows that are left
filler_placement $fill_masters
source $flow_dir/connect.tcl
check_placement -verbose

# the router's own check, antennas and wiring on the filled layout
detailed_route -check_only -output_drc $build_dir/final_drc.rpt
set drc 0
if {[file exists $build_dir/final_drc.rpt]} {
    set drc [regexp -all {violation type} [read [open $build_dir/final_drc.rpt]]]
}
set antennas [check_antennas -report_file $build_dir/final_antennas.rpt]
set wiring [check_wiring]

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_masters $decap_masters] $build_dir/final.v

# the 68 chip ports end on their pads' bond pins without metal of their own, which extraction counts as opens
extract_parasitics -ext_model_file $rules -allow_connection_faults
write_spef $build_dir/final.spef
report_design_area

set record [open $build_dir/final_checks.rpt w]
puts $record "router_violations $drc"
puts $record "antenna_violations $antennas"
puts $record "wiring_faults $wiring"
close $record
