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
ECO_PLACE_TCL  := flow/load.tcl flow/eco_place.tcl flow/eco_nets.tcl flow/hold_repair.tcl
ECO_ROUTE_TCL  := flow/load.tcl flow/eco_route.tcl flow/eco_nets.tcl
ECO_REPAIR_TCL := flow/load.tcl flow/eco_repair.tcl flow/eco_nets.tcl flow/extracted.tcl \
                  flow/extract.tcl flow/hold_repair.tcl flow/stage_report.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(eval $(call backend_stage,$(ECO_LEVEL),synth,1_synth.v,$(ECO_RTL) flow/synth.tcl flow/eco_synth.tcl,LEVEL=vf_slice ECO_SRC=$(ECO_SRC) yosys -c flow/eco_synth.tcl,))
$(eval $(call backend_stage,$(ECO_LEVEL),patch,eco_1_patch.odb,$(FROZEN)/6_final.odb $(FROZEN)/1_synth.v $(FROZEN)/4_scan.chains $(ECO_BUILD)/1_synth.v $(ECO_PATCH_TCL),LEVEL=vf_slice FROZEN=$(FROZEN) $(OPENROAD) flow/eco_patch.tcl,MACRO_CELL))
$(eval $(call backend_stage,$(ECO_LEVEL),place,eco_2_place.odb,$(ECO_BUILD)/eco_1_patch.odb constraints/vf_slice.func.sdc $(ECO_PLACE_TCL),LEVEL=vf_slice $(vf_slice_REPAIR_ENV) $(OPENROAD) flow/eco_place.tcl,$(BACKEND_SETTINGS) $(vf_slice_SETTINGS)))
$(eval $(call backend_stage,$(ECO_LEVEL),route,eco_3_route.odb,$(ECO_BUILD)/eco_2_place.odb constraints/vf_slice.func.sdc $(ECO_ROUTE_TCL),LEVEL=vf_slice $(OPENROAD) flow/eco_route.tcl,$(BACKEND_SETTINGS) $(vf_slice_SETTINGS)))
$(eval $(call backend_stage,$(ECO_LEVEL),repair,5_4_eco.odb,$(ECO_BUILD)/eco_3_route.odb constraints/vf_slice.func.sdc $(ECO_REPAIR_TCL),LEVEL=vf_slice $(vf_slice_REPAIR_ENV) $(OPENROAD) flow/eco_repair.tcl,$(BACKEND_SETTINGS) $(vf_slice_SETTINGS) ECO_HOLD_GUARD ECO_HOLD_MARGIN))
$(eval $(call backend_stage,$(ECO_LEVEL),swap,5_5_swap.odb,$(ECO_BUILD)/5_4_eco.odb constraints/vf_slice.func.sdc $(SWAP_TCL),LEVEL=vf_slice $(OPENROAD) flow/swap.tcl,$(BACKEND_SETTINGS) $(vf_slice_SETTINGS) ECO_HOLD_GUARD))
$(eval $(call backend_stage,$(ECO_LEVEL),fill,6_final.odb,$(ECO_BUILD)/5_5_swap.odb constraints/vf_slice.func.sdc $(FILL_TCL),LEVEL=vf_slice $(OPENROAD) flow/fill.tcl,$(BACKEND_SETTINGS) $(vf_slice_SETTINGS) FILL_CELLS))
$(eval $(call backend_stage,$(ECO_LEVEL),final,6_final.v,$(ECO_BUILD)/6_final.odb constraints/vf_slice.func.sdc $(FINAL_TCL),LEVEL=vf_slice $(OPENROAD) flow/final.tcl,$(BACKEND_SETTINGS) $(vf_slice_SETTINGS)))
$(eval $(call backend_stage,$(ECO_LEVEL),gds,6_final.gds,$(ECO_BUILD)/6_final.odb flow/gds.py,$$$$PYTHON_EXE flow/gds.py vf_slice,VT_FLAVORS MACRO_CELL))

# ----------------------------------------------------------------------------
# Views of the changed slice
# ----------------------------------------------------------------------------

ECO_VIEW_INPUTS := $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.v constraints/vf_slice.func.sdc \
                   flow/load.tcl flow/abstract.tcl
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
