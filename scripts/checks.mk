# ----------------------------------------------------------------------------
# checks.mk   Project checks outside the sign-off command
# ----------------------------------------------------------------------------

CHECKS_DIR = $(BUILD)/checks

.PHONY: checks gray_bus_check four_state scan_shift layout_fault

# Each check runs even when an earlier one fails.
checks:
	status=0; \
	for check in gray_bus_check four_state scan_shift clock_report_cts floorplan_check; do \
	    $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# ============================================================================
# Gray pointer buses
# ============================================================================

# The routed layout is read with the parasitics that sign-off extracted from
# it, and until it exists the placed database with estimated wires. Both can
# be named on the command line (GRAY_BUS_LAYOUT, GRAY_BUS_SPEF_SS and
# GRAY_BUS_SPEF_FF).
#
# GRAY_BUS_DISPLACE=1 moves one synchronizer flop to the far corner of the
# core before the wires are estimated, which must fail.
GRAY_BUS_FINAL    = $(wildcard $(LAYOUT_DIR)/final.def)
GRAY_BUS_SPEF_DIR = $(BUILD)/signoff/$(TOP)/parasitics
GRAY_BUS_LAYOUT  ?= $(if $(GRAY_BUS_FINAL),$(GRAY_BUS_FINAL),$(LAYOUT_DIR)/place_detail.odb)
GRAY_BUS_SPEF_SS ?= $(if $(GRAY_BUS_FINAL),$(GRAY_BUS_SPEF_DIR)/ss_100C_1v60.spef)
GRAY_BUS_SPEF_FF ?= $(if $(GRAY_BUS_FINAL),$(GRAY_BUS_SPEF_DIR)/ff_n40C_1v95.spef)

# Both corners are reported before a miss at either fails the check.
gray_bus_check: $(GRAY_BUS_LAYOUT)
	mkdir -p $(CHECKS_DIR)
	status=0; \
	for run in ss:$(GRAY_BUS_SPEF_SS) ff:$(GRAY_BUS_SPEF_FF); do \
	    corner=$${run%%:*}; \
	    GRAY_BUS_CORNER=$$corner GRAY_BUS_SPEF=$${run#*:} \
	    GRAY_BUS_LAYOUT=$(GRAY_BUS_LAYOUT) GRAY_BUS_REPORT=$(CHECKS_DIR)/gray_bus_$$corner.rpt \
	    LAYOUT_DIR=$(LAYOUT_DIR) \
	        $(PLACE_AND_ROUTE) scripts/gray_bus_check.tcl > $(CHECKS_DIR)/gray_bus_$$corner.log 2>&1 \
	        || status=1; \
	    grep -E '^(buffer|u_elastic|gray bus)' $(CHECKS_DIR)/gray_bus_$$corner.log \
	        || tail -n 20 $(CHECKS_DIR)/gray_bus_$$corner.log; \
	done; \
	exit $$status

# ============================================================================
# Four-state simulation
# ============================================================================

# FOUR_STATE_TEST=open_reset runs a copy of the top whose core reset
# synchronizer is left unconnected, which must fail.
FOUR_STATE_TEST   ?=
FOUR_STATE_DESIGN ?= design.json

four_state: $(FOUR_STATE_DESIGN) $(RTL_FILES) tests/four_state/four_state_tb.sv
	FOUR_STATE_SIMULATE="$(call simulate_list,four_state_tb)" \
	    tclsh scripts/four_state.tcl $(FOUR_STATE_DESIGN) \
	    $(CHECKS_DIR)/four_state$(if $(FOUR_STATE_TEST),_$(FOUR_STATE_TEST)) $(FOUR_STATE_TEST)

# ============================================================================
# Scan shift simulation
# ============================================================================

# The routed netlist once it exists, with clock trees and repair buffers,
# and the stitched one until then. The chains keep their flops' names, so the
# stitch report holds for both.
#
# SCAN_BREAK=N runs a copy of the netlist in which chain N skips one flop,
# which must fail.
SCAN_NETLIST      ?= $(or $(wildcard $(LAYOUT_DIR)/final.v),$(LAYOUT_DIR)/scan_stitch.v)
SCAN_CHAIN_REPORT ?= $(LAYOUT_DIR)/scan_chains.rpt
SCAN_BREAK        ?=

scan_shift: $(SCAN_NETLIST) tests/scan_shift/scan_shift_tb.sv
	SCAN_SIMULATE="$(call simulate_gates,scan_shift_tb)" \
	    tclsh scripts/scan_shift.tcl $(SCAN_NETLIST) $(SCAN_CHAIN_REPORT) \
	    $(CHECKS_DIR)/scan_shift$(if $(SCAN_BREAK),_broken) $(SCAN_BREAK)

# ============================================================================
# Planted faults
# ============================================================================

# A fault script edits the built layout in place, so it is run only in a
# copy of the project: make layout_fault FAULT=tests/faults/NAME.tcl
FAULT ?=

layout_fault:
	LAYOUT_DIR=$(LAYOUT_DIR) $(PLACE_AND_ROUTE) $(FAULT)
