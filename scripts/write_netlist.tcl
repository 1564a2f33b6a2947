# ------------------------------------------------------------------
# write_netlist.tcl   netlist of a saved layout stage
# ------------------------------------------------------------------

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Ports left out of the copy, such as scan outputs that the RTL ties low
set patterns [expr {[info exists ::env(REMOVE_PORTS)] ? $::env(REMOVE_PORTS) : {}}]
set removed 0
foreach port [$block getBTerms] {
    foreach pattern $patterns {
        if {[string match $pattern [$port getName]]} {
            odb::dbBTerm_destroy $port
            incr removed
            break
        }
    }
}

# Fill and decap cells carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {_(fill|decap)_} [$master getName]]} { lappend physical [$master getName] }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST)
puts "write_netlist: $::env(NETLIST) from $::env(LAYOUT_DB), $removed ports removed"
