# ----------------------------------------------------------------------------
# Makefile   Build, check and sign-off of perak_dprx
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

TOP      = perak_dprx
EB_DEPTH = 10
BUILD    = build

SIGNOFF_CONFIG = signoff/$(TOP).toml

design_key = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES  := $(call design_key,d["files"])
BENCH_TOP   = $(call design_key,[d["bench"]["top"]])
BENCH_FILES = $(call design_key,d["bench"]["files"])

SYNTHESIS_DIR   = $(BUILD)/synth
EQUIVALENCE_DIR = $(BUILD)/equiv

# ============================================================================
# Tools and layout stages
# ============================================================================

include tools/tools.mk
-include flow/layout.mk
-include flow/route.mk
-include flow/eco1.mk
-include flow/compact.mk
-include flow/eco2.mk
-include flow/rel3.mk
include scripts/checks.mk
include scripts/trees.mk

# The layout stages name the placed design that CI stops at, and the final
# routed one. These defaults hold until they do.
PLACED_DEF          ?= $(BUILD)/layout/scan_stitch.def
EQUIVALENCE_NETLIST ?= $(PLACED_DEF)
LAYOUT_FINAL        ?= final

# make alone builds the hand-off views of release 2.0, the compact level, and
# their record.
.DEFAULT_GOAL := all

all: compact_view_record

.PHONY: all synth eq early bench sim model mutant_proofs signoff clean FORCE

# ============================================================================
# Synthesis
# ============================================================================

SYNTHESIS_NETLIST = $(SYNTHESIS_DIR)/$(TOP).v

synth: $(SYNTHESIS_NETLIST)

# EB_DEPTH is kept in a file that changes only with its value, so that a new
# depth synthesizes again.
$(SYNTHESIS_DIR)/settings: FORCE
	mkdir -p $(@D)
	echo "EB_DEPTH=$(EB_DEPTH)" | cmp -s - $@ || echo "EB_DEPTH=$(EB_DEPTH)" > $@

$(SYNTHESIS_NETLIST): $(SYNTHESIS_DIR)/settings $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk
	$(SYNTHESIZE) 2>&1 | tee $(SYNTHESIS_DIR)/synth.log

# ============================================================================
# Checks
# ============================================================================

eq: $(EQUIVALENCE_NETLIST)
	$(EQUIVALENCE)

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

TEST = workload

# The RTL instantiates kit cells (clock mux and gate) and the SRAM, whose
# models come from the kit.
KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_MODELS  = $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
              $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

sim:
	mkdir -p $(BUILD)/sim
	$(SIMULATE) $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) +test=$(TEST) 2>&1 | tee $(BUILD)/sim/$(TEST).log

model:
	$(MAKE) -C model

# Unbounded proofs that surviving mutants change no output of their modules,
# outside CI (MUTANT_PROOFS=all adds the long ones)
MUTANT_PROOFS = quick

mutant_proofs:
	tests/mutants/run.sh $(MUTANT_PROOFS)

# ============================================================================
# Sign-off
# ============================================================================

# Every level laid out from synthesis (release 1.0, release 2.0 in the
# compact outline and release 3.1), then each level's whole run and the
# project's own checks on its layout. The ECO of release 1.1 and the
# metal-only change of release 2.1 are left out (README, Release). It stays
# outside CI. Each part runs even when an earlier one fails, so that one run
# lists every miss.
# SIGNOFF_ARGS passes options to the runs, such as --record.
SIGNOFF_ARGS =

signoff: synth $(LAYOUT_FINAL) eco1_sources compact_final rel3_final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) checks || status=1; \
	signoff run $(COMPACT_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) compact_checks || status=1; \
	signoff run $(REL3_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) rel3_checks || status=1; \
	$(MAKE) rel3_long_runs || status=1; \
	exit $$status

clean:
	rm -rf $(SYNTHESIS_DIR) $(EQUIVALENCE_DIR) $(BUILD)/layout $(BUILD)/sim $(BUILD)/signoff $(BUILD)/eco1 $(BUILD)/compact $(BUILD)/rel3
