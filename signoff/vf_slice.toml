# ============================================================================
# vf_slice.toml    Sign-off of the slice partition
# ============================================================================

include = "signoff/vf_slice.limits.toml"
design  = "designs/vf_slice.json"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# The bench reaches every line and branch, so any new one must be reached too
[limits]
lines_percent    = 100
branches_percent = 100

# ----------------------------------------------------------------------------
# Build outputs
# ----------------------------------------------------------------------------

[files]
synth = "build/vf_slice/1_synth.v"
odb   = "build/vf_slice/6_final.odb"
gds   = "build/vf_slice/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vf_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top takes 60% of the clk period at every clk pin of the slice, as the
# slice's SDC derives. Ring ports and chain 4 keep the top's 4 ns, and the
# scan inputs get 4.5 ns in shift, where slice 0's come from the top's ports.

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_in[4]"
modes     = ["func"]
input_ns  = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out[4]"
modes     = ["func"]
output_ns = [0.0, 4.0]
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's model ORs a write into the word, so the project's own model with
# true write semantics stands in for it
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in before the floorplan and the chains are stitched by location after placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "both resets assert asynchronously and are released through the slice's own two-stage synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives each reset in step with its own clock"

[[crossing]]
scheme = "static"
from   = ["node_id"]
reason = "strap tied to a constant by the top"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_control_xfer.req", "u_regs.u_command_xfer.req", "u_regs.u_command_xfer.live", "u_regs.u_counters.u_snapshot_xfer.req"]
reason = "request toggles of the ring_clk to clk handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_control_xfer.ack", "u_regs.u_control_xfer.loaded", "u_regs.u_command_xfer.ack", "u_regs.u_counters.u_snapshot_xfer.ack", "init_done"]
reason = "acknowledges and status of the handshakes from clk back to ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_control_xfer.held", "u_regs.u_counters.u_snapshot_xfer.held"]
reason = "held words are loaded only after the synchronized request toggles, and stay unchanged until it is acknowledged"
