# ----------------------------------------------------------------------------
# layout.mk   Layout stages from floorplan to trial clock tree
# ----------------------------------------------------------------------------

LAYOUT_DIR     = $(BUILD)/layout
# The design's netlist and constraints, the only ones that the stages read
LAYOUT_NETLIST = $(SYNTHESIS_DIR)/$(TOP).v
LAYOUT_SDC     = constraints/func.sdc constraints/shift.sdc
LAYOUT_COMMON  = flow/settings.tcl flow/common.tcl tools/tools.mk

LAYOUT_STAGES  = floorplan pdn scan_swap place_global scan_stitch place_detail cts_trial

# The stitched netlist is the last one that CI builds.
EQUIVALENCE_NETLIST = $(LAYOUT_DIR)/scan_stitch.v

.PHONY: $(LAYOUT_STAGES) clock_report floorplan_check

# ============================================================================
# Stages
# ============================================================================

# Each stage reads the database of the one before, so a change to a script
# reruns that stage and every stage after it.
$(LAYOUT_DIR)/floorplan.odb:    flow/floorplan.tcl    $(LAYOUT_NETLIST) $(LAYOUT_SDC)
$(LAYOUT_DIR)/pdn.odb:          flow/pdn.tcl          $(LAYOUT_DIR)/floorplan.odb
$(LAYOUT_DIR)/scan_swap.odb:    flow/scan_swap.tcl    $(LAYOUT_DIR)/pdn.odb
$(LAYOUT_DIR)/place_global.odb: flow/place_global.tcl $(LAYOUT_DIR)/scan_swap.odb
$(LAYOUT_DIR)/scan_stitch.odb:  flow/scan_stitch.tcl  $(LAYOUT_DIR)/place_global.odb
$(LAYOUT_DIR)/place_detail.odb: flow/place_detail.tcl $(LAYOUT_DIR)/scan_stitch.odb
$(LAYOUT_DIR)/cts_trial.odb:    flow/cts_trial.tcl    $(LAYOUT_DIR)/place_detail.odb \
                                flow/clock_common.tcl flow/core_clock.tcl flow/route_common.tcl

$(LAYOUT_DIR)/%.odb: $(LAYOUT_COMMON) $(LAYOUT_SDC)
	mkdir -p $(@D)
	LAYOUT_DIR=$(LAYOUT_DIR) \
	    $(PLACE_AND_ROUTE) flow/$*.tcl > $(LAYOUT_DIR)/$*.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_DIR)/$*.log; exit 1; }

$(LAYOUT_STAGES): %: $(LAYOUT_DIR)/%.odb

$(LAYOUT_DIR)/scan_stitch.v: $(LAYOUT_DIR)/scan_stitch.odb
$(LAYOUT_DIR)/placed.def:    $(LAYOUT_DIR)/place_detail.odb

# ============================================================================
# Reports and checks
# ============================================================================

# Both corners are reported before a miss at either fails the target.
clock_report: $(LAYOUT_DIR)/cts_trial.odb
	status=0; \
	for corner in ss ff; do \
	    CLOCK_CORNER=$$corner LAYOUT_DIR=$(LAYOUT_DIR) $(PLACE_AND_ROUTE) scripts/clock_report.tcl \
	        > $(LAYOUT_DIR)/clock_report_cts_trial_$$corner.log 2>&1 || status=1; \
	    cat $(LAYOUT_DIR)/clock_report_cts_trial_func_$$corner.rpt; \
	done; \
	exit $$status

# The check reads the last placed DEF that has chains, the scan-inserted DEF
# that the outline was sized for, and the settings.
FLOORPLAN_CHECK_DEF = $(LAYOUT_DIR)/scan_stitch.def

floorplan_check: $(LAYOUT_DIR)/scan_stitch.odb
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_CHECK_DEF) \
	    --sized-def $(LAYOUT_DIR)/scan_swap.def --settings flow/settings.tcl
