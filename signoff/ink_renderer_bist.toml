# ============================================================================
# ink_renderer_bist.toml : power of the memory BIST run
# ============================================================================

include  = "signoff/ink_renderer.limits.toml"
name     = "ink_renderer-bist"
design   = "design.json"
patience = 4

[vars]
final = "build/flow"

[files]
synth = "$final/1_synth.v"
odb   = "$final/6_final.odb"
gds   = "$final/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/ink_renderer.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/ink_renderer.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc", "constraints/ink_renderer.sdc"]

# ============================================================================
# Memories
# ============================================================================

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

# ============================================================================
# Test logic
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow stitches the chains after global placement (flow/scan_stitch.tcl); scan_out is tied low in the RTL"

# ============================================================================
# Power
# ============================================================================

# The window lies in the first March C- run of the bist test (good
# memories), within groups 0 to 2, which access three 512x64 macros every
# cycle. In the RTL run busy rises at 98.0 us and group 3 starts at 230.5 us,
# so at least 5 us are spared at either end in case the netlist run starts
# later. The bench prints no figure at a run's start or end, so the bounds
# are given as times.
[power]
workload = "test=bist,seed=11"
mode     = "mbist"
from_ns  = 105000
to_ns    = 225000
