# ------------------------------------------------------------------
# finish.tcl   final database, DEF and netlist of tmu
# ------------------------------------------------------------------

source flow/tmu/setup.tcl
load_design eco
file mkdir $build_dir/final/reports

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

global_connect
save_stage final

# Fill cells have no logic, so the netlists leave them out
set fill_cells [get_lib_cells {sg13g2_fill_*}]
write_verilog -remove_cells $fill_cells $build_dir/final/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $build_dir/final/${design}_power.v

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final/$design.spef
read_corner_spef $build_dir/final/$design.spef
report_stage final [dict create \
    overflow           [stage_figure grt overflow] \
    router_drc         [stage_figure eco router_drc] \
    antenna_violations [stage_figure eco antenna_violations]]
