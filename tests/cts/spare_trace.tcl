# ------------------------------------------------------------------
# spare_trace.tcl   the clock tree of the placed layout with spare cells
#                   taken away or their inputs cut
# ------------------------------------------------------------------

# Reads the placement stage's database of a build, takes away the spare
# cells whose names match TRACE_DROP, or cuts the inputs of those that
# match TRACE_CUT, and builds the clock trees as the clock tree stage does
# (SRAM clock pins off, eight sinks a cluster, the same skew bound). It
# prints one line with the buffers of each tree, its leaf buffers and the
# leaves that drive the fanout limit of eight, counted in the database.
# Nothing is written back: the trace only explains the tree's size.
#
#   BUILD_DIR    build folder whose place/tmu.odb is read
#   TRACE_NAME   name of the variant, printed
#   TRACE_DROP   regular expression of spare cells taken away (- or empty: none)
#   TRACE_CUT    regular expression of spare cells whose inputs are cut (- or
#                empty: none)
#   THREADS      threads

source flow/tmu/setup.tcl
load_design place
set_dont_use $repair_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

set name [expr {[info exists ::env(TRACE_NAME)] ? $::env(TRACE_NAME) : "trace"}]
set drop [expr {[info exists ::env(TRACE_DROP)] ? $::env(TRACE_DROP) : ""}]
set cut  [expr {[info exists ::env(TRACE_CUT)]  ? $::env(TRACE_CUT)  : ""}]
if {$drop eq "-"} { set drop "" }
if {$cut eq "-"} { set cut "" }

# Spare cells and their tie nets are dont_touch; the trace lifts that on
# the ones it changes.
set spares 0
set dropped 0
set cut_pins 0
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![string match spare_* $inst_name]} continue
    incr spares
    if {$drop ne "" && [regexp $drop $inst_name]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr dropped
    } elseif {$cut ne "" && [regexp $cut $inst_name]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                $iterm disconnect
                incr cut_pins
            }
        }
    }
}
if {$spares == 0} {
    error "spare_trace: no spare cell in $build_dir/place/$design.odb"
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm A_CLK] disconnect
    }
}
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15

# The builder names its buffers clkbuf_*, its leaf buffers clkbuf_leaf_*,
# each after the net it buffers: those of ring_clk end in _ring_clk, and
# all others belong to clk and the clock gates behind it.
set figures {}
foreach clock {clk ring_clk} {
    set buffers 0
    set leaves 0
    set full 0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {![string match clkbuf_* $inst_name]} continue
        if {[string match *_ring_clk $inst_name] != ($clock eq "ring_clk")} continue
        incr buffers
        if {![string match clkbuf_leaf_* $inst_name]} continue
        incr leaves
        set sinks 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} { incr sinks }
            }
        }
        if {$sinks == 8} { incr full }
    }
    if {$buffers == 0} {
        error "spare_trace: no buffer of $clock found under the builder's names"
    }
    lappend figures "$clock $buffers buffers $leaves leaves $full of fanout 8"
}
puts [format "spare_trace: %-8s %4d of %d spare cells taken away, %4d inputs cut; %s" \
    $name $dropped $spares $cut_pins [join $figures "; "]]
