# ------------------------------------------------------------------
# pdn.tcl   power grid of tmu
# ------------------------------------------------------------------

source flow/tmu/setup.tcl
load_design floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# TopMetal1 pitch
# ------------------------------------------------------------------

# The turned reference banks present their Metal4 supply pins east to west,
# under the TopMetal1 straps. Most of their VDD! pins cover only the 39 um
# next to the pin edge, so the pitch is chosen to put a VDD strap over the
# middle of that band in both banks; the next strap then falls on VDDARRAY!.
proc pin_band {inst pin} {
    set transform [$inst getTransform]
    set ranges {}
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "Metal4"} continue
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            dict incr ranges [list [$rect xMin] [$rect xMax]]
        }
    }
    set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $ranges] 0]
    expr {([lindex $common 0] + [lindex $common 1]) / 2.0 / $::dbu}
}

set turned {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270}} {
        lappend turned [pin_band $inst VDD!]
    }
}
set turned [lsort -real $turned]
if {[llength $turned] != 2} {
    error "expected two turned reference banks, found [llength $turned]"
}

# Straps of each net every 37 um or so let every rail meet a kept stack every
# 75 um, with half of the crossings left without one.
set strap_width 2.2
set most_pitch  37.8
set span        [expr {[lindex $turned 1] - [lindex $turned 0]}]
set strap_pitch [expr {$span / ceil($span / $most_pitch)}]
set strap_pitch [expr {floor($strap_pitch * 100) / 100.0}]

set core     [$block getCoreArea]
set core_x   [expr {[$core xMin] / double($dbu)}]
set first    [expr {[lindex $turned 0] - $strap_width / 2.0 - $core_x}]
set offset   [expr {round(($first - floor($first / $strap_pitch) * $strap_pitch) * 200) / 200.0}]
set spacing  [expr {$strap_pitch / 2.0 - $strap_width}]

puts [format "pdn: TopMetal1 straps %.2f um wide at a pitch of %.3f um, offset %.3f um" \
    $strap_width $strap_pitch $offset]

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# Metal1 rails join the vertical TopMetal1 straps, which are the block's
# supply pins. TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $offset -spacing $spacing -starts_with POWER

# Each rail meets a strap through a via stack across Metal2 to Metal5. At
# the strap's full width the stacks took six of the 17 upright tracks in
# every gcell column under a strap, where global routing overflowed; two
# columns of cuts take two. They carry a rail's share of current (under
# 0.1 mA) with room to spare.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# ------------------------------------------------------------------
# Capture and lag banks
# ------------------------------------------------------------------

# Horizontal Metal5 straps cross the upright Metal4 supply pins. At a 30 um
# pitch from 10 um a VDD strap falls on both the VDD! and the VDDARRAY!
# pins in either orientation.
define_pdn_grid -macro -name upright_banks -orient {R0 MX} -cells $macros \
    -halo 0 -grid_over_boundary
add_pdn_stripe -grid upright_banks -layer Metal5 -width 2.0 -pitch 30.0 \
    -offset 10.0 -spacing 13.0 -starts_with POWER
add_pdn_connect -grid upright_banks -layers {Metal4 Metal5}
add_pdn_connect -grid upright_banks -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------
# Reference banks
# ------------------------------------------------------------------

# Stacked vias join the turned Metal4 pins to the core's TopMetal1 straps.
define_pdn_grid -macro -name turned_banks -orient {R90 R270} -cells $macros \
    -halo 0 -grid_over_boundary
add_pdn_connect -grid turned_banks -layers {Metal4 TopMetal1}

pdngen

# ------------------------------------------------------------------
# Rail via stacks
# ------------------------------------------------------------------

# Every stack from a rail to a strap blocks about two tracks on Metal3 and
# Metal5, so a strap column had four horizontal tracks fewer in each gcell
# row, and global routing overflowed there. Each rail keeps the stacks at
# every second strap of its net, alternating from rail to rail, which halves
# the stacks in every column and feeds a rail every 74.4 um. The first and
# last stacks of every rail piece stay, because a piece fed from one end
# carries its whole current there.
proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set strap_x {}
    set rails   {}
    set stacks  {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                if {$via ne "NULL" && [string match via1_2_* [$via getName]]} {
                    dict set stacks [box_centre $sbox] 1
                }
                continue
            }
            switch [[$sbox getTechLayer] getName] {
                TopMetal1 { lappend strap_x [lindex [box_centre $sbox] 0] }
                Metal1    { lappend rails [list [lindex [box_centre $sbox] 1] [$sbox xMin] [$sbox xMax]] }
            }
        }
    }
    set strap_x [lsort -integer -unique $strap_x]
    set rail_y  [lsort -integer -unique [lmap rail $rails {lindex $rail 0}]]

    set drop {}
    foreach rail $rails {
        lassign $rail y x_min x_max
        set row [lsearch -exact $rail_y $y]
        set on_rail {}
        foreach x $strap_x {
            if {$x >= $x_min && $x <= $x_max && [dict exists $stacks [list $x $y]]} {
                lappend on_rail $x
            }
        }
        foreach x [lrange $on_rail 1 end-1] {
            if {([lsearch -exact $strap_x $x] + $row) % 2 != 0} {
                dict set drop [list $x $y] 1
            }
        }
    }

    # The stack's vias and its Metal3 patch share the centre of the crossing
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {[$sbox isVia]} {
                set via [$sbox getBlockVia]
                set part [expr {$via ne "NULL" && [regexp {^via[1-5]_[2-6]_2200_440_} [$via getName]]}]
            } else {
                set part [expr {$layer ne "NULL" && [$layer getName] eq "Metal3"}]
            }
            if {$part && [dict exists $drop [box_centre $sbox]]} {
                odb::dbSBox_destroy $sbox
            }
        }
    }
    puts [format "pdn: %s keeps %d of %d rail stacks" $net_name \
        [expr {[dict size $stacks] - [dict size $drop]}] [dict size $stacks]]
}

# ------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

report_stage pdn
save_stage pdn
