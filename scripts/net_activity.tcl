# activity of each net of SCOPE in a SAIF file, given to every pin on the net. The flat netlist's names hold dots
# and brackets that the file escapes, and a SAIF reader matches its nets only to ports, so the file is read here.
proc read_net_activity {file scope} {
    set objects [dict create]
    foreach net [get_nets *] {
        dict set objects [string map {\\ {}} [get_full_name $net]] $net
    }
    set result [dict create nets 0 unknown {} partly_x 0 all_x 0 unparsed {} duration_ns -1 density {}]
    set path {}
    set in_net 0
    set handle [open $file]
    while {[gets $handle text] >= 0} {
        set text [string trim $text]
        if {[regexp {^\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)$} $text -> count unit]} {
            set step_ns [expr {$count * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
        } elseif {[regexp {^\(DURATION (\d+)\)$} $text -> steps]} {
            set duration_steps $steps
        } elseif {[regexp {^\(INSTANCE (\S+)$} $text -> name]} {
            lappend path [string map {\\ {}} $name]
        } elseif {$text eq "(NET"} {
            set in_net 1
        } elseif {$text eq ")"} {
            if {$in_net} {
                set in_net 0
            } else {
                set path [lrange $path 0 end-1]
            }
        } elseif {$in_net && [join $path /] eq $scope} {
            if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $text -> name t0 t1 tx tc]
                    || ![info exists step_ns]} {
                dict lappend result unparsed $text
                continue
            }
            set name [string map {\\ {}} $name]
            if {![dict exists $objects $name]} {
                dict lappend result unknown $name
                continue
            }
            set total [expr {$t0 + $t1 + $tx}]
            if {$tx > 0 && $tx == $total} {
                dict incr result all_x
            } elseif {$tx > 0} {
                dict incr result partly_x
            }
            set pins [get_pins -quiet -of_objects [dict get $objects $name]]
            if {$total > 0 && [llength $pins] > 0} {
                set density [expr {$tc / ($total * $step_ns)}]
                dict set result density $name $density
                set_power_activity -pins $pins -density $density -duty [expr {double($t1) / $total}]
            }
            dict incr result nets
        }
    }
    close $handle
    if {[info exists step_ns] && [info exists duration_steps]} {
        dict set result duration_ns [expr {$duration_steps * $step_ns}]
    }
    return $result
}
