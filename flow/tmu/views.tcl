# ------------------------------------------------------------------
# views.tcl   abstract, constraints and timing views of tmu
# ------------------------------------------------------------------

# VIEW selects the session: abstract writes the LEF and the constraints,
# slow or fast writes that corner's Liberty from a session holding only it.
set view      $::env(VIEW)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/tmu"}]
set views_dir $build_dir/views
file mkdir $views_dir

if {$view eq "abstract"} {

    # ------------------------------------------------------------------
    # Abstract and constraints
    # ------------------------------------------------------------------

    source flow/tmu/setup.tcl
    set sdc_file constraints/tmu_func.sdc
    load_design final

    write_sdc -digits 4 $views_dir/$design.sdc

    # Signal pins and obstructions reach Metal5, the supply pins are the
    # TopMetal1 straps.
    write_abstract_lef $views_dir/$design.lef

} else {

    # ------------------------------------------------------------------
    # Timing model of one corner
    # ------------------------------------------------------------------

    # With both corners loaded, the fast model takes the slow corner's clock
    # latency, so each corner is written from a session of its own.
    set design   tmu
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
    set corners  {
        slow {stdcell slow_1p08V_125C  macro slow_1p08V_125C}
        fast {stdcell fast_1p32V_m40C  macro fast_1p32V_m55C}
    }
    if {![dict exists $corners $view]} {
        error "views: VIEW must be abstract, slow or fast, not $view"
    }

    set_thread_count $::env(THREADS)
    read_db $build_dir/final/$design.odb

    read_liberty $platform/lib/sg13g2_stdcell_[dict get $corners $view stdcell].lib
    foreach macro $macros {
        read_liberty $platform/lib/${macro}_[dict get $corners $view macro].lib
    }

    # The copy that the final stage wrote with this corner's capacitance scale
    read_spef $build_dir/final/${design}_$view.spef

    set clock_tree_built 1
    read_sdc constraints/tmu_views.sdc

    write_timing_model -library_name ${design}_$view $views_dir/${design}_$view.lib
}
