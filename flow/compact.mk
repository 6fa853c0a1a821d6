# ----------------------------------------------------------------------------
# compact.mk   Release 2.0 layout in the compact outline
# ----------------------------------------------------------------------------

COMPACT_DIR      = $(BUILD)/compact
COMPACT_LAYOUT   = $(COMPACT_DIR)/layout
COMPACT_CHECKS   = $(COMPACT_DIR)/checks
COMPACT_CONFIG   = signoff/$(TOP)_compact.toml
COMPACT_SETTINGS = flow/compact_settings.tcl
COMPACT_SIGNOFF  = $(BUILD)/signoff/$(TOP)_compact

# The compact level lays out release 1.1's netlist from synthesis. Release
# 3.0 runs the same rules with its own sources, netlist, settings and
# folders given on the command line (flow/rel3.mk).
COMPACT_NETLIST   = $(ECO1_NETLIST)
COMPACT_SYNTH     = $(ECO1_SYNTH)
COMPACT_RTL_FILES = $(ECO1_RTL_FILES)
COMPACT_DESIGN    = $(ECO1_DESIGN)
COMPACT_INPUTS    =

# The floorplan check reads each settings file's own 'set' lines, so a level
# whose settings source the compact ones names both.
COMPACT_SETTINGS_FILES = $(COMPACT_SETTINGS)
COMPACT_COMMON    = $(COMPACT_SETTINGS) $(LAYOUT_COMMON) $(LAYOUT_SDC) $(COMPACT_INPUTS)

COMPACT_STAGES = floorplan pdn scan_swap place_global scan_stitch spare_cells place_detail cts_trial \
                 signal_trees cts clock_drive route_global route_detail eco finish

.PHONY: $(addprefix compact_,$(COMPACT_STAGES)) compact_final compact_early compact_eq \
        compact_floorplan_check compact_picture compact_checks compact_clock_report \
        compact_clock_report_estimated compact_clock_report_parasitics compact_tree_report \
        compact_crosstalk_reading

# ============================================================================
# Stages
# ============================================================================

# Each stage runs the script of release 1.0, or its compact version, with
# the compact settings read after release 1.0's.
compact_stage = mkdir -p $(COMPACT_LAYOUT); \
    LAYOUT_DIR=$(COMPACT_LAYOUT) LAYOUT_SETTINGS=$(COMPACT_SETTINGS) \
        $(PLACE_AND_ROUTE) $(1) > $(COMPACT_LAYOUT)/$(2).log 2>&1 \
        || { tail -n 30 $(COMPACT_LAYOUT)/$(2).log; exit 1; }

$(COMPACT_LAYOUT)/floorplan.odb: flow/floorplan_compact.tcl $(COMPACT_NETLIST) $(COMPACT_COMMON)
	$(call compact_stage,flow/floorplan_compact.tcl,floorplan)

$(COMPACT_LAYOUT)/pdn.odb:          flow/pdn.tcl          $(COMPACT_LAYOUT)/floorplan.odb
$(COMPACT_LAYOUT)/scan_swap.odb:    flow/scan_swap.tcl    $(COMPACT_LAYOUT)/pdn.odb
$(COMPACT_LAYOUT)/place_global.odb: flow/place_global.tcl $(COMPACT_LAYOUT)/scan_swap.odb
$(COMPACT_LAYOUT)/scan_stitch.odb:  flow/scan_stitch.tcl  $(COMPACT_LAYOUT)/place_global.odb
$(COMPACT_LAYOUT)/spare_cells.odb:  flow/spare_cells.tcl  flow/spare_settings.tcl $(COMPACT_LAYOUT)/scan_stitch.odb
$(COMPACT_LAYOUT)/place_detail.odb: flow/place_detail.tcl $(COMPACT_LAYOUT)/spare_cells.odb
$(COMPACT_LAYOUT)/cts_trial.odb:    flow/cts_trial.tcl    $(COMPACT_LAYOUT)/place_detail.odb \
                                    flow/clock_common.tcl flow/core_clock.tcl flow/route_common.tcl
$(COMPACT_LAYOUT)/signal_trees.odb: flow/signal_trees.tcl flow/signal_trees_settings.tcl $(COMPACT_LAYOUT)/place_detail.odb
$(COMPACT_LAYOUT)/cts.odb:          flow/cts.tcl          $(COMPACT_LAYOUT)/signal_trees.odb $(ROUTE_COMMON) \
                                    flow/clock_common.tcl flow/core_clock.tcl
$(COMPACT_LAYOUT)/clock_drive.odb:  flow/clock_drive.tcl  flow/clock_gate_drive.tcl $(COMPACT_LAYOUT)/cts.odb $(ROUTE_COMMON)
$(COMPACT_LAYOUT)/route_global.odb: flow/route_global.tcl $(COMPACT_LAYOUT)/clock_drive.odb $(ROUTE_COMMON)
$(COMPACT_LAYOUT)/route_detail.odb: flow/route_detail.tcl $(COMPACT_LAYOUT)/route_global.odb $(ROUTE_COMMON)
$(COMPACT_LAYOUT)/eco.odb:          flow/eco.tcl          $(COMPACT_LAYOUT)/route_detail.odb $(ROUTE_COMMON) \
                                    flow/clock_common.tcl flow/clock_gate_drive.tcl tools/crosstalk_hook.tcl

$(addprefix $(COMPACT_LAYOUT)/,$(addsuffix .odb,pdn scan_swap place_global scan_stitch spare_cells place_detail cts_trial signal_trees cts clock_drive route_global route_detail eco)): \
        $(COMPACT_LAYOUT)/%.odb: $(COMPACT_COMMON)
	$(call compact_stage,flow/$*.tcl,$*)

$(COMPACT_LAYOUT)/final.odb: flow/finish.tcl $(COMPACT_LAYOUT)/eco.odb $(ROUTE_COMMON) $(COMPACT_COMMON)
	$(call compact_stage,flow/finish.tcl,finish)

$(COMPACT_LAYOUT)/final.def $(COMPACT_LAYOUT)/final.v: $(COMPACT_LAYOUT)/final.odb
$(COMPACT_LAYOUT)/scan_stitch.v $(COMPACT_LAYOUT)/scan_stitch.def: $(COMPACT_LAYOUT)/scan_stitch.odb
$(COMPACT_LAYOUT)/spare_cells.def $(COMPACT_LAYOUT)/spare_cells.rpt: $(COMPACT_LAYOUT)/spare_cells.odb

$(COMPACT_LAYOUT)/final.gds: $(COMPACT_LAYOUT)/final.odb scripts/gds_merge.py
	$(KLAYOUT) -r scripts/gds_merge.py -rd def=$(COMPACT_LAYOUT)/final.def -rd gds=$@ -rd top=$(TOP) \
	    > $(COMPACT_LAYOUT)/gds.log 2>&1 || { tail -n 30 $(COMPACT_LAYOUT)/gds.log; exit 1; }

$(addprefix compact_,$(filter-out finish,$(COMPACT_STAGES))): compact_%: $(COMPACT_LAYOUT)/%.odb
compact_finish: $(COMPACT_LAYOUT)/final.odb
compact_final: $(COMPACT_NETLIST) $(COMPACT_LAYOUT)/final.gds

# ============================================================================
# Checks
# ============================================================================

compact_early: $(COMPACT_LAYOUT)/scan_stitch.def
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_LAYOUT)/scan_stitch.def --out $(COMPACT_SIGNOFF)_early

compact_eq: RTL_FILES = $(COMPACT_RTL_FILES)
compact_eq: SYNTHESIS_DIR = $(COMPACT_SYNTH)
compact_eq: EQUIVALENCE_NETLIST = $(COMPACT_LAYOUT)/scan_stitch.v
compact_eq: EQUIVALENCE_DIR = $(COMPACT_DIR)/equiv
compact_eq: $(COMPACT_LAYOUT)/scan_stitch.v $(COMPACT_NETLIST)
	$(EQUIVALENCE)

compact_picture: $(COMPACT_LAYOUT)/place_global.png

# ============================================================================
# Checks on the compact layout
# ============================================================================

COMPACT_OLD = $(addprefix -o $(COMPACT_LAYOUT)/,final.odb final.def final.v final.gds final_ss.spef final_ff.spef)

compact_checks:
	status=0; \
	for check in gray_bus_check four_state scan_shift; do \
	    $(MAKE) $$check $(COMPACT_OLD) LAYOUT_DIR=$(COMPACT_LAYOUT) CHECKS_DIR=$(COMPACT_CHECKS) \
	        GRAY_BUS_SPEF_DIR=$(COMPACT_SIGNOFF)/parasitics FOUR_STATE_DESIGN=$(COMPACT_DESIGN) \
	        RTL_FILES="$(COMPACT_RTL_FILES)" || status=1; \
	done; \
	$(MAKE) compact_clock_report || status=1; \
	$(MAKE) compact_tree_report || status=1; \
	$(MAKE) compact_crosstalk_reading || status=1; \
	$(MAKE) compact_floorplan_check $(COMPACT_OLD) || status=1; \
	exit $$status

# Reset and scan enable trees of the routed layout, at ss on estimated wires
# and on sign-off's parasitics
COMPACT_TREE_ARGS = LAYOUT_DIR=$(COMPACT_LAYOUT) TREE_DATABASE=$(COMPACT_LAYOUT)/final.odb \
                    TREE_SETTINGS=$(COMPACT_SETTINGS)

compact_tree_report: $(COMPACT_LAYOUT)/final.odb
	status=0; \
	$(MAKE) tree_report $(COMPACT_TREE_ARGS) || status=1; \
	$(MAKE) tree_report $(COMPACT_TREE_ARGS) TREE_SPEF=$(COMPACT_SIGNOFF)/parasitics/ss_100C_1v60.spef || status=1; \
	exit $$status

# The layout tool's crosstalk warnings in every stage from the trees on
COMPACT_XTALK_LOGS = $(addprefix $(COMPACT_LAYOUT)/,signal_trees.log cts.log clock_drive.log route_global.log route_detail.log eco.log finish.log)

compact_crosstalk_reading: $(COMPACT_LAYOUT)/final.odb
	$(MAKE) crosstalk_reading $(COMPACT_TREE_ARGS) XTALK_LOGS="$(COMPACT_XTALK_LOGS)" \
	    XTALK_DATABASE=$(COMPACT_LAYOUT)/final.odb

compact_clock_report: $(COMPACT_LAYOUT)/final.odb
	status=0; \
	$(MAKE) compact_clock_report_estimated $(COMPACT_OLD) || status=1; \
	$(MAKE) compact_clock_report_parasitics $(COMPACT_OLD) || status=1; \
	exit $$status

# On estimated wires, both modes at ss and ff
compact_clock_report_estimated: $(COMPACT_LAYOUT)/final.odb
	status=0; \
	for corner in ss ff; do \
	    for mode in func shift; do \
	        CLOCK_STAGE=final CLOCK_MODE=$$mode CLOCK_CORNER=$$corner LAYOUT_DIR=$(COMPACT_LAYOUT) \
	            LAYOUT_SETTINGS=$(COMPACT_SETTINGS) $(PLACE_AND_ROUTE) scripts/clock_report.tcl \
	            > $(COMPACT_LAYOUT)/clock_report_final_$${mode}_$$corner.log 2>&1 || status=1; \
	        echo "$$mode $$corner"; \
	        cat $(COMPACT_LAYOUT)/clock_report_final_$${mode}_$$corner.rpt || status=1; \
	    done; \
	done; \
	exit $$status

# On the parasitics of the compact level's whole run, at ss, tt and ff
compact_clock_report_parasitics: $(COMPACT_LAYOUT)/final.odb
	status=0; \
	for corner in ss tt ff; do \
	    spef=$(COMPACT_SIGNOFF)/parasitics/$$(case $$corner in ss) echo ss_100C_1v60;; tt) echo tt_025C_1v80;; ff) echo ff_n40C_1v95;; esac).spef; \
	    CLOCK_STAGE=final CLOCK_MODE=func CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef LAYOUT_DIR=$(COMPACT_LAYOUT) \
	        LAYOUT_SETTINGS=$(COMPACT_SETTINGS) $(PLACE_AND_ROUTE) scripts/clock_report.tcl \
	        > $(COMPACT_LAYOUT)/clock_report_final_func_$${corner}_spef.log 2>&1 || status=1; \
	    echo "func $$corner, sign-off parasitics"; \
	    cat $(COMPACT_LAYOUT)/clock_report_final_func_$${corner}_spef.rpt || status=1; \
	done; \
	exit $$status

# The last placed DEF with chains and spares: the spare stage's in CI, the
# routed one once it exists
COMPACT_CHECK_DEF = $(or $(wildcard $(COMPACT_LAYOUT)/final.def),$(COMPACT_LAYOUT)/spare_cells.def)

compact_floorplan_check: $(COMPACT_LAYOUT)/spare_cells.odb
	python3 scripts/check_floorplan.py --def $(COMPACT_CHECK_DEF) --sized-def $(COMPACT_LAYOUT)/scan_swap.def \
	    --settings flow/settings.tcl $(addprefix --settings ,$(COMPACT_SETTINGS_FILES)) --settings flow/spare_settings.tcl

# ============================================================================
# Hand-off views of the compact level
# ============================================================================

# The view rules of release 1.0, on the compact layout and the parasitics and
# reports of its sign-off run, which is made first when it is missing.
# The APB and test pins stand under gaps 1 and 3 (specification, Section
# 13.6.4), at 24% to 27% and 73% to 75% of the width.
COMPACT_VIEW_ARGS = LAYOUT_DIR=$(COMPACT_LAYOUT) VIEW_SIGNOFF=$(COMPACT_SIGNOFF) \
                    LAYOUT_SETTINGS=$(COMPACT_SETTINGS) $(COMPACT_OLD) \
                    VIEW_PIN_SPANS="--pin-span apb 0.22 0.29 --pin-span scan 0.72 0.77"

$(COMPACT_SIGNOFF)/report.json: | $(COMPACT_LAYOUT)/final.gds
	signoff run $(COMPACT_CONFIG)

.PHONY: compact_views compact_view_record compact_view_plants

compact_views: compact_final $(COMPACT_SIGNOFF)/report.json
	$(MAKE) views $(COMPACT_VIEW_ARGS)

compact_view_record: compact_views
	$(MAKE) view_record $(COMPACT_VIEW_ARGS)

compact_view_plants: compact_view_record
	$(MAKE) view_plants $(COMPACT_VIEW_ARGS) VIEW_OLD="$(COMPACT_OLD)"
