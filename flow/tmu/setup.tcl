# ------------------------------------------------------------------
# setup.tcl   libraries, corners and design inputs of tmu
# ------------------------------------------------------------------

set design    tmu
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/tmu"}]
set netlist   [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/tmu.v"}]
# The layout reads the functional constraints with the scan enable left free
set sdc_file  constraints/tmu_flow.sdc
# The kit's flow platform holds the views that sign-off reads too
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros    {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

set_thread_count $::env(THREADS)
set stage_start [clock seconds]

# ------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# Setup is judged at slow, hold at slow and fast. The SRAMs' fast view is
# characterized at -55 C, the cells' at -40 C.
define_corners slow fast

read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, which no driver
# meets, so repair reads run-time copies that state the kit's 0.064 pF.
proc sram_view {macro corner} {
    set source $::platform/lib/${macro}_${corner}.lib
    set copy   $::build_dir/lib/${macro}_${corner}.lib
    set file [open $source]
    set text [read $file]
    close $file
    regsub -all {max_capacitance\s*:\s*"6\.4e-14"} $text {max_capacitance : 0.064} text
    file mkdir $::build_dir/lib
    set file [open $copy.[pid] w]
    puts -nonewline $file $text
    close $file
    file rename -force $copy.[pid] $copy
    return $copy
}

foreach macro $macros {
    read_liberty -corner slow [sram_view $macro slow_1p08V_125C]
    read_liberty -corner fast [sram_view $macro fast_1p32V_m55C]
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

# Each stage starts from the database of the one before it, the floorplan
# from the synthesized netlist.
proc load_design {stage} {
    if {$stage eq "synth"} {
        read_verilog $::netlist
        link_design $::design
    } else {
        read_db $::build_dir/$stage/$::design.odb
    }
    # Port budgets follow the clock tree once it is built
    set ::clock_tree_built [expr {$stage ni {synth floorplan pdn place}}]
    with_output_to_variable ::sdc_messages { read_sdc $::sdc_file }
    puts -nonewline $::sdc_messages
    source $::platform/setRC.tcl
    corner_wire_rc
}

# ------------------------------------------------------------------
# Wire parasitics by corner
# ------------------------------------------------------------------

# Sign-off extracts with the kit's nominal rules and reads the capacitance
# 12% higher at the slow corner and 12% lower at the fast one, so estimates
# and extractions here are scaled the same way.
set wire_scale {slow 1.12 fast 0.88}

# The platform's estimate values, with each corner's capacitance
proc corner_wire_rc {} {
    set file [open $::platform/setRC.tcl]
    set lines [split [read $file] \n]
    close $file
    dict for {corner scale} $::wire_scale {
        foreach line $lines {
            if {[regexp {^\s*(set_(layer|wire)_rc\s.*-capacitance\s+)(\S+)(.*)$} $line -> head - capacitance tail]} {
                eval "$head[expr {$capacitance * $scale}]$tail -corner $corner"
            }
        }
    }
}

# Reads an extracted SPEF for each corner through a copy with the corner's
# capacitance unit
proc read_corner_spef {spef} {
    set file [open $spef]
    set text [read $file]
    close $file
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)$} $text line value unit]} {
        error "no capacitance unit in $spef"
    }
    dict for {corner scale} $::wire_scale {
        set copy [file rootname $spef]_$corner.spef
        set file [open $copy w]
        puts -nonewline $file [string map [list $line "*C_UNIT [expr {$value * $scale}] $unit"] $text]
        close $file
        read_spef -corner $corner $copy
    }
}

# Cells kept from repair: clock gates and scan flops come only from the RTL
# and the scan replacement, and three-state drivers have no use here.
set repair_dont_use {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sdfbbp_1
    sg13g2_sdfrbp_*
    sg13g2_sdfrbpq_*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_sighold
    sg13g2_dfrbp_2
}

# Save a stage as database and DEF
proc save_stage {stage} {
    file mkdir $::build_dir/$stage
    write_db  $::build_dir/$stage/$::design.odb
    write_def $::build_dir/$stage/$::design.def
}

source flow/tmu/report.tcl

# ------------------------------------------------------------------
# Global routing capacity
# ------------------------------------------------------------------

# Crowding Metal2 slows detailed routing most, so global routing leaves it
# the most room.
proc routing_adjustments {} {
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.50
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
}
