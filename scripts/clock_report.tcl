# ------------------------------------------------------------------
# clock_report.tcl   insertion delay, skew and port register arrival
# ------------------------------------------------------------------

source flow/tmu/setup.tcl

set stage  [expr {[info exists ::env(CLOCK_REPORT_STAGE)] ? $::env(CLOCK_REPORT_STAGE) : "cts"}]
set output [expr {[info exists ::env(CLOCK_REPORT_FILE)] ? $::env(CLOCK_REPORT_FILE) : "$build_dir/checks/clock_report_$stage.json"}]

if {$stage ni {cts grt route final eco}} {
    error "clock_report: $stage has no clock tree"
}
load_design $stage

# Parasitics as the flow takes them at that stage
if {$stage in {route final eco}} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

# Rising-edge arrival at a clock pin, midway between early and late, as
# the port budgets take it
proc arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
    if {![regexp $pattern $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc statistics {values} {
    set count [llength $values]
    if {!$count} {
        return {count 0 min_ns null mean_ns null max_ns null spread_ns null}
    }
    set sorted [lsort -real $values]
    set low    [lindex $sorted 0]
    set high   [lindex $sorted end]
    set mean   [expr {[tcl::mathop::+ {*}$values] / $count}]
    list count $count min_ns [format %.4f $low] mean_ns [format %.4f $mean] \
        max_ns [format %.4f $high] spread_ns [format %.4f [expr {$high - $low}]]
}

# ------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------

# Registers that a data port reaches or that reach one. The scan enable
# is held constant in both timing modes, so it names no port register.
proc names {objects} {
    lmap object $objects { get_full_name $object }
}
set data_inputs  [lsearch -all -inline -not -exact [names [all_inputs -no_clocks]] scan_en]
set data_outputs [names [all_outputs]]
set port_cells {}
foreach cell [names [get_fanout -from [get_ports $data_inputs] -endpoints_only -only_cells -flat]] {
    dict set port_cells $cell 1
}
foreach cell [names [get_fanin -to [get_ports $data_outputs] -startpoints_only -only_cells -flat]] {
    dict set port_cells $cell 1
}

# ------------------------------------------------------------------
# Each clock at each corner
# ------------------------------------------------------------------

set sram_present 0
set figures {}
set failures {}
foreach clock [names [all_clocks]] {
    set period [get_property [get_clocks $clock] period]
    set pins   [names [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -clock_pins]]
    foreach corner {slow fast} {
        set registers {}
        set srams {}
        set ports {}
        set unknown 0
        foreach pin $pins {
            set cell   [get_cells -of_objects [get_pins $pin]]
            set master [get_property $cell ref_name]
            # Clock gates pass the clock on and are no sinks
            if {[string match sg13g2_*lgcp* $master]} continue
            set time [arrival $pin $clock $corner]
            if {$time eq ""} {
                incr unknown
                continue
            }
            if {[string match RM_* $master]} {
                lappend srams $time
                set sram_present 1
                continue
            }
            lappend registers $time
            if {[dict exists $port_cells [get_full_name $cell]]} {
                lappend ports [list $time [get_full_name $cell]]
            }
        }
        dict set figures $clock $corner period_ns [format %.3f $period]
        dict set figures $clock $corner unclocked_pins $unknown
        dict set figures $clock $corner registers [statistics $registers]
        dict set figures $clock $corner srams [statistics $srams]
        if {![llength $registers]} {
            lappend failures "$clock $corner: no register clock pin has an arrival"
            continue
        }
        if {$unknown} {
            lappend failures "$clock $corner: $unknown register clock pins have no arrival"
        }
        set mean [dict get $figures $clock $corner registers mean_ns]
        dict set figures $clock $corner skew_ns [dict get $figures $clock $corner registers spread_ns]
        if {[llength $srams]} {
            dict set figures $clock $corner sram_lead_ns \
                [format %.4f [expr {$mean - [dict get $figures $clock $corner srams mean_ns]}]]
        }
        set ports [lsort -real -index 0 $ports]
        set worst 0.0
        set worst_cell ""
        foreach item $ports {
            lassign $item time cell
            if {abs($time - $mean) >= $worst} {
                set worst [expr {abs($time - $mean)}]
                set worst_cell $cell
            }
        }
        dict set figures $clock $corner port_registers [llength $ports]
        dict set figures $clock $corner port_offset_ns [format %.4f $worst]
        dict set figures $clock $corner port_worst_register $worst_cell
        if {[llength $ports]} {
            dict set figures $clock $corner port_early_ns [format %.4f [expr {[lindex $ports 0 0] - $mean}]]
            dict set figures $clock $corner port_late_ns [format %.4f [expr {[lindex $ports end 0] - $mean}]]
        }
        dict set figures $clock $corner ports $ports
    }
}

# ------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------

# The specification's limit on port registers: within a share of the
# period or a fixed time of the mean, whichever is larger, with a wider
# allowance where macros are present.
lassign [expr {$sram_present ? {0.03 0.500} : {0.02 0.300}}] share floor
set beyond_lines {}
dict for {clock corners} $figures {
    dict for {corner values} $corners {
        if {![dict exists $values port_registers]} continue
        set limit [expr {max($share * [dict get $values period_ns], $floor)}]
        dict set figures $clock $corner port_limit_ns [format %.4f $limit]
        set mean [dict get $values registers mean_ns]
        set beyond 0
        foreach item [dict get $values ports] {
            lassign $item time cell
            if {abs($time - $mean) > $limit} {
                incr beyond
                if {$beyond <= 10} {
                    lappend beyond_lines [format "clock_report: %s %s %s at %.4f ns, %+.4f from the mean" \
                        $clock $corner $cell $time [expr {$time - $mean}]]
                }
            }
        }
        dict set figures $clock $corner port_beyond $beyond
        if {$beyond} {
            lappend failures "$clock $corner: $beyond port registers beyond [format %.3f $limit] ns of the mean"
        }
        if {![dict get $values port_registers]} {
            lappend failures "$clock $corner: no port register found"
        }
        dict unset figures $clock $corner ports
    }
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

proc json_of {value} {
    if {[string is double -strict $value] || $value in {null true false}} {
        return $value
    }
    if {[llength $value] > 1 && [llength $value] % 2 == 0 && ![string match "* *:*" $value]} {
        set items {}
        dict for {key item} $value {
            lappend items "\"$key\": [json_of $item]"
        }
        return "\{[join $items {, }]\}"
    }
    return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

set lines {}
dict for {clock corners} $figures {
    dict for {corner values} $corners {
        set text {}
        foreach key {period_ns skew_ns sram_lead_ns port_registers port_offset_ns port_limit_ns port_beyond} {
            if {[dict exists $values $key]} { lappend text "$key=[dict get $values $key]" }
        }
        foreach group {registers srams} {
            dict for {key item} [dict get $values $group] {
                lappend text "${group}_$key=$item"
            }
        }
        puts "clock_report: $clock $corner [join $text { }]"
        lappend lines "  \"$clock/$corner\": [json_of $values]"
    }
}
foreach line $beyond_lines {
    puts $line
}

file mkdir [file dirname $output]
set file [open $output w]
puts $file "\{"
puts $file "  \"stage\": \"$stage\","
puts $file "  \"failures\": \[[join [lmap failure $failures { json_of $failure }] {, }]\],"
puts $file [join $lines ",\n"]
puts $file "\}"
close $file

foreach failure $failures {
    puts "clock_report: FAIL $failure"
}
puts "clock_report: figures in $output"
puts "clock_report: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
