# ============================================================================
# backend.mk    Clock tree, routing, final views and hand-off
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export CLOCK_WIRE_LAYER       = M5
export CLOCK_ROOT_BUFFER      = BUFx12_ASAP7_75t_L
export CLOCK_BUFFERS          = BUFx12_ASAP7_75t_L
export CLOCK_CLUSTER_SIZE     = 20
export CLOCK_CLUSTER_DIAMETER = 40

# The top's registers lie thinly along the spine, where leaves of the slice's
# size and reach gave clock slews of up to 125 ps at the slow corner
TOP_CLOCK_CLUSTER_SIZE       = 10
TOP_CLOCK_CLUSTER_DIAMETER   = 20
vf_top_CTS_ENV  := CLOCK_CLUSTER_SIZE=$(TOP_CLOCK_CLUSTER_SIZE) \
                   CLOCK_CLUSTER_DIAMETER=$(TOP_CLOCK_CLUSTER_DIAMETER)
vf_slice_CTS_ENV :=
export PORT_BUFFER            = BUFx12f_ASAP7_75t_R

# Leaves whose sinks span more than this many um, half the perimeter of their
# box, or that have more sinks than a cluster, are cut into stretches
# (flow/clock_leaves.tcl); 0 cuts none. The top's gated router trees had
# leaves of 17 sinks over 77 um.
SLICE_CLOCK_LEAF_SPAN        = 0
TOP_CLOCK_LEAF_SPAN          = 40

# Each leaf of registers and, at the top, each slice are brought within this
# many ps of the arrival that 95% of the registers reach, by clock buffers
# ahead of them, once the tree is built and again on the global routes
# (flow/clock_balance.tcl); 0 leaves the trees as built. The gated trees
# left 88.9 ps of skew at the top's final and 88.6 ps at the slice's.
SLICE_CLOCK_BALANCE_TOLERANCE = 15
TOP_CLOCK_BALANCE_TOLERANCE   = 15

# Hold margin of every repair, in ps, for the few ps that flat timing of the
# slices inside the top reads worse than the slice alone
export HOLD_MARGIN            = 10

# Further hold margin in ps at the registers that capture from a level's data
# inputs or from a slice's outputs (flow/hold_repair.tcl), for the paths that
# have no common clock path: the top's run 3 lost 10 ps of its margin
# between global route and sign-off, and flat timing read such a path 17 ps
# worse still. The slice signed off without one (run 6).
SLICE_BOUNDARY_HOLD_MARGIN   = 0
TOP_BOUNDARY_HOLD_MARGIN     = 20

# The top's registers and the slices' registers meet within this many ps of
# mean clock arrival, about half the delay of one clock buffer
export SLICE_CLOCK_TOLERANCE  = 15

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

export ROUTE_ADJUSTMENT       = 0.25
export ROUTE_END_ITER         = 8

# Percent of the slew limit that the repair at global route keeps free, since
# extraction gave long nets up to a third more slew than the global routes
# (the top's run 3: 393 ps at SS against 295 ps). The slice signed off
# without it (run 6).
SLICE_REPAIR_SLEW_MARGIN     = 0
TOP_REPAIR_SLEW_MARGIN       = 30

# The routed level is repaired when its extracted parasitics give a setup or
# slew miss, or less hold slack than the guard, and the repair keeps the
# margin, both in ps. Paths still under the guard after that repair take
# slower cell flavours (flow/swap.tcl). In the top's run 3 the sign-off
# command read hold 3.3 ps worse than the flow's extraction.
export ECO_HOLD_GUARD         = 5
export ECO_HOLD_MARGIN        = 10

# Fill of every flavour, since a gap beside an SLVT cell takes an SLVT filler
export FILL_CELLS             = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L \
                                FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Stages after placement
# ----------------------------------------------------------------------------

CTS_TCL    := flow/load.tcl flow/cts.tcl flow/clock_leaves.tcl flow/clock_balance.tcl \
              flow/hold_repair.tcl flow/stage_report.tcl
BALANCE_TCL := flow/load.tcl flow/balance.tcl flow/clock_balance.tcl
ROUTE_TCL  := flow/load.tcl flow/route.tcl flow/hold_repair.tcl flow/stage_report.tcl
ECO_TCL    := flow/load.tcl flow/eco.tcl flow/extracted.tcl flow/extract.tcl flow/hold_repair.tcl
SWAP_TCL   := flow/load.tcl flow/swap.tcl flow/extracted.tcl flow/extract.tcl
FILL_TCL   := flow/load.tcl flow/fill.tcl flow/stage_report.tcl
FINAL_TCL  := flow/load.tcl flow/final.tcl flow/stage_report.tcl

# A stage after placement hashes the settings that it reads, not the whole
# of config.mk, so that a change to the other level's settings leaves it
# alone. $(1) level, $(2) stage, $(3) output file, $(4) inputs, $(5) command,
# $(6) names of the settings
define backend_stage
$(BUILD_ROOT)/$(1)/hash/$(2): $(4) FORCE
	$$(call hash_stamp,$(2) $(foreach name,$(6),$(name)=$($(name))))

$(BUILD_ROOT)/$(1)/$(3): $(BUILD_ROOT)/$(1)/hash/$(2)
	$$(call run_stage,$(1),$(2),$(5))
	@touch $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD_ROOT)/$(1)/$(3)
endef

BACKEND_SETTINGS  := PLATFORM_DIR VT_FLAVORS SITE MACRO_CELL MIN_ROUTING_LAYER CLOCK_MIN_LAYER \
                     CLOCK_WIRE_LAYER CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_CLUSTER_SIZE \
                     CLOCK_CLUSTER_DIAMETER PORT_BUFFER HOLD_MARGIN ROUTE_ADJUSTMENT ROUTE_END_ITER
vf_slice_SETTINGS := SLICE_MAX_LAYER BAND_LAYER SLICE_CLOCK_LEAF_SPAN SLICE_CLOCK_BALANCE_TOLERANCE \
                     SLICE_BOUNDARY_HOLD_MARGIN SLICE_REPAIR_SLEW_MARGIN
vf_top_SETTINGS   := TOP_MAX_LAYER SLICE_CLOCK_TOLERANCE TOP_CLOCK_CLUSTER_SIZE \
                     TOP_CLOCK_CLUSTER_DIAMETER TOP_CLOCK_LEAF_SPAN TOP_CLOCK_BALANCE_TOLERANCE \
                     TOP_BOUNDARY_HOLD_MARGIN TOP_REPAIR_SLEW_MARGIN

# The settings above that differ between the levels, as each level's stages
# read them
vf_slice_REPAIR_ENV := CLOCK_LEAF_SPAN=$(SLICE_CLOCK_LEAF_SPAN) \
                       CLOCK_BALANCE_TOLERANCE=$(SLICE_CLOCK_BALANCE_TOLERANCE) \
                       BOUNDARY_HOLD_MARGIN=$(SLICE_BOUNDARY_HOLD_MARGIN) \
                       REPAIR_SLEW_MARGIN=$(SLICE_REPAIR_SLEW_MARGIN)
vf_top_REPAIR_ENV   := CLOCK_LEAF_SPAN=$(TOP_CLOCK_LEAF_SPAN) \
                       CLOCK_BALANCE_TOLERANCE=$(TOP_CLOCK_BALANCE_TOLERANCE) \
                       BOUNDARY_HOLD_MARGIN=$(TOP_BOUNDARY_HOLD_MARGIN) \
                       REPAIR_SLEW_MARGIN=$(TOP_REPAIR_SLEW_MARGIN)

# Scripts that only one level's stages read
vf_slice_SCRIPTS  :=
vf_top_SCRIPTS    := flow/slice_clocks.tcl flow/clock_stretches.tcl

# $(1) level, $(2) further inputs of the layout
define backend_stages
$(call backend_stage,$(1),cts,5_1_cts.odb,$(BUILD_ROOT)/$(1)/5_dplace.odb constraints/$(1).func.sdc $(CTS_TCL) $($(1)_SCRIPTS),$($(1)_CTS_ENV) $($(1)_REPAIR_ENV) $(OPENROAD) flow/cts.tcl,$(BACKEND_SETTINGS) $($(1)_SETTINGS))
$(call backend_stage,$(1),balance,5_1_balance.odb,$(BUILD_ROOT)/$(1)/5_1_cts.odb constraints/$(1).func.sdc $(BALANCE_TCL) $($(1)_SCRIPTS),$($(1)_REPAIR_ENV) $(OPENROAD) flow/balance.tcl,$(BACKEND_SETTINGS) $($(1)_SETTINGS))
$(call backend_stage,$(1),grt,5_2_grt.odb,$(BUILD_ROOT)/$(1)/5_1_balance.odb constraints/$(1).func.sdc $(ROUTE_TCL) $($(1)_SCRIPTS),ROUTE_STEP=global $($(1)_REPAIR_ENV) $(OPENROAD) flow/route.tcl,$(BACKEND_SETTINGS) $($(1)_SETTINGS))
$(call backend_stage,$(1),route,5_3_route.odb,$(BUILD_ROOT)/$(1)/5_2_grt.odb constraints/$(1).func.sdc $(ROUTE_TCL) $($(1)_SCRIPTS),ROUTE_STEP=detailed $($(1)_REPAIR_ENV) $(OPENROAD) flow/route.tcl,$(BACKEND_SETTINGS) $($(1)_SETTINGS))
$(call backend_stage,$(1),eco,5_4_eco.odb,$(BUILD_ROOT)/$(1)/5_3_route.odb constraints/$(1).func.sdc $(ECO_TCL),$($(1)_REPAIR_ENV) $(OPENROAD) flow/eco.tcl,$(BACKEND_SETTINGS) $($(1)_SETTINGS) ECO_HOLD_GUARD ECO_HOLD_MARGIN)
$(call backend_stage,$(1),swap,5_5_swap.odb,$(BUILD_ROOT)/$(1)/5_4_eco.odb constraints/$(1).func.sdc $(SWAP_TCL),$(OPENROAD) flow/swap.tcl,$(BACKEND_SETTINGS) $($(1)_SETTINGS) ECO_HOLD_GUARD)
$(call backend_stage,$(1),fill,6_final.odb,$(BUILD_ROOT)/$(1)/5_5_swap.odb constraints/$(1).func.sdc $(FILL_TCL) $($(1)_SCRIPTS),$(OPENROAD) flow/fill.tcl,$(BACKEND_SETTINGS) $($(1)_SETTINGS) FILL_CELLS)
$(call backend_stage,$(1),final,6_final.v,$(BUILD_ROOT)/$(1)/6_final.odb constraints/$(1).func.sdc $(FINAL_TCL) $($(1)_SCRIPTS),$(OPENROAD) flow/final.tcl,$(BACKEND_SETTINGS) $($(1)_SETTINGS))
$(call backend_stage,$(1),gds,6_final.gds,$(BUILD_ROOT)/$(1)/6_final.odb flow/gds.py $(2),$$$$PYTHON_EXE flow/gds.py $(1),VT_FLAVORS MACRO_CELL)

.PHONY: $(1)-views
$(1)-views: $(BUILD_ROOT)/$(1)/6_final.gds $(BUILD_ROOT)/$(1)/6_final.v
endef

$(eval $(call backend_stages,vf_slice,))
$(eval $(call backend_stages,vf_top,$(BUILD_ROOT)/vf_slice/6_final.gds))

vf_slice-views: $(SLICE_VIEWS)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Every view of both frozen levels, collected in one folder for each level.
# The hand-off of the changed design is 'make views' (flow/eco.mk).
FROZEN_HANDOFF := $(BUILD_ROOT)/handoff_frozen

.PHONY: frozen-views
frozen-views: vf_slice-views vf_top-views
	@for level in vf_slice vf_top; do \
	  mkdir -p $(FROZEN_HANDOFF)/$$level; \
	  cp $(BUILD_ROOT)/$$level/6_final.gds $(BUILD_ROOT)/$$level/6_final.v \
	     $(BUILD_ROOT)/$$level/6_final.def $(BUILD_ROOT)/$$level/6_final.slow.spef \
	     $(BUILD_ROOT)/$$level/6_final.fast.spef constraints/$$level.func.sdc \
	     constraints/$$level.shift.sdc $(FROZEN_HANDOFF)/$$level/; \
	done
	@cp $(SLICE_VIEWS) $(FROZEN_HANDOFF)/vf_slice/
	@ls -l $(FROZEN_HANDOFF)/*

# Pictures of the routed levels
$(BUILD_ROOT)/vf_slice/reports/6_final.png: $(BUILD_ROOT)/vf_slice/6_final.odb flow/layout_image.py
	$$PYTHON_EXE flow/layout_image.py $(BUILD_ROOT)/vf_slice/6_final.def $@ 320 $(PICTURE_LEFS)

$(BUILD_ROOT)/vf_top/reports/6_final.png: $(BUILD_ROOT)/vf_top/6_final.odb flow/layout_image.py
	$$PYTHON_EXE flow/layout_image.py $(BUILD_ROOT)/vf_top/6_final.def $@ 400 \
	  $(BUILD_ROOT)/vf_slice/vf_slice.lef

.PHONY: vf_slice-final-image vf_top-final-image
vf_slice-final-image: $(BUILD_ROOT)/vf_slice/reports/6_final.png
vf_top-final-image: $(BUILD_ROOT)/vf_top/reports/6_final.png
