# the revision edit with a router that also moves the first cell of the block by one site
rename detailed_route routed_only
proc detailed_route {args} {
    routed_only {*}$args
    set inst [lindex [[ord::get_db_block] getInsts] 0]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 480}] $y
}

source [file join [file dirname [info script]] .. .. flow revision_eco.tcl]
