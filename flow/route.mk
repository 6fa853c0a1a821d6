# ----------------------------------------------------------------------------
# route.mk   Layout stages from clock tree to GDS
# ----------------------------------------------------------------------------

ROUTE_STAGES = cts route_global route_detail eco finish
ROUTE_COMMON = flow/route_common.tcl constraints/shift.sdc

KLAYOUT = klayout -zz

.PHONY: $(ROUTE_STAGES) gds final views stage_reports clock_report_cts pictures

# ============================================================================
# Stages
# ============================================================================

# The ECO runs on every routed database and changes nothing where timing
# is met, so the finished layout is always the one after it.
$(LAYOUT_DIR)/cts.odb:          flow/cts.tcl          $(LAYOUT_DIR)/place_detail.odb $(ROUTE_COMMON) \
                                flow/clock_common.tcl flow/core_clock.tcl
$(LAYOUT_DIR)/route_global.odb: flow/route_global.tcl $(LAYOUT_DIR)/cts.odb          $(ROUTE_COMMON)
$(LAYOUT_DIR)/route_detail.odb: flow/route_detail.tcl $(LAYOUT_DIR)/route_global.odb $(ROUTE_COMMON)
$(LAYOUT_DIR)/eco.odb:          flow/eco.tcl          $(LAYOUT_DIR)/route_detail.odb $(ROUTE_COMMON)

$(LAYOUT_DIR)/final.odb: flow/finish.tcl $(LAYOUT_DIR)/eco.odb $(ROUTE_COMMON) $(LAYOUT_COMMON) $(LAYOUT_SDC)
	LAYOUT_DIR=$(LAYOUT_DIR) \
	    $(PLACE_AND_ROUTE) flow/finish.tcl > $(LAYOUT_DIR)/finish.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_DIR)/finish.log; exit 1; }

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb

cts route_global route_detail eco: %: $(LAYOUT_DIR)/%.odb
finish: $(LAYOUT_DIR)/final.odb

# ============================================================================
# GDS
# ============================================================================

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb scripts/gds_merge.py
	$(KLAYOUT) -r scripts/gds_merge.py -rd def=$(LAYOUT_DIR)/final.def -rd gds=$@ -rd top=$(TOP) \
	    > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/gds.log; exit 1; }

gds: $(LAYOUT_DIR)/final.gds
final: gds

# ============================================================================
# Hand-off views
# ============================================================================

# GDS, LEF abstract, Liberty models at ss and ff, netlist, parasitics and
# both modes' constraints, gathered in one folder. Each Liberty model is
# written in a session of its own.
VIEW_DIR = $(BUILD)/views

$(VIEW_DIR)/$(TOP)_ss.lib $(VIEW_DIR)/$(TOP).lef: flow/views.tcl $(LAYOUT_DIR)/final.odb
	mkdir -p $(VIEW_DIR)
	VIEW_CORNER=ss VIEW_DIR=$(VIEW_DIR) LAYOUT_DIR=$(LAYOUT_DIR) \
	    $(PLACE_AND_ROUTE) flow/views.tcl > $(VIEW_DIR)/views_ss.log 2>&1 \
	    || { tail -n 30 $(VIEW_DIR)/views_ss.log; exit 1; }

$(VIEW_DIR)/$(TOP)_ff.lib: flow/views.tcl $(LAYOUT_DIR)/final.odb
	mkdir -p $(VIEW_DIR)
	VIEW_CORNER=ff VIEW_DIR=$(VIEW_DIR) LAYOUT_DIR=$(LAYOUT_DIR) \
	    $(PLACE_AND_ROUTE) flow/views.tcl > $(VIEW_DIR)/views_ff.log 2>&1 \
	    || { tail -n 30 $(VIEW_DIR)/views_ff.log; exit 1; }

views: $(VIEW_DIR)/$(TOP)_ss.lib $(VIEW_DIR)/$(TOP)_ff.lib $(VIEW_DIR)/$(TOP).lef $(LAYOUT_DIR)/final.gds
	cp $(LAYOUT_DIR)/final.gds $(VIEW_DIR)/$(TOP).gds
	cp $(LAYOUT_DIR)/final.v $(VIEW_DIR)/$(TOP).v
	cp $(LAYOUT_DIR)/final_ss.spef $(VIEW_DIR)/$(TOP)_ss.spef
	cp $(LAYOUT_DIR)/final_ff.spef $(VIEW_DIR)/$(TOP)_ff.spef
	cp constraints/func.sdc constraints/shift.sdc $(VIEW_DIR)/
	ls -l $(VIEW_DIR)

# ============================================================================
# Reports
# ============================================================================

# Each stage writes its own report of slack by clock and corner, with the
# overflow, router and antenna counts where it has them.
stage_reports:
	for stage in cts route_global route_detail eco final; do \
	    if [ -f $(LAYOUT_DIR)/$$stage.rpt ]; then echo "== $$stage"; cat $(LAYOUT_DIR)/$$stage.rpt; fi; \
	done

clock_report_cts: $(LAYOUT_DIR)/cts.odb
	status=0; \
	for corner in ss ff; do \
	    for mode in func shift; do \
	        CLOCK_STAGE=cts CLOCK_MODE=$$mode CLOCK_CORNER=$$corner LAYOUT_DIR=$(LAYOUT_DIR) \
	            $(PLACE_AND_ROUTE) scripts/clock_report.tcl \
	            > $(LAYOUT_DIR)/clock_report_cts_$${mode}_$$corner.log 2>&1 || status=1; \
	        echo "$$mode $$corner"; \
	        cat $(LAYOUT_DIR)/clock_report_cts_$${mode}_$$corner.rpt; \
	    done; \
	done; \
	exit $$status

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def scripts/layout_picture.py
	$(KLAYOUT) -r scripts/layout_picture.py -rd def=$< -rd png=$@ > $(LAYOUT_DIR)/$*_picture.log 2>&1

pictures: $(LAYOUT_DIR)/route_global.png $(LAYOUT_DIR)/final.png
