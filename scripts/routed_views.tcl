# ------------------------------------------------------------------
# routed_views.tcl   routed layout with one corner's views
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set corner   [expr {[info exists ::env(SDF_CORNER)] ? $::env(SDF_CORNER) : "typ_1p20V_25C"}]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
# The SRAMs' fast views are characterised at -55 C
set macro_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
foreach macro $macros {
    read_liberty $platform/lib/${macro}_$macro_corner.lib
}

read_def $::env(SDF_DEF)
read_spef $::env(SDF_SPEF)
