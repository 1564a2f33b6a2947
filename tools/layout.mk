# ------------------------------------------------------------------
# layout.mk   options of the layout tool's own tree builder
# ------------------------------------------------------------------

# Skew bound of the clock tree stage and its trace. Without it the builder
# spends skew on data paths, and the port registers drift from the mean
# arrival.
CTS_TOOL_ARGS = -max_skew 0.15

# Leaf slew aims that the trace's variants name, the builder's own 83.6 ps
# and the 100 ps to which it eases that aim without the spare clock buffers
CTS_AIM_84  = -max_slew 0.0836
CTS_AIM_100 = -max_slew 0.100

export CTS_TOOL_ARGS CTS_AIM_84 CTS_AIM_100
