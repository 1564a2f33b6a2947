# ------------------------------------------------------------------
# pins.tcl   pin order of tmu on the north and south edges
# ------------------------------------------------------------------

# Each edge lists its groups from west to east, and each group its ports in
# the front end's bit order. A bus a:b runs from bit a in the west to bit b.
set south_edge {
    received  {rx_valid rx_ready rx_data[0:63] rx_ts[0:47]}
    result    {res_valid res_ready res_data[0:63]}
    reference {ref_valid ref_ready ref_data[0:63] ref_ts[0:47]}
}
set north_edge {
    ring      {ring_clk ring_rst_n ring_in_valid ring_in_data[0:7] ring_out_valid ring_out_data[0:7]}
    core      {rst_n clk}
    scan      {scan_en scan_in[0:15] scan_out[0:15]}
}

# ------------------------------------------------------------------
# Spacing
# ------------------------------------------------------------------

set pin_layer    Metal4
set pin_pitch    [expr {8 * 0.48}]
set group_gap    40.0
set pin_size     {0.30 1.00}

set die   [$block getDieArea]
set die_x [expr {[$die xMin] / double($dbu)}]
set die_w [expr {[$die dx] / double($dbu)}]
set die_y [expr {[$die yMin] / double($dbu)}]
set die_t [expr {[$die yMax] / double($dbu)}]

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Expands the ranges of a group into port names
proc group_ports {group} {
    set ports {}
    foreach item $group {
        if {[regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $item -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend ports "$bus\[$bit\]"
            }
        } else {
            lappend ports $item
        }
    }
    return $ports
}

# The middle group of an edge is centred on the die, so the core clock
# enters at the north centre and the result bus leaves at the south centre.
# The outer groups follow at one gap from it.
proc place_edge {edge y} {
    lassign [dict keys $edge] west middle east
    set width {}
    foreach name [list $west $middle $east] {
        dict set width $name [expr {([llength [group_ports [dict get $edge $name]]] - 1) * $::pin_pitch}]
    }
    set start(middle) [expr {$::die_x + ($::die_w - [dict get $width $middle]) / 2.0}]
    set start(west)   [expr {$start(middle) - $::group_gap - [dict get $width $west]}]
    set start(east)   [expr {$start(middle) + [dict get $width $middle] + $::group_gap}]
    foreach {side name} [list west $west middle $middle east $east] {
        set x [expr {round($start($side) / 0.48) * 0.48}]
        foreach port [group_ports [dict get $edge $name]] {
            place_pin -pin_name $port -layer $::pin_layer -location [list $x $y] \
                -pin_size $::pin_size -force_to_die_boundary
            set x [expr {$x + $::pin_pitch}]
        }
    }
}

place_edge $south_edge $die_y
place_edge $north_edge $die_t
