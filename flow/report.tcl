# slack of each clock at each corner, written as report_name.rpt in the build folder; a line starts
# with the mode's name where one is given
proc write_slack_report {report_name {mode ""}} {
    global build_dir
    set report [open $build_dir/$report_name.rpt w]
    set clocks {}
    foreach clock {clk_core clk_sample clk_host} {
        if {[llength [get_clocks -quiet $clock]] > 0} {
            lappend clocks $clock
        }
    }
    foreach corner [expr {[llength [sta::corners]] > 1 ? {slow fast} : {slow}}] {
        foreach clock $clocks {
            set line [string trim "$mode $corner $clock"]
            foreach {check kind} {max setup min hold} {
                set paths [find_timing_paths -path_group $clock -path_delay $check -group_path_count 1000 -corner $corner]
                set worst none
                set total 0.0
                foreach path $paths {
                    set slack [get_property $path slack]
                    if {$worst eq "none" || $slack < $worst} {
                        set worst $slack
                    }
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                    }
                }
                append line [format " %s_wns %s %s_tns %.3f" $kind $worst $kind $total]
            }
            puts $report $line
        }
    }
    close $report
    puts [read [open $build_dir/$report_name.rpt]]
}

# worst slack of the port budgets, through the clock trees where they are built: paths from the sample
# and host inputs and to the host outputs, at each corner, written as report_name.rpt
proc write_port_report {report_name} {
    global build_dir
    set report [open $build_dir/$report_name.rpt w]
    set groups [list \
        sample_in [list -from [get_ports sample_*]] \
        host_in [list -from [get_ports {host_rx_data* host_rx_valid host_tx_ready}]] \
        host_out [list -to [get_ports {host_rx_ready host_tx_data* host_tx_valid irq}]]]
    foreach corner [expr {[llength [sta::corners]] > 1 ? {slow fast} : {slow}}] {
        foreach {name selection} $groups {
            set line "$corner $name"
            foreach {check kind} {max setup min hold} {
                set paths [find_timing_paths {*}$selection -path_delay $check -group_path_count 1 -corner $corner]
                if {[llength $paths] == 0} {
                    error "no $kind path for the port group $name at $corner"
                }
                append line [format " %s_wns %.3f" $kind [get_property [lindex $paths 0] slack]]
            }
            puts $report $line
        }
    }
    close $report
    puts [read [open $build_dir/$report_name.rpt]]
}
