# wire values correlated to the kit's extraction rules, which sign-off also uses
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The platform's values put vias at a tenth of the kit's resistance (2 ohms in place of 20 on Via1 to Via4),
# and the database keeps them for every later stage. Estimates and extraction take the kit's values instead,
# as sign-off and the hand-off do.
if {[dict size $kit_via_ohms] < 6} {
    error "the kit's technology LEF gave [dict size $kit_via_ohms] via layers with a resistance"
}
dict for {name ohms} $kit_via_ohms {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        error "no via layer $name in the layout's technology"
    }
    $layer setResistance $ohms
}
