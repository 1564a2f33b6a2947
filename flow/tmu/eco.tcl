# ------------------------------------------------------------------
# eco.tcl   timing repair round on the routed tmu
# ------------------------------------------------------------------

source flow/tmu/setup.tcl
load_design route
file mkdir $build_dir/eco/reports

set_dont_use $repair_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
routing_adjustments

set block [ord::get_db_block]

# Master and place of every cell, to find what the round changes
proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        lassign [$inst getLocation] x y
        dict set places [$inst getName] [list [[$inst getMaster] getName] $x $y]
    }
    return $places
}

# ------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco/before.spef
read_corner_spef $build_dir/eco/before.spef
puts [format "eco: before, slow setup %.3f ns, hold slow %.3f ns, fast %.3f ns" \
    [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

remove_fillers
set before [cell_places]

global_route -start_incremental
repair_timing -setup -setup_margin 0.0
repair_timing -hold  -hold_margin 0.05

# Only new and resized cells move in legalization
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins changed or moved lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] $x $y]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

set drc_report $build_dir/eco/reports/drc.rpt
detailed_route -output_drc $drc_report \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# ------------------------------------------------------------------
# Save, then extract and report
# ------------------------------------------------------------------

save_stage eco

set violations [router_violations $drc_report]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco/$design.spef
read_corner_spef $build_dir/eco/$design.spef
report_stage eco [dict create router_drc $violations \
    antenna_violations [check_antennas -report_file $build_dir/eco/reports/antenna.rpt]]
