# ------------------------------------------------------------------
# floorplan.tcl   outline, rows, tracks and macro placement of tmu
# ------------------------------------------------------------------

source flow/tmu/setup.tcl
load_design synth

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Areas and macros
# ------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set banks      [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    set macro_area [expr {$macro_area + $area}]
    if {[regexp {^(u_(cap|ref|lag)_bank[0-9])[./]} [$inst getName] -> bank]} {
        dict set banks $bank $inst
    }
}
if {[dict size $banks] != 8} {
    error "expected eight SRAM banks, found [dict keys $banks]"
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}
lassign [size_of [dict get $banks u_cap_bank0]] cap_w cap_h
lassign [size_of [dict get $banks u_lag_bank0]] lag_w lag_h
lassign [size_of [dict get $banks u_ref_bank0]] ref_h ref_w

set site_w 0.48
set row_h  3.78

# ------------------------------------------------------------------
# Passages and the least width
# ------------------------------------------------------------------

# The centre channels carry the north strip's and the ingress traffic. At
# 60 um they overflowed at global route on Metal2 and Metal4; 80 um carries it.
set halo    20.0
set channel 80.0

# Global routing of the 80 um arrangement crossed the capture row with 182
# wires in the south channel (89% of its derated upright tracks), 455 in the
# east passage (70%) and 230 in the west one (36%), and overflowed in the
# channel and at the east passage's corner. The south and lag rows therefore
# move west and open the south channel to 112 um. Across the north row the
# west passage ran at 56% and the east one at 37%, so the north row moves east.
set south_channel 112.0
set south_shift   -36.0
set north_shift    16.0

# The wires that cross the south and lag rows share the two passages beside
# them, at no more than 60% of the upright Metal2 and Metal4 tracks.
set package [open rtl/tmu_pkg.sv]
regexp {LANES\s*=\s*([0-9]+)} [read $package] -> lanes
close $package

set crossing_wires [expr {76 + 74 + 64 * $lanes + 80}]
set track_pitch    [expr {[[$tech findLayer Metal2] getPitch] / double($dbu)}]
set wires_per_um   [expr {2 * 0.6 / $track_pitch}]
set passage        [expr {ceil($crossing_wires / 2.0 / $wires_per_um)}]

set least_width [expr {2 * ($ref_w + 2 * $halo) + 2 * $passage + 2 * $cap_w + $south_channel + 2 * abs($south_shift)}]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# The core was frozen with the RTL: a 1.6:1 rectangle at 56% starting
# utilization of the frozen netlist's 1,369,852 um2 of cells and the
# macros' 700,783 um2, its width rounded up to a site and its height to a
# row. Later netlists keep it, and the floorplan check holds them to 56%.
set utilization 0.56
set aspect      1.6
set core_w      2432.64
set core_h      1523.34
if {$core_w < $least_width} {
    error "the frozen core is narrower than the macro arrangement needs ($least_width um)"
}
if {abs(($cell_area + $macro_area) / ($core_w * $core_h) - $utilization) > 0.01} {
    error "the netlist fills the frozen core to more than a point off $utilization"
}

# Four rows of margin keep the pins and the first vias of their wires clear
# of the rows; no power ring is built.
set margin_y [expr {4 * $row_h}]
set margin_x [expr {ceil($margin_y / $site_w) * $site_w}]
set die_w    [expr {$core_w + 2 * $margin_x}]
set die_h    [expr {$core_h + 2 * $margin_y}]

initialize_floorplan \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]] \
    -site CoreSite

puts [format "floorplan: cells %.0f um2, macros %.0f um2, lanes %d, passage %.1f um" \
    $cell_area $macro_area $lanes $passage]
puts [format "floorplan: core %.2f x %.2f um (least width %.1f), utilization %.1f%%" \
    $core_w $core_h $least_width [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

# ------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------

# The cells' pins sit on a 0.48 um grid across and 0.42 um along the rows,
# so every routing layer gets both pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# ------------------------------------------------------------------
# Bands
# ------------------------------------------------------------------

# From north to south: the strip under the north pins, the north capture
# row, the compute band, the south capture row, the lag row back to back
# with it, and the south band. Each band holds its units' logic, and the
# three share the height that the rows leave so that all three are filled
# alike.
set back_gap [expr {2 * $row_h}]
set free_h   [expr {$core_h - 2 * $cap_h - $lag_h - $back_gap}]

# Units of each band; the rest lie in the south band. The capture and
# reference banks' pins face the compute band, so their input logic is there.
set band_units {
    north   {u_ring u_regs u_cdc rst_pin_q}
    compute {g_lane u_align u_sequencer core_rst_n u_cap_bank u_ref_bank}
}
proc band_of {name} {
    set name [string trimleft $name \\]
    dict for {band units} $::band_units {
        foreach unit $units {
            if {[string match $unit* $name]} { return $band }
        }
    }
    return south
}

# Registers, clock gates and macros carry their unit in their names. Logic
# joins the band of the first named cell that it feeds, found backwards
# from the named cells; nets of more than 64 pins (clocks, resets, enables)
# are not followed.
set queue {}
foreach inst [$block getInsts] {
    if {![string match _* [$inst getName]]} {
        set band([$inst getName]) [band_of [$inst getName]]
        lappend queue $inst
    }
}
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        set here $band([$inst getName])
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [info exists seen($net)]} continue
            set seen($net) 1
            if {[llength [$net getITerms]] > 64} continue
            foreach driver [$net getITerms] {
                set source [$driver getInst]
                if {[$driver isOutputSignal] && ![info exists band([$source getName])]} {
                    set band([$source getName]) $here
                    lappend next $source
                }
            }
        }
    }
    set queue $next
}

set band_area [dict create north 0.0 compute 0.0 south 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![info exists band([$inst getName])]} continue
    set name [$inst getName]
    dict set band_area $band($name) [expr {[dict get $band_area $band($name)] + \
        double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Heights for one density: the compute band loses the reference columns,
# and the south band gains the passages beside the south and lag rows.
set compute_w [expr {$core_w - 2 * ($ref_w + 2 * $halo)}]
set passage_w [expr {($core_w - 2 * $cap_w - $south_channel) / 2.0 - $ref_w - 3 * $halo}]
set passages  [expr {2 * $passage_w * (2 * $cap_h + $back_gap + 2 * $halo)}]
set per_height [expr {[dict get $band_area north] / $core_w + [dict get $band_area compute] / $compute_w + \
    [dict get $band_area south] / $core_w}]
set density     [expr {$per_height / ($free_h - 4 * $halo + $passages / $core_w)}]
set north_strip [expr {$halo + [dict get $band_area north] / ($core_w * $density)}]
set compute_h   [expr {2 * $halo + [dict get $band_area compute] / ($compute_w * $density)}]

# The north strip also takes the clock and scan enable entry buffers and
# only a few rows, so it keeps at least the plan's 100 um.
set north_strip [expr {max($north_strip, 100.0)}]
set south_h     [expr {$free_h - $north_strip - $compute_h}]

puts [format "floorplan: logic north %.0f, compute %.0f, south %.0f um2 at %.1f%% in the bands" \
    [dict get $band_area north] [dict get $band_area compute] [dict get $band_area south] [expr {100 * $density}]]
puts [format "floorplan: north strip %.1f um, compute band %.1f um, south band %.1f um" \
    $north_strip $compute_h $south_h]

proc snap {value step} { expr {round($value / $step) * $step} }

set center_x [expr {$margin_x + $core_w / 2.0}]
set north_y  [snap [expr {$margin_y + $core_h - $north_strip - $cap_h}] $row_h]
set south_y  [snap [expr {$north_y - $compute_h - $cap_h}] $row_h]
set lag_y    [expr {$south_y - $back_gap - $lag_h}]
set band_mid [expr {($south_y + $cap_h + $north_y) / 2.0}]
set ref_y    [snap [expr {$band_mid - $ref_h / 2.0}] $row_h]

if {$lag_y < $margin_y + $halo || $ref_y < $margin_y || $ref_y + $ref_h > $margin_y + $core_h} {
    error "the macro rows do not fit a core of height $core_h"
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Capture banks face each other across the compute band, lag banks sit
# under the south row with their pins to the south band, and the turned
# reference banks face in from the ends.
set north_center [expr {$center_x + $north_shift}]
set south_center [expr {$center_x + $south_shift}]
set west_x       [snap [expr {$north_center - $channel / 2.0 - $cap_w}] $site_w]
set east_x       [snap [expr {$north_center + $channel / 2.0}] $site_w]
set south_west_x [snap [expr {$south_center - $south_channel / 2.0 - $cap_w}] $site_w]
set south_east_x [snap [expr {$south_center + $south_channel / 2.0}] $site_w]
set lag_w_x      [snap [expr {$south_center - $south_channel / 2.0 - $lag_w}] $site_w]
set ref_e_x  [expr {floor(($margin_x + $core_w - $ref_w) / $site_w) * $site_w}]

set placements [list \
    u_cap_bank0 $west_x   $north_y R0 \
    u_cap_bank1 $east_x   $north_y R0 \
    u_cap_bank2 $south_west_x $south_y MX \
    u_cap_bank3 $south_east_x $south_y MX \
    u_lag_bank0 $lag_w_x      $lag_y   R0 \
    u_lag_bank1 $south_east_x $lag_y   R0 \
    u_ref_bank0 $margin_x $ref_y   R90 \
    u_ref_bank1 $ref_e_x  $ref_y   R270]

# A turned master's box need not start at its origin, so each bank is moved
# until its box starts at the planned corner.
foreach {bank x y orient} $placements {
    set inst [dict get $banks $bank]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

# Rows under the macros and their halos go, and so do the pieces left in
# the centre channels. No cells are placed there, and their rails would
# bring the straps' via stacks down into the channel, where every upright
# track is needed.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width [expr {$south_channel - $halo}]

# ------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------

# The centre channel carries the north-south wires between the rows; soft
# blockages keep cells out of it and out of its mouths.
set mouth [expr {2 * $halo}]
foreach {center width bottom top} [list \
        $north_center $channel       $north_y [expr {$north_y + $cap_h}] \
        $south_center $south_channel $lag_y   [expr {$south_y + $cap_h}]] {
    set channel_lx [expr {$center - $width / 2.0 - $halo}]
    set channel_ux [expr {$center + $width / 2.0 + $halo}]
    create_blockage -soft -region [list $channel_lx [expr {$bottom - $mouth}] $channel_ux [expr {$top + $mouth}]]
}

# ------------------------------------------------------------------
# North strip
# ------------------------------------------------------------------

# Left free, the placer spreads lane logic over the north strip, and its
# nets then cross the north row through the centre channel, which overflows
# at global route. A density cap keeps the strip to its own units, whose
# cells fill about a fifth of it.
set core [$block getCoreArea]
create_blockage -max_density 25 -region [list \
    [expr {[$core xMin] / double($dbu)}] [expr {$north_y + $cap_h + $halo}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# ------------------------------------------------------------------
# Pins and save
# ------------------------------------------------------------------

source flow/tmu/pins.tcl

report_stage floorplan
save_stage floorplan
