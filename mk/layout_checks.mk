# ============================================================================
# layout_checks.mk  Routed-layout targets and flat timing
# ============================================================================

LAYOUT_CHECKS  := $(BUILD)/checks/layout
FLAT_CHECKS    := $(BUILD)/checks/flat
LAYOUT_TIMEOUT ?= 2h
TIMING_MODES   := func shift
TIMING_CORNERS := slow fast

# Routed databases by default. LAYOUT_DB_jd_lane=... (or _jd_top) points a
# check at another database, such as a placed one while routing is missing.
LAYOUT_DB_jd_lane        ?= $(BUILD)/jd_lane/final/final.odb
LAYOUT_DB_jd_top         ?= $(BUILD)/jd_top/final/final.odb
LAYOUT_FLOORPLAN_jd_lane ?= $(BUILD)/jd_lane/floorplan/jd_lane.odb
LAYOUT_PLACED_jd_lane    ?= $(BUILD)/jd_lane/place_detail/jd_lane.odb
LAYOUT_PLACED_jd_top     ?= $(BUILD)/jd_top/place_detail/jd_top.odb
LAYOUT_LANE_VIEWS        ?= $(abspath $(addprefix $(BUILD)/jd_lane/views/,jd_lane.lef jd_lane_slow.lib jd_lane_fast.lib))
LAYOUT_TOP_ENV           := BLOCK_VIEWS="$(LAYOUT_LANE_VIEWS)" BLOCK_CLOCK=$(abspath $(LAYOUT_CHECKS)/jd_lane)

# ============================================================================
# Layout targets of one level
# ============================================================================
# $(1) level, $(2) output folder, $(3) settings, $(4) extra environment.
# Every session writes SESSION.targets, so a missing one marks a crash or a
# time-out.
define layout_sessions
	rm -rf $(2) && mkdir -p $(2)
	cd $(2) && status=0; \
	for session in layout $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode)_$(corner))); do \
	    corner=$${session#*_}; mode=$${session%_*}; \
	    if [ $$session = layout ]; then corner=; mode=func; fi; \
	    echo "check_layout $(1) $$session"; \
	    DESIGN=$(1) DB=$(abspath $(if $(5),$(5),$(LAYOUT_DB_$(1)))) SETTINGS=$(abspath $(3)) OUT_DIR=. SDC=$(abspath $(SDC_$(1))) \
	    FLOORPLAN_DB=$(abspath $(LAYOUT_FLOORPLAN_$(1))) PLACED_DB=$(abspath $(LAYOUT_PLACED_$(1))) \
	    CORNER=$$corner SIGNOFF_MODE=$$mode $(4) \
	    timeout $(LAYOUT_TIMEOUT) $(call run_tcl,scripts/check_layout) > $$session.log 2>&1 || status=1; \
	    if [ -f $$session.targets ]; then cat $$session.targets >> summary.rpt; \
	    else echo "$(1) $$session: no result, see $$session.log" | tee -a summary.rpt; tail -5 $$session.log; status=1; fi; \
	done; \
	cat summary.rpt; exit $$status
endef

.PHONY: check-layout-lane check-layout-top
check-layout-lane:
	$(call layout_sessions,jd_lane,$(LAYOUT_CHECKS)/jd_lane,flow/settings_jd_lane.tcl,)

# The lane's port register arrivals come from check-layout-lane.
check-layout-top:
	$(call layout_sessions,jd_top,$(LAYOUT_CHECKS)/jd_top,flow/settings_jd_top.tcl,$(LAYOUT_TOP_ENV))

# The ECO revision against its base database, at the revision's limits
.PHONY: check-layout-lane-eco check-layout-top-eco
check-layout-lane-eco:
	$(call layout_sessions,jd_lane,$(LAYOUT_CHECKS)/jd_lane_eco,flow/settings_jd_lane.tcl,\
	    REVISION=eco START_DB=$(abspath $(LAYOUT_DB_jd_lane)),$(BUILD)/jd_lane_eco/final/final.odb)

check-layout-top-eco:
	$(call layout_sessions,jd_top,$(LAYOUT_CHECKS)/jd_top_eco,flow/settings_jd_top.tcl,\
	    $(LAYOUT_TOP_ENV) REVISION=eco START_DB=$(abspath $(LAYOUT_DB_jd_top)),$(BUILD)/jd_top_eco/final/final.odb)

# ============================================================================
# Planted layout faults
# ============================================================================
# A copy of the settings puts a 10 um keep-out onto the logic, and a limits
# file makes every other target unreachable. Each target of the level must
# then fail, in the layout session and the func session at the slow corner.
LAYOUT_TARGETS_jd_lane := "utilization floorplan" "utilization routed" "keep-out" "SLVT share" \
                          "hold buffers" "SRAM clock lead" "ECO cells" "ECO limits"
LAYOUT_TARGETS_jd_top  := "utilization routed" "outline aspect" "lane channels" "keep-out" "SLVT share" \
                          "hold buffers" "SRAM clock lead" "lane boundary skew" "ECO cells" "ECO limits"
LAYOUT_FAULT_KEEPOUT_jd_lane := 100.0 45.0 110.0 55.0
LAYOUT_FAULT_KEEPOUT_jd_top  := 270.0 100.0 280.0 110.0

define impossible_limits
	printf '%s\n' 'set limit(outline_tolerance) -1' 'set limit(utilization) 0.0' 'set limit(aspect) {0 0}' \
	    'set limit(channel_um) -1' 'set limit(slvt_share) -1' 'set limit(hold_share) 0.0' \
	    'set limit(sram_lead_ps) {1000 1001}' 'set limit(boundary_ps) -1' 'set limit(eco_share) -1' \
	    'set limit(eco_misses) -1' > $(1)
endef

# $(1) level
define layout_fault
	mkdir -p $(LAYOUT_CHECKS)/fault_$(1)
	{ cat flow/settings_$(1).tcl; echo 'set keepout {$(LAYOUT_FAULT_KEEPOUT_$(1))}'; } \
	    > $(LAYOUT_CHECKS)/fault_$(1)/settings.tcl
	$(call impossible_limits,$(LAYOUT_CHECKS)/fault_$(1)/limits.tcl)
	! $(MAKE) --no-print-directory TIMING_MODES=func TIMING_CORNERS=slow _layout_fault_$(1)
	for name in $(LAYOUT_TARGETS_$(1)); do \
	    grep -q "^$$name.* FAIL$$" $(LAYOUT_CHECKS)/fault_$(1)/run/summary.rpt || { echo "not failed: $$name"; exit 1; }; \
	done
	@echo "check-layout-fault $(1): every target failed as planted"
endef

.PHONY: check-layout-fault check-layout-fault-top _layout_fault_jd_lane _layout_fault_jd_top
check-layout-fault:
	$(call layout_fault,jd_lane)

check-layout-fault-top:
	$(call layout_fault,jd_top)

_layout_fault_jd_lane _layout_fault_jd_top: _layout_fault_%:
	$(call layout_sessions,$*,$(LAYOUT_CHECKS)/fault_$*/run,$(LAYOUT_CHECKS)/fault_$*/settings.tcl,\
	    LIMITS=$(abspath $(LAYOUT_CHECKS)/fault_$*/limits.tcl) START_DB=$(abspath $(LAYOUT_DB_$*)) \
	    $(if $(filter jd_top,$*),$(LAYOUT_TOP_ENV)))

# ============================================================================
# Flat timing
# ============================================================================
# Inputs are the sign-off run's final netlists and SPEF by default.
# FLAT_FROM=checks takes the netlists and SPEF that check-layout-* wrote.
FLAT_CORNER_slow := SS
FLAT_CORNER_fast := FF
FLAT_STA         := sta -no_init -no_splash -threads 1 -exit

ifeq ($(FLAT_FROM),checks)
flat_netlist = $(abspath $(LAYOUT_CHECKS)/$(1)/$(1).v)
flat_spef    = $(abspath $(LAYOUT_CHECKS)/$(1)/$(1).spef)
else
flat_netlist = $(abspath $(BUILD)/signoff/$(1)/layout/final.v)
flat_spef    = $(abspath $(BUILD)/signoff/$(1)/parasitics/$(FLAT_CORNER_$(2)).spef)
endif

# $(1) output folder, $(2) SDC, $(3) modes, $(4) corners, $(5) environment
# that replaces inputs. Every session ends its log with a verdict line, so a
# missing one marks a crash or a time-out.
define flat_sessions
	rm -rf $(1) && mkdir -p $(1)
	cd $(1) && echo 'source $(abspath scripts/flat_timing.tcl)' > flat_timing.run.tcl && status=0; \
	for mode in $(3); do for corner in $(4); do \
	    case $$corner in \
	        slow) top_spef=$(call flat_spef,jd_top,slow); lane_spef=$(call flat_spef,jd_lane,slow);; \
	        fast) top_spef=$(call flat_spef,jd_top,fast); lane_spef=$(call flat_spef,jd_lane,fast);; \
	    esac; \
	    session=$${mode}_$$corner; \
	    echo "flat_timing $$session"; \
	    DESIGN=jd_top CORNER=$$corner SIGNOFF_MODE=$$mode OUT_DIR=. SDC=$(abspath $(2)) \
	    TOP_NETLIST=$(call flat_netlist,jd_top) LANE_NETLIST=$(call flat_netlist,jd_lane) \
	    TOP_SPEF=$$top_spef LANE_SPEF=$$lane_spef $(5) \
	    timeout $(LAYOUT_TIMEOUT) $(FLAT_STA) flat_timing.run.tcl > $$session.log 2>&1 || status=1; \
	    if grep -q "^flat_timing $$session: \(PASS\|FAIL\)$$" $$session.log; then \
	        grep "^$$mode .*\(PASS\|FAIL\)$$\|drivers without parasitics\|no path\|no register pair" $$session.log >> summary.rpt; \
	    else echo "$$session: no result, see $$session.log" | tee -a summary.rpt; tail -5 $$session.log; status=1; fi; \
	done; done; \
	cat summary.rpt; exit $$status
endef

.PHONY: flat-timing flat-timing-fault _flat_timing_fault _flat_timing_fault_cells
flat-timing:
	$(call flat_sessions,$(FLAT_CHECKS)/run,$(SDC_jd_top),$(TIMING_MODES),$(TIMING_CORNERS))

# Planted inputs: an SDC copy with the func core_clk period cut to 500 ps and
# 500 ps of hold uncertainty, a lane SPEF copy without its first net, and a
# boundary limit below zero must fail setup, hold, annotation and boundary
# skew. A lane netlist copy with an unknown cell must stop the run.
FLAT_FAULT := $(FLAT_CHECKS)/fault

flat-timing-fault:
	rm -rf $(FLAT_FAULT) && mkdir -p $(FLAT_FAULT)
	sed -e 's/ : 1111\.1}\]$$/ : 500.0}]/' -e 's/^set hold_uncertainty .*/set hold_uncertainty 500/' \
	    $(SDC_jd_top) > $(FLAT_FAULT)/jd_top.sdc
	[ $$(diff $(SDC_jd_top) $(FLAT_FAULT)/jd_top.sdc | grep -c '^>') -eq 2 ]
	awk '/^\*D_NET/ && !dropped { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; dropped = 1 }' \
	    $(call flat_spef,jd_lane,slow) > $(FLAT_FAULT)/jd_lane.spef
	[ $$(grep -c '^\*D_NET' $(FLAT_FAULT)/jd_lane.spef) -eq $$(( $$(grep -c '^\*D_NET' $(call flat_spef,jd_lane,slow)) - 1 )) ]
	awk '!done && /^ *[A-Za-z0-9_]+_ASAP7_75t_[LR] [^ ]+ \(/ { sub(/[A-Za-z0-9_]+_ASAP7_75t_[LR]/, "JD_UNKNOWN_CELL"); done = 1 } { print }' \
	    $(call flat_netlist,jd_lane) > $(FLAT_FAULT)/jd_lane.v
	grep -q JD_UNKNOWN_CELL $(FLAT_FAULT)/jd_lane.v
	! $(MAKE) --no-print-directory _flat_timing_fault
	for check in "setup .*FAIL" "hold .*FAIL" "lane boundary skew .*FAIL" "drivers without parasitics"; do \
	    grep -q "$$check" $(FLAT_FAULT)/run/summary.rpt || { echo "not failed: $$check"; exit 1; }; \
	done
	! $(MAKE) --no-print-directory _flat_timing_fault_cells
	grep -q "cells without a timing model: JD_UNKNOWN_CELL" $(FLAT_FAULT)/cells/func_slow.log
	@echo "flat-timing-fault: every planted input failed"

_flat_timing_fault:
	$(call flat_sessions,$(FLAT_FAULT)/run,$(FLAT_FAULT)/jd_top.sdc,func,slow,\
	    LANE_SPEF=$(abspath $(FLAT_FAULT)/jd_lane.spef) BOUNDARY_LIMIT=-1)

_flat_timing_fault_cells:
	$(call flat_sessions,$(FLAT_FAULT)/cells,$(SDC_jd_top),func,slow,LANE_NETLIST=$(abspath $(FLAT_FAULT)/jd_lane.v))
