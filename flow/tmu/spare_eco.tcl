# ------------------------------------------------------------------
# spare_eco.tcl   metal-only change on the spare cells
# ------------------------------------------------------------------

# The routed database of the release (ECO_START) takes the gates of
# ECO_PATCH on its spare cells. No cell moves, appears or goes: only the
# spares' pins are reconnected and the touched nets routed again.
source flow/tmu/setup.tcl
set start_db $::env(ECO_START)
set patch    $::env(ECO_PATCH)
set reports  $build_dir/eco/reports
file mkdir $reports

read_db $start_db
set ::clock_tree_built 1
with_output_to_variable ::sdc_messages { read_sdc $sdc_file }
puts -nonewline $::sdc_messages
source $platform/setRC.tcl
corner_wire_rc

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
routing_adjustments

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set eco_names {}
source $patch

# ------------------------------------------------------------------
# Names
# ------------------------------------------------------------------

# The database keeps the bus brackets of register names escaped
proc escaped {name} { string map {[ \\[ ] \\]} $name }

proc find_inst {name} {
    foreach candidate [list $name [escaped $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} { return $inst }
    }
    error "eco: no instance $name"
}

proc find_net {name} {
    foreach candidate [list $name [escaped $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} { return $net }
    }
    error "eco: no net $name"
}

proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $inst_name/$pin" }
    return $iterm
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc net_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { return {} }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ------------------------------------------------------------------
# State before the change
# ------------------------------------------------------------------

# Every cell, fill included, and the pins of every signal net
source flow/tmu/db_state.tcl

set cells_before [cell_states]
set pins_before  [net_pins]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco/start.spef
read_corner_spef $build_dir/eco/start.spef
set slack_before [dict create \
    setup_slow [worst_slack -max -corner slow] \
    hold_slow  [worst_slack -min -corner slow] \
    hold_fast  [worst_slack -min -corner fast]]

# ------------------------------------------------------------------
# Signals
# ------------------------------------------------------------------

# Nets of the block that the patch reads, before any pin moves
set signal_nets {}
set tree_roots {}
dict for {name source} $eco_signals {
    switch [lindex $source 0] {
        net  { dict set signal_nets $name [find_net [lindex $source 1]] }
        pin  {
            set net [[find_iterm [lindex $source 1] [lindex $source 2]] getNet]
            if {$net eq "NULL"} { error "eco: pin [lrange $source 1 2] is on no net" }
            dict set signal_nets $name $net
        }
        tree { dict set tree_roots $name [find_net [lindex $source 1]] }
        low  { }
        default { error "eco: signal $name has an unknown source '$source'" }
    }
}

# Every net that a tree root reaches through buffers, with its load count
# and whether a buffer is among its loads
proc tree_branches {root} {
    set branches {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $branches [$net getName]]} continue
        set loads 0
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                set leaf 0
                set out [$inst findITerm X]
                if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
        dict set branches [$net getName] [list $net $loads $leaf]
    }
    return $branches
}

# ------------------------------------------------------------------
# Spares for the gates
# ------------------------------------------------------------------

# Free spares by cell; a spare is free while its output drives nothing
set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_tielo"} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { dict lappend free $master $inst }
}

# Each gate aims at the mean place of the nets of the block that it joins;
# a gate between new nets only takes the mean of its neighbours' aims.
proc mean {points} {
    list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
         [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
}

set own {}
set gate_nets {}
foreach {gate master pins} $eco_gates {
    set points {}
    foreach {pin signal} $pins {
        dict lappend gate_nets $signal $gate
        if {[dict exists $signal_nets $signal]} {
            set point [net_centre [dict get $signal_nets $signal]]
            if {[llength $point]} { lappend points $point }
        }
    }
    foreach {move target} $eco_moves {
        if {$target in [dict values $pins]} {
            lappend points [centre [find_inst [lindex $move end-1]]]
        }
    }
    if {[llength $points]} {
        set aim($gate) [mean $points]
        dict set own $gate 1
    }
}
for {set round 0} {$round < 8} {incr round} {
    foreach {gate master pins} $eco_gates {
        if {[dict exists $own $gate]} continue
        set points {}
        foreach {pin signal} $pins {
            foreach other [dict get $gate_nets $signal] {
                if {$other ne $gate && [info exists aim($other)]} { lappend points $aim($other) }
            }
        }
        if {[llength $points]} { set aim($gate) [mean $points] }
    }
}

set assigned {}
foreach {gate master pins} $eco_gates {
    if {![info exists aim($gate)]} { error "eco: gate $gate joins no net of the block" }
    set best {}
    set best_distance 1e12
    foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
        set gap [distance [centre $inst] $aim($gate)]
        if {$gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    if {$best eq ""} { error "eco: no free spare $master for $gate" }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set assigned $gate $best
    puts [format "eco: %-12s on %-18s %-16s %6.1f um from its aim" $gate [$best getName] $master $best_distance]
}

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------

global_route -start_incremental

# The nearest leaf branch with room for one more load stands for a tree
# signal
proc tree_net {name point} {
    set best {}
    set best_distance 1e12
    dict for {branch info} [tree_branches [dict get $::tree_roots $name]] {
        lassign $info net loads leaf
        if {$loads >= 8 || !$leaf || [$net getBTerms] ne ""} continue
        set place [net_centre $net]
        if {![llength $place]} continue
        set gap [distance $place $point]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq ""} { error "eco: tree $name has no branch with room" }
    return $best
}

proc signal_net {signal gate} {
    if {[dict exists $::signal_nets $signal]} {
        return [dict get $::signal_nets $signal]
    }
    if {[dict exists $::tree_roots $signal]} {
        return [tree_net $signal [centre [dict get $::assigned $gate]]]
    }
    set name [expr {[dict exists $::eco_names $signal] ? [dict get $::eco_names $signal] : "eco_$signal"}]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# Reconnects a pin; the keep flags of its cell and of the net it leaves are
# lifted for it, and the old net's flag is set again, so that the tie nets
# of the spares left unused stay kept
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    $iterm connect $net
}

# Moves first, so that the signals they name are still the old nets
set moved {}
foreach {move target} $eco_moves {
    switch [lindex $move 0] {
        pin {
            lappend moved [find_iterm [lindex $move 1] [lindex $move 2]] $target
        }
        cone {
            lassign $move - signal inst_name pin
            set cone {}
            set queue [list [find_iterm $inst_name $pin]]
            while {[llength $queue]} {
                set queue [lassign $queue iterm]
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set inst [$driver getInst]
                    set master [$inst getMaster]
                    if {[dict exists $cone [$inst getName]] || [$master getType] eq "BLOCK"
                        || [regexp {^sg13g2_(s?df|dl)} [$master getName]]} continue
                    dict set cone [$inst getName] 1
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal]} { lappend queue $input }
                    }
                }
            }
            foreach iterm [[dict get $signal_nets $signal] getITerms] {
                if {[$iterm isInputSignal] && [dict exists $cone [[$iterm getInst] getName]]} {
                    lappend moved $iterm $target
                }
            }
        }
    }
}

foreach {gate master pins} $eco_gates {
    set inst [dict get $assigned $gate]
    foreach {pin signal} $pins {
        if {$signal eq "low"} continue
        reconnect [$inst findITerm $pin] [signal_net $signal $gate]
    }
}
foreach {iterm target} $moved {
    set net [signal_net $target {}]
    puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves to [$net getName]"
    reconnect $iterm $net
}
dict for {gate inst} $assigned {
    $inst setDoNotTouch 1
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set pins_after [net_pins]
set touched {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        set net [$block findNet $name]
        dict set touched $name $net
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

set drc_report $reports/drc.rpt
detailed_route -output_drc $drc_report \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
global_connect

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Not a cell may differ from the start
set cells_after [cell_states]
set changed_cells 0
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} { incr changed_cells }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} { incr changed_cells }
}
if {$changed_cells} {
    error "eco: $changed_cells cells differ from the start database"
}

save_stage eco

set violations [router_violations $drc_report]
set antennas [check_antennas -report_file $reports/antenna.rpt]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/eco/$design.spef
read_corner_spef $build_dir/eco/$design.spef
set slack_after [dict create \
    setup_slow [worst_slack -max -corner slow] \
    hold_slow  [worst_slack -min -corner slow] \
    hold_fast  [worst_slack -min -corner fast]]

# ------------------------------------------------------------------
# Record
# ------------------------------------------------------------------

set file [open $reports/changes.rpt w]
puts $file [format "%-14s %-22s %-18s %s" gate spare cell "x_um y_um"]
dict for {gate inst} $assigned {
    puts $file [format "%-14s %-22s %-18s %s" $gate [$inst getName] [[$inst getMaster] getName] [centre $inst]]
}
puts $file ""
puts $file [format "%-40s %10s" net length_um]
set longest {0 none}
dict for {name net} $touched {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
    if {![dict exists $pins_before $name] && $length > [lindex $longest 0]} { set longest [list $length $name] }
    puts $file [format "%-40s %10.1f" $name $length]
}
puts $file ""
dict for {name value} $slack_before {
    puts $file [format "slack %-12s %8.3f -> %8.3f ns" $name $value [dict get $slack_after $name]]
}
puts $file "longest new net  [lindex $longest 1], [format %.1f [lindex $longest 0]] um"
puts $file "cells changed    $changed_cells"
close $file

report_stage eco [dict create \
    overflow           [stage_figure grt overflow] \
    router_drc         $violations \
    antenna_violations $antennas \
    eco_spares_used    [dict size $assigned] \
    eco_nets_routed    [dict size $touched] \
    eco_longest_net_um [format %.1f [lindex $longest 0]] \
    eco_cells_changed  $changed_cells]
