# ------------------------------------------------------------------
# image.tcl   picture of a saved tmu layout stage
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Cells, macros and supply straps, and the signal and clock wires of a
# routed stage when LAYOUT_WIRES is set; tracks stay off
set wires [expr {[info exists ::env(LAYOUT_WIRES)] && $::env(LAYOUT_WIRES)}]

# The spare map keeps only the macros and the spare groups, on a die
# without wires
set spares [expr {[info exists ::env(LAYOUT_SPARES)] && $::env(LAYOUT_SPARES)}]
set supplies [expr {!$spares}]
if {$spares} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK" && ![string match spare_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}

save_image -width 1600 \
    -display_option [list Nets/Signal $wires] \
    -display_option [list Nets/Clock $wires] \
    -display_option [list Nets/Power $supplies] \
    -display_option [list Nets/Ground $supplies] \
    -display_option {Tracks/Pref false} \
    -display_option {{Tracks/Non Pref} false} \
    $::env(LAYOUT_IMAGE)
