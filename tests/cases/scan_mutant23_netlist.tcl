#!/usr/bin/env tclsh
# usage: tests/cases/scan_mutant23_netlist.tcl CHAINS.txt NETLIST.v OUT_DIR
# writes OUT_DIR/uwbrx_chip_scan_mutant23.v, with the scan enable of sample FIFO entry 6's clock gate tied low,
# and OUT_DIR/spoiled_chains.txt, the chains that hold a flop on that gate's clock
if {[llength $argv] != 3} {
    puts "usage: scan_mutant23_netlist.tcl CHAINS.txt NETLIST.v OUT_DIR"
    exit 1
}
lassign $argv chains_file netlist_file out_dir
set gate {u_core.u_sample_fifo.g_entry[6].u_clock_gate.u_cell}

set input [open $netlist_file]
set netlist [read $input]
close $input

# the gate's instance, up to the end of its connections
set plain [regsub -all {[][\\$.*+?(){}^|]} $gate {\\&}]
if {![regexp -indices "\\ssg13g2_slgcp_1\\s+\\\\?$plain\\s+\\(" $netlist found]} {
    error "$gate is not in the netlist"
}
set start [lindex $found 0]
set end [string first ");" $netlist $start]
if {![regexp -indices -start $start {\.SCE\(([^()]*)\)} $netlist pin net] || [lindex $pin 0] > $end} {
    error "$gate has no scan enable pin"
}
if {![regexp -start $start {\.GCLK\(([^()]*)\)} $netlist -> gated_clock] || [string first ".GCLK(" $netlist $start] > $end} {
    error "$gate has no gated clock pin"
}
set gated_clock [string trim $gated_clock]
set scan_enable_net [string trim [string range $netlist {*}$net]]
set netlist [string replace $netlist {*}$net "1'b0"]

# flops on the gated clock, directly or behind the clock tree's buffers and inverters
foreach {instance body} [regexp -all -inline {\ssg13g2_(?:buf|inv)_\d+\s+\S+\s+\(([^;]*)\);} $netlist] {
    if {[regexp {\.A\(([^()]*)\)} $body -> input] && [regexp {\.[XY]\(([^()]*)\)} $body -> output]} {
        lappend driven([string trim $input]) [string trim $output]
    }
}
set tree_nets [list $gated_clock]
set front [list $gated_clock]
while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {![info exists driven($net)]} {
        continue
    }
    foreach output $driven($net) {
        if {$output ni $tree_nets} {
            lappend tree_nets $output
            lappend front $output
        }
    }
}
set clocked {}
foreach net $tree_nets {
    set plain_clock [regsub -all {[][\\$.*+?(){}^|]} $net {\\&}]
    foreach {instance name} [regexp -all -inline "\\ssg13g2_sdfrbpq_1\\s+(\\\\?\\S+)\\s+\\(\[^;\]*?\\.CLK\\($plain_clock\\)" $netlist] {
        lappend clocked [string trimleft $name \\]
    }
}
if {[llength $clocked] == 0} {
    error "no flop is clocked by $gated_clock"
}

# chains of those flops, as the flow's record names them
set input [open $chains_file]
set spoiled {}
while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        chain {
            set chain [lindex $words 1]
        }
        flop {
            set name [string map {\\ {}} [lindex $words 1]]
            regsub {\$_[A-Z0-9_]+$} $name {} register
            foreach flop $clocked {
                if {$flop eq $name || $flop eq $register} {
                    if {$chain ni $spoiled} {
                        lappend spoiled $chain
                    }
                }
            }
        }
    }
}
close $input
if {[llength $spoiled] == 0} {
    error "no chain holds a flop clocked by $gated_clock"
}

file mkdir $out_dir
set output [open $out_dir/uwbrx_chip_scan_mutant23.v w]
puts -nonewline $output $netlist
close $output
set output [open $out_dir/spoiled_chains.txt w]
puts $output [join [lsort -integer $spoiled] \n]
close $output
puts "$gate: scan enable $scan_enable_net tied low, [llength $clocked] flops on $gated_clock in chains [join [lsort -integer $spoiled] {, }]"
