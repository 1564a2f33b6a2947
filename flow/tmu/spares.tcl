# ------------------------------------------------------------------
# spares.tcl   spare cell groups for metal-only fixes
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Group
# ------------------------------------------------------------------

# Two rows of cells, each row drawn west to east. Every input is tied low
# through the group's own tie cells, at most eight loads each.
set spare_prefix spare_
set spare_rows {
    {flop sg13g2_sdfrbpq_1  clock sg13g2_buf_8  tie0 sg13g2_tielo  tie1 sg13g2_tielo}
    {mux sg13g2_mux2_1  xor sg13g2_xor2_1  buf sg13g2_buf_4  aoi sg13g2_a21oi_1
     nand0 sg13g2_nand2_1  nand1 sg13g2_nand2_1  nor0 sg13g2_nor2_1  nor1 sg13g2_nor2_1
     inv0 sg13g2_inv_2  inv1 sg13g2_inv_2  tie2 sg13g2_tielo  tie3 sg13g2_tielo}
}
set spare_ties {
    tie0 {flop/D flop/SCD flop/SCE flop/CLK flop/RESET_B clock/A}
    tie1 {mux/A0 mux/A1 mux/S xor/A xor/B buf/A}
    tie2 {aoi/A1 aoi/A2 aoi/B1 nand0/A nand0/B nand1/A nand1/B}
    tie3 {nor0/A nor0/B nor1/A nor1/B inv0/A inv1/A}
}

# ------------------------------------------------------------------
# Pattern
# ------------------------------------------------------------------

# One group on every node of a 175 um lattice, and a second lattice offset
# by half a pitch over the register block, sequencer, result path,
# interpolator and calibration (the south band) and the peak finder's strip.
set spare_pitch  175.0
set spare_origin {15.36 35.12}
set spare_dense {
    {15.0   15.0  2448.0  470.0}
    {1990.0 470.0 2290.0 1230.0}
}

# Groups keep 40 um clear of an SRAM's pin edge and 10 um of its other
# edges, and stay off the gcells that overflowed at release 1.1's final
# global route, with 50 um around them.
set spare_pin_clearance  40.0
set spare_halo           10.0
set spare_overflow_edges {
    {1245.6 712.8  1252.8 741.6}
    {1022.4 1008.0 1029.6 1015.2}
    {1051.2 1051.2 1058.4 1058.4}
    {1036.8 1072.8 1044.0 1080.0}
    {2044.8 597.6  2088.0 604.8}
    {331.2  705.6  338.4  712.8}
}
set spare_overflow_margin 50.0

# A node that falls on a keep-out moves by up to 40 um in 8 um steps.
set spare_step  8.0
set spare_reach 40.0

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

proc um {value} { expr {$value / double($::dbu)} }

set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box  [$inst getBBox]
    set area [list [expr {[um [$box xMin]] - $spare_halo}] [expr {[um [$box yMin]] - $spare_halo}] \
                   [expr {[um [$box xMax]] + $spare_halo}] [expr {[um [$box yMax]] + $spare_halo}]]

    # The pin edge is the one that the SRAM's signal pins lie on
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        lappend pins [um [$pin xMin]] [um [$pin yMin]]
    }
    set xs [lmap {x y} $pins { set x }]
    set ys [lmap {x y} $pins { set y }]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set extra [expr {$spare_pin_clearance - $spare_halo}]
    if {$spread_x > $spread_y} {
        set mean [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
        if {$mean < ([um [$box yMin]] + [um [$box yMax]]) / 2.0} {
            lset area 1 [expr {[lindex $area 1] - $extra}]
        } else {
            lset area 3 [expr {[lindex $area 3] + $extra}]
        }
    } else {
        set mean [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
        if {$mean < ([um [$box xMin]] + [um [$box xMax]]) / 2.0} {
            lset area 0 [expr {[lindex $area 0] - $extra}]
        } else {
            lset area 2 [expr {[lindex $area 2] + $extra}]
        }
    }
    lappend keepouts $area
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach edge $spare_overflow_edges {
    lassign $edge x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $spare_overflow_margin}] [expr {$y0 - $spare_overflow_margin}] \
                           [expr {$x1 + $spare_overflow_margin}] [expr {$y1 + $spare_overflow_margin}]]
}

# ------------------------------------------------------------------
# Group footprint
# ------------------------------------------------------------------

set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

set group_width 0.0
foreach row $spare_rows {
    set width 0.0
    foreach {role master} $row {
        set width [expr {$width + [um [[$db findMaster $master] getWidth]]}]
    }
    set group_width [tcl::mathfunc::max $group_width $width]
}
set group_height [expr {[llength $spare_rows] * $row_height}]

set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

# The row that holds a span of a group, or nothing where rows were cut
proc row_at {x y width} {
    foreach row $::rows {
        set box [$row getBBox]
        if {abs([um [$box yMin]] - $y) < 0.001 && [um [$box xMin]] <= $x + 0.001 \
                && [um [$box xMax]] >= $x + $width - 0.001} {
            return $row
        }
    }
    return {}
}
set rows [$block getRows]

proc group_fits {x y} {
    lassign $::core_box cx0 cy0 cx1 cy1
    set x1 [expr {$x + $::group_width}]
    set y1 [expr {$y + $::group_height}]
    if {$x < $cx0 + 5 || $y < $cy0 + 5 || $x1 > $cx1 - 5 || $y1 > $cy1 - 5} {
        return 0
    }
    for {set row 0} {$row < [llength $::spare_rows]} {incr row} {
        if {![llength [row_at $x [expr {$y + $row * $::row_height}] $::group_width]]} {
            return 0
        }
    }
    foreach area [concat $::keepouts $::taken] {
        lassign $area kx0 ky0 kx1 ky1
        if {$x < $kx1 && $x1 > $kx0 && $y < $ky1 && $y1 > $ky0} {
            return 0
        }
    }
    return 1
}

# The group's lower-left corner on the site grid and a row boundary, near
# the node
proc snap {x y} {
    lassign $::core_box cx0 cy0
    set column [expr {round(($x - $::group_width / 2.0 - $cx0) / $::site_width)}]
    set row    [expr {round(($y - $::group_height / 2.0 - $cy0) / $::row_height)}]
    list [expr {$cx0 + $column * $::site_width}] [expr {$cy0 + $row * $::row_height}]
}

proc find_place {x y} {
    for {set reach 0.0} {$reach <= $::spare_reach} {set reach [expr {$reach + $::spare_step}]} {
        foreach {dx dy} [list 0 0 $reach 0 -$reach 0 0 $reach 0 -$reach \
                             $reach $reach -$reach -$reach $reach -$reach -$reach $reach] {
            lassign [snap [expr {$x + $dx}] [expr {$y + $dy}]] sx sy
            if {[group_fits $sx $sy]} {
                return [list $sx $sy]
            }
        }
    }
    return {}
}

# ------------------------------------------------------------------
# Nodes
# ------------------------------------------------------------------

set taken {}
set nodes {}
lassign $spare_origin origin_x origin_y
lassign $core_box cx0 cy0 cx1 cy1
for {set y $origin_y} {$y < $cy1} {set y [expr {$y + $spare_pitch}]} {
    for {set x $origin_x} {$x < $cx1} {set x [expr {$x + $spare_pitch}]} {
        lappend nodes $x $y regular
        set mid_x [expr {$x + $spare_pitch / 2.0}]
        set mid_y [expr {$y + $spare_pitch / 2.0}]
        foreach zone $spare_dense {
            lassign $zone zx0 zy0 zx1 zy1
            if {$mid_x >= $zx0 && $mid_x <= $zx1 && $mid_y >= $zy0 && $mid_y <= $zy1} {
                lappend nodes $mid_x $mid_y dense
                break
            }
        }
    }
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

set map_file [open $build_dir/place/spares.txt w]
puts $map_file [format "%-14s %-8s %10s %10s" group lattice x_um y_um]
set groups 0
set cells  0
set area   0.0
foreach {x y lattice} $nodes {
    set place [find_place $x $y]
    if {![llength $place]} continue
    lassign $place gx gy
    lappend taken [list $gx $gy [expr {$gx + $group_width}] [expr {$gy + $group_height}]]
    set group [format "%sg%03d" $spare_prefix $groups]
    incr groups

    set insts {}
    set row_y $gy
    foreach row $spare_rows {
        set orient [[row_at $gx $row_y $group_width] getOrient]
        set cell_x $gx
        foreach {role master_name} $row {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${group}_$role]
            $inst setOrient $orient
            $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($row_y * $dbu)}]
            $inst setPlacementStatus FIRM
            dict set insts $role $inst
            set cell_x [expr {$cell_x + [um [$master getWidth]]}]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr cells
        }
        set row_y [expr {$row_y + $row_height}]
    }

    foreach {tie pins} $spare_ties {
        set net [odb::dbNet_create $block ${group}_low[string range $tie 3 end]]
        [[dict get $insts $tie] findITerm L_LO] connect $net
        foreach pin $pins {
            lassign [split $pin /] role name
            [[dict get $insts $role] findITerm $name] connect $net
        }
        $net setDoNotTouch 1
    }
    foreach inst [dict values $insts] {
        $inst setDoNotTouch 1
    }
    puts $map_file [format "%-14s %-8s %10.2f %10.2f" $group $lattice $gx $gy]
}
close $map_file

global_connect
puts [format "spares: %d groups, %d cells, %.0f um2" $groups $cells $area]
