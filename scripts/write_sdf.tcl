# ------------------------------------------------------------------
# write_sdf.tcl   SDF of the routed layout at one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] routed_views.tcl]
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
