# ------------------------------------------------------------------
# activity_power.tcl   instance power from simulated net activity
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set corner   $::env(POWER_CORNER)

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
# The SRAMs' fast views are characterised at -55 C
set macro_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
foreach macro $macros {
    read_liberty $platform/lib/${macro}_$macro_corner.lib
}

read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)
report_parasitic_annotation

# ------------------------------------------------------------------
# Activity of each net
# ------------------------------------------------------------------

# Rows of net, toggles, rises, unknown and time high in ps over the window
set window_ps 0
set activity [dict create]
set input [open $::env(POWER_ACTIVITY) r]
while {[gets $input line] >= 0} {
    if {[regexp {^# window (\d+) (\d+) ps$} $line -> begin end]} {
        set window_ps [expr {$end - $begin}]
        continue
    }
    if {[string match "#*" $line] || [string match "net\t*" $line]} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 1]]} {
        close $input
        error "activity_power: unparsed line in $::env(POWER_ACTIVITY): $line"
    }
    dict set activity [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 4]]
}
close $input
if {$window_ps <= 0} {
    error "activity_power: no window in $::env(POWER_ACTIVITY)"
}
set window_ns [expr {$window_ps / 1000.0}]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Every pin of a net takes the net's toggles per ns and duty, clock pins
# and the SRAMs' pins included, so nothing is left to propagation.
set pins_total 0
set pins_set 0
set clock_pins_total 0
set clock_pins_set 0
set missing {}
foreach net [get_nets *] {
    set name [regsub -all {\\(.)} [get_full_name $net] {\1}]
    if {$name in {VDD VSS}} {
        continue
    }
    set pins [get_pins -quiet -of_objects $net]
    set count [llength $pins]
    set clocks 0
    foreach pin $pins {
        if {[get_property $pin is_clock]} {
            incr clocks
        }
    }
    incr pins_total $count
    incr clock_pins_total $clocks
    if {![dict exists $activity $name]} {
        if {$count > 0 && [llength $missing] < 5} {
            lappend missing $name
        }
        continue
    }
    lassign [dict get $activity $name] toggles high_ps
    set density [expr {$toggles / $window_ns}]
    set duty [expr {min(1.0, max(0.0, double($high_ps) / $window_ps))}]
    foreach pin $pins {
        set_power_activity -pins $pin -density $density -duty $duty
    }
    incr pins_set $count
    incr clock_pins_set $clocks
}

set coverage [expr {$pins_total ? double($pins_set) / $pins_total : 0.0}]
set clock_coverage [expr {$clock_pins_total ? double($clock_pins_set) / $clock_pins_total : 0.0}]
puts [format "activity_power: %d of %d pins (%.2f%%) and %d of %d clock pins (%.2f%%) take simulated activity" \
          $pins_set $pins_total [expr {100 * $coverage}] $clock_pins_set $clock_pins_total \
          [expr {100 * $clock_coverage}]]
if {[llength $missing] > 0} {
    puts "activity_power: nets without activity, such as: [join $missing {, }]"
}
set least [expr {[info exists ::env(POWER_MIN_COVERAGE)] ? $::env(POWER_MIN_COVERAGE) : 0.95}]
if {$coverage < $least || $clock_coverage < $least} {
    puts "activity_power: FAIL, coverage below [expr {100 * $least}]%"
    exit 1
}

# ------------------------------------------------------------------
# Power of each instance
# ------------------------------------------------------------------

set scene  [sta::cmd_scene]
set output [open $::env(POWER_OUT).tmp w]
puts $output "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach instance [get_cells *] {
    lassign [sta::instance_power $instance $scene] internal switching leakage all
    puts $output [format "%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" [get_full_name $instance] \
                      [get_property $instance ref_name] $internal $switching $leakage $all]
    set total [expr {$total + $all}]
}
close $output
file rename -force $::env(POWER_OUT).tmp $::env(POWER_OUT)
puts [format "activity_power: %s at %s, window %.3f ns, %.3f mW" $::env(POWER_OUT) $corner \
          [expr {$window_ps / 1000.0}] [expr {$total * 1e3}]]
