# ------------------------------------------------------------------
# tmu_views.sdc   mode constraints for the block's timing views
# ------------------------------------------------------------------

# Mode named by the views script
if {![info exists ::view_mode] || $::view_mode ni {func shift}} {
    error "tmu_views.sdc: view_mode must be func or shift"
}

# Each mode's constraints drive every input from a slow-library buffer, and
# the timing model would count that driver into each arc at every corner.
# They are read here with set_driving_cell turned into a no-op, so the ports
# carry no driver and the chip's own drivers time the views.
rename set_driving_cell mode_set_driving_cell
proc set_driving_cell {args} {}

# The design-wide derates are applied as usual and also kept in
# timing_derates, because the model writer leaves them out of the delay
# arcs and the views script scales those by the same factors. A derate
# that only some transitions, paths or objects take has no one factor, so
# it stops the views.
rename set_timing_derate mode_set_timing_derate
set ::timing_derates {
    "late cell_delay"  1.0
    "late net_delay"   1.0
    "early cell_delay" 1.0
    "early net_delay"  1.0
}
proc set_timing_derate {args} {
    set edge  ""
    set kinds {}
    set words {}
    foreach word $args {
        switch -- $word {
            -early      { set edge early }
            -late       { set edge late }
            -cell_delay { lappend kinds cell_delay }
            -net_delay  { lappend kinds net_delay }
            default {
                if {[string match -* $word]} {
                    error "tmu_views.sdc: set_timing_derate $word has no single factor for the models"
                }
                lappend words $word
            }
        }
    }
    if {[llength $words] != 1} {
        error "tmu_views.sdc: set_timing_derate on objects has no single factor for the models"
    }
    if {![llength $kinds]} {
        set kinds {cell_delay net_delay}
    }
    foreach kind $kinds {
        dict set ::timing_derates "$edge $kind" [lindex $words 0]
    }
    mode_set_timing_derate {*}$args
}

source constraints/tmu_$::view_mode.sdc

rename set_driving_cell {}
rename mode_set_driving_cell set_driving_cell
rename set_timing_derate {}
rename mode_set_timing_derate set_timing_derate
