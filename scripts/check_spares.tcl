# usage: CHECK_DEF=LAYOUT.def openroad -no_splash -exit scripts/check_spares.tcl
set reach_limit 150.0
set sample_step 5.0
set group_span_limit 80.0
set gate_kinds_needed 4

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_io/lef/sg13g2_io.lef
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $pdk/sg13g2_sram/lef/$macro.lef
}
if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    puts "FAIL: no layout to read"
    exit 1
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# the notch is the one placement blockage
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
    puts "FAIL: [llength $blockages] placement blockages, expected the notch alone"
    exit 1
}
set notch [[lindex $blockages 0] getBBox]
set core [$block getCoreArea]

# spare cells by group, from names spare_<group>_<role>
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        lappend members($group) $inst
    }
}
if {![array size members]} {
    puts "FAIL: no spare cells"
    exit 1
}

# a cell whose output drives a load has been taken by a change and is no longer a spare
proc in_use {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

# a group counts if its unused cells hold a flop, a clock gate and enough kinds of gates, all placed close
# together, and every input of an unused cell is driven by a tie cell
set complete {}
set incomplete 0
set used_cells 0
foreach group [lsort -integer [array names members]] {
    set flops 0
    set clock_gates 0
    set gate_kinds {}
    set untied 0
    set llx 1e12
    set lly 1e12
    set urx -1e12
    set ury -1e12
    foreach inst $members($group) {
        set master [[$inst getMaster] getName]
        if {![$inst isPlaced]} {
            incr untied
            continue
        }
        set box [$inst getBBox]
        set llx [expr {min($llx, [$box xMin])}]
        set lly [expr {min($lly, [$box yMin])}]
        set urx [expr {max($urx, [$box xMax])}]
        set ury [expr {max($ury, [$box yMax])}]
        if {[string match sg13g2_tie* $master]} {
            continue
        } elseif {[in_use $inst]} {
            incr used_cells
            puts "in use: [$inst getName]"
            continue
        } elseif {[string match sg13g2_*df* $master]} {
            incr flops
        } elseif {[string match sg13g2_*lgcp* $master]} {
            incr clock_gates
        } elseif {[lsearch $gate_kinds $master] < 0} {
            lappend gate_kinds $master
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                incr untied
            }
        }
    }
    set span [expr {[microns [expr {max($urx - $llx, $ury - $lly)}]]}]
    set kinds [llength $gate_kinds]
    if {$flops >= 1 && $clock_gates >= 1 && $kinds >= $gate_kinds_needed && $untied == 0 && $span <= $group_span_limit} {
        lappend complete [list [microns [expr {($llx + $urx) / 2}]] [microns [expr {($lly + $ury) / 2}]]]
    } else {
        puts [format "incomplete group %s: %d flops, %d clock gates, %d kinds of gates, %d inputs untied, span %.1f um" \
            $group $flops $clock_gates $kinds $untied $span]
        incr incomplete
    }
}
if {![llength $complete]} {
    puts "FAIL: no complete spare group"
    exit 1
}

# every point of the L, on a fine grid, against the nearest complete group
set worst {-1 0 0}
set points 0
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]
set notch_llx [microns [$notch xMin]]
set notch_lly [microns [$notch yMin]]
set notch_urx [microns [$notch xMax]]
set notch_ury [microns [$notch yMax]]
for {set y $y0} {$y <= $y1 + 1e-6} {set y [expr {$y + $sample_step}]} {
    for {set x $x0} {$x <= $x1 + 1e-6} {set x [expr {$x + $sample_step}]} {
        if {$x > $notch_llx && $x < $notch_urx && $y > $notch_lly && $y < $notch_ury} {
            continue
        }
        incr points
        set nearest 1e12
        foreach spot $complete {
            set nearest [expr {min($nearest, hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y))}]
        }
        if {$nearest > [lindex $worst 0]} {
            set worst [list $nearest $x $y]
        }
    }
}
lassign $worst distance worst_x worst_y
puts [format "spare groups: %d complete, %d incomplete; spare cells in use: %d" [llength $complete] $incomplete $used_cells]
puts [format "points of the L sampled every %.1f um: %d" $sample_step $points]
puts [format "largest distance to a complete group: %.1f um at (%.1f %.1f), limit %.1f um" $distance $worst_x $worst_y $reach_limit]
if {$distance > $reach_limit} {
    puts "FAIL: a point of the L is farther than $reach_limit um from every complete spare group"
    exit 1
}
puts "PASS: every point of the L lies within $reach_limit um of a complete spare group"
