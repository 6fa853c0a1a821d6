# ----------------------------------------------------------------------------
# rel3.mk   Release 3.1, the mended function in the compact outline
# ----------------------------------------------------------------------------

REL3_DIR      = $(BUILD)/rel3
REL3_SRC      = $(REL3_DIR)/src
REL3_SYNTH    = $(REL3_DIR)/synth
REL3_LAYOUT   = $(REL3_DIR)/layout
REL3_CONFIG   = signoff/$(TOP)_rel3.toml
REL3_DESIGN   = eco/design3.json
REL3_SETTINGS = flow/rel3_settings.tcl
REL3_SIGNOFF  = $(BUILD)/signoff/$(TOP)_rel3

# The level's own file lists, which add a file to release 1.1's
REL3_RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REL3_DESIGN)"))["files"]))')
REL3_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REL3_DESIGN)"))["bench"]["files"]))')
REL3_NETLIST     = $(REL3_SYNTH)/$(TOP).v

.PHONY: rel3_sources rel3_synth rel3_bench rel3_sim rel3_long_runs rel3_review_runs

# ============================================================================
# Patched RTL and testbench
# ============================================================================

# Release 1.1's patched copies are copied again and patched, so that neither
# release 1.1's patches nor the frozen sources change. Release 3.0's patches
# come first and release 3.1's follow them.
$(REL3_SRC)/rtl_applied: eco/rtl3.patch eco/rtl31.patch $(ECO1_SRC)/rtl_applied
	rm -rf $(REL3_SRC)/rtl
	mkdir -p $(REL3_SRC)
	cp -r $(ECO1_SRC)/rtl $(REL3_SRC)/
	patch -d $(REL3_SRC) -p1 --no-backup-if-mismatch --forward < eco/rtl3.patch
	patch -d $(REL3_SRC) -p1 --no-backup-if-mismatch --forward < eco/rtl31.patch
	touch $@

$(REL3_SRC)/tb_applied: eco/tb3.patch eco/tb31.patch $(ECO1_SRC)/tb_applied
	rm -rf $(REL3_SRC)/tb
	mkdir -p $(REL3_SRC)
	cp -r $(ECO1_SRC)/tb $(REL3_SRC)/
	patch -d $(REL3_SRC) -p1 --no-backup-if-mismatch --forward < eco/tb3.patch
	patch -d $(REL3_SRC) -p1 --no-backup-if-mismatch --forward < eco/tb31.patch
	touch $@

$(REL3_SRC)/applied: $(REL3_SRC)/rtl_applied $(REL3_SRC)/tb_applied
	touch $@

rel3_sources: $(REL3_SRC)/applied

# ============================================================================
# Synthesis and function
# ============================================================================

$(REL3_NETLIST): RTL_FILES = $(REL3_RTL_FILES)
$(REL3_NETLIST): SYNTHESIS_DIR = $(REL3_SYNTH)
$(REL3_NETLIST): $(REL3_SRC)/rtl_applied constraints/func.sdc tools/synth.tcl tools/tools.mk
	mkdir -p $(REL3_SYNTH)
	$(SYNTHESIZE) 2>&1 | tee $(REL3_SYNTH)/synth.log

rel3_synth: $(REL3_NETLIST)

rel3_bench: $(REL3_SRC)/applied
	signoff run $(REL3_CONFIG) --only lock,design,bench --out $(REL3_SIGNOFF)_bench

# One bench run on the patched sources: make rel3_sim TEST=NAME
rel3_sim: $(REL3_SRC)/applied
	mkdir -p $(REL3_DIR)/sim
	$(SIMULATE) $(KIT_MODELS) $(REL3_RTL_FILES) $(REL3_BENCH_FILES) +test=$(TEST) 2>&1 | tee $(REL3_DIR)/sim/$(TEST).log

# The runs that need most of a frame, which the sign-off's bench leaves out
# because its gate-level and mutant runs repeat every run many times
REL3_LONG_RUNS = frame_wrap wander_late_leader trim_offset rejoin_line0 rejoin_blank rejoin_novideo

rel3_long_runs: $(REL3_SRC)/applied
	mkdir -p $(REL3_DIR)/sim
	status=0; \
	for run in $(REL3_LONG_RUNS); do \
	    log=$(REL3_DIR)/sim/$$run.log; \
	    if $(SIMULATE) $(KIT_MODELS) $(REL3_RTL_FILES) $(REL3_BENCH_FILES) +test=$$run > $$log 2>&1 \
	            && grep -q "^BENCH PASS" $$log; then \
	        echo "$$run: pass"; \
	    else \
	        echo "$$run: FAIL"; tail -n 20 $$log; status=1; \
	    fi; \
	done; \
	exit $$status

# Cases of the design review of function version 1.3 (R30-2, 3, 7 and 8),
# on a further copy of the testbench. Each run is listed with its outcome on
# this release, pass or miss, and the target fails when a run's outcome
# differs from its listing, a listed miss that passes included.
REL3_REVIEW_DIR   = $(REL3_DIR)/review
REL3_REVIEW_BENCH = $(subst $(REL3_SRC)/tb/,$(REL3_REVIEW_DIR)/tb/,$(REL3_BENCH_FILES))
REL3_REVIEW_RUNS  = vbid_lost_crc:pass late_leader_first_frame:pass rejoin_far_behind:pass rejoin_line_skew:pass

$(REL3_REVIEW_DIR)/tb_applied: eco/tb3_review.patch $(REL3_SRC)/tb_applied
	rm -rf $(REL3_REVIEW_DIR)/tb
	mkdir -p $(REL3_REVIEW_DIR)
	cp -r $(REL3_SRC)/tb $(REL3_REVIEW_DIR)/
	patch -d $(REL3_REVIEW_DIR) -p1 --no-backup-if-mismatch --forward < eco/tb3_review.patch
	touch $@

rel3_review_runs: $(REL3_SRC)/applied $(REL3_REVIEW_DIR)/tb_applied
	mkdir -p $(REL3_REVIEW_DIR)/sim
	status=0; \
	for entry in $(REL3_REVIEW_RUNS); do \
	    run=$${entry%%:*}; listed=$${entry##*:}; \
	    log=$(REL3_REVIEW_DIR)/sim/$$run.log; \
	    if $(SIMULATE) $(KIT_MODELS) $(REL3_RTL_FILES) $(REL3_REVIEW_BENCH) +test=$$run > $$log 2>&1 \
	            && grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then \
	        outcome=pass; \
	    else \
	        outcome=miss; \
	    fi; \
	    if [ $$outcome = $$listed ]; then \
	        echo "$$run: $$outcome, as listed"; \
	    else \
	        echo "$$run: $$outcome, listed as $$listed"; status=1; \
	    fi; \
	    if [ $$outcome = miss ]; then grep -m 3 "BENCH FAIL\|Error\|error" $$log; fi; \
	done; \
	exit $$status

# ============================================================================
# Layout and checks
# ============================================================================

# The compact level's rules, run with release 3.0's sources, netlist,
# settings and folders: make rel3_final, rel3_eq, rel3_checks, rel3_views
# and the other compact_ targets under the rel3_ prefix.
REL3_ARGS = COMPACT_DIR=$(REL3_DIR) \
            COMPACT_SETTINGS=$(REL3_SETTINGS) \
            COMPACT_SETTINGS_FILES="flow/compact_settings.tcl $(REL3_SETTINGS)" \
            COMPACT_INPUTS="flow/compact_settings.tcl constraints/capture.sdc" \
            COMPACT_CONFIG=$(REL3_CONFIG) \
            COMPACT_SIGNOFF=$(REL3_SIGNOFF) \
            COMPACT_NETLIST=$(REL3_NETLIST) \
            COMPACT_SYNTH=$(REL3_SYNTH) \
            COMPACT_RTL_FILES="$(REL3_RTL_FILES)" \
            COMPACT_DESIGN=$(REL3_DESIGN)

REL3_TARGETS = $(filter-out final,$(COMPACT_STAGES)) final early eq picture checks tree_report \
               crosstalk_reading clock_report clock_report_estimated clock_report_parasitics \
               floorplan_check views view_record view_plants

.PHONY: $(addprefix rel3_,$(REL3_TARGETS))

# Make does not hand -o to a second make, so a caller names the built files
# that must not be made again in REL3_OLD, and the wrapper marks them old
# there: make rel3_clock_report_estimated REL3_OLD=build/rel3/layout/final.odb
REL3_OLD =

$(addprefix rel3_,$(REL3_TARGETS)): rel3_%: $(REL3_SRC)/applied
	$(MAKE) compact_$* $(REL3_ARGS) $(addprefix -o ,$(REL3_OLD))
