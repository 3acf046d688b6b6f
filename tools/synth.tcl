# usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
set_thread_count $threads

# slow corner, macros last
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# wire estimate from the technology
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# pads only where instantiated, and scan flops, latches and delay cells only in layout
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold}

# registers keep their names and polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top uwbrx_chip {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file
link_design

# hand-placed cells: pads, clock gates and muxes, synchronizers, reset bypass, scan placeholders, revision ties, macros
set kept [get_cells u_pad_*]
foreach pattern {*u_cell *u_stage1 *u_stage2 *u_bypass *u_tie *u_scan_out_tie_* *u_high *u_low *u_macro} {
    set kept [concat $kept [get_cells -quiet -hierarchical $pattern]]
}
set_dont_touch $kept

synthesize
write_netlist $out_dir/uwbrx_chip.v

# counts with and without buffers and ties
set counts [dict create pads 0 macros 0 cells 0 buffers 0 ties 0 flops 0]
foreach cell [get_cells -hierarchical *] {
    set ref [get_property $cell ref_name]
    if {[string match sg13g2_IOPad* $ref]} {
        dict incr counts pads
    } elseif {[string match RM_IHPSG13_* $ref]} {
        dict incr counts macros
    } else {
        dict incr counts cells
        if {[get_property $cell is_buffer]} {
            dict incr counts buffers
        } elseif {[string match sg13g2_tie* $ref]} {
            dict incr counts ties
        } elseif {[string match sg13g2_df* $ref]} {
            dict incr counts flops
        }
    }
}
set count_report [open $out_dir/cell_count.rpt w]
dict for {name value} $counts {
    puts $count_report [format "%-28s %7d" $name $value]
}
puts $count_report [format "%-28s %7d" "cells less buffers and ties" [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]]
puts $count_report [format "%-28s %7d" "instances" [expr {[dict get $counts cells] + [dict get $counts pads] + [dict get $counts macros]}]]
close $count_report

report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
