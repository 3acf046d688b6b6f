# usage: <tool> -exit scripts/flop_power.tcl, in a tool that takes OpenROAD's commands
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog tests/cases/one_flop.v
link_design one_flop
set_cmd_units -time ns

# the workload's clk_core on the clock pin, every other pin held
create_clock -period 7.518 [get_ports clk]
set_power_activity -pins [get_pins flop/CLK] -density [expr {2.0 / 7.518}] -duty 0.5
foreach pin {D Q SCD SCE} {
    set_power_activity -pins [get_pins flop/$pin] -density 0 -duty 0
}
set_power_activity -pins [get_pins flop/RESET_B] -density 0 -duty 1
lassign [sta::instance_power [get_cells flop] [sta::cmd_scene]] internal switching leakage total
puts [format "sg13g2_sdfrbpq_1 at 133 MHz: internal %.3f uW, total %.3f uW" [expr {$internal * 1e6}] [expr {$total * 1e6}]]
