source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/4_pdn.odb
read_sdc $::env(SDC_FILE)

source $flow_dir/rc.tcl

# no pads, plain flops or extra clock gates from the repairs
set_dont_use {sg13g2_IOPad* sg13g2_df* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# utilization over the L at the start of placement
set block [ord::get_db_block]
set notch [[lindex [$block getBlockages] 0] getBBox]
set core [$block getCoreArea]
set l_area [expr {double([$core dx]) * [$core dy] - double([$notch getDX]) * [$notch getDY]}]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + [$master getArea]}]
    } elseif {[string match CORE* [$master getType]]} {
        set cell_area [expr {$cell_area + [$master getArea]}]
    }
}
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
puts [format "start of placement: cells %.0f um2, macros %.0f um2, L %.0f um2, utilization %.2f %%" \
    [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$l_area / 1e6}] $start_utilization]

# first placement, then scan chains stitched by location
global_placement -density $place_density -timing_driven -skip_io
source $flow_dir/stitch.tcl

# one tie cell beside each tied pin, in place of buffer trees behind a shared one
# The revision register's tie cells stay as they are, because a metal revision moves a bit between the two
# cells of its pair, and the repair would replace the used one and delete the other.
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_revision.*g_bit.*u_(high|low)$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
repair_tie_fanout -separation 1 sg13g2_tielo/L_LO
repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI
source $flow_dir/connect.tcl

# slew, capacitance and fanout, scan enable tree included
estimate_parasitics -placement
repair_design

# drivers too weak for the wires between the units leave setup short before any clock tree exists,
# so they are sized and buffered here rather than after the tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# every supply pin on its net, new cells included
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} {
    error "[llength $open_supplies] supply pins on no net, such as [lindex $open_supplies 0]"
}

write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def

# reports at the slow corner
estimate_parasitics -placement
set report [open $build_dir/place_timing.rpt w]
puts $report [format "start_utilization_pct %.2f" $start_utilization]
foreach clock {clk_core clk_sample clk_host} {
    set ends [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    set setup_slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
    set ends [find_timing_paths -path_group $clock -path_delay min -group_path_count 1]
    set hold_slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
    puts $report "$clock setup_wns $setup_slack hold_wns $hold_slack"
}
close $report
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $build_dir/place_paths.rpt
check_setup -verbose > $build_dir/place_checks.rpt
report_design_area
