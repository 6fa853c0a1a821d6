# ----------------------------------------------------------------------------
# route.mk   Layout stages from clock tree to GDS
# ----------------------------------------------------------------------------

ROUTE_STAGES = cts route_global route_detail eco finish
ROUTE_COMMON = flow/route_common.tcl constraints/shift.sdc

KLAYOUT = klayout -zz

.PHONY: $(ROUTE_STAGES) gds final views view_record view_plant_hold view_plant_ocv view_plant_pin view_plant_label \
        view_plants stage_reports clock_report_cts pictures

# ============================================================================
# Stages
# ============================================================================

# The ECO runs on every routed database and changes nothing where timing
# is met, so the finished layout is always the one after it.
$(LAYOUT_DIR)/cts.odb:          flow/cts.tcl          $(LAYOUT_DIR)/place_detail.odb $(ROUTE_COMMON) \
                                flow/clock_common.tcl flow/core_clock.tcl
$(LAYOUT_DIR)/route_global.odb: flow/route_global.tcl $(LAYOUT_DIR)/cts.odb          $(ROUTE_COMMON)
$(LAYOUT_DIR)/route_detail.odb: flow/route_detail.tcl $(LAYOUT_DIR)/route_global.odb $(ROUTE_COMMON)
$(LAYOUT_DIR)/eco.odb:          flow/eco.tcl          $(LAYOUT_DIR)/route_detail.odb $(ROUTE_COMMON) \
                                flow/clock_common.tcl flow/clock_gate_drive.tcl tools/crosstalk_hook.tcl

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
# both modes' constraints, gathered in one folder. Each Liberty model and
# each mode's constraints are written in a session of their own.
# A level's views and record lie beside its layout folder (build/views and
# build/view_record for build/layout), so that another level needs only its
# own LAYOUT_DIR and VIEW_SIGNOFF, the folder of the sign-off run that
# judged its layout.
VIEW_LEVEL   = $(patsubst %/,%,$(dir $(patsubst %/,%,$(LAYOUT_DIR))))
VIEW_DIR     = $(VIEW_LEVEL)/views
VIEW_SIGNOFF = $(BUILD)/signoff/$(TOP)
VIEW_FILES   = $(addprefix $(VIEW_DIR)/$(TOP),.gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef _func.sdc _shift.sdc)

# Sign-off's corner names and its extraction of each corner
VIEW_SIGNOFF_ss = ss_100C_1v60
VIEW_SIGNOFF_ff = ff_n40C_1v95
view_signoff_spef = $(VIEW_SIGNOFF)/parasitics/$(VIEW_SIGNOFF_$(1)).spef

# Settings of the layout tool's own for the model sessions
VIEW_MODEL_HOOK = tools/views_hook.tcl

view_session = mkdir -p $(VIEW_DIR); \
    VIEW_DIR=$(VIEW_DIR) LAYOUT_DIR=$(LAYOUT_DIR) $(1) \
        $(PLACE_AND_ROUTE) $(2) > $(VIEW_DIR)/$(3).log 2>&1 \
        || { tail -n 30 $(VIEW_DIR)/$(3).log; exit 1; }

VIEW_MODEL_INPUTS = flow/views.tcl $(VIEW_MODEL_HOOK) $(LAYOUT_DIR)/final.odb $(LAYOUT_SDC) $(LAYOUT_COMMON)

$(VIEW_DIR)/$(TOP)_ss.lib $(VIEW_DIR)/$(TOP).lef &: $(VIEW_MODEL_INPUTS) $(call view_signoff_spef,ss)
	$(call view_session,VIEW_CORNER=ss VIEW_SPEF=$(call view_signoff_spef,ss) \
	    VIEW_MODEL_HOOK=$(VIEW_MODEL_HOOK),flow/views.tcl,views_ss)

$(VIEW_DIR)/$(TOP)_ff.lib: $(VIEW_MODEL_INPUTS) $(call view_signoff_spef,ff)
	$(call view_session,VIEW_CORNER=ff VIEW_SPEF=$(call view_signoff_spef,ff) \
	    VIEW_MODEL_HOOK=$(VIEW_MODEL_HOOK),flow/views.tcl,views_ff)

$(VIEW_DIR)/$(TOP)_%.sdc: flow/view_sdc.tcl constraints/%.sdc $(LAYOUT_DIR)/final.odb $(LAYOUT_COMMON) \
                          $(call view_signoff_spef,ss)
	$(call view_session,VIEW_MODE=$* VIEW_SPEF=$(call view_signoff_spef,ss),flow/view_sdc.tcl,view_sdc_$*)

# The parasitics are sign-off's own files, copied unchanged.
$(VIEW_DIR)/$(TOP)_ss.spef: $(call view_signoff_spef,ss)
$(VIEW_DIR)/$(TOP)_ff.spef: $(call view_signoff_spef,ff)
$(VIEW_DIR)/$(TOP)_ss.spef $(VIEW_DIR)/$(TOP)_ff.spef:
	mkdir -p $(VIEW_DIR)
	cp $< $@

# A level's wrapper marks the layout's files old, so the copies also follow
# the sign-off run, whose parasitics are renewed with every layout.
$(VIEW_DIR)/$(TOP).v: $(LAYOUT_DIR)/final.v $(call view_signoff_spef,ss)
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(TOP).gds: $(LAYOUT_DIR)/final.gds $(call view_signoff_spef,ss)
	mkdir -p $(VIEW_DIR)
	cp $< $@

views: $(VIEW_FILES)
	ls -l $(VIEW_FILES)

# ============================================================================
# View record
# ============================================================================

# The views are timed in a fresh timer that reads them with the kit's
# Liberty alone, once with their own parasitics and once with the layout's
# own extraction, and the Liberty models are timed as a chip level would see
# them. The record compares these with the layout and with sign-off's
# reports.
VIEW_RECORD_DIR = $(VIEW_LEVEL)/view_record
# KLayout's Python module reads the GDS.
VIEW_PYTHON     = $(or $(PYTHON_EXE),python3)
# The open timer, because the layout flow's own timer took 0.21 ns less
# latency at the output budgets' -reference_pin than sign-off did at ss
VIEW_TIMER      = sta -no_splash -threads 4 -exit

VIEW_CELL_LIB_ss = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
VIEW_CELL_LIB_ff = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
VIEW_SRAM_LIB    = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

VIEW_RUNS = $(foreach mode,func shift,$(foreach corner,ss ff,$(mode)_$(corner)))
VIEW_RECORD_INPUTS = $(foreach run,$(VIEW_RUNS),$(VIEW_RECORD_DIR)/flat_$(run).txt $(VIEW_RECORD_DIR)/layout_$(run).txt) \
                     $(VIEW_RECORD_DIR)/model_ss.txt $(VIEW_RECORD_DIR)/model_ff.txt

run_mode   = $(word 1,$(subst _, ,$(1)))
run_corner = $(word 2,$(subst _, ,$(1)))

view_timer = mkdir -p $(VIEW_RECORD_DIR); \
    VIEW_DIR=$(VIEW_DIR) VIEW_REPORT=$(1) VIEW_SRAM_LIB=$(VIEW_SRAM_LIB) $(2) \
        $(VIEW_TIMER) $(3) > $(1:.txt=.log) 2>&1 \
        || { tail -n 20 $(1:.txt=.log); exit 1; }

$(VIEW_RECORD_DIR)/flat_%.txt: scripts/view_timing.tcl $(VIEW_FILES)
	$(call view_timer,$@,VIEW_MODE=$(call run_mode,$*) VIEW_CORNER=$(call run_corner,$*) \
	    VIEW_CELL_LIB=$(VIEW_CELL_LIB_$(call run_corner,$*)),scripts/view_timing.tcl)

$(VIEW_RECORD_DIR)/layout_%.txt: scripts/view_timing.tcl $(VIEW_FILES)
	$(call view_timer,$@,VIEW_MODE=$(call run_mode,$*) VIEW_CORNER=$(call run_corner,$*) \
	    VIEW_CELL_LIB=$(VIEW_CELL_LIB_$(call run_corner,$*)) \
	    VIEW_SPEF=$(LAYOUT_DIR)/final_$(call run_corner,$*).spef,scripts/view_timing.tcl)

$(VIEW_RECORD_DIR)/model_%.txt: scripts/view_model.tcl $(VIEW_FILES)
	$(call view_timer,$@,VIEW_CORNER=$* VIEW_CELL_LIB=$(VIEW_CELL_LIB_$*),scripts/view_model.tcl)

# A level with its own pin spans names them: --pin-span GROUP LOW HIGH
VIEW_PIN_SPANS =

view_record_args = $(VIEW_PIN_SPANS) --views $(VIEW_DIR) --def $(LAYOUT_DIR)/final.def \
    --signoff $(VIEW_SIGNOFF) --runs $(VIEW_RECORD_DIR)

view_record: $(VIEW_RECORD_INPUTS) $(LAYOUT_DIR)/final.def scripts/view_record.py
	$(VIEW_PYTHON) scripts/view_record.py $(view_record_args) --out $(VIEW_RECORD_DIR)/record.txt

# ============================================================================
# Planted faults
# ============================================================================

# Each target runs the record on one bad input and must fail: the hold arcs
# of one input moved in a copy of a Liberty model, which is then timed again,
# the model as the writer left it, with nominal delay arcs, one rectangle of
# a pin moved in a copy of the LEF, or the GDS labels of a pin renamed as
# they are read.
VIEW_PLANT_DIR     = $(VIEW_RECORD_DIR)/plant
VIEW_PLANT_CORNER  = ss
VIEW_PLANT_PORT    = lane_a0_data[57]
VIEW_PLANT_NS      = 0.050
VIEW_PLANT_PIN     = pix0_de
VIEW_PLANT_MOVE    = 0.005
VIEW_PLANT_LIB     = $(VIEW_PLANT_DIR)/$(TOP)_$(VIEW_PLANT_CORNER).lib
VIEW_PLANT_NOMINAL = $(VIEW_DIR)/work/$(TOP)_$(VIEW_PLANT_CORNER)_nominal.lib

view_plant_hold: $(VIEW_RECORD_INPUTS) $(LAYOUT_DIR)/final.def scripts/view_record.py
	mkdir -p $(VIEW_PLANT_DIR)
	$(VIEW_PYTHON) scripts/view_record.py --shift-hold '$(VIEW_PLANT_PORT)' $(VIEW_PLANT_NS) \
	    $(VIEW_DIR)/$(TOP)_$(VIEW_PLANT_CORNER).lib $(VIEW_PLANT_LIB)
	$(call view_timer,$(VIEW_PLANT_DIR)/model_$(VIEW_PLANT_CORNER).txt,VIEW_CORNER=$(VIEW_PLANT_CORNER) \
	    VIEW_CELL_LIB=$(VIEW_CELL_LIB_$(VIEW_PLANT_CORNER)) VIEW_MODEL_LIB=$(VIEW_PLANT_LIB),scripts/view_model.tcl)
	$(VIEW_PYTHON) scripts/view_record.py $(view_record_args) \
	    --model $(VIEW_PLANT_DIR)/model_$(VIEW_PLANT_CORNER).txt --out $(VIEW_PLANT_DIR)/hold.txt

view_plant_ocv: $(VIEW_RECORD_INPUTS) $(LAYOUT_DIR)/final.def scripts/view_record.py
	mkdir -p $(VIEW_PLANT_DIR)
	$(call view_timer,$(VIEW_PLANT_DIR)/model_nominal_$(VIEW_PLANT_CORNER).txt,VIEW_CORNER=$(VIEW_PLANT_CORNER) \
	    VIEW_CELL_LIB=$(VIEW_CELL_LIB_$(VIEW_PLANT_CORNER)) VIEW_MODEL_LIB=$(VIEW_PLANT_NOMINAL),scripts/view_model.tcl)
	$(VIEW_PYTHON) scripts/view_record.py $(view_record_args) \
	    --model $(VIEW_PLANT_DIR)/model_nominal_$(VIEW_PLANT_CORNER).txt --out $(VIEW_PLANT_DIR)/ocv.txt

view_plant_pin: $(VIEW_RECORD_INPUTS) $(LAYOUT_DIR)/final.def scripts/view_record.py
	mkdir -p $(VIEW_PLANT_DIR)
	$(VIEW_PYTHON) scripts/view_record.py $(view_record_args) \
	    --plant-pin '$(VIEW_PLANT_PIN)' --plant-move $(VIEW_PLANT_MOVE) --out $(VIEW_PLANT_DIR)/pin.txt

view_plant_label: $(VIEW_RECORD_INPUTS) $(LAYOUT_DIR)/final.def scripts/view_record.py
	mkdir -p $(VIEW_PLANT_DIR)
	$(VIEW_PYTHON) scripts/view_record.py $(view_record_args) \
	    --plant-label '$(VIEW_PLANT_PIN)' --out $(VIEW_PLANT_DIR)/label.txt

# Every planted fault must fail the record. make passes no -o marks to a
# run below it, so a level gives its own in VIEW_OLD.
VIEW_PLANTS = view_plant_hold view_plant_ocv view_plant_pin view_plant_label
VIEW_OLD    =

view_plants:
	status=0; \
	for plant in $(VIEW_PLANTS); do \
	    if $(MAKE) $$plant $(VIEW_OLD) > $(VIEW_RECORD_DIR)/$$plant.log 2>&1; then \
	        echo "$$plant: the record passed on its bad input"; status=1; \
	    else \
	        echo "$$plant: failed as planted: $$(grep -m 1 'FAULT:' $(VIEW_RECORD_DIR)/$$plant.log)"; \
	    fi; \
	done; \
	exit $$status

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
