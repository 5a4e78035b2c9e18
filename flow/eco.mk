# ============================================================================
# eco.mk    Functional ECO of the routed slice
# ============================================================================

# The late change is made on the frozen slice's final database. Each stage
# runs with LEVEL=vf_slice and writes into build/vf_slice_eco, where the
# repair, swap, fill, final, GDS and view scripts of the frozen flow find
# the databases under the names that they read.
ECO_LEVEL := vf_slice_eco
ECO_BUILD := $(BUILD_ROOT)/$(ECO_LEVEL)
FROZEN    := $(BUILD_ROOT)/vf_slice
ECO_RTL    = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

ECO_PATCH_TCL  := flow/eco_patch.tcl flow/eco_cones.py
ECO_PLACE_TCL  := flow/load.tcl flow/eco_place.tcl flow/eco_nets.tcl flow/hold_repair.tcl \
                  flow/eco_clock.tcl
ECO_ROUTE_TCL  := flow/load.tcl flow/eco_route.tcl flow/eco_nets.tcl flow/eco_route_clear.txt \
                  flow/hold_repair.tcl
ECO_REPAIR_TCL := flow/load.tcl flow/eco_repair.tcl flow/eco_nets.tcl flow/extracted.tcl \
                  flow/extract.tcl flow/hold_repair.tcl flow/stage_report.tcl \
                  flow/eco_clock.tcl flow/spef_merge.py flow/eco_drt.tcl flow/eco_repair_clear.txt

# The detailed route of the change keeps the wires of the nets that it did
# not touch ("changed"), or lays out every signal net again from the global
# routes ("all"); see flow/eco_route.tcl. On build A, routes of the changed
# nets alone stopped twice in their third pass on DRT-1231 (a pin without
# access point), and once, with the two-round placement, crashed at the end
# of its fourth pass (segmentation fault after "checkConnectivity break, net
# req_data[18]") with 1,118 markers left. The frozen flow's repair
# (flow/eco.tcl) routes every net again for the same reason. A route of the
# changed nets with every other wire held as special wires
# (flow/eco_route_held.tcl, make vf_slice_eco-route-held) was stopped for
# time on build C: see runs/vf_slice_eco.rst, section 17.
export ECO_ROUTE_SCOPE ?= all

# The trial route of the changed nets with every other wire held
# (flow/eco_route_held.tcl) reroutes the nets that its markers name, with
# the rest held, at most this many times (flow/eco_drt.tcl)
export ECO_RELEASE_ROUNDS ?= 2

# The repair stage's route runs again from the nets that its markers name,
# at most this many times (flow/eco_drt.tcl)
export ECO_FINISH_ROUNDS ?= 3

# The clock hookup of the new registers runs in the placement stage, ahead
# of its repair, and again in the repair on extracted parasitics for what
# that repair moved. A new register takes a clock leaf within
# ECO_LEAF_REACH um that has fewer than ECO_LEAF_FANOUT registers and whose
# arrival is within ECO_LEAF_SKEW ps of its source's median, or a new leaf
# buffer (flow/eco_clock.tcl). The fanout is the frozen tree's largest leaf
# (20 registers, and 97 of the clk port's 123 leaves have 20) and the four
# new registers that the patch itself gives a leaf: at 20, in a trial on the
# slice's tree stage, every in-band leaf was full and 295 of the 303 new
# registers needed 31 new leaf buffers. Every setup repair of the change
# keeps ECO_SETUP_MARGIN ps: each later stage's parasitics move the
# change's paths a little, and on build A (d2a63c0) setup went from 0 after
# the repair to -1.5 ps at sign-off.
export ECO_LEAF_REACH   ?= 15
export ECO_LEAF_FANOUT  ?= 24
export ECO_LEAF_SKEW    ?= 30
export ECO_SETUP_MARGIN ?= 5

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(eval $(call backend_stage,$(ECO_LEVEL),synth,1_synth.v,$(ECO_RTL) flow/synth.tcl flow/eco_synth.tcl,LEVEL=vf_slice ECO_SRC=$(ECO_SRC) yosys -c flow/eco_synth.tcl,))
$(eval $(call backend_stage,$(ECO_LEVEL),patch,eco_1_patch.odb,$(FROZEN)/6_final.odb $(FROZEN)/1_synth.v $(FROZEN)/4_scan.chains $(ECO_BUILD)/1_synth.v $(ECO_PATCH_TCL),LEVEL=vf_slice FROZEN=$(FROZEN) $(OPENROAD) flow/eco_patch.tcl,MACRO_CELL))
$(eval $(call backend_stage,$(ECO_LEVEL),place,eco_2_place.odb,$(ECO_BUILD)/eco_1_patch.odb constraints/vf_slice.func.sdc $(ECO_PLACE_TCL),LEVEL=vf_slice $(vf_slice_REPAIR_ENV) $(OPENROAD) flow/eco_place.tcl,$(BACKEND_SETTINGS) $(vf_slice_SETTINGS) ECO_LEAF_REACH ECO_LEAF_FANOUT ECO_LEAF_SKEW ECO_SETUP_MARGIN))
$(eval $(call backend_stage,$(ECO_LEVEL),route,eco_3_route.odb,$(ECO_BUILD)/eco_2_place.odb constraints/vf_slice.func.sdc $(ECO_ROUTE_TCL),LEVEL=vf_slice $(vf_slice_REPAIR_ENV) $(OPENROAD) flow/eco_route.tcl,$(BACKEND_SETTINGS) $(vf_slice_SETTINGS) ECO_ROUTE_SCOPE ECO_SETUP_MARGIN))
$(eval $(call backend_stage,$(ECO_LEVEL),repair,5_4_eco.odb,$(ECO_BUILD)/eco_3_route.odb constraints/vf_slice.func.sdc $(ECO_REPAIR_TCL),LEVEL=vf_slice $(vf_slice_REPAIR_ENV) $(OPENROAD) flow/eco_repair.tcl,$(BACKEND_SETTINGS) $(vf_slice_SETTINGS) ECO_HOLD_GUARD ECO_HOLD_MARGIN ECO_LEAF_REACH ECO_LEAF_FANOUT ECO_LEAF_SKEW ECO_SETUP_MARGIN ECO_FINISH_ROUNDS))
$(eval $(call backend_stage,$(ECO_LEVEL),swap,5_5_swap.odb,$(ECO_BUILD)/5_4_eco.odb constraints/vf_slice.func.sdc $(SWAP_TCL),LEVEL=vf_slice $(OPENROAD) flow/swap.tcl,$(BACKEND_SETTINGS) $(vf_slice_SETTINGS) ECO_HOLD_GUARD))
$(eval $(call backend_stage,$(ECO_LEVEL),fill,6_final.odb,$(ECO_BUILD)/5_5_swap.odb constraints/vf_slice.func.sdc $(FILL_TCL),LEVEL=vf_slice $(OPENROAD) flow/fill.tcl,$(BACKEND_SETTINGS) $(vf_slice_SETTINGS) FILL_CELLS))
$(eval $(call backend_stage,$(ECO_LEVEL),final,6_final.v,$(ECO_BUILD)/6_final.odb constraints/vf_slice.func.sdc $(FINAL_TCL),LEVEL=vf_slice $(OPENROAD) flow/final.tcl,$(BACKEND_SETTINGS) $(vf_slice_SETTINGS)))
$(eval $(call backend_stage,$(ECO_LEVEL),gds,6_final.gds,$(ECO_BUILD)/6_final.odb flow/gds.py,$$$$PYTHON_EXE flow/gds.py vf_slice,VT_FLAVORS MACRO_CELL))

# Trial, not a stage: route of the changed nets alone with every other wire
# held as it is (flow/eco_route_held.tcl), into build/vf_slice_eco_held
.PHONY: vf_slice_eco-route-held
vf_slice_eco-route-held: $(ECO_BUILD)/eco_2_place.odb
	$(call run_stage,vf_slice_eco_held,route,LEVEL=vf_slice FROM=$(ECO_BUILD) $(vf_slice_REPAIR_ENV) $(OPENROAD) flow/eco_route_held.tcl)

# ----------------------------------------------------------------------------
# Views of the changed slice
# ----------------------------------------------------------------------------

ECO_VIEW_INPUTS := $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.v constraints/vf_slice.func.sdc \
                   flow/load.tcl flow/abstract.tcl flow/timing_view.tcl
$(eval $(call backend_stage,$(ECO_LEVEL),abstract,vf_slice.lef,$(ECO_VIEW_INPUTS),LEVEL=vf_slice VIEW_SOURCE=6_final VIEW=lef $(OPENROAD) flow/abstract.tcl,$(VIEW_SETTINGS)))
$(eval $(call backend_stage,$(ECO_LEVEL),view_slow,vf_slice.slow.lib,$(ECO_VIEW_INPUTS),LEVEL=vf_slice VIEW_SOURCE=6_final VIEW=lib CORNER=slow $(OPENROAD) flow/abstract.tcl,$(VIEW_SETTINGS)))
$(eval $(call backend_stage,$(ECO_LEVEL),view_fast,vf_slice.fast.lib,$(ECO_VIEW_INPUTS),LEVEL=vf_slice VIEW_SOURCE=6_final VIEW=lib CORNER=fast $(OPENROAD) flow/abstract.tcl,$(VIEW_SETTINGS)))
$(eval $(call backend_stage,$(ECO_LEVEL),view_typical,vf_slice.typical.lib,$(ECO_VIEW_INPUTS),LEVEL=vf_slice VIEW_SOURCE=6_final VIEW=lib CORNER=typical $(OPENROAD) flow/abstract.tcl,$(VIEW_SETTINGS)))

ECO_VIEWS := $(ECO_BUILD)/vf_slice.lef $(ECO_BUILD)/vf_slice.slow.lib \
             $(ECO_BUILD)/vf_slice.fast.lib $(ECO_BUILD)/vf_slice.typical.lib

# The patched sources are written first, in a make of their own, so that the
# synthesis stage hashes the sources that the patches give
.PHONY: vf_slice_eco vf_slice_eco-views
vf_slice_eco:
	$(MAKE) eco-src
	$(MAKE) vf_slice_eco-views

vf_slice_eco-views: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.v $(ECO_VIEWS)

# The changed slice's final netlist against the new synthesis, endpoint by
# endpoint, with the scan outputs left out
.PHONY: vf_slice_eco-check
vf_slice_eco-check: $(ECO_BUILD)/6_final.v $(ECO_BUILD)/1_synth.v
	python3 flow/eco_cones.py --check --frozen $(ECO_BUILD)/6_final.v --new $(ECO_BUILD)/1_synth.v \
	  --liberty $(ECO_BUILD)/liberty/*.lib $(PLATFORM_DIR)/lib/NLDM/$(MACRO_CELL).lib \
	  --inserted 'scan_out*' --work $(ECO_BUILD)/check

# ----------------------------------------------------------------------------
# Top with the changed slice
# ----------------------------------------------------------------------------

# The top is kept as signed off and timed with the changed slice's views.
# Its build folder sits beside a link named vf_slice to the changed slice,
# where the top's scripts look for the slice's views and GDS.
TOP_ECO_LEVEL := vf_top_eco/vf_top
TOP_ECO_BUILD := $(BUILD_ROOT)/$(TOP_ECO_LEVEL)
FROZEN_TOP    := $(BUILD_ROOT)/vf_top

$(BUILD_ROOT)/vf_top_eco/vf_slice:
	@mkdir -p $(BUILD_ROOT)/vf_top_eco
	@ln -sfn ../$(ECO_LEVEL) $@

$(TOP_ECO_BUILD)/hash/retime: | $(BUILD_ROOT)/vf_top_eco/vf_slice

$(eval $(call backend_stage,$(TOP_ECO_LEVEL),retime,6_final.odb,$(ECO_VIEWS) $(FROZEN)/vf_slice.lef $(FROZEN_TOP)/6_final.def $(FROZEN_TOP)/6_final.slow.spef $(FROZEN_TOP)/6_final.fast.spef $(FROZEN_TOP)/6_final.v constraints/vf_top.func.sdc flow/load.tcl flow/eco_top.tcl flow/eco_top_clock.tcl flow/stage_report.tcl,LEVEL=vf_top FROZEN=$(FROZEN_TOP) $(OPENROAD) flow/eco_top.tcl,$(BACKEND_SETTINGS) $(vf_top_SETTINGS)))
$(eval $(call backend_stage,$(TOP_ECO_LEVEL),final,6_final.v,$(TOP_ECO_BUILD)/6_final.odb constraints/vf_top.func.sdc $(FINAL_TCL),LEVEL=vf_top $(OPENROAD) flow/final.tcl,$(BACKEND_SETTINGS) $(vf_top_SETTINGS)))
$(eval $(call backend_stage,$(TOP_ECO_LEVEL),gds,6_final.gds,$(TOP_ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds flow/gds.py,LEVEL=vf_top $$$$PYTHON_EXE flow/gds.py vf_top,VT_FLAVORS MACRO_CELL))

.PHONY: vf_top_eco-views
vf_top_eco-views: $(TOP_ECO_BUILD)/6_final.gds $(TOP_ECO_BUILD)/6_final.v

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The changed slice and the top, each with its GDS, abstract, timing views at
# SS, TT and FF, netlist, SPEF and the SDC of each mode, under build/handoff
HANDOFF     := $(BUILD_ROOT)/handoff
HANDOFF_TCL := flow/load.tcl flow/handoff.tcl flow/timing_view.tcl
TOP_HANDOFF_INPUTS := $(TOP_ECO_BUILD)/6_final.odb $(TOP_ECO_BUILD)/6_final.v $(ECO_VIEWS) \
                      constraints/vf_top.func.sdc $(HANDOFF_TCL)

$(eval $(call backend_stage,$(TOP_ECO_LEVEL),handoff_lef,vf_top.lef,$(TOP_ECO_BUILD)/6_final.odb $(HANDOFF_TCL),LEVEL=vf_top VIEW=lef $(OPENROAD) flow/handoff.tcl,))
$(foreach corner,slow typical fast,$(eval $(call backend_stage,$(TOP_ECO_LEVEL),handoff_$(corner),vf_top.$(corner).lib,$(TOP_HANDOFF_INPUTS),LEVEL=vf_top VIEW=lib CORNER=$(corner) $(OPENROAD) flow/handoff.tcl,PLATFORM_DIR VT_FLAVORS)))
$(foreach mode,func shift,$(eval $(call backend_stage,$(TOP_ECO_LEVEL),handoff_$(mode),handoff.$(mode).sdc,$(TOP_HANDOFF_INPUTS) constraints/vf_top.$(mode).sdc,LEVEL=vf_top VIEW=sdc MODE=$(mode) $(OPENROAD) flow/handoff.tcl,PLATFORM_DIR VT_FLAVORS)))
$(foreach mode,func shift,$(eval $(call backend_stage,$(ECO_LEVEL),handoff_$(mode),handoff.$(mode).sdc,$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.v constraints/vf_slice.$(mode).sdc $(HANDOFF_TCL),LEVEL=vf_slice VIEW=sdc MODE=$(mode) $(OPENROAD) flow/handoff.tcl,PLATFORM_DIR VT_FLAVORS MACRO_CELL)))

SLICE_HANDOFF := $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.slow.spef $(ECO_VIEWS) \
                 $(ECO_BUILD)/handoff.func.sdc $(ECO_BUILD)/handoff.shift.sdc
TOP_HANDOFF   := $(TOP_ECO_BUILD)/6_final.gds $(TOP_ECO_BUILD)/6_final.v $(TOP_ECO_BUILD)/6_final.slow.spef \
                 $(TOP_ECO_BUILD)/vf_top.lef $(foreach corner,slow typical fast,$(TOP_ECO_BUILD)/vf_top.$(corner).lib) \
                 $(TOP_ECO_BUILD)/handoff.func.sdc $(TOP_ECO_BUILD)/handoff.shift.sdc

# The kit's extraction rules have one corner, so one SPEF serves SS and FF
.PHONY: views
views: $(SLICE_HANDOFF) $(TOP_HANDOFF)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/vf_slice $(HANDOFF)/vf_top
	@for level in vf_slice vf_top; do \
	  if [ $$level = vf_slice ]; then from=$(ECO_BUILD); else from=$(TOP_ECO_BUILD); fi; \
	  cp $$from/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $$from/6_final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $$from/6_final.slow.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp $$from/$$level.lef $(HANDOFF)/$$level/$$level.lef; \
	  for corner in slow typical fast; do cp $$from/$$level.$$corner.lib $(HANDOFF)/$$level/; done; \
	  for mode in func shift; do cp $$from/handoff.$$mode.sdc $(HANDOFF)/$$level/$$level.$$mode.sdc; done; \
	done
	@ls -l $(HANDOFF)/*
