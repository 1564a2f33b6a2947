# ------------------------------------------------------------------
# tmu_views.sdc   functional constraints for the block's timing views
# ------------------------------------------------------------------

# The functional constraints drive every input from a slow-library buffer,
# and the timing model would count that driver into each arc at every
# corner. They are read here with set_driving_cell turned into a no-op, so
# the ports carry no driver and the chip's own drivers time the views.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}

source constraints/tmu_func.sdc

rename set_driving_cell {}
rename functional_set_driving_cell set_driving_cell
