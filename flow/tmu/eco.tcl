# ------------------------------------------------------------------
# eco.tcl   timing repair round on the routed tmu
# ------------------------------------------------------------------

source flow/tmu/setup.tcl
load_design route
file mkdir $build_dir/eco/reports

set_dont_use $repair_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
routing_adjustments

set block   [ord::get_db_block]
set changes $build_dir/eco/reports/changes.rpt

# Figures of the summary that only this stage gives
set counts [dict create eco_cells_added 0 eco_cells_removed 0 eco_cells_resized 0 eco_cells_moved 0 \
    eco_nets_added 0 eco_nets_removed 0 eco_nets_rerouted 0 eco_nets_reshaped 0]

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Failing checks with their worst slack, or their count of slew,
# capacitance and fanout violations. A slack that is not a number stops the
# stage rather than pass for a clean one. Hold counts as failing below
# 0.05 ns, because sign-off read hold at the fast corner up to 27 ps tighter
# than this extraction does (release 1.1; 8 ps at release 1.2).
set hold_floor 0.05

proc timing_faults {} {
    set faults {}
    foreach {name side corner floor} [list setup max slow 0 hold min slow $::hold_floor hold min fast $::hold_floor] {
        set slack [worst_slack -$side -corner $corner]
        if {![string is double -strict $slack]} {
            error "eco: $name slack at $corner reads '$slack'"
        }
        if {$slack < $floor} {
            dict set faults ${name}_$corner [format %.3f $slack]
        }
    }
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set electrical [regexp -all {VIOLATED} $text]
    if {$electrical} {
        dict set faults electrical $electrical
    }
    return $faults
}

proc fault_text {faults} {
    if {![dict size $faults]} { return "nothing fails" }
    return [join [lmap {name value} $faults { expr {"$name $value"} }] {, }]
}

proc write_changes {file before after lines} {
    set handle [open $file w]
    puts $handle "before    [fault_text $before]"
    puts $handle "after     [fault_text $after]"
    if {[llength $lines]} {
        puts $handle "changes   [llength $lines]"
    } else {
        puts $handle "changes   none, the routed database passes on unchanged"
    }
    foreach line $lines {
        puts $handle $line
    }
    close $handle
}

set spef $build_dir/eco/$design.spef
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_corner_spef $spef
set faults_before [timing_faults]
puts "eco: before, [fault_text $faults_before]"

# ------------------------------------------------------------------
# Nothing to repair
# ------------------------------------------------------------------

# The routed database passes on as it is, byte for byte. Its copy gets the
# time of this run, since make judges the stage by it.
if {![dict size $faults_before]} {
    foreach suffix {odb def} {
        file copy -force $build_dir/route/$design.$suffix $build_dir/eco/$design.$suffix
        file mtime $build_dir/eco/$design.$suffix [clock seconds]
    }
    write_changes $changes $faults_before $faults_before {}
    report_stage eco [dict merge [dict create \
        overflow           [stage_figure grt overflow] \
        router_drc         [stage_figure route router_drc] \
        antenna_violations [stage_figure route antenna_violations] \
        eco_faults_before  0 \
        eco_faults_after   0 \
        eco_changes        0] $counts]
    puts "eco: no change"
    exit
}

report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 3 \
    > $build_dir/eco/reports/before_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $build_dir/eco/reports/before_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/eco/reports/before_electrical.rpt

# ------------------------------------------------------------------
# State before the repair
# ------------------------------------------------------------------

remove_fillers

# Master, place and status of each cell, the pins of each net and the shape
# of each wire
source flow/tmu/db_state.tcl

proc wire_shapes {} {
    set shapes {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set shapes [$net getName] {}
            continue
        }
        set box [$wire getBBox]
        dict set shapes [$net getName] [list [$wire getLength] [$wire count] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $shapes
}

set cells_before  [cell_states sg13g2_fill_*]
set pins_before   [net_pins]
set shapes_before [wire_shapes]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Only the checks that fail are repaired, with the margins of the global
# route stage, so that a clean check gets no cells.
global_route -start_incremental

if {[dict exists $faults_before electrical]} {
    repair_design
}
if {[dict exists $faults_before setup_slow]} {
    repair_timing -setup -setup_margin 0.05
}
if {[dict exists $faults_before hold_slow] || [dict exists $faults_before hold_fast]} {
    repair_timing -hold -hold_margin 0.10
}

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

# Cells that kept their master are locked, so that only new and resized
# cells move, and get their own status back afterwards.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------
# Changed cells and nets
# ------------------------------------------------------------------

set cells_after [cell_states sg13g2_fill_*]
set pins_after  [net_pins]
set lines {}
set touched {}

dict for {name state} $cells_after {
    lassign $state master location orient
    if {![dict exists $cells_before $name]} {
        lappend lines [format "cell  added     %-40s %s" $name $master]
        dict incr counts eco_cells_added
    } else {
        lassign [dict get $cells_before $name] old_master old_location old_orient
        if {$master ne $old_master} {
            lappend lines [format "cell  resized   %-40s %s -> %s" $name $old_master $master]
            dict incr counts eco_cells_resized
        } elseif {$location ne $old_location || $orient ne $old_orient} {
            lappend lines [format "cell  moved     %-40s %s" $name $master]
            dict incr counts eco_cells_moved
        } else {
            continue
        }
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend lines [format "cell  removed   %-40s %s" $name [lindex $state 0]]
        dict incr counts eco_cells_removed
    }
}

# A net whose pins changed, such as the one left when a buffer is taken
# out, is routed again although none of its own cells changed.
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name]} {
        lappend lines [format "net   added     %s" $name]
        dict incr counts eco_nets_added
        dict set touched $name [$block findNet $name]
    } elseif {[dict get $pins_before $name] ne $pins} {
        dict set touched $name [$block findNet $name]
    }
}
dict for {name pins} $pins_before {
    if {![dict exists $pins_after $name]} {
        lappend lines [format "net   removed   %s" $name]
        dict incr counts eco_nets_removed
    }
}

# ------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

set drc_report $build_dir/eco/reports/drc.rpt
detailed_route -output_drc $drc_report \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# The router may also move wires of untouched nets to make way; those are
# listed apart.
dict for {name shape} [wire_shapes] {
    if {[dict exists $touched $name]} {
        lappend lines [format "net   rerouted  %s" $name]
        dict incr counts eco_nets_rerouted
    } elseif {[dict exists $shapes_before $name] && [dict get $shapes_before $name] ne $shape} {
        lappend lines [format "net   reshaped  %s" $name]
        dict incr counts eco_nets_reshaped
    }
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# ------------------------------------------------------------------
# Save, then extract, check again and report
# ------------------------------------------------------------------

save_stage eco

set violations [router_violations $drc_report]
set antennas [check_antennas -report_file $build_dir/eco/reports/antenna.rpt]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_corner_spef $spef
set faults_after [timing_faults]
puts "eco: after, [fault_text $faults_after]"
write_changes $changes $faults_before $faults_after $lines
puts "eco: [join [lmap {name value} $counts { expr {"$name $value"} }] {, }]"

report_stage eco [dict merge [dict create \
    overflow           [stage_figure grt overflow] \
    router_drc         $violations \
    antenna_violations $antennas \
    eco_faults_before  [dict size $faults_before] \
    eco_faults_after   [dict size $faults_after] \
    eco_changes        [llength $lines]] $counts]
