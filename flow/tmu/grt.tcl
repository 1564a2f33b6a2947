# ------------------------------------------------------------------
# grt.tcl   global routing, antennas and fill of tmu
# ------------------------------------------------------------------

source flow/tmu/setup.tcl
load_design cts
file mkdir $build_dir/grt/reports

set_dont_use $repair_dont_use

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

# Signals stay on Metal5 and below; Metal1 carries the rails and the cells'
# pins, so routing starts on Metal2.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

routing_adjustments

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# Nets routed by slack crowd the channel mouths, and slack has room here,
# so the first route goes by wire length alone.
set congestion $build_dir/grt/reports/congestion.rpt
with_output_to_variable route_text {
    global_route -guide_file $build_dir/grt/$design.guide -critical_nets_percentage 0 \
        -congestion_report_file $congestion -allow_congestion -verbose
}
puts $route_text

# The overflow that a route leaves, from the router's summary line or, for
# a full route, its table; a route that prints neither stops the stage.
proc route_overflow {text} {
    if {[regexp {GRT-9010\] [0-9]+ gcell edges exceed the adjusted capacity by ([0-9]+) tracks} $text -> value]} {
        return $value
    }
    foreach line [split $text \n] {
        if {[regexp {^\s*Total\s.*\s([0-9]+)\s*$} $line -> value]} { return $value }
    }
    error "grt: no overflow figure in the router's output"
}
set first_overflow [route_overflow $route_text]
puts "grt: overflow $first_overflow at the first route"

set file [open $build_dir/grt/reports/global_route.rpt w]
puts $file $route_text
close $file

# ------------------------------------------------------------------
# Timing at global route
# ------------------------------------------------------------------

estimate_parasitics -global_routing
puts [format "grt: slow setup %.3f ns before repair" [worst_slack -max -corner slow]]

# With both corners' wires scaled as sign-off reads them, these estimates
# read setup about 0.1 ns worse than the extracted route, so a small margin
# covers the rest.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold  -hold_margin 0.10
detailed_placement
with_output_to_variable route_text { global_route -end_incremental }
puts $route_text
estimate_parasitics -global_routing

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# The incremental routes after repair reroute only the nets around the
# new buffers, in a few passes, and left 15 to 20 edges over capacity where
# the first route had 10. The whole design is therefore routed once more
# with the repaired netlist, and detailed routing follows this route.
with_output_to_variable route_text {
    global_route -guide_file $build_dir/grt/$design.guide -critical_nets_percentage 0 \
        -congestion_report_file $congestion -allow_congestion -verbose
}
puts $route_text
set overflow [route_overflow $route_text]
set file [open $build_dir/grt/reports/global_route.rpt a]
puts $file $route_text
close $file

global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
with_output_to_variable route_text { global_route -end_incremental }
puts $route_text
if {[regexp {GRT-9010} $route_text]} {
    set overflow [route_overflow $route_text]
}
global_connect
set antennas [check_antennas -report_file $build_dir/grt/reports/antenna.rpt]

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Fill cells alone: the decap cells break rule M1.b. Placed before detailed
# routing, the fill stays clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ------------------------------------------------------------------
# Reports and save
# ------------------------------------------------------------------

puts "grt: overflow $overflow after repairs"
estimate_parasitics -global_routing
report_stage grt [dict create overflow $overflow antenna_violations $antennas]
save_stage grt
