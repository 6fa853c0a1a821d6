# ----------------------------------------------------------------------------
# trees.mk   Signal tree stage, tree report and crosstalk reading
# ----------------------------------------------------------------------------

# The tree settings reach every script through LAYOUT_SETTINGS. A level whose
# own settings hold them names that file instead.
TREE_SETTINGS  ?= flow/signal_trees_settings.tcl
TREE_DATABASE  ?= $(LAYOUT_DIR)/signal_trees.odb
TREE_SPEF      ?=
TREE_FAULT_DIR ?= $(LAYOUT_DIR)/tree_fault

XTALK_LOGS     ?= $(wildcard $(LAYOUT_DIR)/*.log)
XTALK_DATABASE ?= $(TREE_DATABASE)
XTALK_REPORT   ?= $(LAYOUT_DIR)/crosstalk_reading.rpt

TREE_STAGE_NAME = $(basename $(notdir $(TREE_DATABASE)))$(if $(TREE_SPEF),_spef)

.PHONY: signal_trees tree_report tree_fault crosstalk_reading

# ============================================================================
# Stage
# ============================================================================

$(LAYOUT_DIR)/signal_trees.odb: flow/signal_trees.tcl $(TREE_SETTINGS) $(LAYOUT_DIR)/place_detail.odb \
                                $(LAYOUT_COMMON) $(LAYOUT_SDC)
	mkdir -p $(@D)
	LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_SETTINGS=$(TREE_SETTINGS) \
	    $(PLACE_AND_ROUTE) flow/signal_trees.tcl > $(LAYOUT_DIR)/signal_trees.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_DIR)/signal_trees.log; exit 1; }

signal_trees: $(LAYOUT_DIR)/signal_trees.odb

# ============================================================================
# Report
# ============================================================================

# The report reads any level's database as it stands and builds nothing, so
# that naming a later stage never starts it: $(call run_tree_report,DIR,DATABASE,SPEF)
run_tree_report = LAYOUT_DIR=$(1) LAYOUT_SETTINGS=$(TREE_SETTINGS) TREE_DATABASE=$(2) $(if $(3),TREE_SPEF=$(3)) \
    $(PLACE_AND_ROUTE) scripts/tree_report.tcl > $(1)/tree_report_$(basename $(notdir $(2)))$(if $(3),_spef).log 2>&1

tree_report:
	status=0; \
	$(call run_tree_report,$(LAYOUT_DIR),$(TREE_DATABASE),$(TREE_SPEF)) || status=1; \
	cat $(LAYOUT_DIR)/tree_report_$(TREE_STAGE_NAME).rpt 2>/dev/null \
	    || tail -n 20 $(LAYOUT_DIR)/tree_report_$(TREE_STAGE_NAME).log; \
	grep -h '^tree report:' $(LAYOUT_DIR)/tree_report_$(TREE_STAGE_NAME).log || status=1; \
	exit $$status

# A copy of the database gets a serial chain ahead of the core reset tree.
# The target passes only if the report then runs and fails on that tree.
TREE_FAULT_DATABASE = $(TREE_FAULT_DIR)/$(notdir $(TREE_DATABASE))
TREE_FAULT_REPORT   = $(TREE_FAULT_DIR)/tree_report_$(basename $(notdir $(TREE_DATABASE))).rpt

tree_fault:
	rm -rf $(TREE_FAULT_DIR)
	mkdir -p $(TREE_FAULT_DIR)
	cp $(TREE_DATABASE) $(TREE_FAULT_DATABASE)
	LAYOUT_DIR=$(TREE_FAULT_DIR) LAYOUT_SETTINGS=$(TREE_SETTINGS) FAULT_STAGE=$(basename $(notdir $(TREE_DATABASE))) \
	    $(PLACE_AND_ROUTE) tests/faults/serial_reset_chain.tcl > $(TREE_FAULT_DIR)/fault.log 2>&1 \
	    || { tail -n 20 $(TREE_FAULT_DIR)/fault.log; exit 1; }
	if $(call run_tree_report,$(TREE_FAULT_DIR),$(TREE_FAULT_DATABASE)); then \
	    echo "tree fault: the report passed a serial chain"; exit 1; \
	fi
	cat $(TREE_FAULT_REPORT)
	grep -Eq '^reset_core +[0-9]+ +[0-9]+ .* miss ' $(TREE_FAULT_REPORT) \
	    || { echo "tree fault: the report failed, but not on the core reset"; exit 1; }
	echo "tree fault: the report failed on the serial chain, as it must"

# ============================================================================
# Crosstalk
# ============================================================================

# Warnings in the named logs, with the nets looked up in one database
crosstalk_reading:
	status=0; \
	LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_SETTINGS=$(TREE_SETTINGS) \
	XTALK_LOGS="$(XTALK_LOGS)" XTALK_DATABASE=$(XTALK_DATABASE) XTALK_REPORT=$(XTALK_REPORT) \
	    $(PLACE_AND_ROUTE) tools/crosstalk_reading.tcl > $(XTALK_REPORT:.rpt=.log) 2>&1 || status=1; \
	cat $(XTALK_REPORT) 2>/dev/null || tail -n 20 $(XTALK_REPORT:.rpt=.log); \
	exit $$status
