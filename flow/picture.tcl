set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_io/lef/sg13g2_io.lef
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $pdk/sg13g2_sram/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# bond pads, which only the GDS holds, drawn as TopMetal2 obstructions in this session alone
if {[info exists ::env(PICTURE_BOND_PADS)]} {
    source [file join [file dirname [info script]] bond_pads.tcl]
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    set half [expr {$bond_pad_size / 2}]
    foreach inst [$block getInsts] {
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            lassign [bond_pad_centre $inst [pad_side $block $inst]] x y
            set corners [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
            odb::dbObstruction_create $block $layer {*}[lmap value $corners {ord::microns_to_dbu $value}]
        }
    }
}

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}]
# cells and macros in front of the supply nets
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
