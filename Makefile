# ============================================================================
# Makefile    Synthesis, physical flow and checks of both levels
# ============================================================================

THREADS    ?= 8
PYTHON     ?= python3
BUILD_ROOT ?= build
OPENROAD    = openroad -exit -no_init -threads $(THREADS)

include flow/config.mk

.PHONY: all ci-flow model clean FORCE
.DELETE_ON_ERROR:

all: vf_top-dplace

# ----------------------------------------------------------------------------
# Stage rules
# ----------------------------------------------------------------------------

# A stage runs again only when the content of one of its inputs changes. Its
# stamp holds a hash of the inputs and the stage name, and is rewritten only
# when that hash changes, so that a rebuilt but identical input, or a touched
# file, leaves the stages after it alone.
define hash_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Runs one flow script: $(1) level, $(2) log name, $(3) command
define run_stage
	@mkdir -p $(BUILD_ROOT)/$(1)/logs
	@echo "[$(1)] $(2)"
	@LEVEL=$(1) BUILD=$(BUILD_ROOT)/$(1) THREADS=$(THREADS) $(3) > $(BUILD_ROOT)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD_ROOT)/$(1)/logs/$(2).log; exit 1; }
endef

# The settings of one level: config.mk without comments and without the
# other level's settings, rewritten only when that content changes, so that a
# setting of one level leaves the other level's stages alone
SETTINGS_OF_vf_slice := TOP_
SETTINGS_OF_vf_top   := SLICE_|BAND_
$(BUILD_ROOT)/%/hash/settings: flow/config.mk FORCE
	@mkdir -p $(@D)
	@sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' flow/config.mk \
	  | grep -v -E '^export ($(SETTINGS_OF_$*))' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# $(1) level, $(2) stage, $(3) output file, $(4) inputs, $(5) command
define stage
$(BUILD_ROOT)/$(1)/hash/$(2): $(4) $(BUILD_ROOT)/$(1)/hash/settings FORCE
	$$(call hash_stamp,$(2))

# A stage that passes its input on as a copy keeps the input's time, so the
# output is given the time of the stage
$(BUILD_ROOT)/$(1)/$(3): $(BUILD_ROOT)/$(1)/hash/$(2)
	$$(call run_stage,$(1),$(2),$(5))
	@touch $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD_ROOT)/$(1)/$(3)
endef

# ----------------------------------------------------------------------------
# Stages of each level
# ----------------------------------------------------------------------------

RTL          := $(sort $(wildcard rtl/*.sv))
SLICE_VIEWS  := $(BUILD_ROOT)/vf_slice/vf_slice.lef $(BUILD_ROOT)/vf_slice/vf_slice.slow.lib \
                $(BUILD_ROOT)/vf_slice/vf_slice.fast.lib $(BUILD_ROOT)/vf_slice/vf_slice.typical.lib

# Scan flip-flops replace the plain ones before the floorplan, which is sized
# on the scan netlist, and the chains are stitched after global placement
SCAN_REPLACE := flow/scan_replace.tcl
SCAN_STITCH  := flow/scan_stitch.tcl
PLACE_TCL    := flow/load.tcl flow/place.tcl
DPLACE_TCL   := flow/load.tcl flow/dplace.tcl

define level_stages
$(call stage,$(1),synth,1_synth.v,$(RTL) flow/synth.tcl,yosys -c flow/synth.tcl)
$(call stage,$(1),scan,1_scan.v,$(BUILD_ROOT)/$(1)/1_synth.v $(SCAN_REPLACE) $(2),$(OPENROAD) $(SCAN_REPLACE))
$(call stage,$(1),floorplan,2_floorplan.odb,$(BUILD_ROOT)/$(1)/1_scan.v flow/load.tcl flow/floorplan.tcl flow/floorplan_$(3).tcl $(2),NETLIST=$(BUILD_ROOT)/$(1)/1_scan.v $(OPENROAD) flow/floorplan.tcl)
$(call stage,$(1),pdn,3_pdn.odb,$(BUILD_ROOT)/$(1)/2_floorplan.odb flow/pdn.tcl flow/pdn_$(3).tcl,$(OPENROAD) flow/pdn.tcl)
$(call stage,$(1),gplace,4_gplace.odb,$(BUILD_ROOT)/$(1)/3_pdn.odb constraints/$(1).func.sdc $(PLACE_TCL),$(OPENROAD) flow/place.tcl)
$(call stage,$(1),stitch,4_scan.odb,$(BUILD_ROOT)/$(1)/4_gplace.odb $(SCAN_STITCH),$(OPENROAD) $(SCAN_STITCH))
$(call stage,$(1),dplace,5_dplace.odb,$(BUILD_ROOT)/$(1)/4_scan.odb constraints/$(1).func.sdc $(DPLACE_TCL),$(OPENROAD) flow/dplace.tcl)
endef

$(eval $(call level_stages,vf_slice,,slice))
$(eval $(call level_stages,vf_top,$(SLICE_VIEWS),top))

include flow/backend.mk

# Slice views for the top: LEF with the bands open, and Liberty written in a
# session of its own for each corner. They come from the routed slice with its
# extracted parasitics, or from its placement with SLICE_VIEW_SOURCE=5_dplace
# while the top is tried out ahead of the slice's routing.
SLICE_VIEW_SOURCE ?= 6_final
ABSTRACT_INPUTS := $(BUILD_ROOT)/vf_slice/$(SLICE_VIEW_SOURCE).odb constraints/vf_slice.func.sdc \
                   flow/load.tcl flow/abstract.tcl flow/timing_view.tcl \
                   $(if $(filter 6_final,$(SLICE_VIEW_SOURCE)),$(BUILD_ROOT)/vf_slice/6_final.v)
VIEW_SETTINGS   := PLATFORM_DIR VT_FLAVORS MACRO_CELL BAND_LAYER
$(eval $(call backend_stage,vf_slice,abstract,vf_slice.lef,$(ABSTRACT_INPUTS),VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW=lef $(OPENROAD) flow/abstract.tcl,$(VIEW_SETTINGS)))
$(eval $(call backend_stage,vf_slice,view_slow,vf_slice.slow.lib,$(ABSTRACT_INPUTS),VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW=lib CORNER=slow $(OPENROAD) flow/abstract.tcl,$(VIEW_SETTINGS)))
$(eval $(call backend_stage,vf_slice,view_fast,vf_slice.fast.lib,$(ABSTRACT_INPUTS),VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW=lib CORNER=fast $(OPENROAD) flow/abstract.tcl,$(VIEW_SETTINGS)))
$(eval $(call backend_stage,vf_slice,view_typical,vf_slice.typical.lib,$(ABSTRACT_INPUTS),VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW=lib CORNER=typical $(OPENROAD) flow/abstract.tcl,$(VIEW_SETTINGS)))

# Static drop estimate of the placed slice
.PHONY: vf_slice-ir
vf_slice-ir: $(BUILD_ROOT)/vf_slice/5_dplace.odb
	$(call run_stage,vf_slice,ir_drop,$(OPENROAD) flow/ir_drop.tcl)
	@grep -E "^Net|Total power|Worstcase IR|Percentage" $(BUILD_ROOT)/vf_slice/logs/ir_drop.log

# Pictures of the placed levels
PICTURE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/$(MACRO_CELL).lef

$(BUILD_ROOT)/vf_slice/reports/5_dplace.png: $(BUILD_ROOT)/vf_slice/5_dplace.odb flow/layout_image.py
	$$PYTHON_EXE flow/layout_image.py $(BUILD_ROOT)/vf_slice/5_dplace.def $@ 320 $(PICTURE_LEFS)

$(BUILD_ROOT)/vf_top/reports/5_dplace.png: $(BUILD_ROOT)/vf_top/5_dplace.odb flow/layout_image.py
	$$PYTHON_EXE flow/layout_image.py $(BUILD_ROOT)/vf_top/5_dplace.def $@ 400 \
	  $(BUILD_ROOT)/vf_slice/vf_slice.lef

.PHONY: vf_slice-image vf_top-image
vf_slice-image: $(BUILD_ROOT)/vf_slice/reports/5_dplace.png
vf_top-image: $(BUILD_ROOT)/vf_top/reports/5_dplace.png

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The slice through global placement and stitching: the timing report fails
# on an unconstrained endpoint or a constraint that matches nothing, the
# grid and placement stages on an unconnected supply or an illegal macro
ci-flow: $(BUILD_ROOT)/vf_slice/4_scan.odb
	@LEVEL=vf_slice BUILD=$(BUILD_ROOT)/vf_slice STAGE=4_scan MODE=func \
	  openroad -exit -no_init -threads $(THREADS) flow/report_timing.tcl \
	  > $(BUILD_ROOT)/vf_slice/logs/ci_timing.log 2>&1 \
	  || { tail -n 30 $(BUILD_ROOT)/vf_slice/logs/ci_timing.log; exit 1; }
	@tail -n 1 $(BUILD_ROOT)/vf_slice/logs/ci_timing.log
	$(PYTHON) scripts/check_floorplan.py vf_slice $(BUILD_ROOT)/vf_slice/4_scan.odb --require-chains

# The late change's synthesis, patch and placement on the slice's tree stage,
# which stands in for the routed slice. The patch hangs each new flip-flop on
# a leaf buffer of the clock tree, which detailed placement does not have yet.
# The start is copied under the names that the patch reads, and the stages
# run in a folder of their own, apart from the real ECO's.
CI_ECO_START := $(BUILD_ROOT)/ci_eco/start
CI_ECO_LEVEL := ci_eco/vf_slice_eco
CI_ECO_BUILD := $(BUILD_ROOT)/$(CI_ECO_LEVEL)

.PHONY: ci-eco
ci-eco:
	$(MAKE) eco-src
	$(MAKE) FROZEN=$(CI_ECO_START) ECO_LEVEL=$(CI_ECO_LEVEL) $(CI_ECO_BUILD)/eco_2_place.odb
	$(PYTHON) scripts/check_eco_place.py $(CI_ECO_BUILD)/reports/eco_patch.rpt \
	  $(CI_ECO_BUILD)/reports/eco_place.rpt

$(CI_ECO_START)/6_final.odb: $(BUILD_ROOT)/vf_slice/5_1_cts.odb
	@mkdir -p $(@D)
	cp $< $@

$(CI_ECO_START)/1_synth.v: $(BUILD_ROOT)/vf_slice/1_synth.v
	@mkdir -p $(@D)
	cp $< $@

# The chains are written beside the stitched database
$(CI_ECO_START)/4_scan.chains: $(BUILD_ROOT)/vf_slice/4_scan.odb
	@mkdir -p $(@D)
	cp $(BUILD_ROOT)/vf_slice/4_scan.chains $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The landing checks: the lock, the model's own tests, both levels' benches,
# mutants and coverage, the trace replay, the reset bypass proof, the slice
# through global placement with the floorplan check, the SLVT share, early
# sign-off of both levels, the late change's patch and placement on the
# slice's tree stage, and the late change's benches, mutants and coverage
CI_OUT := $(BUILD_ROOT)/ci

.PHONY: check check-lock check-configs check-views check-model check-bench-slice check-bench-top check-trace \
        check-proofs check-slvt check-early check-bench-slice-eco check-bench-top-eco

# The benches and mutants run beside the flow, each group in order, after
# the patched sources are written once
check: check-lock check-configs check-model check-trace check-proofs check-views
	$(MAKE) eco-src
	$(MAKE) -j2 --output-sync=recurse check-benches check-flow

.PHONY: check-benches check-flow
check-benches:
	$(MAKE) -j1 check-bench-slice check-bench-top check-bench-slice-eco check-bench-top-eco

check-flow:
	$(MAKE) -j1 ci-flow check-slvt check-early ci-eco

check-lock:
	signoff lock

check-model:
	$(PYTHON) -m pytest -q model

check-bench-slice:
	signoff run signoff/vf_slice.toml -j $(THREADS) --only lock,design,bench,mutants,coverage \
	  --out $(CI_OUT)/vf_slice

check-bench-top:
	signoff run signoff/vf_top.toml -j $(THREADS) --only lock,design,bench,mutants,coverage \
	  --out $(CI_OUT)/vf_top

# The late change's bench, mutants and coverage on the patched copy
check-bench-slice-eco check-bench-top-eco: check-bench-%-eco: eco-src
	signoff run signoff/vf_$*_eco.toml -j $(THREADS) --only lock,design,bench,mutants,coverage \
	  --out $(CI_OUT)/vf_$*_eco

check-trace:
	$(PYTHON) scripts/trace_check.py

# Every sign-off configuration of the changed design names the patched
# sources, and a configuration that names the frozen ones is found
check-configs:
	$(PYTHON) scripts/check_configs.py signoff/*.toml
	$(PYTHON) scripts/check_configs.py --expect-fail tests/configs/frozen_design.toml

# The timing views' clock latency on a two-level test design
# (tests/timing_view): the views that the flow writes meet flat timing of
# the same design, and the ones that write_timing_model alone gives are
# found wrong
VIEW_TEST := $(CI_OUT)/timing_view
check-views:
	@mkdir -p $(VIEW_TEST)
	@for step in block level flat; do \
	  OUT=$(VIEW_TEST) STEP=$$step sta -no_init -exit tests/timing_view/view.tcl \
	    > $(VIEW_TEST)/$$step.log 2>&1 || { tail -n 20 $(VIEW_TEST)/$$step.log; exit 1; }; \
	done
	$(PYTHON) scripts/view_latency.py $(VIEW_TEST)/tv_block.lib tv_block $(VIEW_TEST)/flat.log u_block
	$(PYTHON) scripts/view_latency.py $(VIEW_TEST)/tv_level.lib tv_level $(VIEW_TEST)/flat.log all
	@for view in tv_block:u_block tv_level:all; do \
	  if $(PYTHON) scripts/view_latency.py $(VIEW_TEST)/$${view%%:*}.raw.lib $${view%%:*} \
	      $(VIEW_TEST)/flat.log $${view#*:}; then \
	    echo "FAIL the check passed write_timing_model's own view of $${view%%:*}"; exit 1; \
	  else \
	    echo "PASS the check found write_timing_model's own view of $${view%%:*} wrong"; \
	  fi; \
	done

# The reset bypass in test mode, on which the shift constraints rely
check-proofs:
	yosys -q -s formal/reset_bypass.ys

# The top's netlist and early run need the slice's views, which CI takes
# from the placed slice rather than route it
check-slvt check-early:
	$(MAKE) SLICE_VIEW_SOURCE=5_dplace $@-placed

.PHONY: check-slvt-placed check-early-placed
check-slvt-placed: $(BUILD_ROOT)/vf_slice/4_scan.odb $(BUILD_ROOT)/vf_top/1_scan.v
	$(PYTHON) scripts/slvt_share.py $(BUILD_ROOT)/vf_slice/1_scan.v
	$(PYTHON) scripts/slvt_share.py $(BUILD_ROOT)/vf_top/1_scan.v

check-early-placed: $(BUILD_ROOT)/vf_slice/4_scan.odb $(BUILD_ROOT)/vf_top/1_scan.v $(SLICE_VIEWS)
	signoff run signoff/vf_slice.toml --early $(BUILD_ROOT)/vf_slice/4_scan.odb
	signoff run signoff/vf_top.toml --early $(BUILD_ROOT)/vf_top/1_scan.v

# ----------------------------------------------------------------------------
# Project scripts on the built levels
# ----------------------------------------------------------------------------

# Scan shift through every chain, and four-state reset simulation in Icarus.
# DFT_STAGE names the netlist or database of both levels that is checked.
# DFT_SLICE and DFT_TOP name the build folders of the checked netlists, so
# that the changed design is checked with DFT_SLICE=build/vf_slice_eco and
# DFT_TOP=build/vf_top_eco/vf_top. The top's chains and synthesis are the
# frozen top's, which the change keeps.
DFT_STAGE    ?= 5_dplace.odb
DFT_SLICE    ?= $(BUILD_ROOT)/vf_slice
DFT_TOP      ?= $(BUILD_ROOT)/vf_top
DFT_BUILD    ?= $(BUILD_ROOT)/dft
SLICE_DFT     = $(DFT_SLICE)/$(DFT_STAGE)
TOP_DFT       = $(DFT_TOP)/$(DFT_STAGE)
SLICE_CHAINS  = $(DFT_SLICE)/4_scan.chains
TOP_CHAINS    = $(BUILD_ROOT)/vf_top/4_scan.chains
DFT_NAME      = $(basename $(DFT_STAGE))

.PHONY: dft vf_slice-scan_shift vf_top-scan_shift vf_slice-reset_sim vf_top-reset_sim
dft: vf_slice-scan_shift vf_top-scan_shift vf_slice-reset_sim vf_top-reset_sim

vf_slice-scan_shift: $(SLICE_DFT) $(SLICE_CHAINS)
	$(PYTHON) scripts/scan_shift.py $(SLICE_DFT) $(SLICE_CHAINS) --work $(DFT_BUILD)/scan/vf_slice_$(DFT_NAME)

vf_top-scan_shift: $(TOP_DFT) $(TOP_CHAINS) $(SLICE_DFT) $(SLICE_CHAINS)
	$(PYTHON) scripts/scan_shift.py $(TOP_DFT) $(TOP_CHAINS) --block-netlist $(SLICE_DFT) \
	  --block-chains $(SLICE_CHAINS) --work $(DFT_BUILD)/scan/vf_top_$(DFT_NAME)

vf_slice-reset_sim: $(DFT_SLICE)/1_synth.v $(SLICE_DFT)
	$(PYTHON) scripts/reset_sim.py $(DFT_SLICE)/1_synth.v --work $(DFT_BUILD)/reset/vf_slice_1_synth
	$(PYTHON) scripts/reset_sim.py $(SLICE_DFT) --work $(DFT_BUILD)/reset/vf_slice_$(DFT_NAME)

vf_top-reset_sim: $(BUILD_ROOT)/vf_top/1_synth.v $(DFT_SLICE)/1_synth.v $(TOP_DFT) $(SLICE_DFT)
	$(PYTHON) scripts/reset_sim.py $(BUILD_ROOT)/vf_top/1_synth.v --block-netlist $(DFT_SLICE)/1_synth.v \
	  --work $(DFT_BUILD)/reset/vf_top_1_synth
	$(PYTHON) scripts/reset_sim.py $(TOP_DFT) --block-netlist $(SLICE_DFT) --work $(DFT_BUILD)/reset/vf_top_$(DFT_NAME)

# Flat timing of both levels, one session for each mode and corner, func
# also at TT for the clock latency of the timing views. The runs go one
# after another, since each writes the netlists it reads. The budget table
# of the integration notes is written from their logs.
# FLAT_SLICE, FLAT_TOP and FLAT_DIR choose the levels, as flat-timing-eco does
# for the changed design.
FLAT_RUN   ?= the build in $(BUILD_ROOT)
FLAT_SLICE ?= $(BUILD_ROOT)/vf_slice
FLAT_TOP   ?= $(BUILD_ROOT)/vf_top
FLAT_DIR   ?= $(BUILD_ROOT)/flat
.PHONY: flat-timing flat-timing-eco
flat-timing:
	@mkdir -p $(FLAT_DIR)/logs
	@for run in func.slow func.typical func.fast shift.slow shift.fast; do \
	  MODE=$${run%.*} CORNER=$${run#*.} THREADS=4 SLICE_BUILD=$(FLAT_SLICE) \
	    TOP_BUILD=$(FLAT_TOP) FLAT_BUILD=$(FLAT_DIR) \
	    sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/logs/$$run.log 2>&1 \
	    || { tail -n 20 $(FLAT_DIR)/logs/$$run.log; exit 1; }; \
	  grep '^VERDICT' $(FLAT_DIR)/logs/$$run.log; \
	done
	$(PYTHON) scripts/budget_table.py $(FLAT_DIR)/logs --run "$(FLAT_RUN)" \
	  --output $(FLAT_DIR)/budget_table.rst

flat-timing-eco:
	$(MAKE) flat-timing FLAT_SLICE=$(BUILD_ROOT)/vf_slice_eco FLAT_TOP=$(BUILD_ROOT)/vf_top_eco/vf_top \
	  FLAT_DIR=$(BUILD_ROOT)/flat_eco

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels to GDS, the late change on the slice and the top with it, the
# sign-off command on all four, then the project's own scripts on the final
# netlists of the frozen and the changed design. It takes hours and runs
# outside CI. Each sign-off run compares its figures with runs/signoff.csv.
SIGNOFF_OUT := $(BUILD_ROOT)/signoff_runs
ECO_DFT     := DFT_SLICE=$(BUILD_ROOT)/vf_slice_eco DFT_TOP=$(BUILD_ROOT)/vf_top_eco/vf_top \
               DFT_BUILD=$(BUILD_ROOT)/dft_eco

# Every step runs even when one before it fails, and the target fails if any
# of them did. A release passes SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=
.PHONY: signoff check-targets check-targets-eco
signoff: vf_slice-views vf_top-views
	@status=0; \
	{ $(MAKE) vf_slice_eco && $(MAKE) vf_top_eco-views && $(MAKE) views; } || status=1; \
	for config in vf_slice vf_top vf_slice_eco vf_top_eco; do \
	  signoff run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$config \
	    || status=1; \
	done; \
	$(MAKE) dft DFT_STAGE=6_final.v || status=1; \
	$(MAKE) dft DFT_STAGE=6_final.v $(ECO_DFT) || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) flat-timing-eco || status=1; \
	$(MAKE) check-targets || status=1; \
	$(MAKE) check-targets-eco || status=1; \
	exit $$status

# A new record of the figures, written only after a deliberate change of
# them, whose commit gives the reason
.PHONY: record
RECORD ?= vf_slice vf_top vf_slice_eco vf_top_eco
record: vf_slice-views vf_top-views
	@$(if $(filter %_eco,$(RECORD)),$(MAKE) vf_slice_eco && $(MAKE) vf_top_eco-views)
	@for config in $(RECORD); do \
	  signoff run signoff/$$config.toml -j $(THREADS) --record --out $(SIGNOFF_OUT)/$$config || exit 1; \
	done

# Channel width, summed drop of both levels, utilization and SLVT share
check-targets:
	$(PYTHON) scripts/check_targets.py $(BUILD_ROOT)/vf_top/6_final.odb \
	  $(SIGNOFF_OUT)/vf_slice $(SIGNOFF_OUT)/vf_top

check-targets-eco:
	$(PYTHON) scripts/check_targets.py $(BUILD_ROOT)/vf_top_eco/vf_top/6_final.odb \
	  $(SIGNOFF_OUT)/vf_slice_eco $(SIGNOFF_OUT)/vf_top_eco \
	  --slice-floorplan $(BUILD_ROOT)/vf_slice/2_floorplan.odb \
	  --flat-log $(BUILD_ROOT)/flat_eco/logs/func.slow.log \
	  --slice-views $(BUILD_ROOT)/handoff/vf_slice/vf_slice --top-views $(BUILD_ROOT)/handoff/vf_top/vf_top

# ----------------------------------------------------------------------------
# Late change
# ----------------------------------------------------------------------------

# The late change's RTL, testbench and reference models are patches in eco/,
# applied in name order to a copy of the frozen sources. The copy is written
# again only where a file's content changes, so that its dates follow content.
# Each call patches in a folder of its own, since make check runs it from
# two groups at once.
ECO_SRC := $(BUILD_ROOT)/eco/src

.PHONY: eco-src
eco-src:
	@mkdir -p $(ECO_SRC) && new=$$(mktemp -d $(ECO_SRC).XXXXXX) && \
	cp -r rtl tb model tests sim $$new/ && \
	for patch in $(sort $(wildcard eco/*.patch)); do \
	  patch -s -d $$new -p1 --no-backup-if-mismatch -F 0 < $$patch \
	    || { echo "eco-src: $$patch does not apply"; rm -rf $$new; exit 1; }; \
	done && \
	rsync -rc --delete $$new/ $(ECO_SRC)/ && rm -rf $$new

# The change made on the routed slice, in build/vf_slice_eco
include flow/eco.mk

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C formal

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------

clean:
	rm -rf $(BUILD_ROOT)/vf_slice $(BUILD_ROOT)/vf_top

FORCE:
