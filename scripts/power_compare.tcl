# usage: POWER_NETLIST=final.v POWER_SPEF=final.spef POWER_SAIF=workload.saif <tool> -exit scripts/power_compare.tcl
# in any tool that takes OpenROAD's commands; the routed netlist at the typical corner with the workload's activity
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_io/lef/sg13g2_io.lef
foreach memory $memories {
    read_lef $pdk/sg13g2_sram/lef/$memory.lef
}
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $pdk/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach memory $memories {
    read_liberty $pdk/sg13g2_sram/lib/${memory}_typ_1p20V_25C.lib
}

read_verilog $::env(POWER_NETLIST)
link_design uwbrx_chip
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_cmd_units -time ns

source [file join [file dirname [file normalize [info script]]] net_activity.tcl]
set activity [read_net_activity $::env(POWER_SAIF) tb_uwbrx/dut]
report_power -digits 4

set sums {0.0 0.0 0.0 0.0}
set pads 0.0
foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set sums [lmap sum $sums value $power {expr {$sum + $value}}]
    if {[string match sg13g2_IOPad* [get_property $inst ref_name]]} {
        set pads [expr {$pads + [lindex $power 3]}]
    }
}
lassign [lmap sum $sums {format %.2f [expr {$sum * 1e3}]}] internal switching leakage total
puts "uwbrx_chip, [dict get $activity nets] nets annotated: $total mW (internal $internal, switching $switching,\
    leakage $leakage), pads [format %.2f [expr {$pads * 1e3}]] mW"
