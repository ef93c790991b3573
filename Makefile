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

.PHONY: all flow flow-eco lane lane-eco top top-eco test clean-flow FORCE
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
# $(1) level, $(2) block views for the stages through placement, $(3) block
# views for the clock tree and routing, $(4) block layouts, $(5) block views
# for the ECO and final stages
stage_env = DESIGN=$(1) OUT_DIR=. BLOCK_VIEWS="$(abspath $(2))" BLOCK_INSERTION="$(abspath $(INSERTION_$(1)))"

# OpenROAD reads its command file as it goes, so a script edited during a run
# would be read from a shifted offset. A one-line wrapper sources it whole.
run_tcl = $(OPENROAD) $$(echo 'source $(abspath $(1)).tcl' > $(notdir $(1)).run.tcl; echo $(notdir $(1)).run.tcl)

# The layout is streamed with the kit's cells and the blocks' own GDS. The
# fakeram views have no layout. $(1) level, $(2) block views, $(3) block GDS
define stream_gds
	cd $(@D) && $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output klayout.lyt --reference-dir . \
	    --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(filter %.lef,$(abspath $(2)))
	cd $(@D) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=final.def \
	    -rd in_files="$(CELL_GDS) $(abspath $(3))" -rd seal_file="" -rd out_file=final.part.gds \
	    -rd tech_file=klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 \
	    || { tail -20 gds.log; false; }
	mv $(@D)/final.part.gds $@
endef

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
	cd $$(@D) && $$(call stage_env,$(1),$(2)) NETLIST=../synth/netlist.v \
	    $$(call run_tcl,flow/scan_swap) > scan.log 2>&1 || { tail -20 scan.log; false; }

$$($(1)_DIR)/floorplan/inputs.sha256: $$($(1)_DIR)/scan/$(1).odb flow/floorplan_$(1).tcl flow/settings_$(1).tcl $$(COMMON) $(2) FORCE
	$$(stamp)
$$($(1)_DIR)/floorplan/$(1).odb: $$($(1)_DIR)/floorplan/inputs.sha256
	cd $$(@D) && $$(call stage_env,$(1),$(2)) IN_DB=../scan/$(1).odb \
	    $$(call run_tcl,flow/floorplan_$(1)) > floorplan.log 2>&1 || { tail -20 floorplan.log; false; }

$$($(1)_DIR)/pdn/inputs.sha256: $$($(1)_DIR)/floorplan/$(1).odb flow/pdn_$(1).tcl $$(COMMON) $(2) FORCE
	$$(stamp)
$$($(1)_DIR)/pdn/$(1).odb: $$($(1)_DIR)/pdn/inputs.sha256
	cd $$(@D) && $$(call stage_env,$(1),$(2)) IN_DB=../floorplan/$(1).odb \
	    $$(call run_tcl,flow/pdn_$(1)) > pdn.log 2>&1 || { tail -20 pdn.log; false; }

$$($(1)_DIR)/place_global/inputs.sha256: $$($(1)_DIR)/pdn/$(1).odb flow/place_global.tcl flow/scan_stitch.tcl \
	    flow/settings_$(1).tcl $$(SDC_$(1)) $$(COMMON) $(2) FORCE
	$$(stamp)
$$($(1)_DIR)/place_global/$(1).odb: $$($(1)_DIR)/place_global/inputs.sha256
	cd $$(@D) && $$(call stage_env,$(1),$(2)) IN_DB=../pdn/$(1).odb SDC=$$(abspath $$(SDC_$(1))) \
	    $$(call run_tcl,flow/place_global) > place_global.log 2>&1 || { tail -20 place_global.log; false; }

$$($(1)_DIR)/place_detail/inputs.sha256: $$($(1)_DIR)/place_global/$(1).odb flow/place_detail.tcl \
	    flow/settings_$(1).tcl $$(SDC_$(1)) $$(COMMON) $(2) FORCE
	$$(stamp)
$$($(1)_DIR)/place_detail/$(1).odb: $$($(1)_DIR)/place_detail/inputs.sha256
	cd $$(@D) && $$(call stage_env,$(1),$(2)) IN_DB=../place_global/$(1).odb SDC=$$(abspath $$(SDC_$(1))) \
	    $$(call run_tcl,flow/place_detail) > place_detail.log 2>&1 || { tail -20 place_detail.log; false; }

$$($(1)_DIR)/cts/inputs.sha256: $$($(1)_DIR)/place_detail/$(1).odb flow/cts.tcl flow/clock.tcl flow/clock_split.tcl \
	    flow/settings_$(1).tcl $$(SDC_$(1)) $$(COMMON) $(3) $$(INSERTION_$(1)) FORCE
	$$(stamp)
$$($(1)_DIR)/cts/$(1).odb: $$($(1)_DIR)/cts/inputs.sha256
	cd $$(@D) && $$(call stage_env,$(1),$(3)) IN_DB=../place_detail/$(1).odb SDC=$$(abspath $$(SDC_$(1))) \
	    $$(call run_tcl,flow/cts) > cts.log 2>&1 || { tail -20 cts.log; false; }

$$($(1)_DIR)/repair_global/inputs.sha256: $$($(1)_DIR)/cts/$(1).odb flow/repair_global.tcl \
	    flow/settings_$(1).tcl $$(SDC_$(1)) $$(COMMON) $(3) FORCE
	$$(stamp)
$$($(1)_DIR)/repair_global/$(1).odb: $$($(1)_DIR)/repair_global/inputs.sha256
	cd $$(@D) && $$(call stage_env,$(1),$(3)) IN_DB=../cts/$(1).odb SDC=$$(abspath $$(SDC_$(1))) \
	    $$(call run_tcl,flow/repair_global) > repair_global.log 2>&1 || { tail -20 repair_global.log; false; }

$$($(1)_DIR)/route_global/inputs.sha256: $$($(1)_DIR)/repair_global/$(1).odb flow/route_global.tcl \
	    flow/settings_$(1).tcl $$(SDC_$(1)) $$(COMMON) $(3) FORCE
	$$(stamp)
$$($(1)_DIR)/route_global/$(1).odb: $$($(1)_DIR)/route_global/inputs.sha256
	cd $$(@D) && $$(call stage_env,$(1),$(3)) IN_DB=../repair_global/$(1).odb SDC=$$(abspath $$(SDC_$(1))) \
	    $$(call run_tcl,flow/route_global) > route_global.log 2>&1 || { tail -20 route_global.log; false; }

$$($(1)_DIR)/route_detail/inputs.sha256: $$($(1)_DIR)/route_global/$(1).odb flow/route_detail.tcl \
	    flow/settings_$(1).tcl $$(COMMON) $(3) FORCE
	$$(stamp)
$$($(1)_DIR)/route_detail/$(1).odb: $$($(1)_DIR)/route_detail/inputs.sha256
	cd $$(@D) && $$(call stage_env,$(1),$(3)) IN_DB=../route_global/$(1).odb \
	    $$(call run_tcl,flow/route_detail) > route_detail.log 2>&1 || { tail -20 route_detail.log; false; }

# Repair on the extracted routed database, then a last hold repair
$$($(1)_DIR)/repair_routed/inputs.sha256: $$($(1)_DIR)/route_detail/$(1).odb flow/repair_routed.tcl flow/extract.tcl \
	    flow/settings_$(1).tcl $$(SDC_$(1)) $$(COMMON) $(5) FORCE
	$$(stamp)
$$($(1)_DIR)/repair_routed/$(1).odb: $$($(1)_DIR)/repair_routed/inputs.sha256
	cd $$(@D) && $$(call stage_env,$(1),$(5)) IN_DB=../route_detail/$(1).odb SDC=$$(abspath $$(SDC_$(1))) \
	    $$(call run_tcl,flow/repair_routed) > repair_routed.log 2>&1 || { tail -20 repair_routed.log; false; }

$$($(1)_DIR)/hold_routed/inputs.sha256: $$($(1)_DIR)/repair_routed/$(1).odb flow/hold_routed.tcl flow/clock_split.tcl flow/extract.tcl \
	    flow/settings_$(1).tcl $$(SDC_$(1)) $$(COMMON) $(5) FORCE
	$$(stamp)
$$($(1)_DIR)/hold_routed/$(1).odb: $$($(1)_DIR)/hold_routed/inputs.sha256
	cd $$(@D) && $$(call stage_env,$(1),$(5)) IN_DB=../repair_routed/$(1).odb SDC=$$(abspath $$(SDC_$(1))) \
	    $$(call run_tcl,flow/hold_routed) > hold_routed.log 2>&1 || { tail -20 hold_routed.log; false; }

$$($(1)_DIR)/final/inputs.sha256: $$($(1)_DIR)/hold_routed/$(1).odb flow/final.tcl flow/clock.tcl \
	    flow/boundary.tcl flow/settings_$(1).tcl $$(SDC_$(1)) $$(COMMON) $(5) FORCE
	$$(stamp)
$$($(1)_DIR)/final/final.odb: $$($(1)_DIR)/final/inputs.sha256
	cd $$(@D) && $$(call stage_env,$(1),$(5)) IN_DB=../hold_routed/$(1).odb SDC=$$(abspath $$(SDC_$(1))) \
	    $$(call run_tcl,flow/final) > final.log 2>&1 || { tail -20 final.log; false; }

$$($(1)_DIR)/final/final.gds: $$($(1)_DIR)/final/final.odb $(4)
	$$(call stream_gds,$(1),$(5),$(4))

.PHONY: $(1)-synth $(1)-scan $(1)-floorplan $(1)-pdn $(1)-place-global $(1)-place
.PHONY: $(1)-cts $(1)-repair-global $(1)-route-global $(1)-route $(1)-repair-routed $(1)-hold-routed $(1)-final $(1)-gds
$(1)-cts:          $$($(1)_DIR)/cts/$(1).odb
$(1)-repair-global: $$($(1)_DIR)/repair_global/$(1).odb
$(1)-route-global: $$($(1)_DIR)/route_global/$(1).odb
$(1)-route:        $$($(1)_DIR)/route_detail/$(1).odb
$(1)-repair-routed: $$($(1)_DIR)/repair_routed/$(1).odb
$(1)-hold-routed:  $$($(1)_DIR)/hold_routed/$(1).odb
$(1)-final:        $$($(1)_DIR)/final/final.odb
$(1)-gds:          $$($(1)_DIR)/final/final.gds
$(1)-synth:        $$($(1)_DIR)/synth/netlist.v
$(1)-scan:         $$($(1)_DIR)/scan/$(1).odb
$(1)-floorplan:    $$($(1)_DIR)/floorplan/$(1).odb
$(1)-pdn:          $$($(1)_DIR)/pdn/$(1).odb
$(1)-place-global: $$($(1)_DIR)/place_global/$(1).odb
$(1)-place:        $$($(1)_DIR)/place_detail/$(1).odb
endef

# ============================================================================
# ECO revision of one level
# ============================================================================
# The ECO script runs on the base revision's final database with the ECO
# revision's SDC limits (REVISION=eco), in LEVEL_eco. $(1) level, $(2) block
# views, $(3) block layouts
define eco_stages
$(1)_ECO_DIR := $(BUILD)/$(1)_eco
eco_env_$(1) = DESIGN=$(1) OUT_DIR=. REVISION=eco BLOCK_VIEWS="$$(abspath $(2))"

$$($(1)_ECO_DIR)/eco/inputs.sha256: $$($(1)_DIR)/final/final.odb flow/repair_routed.tcl flow/extract.tcl \
	    flow/settings_$(1).tcl $$(SDC_$(1)) $$(COMMON) $(2) FORCE
	$$(stamp)
$$($(1)_ECO_DIR)/eco/$(1).odb: $$($(1)_ECO_DIR)/eco/inputs.sha256
	cd $$(@D) && $$(eco_env_$(1)) IN_DB=$$(abspath $$($(1)_DIR)/final/final.odb) SDC=$$(abspath $$(SDC_$(1))) \
	    $$(call run_tcl,flow/repair_routed) > eco.log 2>&1 || { tail -20 eco.log; false; }

$$($(1)_ECO_DIR)/eco_hold/inputs.sha256: $$($(1)_ECO_DIR)/eco/$(1).odb flow/hold_routed.tcl flow/clock_split.tcl flow/extract.tcl \
	    flow/settings_$(1).tcl $$(SDC_$(1)) $$(COMMON) $(2) FORCE
	$$(stamp)
$$($(1)_ECO_DIR)/eco_hold/$(1).odb: $$($(1)_ECO_DIR)/eco_hold/inputs.sha256
	cd $$(@D) && $$(eco_env_$(1)) IN_DB=../eco/$(1).odb SDC=$$(abspath $$(SDC_$(1))) \
	    $$(call run_tcl,flow/hold_routed) > eco_hold.log 2>&1 || { tail -20 eco_hold.log; false; }

$$($(1)_ECO_DIR)/final/inputs.sha256: $$($(1)_ECO_DIR)/eco_hold/$(1).odb flow/final.tcl flow/clock.tcl \
	    flow/boundary.tcl flow/settings_$(1).tcl $$(SDC_$(1)) $$(COMMON) $(2) FORCE
	$$(stamp)
$$($(1)_ECO_DIR)/final/final.odb: $$($(1)_ECO_DIR)/final/inputs.sha256
	cd $$(@D) && $$(eco_env_$(1)) IN_DB=../eco_hold/$(1).odb SDC=$$(abspath $$(SDC_$(1))) \
	    $$(call run_tcl,flow/final) > final.log 2>&1 || { tail -20 final.log; false; }

$$($(1)_ECO_DIR)/final/final.gds: $$($(1)_ECO_DIR)/final/final.odb $(3)
	$$(call stream_gds,$(1),$(2),$(3))

.PHONY: $(1)-eco $(1)-eco-hold $(1)-eco-final $(1)-eco-gds
$(1)-eco:       $$($(1)_ECO_DIR)/eco/$(1).odb
$(1)-eco-hold:  $$($(1)_ECO_DIR)/eco_hold/$(1).odb
$(1)-eco-final: $$($(1)_ECO_DIR)/final/final.odb
$(1)-eco-gds:   $$($(1)_ECO_DIR)/final/final.gds
endef

# ============================================================================
# Kit files for streaming
# ============================================================================
PLATFORM  := $(FLOW_HOME)/platforms/asap7
TECH_LEF  := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS := $(foreach ram,fakeram_256x64 fakeram7_64x256 fakeram_256x128,$(PLATFORM)/lef/$(ram).lef)
CELL_GDS  := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

# ============================================================================
# Lane
# ============================================================================
$(eval $(call level_stages,jd_lane,,,,))

# Views of the placed lane serve the top through placement, views of the
# lane's clock-tree database its clock tree and routing, so that the top is
# built while the lane routes, and views of the final lane its ECO and final
# stages, where boundary timing is judged. Each corner's view is written in a
# session of its own.
define lane_views
$(BUILD)/$(1)/inputs.sha256: $(2) flow/views.tcl flow/annotation.tcl $(SDC_jd_lane) $(COMMON) FORCE
	$$(stamp)
$(BUILD)/$(1)/jd_lane.lef $(BUILD)/$(1)/jd_lane_slow.lib $(BUILD)/$(1)/jd_lane_fast.lib \
$(BUILD)/$(1)/jd_lane_typical.lib &: $(BUILD)/$(1)/inputs.sha256
	cd $$(@D) && for corner in slow fast typical; do \
	    DESIGN=jd_lane OUT_DIR=. REVISION=$(3) IN_DB=$(abspath $(2)) SDC=$(abspath $(SDC_jd_lane)) CORNER=$$$$corner \
	    $$(call run_tcl,flow/views) > views_$$$$corner.log 2>&1 || { tail -20 views_$$$$corner.log; exit 1; }; \
	done
endef

$(eval $(call lane_views,jd_lane/views_placed,$(BUILD)/jd_lane/place_detail/jd_lane.odb,base))
$(eval $(call lane_views,jd_lane/views_cts,$(BUILD)/jd_lane/cts/jd_lane.odb,base))
$(eval $(call lane_views,jd_lane/views,$(BUILD)/jd_lane/final/final.odb,base))
$(eval $(call lane_views,jd_lane_eco/views,$(BUILD)/jd_lane_eco/final/final.odb,eco))

# The lane's port-register insertion on its clock-tree database, one corner a
# session
$(BUILD)/jd_lane/views_cts/insertion.sha256: $(BUILD)/jd_lane/cts/jd_lane.odb flow/insertion.tcl \
	    flow/boundary.tcl flow/clock.tcl flow/settings_jd_lane.tcl $(SDC_jd_lane) $(COMMON) FORCE
	$(stamp)
$(BUILD)/jd_lane/views_cts/insertion.txt: $(BUILD)/jd_lane/views_cts/insertion.sha256
	cd $(@D) && for corner in slow fast; do \
	    DESIGN=jd_lane OUT_DIR=. IN_DB=$(abspath $(BUILD)/jd_lane/cts/jd_lane.odb) \
	    SDC=$(abspath $(SDC_jd_lane)) CORNER=$$corner \
	    $(call run_tcl,flow/insertion) > insertion_$$corner.log 2>&1 || { tail -20 insertion_$$corner.log; exit 1; }; \
	done
	cat $(@D)/insertion_slow.txt $(@D)/insertion_fast.txt > $@

LANE_PLACED_VIEWS := $(foreach file,jd_lane.lef jd_lane_slow.lib jd_lane_fast.lib,$(BUILD)/jd_lane/views_placed/$(file))
LANE_CTS_VIEWS    := $(foreach file,jd_lane.lef jd_lane_slow.lib jd_lane_fast.lib,$(BUILD)/jd_lane/views_cts/$(file))
LANE_VIEWS        := $(foreach file,jd_lane.lef jd_lane_slow.lib jd_lane_fast.lib,$(BUILD)/jd_lane/views/$(file))
LANE_TYPICAL      := $(BUILD)/jd_lane/views/jd_lane_typical.lib
LANE_ECO_VIEWS    := $(foreach file,jd_lane.lef jd_lane_slow.lib jd_lane_fast.lib,$(BUILD)/jd_lane_eco/views/$(file))

$(eval $(call eco_stages,jd_lane,,))

.PHONY: jd_lane-views jd_lane-eco-views
jd_lane-views: $(LANE_VIEWS)
jd_lane-eco-views: $(LANE_ECO_VIEWS)
lane: jd_lane-gds jd_lane-views
lane-eco: jd_lane-eco-gds jd_lane-eco-views

# ============================================================================
# Top
# ============================================================================
# The top's tree leads each lane's clock pin by the routed lane's insertion,
# which its final stage writes, and the top's tree and routing read the
# routed lane's views: a top balanced to the lane's clock-tree views would
# meet lanes whose routed insertion is some 45 ps longer at SS (runs/r15).
# TOP_TREE_VIEWS=cts takes the lane's clock-tree views and insertion for the
# top's tree and routing instead, so that the top does not wait for the
# routed lane. Its repair, final and sign-off read the routed lane's views
# either way.
TOP_TREE_VIEWS ?= final
ifeq ($(TOP_TREE_VIEWS),cts)
INSERTION_jd_top    := $(BUILD)/jd_lane/views_cts/insertion.txt
TOP_TREE_LANE_VIEWS := $(LANE_CTS_VIEWS)
else
INSERTION_jd_top    := $(BUILD)/jd_lane/final/insertion.txt
TOP_TREE_LANE_VIEWS := $(LANE_VIEWS)
endif
$(BUILD)/jd_lane/final/insertion.txt: $(BUILD)/jd_lane/final/final.odb ;

$(eval $(call level_stages,jd_top,$(LANE_PLACED_VIEWS),$(TOP_TREE_LANE_VIEWS),$(BUILD)/jd_lane/final/final.gds,$(LANE_VIEWS)))
$(eval $(call eco_stages,jd_top,$(LANE_ECO_VIEWS),$(BUILD)/jd_lane_eco/final/final.gds))
top: jd_top-gds
top-eco: jd_top-eco-gds

flow: lane top
flow-eco: lane-eco top-eco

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
# unconstrained endpoint, an illegal macro, an open supply pin, scan chains
# in the order that the stitch script gave before its fix and a view's
# session without parasitics.
FLOW_FAULTS := unmatched unconstrained macro supply scan_order annotation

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

# Own layout and simulation checks
include $(wildcard mk/*.mk)

# ============================================================================
# Sign-off
# ============================================================================
# Both levels to GDS, the whole sign-off run of each level and the project's
# own checks. A failing step does not stop the others, and the target fails
# at the end if any step failed.
SIGNOFF_STEPS := signoff-lane signoff-top scan-shift-lane scan-shift-top reset-x-lane reset-x-top \
                 check-layout-lane check-layout-top flat-timing \
                 signoff-lane-eco signoff-top-eco check-layout-lane-eco check-layout-top-eco

.PHONY: signoff signoff-lane signoff-top signoff-lane-eco signoff-top-eco
signoff-lane: jd_lane-gds jd_lane-views
	signoff run signoff/jd_lane.toml -j $(NUM_THREADS) --record

signoff-top: jd_top-gds
	signoff run signoff/jd_top.toml -j $(NUM_THREADS) --record

signoff-lane-eco: jd_lane-eco-gds jd_lane-eco-views
	signoff run signoff/jd_lane_eco.toml -j $(NUM_THREADS) --record

signoff-top-eco: jd_top-eco-gds
	signoff run signoff/jd_top_eco.toml -j $(NUM_THREADS) --record

signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off steps failed:$$failed"; exit 1; fi

clean-flow:
	rm -rf $(BUILD)/jd_lane $(BUILD)/jd_top $(BUILD)/jd_lane_eco $(BUILD)/jd_top_eco

FORCE:
