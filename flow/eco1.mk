# ----------------------------------------------------------------------------
# eco1.mk   Release 1.1 ECO on the routed database of release 1.0
# ----------------------------------------------------------------------------

ECO1_DIR     = $(BUILD)/eco1
ECO1_SRC     = $(ECO1_DIR)/src
ECO1_SYNTH   = $(ECO1_DIR)/synth
ECO1_LAYOUT  = $(ECO1_DIR)/layout
ECO1_CHECKS  = $(ECO1_DIR)/checks
ECO1_CONFIG  = signoff/$(TOP)_eco1.toml
ECO1_DESIGN  = eco/design.json
ECO1_SIGNOFF = $(BUILD)/signoff/$(TOP)_eco1

ECO1_RTL_FILES   := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_BENCH_FILES := $(addprefix $(ECO1_SRC)/,$(BENCH_FILES))
ECO1_NETLIST     = $(ECO1_SYNTH)/$(TOP).v

# Registers whose next state the RTL change reaches. Every register that the
# new netlist adds is found by the patch script.
ECO1_CHANGED = u_apb_regs.prdata* u_apb_regs.pslverr*

.PHONY: eco1_sources eco1_synth eco1_early eco1_bench eco1_final eco1_checks eco1_clock_report eco1_eq \
        eco1_floorplan_check eco1_clock_report_estimated eco1_clock_report_parasitics eco1_signoff eco1_except eco1_views eco1_view_record eco1_view_plants

# ============================================================================
# Patched RTL and testbench
# ============================================================================

# The RTL and the testbench of release 1.0 are copied and patched, so that
# the release itself is never edited. Each has its own stamp, so that a
# testbench change does not synthesize the RTL again.
$(ECO1_SRC)/rtl_applied: eco/rtl.patch $(RTL_FILES)
	rm -rf $(ECO1_SRC)/rtl
	mkdir -p $(ECO1_SRC)
	cp -r rtl $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward < eco/rtl.patch
	touch $@

$(ECO1_SRC)/tb_applied: eco/tb.patch $(BENCH_FILES)
	rm -rf $(ECO1_SRC)/tb
	mkdir -p $(ECO1_SRC)
	cp -r tb $(ECO1_SRC)/
	if [ -s eco/tb.patch ]; then patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward < eco/tb.patch; fi
	touch $@

$(ECO1_SRC)/applied: $(ECO1_SRC)/rtl_applied $(ECO1_SRC)/tb_applied
	touch $@

eco1_sources: $(ECO1_SRC)/applied

# ============================================================================
# Synthesis
# ============================================================================

$(ECO1_NETLIST): RTL_FILES = $(ECO1_RTL_FILES)
$(ECO1_NETLIST): SYNTHESIS_DIR = $(ECO1_SYNTH)
$(ECO1_NETLIST): $(ECO1_SRC)/rtl_applied constraints/func.sdc tools/synth.tcl tools/tools.mk
	mkdir -p $(ECO1_SYNTH)
	$(SYNTHESIZE) 2>&1 | tee $(ECO1_SYNTH)/synth.log

eco1_synth: $(ECO1_NETLIST)

eco1_bench: $(ECO1_SRC)/applied
	signoff run $(ECO1_CONFIG) --only lock,design,bench

eco1_early: $(ECO1_NETLIST)
	signoff run $(ECO1_CONFIG) --early $(ECO1_NETLIST)

# ============================================================================
# Layout stages
# ============================================================================

ECO1_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
           $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

$(ECO1_LAYOUT)/patch.tcl: flow/eco_patch.py $(SYNTHESIS_NETLIST) $(ECO1_NETLIST) $(LAYOUT_DIR)/final.v
	mkdir -p $(@D)
	python3 flow/eco_patch.py --old $(SYNTHESIS_NETLIST) --new $(ECO1_NETLIST) --routed $(LAYOUT_DIR)/final.v \
	    $(addprefix --lef ,$(ECO1_LEF)) $(addprefix --changed ,$(ECO1_CHANGED)) --out $@ \
	    > $(ECO1_LAYOUT)/patch.log 2>&1 || { cat $(ECO1_LAYOUT)/patch.log; exit 1; }
	cat $(ECO1_LAYOUT)/patch.log

ECO1_COMMON = flow/eco1_settings.tcl $(LAYOUT_COMMON) $(ROUTE_COMMON) $(LAYOUT_SDC)

$(ECO1_LAYOUT)/eco1_netlist.odb: flow/eco1_netlist.tcl $(ECO1_LAYOUT)/patch.tcl $(LAYOUT_DIR)/final.odb \
                                 $(LAYOUT_DIR)/scan_chains.rpt
$(ECO1_LAYOUT)/eco1_clock.odb:   flow/eco1_clock.tcl flow/clock_gate_drive.tcl $(ECO1_LAYOUT)/eco1_netlist.odb
$(ECO1_LAYOUT)/eco.odb:          flow/eco1_route.tcl $(ECO1_LAYOUT)/eco1_clock.odb

$(ECO1_LAYOUT)/eco1_%.odb: $(ECO1_COMMON)
	LAYOUT_DIR=$(ECO1_LAYOUT) $(PLACE_AND_ROUTE) flow/eco1_$*.tcl > $(ECO1_LAYOUT)/eco1_$*.log 2>&1 \
	    || { tail -n 30 $(ECO1_LAYOUT)/eco1_$*.log; exit 1; }

$(ECO1_LAYOUT)/eco.odb: $(ECO1_COMMON)
	LAYOUT_DIR=$(ECO1_LAYOUT) $(PLACE_AND_ROUTE) flow/eco1_route.tcl > $(ECO1_LAYOUT)/eco1_route.log 2>&1 \
	    || { tail -n 30 $(ECO1_LAYOUT)/eco1_route.log; exit 1; }

# Fill, checks and hand-off files are those of release 1.0.
$(ECO1_LAYOUT)/final.odb: flow/finish.tcl $(ECO1_LAYOUT)/eco.odb $(ECO1_COMMON)
	LAYOUT_DIR=$(ECO1_LAYOUT) $(PLACE_AND_ROUTE) flow/finish.tcl > $(ECO1_LAYOUT)/finish.log 2>&1 \
	    || { tail -n 30 $(ECO1_LAYOUT)/finish.log; exit 1; }

$(ECO1_LAYOUT)/final.def $(ECO1_LAYOUT)/final.v: $(ECO1_LAYOUT)/final.odb

$(ECO1_LAYOUT)/final.gds: $(ECO1_LAYOUT)/final.odb scripts/gds_merge.py
	$(KLAYOUT) -r scripts/gds_merge.py -rd def=$(ECO1_LAYOUT)/final.def -rd gds=$@ -rd top=$(TOP) \
	    > $(ECO1_LAYOUT)/gds.log 2>&1 || { tail -n 30 $(ECO1_LAYOUT)/gds.log; exit 1; }

eco1_final: $(ECO1_NETLIST) $(ECO1_LAYOUT)/final.gds

# ============================================================================
# Checks on the ECO layout
# ============================================================================

# The ECO layout's netlist against the patched RTL, guided by its synthesis,
# ahead of the sign-off run
eco1_eq: RTL_FILES = $(ECO1_RTL_FILES)
eco1_eq: SYNTHESIS_DIR = $(ECO1_SYNTH)
eco1_eq: EQUIVALENCE_NETLIST = $(ECO1_LAYOUT)/final.v
eco1_eq: EQUIVALENCE_DIR = $(ECO1_DIR)/equiv
eco1_eq: $(ECO1_LAYOUT)/final.v $(ECO1_NETLIST)
	$(EQUIVALENCE)

# The ECO's built files are marked old for the release 1.0 rules that the
# checks and views share, so that these never rebuild a layout stage in the
# ECO folder.
ECO1_OLD = $(addprefix -o $(ECO1_LAYOUT)/,final.odb final.def final.v final.gds final_ss.spef final_ff.spef)

# The project's checks, with the ECO's layout, chains, parasitics and RTL
eco1_checks:
	status=0; \
	for check in gray_bus_check four_state scan_shift; do \
	    $(MAKE) $$check $(ECO1_OLD) LAYOUT_DIR=$(ECO1_LAYOUT) CHECKS_DIR=$(ECO1_CHECKS) \
	        GRAY_BUS_SPEF_DIR=$(ECO1_SIGNOFF)/parasitics FOUR_STATE_DESIGN=$(ECO1_DESIGN) \
	        RTL_FILES="$(ECO1_RTL_FILES)" || status=1; \
	done; \
	$(MAKE) eco1_clock_report || status=1; \
	$(MAKE) eco1_floorplan_check || status=1; \
	exit $$status

# Insertion, latest sink and skew at ss and ff on estimated wires and on
# sign-off's parasitics, and clock pin slew at tt on sign-off's parasitics
ECO1_SIGNOFF_SPEF_ss = $(ECO1_SIGNOFF)/parasitics/ss_100C_1v60.spef
ECO1_SIGNOFF_SPEF_tt = $(ECO1_SIGNOFF)/parasitics/tt_025C_1v80.spef
ECO1_SIGNOFF_SPEF_ff = $(ECO1_SIGNOFF)/parasitics/ff_n40C_1v95.spef

eco1_clock_report: $(ECO1_LAYOUT)/final.odb
	status=0; \
	$(MAKE) eco1_clock_report_estimated $(ECO1_OLD) || status=1; \
	$(MAKE) eco1_clock_report_parasitics $(ECO1_OLD) || status=1; \
	exit $$status

# On estimated wires alone, both modes at ss and ff. It needs no sign-off
# run, so the planted late clock leaf of the ECO level's faults runs it.
eco1_clock_report_estimated: $(ECO1_LAYOUT)/final.odb
	status=0; \
	for corner in ss ff; do \
	    for mode in func shift; do \
	        CLOCK_STAGE=final CLOCK_MODE=$$mode CLOCK_CORNER=$$corner LAYOUT_DIR=$(ECO1_LAYOUT) \
	            $(PLACE_AND_ROUTE) scripts/clock_report.tcl \
	            > $(ECO1_LAYOUT)/clock_report_final_$${mode}_$$corner.log 2>&1 || status=1; \
	        echo "$$mode $$corner"; \
	        cat $(ECO1_LAYOUT)/clock_report_final_$${mode}_$$corner.rpt || status=1; \
	    done; \
	done; \
	exit $$status

# On the parasitics of the ECO level's whole run, at ss, tt and ff
eco1_clock_report_parasitics: $(ECO1_LAYOUT)/final.odb
	status=0; \
	for corner in ss tt ff; do \
	    spef=$(ECO1_SIGNOFF)/parasitics/$$(case $$corner in ss) echo ss_100C_1v60;; tt) echo tt_025C_1v80;; ff) echo ff_n40C_1v95;; esac).spef; \
	    CLOCK_STAGE=final CLOCK_MODE=func CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef LAYOUT_DIR=$(ECO1_LAYOUT) \
	        $(PLACE_AND_ROUTE) scripts/clock_report.tcl \
	        > $(ECO1_LAYOUT)/clock_report_final_func_$${corner}_spef.log 2>&1 || status=1; \
	    echo "func $$corner, sign-off parasitics"; \
	    cat $(ECO1_LAYOUT)/clock_report_final_func_$${corner}_spef.rpt || status=1; \
	done; \
	exit $$status

# The ECO layout against the floorplan and scan targets, with the scan swap
# of release 1.0 as the netlist that the outline was sized for
eco1_floorplan_check: $(ECO1_LAYOUT)/final.odb
	python3 scripts/check_floorplan.py --def $(ECO1_LAYOUT)/final.def \
	    --sized-def $(LAYOUT_DIR)/scan_swap.def --settings flow/settings.tcl

# ============================================================================
# Sign-off of the ECO level
# ============================================================================

eco1_signoff: eco1_final eco1_sources
	status=0; \
	signoff run $(ECO1_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco1_checks || status=1; \
	exit $$status

# ============================================================================
# Frozen-layout exceptions
# ============================================================================

# The committed exception file is written again from the ECO layout's cell
# reports. It is generated, and kept in signoff/ because the configuration
# includes it.
eco1_except: $(ECO1_LAYOUT)/eco1_clock.odb flow/eco1_except.py
	python3 flow/eco1_except.py --cells $(ECO1_LAYOUT)/eco1_cells.rpt \
	    --clock-cells $(ECO1_LAYOUT)/eco1_clock_cells.rpt --out signoff/$(TOP)_eco1_except.toml

# ============================================================================
# Hand-off views of the ECO level
# ============================================================================

# The view rules of release 1.0, on the ECO layout and the parasitics and
# reports of its sign-off run. The ECO's built files are marked old, so that
# the views never rebuild a stage.
ECO1_VIEW_ARGS = LAYOUT_DIR=$(ECO1_LAYOUT) VIEW_SIGNOFF=$(ECO1_SIGNOFF) $(ECO1_OLD)

eco1_views: eco1_final eco1_sources
	$(MAKE) views $(ECO1_VIEW_ARGS)

eco1_view_record: eco1_views
	$(MAKE) view_record $(ECO1_VIEW_ARGS)

eco1_view_plants: eco1_view_record
	$(MAKE) view_plants $(ECO1_VIEW_ARGS) VIEW_OLD="$(ECO1_OLD)"
