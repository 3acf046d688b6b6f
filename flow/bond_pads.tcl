# bond pad outside every pad cell, read by flow/gds.py as well
set bond_pad_cell bondpad_70x70
set bond_pad_size 70.0
set bond_pad_gap 10.0

# die edge nearest to the pad cell
proc pad_side {block inst} {
    set die [$block getDieArea]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
        east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
    set side ""
    foreach {name distance} $distances {
        if {$side eq "" || $distance < $nearest} {
            set side $name
            set nearest $distance
        }
    }
    return $side
}

# centre in um, on the pad cell's axis and off its outer edge by the gap
proc bond_pad_centre {inst side} {
    global bond_pad_size bond_pad_gap
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set offset [expr {$bond_pad_gap + $bond_pad_size / 2}]
    switch $side {
        north {set y [expr {[ord::dbu_to_microns [$box yMax]] + $offset}]}
        south {set y [expr {[ord::dbu_to_microns [$box yMin]] - $offset}]}
        east {set x [expr {[ord::dbu_to_microns [$box xMax]] + $offset}]}
        west {set x [expr {[ord::dbu_to_microns [$box xMin]] - $offset}]}
    }
    return [list $x $y]
}
