# Latency of the rising edge at every clocked flop and memory pin, from the clock's port through its pad and tree,
# as a dict of clock name to {pin latency memory} entries. The derates are taken off first, so that early and late
# pins are compared at one delay each; a session must report its slack before calling this.
proc clock_pin_latencies {} {
    unset_timing_derate
    set latencies {}
    set unclocked {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        if {[llength $clocks] > 1} {
            error "[get_full_name $pin] takes [llength $clocks] clocks"
        }
        set memory [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]
        dict lappend latencies [get_name $clocks] [list [get_full_name $pin] [get_property $pin arrival_max_rise] $memory]
    }

    # spare flops have their clock tied off; any other flop without a clock is a fault of the constraints
    set stray [lsearch -all -inline -not -glob $unclocked spare_*]
    if {[llength $stray] > 0} {
        error "[llength $stray] clock pins take no clock, such as [lindex $stray 0]"
    }
    return $latencies
}

# count, least, mean and greatest of a list of latencies
proc latency_spread {values} {
    if {[llength $values] == 0} {
        error "no latency to summarize"
    }
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list [llength $values] [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]
}

# flop latencies of one clock, memories left out
proc flop_latencies {latencies clock {prefix ""}} {
    set values {}
    foreach entry [dict get $latencies $clock] {
        lassign $entry pin latency memory
        if {!$memory && [string match "$prefix*" $pin]} {
            lappend values $latency
        }
    }
    return $values
}
