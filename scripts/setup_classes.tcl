# usage: CLASS_DB=stage.odb CLASS_REPORT=file [CLASS_SLACK_MAX=ns] [CLASS_PARASITICS=global_routing|placement]
#   SDC_FILE=func.sdc <router> -exit scripts/setup_classes.tcl
source [file join [file dirname [info script]] .. flow setup.tcl]

set database $::env(CLASS_DB)
set report_file $::env(CLASS_REPORT)
set slack_max [expr {[info exists ::env(CLASS_SLACK_MAX)] ? $::env(CLASS_SLACK_MAX) : 0.5}]
set parasitics [expr {[info exists ::env(CLASS_PARASITICS)] ? $::env(CLASS_PARASITICS) : "global_routing"}]
foreach path [list $database $::env(SDC_FILE)] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}

read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $flow_dir/rc.tcl
estimate_parasitics -$parasitics

# classes in the order they are tried; the first whose rule matches takes the endpoint
set classes {
    crossing   "crossings and asynchronous inputs"
    code       "code registers into the matched filter"
    rmw        "accumulator read-modify-write from SRAM outputs"
    leading    "leading edge's magnitude sum"
    trees      "matched-filter trees"
    loop       "delay-locked loop"
    rest       "the rest"
}

proc instance_of {name} {
    set slash [string last / $name]
    return [expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}]
}

proc is_sram {instance} {
    global sram_masters
    if {$instance eq ""} {
        return 0
    }
    set inst [[ord::get_db_block] findInst $instance]
    return [expr {$inst ne "NULL" && [[$inst getMaster] getName] in $sram_masters}]
}

proc class_of {start end start_clock end_clock} {
    set start_instance [instance_of $start]
    if {$start_clock ne $end_clock} {
        return crossing
    }
    if {[string match u_core.u_config_regs.code_* $start_instance] && [string match u_core.u_matched_filter.* $end]} {
        return code
    }
    if {[is_sram $start_instance] && [string match u_core.u_accumulator.* $start_instance]
            && [string match u_core.u_accumulator.* $end]} {
        return rmw
    }
    if {[string match u_core.u_leading_edge.* $end]} {
        return leading
    }
    if {[string match u_core.u_matched_filter.* $end]} {
        return trees
    }
    if {[string match u_core.u_dll.* $start_instance] || [string match u_core.u_dll.* $end]
            || [string match u_core.u_despreader.track_* $end]} {
        return loop
    }
    return rest
}

proc clock_name {clock} {
    return [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
}

# cells that the data passes, the launching register or port left out
proc path_cells {path start_instance} {
    set cells 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && [instance_of [get_full_name $pin]] ne $start_instance} {
            incr cells
        }
    }
    return $cells
}

# the worst path to each endpoint of the slow corner up to the slack bound
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_max]
if {[llength $paths] == 0} {
    error "no setup path at or below $slack_max ns"
}
foreach {class title} $classes {
    dict set summary $class [dict create failing 0 tns 0.0 near 0 worst {}]
}
set rows {}
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class [class_of $start $end [clock_name [get_property $path startpoint_clock]] \
        [clock_name [get_property $path endpoint_clock]]]
    set entry [dict get $summary $class]
    dict incr entry near
    if {$slack < 0} {
        dict incr entry failing
        dict set entry tns [expr {[dict get $entry tns] + $slack}]
    }
    if {[dict get $entry worst] eq "" || $slack < [lindex [dict get $entry worst] 0]} {
        dict set entry worst [list $slack $start $end [path_cells $path [instance_of $start]]]
    }
    dict set summary $class $entry
    lappend rows [list $slack $class $start $end]
}

set report [open $report_file w]
puts $report "database [file tail $database], constraints [file tail $::env(SDC_FILE)], slow corner, $parasitics parasitics"
puts $report "endpoints at or below $slack_max ns: [llength $paths]"
puts $report ""
puts $report [format "%-8s %8s %10s %6s %9s  %s" class failing tns_ns near worst_ns "worst path (cells)"]
set failing_total 0
foreach {class title} $classes {
    set entry [dict get $summary $class]
    incr failing_total [dict get $entry failing]
    set worst [dict get $entry worst]
    if {$worst eq ""} {
        puts $report [format "%-8s %8d %10.3f %6d %9s  %s" $class 0 0.0 0 - -]
        continue
    }
    lassign $worst slack start end cells
    puts $report [format "%-8s %8d %10.3f %6d %+9.3f  %s -> %s (%d)" $class [dict get $entry failing] \
        [dict get $entry tns] [dict get $entry near] $slack $start $end $cells]
}
puts $report "all failing endpoints: $failing_total"
puts $report ""
foreach {class title} $classes {
    puts $report "$class: $title"
}
puts $report ""
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack class start end
    puts $report [format "%+8.3f %-8s %s -> %s" $slack $class $start $end]
}
close $report
puts "classed [llength $paths] endpoints, $failing_total failing, into $report_file"
