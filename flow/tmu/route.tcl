# ------------------------------------------------------------------
# route.tcl   detailed routing of tmu
# ------------------------------------------------------------------

source flow/tmu/setup.tcl
load_design grt
file mkdir $build_dir/route/reports

set_dont_use $repair_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
routing_adjustments

# The guides come from the saved global route; a database without them is
# routed globally again with the same settings.
set block [ord::get_db_block]
set guided 0
foreach net [$block getNets] {
    if {![catch {$net getGuides} guides] && [llength $guides]} {
        set guided 1
        break
    }
}
if {!$guided} {
    global_route -critical_nets_percentage 0 -allow_congestion
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

set drc_report $build_dir/route/reports/drc.rpt
detailed_route -output_drc $drc_report \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

set violations [router_violations $drc_report]
set antennas [check_antennas -report_file $build_dir/route/reports/antenna.rpt]
puts "route: $violations router violations, $antennas antenna violations"

# ------------------------------------------------------------------
# Save, then extract and report
# ------------------------------------------------------------------

# Extraction drops the router's patches, so the database is written first
save_stage route

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/route/$design.spef
read_corner_spef $build_dir/route/$design.spef
report_stage route [dict create overflow [stage_figure grt overflow] router_drc $violations antenna_violations $antennas]
