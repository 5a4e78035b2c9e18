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
# Build outputs
# ----------------------------------------------------------------------------

# The design is the patched copy of the sources (make eco-src), so that the
# bench, mutants, coverage and workload activity of the top run on the
# changed slices. The patches change no file of the top's own logic, and its
# layout is kept, so its netlist is still compared with the frozen top's
# synthesis.
[files]
synth = "build/vf_top/1_synth.v"
odb   = "build/vf_top_eco/vf_top/6_final.odb"
gds   = "build/vf_top_eco/vf_top/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The top is the signed-off top, timed again with the changed slice's views,
# its database built again from the signed-off top's DEF with the changed
# slice's abstract (flow/eco_top.tcl). Its slices keep their outline, pins
# and abstract, so nothing of the top's own layout may differ. The start is
# the signed-off top's DEF: its database as written is the same file, which
# the command refuses as its own start, and a database read from a DEF takes
# the rows' box as its core. The cells under except are buffers of the four
# slice clk branches that take another threshold flavor of the same
# footprint (flow/eco_top_clock.tcl, list in
# build/vf_top_eco/vf_top/eco_top_swapped.txt), in place and with their
# wires, so that the slices' registers sit within the specification's 15 ps
# of the top's mean clk arrival.
[frozen]
start  = "build/vf_top/6_final.def"
keep   = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the late change is inside the slices; the top meets timing with their new views, and only the slice clk branch buffers listed under except take another threshold flavor, in place, to balance the slices' clock arrival"
except = [
  "clkbuf_slice_u_slice1_clk",
  "clkbuf_slice_u_slice2_clk",
  "clkdrv_slice_u_slice1_clk",
  "clkdrv_slice_u_slice2_clk",
  "clkdrv_slice_u_slice3_clk",
  "delaybuf_slice_u_slice0_clk_1",
  "delaybuf_slice_u_slice0_clk_2",
  "delaybuf_slice_u_slice1_clk_1",
  "delaybuf_slice_u_slice1_clk_2",
  "delaybuf_slice_u_slice1_clk_3",
  "delaybuf_slice_u_slice1_clk_4",
  "wire3376",
  "wire3377",
]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vf_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vf_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's model ORs a write into the word, so the project's own model with
# true write semantics stands in for it
[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/src/sim/fakeram_256x64.sv"]

# The slice's own sign-off run, which make signoff writes
[[macro]]
name   = "vf_slice"
lef    = "build/vf_slice_eco/vf_slice.lef"
gds    = "build/vf_slice_eco/6_final.gds"
lib    = { slow = "build/vf_slice_eco/vf_slice.slow.lib", typical = "build/vf_slice_eco/vf_slice.typical.lib", fast = "build/vf_slice_eco/vf_slice.fast.lib" }
report = "build/signoff_runs/vf_slice_eco/report.json"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in before the floorplan and the top's registers are stitched behind the slices after placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "both resets assert asynchronously and are released through the top's own two-stage synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives each reset in step with its own clock"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
reason = "scan_in is ignored while scan_en is 0, and the chains are loaded only in shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_counters.u_snapshot_xfer.req"]
reason = "request toggle of the counter snapshot handshake, ring_clk to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_counters.u_snapshot_xfer.ack"]
reason = "acknowledge of the counter snapshot handshake, clk to ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_counters.u_snapshot_xfer.held"]
reason = "the snapshot is loaded only after the synchronized acknowledge, and stays unchanged until the next request"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bumps assumed until the package drawing gives them: each rail on a 50 um
# grid with 16 um pads, VSS 25 um from VDD in x and y, the array centred on
# the die. Each pad feeds the M9 strap of its net below it at four points.
[power]
sources.VDD = [
  ["M9", 19.40, 13.5], ["M9", 19.40, 17.5], ["M9", 19.40, 21.5], ["M9", 19.40, 25.5],
  ["M9", 19.40, 63.5], ["M9", 19.40, 67.5], ["M9", 19.40, 71.5], ["M9", 19.40, 75.5],
  ["M9", 19.40, 113.5], ["M9", 19.40, 117.5], ["M9", 19.40, 121.5], ["M9", 19.40, 125.5],
  ["M9", 19.40, 163.5], ["M9", 19.40, 167.5], ["M9", 19.40, 171.5], ["M9", 19.40, 175.5],
  ["M9", 19.40, 213.5], ["M9", 19.40, 217.5], ["M9", 19.40, 221.5], ["M9", 19.40, 225.5],
  ["M9", 19.40, 263.5], ["M9", 19.40, 267.5], ["M9", 19.40, 271.5], ["M9", 19.40, 275.5],
  ["M9", 19.40, 313.5], ["M9", 19.40, 317.5], ["M9", 19.40, 321.5], ["M9", 19.40, 325.5],
  ["M9", 71.24, 13.5], ["M9", 71.24, 17.5], ["M9", 71.24, 21.5], ["M9", 71.24, 25.5],
  ["M9", 71.24, 63.5], ["M9", 71.24, 67.5], ["M9", 71.24, 71.5], ["M9", 71.24, 75.5],
  ["M9", 71.24, 113.5], ["M9", 71.24, 117.5], ["M9", 71.24, 121.5], ["M9", 71.24, 125.5],
  ["M9", 71.24, 163.5], ["M9", 71.24, 167.5], ["M9", 71.24, 171.5], ["M9", 71.24, 175.5],
  ["M9", 71.24, 213.5], ["M9", 71.24, 217.5], ["M9", 71.24, 221.5], ["M9", 71.24, 225.5],
  ["M9", 71.24, 263.5], ["M9", 71.24, 267.5], ["M9", 71.24, 271.5], ["M9", 71.24, 275.5],
  ["M9", 71.24, 313.5], ["M9", 71.24, 317.5], ["M9", 71.24, 321.5], ["M9", 71.24, 325.5],
  ["M9", 123.08, 13.5], ["M9", 123.08, 17.5], ["M9", 123.08, 21.5], ["M9", 123.08, 25.5],
  ["M9", 123.08, 63.5], ["M9", 123.08, 67.5], ["M9", 123.08, 71.5], ["M9", 123.08, 75.5],
  ["M9", 123.08, 113.5], ["M9", 123.08, 117.5], ["M9", 123.08, 121.5], ["M9", 123.08, 125.5],
  ["M9", 123.08, 163.5], ["M9", 123.08, 167.5], ["M9", 123.08, 171.5], ["M9", 123.08, 175.5],
  ["M9", 123.08, 213.5], ["M9", 123.08, 217.5], ["M9", 123.08, 221.5], ["M9", 123.08, 225.5],
  ["M9", 123.08, 263.5], ["M9", 123.08, 267.5], ["M9", 123.08, 271.5], ["M9", 123.08, 275.5],
  ["M9", 123.08, 313.5], ["M9", 123.08, 317.5], ["M9", 123.08, 321.5], ["M9", 123.08, 325.5],
]
sources.VSS = [
  ["M9", 42.12, 38.5], ["M9", 42.12, 42.5], ["M9", 42.12, 46.5], ["M9", 42.12, 50.5],
  ["M9", 42.12, 88.5], ["M9", 42.12, 92.5], ["M9", 42.12, 96.5], ["M9", 42.12, 100.5],
  ["M9", 42.12, 138.5], ["M9", 42.12, 142.5], ["M9", 42.12, 146.5], ["M9", 42.12, 150.5],
  ["M9", 42.12, 188.5], ["M9", 42.12, 192.5], ["M9", 42.12, 196.5], ["M9", 42.12, 200.5],
  ["M9", 42.12, 238.5], ["M9", 42.12, 242.5], ["M9", 42.12, 246.5], ["M9", 42.12, 250.5],
  ["M9", 42.12, 288.5], ["M9", 42.12, 292.5], ["M9", 42.12, 296.5], ["M9", 42.12, 300.5],
  ["M9", 42.12, 338.5], ["M9", 42.12, 342.5], ["M9", 42.12, 346.5], ["M9", 42.12, 350.5],
  ["M9", 93.96, 38.5], ["M9", 93.96, 42.5], ["M9", 93.96, 46.5], ["M9", 93.96, 50.5],
  ["M9", 93.96, 88.5], ["M9", 93.96, 92.5], ["M9", 93.96, 96.5], ["M9", 93.96, 100.5],
  ["M9", 93.96, 138.5], ["M9", 93.96, 142.5], ["M9", 93.96, 146.5], ["M9", 93.96, 150.5],
  ["M9", 93.96, 188.5], ["M9", 93.96, 192.5], ["M9", 93.96, 196.5], ["M9", 93.96, 200.5],
  ["M9", 93.96, 238.5], ["M9", 93.96, 242.5], ["M9", 93.96, 246.5], ["M9", 93.96, 250.5],
  ["M9", 93.96, 288.5], ["M9", 93.96, 292.5], ["M9", 93.96, 296.5], ["M9", 93.96, 300.5],
  ["M9", 93.96, 338.5], ["M9", 93.96, 342.5], ["M9", 93.96, 346.5], ["M9", 93.96, 350.5],
  ["M9", 145.80, 38.5], ["M9", 145.80, 42.5], ["M9", 145.80, 46.5], ["M9", 145.80, 50.5],
  ["M9", 145.80, 88.5], ["M9", 145.80, 92.5], ["M9", 145.80, 96.5], ["M9", 145.80, 100.5],
  ["M9", 145.80, 138.5], ["M9", 145.80, 142.5], ["M9", 145.80, 146.5], ["M9", 145.80, 150.5],
  ["M9", 145.80, 188.5], ["M9", 145.80, 192.5], ["M9", 145.80, 196.5], ["M9", 145.80, 200.5],
  ["M9", 145.80, 238.5], ["M9", 145.80, 242.5], ["M9", 145.80, 246.5], ["M9", 145.80, 250.5],
  ["M9", 145.80, 288.5], ["M9", 145.80, 292.5], ["M9", 145.80, 296.5], ["M9", 145.80, 300.5],
  ["M9", 145.80, 338.5], ["M9", 145.80, 342.5], ["M9", 145.80, 346.5], ["M9", 145.80, 350.5],
]
