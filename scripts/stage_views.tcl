# usage: STAGE_DB=build/flow/STAGE.odb <router> -exit scripts/stage_views.tcl
# writes STAGE.v and STAGE.spef beside the database, the parasitics estimated from its global routes
set view_corner typ
source [file join [file dirname [info script]] .. flow setup.tcl]

set database $::env(STAGE_DB)
if {![file readable $database]} {
    error "cannot read $database"
}
set stem [file rootname $database]
read_db $database
source $flow_dir/rc.tcl

estimate_parasitics -global_routing -spef_file $stem.spef
write_verilog -remove_cells [concat $fill_masters $decap_masters] $stem.v
foreach file [list $stem.spef $stem.v] {
    if {![file exists $file] || [file size $file] == 0} {
        error "no $file written"
    }
}
puts "wrote $stem.v and $stem.spef"
