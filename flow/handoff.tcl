set view_corner $::env(VIEW_CORNER)
source [file join [file dirname [info script]] setup.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set views $::env(HANDOFF_VIEWS)

# via resistance of the kit's technology LEF, as setup.tcl read it
set via_ohms {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        dict set via_ohms [$layer getName] [$layer getResistance]
    }
}

read_db $build_dir/final.odb
set ::clock_tree_built 1

# The layout's database keeps the layer RC for estimates that the flow platform's setRC.tcl wrote into its
# technology, with vias at a tenth of the kit's resistance (2 ohms in place of 20 on Via1 to Via4). Extraction takes
# via resistance from the technology, so the kit's values are put back before it.
if {[dict size $via_ohms] == 0} {
    error "the kit's technology LEF gave no cut layer"
}
dict for {name ohms} $via_ohms {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || $ohms <= 0} {
        error "no via resistance for $name in the kit's technology LEF or no such layer in the layout"
    }
    $layer setResistance $ohms
}

# the kit's extraction rules as given, and the corner's capacitance scale written into the SPEF's unit, as
# sign-off scales the same rules for its slow and fast corners
set rules $::env(HANDOFF_RULES)
if {![file exists $rules]} {
    error "no extraction rules $rules"
}
set cap_scale $::env(HANDOFF_CAP_SCALE)

# the 68 chip ports end on their pads' pins without metal of their own, which extraction counts as opens
set spef $handoff_dir/uwbrx_chip_$view_corner.spef
extract_parasitics -ext_model_file $rules -allow_connection_faults
write_spef $spef
set file [open $spef]
set text [read $file]
close $file
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $cap_scale PF" text]} {
    error "$spef has no capacitance unit of 1 PF to scale"
}
set file [open $spef w]
puts -nonewline $file $text
close $file

# timing model from the functional constraints as sign-off reads them, which set no driving cell, and the SPEF just
# written, read after the constraints so that their loads are timed with it
if {"model" in $views} {
    set sdc $::env(SDC_FILE)
    set sdc_files [list $sdc]
    foreach {line name} [regexp -all -inline -line {^\s*source\s.*?([^\s\]]+\.sdc)\]?\s*$} [read [open $sdc]]] {
        lappend sdc_files [file join [file dirname $sdc] $name]
    }
    foreach file $sdc_files {
        if {[regexp -line {^\s*set_driving_cell} [read [open $file]]]} {
            error "$file sets a driving cell, which the timing model would count into every arc"
        }
    }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    write_timing_model -library_name uwbrx_chip_$view_corner -cell_name uwbrx_chip $handoff_dir/uwbrx_chip_$view_corner.lib
}

if {"abstract" in $views} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/uwbrx_chip.lef
}

# routed netlist as the flow writes it, fill and decap left out, with and without supply pins
if {"netlist" in $views} {
    set physical [concat $fill_masters $decap_masters]
    write_verilog -remove_cells $physical $handoff_dir/uwbrx_chip.v
    write_verilog -include_pwr_gnd -remove_cells $physical $handoff_dir/uwbrx_chip_pg.v
}
