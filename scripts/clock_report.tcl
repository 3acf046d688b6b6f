# usage: VIEW_CORNER=slow CLOCK_MODE=func CLOCK_SDC=mode.sdc CLOCK_SPEF=corner.spef CLOCK_TABLE=clocks.txt
#        CLOCK_MACROS=macros.txt RUN_NAME=name RUN_COMMIT=hash <router> -exit scripts/clock_report.tcl
set view_corner $::env(VIEW_CORNER)
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] clock_latency.tcl]

set mode $::env(CLOCK_MODE)
read_db $build_dir/final.odb
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
set latencies [clock_pin_latencies]

# the first session of a table writes its heading
proc open_table {path heading} {
    set fresh [expr {![file exists $path]}]
    set table [open $path a]
    if {$fresh} {
        puts $table $heading
    }
    return $table
}

# insertion delay and skew of each clock at its flops
set heading "Clock insertion delay and skew of uwbrx_chip\n"
append heading "run $::env(RUN_NAME), commit $::env(RUN_COMMIT), layout $build_dir/final.odb\n"
append heading "Latency of the rising edge at each flop's clock pin from the clock port, through pad and tree, with each\n"
append heading "corner's own SPEF and without the derates. Skew is the greatest less the least latency.\n\n"
append heading [format "%-8s %-11s %-6s %6s %8s %8s %8s %8s" mode clock corner flops "min ns" "mean ns" "max ns" "skew ns"]
set table [open_table $::env(CLOCK_TABLE) $heading]
foreach clock [lsort [dict keys $latencies]] {
    lassign [latency_spread [flop_latencies $latencies $clock]] count least mean greatest
    puts $table [format "%-8s %-11s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $mode $clock $view_corner $count \
        $least $mean $greatest [expr {$greatest - $least}]]
}
close $table

# memory clock pins against the flops of their unit on the same clock, in normal operation
if {$mode eq "func"} {
    set heading "\nSRAM clock pins in mode func, against the mean latency of the flops of their unit (the first two levels\n"
    append heading "of the SRAM's instance name) on the same clock; a positive difference clocks the SRAM later.\n\n"
    append heading [format "%-48s %-10s %-6s %8s %-24s %6s %8s %8s" "SRAM pin" clock corner "pin ns" unit flops \
        "mean ns" "diff ns"]
    set table [open_table $::env(CLOCK_MACROS) $heading]
    set pins 0
    foreach clock [lsort [dict keys $latencies]] {
        foreach entry [lsort -index 0 [dict get $latencies $clock]] {
            lassign $entry pin latency memory
            if {!$memory} {
                continue
            }
            set unit [join [lrange [split $pin .] 0 1] .]
            lassign [latency_spread [flop_latencies $latencies $clock $unit.]] count least mean greatest
            puts $table [format "%-48s %-10s %-6s %8.3f %-24s %6d %8.3f %+8.3f" $pin $clock $view_corner $latency \
                $unit $count $mean [expr {$latency - $mean}]]
            incr pins
        }
    }
    close $table
    if {$pins == 0} {
        error "no SRAM clock pin is clocked in mode func"
    }
}
