# ============================================================================
# ink_renderer.toml : sign-off configuration of the ink_renderer block
# ============================================================================

include  = "signoff/ink_renderer.limits.toml"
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

# The bench's models add a stuck-at cell under the bench's control, so BIST
# can be shown to catch a fault without reaching inside the design.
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

# No packet kind reads these bits: a sample must hold them at 0 and they are
# ignored, a register write reads [55:48] and [31:0], a command [3:0]
# (interface, section 3.2), so synthesis keeps no FIFO storage for them.
[[allow]]
what   = "unread_input"
names  = ["pen_data[42]", "pen_data[43]", "pen_data[44]", "pen_data[45]", "pen_data[46]", "pen_data[47]", "pen_data[56]", "pen_data[57]", "pen_data[58]", "pen_data[59]", "pen_data[60]"]
reason = "pen_data bits that no packet kind defines; samples must hold them at 0 and they are ignored"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "pen_rst_n", "trst_n"]
modes  = ["func", "mbist"]
reason = "each reset is released through its own two-stage ink_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage[1]", "u_pen_reset.stage[1]", "u_tck_reset.stage[1]"]
modes  = ["func", "mbist"]
reason = "a synchronized reset enters another domain only through ink_sync"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "pen_rst_n", "trst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that shifting cannot reset the chains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.status", "u_mbist.done", "u_mbist.fail_address", "u_mbist.fail_macro", "u_mbist.failed", "u_mbist.refused", "u_mbist.running", "u_pen_fifo.*_bin[3]", "u_pen_fifo.read_gray", "u_pen_fifo.write_gray", "u_tap.acknowledge", "u_tap.request"]
reason = "status bits, Gray pointers and the four-phase BIST handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_pen_fifo.entry"]
reason = "the decoder loads a FIFO word only when it takes it, behind the synchronized write pointer"

# ============================================================================
# Decks
# ============================================================================

# The extra rules run on one core and take about an hour on this die; a
# release leaves them out above 10,000 cells too.
[decks]
extra_rules = false

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload,seed=1"
from_ns  = "burst_from_ns"
to_ns    = "burst_to_ns"
