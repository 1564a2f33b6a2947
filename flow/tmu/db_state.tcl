# ------------------------------------------------------------------
# db_state.tcl   cells and net pins of the database, for the ECO stages
# ------------------------------------------------------------------

# Master, place, orientation and status of each cell, by name. Cells whose
# master matches skip_pattern are left out.
proc cell_states {{skip_pattern ""}} {
    set states {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {$skip_pattern ne "" && [string match $skip_pattern $master]} continue
        dict set states [$inst getName] [list $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $states
}

# The sorted pins of each signal net, by net name
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set names [lmap iterm [$net getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
        lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
