# usage: PATHS_DIR=dir PATHS_SDC=func.sdc PATHS_COUNT=1000 PATHS_CLOCKS=propagated|ideal
#        PATHS_PARASITICS=global_routing|placement|none (PATHS_DB=stage.odb | PATHS_NETLIST=netlist.v)
#        <router> -exit scripts/at_speed_paths.tcl
# the worst setup paths at the slow corner with the launching instance and net of each, and the netlist that
# they name, for scripts/at_speed_toggle.py
source [file join [file dirname [info script]] .. flow setup.tcl]

set out_dir $::env(PATHS_DIR)
set count $::env(PATHS_COUNT)
file mkdir $out_dir

set clocks $::env(PATHS_CLOCKS)
set parasitics $::env(PATHS_PARASITICS)
if {$clocks ni {propagated ideal} || $parasitics ni {global_routing placement none}} {
    error "PATHS_CLOCKS must be propagated or ideal, PATHS_PARASITICS global_routing, placement or none"
}

if {[info exists ::env(PATHS_DB)] && $::env(PATHS_DB) ne ""} {
    read_db $::env(PATHS_DB)
    set source $::env(PATHS_DB)
} else {
    read_verilog $::env(PATHS_NETLIST)
    link_design uwbrx_chip
    set source $::env(PATHS_NETLIST)
}
read_sdc $::env(PATHS_SDC)
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}
source $flow_dir/rc.tcl
if {$parasitics ne "none"} {
    estimate_parasitics -$parasitics
}

write_verilog $out_dir/netlist.v

# Recovery checks on the reset pins are left out, because a reset is released once and not at the pattern's rate.
set sta_recovery_removal_checks_enabled 0

# one path an endpoint, worst first over every clock
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set paths [lrange $paths 0 [expr {$count - 1}]]
if {[llength $paths] < $count} {
    error "only [llength $paths] setup paths, where $count were asked for"
}

set report [open $out_dir/paths.txt w]
puts $report "# source $source"
puts $report "# sdc $::env(PATHS_SDC)"
puts $report "# parasitics $parasitics, clocks $clocks"
puts $report "# rank slack_ns launch_kind launch_instance launch_master launch_pin launch_net endpoint"
set rank 0
foreach path $paths {
    incr rank
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set endpoint [get_full_name [get_property $path endpoint]]
    set start_name [get_full_name $start]
    if {[get_property $start is_port]} {
        set kind port
        set instance -
        set master -
        set pin $start_name
        set net [get_full_name [get_nets -of_objects $start]]
    } else {
        set cell [get_cells -of_objects $start]
        set instance [get_full_name $cell]
        set master [get_property $cell ref_name]
        set kind [expr {[string match RM_IHPSG13_* $master] ? "macro" : "register"}]
        set pin -
        set net -
        foreach point [get_property $path points] {
            set point_pin [get_property $point pin]
            if {[get_property $point_pin is_port]} {
                continue
            }
            if {[get_full_name [get_cells -of_objects $point_pin]] eq $instance
                    && [get_property $point_pin direction] eq "output"} {
                set pin $point_pin
                break
            }
        }
        if {$pin eq "-"} {
            error "path $rank from $start_name leaves its launching instance through no output pin"
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        set pin [get_full_name $pin]
    }
    puts $report [format "%d %.4f %s %s %s %s %s %s" $rank $slack $kind $instance $master $pin $net $endpoint]
}
close $report
puts "wrote $rank setup paths from $source ($parasitics parasitics) to $out_dir/paths.txt"
