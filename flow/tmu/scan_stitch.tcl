# ------------------------------------------------------------------
# scan_stitch.tcl   scan chains stitched by placement
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core_chains 15
set ring_chain  15
set band_height [expr {4 * 3.78}]

# ------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------

# The scan flops that a clock port reaches through buffers, inverters and
# clock gates
proc clock_sinks {port} {
    set sinks {}
    set nets [list [[$::block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdfrbp* $master]} {
                if {$pin eq "CLK"} { lappend sinks $inst }
            } elseif {[regexp {^sg13g2_(buf|inv|s?lgcp)_} $master] && $pin in {A CLK}} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $sinks
}

set core_flops [clock_sinks clk]
set ring_flops [clock_sinks ring_clk]

set all_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { incr all_flops }
}
if {$all_flops != [llength $core_flops] + [llength $ring_flops]} {
    error "scan: [expr {$all_flops - [llength $core_flops] - [llength $ring_flops]}] scan flops are on neither clock"
}

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Bands across a strip, each walked the other way from the one before,
# from north to south or from south to north.
proc snake {flops downward} {
    set bands {}
    foreach flop $flops {
        lassign [center $flop] x y
        dict lappend bands [expr {int(floor($y / $::band_height))}] [list $x $flop]
    }
    set order {}
    set eastward 1
    foreach band [lsort -integer -[expr {$downward ? "decreasing" : "increasing"}] [dict keys $bands]] {
        set row [lsort -real -index 0 -[expr {$eastward ? "increasing" : "decreasing"}] [dict get $bands $band]]
        foreach item $row { lappend order [lindex $item 1] }
        set eastward [expr {!$eastward}]
    }
    return $order
}

# A chain runs down the west half of its strip and back up the east half,
# so both its ends lie near the north scan pins.
proc chain_order {flops} {
    set by_x [lsort -real -index 0 [lmap flop $flops { list [lindex [center $flop] 0] $flop }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] { lindex $item 1 }]
    set east [lmap item [lrange $by_x $half end] { lindex $item 1 }]
    concat [snake $west 1] [snake $east 0]
}

# A chain never ends on a synchronizer's first stage
proc keep_sync_inside {chain} {
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [string match *sync_q1* [[lindex $chain $last] getName]]} {
        set chain [lreplace $chain $last-1 $last [lindex $chain $last] [lindex $chain $last-1]]
        incr last -1
    }
    return $chain
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

proc port_net {name} {
    set port [$::block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
    }
    return $net
}

proc output_net {flop} {
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block "[$flop getName]_scan_q"]
        $q connect $net
    }
    $q getNet
}

# The scan output was tied low until now; its tie cell goes with the tie.
proc drive_scan_out {index net} {
    set port [$::block findBTerm "scan_out\[$index\]"]
    set tie [$port getNet]
    if {$tie ne "NULL"} {
        $port disconnect
        if {![llength [$tie getBTerms]] && [llength [$tie getITerms]] == 1} {
            set cell [[lindex [$tie getITerms] 0] getInst]
            if {[string match sg13g2_tie* [[$cell getMaster] getName]]} {
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $tie
            }
        }
    }
    $port connect $net
}

set chain_report [open $build_dir/place/scan_chains.txt w]
puts $chain_report [format "%-6s %-9s %6s  %s" chain clock flops "last flop"]

proc stitch {index clock chain} {
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $chain {
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop]
    }
    drive_scan_out $index $previous
    puts $::chain_report [format "%-6d %-9s %6d  %s" $index $clock [llength $chain] [[lindex $chain end] getName]]
}

# Core clock chains from balanced strips, west to east
set by_x [lsort -real -index 0 [lmap flop $core_flops { list [lindex [center $flop] 0] $flop }]]
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    set strip [lmap item [lrange $by_x $first $last] { lindex $item 1 }]
    stitch $chain clk [keep_sync_inside [chain_order $strip]]
}

# Ring clock chain
stitch $ring_chain ring_clk [keep_sync_inside [chain_order $ring_flops]]

close $chain_report
puts "scan: [llength $core_flops] flops in $core_chains chains on clk, [llength $ring_flops] on ring_clk"

# ------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------

# The enable reaches every scan flop and clock gate across the die within
# the port budget, so it gets a tree built by location from the leaves up,
# eight loads to a buffer (the kit's fanout limit) in groups taken along
# bands that widen with each level, up to one root buffer at the port.
# Repair then sizes it with the rest. Buffers and nets take different
# names, since a netlist reader refuses a cell named like a net.
set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

set loads {}
foreach iterm [$enable_net getITerms] {
    lappend loads $iterm
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        lappend loads [$inst findITerm SCE]
    }
}
foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
}

set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set level  0
set height [expr {2 * 3.78}]
while {[llength $loads] > 1} {
    set placed {}
    foreach iterm $loads {
        lassign [center [$iterm getInst]] x y
        set band [expr {int(floor($y / $height))}]
        lappend placed [list $band [expr {$band % 2 ? -$x : $x}] $x $y $iterm]
    }
    set placed [lsort -real -index 1 $placed]
    set placed [lsort -integer -index 0 $placed]

    set master [[ord::get_db] findMaster [lindex $tree_buffers [expr {min($level, 2)}]]]
    set next {}
    for {set first 0} {$first < [llength $placed]} {incr first 8} {
        set group [lrange $placed $first [expr {$first + 7}]]
        set index  "${level}_[expr {$first / 8}]"
        set buffer [odb::dbInst_create $block $master "scan_en_buffer_$index"]
        set net    [odb::dbNet_create $block "scan_en_net_$index"]
        set sum_x 0.0
        set sum_y 0.0
        foreach item $group {
            [lindex $item 4] connect $net
            set sum_x [expr {$sum_x + [lindex $item 2]}]
            set sum_y [expr {$sum_y + [lindex $item 3]}]
        }
        [$buffer findITerm X] connect $net
        $buffer setLocation [expr {round($sum_x / [llength $group] * $dbu)}] [expr {round($sum_y / [llength $group] * $dbu)}]
        $buffer setPlacementStatus PLACED
        lappend next [$buffer findITerm A]
    }
    set loads  $next
    set height [expr {$height * 2.83}]
    incr level
}
foreach iterm $loads {
    $iterm connect $enable_net
}
global_connect
puts "scan: scan_en tree of $level levels"
