# ------------------------------------------------------------------
# route_trial.tcl   a chip's route around and over the block's abstract
# ------------------------------------------------------------------

# A top of the block's abstract alone, as a chip would see it: the block
# stands in a die with a margin on every side. Each signal pin of the block
# gets a net to a top pin on the same edge of the die, the top pins spread
# evenly along that edge in the pins' order, so that most nets turn in the
# margin and enter the block's pin from a horizontal layer. Feed-through
# nets cross the die from west to east over the block, and a TopMetal2 grid
# of the chip joins the block's TopMetal1 straps through a macro grid with
# add_pdn_connect alone, as the integration notes ask. The trial then
# routes globally and in detail on Metal2 to TopMetal2 and fails unless:
# every net is routed, the router leaves no violation, the antenna check
# with the abstract's antenna data finds none and reads every block pin,
# each feed-through stays on TopMetal2 over the block, and every TopMetal1
# strap of the block meets TopVia2 cuts of its own net.
#
#   TRIAL_DIR   output folder
#   TRIAL_LEF   the abstract (default views/tmu.lef)
#   THREADS     threads of the router
#   TRIAL_ROUTE_ARGS  further options of the detailed route (none by
#               default; make chip-trial CHIP_TRIAL_CURE=0 passes the
#               router's option that leaves out its antenna cure)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out      $::env(TRIAL_DIR)
set lef      [expr {[info exists ::env(TRIAL_LEF)] ? $::env(TRIAL_LEF) : "views/tmu.lef"}]
set route_args [expr {[info exists ::env(TRIAL_ROUTE_ARGS)] ? $::env(TRIAL_ROUTE_ARGS) : ""}]
file mkdir $out
set_thread_count $::env(THREADS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $lef

set db     [ord::get_db]
set tech   [$db getTech]
set master [$db findMaster tmu]
if {$master eq "NULL"} {
    error "route_trial: $lef holds no macro tmu"
}
set dbu    [$tech getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }

# ------------------------------------------------------------------
# Top design
# ------------------------------------------------------------------

# The margin leaves room for the turns of the pins' nets; the feed-throughs
# lie between the chip's straps. The block's pins stand on its own Metal4
# tracks (0.48 um from its origin), so the block goes on the chip's track
# grid: an origin at a multiple of 0.48 um across and 0.42 um up.
# TRIAL_SHIFT moves it off that grid, by the given um across, to show the
# cost of an origin off the tracks.
set shift       [expr {[info exists ::env(TRIAL_SHIFT)] ? $::env(TRIAL_SHIFT) : 0.0}]
set margin      [expr {209 * 0.48}]
set margin_y    [expr {239 * 0.42}]
set block_w     [expr {[$master getWidth] / double($dbu)}]
set block_h     [expr {[$master getHeight] / double($dbu)}]
set die_w       [expr {$block_w + 2 * $margin}]
set die_h       [expr {$block_h + 2 * $margin_y}]
set strap_pitch 100.0
set strap_width 4.0
set feed_count  8

set chip  [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip tmu_chip_trial]
$block setDefUnits $dbu

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
    -core_area [list 0 0 $die_w $die_h] -site CoreSite
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}

set inst [odb::dbInst_create $block $master u_tmu]
$inst setOrigin [um [expr {$margin + $shift}]] [um $margin_y]
$inst setPlacementStatus FIRM

proc make_pin {net name io layer x1 y1 x2 y2} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $io
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$::tech findLayer $layer] [um $x1] [um $y1] [um $x2] [um $y2]
    $bpin setPlacementStatus FIRM
}

# Signal pins, grouped by the edge of the block that holds them
set edges {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[$box yMin] == 0} {
        set edge south
    } elseif {[$box yMax] == [$master getHeight]} {
        set edge north
    } else {
        error "route_trial: pin [$mterm getName] lies on no north or south edge"
    }
    dict lappend edges $edge [list $x [$mterm getName] [$mterm getIoType] $layer]
}

set pin_nets {}
dict for {edge pins} $edges {
    set pins [lsort -real -index 0 $pins]
    set count [llength $pins]
    set step [expr {($die_w - 2 * $margin) / $count}]
    set index 0
    foreach pin $pins {
        lassign $pin x name io layer
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        [$inst findITerm $name] connect $net
        set top_x [expr {$margin + ($index + 0.5) * $step}]
        set top_x [expr {round($top_x / 0.48) * 0.48}]
        if {$edge eq "south"} {
            make_pin $net $name $io $layer [expr {$top_x - 0.15}] 0 [expr {$top_x + 0.15}] 1
        } else {
            make_pin $net $name $io $layer [expr {$top_x - 0.15}] [expr {$die_h - 1}] \
                [expr {$top_x + 0.15}] $die_h
        }
        lappend pin_nets $net
        incr index
    }
    puts [format "route_trial: %d pins on the %s edge, top pins every %.2f um" $count $edge $step]
}

# Feed-throughs from west to east, midway between the chip's straps
set feed_nets {}
for {set index 0} {$index < $feed_count} {incr index} {
    set y [expr {$margin_y + (2 * $index + 2) * $strap_pitch - $strap_pitch / 4.0}]
    set net [odb::dbNet_create $block feed_$index]
    $net setSigType SIGNAL
    make_pin $net feed_${index}_in INPUT TopMetal2 0 [expr {$y - 1}] 4 [expr {$y + 1}]
    make_pin $net feed_${index}_out OUTPUT TopMetal2 [expr {$die_w - 4}] [expr {$y - 1}] $die_w [expr {$y + 1}]
    lappend feed_nets $net
}

# ------------------------------------------------------------------
# The chip's grid
# ------------------------------------------------------------------

foreach {name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
    [$inst findITerm $name] connect $net
}
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name chip -voltage_domains CORE
add_pdn_stripe -grid chip -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$margin_y / 2.0}] -extend_to_boundary
define_pdn_grid -name block -macro -instances u_tmu -halo {0 0 0 0} -voltage_domains CORE
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

# Every TopMetal1 strap of the block must meet a TopVia2 cut of its net.
proc cut_boxes {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            foreach shape [$sbox getViaBoxes] {
                if {[[$shape getTechLayer] getName] eq "TopVia2"} {
                    lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    return $boxes
}

set unjoined 0
set straps 0
set fewest_cuts ""
set transform [$inst getTransform]
foreach name {VDD VSS} {
    set cuts [cut_boxes [$block findNet $name]]
    foreach mpin [[$master findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            incr straps
            set joined 0
            foreach cut $cuts {
                lassign $cut x1 y1 x2 y2
                if {$x1 >= [$rect xMin] && $x2 <= [$rect xMax] && $y1 >= [$rect yMin] && $y2 <= [$rect yMax]} {
                    incr joined
                }
            }
            if {!$joined} {
                incr unjoined
            }
            if {$fewest_cuts eq "" || $joined < $fewest_cuts} {
                set fewest_cuts $joined
            }
        }
    }
}
puts "route_trial: $straps TopMetal1 straps of the block, $unjoined without a TopVia2 cut of their net, fewest cuts on one strap $fewest_cuts"

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal Metal2-TopMetal2
with_output_to_variable route_text {
    global_route -guide_file $out/trial.guide -critical_nets_percentage 0
}
puts -nonewline $route_text
set overflow 0
regexp {(\d+) gcell edges exceed} $route_text -> overflow

set drc_report $out/drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer Metal2 -top_routing_layer TopMetal2 \
    -verbose 1 {*}$route_args
# The router writes its report only when it leaves violations.
set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}

# The abstract's pins carry their antenna data (gate and diffusion areas and
# the block's own ratios), which the chip's check adds its wires to.
set antennas [check_antennas -report_file $out/antenna.rpt -verbose]
set handle [open $out/antenna.rpt]
set antenna_text [read $handle]
close $handle
# Each gate pin lists its cumulative area ratio with the required one; the
# worst share of the limit is kept. The block's input pins are the gates.
set worst_share 0.0
foreach {- ratio limit} [regexp -all -inline \
        {Cumulative area ratio:\s+([0-9.]+)\s+Required ratio:\s+([0-9.]+) \(Cumulative area\)} $antenna_text] {
    if {$limit > 0} {
        set worst_share [expr {max($worst_share, $ratio / $limit)}]
    }
}
set block_pins [regexp -all {Pin:\s+u_tmu/} $antenna_text]
set gate_pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        incr gate_pins
    }
}

# ------------------------------------------------------------------
# Judge
# ------------------------------------------------------------------

# Wire length by layer of each named net, from the routed DEF. A route is
# a chain of points "( x y [extension] )", where * repeats a coordinate; a
# via name or RECT between them ends no segment.
proc def_layer_lengths {path names} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set start [string first "\nNETS " $text]
    if {$start < 0} {
        error "route_trial: $path has no NETS section"
    }
    set lengths {}
    foreach name $names {
        set pattern "\n\\s*- [string map {[ \\[ ] \\]} $name]\\s"
        if {![regexp -indices -start $start $pattern $text found]} {
            error "route_trial: $path has no net $name"
        }
        set end [string first ";" $text [lindex $found 1]]
        set body [string range $text [lindex $found 1] $end]
        set layers {}
        foreach statement [regexp -all -inline {(?:ROUTED|NEW)\s+[^\n]*} $body] {
            if {![regexp {^(?:ROUTED|NEW)\s+(\S+)} $statement -> layer]} continue
            set x ""
            set y ""
            foreach {- px py} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $statement] {
                if {$px eq "*"} { set px $x }
                if {$py eq "*"} { set py $y }
                if {$x ne ""} {
                    dict incr layers $layer [expr {abs($px - $x) + abs($py - $y)}]
                }
                set x $px
                set y $py
            }
        }
        dict set lengths $name $layers
    }
    return $lengths
}

set unrouted {}
foreach net [concat $pin_nets $feed_nets] {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

write_def $out/tmu_chip_trial.def
write_db $out/tmu_chip_trial.odb

set feed_lengths [def_layer_lengths $out/tmu_chip_trial.def [lmap net $feed_nets {$net getName}]]
set block_x1 [um [expr {$margin + $shift}]]
set block_x2 [expr {$block_x1 + [$master getWidth]}]
set feed_off {}
set report [open $out/route_trial.rpt w]
puts $report "net\tlayer\tlength_um"
foreach net $feed_nets {
    set layers [dict get $feed_lengths [$net getName]]
    dict for {layer length} $layers {
        puts $report [format "%s\t%s\t%.2f" [$net getName] $layer [expr {$length / double($dbu)}]]
    }
    # Over the block only TopMetal2 is free, so the net must carry the
    # block's width on it.
    set top [expr {[dict exists $layers TopMetal2] ? [dict get $layers TopMetal2] : 0}]
    if {$top < $block_x2 - $block_x1} {
        lappend feed_off [$net getName]
    }
}
set longest 0
set longest_net ""
foreach net $pin_nets {
    set length [[$net getWire] getLength]
    if {$length > $longest} {
        set longest $length
        set longest_net [$net getName]
    }
}
close $report

set summary [format "route_trial: %d pin nets and %d feed-throughs; %d unrouted; %d overflow; %d router violations; %d feed-throughs off TopMetal2; %d of %d straps unjoined; longest pin net %s %.1f um" \
    [llength $pin_nets] [llength $feed_nets] [llength $unrouted] $overflow $violations \
    [llength $feed_off] $unjoined $straps $longest_net [expr {$longest / double($dbu)}]]
puts $summary
puts [format "route_trial: %d antenna violations; %d of %d block inputs read; worst cumulative area ratio %.1f%% of its limit" \
    $antennas $block_pins $gate_pins [expr {100.0 * $worst_share}]]
if {[llength $unrouted]} {
    puts "route_trial: unrouted: [join [lrange $unrouted 0 19] { }]"
}
if {[llength $feed_off]} {
    puts "route_trial: feed-throughs off TopMetal2: [join $feed_off { }]"
}
if {[llength $unrouted] || $overflow || $violations || [llength $feed_off] || $unjoined || !$straps ||
        $antennas || $block_pins != $gate_pins} {
    puts "route_trial: FAIL"
    exit 1
}
puts "route_trial: PASS"
