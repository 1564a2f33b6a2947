# ------------------------------------------------------------------
# place.tcl   scan insertion and placement of tmu
# ------------------------------------------------------------------

source flow/tmu/setup.tcl
load_design pdn
file mkdir $build_dir/place

set_dont_use $repair_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

source flow/tmu/scan_replace.tcl

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

global_placement -timing_driven -density 0.65

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

source flow/tmu/scan_stitch.tcl

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

source flow/tmu/spares.tcl

# ------------------------------------------------------------------
# Ports and electrical repair
# ------------------------------------------------------------------

# Every port that switches gets a buffer of its own, and repair builds the
# buffer trees, the one on scan_en among them.
buffer_ports
estimate_parasitics -placement
repair_design

detailed_placement
check_placement

# ------------------------------------------------------------------
# Reports and save
# ------------------------------------------------------------------

estimate_parasitics -placement
set reports $build_dir/place
report_design_area
foreach {corner side} {slow -max slow -min fast -min} {
    puts [format "place: %s %s worst slack %.3f ns, total %.3f ns" $corner [string range $side 1 end] \
        [worst_slack $side -corner $corner] [total_negative_slack $side -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/setup_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

report_stage place
save_stage place
