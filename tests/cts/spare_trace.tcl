# ------------------------------------------------------------------
# spare_trace.tcl   the clock tree of the placed layout with spare cells
#                   taken away or their inputs cut
# ------------------------------------------------------------------

# Reads the placement stage's database of a build, takes away the spare
# cells whose names match TRACE_DROP, changes those that match TRACE_CHANGE
# as TRACE_HOW says, and builds the clock trees as the clock tree stage does
# (SRAM clock pins off, eight sinks a cluster, the same skew bound), with
# TRACE_OPTIONS added. It prints one line with the buffers of each tree, its
# leaf buffers and their fanouts, counted in the database. The build's own
# database is never written; with TRACE_SAVE the trees go to a folder of
# their own for the power estimate.
#
#   BUILD_DIR      build folder whose place/tmu.odb is read
#   TRACE_NAME     name of the variant, printed
#   TRACE_DROP     regular expression of spare cells taken away (- or empty: none)
#   TRACE_CHANGE   regular expression of spare cells changed (- or empty: none)
#   TRACE_HOW      cut (inputs cut, the default), a cell name (that cell in the
#                  same place), a placement status (PLACED, FIRM, LOCKED) or
#                  blockage (the cell taken away, a placement blockage on its box)
#   TRACE_OPTIONS  name of a tool setting (tools/layout.mk) that holds further
#                  options of the tree builder (- or empty: none)
#   TRACE_SAVE     folder that the database with the trees is written to, as
#                  NAME.odb, for tests/cts/tree_power.tcl (- or empty: none)
#   THREADS        threads

source flow/tmu/setup.tcl
load_design place
set_dont_use $repair_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

proc trace_setting {variable default} {
    set value [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
    expr {$value in {"" -} ? $default : $value}
}
set name    [trace_setting TRACE_NAME trace]
set drop    [trace_setting TRACE_DROP ""]
set change  [trace_setting TRACE_CHANGE ""]
set how     [trace_setting TRACE_HOW cut]
set options [trace_setting TRACE_OPTIONS ""]
set save    [trace_setting TRACE_SAVE ""]
set db      [ord::get_db]
if {$how ni {cut PLACED FIRM LOCKED blockage} && [$db findMaster $how] eq "NULL"} {
    error "spare_trace: TRACE_HOW $how is neither cut, blockage, a placement status nor a cell"
}
if {$options ne ""} {
    if {![info exists ::env($options)]} { error "spare_trace: no tool setting $options" }
    set options $::env($options)
}

# Spare cells and their tie nets are dont_touch; the trace lifts that on
# the ones it changes.
set spares 0
set dropped 0
set changed 0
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
        continue
    }
    if {$change eq "" || ![regexp $change $inst_name]} continue
    incr changed
    switch -- $how {
        cut {
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                    incr cut_pins
                }
            }
        }
        PLACED - FIRM - LOCKED {
            $inst setPlacementStatus $how
        }
        blockage {
            set box [$inst getBBox]
            odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
        default {
            # The new cell takes the old one's nets on pins of the same
            # name; other pins stay open, which the cut variants show to
            # make no difference.
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
            }
            lassign [$inst getLocation] x y
            set orient [$inst getOrient]
            set status [$inst getPlacementStatus]
            set dont_touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create $block [$db findMaster $how] $inst_name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus $status
            dict for {pin net} $nets {
                set iterm [$inst findITerm $pin]
                if {$iterm ne "NULL"} { $iterm connect $net }
            }
            $inst setDoNotTouch $dont_touch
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
clock_tree_synthesis -sink_clustering_size 8 {*}$::env(CTS_TOOL_ARGS) {*}$options

# The builder names its buffers clkbuf_*, its leaf buffers clkbuf_leaf_*,
# each after the net it buffers: those of ring_clk end in _ring_clk, and
# all others belong to clk and the clock gates behind it.
set figures {}
foreach clock {clk ring_clk} {
    set buffers 0
    set leaves 0
    set full 0
    set fanouts {}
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
        dict incr fanouts $sinks
    }
    if {$buffers == 0} {
        error "spare_trace: no buffer of $clock found under the builder's names"
    }
    set spread [join [lmap fanout [lsort -integer [dict keys $fanouts]] { format %d:%d $fanout [dict get $fanouts $fanout] }]]
    lappend figures "$clock $buffers buffers $leaves leaves $full of fanout 8 (leaves by fanout $spread)"
}
puts [format "spare_trace: %-12s %4d of %d spare cells taken away, %3d changed, %4d inputs cut; %s" \
    $name $dropped $spares $changed $cut_pins [join $figures "; "]]

if {$save ne ""} {
    file mkdir $save
    write_db $save/$name.odb
}
