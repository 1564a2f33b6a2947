# ------------------------------------------------------------------
# trial.mk   router options of the chip route trial
# ------------------------------------------------------------------

# Kept apart from tools.mk, whose content every layout stage hashes, so
# that the trial's options rebuild no stage.

# The router's option that leaves out its cure of antenna violations at the
# end of detailed routing; the chip route trial takes it with
# CHIP_TRIAL_CURE=0 to show what a route without that cure leaves.
ROUTE_NO_ANTENNA_CURE = -skip_antennas
