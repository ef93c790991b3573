# ============================================================================
# sim_checks.mk  Scan shift and reset simulations of the gate netlists
# ============================================================================

NETLIST_jd_lane ?= $(BUILD)/jd_lane/final/final.v
NETLIST_jd_top  ?= $(BUILD)/jd_top/final/final.v
SCAN_RUNS       := $(BUILD)/checks/scan
RESET_RUNS      := $(BUILD)/checks/reset_x
FAULT_MODELS    := tests/scan/asap7_sequential.v rtl/models/fakeram_256x64.sv rtl/models/fakeram7_64x256.sv

# The final netlists are written with the final databases.
$(BUILD)/jd_lane/final/final.v: $(BUILD)/jd_lane/final/final.odb ;
$(BUILD)/jd_top/final/final.v: $(BUILD)/jd_top/final/final.odb ;

.PHONY: sim-checks scan-shift-lane scan-shift-top reset-x-lane reset-x-top scan-shift-fault reset-x-fault

sim-checks: scan-shift-lane scan-shift-top reset-x-lane reset-x-top scan-shift-fault reset-x-fault

# ============================================================================
# Scan shift
# ============================================================================
scan-shift-lane: $(NETLIST_jd_lane)
	OUT=$(SCAN_RUNS)/jd_lane bash scripts/scan_shift.sh jd_lane $(NETLIST_jd_lane)

scan-shift-top: $(NETLIST_jd_top) $(NETLIST_jd_lane)
	OUT=$(SCAN_RUNS)/jd_top bash scripts/scan_shift.sh jd_top $(NETLIST_jd_top) $(NETLIST_jd_lane)

# ============================================================================
# Reset with four-state values
# ============================================================================
reset-x-lane: $(NETLIST_jd_lane)
	OUT=$(RESET_RUNS)/jd_lane bash scripts/reset_x.sh jd_lane $(NETLIST_jd_lane)

reset-x-top: $(NETLIST_jd_top) $(NETLIST_jd_lane)
	OUT=$(RESET_RUNS)/jd_top bash scripts/reset_x.sh jd_top $(NETLIST_jd_top) $(NETLIST_jd_lane)

# ============================================================================
# Planted faults
# ============================================================================
# Each copy of the lane netlist must fail its check for the planted cause: a
# scan input tied off, two scan inputs swapped so that part of a chain loops,
# a scan enable tied low, and the flop behind job_ready with its D left open.
fault_copy = $(PYTHON) scripts/gate_netlist.py fault --kind $(1) --netlist $(NETLIST_jd_lane) --top jd_lane \
    --models $(2)/cells.v $(addprefix --models ,$(FAULT_MODELS)) --output $(2)/$(1).v $(3)

define scan_fault
	$(call fault_copy,$(1),$(SCAN_RUNS)/fault)
	! OUT=$(SCAN_RUNS)/fault/$(1) bash scripts/scan_shift.sh jd_lane $(SCAN_RUNS)/fault/$(1).v \
	    > $(SCAN_RUNS)/fault/$(1).log 2>&1
	grep -m 1 -E "$(2)" $(SCAN_RUNS)/fault/$(1).log
endef

scan-shift-fault: $(NETLIST_jd_lane)
	mkdir -p $(SCAN_RUNS)/fault
	$(PYTHON) scripts/gate_netlist.py models --netlist $(NETLIST_jd_lane) \
	    $(addprefix --given ,$(FAULT_MODELS)) --output $(SCAN_RUNS)/fault/cells.v > /dev/null
	$(call scan_fault,cut,scan path tied)
	$(call scan_fault,loop,linked but on no chain)
	$(call scan_fault,enable,^chain  0 .*FAIL$$)

reset-x-fault: $(NETLIST_jd_lane)
	mkdir -p $(RESET_RUNS)/fault
	$(PYTHON) scripts/gate_netlist.py models --netlist $(NETLIST_jd_lane) \
	    $(addprefix --given ,$(FAULT_MODELS)) --output $(RESET_RUNS)/fault/cells.v > /dev/null
	$(call fault_copy,open-d,$(RESET_RUNS)/fault,--port job_ready)
	! OUT=$(RESET_RUNS)/fault/open-d bash scripts/reset_x.sh jd_lane $(RESET_RUNS)/fault/open-d.v \
	    > $(RESET_RUNS)/fault/open-d.log 2>&1
	grep -m 1 -E "^output job_ready .*FAIL$$" $(RESET_RUNS)/fault/open-d.log
