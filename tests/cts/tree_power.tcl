# ------------------------------------------------------------------
# tree_power.tcl   clock tree power of a traced tree, typical corner
# ------------------------------------------------------------------

# Reads a database that tests/cts/spare_trace.tcl saved (POWER_DB) at the
# typical corner (1.20 V, 25 C) and prints the power of the builder's
# buffers of clk and ring_clk. The clocks are the functional ones,
# propagated, so every net of the tree toggles twice a period. A buffer's
# switching power is that of its output net, wire and sink pins included.
# The SRAM clock pins are off the tree, as in the trace.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set database $::env(POWER_DB)
set name     [file rootname [file tail $database]]
if {![file exists $database]} {
    error "tree_power: no database $database"
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/${macro}_typ_1p20V_25C.lib
}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $database

create_clock -name clk      -period 6.45 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------
# Tree buffers
# ------------------------------------------------------------------

set block [ord::get_db_block]
foreach clock {clk ring_clk} {
    set cells {}
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {![string match clkbuf_* $inst_name]} continue
        if {[string match *_ring_clk $inst_name] != ($clock eq "ring_clk")} continue
        lappend cells $inst_name
    }
    if {![llength $cells]} {
        error "tree_power: no buffer of $clock in $database"
    }

    set report [with_output_to_variable text {
        report_power -instances [get_cells $cells] -digits 6
    }]
    set sums {0.0 0.0 0.0 0.0}
    set rows 0
    foreach line [split $text \n] {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 0]]} continue
        set sums [lmap sum $sums value [lrange $fields 0 3] { expr {$sum + $value} }]
        incr rows
    }
    if {$rows != [llength $cells]} {
        error "tree_power: $rows rows of power read for [llength $cells] buffers of $clock"
    }
    lassign $sums internal switching leakage total
    puts [format "tree_power: %-12s %-8s %4d buffers internal %.3f mW switching %.3f mW leakage %.4f mW total %.3f mW" \
        $name $clock $rows [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
