set hold_corner fast
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

read_db $build_dir/5_3_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl
set_dont_use {sg13g2_IOPad* sg13g2_df* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]

# detailed routing starts only from a global route that met setup within a share of the period; an
# overflowed global route has already stopped the stage before
estimate_parasitics -global_routing
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -corner $corner] {
        set slack [get_property $path slack]
        if {$slack < -$route_setup_limit} {
            error "setup misses by $slack ns at the $corner corner on the global routes, more than $route_setup_limit ns"
        }
    }
}

proc cell_areas {} {
    set cells 0.0
    set decap 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[string match sg13g2_decap_* [$master getName]]} {
            set decap [expr {$decap + $area}]
        } elseif {[string match CORE* [$master getType]] && ![string match sg13g2_fill_* [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $decap]
}

# decap in free row sites where the drop is largest, sized as a share of the cell area; the cells' area
# stands in for their capacitance, because the share is what the target counts
lassign [cell_areas] cell_area decap_area
analyze_power_grid -net VDD
set decap_cells {}
foreach master $decap_masters {
    set lib_master [[ord::get_db] findMaster $master]
    lappend decap_cells $master [expr {[ord::dbu_to_microns [$lib_master getWidth]] * [ord::dbu_to_microns [$lib_master getHeight]]}]
}
insert_decap -target_cap [expr {$decap_share * $cell_area}] -cells $decap_cells -net VDD
source $flow_dir/connect.tcl
lassign [cell_areas] cell_area decap_area
puts [format "decap %.0f um2, %.2f %% of %.0f um2 of placed cells" $decap_area [expr {100.0 * $decap_area / $cell_area}] $cell_area]
check_placement -verbose

detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build_dir/route_antennas.rpt]
puts "antenna violations after detailed routing: $antennas"

write_db $build_dir/6_route.odb
write_def $build_dir/6_route.def

extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules -for_timing
report_clock_skew
write_slack_report route_timing
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 3 > $build_dir/route_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 3 > $build_dir/route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route_limits.rpt
