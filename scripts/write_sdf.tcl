# ------------------------------------------------------------------
# write_sdf.tcl   typical corner SDF of the routed layout
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set corner   [expr {[info exists ::env(SDF_CORNER)] ? $::env(SDF_CORNER) : "typ_1p20V_25C"}]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ------------------------------------------------------------------
# Views and layout
# ------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $platform/lib/${macro}_$corner.lib
}

read_def $::env(SDF_DEF)
read_spef $::env(SDF_SPEF)
report_parasitic_annotation

# ------------------------------------------------------------------
# Port drivers
# ------------------------------------------------------------------

# The same drivers as the functional constraints, which are not read
# whole: their derates and the scan enable's case analysis would skew or
# drop arcs of the file.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------
# Delays
# ------------------------------------------------------------------

write_sdf -divider / -digits 4 -include_typ $::env(SDF_FILE)

puts "write_sdf: $::env(SDF_FILE) at $corner, [llength [get_cells *]] instances"
