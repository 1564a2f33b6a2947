# ------------------------------------------------------------------
# tmu_eco.toml   sign-off configuration of the ECO dry run
# ------------------------------------------------------------------

include = "signoff/tmu.limits.toml"
design  = "tests/eco/design.json"
patience = 3

# The patched sources and netlist come from make eco-src and eco-synth,
# the layout from make eco-layout on the release layout in build/tmu
[vars]
layout = "build/tmu_eco"

# Power and the static drop at the slow corner, as for the release
[power]
corner = "slow_1p08V_125C"

[files]
synth = "$layout/synth/tmu.v"
def   = "$layout/final/tmu.def"
gds   = "$layout/final/tmu.gds"

# ------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------

# Against the release layout that the change starts from, the cells, fill,
# pins and outline stay as they were.
[frozen]
start  = "build/tmu/final/tmu.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "the dry run changes metal and via layers only"

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tmu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tmu_shift.sdc"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after the floorplan"

# ------------------------------------------------------------------
# Clock-domain crossings, all inside the ring access handshake
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.req", "u_cdc.core_flag_ack", "u_cdc.ring_rst_flag"]
reason = "request and ring-side reset flag and acknowledge, two flops in the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.core_ack", "u_cdc.core_rst_flag", "u_cdc.ring_flag_ack"]
reason = "acknowledge and core-side reset flag and acknowledge, two flops in the ring domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.write", "u_ring.addr", "u_ring.wdata"]
reason = "access held stable under the request until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.r_refused", "u_cdc.r_rdata"]
reason = "reply held stable under the acknowledge until the request falls"
