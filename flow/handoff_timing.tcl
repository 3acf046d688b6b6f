set view_corner $::env(VIEW_CORNER)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname $flow_dir] scripts clock_latency.tcl]

set mode $::env(TIMING_MODE)
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

set report [open $::env(TIMING_REPORT) w]
puts $report "Timing of uwbrx_chip in mode $mode at the $view_corner corner"
puts $report "run $::env(RUN_NAME), commit $::env(RUN_COMMIT), layout $build_dir/final.odb"
puts $report "constraints $::env(TIMING_SDC), parasitics [file tail $::env(TIMING_SPEF)], clocks propagated"
foreach lib [list $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib $pdk/sg13g2_io/lib/sg13g2_io_$pads.lib] {
    set channel [open $lib]
    set revision unknown
    regexp {revision\s*:\s*"\$Revision:\s*([^ $]+)} [read $channel 4000] -> revision
    close $channel
    puts $report "Liberty [file tail $lib], revision $revision"
}
puts $report "Liberty of the SRAMs at $memories"

proc worst_path {args} {
    set worst {}
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc slack_text {path} {
    if {$path eq {}} {
        return "-"
    }
    format %+.3f [get_property $path slack]
}

proc path_text {path} {
    if {$path eq {}} {
        return ""
    }
    return "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

proc report_text {args} {
    sta::redirect_string_begin
    report_checks {*}$args
    sta::redirect_string_end
}

# worst slack of each path group
puts $report "\nWorst slack of each path group (setup includes recovery, hold includes removal)\n"
puts $report [format "%-14s %9s %9s %9s  %s" group "setup ns" "hold ns" "failing" "worst setup path"]
set checked 0
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
        continue
    }
    set setup [worst_path -path_group [list $group] -path_delay max]
    set hold [worst_path -path_group [list $group] -path_delay min]
    if {$setup eq {} && $hold eq {}} {
        continue
    }
    set failing 0
    foreach delay {max min} {
        incr failing [llength [find_timing_paths -path_group [list $group] -path_delay $delay -slack_max -1e-6 \
            -group_path_count 1000000 -endpoint_path_count 1]]
    }
    puts $report [format "%-14s %9s %9s %9d  %s" $group [slack_text $setup] [slack_text $hold] $failing [path_text $setup]]
    incr checked
}
if {$checked == 0} {
    error "no path group has a timed path in mode $mode"
}
puts $report [format "%-14s %9s %9s" all [slack_text [worst_path -path_delay max]] [slack_text [worst_path -path_delay min]]]

# port budgets as the constraints give them; each group's worst path below shows the external delay
set port_groups [dict get {
    func {
        "sample bus" from {sample_i[*] sample_q[*] sample_valid}
        "host inputs" from {host_rx_data[*] host_rx_valid host_tx_ready}
        "host outputs" to {host_rx_ready host_tx_data[*] host_tx_valid irq}
        "status, fe_ctrl" to {status[*] fe_ctrl[*]}
        "time_sync, resets" from {time_sync rst_core_n rst_sample_n rst_host_n}
    }
    shift {
        "tester inputs" from {rst_core_n rst_sample_n rst_host_n time_sync sample_i[*] sample_q[*] sample_valid
            host_rx_data[*] host_rx_valid host_tx_ready}
        "outputs" to {host_rx_ready host_tx_data[*] host_tx_valid irq status[*] fe_ctrl[*]}
    }
    capture {
        "tester inputs" from {rst_core_n rst_sample_n rst_host_n time_sync sample_i[*] sample_q[*] sample_valid
            host_rx_data[*] host_rx_valid host_tx_ready}
        "outputs" to {host_rx_ready host_tx_data[*] host_tx_valid irq status[*] fe_ctrl[*]}
    }
} $mode]

puts $report "\nWorst slack of each port group, by the clock at the far end\n"
puts $report [format "%-18s %-11s %5s %9s %9s  %s" "port group" clock ports "setup ns" "hold ns" "worst setup path"]
set port_paths ""
foreach {name side patterns} $port_groups {
    set ports [get_ports $patterns]
    set far [expr {$side eq "from" ? "-to" : "-from"}]
    set timed 0
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set setup [worst_path -$side $ports $far [get_clocks $clock] -path_delay max]
        set hold [worst_path -$side $ports $far [get_clocks $clock] -path_delay min]
        if {$setup eq {} && $hold eq {}} {
            continue
        }
        puts $report [format "%-18s %-11s %5d %9s %9s  %s" $name $clock [llength $ports] [slack_text $setup] \
            [slack_text $hold] [path_text $setup]]
        incr timed
    }
    if {$timed == 0} {
        error "no timed path $side the $name ports in mode $mode"
    }
    foreach delay {max min} {
        append port_paths "\n$name, [expr {$delay eq "max" ? "setup" : "hold"}]\n"
        append port_paths [report_text -$side $ports -path_delay $delay -format full -fields {slew cap} -digits 3]
    }
}

# worst paths of each group, with the clock paths laid out
puts $report "\nWorst setup path of each path group\n"
puts $report [report_text -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3]
puts $report "\nWorst hold path of each path group\n"
puts $report [report_text -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 3]
puts $report "\nWorst path of each port group\n$port_paths"

# insertion delay and skew, once slack is written, because the latencies are taken without derates
set latencies [clock_pin_latencies]
puts $report "\nClock insertion delay and skew at the flops, without the derates\n"
puts $report [format "%-11s %6s %8s %8s %8s %8s" clock flops "min ns" "mean ns" "max ns" "skew ns"]
foreach clock [lsort [dict keys $latencies]] {
    lassign [latency_spread [flop_latencies $latencies $clock]] count least mean greatest
    puts $report [format "%-11s %6d %8.3f %8.3f %8.3f %8.3f" $clock $count $least $mean $greatest [expr {$greatest - $least}]]
}
close $report
