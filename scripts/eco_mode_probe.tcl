set hold_corner fast
source [file join [file dirname [info script]] .. flow setup.tcl]

# one mode alone, or the modes in the order of the ECO stage: one session a mode as the stage runs them
# (sessions), or every mode in one session (single) as the stage once ran them
set session [expr {[info exists ::env(PROBE_SESSION)] ? $::env(PROBE_SESSION) : "sequence"}]
set sequence_kind [expr {[info exists ::env(PROBE_SEQUENCE)] ? $::env(PROBE_SEQUENCE) : "sessions"}]
set probe_dir [expr {[info exists ::env(PROBE_DIR)] ? $::env(PROBE_DIR) : "build/eco_mode_probe"}]
set database [expr {[info exists ::env(PROBE_DB)] ? $::env(PROBE_DB) : "$build_dir/6_route.odb"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/uwbrx_func.sdc"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
foreach path [list $database $sdc_file $rules $flow_home/platforms/ihp-sg13g2/setRC.tcl] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}
set steps [concat func $test_modes]
if {$session ne "sequence"} {
    set mode $session
} elseif {$sequence_kind eq "single"} {
    set mode func
} elseif {$sequence_kind eq "sessions"} {
    set mode $::env(PROBE_MODE)
    set output $::env(PROBE_OUTPUT)
    if {$mode ni $steps} {
        error "no ECO session for mode $mode"
    }
} else {
    error "no sequence $sequence_kind"
}
if {![file readable [mode_sdc $sdc_file $mode]]} {
    error "no constraints for mode $mode"
}
file mkdir $probe_dir
set report [open $probe_dir/$session.rpt [expr {$session eq "sequence" && $mode ne "func" ? "a" : "w"}]]

# constraints of the command mode, the scenes of every mode, and the timing of every scene
proc record {step} {
    global report test_hold_margin memory_cells
    set lines {}
    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks [get_name $clock]/[format %.3f [get_property $clock period]]
    }
    set cases {}
    foreach port {test_mode scan_en} {
        lappend cases $port [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    }
    lappend lines "constraints $step clocks [join [lsort $clocks] ,] $cases"

    set owners {}
    foreach mode [get_modes] {
        set scenes {}
        foreach scene [get_scenes -modes [get_name $mode]] {
            lappend scenes [get_name $scene]
        }
        lappend owners "[get_name $mode]:[expr {[llength $scenes] ? [join $scenes ,] : "none"}]"
    }
    lappend lines "modes $step command [sta::cmd_mode_name] scenes [join $owners { }]"

    report_worst_slack -min -digits 4
    foreach scene [get_scenes] {
        set name [get_name $scene]
        set setup [lindex [find_timing_paths -path_delay max -scenes $name -group_path_count 1 -sort_by_slack] 0]
        set hold [find_timing_paths -path_delay min -scenes $name -group_path_count 1000000 -endpoint_path_count 1 \
            -sort_by_slack]
        if {$setup eq "" || [llength $hold] == 0} {
            error "no path timed in scene $name after $step"
        }

        # shift and capture differ in scan_en alone and share their worst hold paths, so the memory endpoints
        # tell them apart: scan_en holds every memory enable low in shift, which turns the memories' checks off
        set below 0
        set memory_count 0
        set memory_worst none
        foreach path $hold {
            set slack [get_property $path slack]
            if {$slack < $test_hold_margin} {
                incr below
            }
            set endpoint [get_full_name [get_property $path endpoint]]
            if {[info exists memory_cells([string range $endpoint 0 [string last / $endpoint]-1])]} {
                incr memory_count
                if {$memory_worst eq "none" || $slack < $memory_worst} {
                    set memory_worst $slack
                }
            }
        }
        set worst [lindex $hold 0]
        if {$memory_worst ne "none"} {
            set memory_worst [format %.4f $memory_worst]
        }
        lappend lines [format "timing %s %s setup_wns %.4f hold_wns %.4f hold_endpoint %s hold_endpoints %d below_margin %d memory_endpoints %d memory_hold_wns %s" \
            $step $name [get_property $setup slack] [get_property $worst slack] \
            [get_full_name [get_property $worst endpoint]] [llength $hold] $below $memory_count $memory_worst]
    }
    foreach line $lines {
        puts $line
        puts $report $line
    }
    flush $report
}

# reports of the sessions
proc read_lines {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}

proc step_figures {lines step kind} {
    set figures {}
    foreach line $lines {
        if {![regexp {^(constraints|modes|timing) (\S+) (.+)$} $line -> line_kind line_step rest]} {
            error "unreadable line: $line"
        }
        if {$line_kind eq $kind && $line_step eq $step} {
            lappend figures $rest
        }
    }
    if {[llength $figures] == 0} {
        error "no $kind line for $step"
    }
    return $figures
}

read_db $database
set ::clock_tree_built 1

# memory instances
foreach master $sram_masters {
    foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
        set memory_cells([get_full_name $cell]) 1
    }
}
if {[array size memory_cells] == 0} {
    error "no memory in $database"
}

read_sdc [mode_sdc $sdc_file $mode]
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl
extract_parasitics -ext_model_file $rules -for_timing
record $mode

# the ECO stage's other sessions go on from this session's database, as a test mode without repair does
if {$session eq "sequence" && $sequence_kind eq "sessions"} {
    write_db $output
}

# the old stage's test modes, set in the session after the functional mode, with no repair between them
if {$session eq "sequence" && $sequence_kind eq "single"} {
    foreach mode $test_modes {
        set_mode $mode
        read_sdc [mode_sdc $sdc_file $mode]
        set_propagated_clock [all_clocks]
        record $mode
    }
}
if {$session ne "sequence" || $mode ne [lindex $steps end]} {
    close $report
    exit 0
}

# each step against the sessions of one mode alone
close $report
set sequence [read_lines $probe_dir/sequence.rpt]
set report [open $probe_dir/sequence.rpt a]
foreach step $steps {
    set alone($step) [read_lines $probe_dir/$step.rpt]
}
foreach step $steps {
    foreach kind {constraints timing} {
        set matches {}
        foreach mode $steps {
            if {[step_figures $sequence $step $kind] eq [step_figures $alone($mode) $mode $kind]} {
                lappend matches $mode
            }
        }
        set found($kind) [expr {[llength $matches] ? [join $matches ,] : "none"}]
    }
    set line "result $step constraints_read $found(constraints) timing_of $found(timing)"
    puts $line
    puts $report $line
}
close $report
