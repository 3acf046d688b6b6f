set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_dir [file dirname [file normalize [info script]]]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
set_thread_count $threads

set sram_masters {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# technology and cells
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_io/lef/sg13g2_io.lef
foreach macro $sram_masters {
    read_lef $pdk/sg13g2_sram/lef/$macro.lef
}

# via resistance as the kit gives it, before a database brings the estimates' values
set kit_via_ohms {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
        dict set kit_via_ohms [$layer getName] [$layer getResistance]
    }
}

# slow corner, and from the clock tree on the fast corner for hold; the hand-off views take one corner alone
if {[info exists view_corner]} {
    set corner_views {
        slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
        typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
        fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
    }
    lassign [dict get $corner_views $view_corner] cells pads memories
    read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
    read_liberty $pdk/sg13g2_io/lib/sg13g2_io_$pads.lib
    foreach macro $sram_masters {
        read_liberty $pdk/sg13g2_sram/lib/${macro}_$memories.lib
    }
} elseif {[info exists hold_corner]} {
    define_corners slow fast
    foreach {corner cells pads memories} {
        slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
        fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
    } {
        read_liberty -corner $corner $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
        read_liberty -corner $corner $pdk/sg13g2_io/lib/sg13g2_io_$pads.lib
        foreach macro $sram_masters {
            read_liberty -corner $corner $pdk/sg13g2_sram/lib/${macro}_$memories.lib
        }
    }
} else {
    read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $pdk/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    foreach macro $sram_masters {
        read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    }
}

source $flow_dir/settings.tcl

# a mode's constraints lie beside the functional ones, which follow the grade
proc mode_sdc {functional mode} {
    if {$mode eq "func"} {
        return $functional
    }
    return [file join [file dirname $functional] uwbrx_$mode.sdc]
}
