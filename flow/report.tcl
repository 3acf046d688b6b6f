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
