# ------------------------------------------------------------------
# synth.tcl   synthesis of tmu to the slow-corner cells
# ------------------------------------------------------------------

set top       tmu
set rtl_list  $::env(RTL_LIST)
set sdc_file  $::env(SDC_FILE)
set out_dir   $::env(SYNTH_DIR)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros    {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# The standard cells come first because the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}

# The technology LEF gives the wire estimate, so no wire-load model is used.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# ------------------------------------------------------------------
# Cells left out
# ------------------------------------------------------------------

# Clock gates come only from the RTL's wrapper, and scan flops only from
# the scan replacement after the floorplan. Delay cells are kept for hold
# repair. Three-state drivers and the bus holder have no use in the block,
# and the kit's reference platform bars sg13g2_dfrbp_2.
set_dont_use {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sdfbbp_1
    sg13g2_sdfrbp_*
    sg13g2_sdfrbpq_*
    sg13g2_dlygate4sd*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_sighold
    sg13g2_dfrbp_2
}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set sources {}
set list [open $rtl_list]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne ""} { lappend sources $line }
}
close $list

read_rtl -top $top {*}$sources

# Registers keep their names, values and count, so the RTL checks and the
# equivalence check can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc_file

# An instantiated clock gate whose enable is constant would else go.
set clock_gates [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# ------------------------------------------------------------------
# Synthesis and reports
# ------------------------------------------------------------------

synthesize
report_results

file mkdir $out_dir
write_netlist $out_dir/$top.v
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
