# ============================================================================
# config.mk    Physical flow settings of both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

export PLATFORM_DIR          = $(FLOW_HOME)/platforms/asap7
export VT_FLAVORS            = R L SL
export SITE                  = asap7sc7p5t
export SITE_WIDTH            = 0.054
export ROW_HEIGHT            = 0.270
export TAP_CELL              = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE          = 25
export MACRO_CELL            = fakeram_256x64

# Pins and bands of both levels lie on this pitch, the least common multiple
# of the M4 (0.048) and M6 (0.064) track pitches
export PIN_GRID              = 0.192

# ----------------------------------------------------------------------------
# Slice floorplan
# ----------------------------------------------------------------------------

export SLICE_UTILIZATION     = 54
export SLICE_ROWS            = 650

# One empty row above and below the core keeps the outer rails inside the die
export EDGE_ROWS             = 1

export SLICE_MAX_LAYER       = M6
export SLICE_PIN_LAYERS      = M4 M6
export SLICE_PIN_LENGTH      = 0.240

# Upper two macros R0, lower two MX, at least one row apart, each on the
# step that puts its signal pins on the M4 tracks
export SLICE_MACRO_ORIENTS   = R0 R0 MX MX
export SLICE_MACRO_GAP       = 0.270
export SLICE_MACRO_PIN_PITCH = 0.048
export SLICE_MACRO_PIN_OFFSET = 0.012
export SLICE_MACRO_HALO      = 1.080

# Strip beside the macro pins that placement fills only to half, as room for
# hold buffers on the macro inputs
export SLICE_HOLD_STRIP      = 3.240
export SLICE_HOLD_DENSITY    = 50

# M6 bands kept for the top: 21 of every 63 grid steps, from the lowest
# start on the grid at which 15 whole bands fit, so that they hold more than
# a third of the tracks. The M6 straps keep their place between the bands.
export BAND_LAYER            = M6
export BAND_START            = 1.152
export BAND_WIDTH            = 4.032
export BAND_PERIOD           = 12.096

# Pin groups from the middle of the west edge, in grid steps
export SLICE_PIN_MIDDLE      = 458
export SLICE_PIN_GROUP_GAP   = 4
export SLICE_RING_OFFSET     = 24

# ----------------------------------------------------------------------------
# Slice power grid
# ----------------------------------------------------------------------------

export SLICE_M5_WIDTH        = 0.120
export SLICE_M5_SPACING      = 0.072
export SLICE_M5_PITCH        = 4.320
export SLICE_M5_OFFSET       = 1.080

# Two pairs of M6 straps in every open part between bands
export SLICE_M6_WIDTH        = 0.288
export SLICE_M6_SPACING      = 0.096
export SLICE_M6_PITCH        = 6.048
export SLICE_M6_OFFSET       = 6.048

# ----------------------------------------------------------------------------
# Top floorplan
# ----------------------------------------------------------------------------

export TOP_SPINE_SITES       = 519
export TOP_CHANNEL_MAX       = 12.0
export TOP_MAX_LAYER         = M7
export TOP_SLICE_HALO        = 0.540
export TOP_WEST_PIN_LAYERS   = M4 M6

# Requests and decisions cross the north and south edges over the spine on
# the two vertical layers below the mesh. The gaps are in grid steps.
export TOP_EDGE_PIN_LAYERS   = M5 M7
export TOP_REQUEST_GAP       = 4
export TOP_DECISION_GAP      = 12

# Slices 0 to 3: north-west, north-east, south-west, south-east
export TOP_SLICE_ORIENTS     = MY R0 MY R0

# ----------------------------------------------------------------------------
# Top power grid
# ----------------------------------------------------------------------------

export TOP_M5_WIDTH          = 0.120
export TOP_M5_SPACING        = 0.072
export TOP_M5_PITCH          = 8.640
export TOP_M5_OFFSET         = 2.160

# M8 straps lie half a period apart, each in the middle of the gap between
# two pairs of slice M6 straps (north and south slices alike), so that the
# stacks from M9 to M6 keep the 1 um that a wide M8 strap needs
export TOP_M8_WIDTH          = 1.200
export TOP_M8_SPACING        = 4.848
export TOP_M8_PITCH          = 12.096
export TOP_M8_OFFSET         = 3.726
export TOP_M9_WIDTH          = 1.600
export TOP_M9_SPACING        = 1.600
export TOP_M9_PITCH          = 12.960

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export SLICE_PLACE_DENSITY   = 0.62
export TOP_PLACE_DENSITY     = 0.45

# Longest net in um that the repair at placement leaves without a buffer,
# where 0 keeps the tool's own bound (178 um). The top's router drives the
# slices' request pins from inverters over up to 100 um of M5, and one such
# net read 314 ps of slew at sign-off against the limit of 320 ps.
export SLICE_MAX_WIRE_LENGTH = 0
export TOP_MAX_WIRE_LENGTH   = 60
export MIN_ROUTING_LAYER     = M2
export CLOCK_MIN_LAYER       = M4
