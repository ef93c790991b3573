# ============================================================================
# Makefile  Implementation flow and test targets
# ============================================================================

NUM_THREADS ?= 4
FLOW_HOME   ?= /opt/orfs/flow
BUILD       := build
OPENROAD    := openroad -exit -no_init -threads $(NUM_THREADS)
YOSYS       := yosys -q
PYTHON      := python3

QT_QPA_PLATFORM := offscreen
export FLOW_HOME NUM_THREADS QT_QPA_PLATFORM

.PHONY: all flow lane top test clean-flow FORCE
.DELETE_ON_ERROR:
all: flow

# ============================================================================
# Sources
# ============================================================================
# RTL lists come from each level's design description. STUB=DIR takes stand-in
# RTL of the same ports and SRAMs from DIR instead.
design_files = $(filter-out rtl/models/%,$(wildcard $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))' 2>/dev/null)))

ifdef STUB
RTL_jd_lane := $(STUB)/jd_lane.sv $(STUB)/jd_sram_256x64.sv $(STUB)/jd_sram_64x256.sv
RTL_jd_top  := $(RTL_jd_lane) $(STUB)/jd_sram_256x128.sv $(STUB)/jd_top.sv
else
RTL_jd_lane := $(call design_files,jd_lane)
RTL_jd_top  := $(call design_files,jd_top)
endif

# The top reads the lane's RTL only for its ports.
BLOCKS_jd_top      := jd_lane
BLOCK_FILES_jd_top := $(RTL_jd_lane)
OWN_jd_lane        := $(RTL_jd_lane)
OWN_jd_top         := $(filter-out $(filter rtl/lane/% %/jd_lane.sv,$(RTL_jd_lane)),$(RTL_jd_top))

SDC_jd_lane := constraints/jd_lane.sdc
SDC_jd_top  := constraints/jd_top.sdc
PERIOD      := 1111
COMMON      := flow/common.tcl flow/checks.tcl

# ============================================================================
# Content stamps
# ============================================================================
# A stamp holds the sha256 of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# ============================================================================
# Stages of one level
# ============================================================================
# $(1) level, $(2) level's extra inputs for every OpenROAD stage
stage_env = DESIGN=$(1) OUT_DIR=. BLOCK_VIEWS="$(VIEWS_$(1))"

# OpenROAD reads its command file as it goes, so a script edited during a run
# would be read from a shifted offset. A one-line wrapper sources it whole.
run_tcl = $(OPENROAD) $$(echo 'source $(abspath $(1)).tcl' > $(notdir $(1)).run.tcl; echo $(notdir $(1)).run.tcl)

define level_stages
$(1)_DIR := $(BUILD)/$(1)

$$($(1)_DIR)/synth/inputs.sha256: $$(RTL_$(1)) flow/synth.tcl flow/common.tcl FORCE
	$$(stamp)
$$($(1)_DIR)/synth/netlist.v: $$($(1)_DIR)/synth/inputs.sha256
	cd $$(@D) && DESIGN=$(1) OUT_DIR=. CLOCK_PERIOD=$$(PERIOD) RTL_FILES="$$(abspath $$(OWN_$(1)))" \
	    BLOCKS="$$(BLOCKS_$(1))" BLOCK_FILES="$$(abspath $$(BLOCK_FILES_$(1)))" \
	    $$(YOSYS) -l synth.log -c $$(abspath flow/synth.tcl) > /dev/null

$$($(1)_DIR)/scan/inputs.sha256: $$($(1)_DIR)/synth/netlist.v flow/scan_swap.tcl $$(COMMON) $(2) FORCE
	$$(stamp)
$$($(1)_DIR)/scan/$(1).odb: $$($(1)_DIR)/scan/inputs.sha256
	cd $$(@D) && $$(call stage_env,$(1)) NETLIST=../synth/netlist.v \
	    $$(call run_tcl,flow/scan_swap) > scan.log 2>&1 || { tail -20 scan.log; false; }

$$($(1)_DIR)/floorplan/inputs.sha256: $$($(1)_DIR)/scan/$(1).odb flow/floorplan_$(1).tcl flow/settings_$(1).tcl $$(COMMON) $(2) FORCE
	$$(stamp)
$$($(1)_DIR)/floorplan/$(1).odb: $$($(1)_DIR)/floorplan/inputs.sha256
	cd $$(@D) && $$(call stage_env,$(1)) IN_DB=../scan/$(1).odb \
	    $$(call run_tcl,flow/floorplan_$(1)) > floorplan.log 2>&1 || { tail -20 floorplan.log; false; }

$$($(1)_DIR)/pdn/inputs.sha256: $$($(1)_DIR)/floorplan/$(1).odb flow/pdn_$(1).tcl $$(COMMON) $(2) FORCE
	$$(stamp)
$$($(1)_DIR)/pdn/$(1).odb: $$($(1)_DIR)/pdn/inputs.sha256
	cd $$(@D) && $$(call stage_env,$(1)) IN_DB=../floorplan/$(1).odb \
	    $$(call run_tcl,flow/pdn_$(1)) > pdn.log 2>&1 || { tail -20 pdn.log; false; }

$$($(1)_DIR)/place_global/inputs.sha256: $$($(1)_DIR)/pdn/$(1).odb flow/place_global.tcl flow/scan_stitch.tcl \
	    flow/settings_$(1).tcl $$(SDC_$(1)) $$(COMMON) $(2) FORCE
	$$(stamp)
$$($(1)_DIR)/place_global/$(1).odb: $$($(1)_DIR)/place_global/inputs.sha256
	cd $$(@D) && $$(call stage_env,$(1)) IN_DB=../pdn/$(1).odb SDC=$$(abspath $$(SDC_$(1))) \
	    $$(call run_tcl,flow/place_global) > place_global.log 2>&1 || { tail -20 place_global.log; false; }

$$($(1)_DIR)/place_detail/inputs.sha256: $$($(1)_DIR)/place_global/$(1).odb flow/place_detail.tcl \
	    flow/settings_$(1).tcl $$(SDC_$(1)) $$(COMMON) $(2) FORCE
	$$(stamp)
$$($(1)_DIR)/place_detail/$(1).odb: $$($(1)_DIR)/place_detail/inputs.sha256
	cd $$(@D) && $$(call stage_env,$(1)) IN_DB=../place_global/$(1).odb SDC=$$(abspath $$(SDC_$(1))) \
	    $$(call run_tcl,flow/place_detail) > place_detail.log 2>&1 || { tail -20 place_detail.log; false; }

.PHONY: $(1)-synth $(1)-scan $(1)-floorplan $(1)-pdn $(1)-place-global $(1)-place
$(1)-synth:        $$($(1)_DIR)/synth/netlist.v
$(1)-scan:         $$($(1)_DIR)/scan/$(1).odb
$(1)-floorplan:    $$($(1)_DIR)/floorplan/$(1).odb
$(1)-pdn:          $$($(1)_DIR)/pdn/$(1).odb
$(1)-place-global: $$($(1)_DIR)/place_global/$(1).odb
$(1)-place:        $$($(1)_DIR)/place_detail/$(1).odb
endef

# ============================================================================
# Lane
# ============================================================================
$(eval $(call level_stages,jd_lane,))

LANE_VIEWS   := $(BUILD)/jd_lane/views/jd_lane.lef $(BUILD)/jd_lane/views/jd_lane_slow.lib \
                $(BUILD)/jd_lane/views/jd_lane_fast.lib
LANE_TYPICAL := $(BUILD)/jd_lane/views/jd_lane_typical.lib

# Each corner's view is written in a session of its own.
$(BUILD)/jd_lane/views/inputs.sha256: $(BUILD)/jd_lane/place_detail/jd_lane.odb flow/views.tcl \
	    $(SDC_jd_lane) $(COMMON) FORCE
	$(stamp)
$(LANE_VIEWS) $(LANE_TYPICAL) &: $(BUILD)/jd_lane/views/inputs.sha256
	cd $(@D) && for corner in slow fast typical; do \
	    DESIGN=jd_lane OUT_DIR=. IN_DB=../place_detail/jd_lane.odb SDC=$(abspath $(SDC_jd_lane)) CORNER=$$corner \
	    $(call run_tcl,flow/views) > views_$$corner.log 2>&1 || { tail -20 views_$$corner.log; exit 1; }; \
	done

.PHONY: jd_lane-views
jd_lane-views: $(LANE_VIEWS)
lane: jd_lane-place jd_lane-views

# ============================================================================
# Top
# ============================================================================
VIEWS_jd_top := $(abspath $(LANE_VIEWS))
$(eval $(call level_stages,jd_top,$(LANE_VIEWS)))
top: jd_top-place

flow: lane top

# ============================================================================
# Floorplan checks
# ============================================================================
.PHONY: check-floorplan check-floorplan-top check-floorplan-fault
check-floorplan: $(BUILD)/jd_lane/place_global/jd_lane.odb
	cd $(BUILD)/jd_lane/place_global && DESIGN=jd_lane SETTINGS=$(abspath flow/settings_jd_lane.tcl) \
	    DB=jd_lane.odb $(call run_tcl,scripts/check_floorplan)

check-floorplan-top: $(BUILD)/jd_top/place_global/jd_top.odb
	cd $(BUILD)/jd_top/place_global && DESIGN=jd_top SETTINGS=$(abspath flow/settings_jd_top.tcl) \
	    DB=jd_top.odb $(call run_tcl,scripts/check_floorplan)

# A copy of the settings with the east-face pins moved west must fail.
check-floorplan-fault: $(BUILD)/jd_lane/place_global/jd_lane.odb
	mkdir -p $(BUILD)/jd_lane/fault
	sed 's/^    right:\* /    left:* /' flow/settings_jd_lane.tcl > $(BUILD)/jd_lane/fault/settings_jd_lane.tcl
	cd $(BUILD)/jd_lane/place_global && ! DESIGN=jd_lane SETTINGS=$(abspath $(BUILD)/jd_lane/fault/settings_jd_lane.tcl) \
	    DB=jd_lane.odb $(call run_tcl,scripts/check_floorplan) > ../fault/check_floorplan.log 2>&1
	grep -q "pin side" $(BUILD)/jd_lane/fault/check_floorplan.log

# ============================================================================
# Flow check faults
# ============================================================================
# Each planted fault must stop its check: a name that matches nothing, an
# unconstrained endpoint, an illegal macro and an open supply pin.
FLOW_FAULTS := unmatched unconstrained macro supply

.PHONY: check-flow-faults
check-flow-faults: $(BUILD)/jd_lane/place_global/jd_lane.odb
	mkdir -p $(BUILD)/jd_lane/fault
	cd $(BUILD)/jd_lane/fault && for fault in $(FLOW_FAULTS); do \
	    DESIGN=jd_lane OUT_DIR=. IN_DB=../place_global/jd_lane.odb SDC=$(abspath $(SDC_jd_lane)) FAULT=$$fault \
	    $(call run_tcl,flow/faults) > $$fault.log 2>&1 || { tail -5 $$fault.log; exit 1; }; \
	    grep "^FAULT" $$fault.log; \
	done

# ============================================================================
# Early sign-off
# ============================================================================
.PHONY: early-lane early-top
early-lane: $(BUILD)/jd_lane/place_global/jd_lane.odb
	signoff run signoff/jd_lane.toml --early $<

early-top: $(BUILD)/jd_top/synth/netlist.v
	signoff run signoff/jd_top.toml --early $<

# ============================================================================
# Function checks
# ============================================================================
# Each sign-off run gets its own folder, since a run empties its folder.
.PHONY: model-test cases-test sram-test function-lane function-top
model-test:
	$(PYTHON) model/test_model.py

# The committed cases must equal what the model generates.
cases-test:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --output $(BUILD)/cases > $(BUILD)/cases.log
	diff -r -q -x README.rst tests/cases $(BUILD)/cases

sram-test:
	bash tests/sram/run.sh

function-lane:
	signoff run signoff/jd_lane.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) \
	    --out $(BUILD)/signoff/jd_lane.function

function-top:
	signoff run signoff/jd_top.toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) \
	    --out $(BUILD)/signoff/jd_top.function

# ============================================================================
# Tests
# ============================================================================
test: model-test cases-test sram-test function-lane function-top \
      jd_lane-place-global check-floorplan check-floorplan-fault check-flow-faults early-lane early-top

clean-flow:
	rm -rf $(BUILD)/jd_lane $(BUILD)/jd_top

FORCE:
