# ------------------------------------------------------------------
# view_timing.tcl   port group slack of the block or its model
# ------------------------------------------------------------------

# VIEW_SOURCE=block times the routed block flat with its parasitics and the
# constraints of the mode VIEW_MODE. VIEW_SOURCE=model times a wrapper
# around that mode's Liberty model of the corner with the same budgets at
# the wrapper's ports.
set source    $::env(VIEW_SOURCE)
set mode      $::env(VIEW_MODE)
set corner    $::env(VIEW_CORNER)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/tmu"}]
set out_dir   $::env(VIEW_TIMING_DIR)
set design    tmu
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros    {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set libraries {
    slow {stdcell slow_1p08V_125C  macro slow_1p08V_125C}
    fast {stdcell fast_1p32V_m40C  macro fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} {
    error "view_timing: VIEW_CORNER must be slow or fast, not $corner"
}
if {$source ni {block model}} {
    error "view_timing: VIEW_SOURCE must be block or model, not $source"
}
set wrapper_sdc [dict create func views/${design}_wrapper.sdc shift views/${design}_shift_wrapper.sdc]
if {![dict exists $wrapper_sdc $mode]} {
    error "view_timing: VIEW_MODE must be func or shift, not $mode"
}
file mkdir $out_dir
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------

set groups {
    samples       {rx_data[*] rx_ts[*] ref_data[*] ref_ts[*]}
    handshake_in  {rx_valid ref_valid res_ready}
    handshake_out {rx_ready ref_ready res_valid}
    result        {res_data[*]}
    core_reset    {rst_n}
    ring_in       {ring_rst_n ring_in_valid ring_in_data[*]}
    ring_out      {ring_out_valid ring_out_data[*]}
    scan_in       {scan_in[*]}
    scan_out      {scan_out[*]}
    scan_en_core  {scan_en}
    scan_en_ring  {scan_en}
}

# Capture clock of a group that it alone times
set group_clocks {
    scan_en_core  clk
    scan_en_ring  ring_clk
}

# Worst slack over every path that starts (inputs) or ends (outputs) at
# the group's ports, or "none" where no path is timed
proc group_slack {ports delay {clock ""}} {
    set inputs  [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    set capture [expr {$clock eq "" ? {} : [list -to [get_clocks $clock]]}]
    set paths {}
    if {[llength $inputs]} {
        lappend paths {*}[find_timing_paths -from $inputs {*}$capture -path_delay $delay \
            -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
    if {[llength $outputs]} {
        lappend paths {*}[find_timing_paths -to $outputs -path_delay $delay \
            -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    format %.4f $worst
}

# ------------------------------------------------------------------
# Block, flat with its parasitics
# ------------------------------------------------------------------

if {$source eq "block"} {
    read_db $build_dir/final/$design.odb
    read_liberty $platform/lib/sg13g2_stdcell_[dict get $libraries $corner stdcell].lib
    foreach macro $macros {
        read_liberty $platform/lib/${macro}_[dict get $libraries $corner macro].lib
    }
    read_spef $build_dir/final/${design}_$corner.spef

    set clock_tree_built 1
    read_sdc constraints/${design}_$mode.sdc

    # The port budgets count from the register nearest the mean clock
    # arrival, at its late arrival where that is pessimistic and its early
    # arrival elsewhere, so the wrapper takes both.
    set reference {}
    foreach clock {clk ring_clk} {
        set budget [at_mean_arrival $clock]
        if {[lsearch -exact $budget -reference_pin] < 0} {
            error "view_timing: the budgets of $clock count from no register"
        }
        set pin [lindex $budget end]
        dict set reference $clock [format "%.4f\t%.4f" \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }

    # Each clock's figures that the model states at its clock pin: the
    # period that the registers behind it need, and the earliest and latest
    # arrival at them.
    set clocks {}
    foreach clock {clk ring_clk} {
        set clock_pins [all_registers -clock $clock -clock_pins]
        set data_pins  [all_registers -clock $clock -data_pins]
        set path [find_timing_paths -from $clock_pins -to $data_pins -path_delay max -group_path_count 1]
        if {[llength $path] != 1} {
            error "view_timing: no path between the registers of $clock"
        }
        set early ""
        set late  ""
        foreach pin $clock_pins {
            set arrival [get_property $pin arrival_min_rise]
            if {$early eq "" || $arrival < $early} { set early $arrival }
            set arrival [get_property $pin arrival_max_rise]
            if {$late eq "" || $arrival > $late} { set late $arrival }
        }
        set period [get_property [get_clocks $clock] period]
        dict set clocks $clock [format "%.4f\t%.4f\t%.4f\t%.4f" \
            $period [expr {$period - [get_property $path slack]}] $early $late]
    }
}

# ------------------------------------------------------------------
# Model in a wrapper
# ------------------------------------------------------------------

if {$source eq "model"} {
    set model $::env(VIEW_MODEL)
    read_liberty $platform/lib/sg13g2_stdcell_[dict get $libraries $corner stdcell].lib
    read_liberty $model

    # The wrapper's ports carry the block's names and widths
    set width {}
    set direction {}
    foreach pin [get_lib_pins */$design/*] {
        set name [get_name $pin]
        set bus $name
        set bit -1
        regexp {^(\w+)\[([0-9]+)\]$} $name -> bus bit
        if {![dict exists $width $bus] || $bit + 1 > [dict get $width $bus]} {
            dict set width $bus [expr {$bit + 1}]
        }
        dict set direction $bus [get_property $pin direction]
    }
    if {![dict exists $direction clk] || ![dict exists $direction ring_clk]} {
        error "view_timing: $model has no clock pins"
    }
    set wrapper $out_dir/${design}_wrapper_${mode}_$corner.v
    set file [open $wrapper w]
    puts $file "// ${design}_wrapper_${mode}_$corner.v   generated by scripts/view_timing.tcl"
    puts $file "module ${design}_wrapper ([join [dict keys $width] {, }]);"
    dict for {bus bits} $width {
        set range [expr {$bits > 0 ? "\[[expr {$bits - 1}]:0\] " : ""}]
        puts $file "  [dict get $direction $bus] $range$bus;"
    }
    set connections [lmap bus [dict keys $width] { format ".%s(%s)" $bus $bus }]
    puts $file "  $design u_$design ([join $connections {, }]);"
    puts $file "endmodule"
    close $file

    read_verilog $wrapper
    link_design ${design}_wrapper

    # The chip's constraints at the block's pins, with the budgets counted
    # from the reference register's arrivals that the flat run measured
    set reference {}
    set file [open $out_dir/block_${mode}_$corner.tsv]
    foreach line [split [read $file] \n] {
        if {[regexp {^reference\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> clock early late]} {
            dict set reference $clock "$early\t$late"
        }
    }
    close $file
    if {[dict size $reference] != 2} {
        error "view_timing: no reference arrivals in $out_dir/block_${mode}_$corner.tsv"
    }
    lassign [split [dict get $reference clk] \t]      clock_early_clk clock_late_clk
    lassign [split [dict get $reference ring_clk] \t] clock_early_ring_clk clock_late_ring_clk
    read_sdc [dict get $wrapper_sdc $mode]

    # Arrival and slew at the macro's clock pins, to which the model's clock
    # tree arcs add the block's own tree
    set clocks {}
    foreach clock {clk ring_clk} {
        set pin [get_pins u_$design/$clock]
        dict set clocks $clock [format "%.4f\t%.4f\t%.4f\t%.4f" \
            [get_property [get_clocks $clock] period] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
            [get_property $pin slew_max_rise]]
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set file [open $out_dir/${source}_${mode}_$corner.tsv w]
dict for {clock arrivals} $reference {
    puts $file "reference\t$clock\t$arrivals"
}
dict for {clock figures} $clocks {
    puts $file "clock\t$clock\t$figures"
    puts [format "view_timing: %-6s %-5s %-5s clock %-8s %s" $source $mode $corner $clock [join $figures "  "]]
}
# Each port on its own, so that one port's optimism is not hidden behind
# a worse port of its group
dict for {group ports} $groups {
    set clock [expr {[dict exists $group_clocks $group] ? [dict get $group_clocks $group] : ""}]
    foreach port [get_ports $ports] {
        set name [get_full_name $port]
        set setup [group_slack [list $name] max $clock]
        set hold  [group_slack [list $name] min $clock]
        puts $file "slack\t$group\t$name\t$setup\t$hold"
    }
    set setup [group_slack $ports max $clock]
    set hold  [group_slack $ports min $clock]
    puts [format "view_timing: %-6s %-5s %-5s %-14s setup %9s  hold %9s" $source $mode $corner $group $setup $hold]
}
close $file
