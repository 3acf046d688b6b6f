source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/final.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc cell_record {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# every cell as the release left it
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_record $inst]
}

# tie pairs of the metal revision, bit by bit
set pairs [dict create]
foreach inst [$block getInsts] {
    if {[regexp {u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> bit level]} {
        dict set pairs $bit $level [$inst findITerm [expr {$level eq "high" ? "L_HI" : "L_LO"}]]
    }
}
if {[lsort -integer [dict keys $pairs]] ne {0 1 2 3}} {
    error "revision tie pairs found for bits [lsort -integer [dict keys $pairs]], not 0 to 3"
}
dict for {bit pair} $pairs {
    if {![dict exists $pair high] || ![dict exists $pair low]} {
        error "revision bit $bit lacks its tie-high or tie-low cell"
    }
}

# input pins on the net of a tie output
proc tie_loads {output} {
    set loads {}
    set net [$output getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# the revision that the connections give: a bit is 1 where only the tie-high cell drives loads
proc metal_revision {pairs} {
    set value 0
    dict for {bit pair} $pairs {
        set high [llength [tie_loads [dict get $pair high]]]
        set low [llength [tie_loads [dict get $pair low]]]
        if {($high > 0) == ($low > 0)} {
            error "revision bit $bit: $high loads on the tie-high cell and $low on the tie-low cell"
        }
        if {$high > 0} {
            set value [expr {$value | (1 << $bit)}]
        }
    }
    return $value
}

set release_revision [metal_revision $pairs]
set target_revision [expr {[info exists ::env(METAL_REVISION)] ? $::env(METAL_REVISION) : 1}]
if {![string is integer -strict $target_revision] || $target_revision < 0 || $target_revision > 15} {
    error "metal revision $target_revision is not a value of four bits"
}
if {$target_revision == $release_revision} {
    error "the database already reads metal revision $release_revision, so there is nothing to change"
}
puts "metal revision $release_revision to $target_revision"

# the loads move to the other cell of their pair, and both nets lose their wires
global_route -start_incremental
set touched {}
dict for {bit pair} $pairs {
    set level [expr {($target_revision >> $bit) & 1 ? "high" : "low"}]
    set source [dict get $pair [expr {$level eq "high" ? "low" : "high"}]]
    set loads [tie_loads $source]
    if {![llength $loads]} {
        continue
    }
    set target_net [[dict get $pair $level] getNet]
    if {$target_net eq "NULL"} {
        error "revision bit $bit: the tie-$level cell has no net"
    }
    set source_net [$source getNet]
    foreach load $loads {
        $load disconnect
        $load connect $target_net
        puts "bit $bit: [[$load getInst] getName] [[$load getMTerm] getName] from [$source_net getName] to [$target_net getName]"
    }
    lappend touched $source_net $target_net
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

set eco_dir $::env(REVISION_ECO_DIR)
set drc_report $eco_dir/drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1

set violations 0
if {[file exists $drc_report]} {
    set violations [regexp -all {violation type} [read [open $drc_report]]]
}
set antennas [check_antennas]
set unrouted {}
foreach net $touched {
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

# no cell added, removed, moved, turned or swapped
set changed {}
set cells_after 0
foreach inst [$block getInsts] {
    incr cells_after
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend changed "$name added"
    } elseif {[dict get $cells_before $name] ne [cell_record $inst]} {
        lappend changed "$name [dict get $cells_before $name] now [cell_record $inst]"
    }
}
dict for {name record} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        lappend changed "$name removed"
    }
}

set edited_revision [metal_revision $pairs]
set summary [open $eco_dir/revision_eco.rpt w]
puts $summary "metal_revision_before $release_revision"
puts $summary "metal_revision_after $edited_revision"
puts $summary "nets_rerouted [llength $touched]"
puts $summary "cells_before [dict size $cells_before]"
puts $summary "cells_after $cells_after"
puts $summary "cells_changed [llength $changed]"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
puts $summary "unrouted_nets [llength $unrouted]"
foreach line [lrange $changed 0 19] {
    puts $summary "changed $line"
}
close $summary
puts [read [open $eco_dir/revision_eco.rpt]]

if {[llength $changed] || $edited_revision != $target_revision || $violations || $antennas || [llength $unrouted]} {
    error "the metal revision edit is not clean, see $eco_dir/revision_eco.rpt"
}

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $fill_masters $decap_masters] $eco_dir/final.v
