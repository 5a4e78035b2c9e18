# ============================================================================
# vf_top_eco.toml    Sign-off of the top level after the late change
# ============================================================================

include = "signoff/vf_top.limits.toml"
design  = "designs/vf_top_eco.json"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# The bench reaches every line and branch, so any new one must be reached too
[limits]
lines_percent    = 100
branches_percent = 100

# ----------------------------------------------------------------------------
# Build outputs, frozen database, modes, slice views, crossings and power
# ----------------------------------------------------------------------------

# Not yet given. They follow the ECO script on the frozen slice database and
# the top built on the ECO'd slice.

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's model ORs a write into the word, so the project's own model with
# true write semantics stands in for it
[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/src/sim/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in before the floorplan and the top's registers are stitched behind the slices after placement"
