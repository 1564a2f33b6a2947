# ------------------------------------------------------------------
# report.tcl   stage reports and machine-readable summary of tmu
# ------------------------------------------------------------------

# The first integer in a check's text, 0 for none
proc first_count {text} {
    if {[regexp {([0-9]+)} $text -> count]} { return $count }
    return 0
}

# A spare flop whose clock pin sits on a net that only a tie cell drives
proc spare_tied_clock {pin} {
    lassign [split $pin /] name port
    if {![string match spare_* $name]} { return 0 }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { return 0 }
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![string match sg13g2_tielo [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc json_value {value} {
    if {[string is double -strict $value]} {
        return $value
    } elseif {$value in {true false null}} {
        return $value
    }
    return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

# Markers in the router's report, each starting with its violation type
proc router_violations {file} {
    if {![file exists $file]} { return 0 }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $count
}

# A figure of an earlier stage's summary, null where it has none
proc stage_figure {stage name} {
    set file [open $::build_dir/$stage/summary.json]
    set text [read $file]
    close $file
    if {[regexp "\"$name\": (\[^,\n\]+)" $text -> value]} {
        return [string trim $value \"]
    }
    return null
}

# Writes reports/ and summary.json of a stage. Extra figures that only the
# stage knows (overflow, router violations, antennas) come in as a dict.
proc report_stage {stage {extra {}}} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set dir   $::build_dir/$stage
    set reports $dir/reports
    file mkdir $reports

    # Timing
    set figures [dict create stage $stage]
    foreach {name side corner} {setup max slow hold min slow hold min fast} {
        dict set figures ${name}_wns_${corner}_ns [format %.3f [worst_slack -$side -corner $corner]]
        dict set figures ${name}_tns_${corner}_ns [format %.3f [total_negative_slack -$side -corner $corner]]
    }
    report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/setup_slow.rpt
    report_checks -path_delay min -corner slow -group_path_count 20 -digits 3 > $reports/hold_slow.rpt
    report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/hold_fast.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
    if {$::clock_tree_built} {
        report_clock_skew > $reports/clock_skew.rpt
    }

    set electrical [open $reports/electrical.rpt]
    dict set figures electrical_violations [regexp -all {VIOLATED} [read $electrical]]
    close $electrical

    # Constraints
    set checks {}
    foreach check {unconstrained_endpoints no_clock no_input_delay no_output_delay loops generated_clocks} {
        with_output_to_variable text [list check_setup -verbose -$check]
        dict set figures $check [first_count $text]
        dict set ::check_texts $check $text
        append checks $text
    }

    # Spare flops have their clock pin tied low and are counted apart
    set tied 0
    foreach {line pin} [regexp -all -inline -line {^\s+(\S+/CLK)$} [dict get $::check_texts no_clock]] {
        if {[spare_tied_clock $pin]} { incr tied }
    }
    dict set figures spare_flops_unclocked $tied
    dict set figures no_clock [expr {[dict get $figures no_clock] - $tied}]
    set unmatched [regexp -all -line {not found|matches nothing|match nothing} $::sdc_messages]
    dict set figures unmatched_constraints $unmatched
    set file [open $reports/check_setup.rpt w]
    puts $file "constraints: $::sdc_file"
    puts $file $::sdc_messages
    puts $file $checks
    close $file

    # Cells, macros and supplies
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set macros {}
    set open_supplies 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
        }
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            lappend macros $inst
        } elseif {![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    dict set figures cells $cells
    dict set figures cell_area_um2 [format %.0f $cell_area]
    dict set figures macro_area_um2 [format %.0f $macro_area]
    dict set figures utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

    # A macro is legal when placed and fixed inside the core, on the
    # manufacturing grid, and clear of every other macro.
    set grid [expr {max(1, [$tech getManufacturingGrid])}]
    set illegal {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
                || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
                || [$box xMin] % $grid || [$box yMin] % $grid} {
            lappend illegal [$inst getName]
            continue
        }
        foreach other $macros {
            set near [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
                    && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
                lappend illegal [$inst getName]
                break
            }
        }
    }
    dict set figures illegal_macros [llength $illegal]

    # Supplies are joined from the power grid stage on
    set grid_faults 0
    if {$stage eq "floorplan"} { set open_supplies null }
    foreach net [expr {$stage eq "floorplan" ? {} : {VDD VSS}}] {
        if {[catch {check_power_grid -net $net} message]} {
            puts "report: $net grid: $message"
            incr grid_faults
        }
    }
    dict set figures unconnected_supply_pins $open_supplies
    dict set figures supply_grid_faults $grid_faults

    # The scan enable's buffer tree: loads of the port net, buffers behind
    # it and the largest fanout among them
    set tree_buffers 0
    set widest 0
    set nets [list [[$block findBTerm scan_en] getNet]]
    set port_loads [llength [[lindex $nets 0] getITerms]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} continue
            incr tree_buffers
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    dict set figures scan_en_port_loads $port_loads
    dict set figures scan_en_tree_buffers $tree_buffers
    dict set figures scan_en_tree_max_fanout $widest

    # Signal nets without wires, once routed
    if {$stage in {route final eco}} {
        set unrouted 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            if {[$net getWire] eq "NULL"} { incr unrouted }
        }
        dict set figures unrouted_nets $unrouted
    } else {
        dict set figures unrouted_nets null
    }

    foreach name {overflow router_drc antenna_violations} {
        dict set figures $name null
    }
    dict for {name value} $extra {
        dict set figures $name $value
    }
    dict set figures runtime_s [expr {[clock seconds] - $::stage_start}]

    # What fails the stage outright; negative slack is judged against the
    # pending list by its reader, and overflow by the route step.
    set failures {}
    foreach name {unconstrained_endpoints no_clock unmatched_constraints illegal_macros
                  unconnected_supply_pins supply_grid_faults unrouted_nets router_drc} {
        set value [dict get $figures $name]
        if {$value ne "null" && $value > 0} { lappend failures $name }
    }

    set file [open $dir/summary.json w]
    puts $file "\{"
    dict for {name value} $figures {
        puts $file "  \"$name\": [json_value $value],"
    }
    puts $file "  \"illegal_macro_names\": \[[join [lmap name $illegal { json_value $name }] {, }]\],"
    puts $file "  \"failures\": \[[join [lmap name $failures { json_value $name }] {, }]\]"
    puts $file "\}"
    close $file

    puts "report: $stage [join [lmap {name value} $figures { expr {"$name=$value"} }] { }]"
}
