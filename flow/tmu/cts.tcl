# ------------------------------------------------------------------
# cts.tcl   clock trees, SRAM clock taps and repair of tmu
# ------------------------------------------------------------------

source flow/tmu/setup.tcl
load_design place
file mkdir $build_dir/cts/reports

set_dont_use $repair_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------

# The SRAM clock pins leave the tree while it is built and are tapped from
# it afterwards, ahead of their read registers.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    dict set sram_clocks $inst [$pin getNet]
    $pin disconnect
}

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too, so clusters take at
# most eight sinks. The builder's skew bound comes from the tool settings
# (CTS_TOOL_ARGS); it keeps the port registers near the mean arrival.
clock_tree_synthesis -sink_clustering_size 8 {*}$::env(CTS_TOOL_ARGS)

estimate_parasitics -placement

# The builder can leave a clock or gated branch of ten registers or fewer
# without a tree, which sign-off fails: each such net gets a buffer.
proc is_clock_source {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$iterm isOutputSignal] && [string match sg13g2_*lgcp_* [$master getName]]}
}
set untreed 0
foreach net [$block getNets] {
    set sinks 0
    set source 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
        if {[is_clock_source $iterm]} { set source 1 }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {clk ring_clk}} { set source 1 }
    }
    if {$source && $sinks} {
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -buffer_name clock_leaf
        incr untreed
    }
}
puts "cts: $untreed clock nets without a tree given a buffer"

# ------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------

# Registers fed by an SRAM's read data through four cells at most: the
# capture and reference banks feed theirs directly, the lag banks through
# their bank select.
proc read_registers {macro} {
    set registers {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set nets [list [$iterm getNet]]
        set found [llength $registers]
        for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set inst [$load getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match sg13g2_*df* $master]} {
                        lappend registers [$inst findITerm CLK]
                    } elseif {![[$inst getMaster] isBlock]} {
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                        }
                    }
                }
            }
            set nets $next
            if {[llength $registers] > $found} break
        }
    }
    lsort -unique $registers
}

proc late_arrival {iterm} {
    set pin [get_pins [$iterm getName /]]
    get_property $pin arrival_max_rise
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# Buffers and inverters of the core clock's ungated tree, with room for one
# more load under the fanout limit
proc tree_taps {} {
    set taps {}
    set nets [list [[$::block findBTerm clk] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                lappend nets [$out getNet]
                if {[llength [[$out getNet] getITerms]] <= 8} { lappend taps $out }
            }
        }
    }
    return $taps
}

# The tap nearest in time to the aim, among those within reach of the pin.
# A tap whose net already has eight loads is skipped, unless the buffer is
# one of them, since two SRAMs may seek the same buffer.
proc best_tap {taps aim xy {own ""}} {
    lassign $xy x y
    set best ""
    set best_cost 1e9
    foreach tap $taps {
        if {[$tap getNet] ne $own && [llength [[$tap getNet] getITerms]] > 8} continue
        lassign [iterm_xy $tap] tx ty
        set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($::dbu)}]
        set cost [expr {abs([late_arrival $tap] - $aim) + 0.2e-3 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $tap
        }
    }
    if {$best eq ""} {
        error "cts: no buffer of the core clock's tree has room for another load"
    }
    return $best
}

# Each tap buffer stands beside its tap and drives the wire to its SRAM.
# Behind the clock gates the ungated tree is sparse, and a buffer at the
# SRAM pin left a small tree buffer driving 0.5 mm of wire (0.9 ns slew).
set sram_advance 0.20
set guess        0.15
set taps         [tree_taps]
set tapping      {}
dict for {macro net} $sram_clocks {
    set registers [read_registers $macro]
    if {![llength $registers]} {
        error "cts: no read registers found for [$macro getName]"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers { late_arrival $pin }]] / [llength $registers]}]
    set aim  [expr {$mean - $sram_advance}]
    set clock_pin [$macro findITerm A_CLK]
    set tap [best_tap $taps [expr {$aim - $guess}] [iterm_xy $clock_pin]]
    lassign [iterm_xy $tap] x y

    set name   "[$macro getName]_clock_tap"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect [$tap getNet]
    [$buffer findITerm X] connect $output
    $clock_pin connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set tapping $macro [list $buffer $aim $registers]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Each round moves a tap buffer's input along the tree by the error of its
# SRAM's clock arrival, which takes in the buffer and both its wires.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
for {set round 0} {$round < 5} {incr round} {
    dict for {macro info} $tapping {
        lassign $info buffer aim
        set error [expr {[late_arrival [$macro findITerm A_CLK]] - $aim}]
        if {abs($error) < 0.03} continue
        set input [$buffer findITerm A]
        set aim_at_tap [expr {[late_arrival [net_driver [$input getNet]]] - $error}]
        set tap [best_tap $taps $aim_at_tap [iterm_xy [$macro findITerm A_CLK]] [$input getNet]]
        if {[$tap getNet] ne [$input getNet]} {
            $input disconnect
            $input connect [$tap getNet]
            lassign [iterm_xy $tap] x y
            $buffer setLocation $x $y
        }
    }
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# SRAM clock arrival against the mean of its read registers
proc sram_clock_table {} {
    set table [format "%-22s %9s %9s %9s %9s\n" macro registers aim_ns clock_ns lead_ns]
    dict for {macro info} $::tapping {
        lassign $info buffer aim registers
        set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers { late_arrival $pin }]] / [llength $registers]}]
        set arrival [late_arrival [$macro findITerm A_CLK]]
        append table [format "%-22s %9d %9.3f %9.3f %9.3f\n" [$macro getName] [llength $registers] \
            [expr {$mean - $::sram_advance}] $arrival [expr {$mean - $arrival}]]
    }
    return $table
}
puts -nonewline [sram_clock_table]

# ------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------

# Port budgets now count from the registers' mean clock arrival
set clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $sdc_file }
puts -nonewline $sdc_messages
estimate_parasitics -placement

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

repair_design

# Setup reads worse at global route than here, so repair aims past zero.
# Hold keeps a margin of 0.1 ns for extraction; the layout constraints add
# 0.1 ns more at the SRAM inputs.
repair_timing -setup -setup_margin 0.10
repair_timing -hold  -hold_margin 0.10

detailed_placement
check_placement

# ------------------------------------------------------------------
# Reports and save
# ------------------------------------------------------------------

estimate_parasitics -placement

# Clock arrival of each SRAM against its read registers
set file [open $build_dir/cts/reports/sram_clock.rpt w]
puts $file [sram_clock_table]
foreach corner {slow fast} {
    foreach clock {clk ring_clk} {
        puts $file [format "mean register arrival %-8s %-4s %.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
close $file

report_stage cts
save_stage cts
