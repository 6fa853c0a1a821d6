# ----------------------------------------------------------------------------
# tools.mk   Tool commands and options for the make flow
# ----------------------------------------------------------------------------

# ============================================================================
# Synthesis
# ============================================================================

SYNTHESIS_THREADS = 4

# Runs tools/synth.tcl on $(RTL_FILES) with the functional constraints, and
# leaves the netlist, its stages and reports in $(SYNTHESIS_DIR).
SYNTHESIZE = SYNTH_TOP=$(TOP) \
             SYNTH_RTL="$(RTL_FILES)" \
             SYNTH_SDC=constraints/func.sdc \
             SYNTH_OUT=$(SYNTHESIS_DIR) \
             SYNTH_THREADS=$(SYNTHESIS_THREADS) \
             EB_DEPTH=$(EB_DEPTH) \
             gatesyn --run-record $(SYNTHESIS_DIR)/run.json tools/synth.tcl

# ============================================================================
# Place and route
# ============================================================================

# A layout stage is one Tcl script, run to its end: $(PLACE_AND_ROUTE) flow/STAGE.tcl
PLACE_AND_ROUTE = laypnr -exit

# ============================================================================
# Simulation
# ============================================================================

# Four-state simulation: $(SIMULATE) FILES +test=NAME, with the kit's cell
# models in their functional form
SIMULATE = poppy sim --top $(BENCH_TOP) --seed 1 +define+FUNCTIONAL +define+UNIT_DELAY=

SIMULATION_THREADS = 4

# The project's own checks name a top and give a file list, with plusargs
# after it: $(call simulate_list,TOP) FILES.f +NAME=VALUE
simulate_list = poppy sim --seed 1 --threads $(SIMULATION_THREADS) --top $(1) -f

# Netlists run with the kit's cell models, whose specify paths and timing
# checks are left out.
simulate_gates = poppy sim -nospecify --seed 1 --threads $(SIMULATION_THREADS) --top $(1) -f

# ============================================================================
# Equivalence
# ============================================================================

EQUIVALENCE_THREADS = 4
EQUIVALENCE_WALL_S  = 3600

# Proves $(EQUIVALENCE_NETLIST), Verilog or DEF, equal to the RTL in
# $(EQUIVALENCE_DIR), guided by the synthesis stages.
EQUIVALENCE = EQUIV_TOP=$(TOP) \
              EQUIV_THREADS=$(EQUIVALENCE_THREADS) \
              EQUIV_WALL_S=$(EQUIVALENCE_WALL_S) \
              EB_DEPTH=$(EB_DEPTH) \
              tclsh tools/equiv.tcl $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR) $(SYNTHESIS_DIR)/stages $(RTL_FILES)

# ============================================================================
# Spare cell patch
# ============================================================================

# Maps a patch module onto the spare cells' functions alone:
# $(call map_patch,MODULE.v,BARRED.txt,OUT.v)
PATCH_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

map_patch = PATCH_LIB=$(PATCH_LIB) PATCH_RTL=$(1) PATCH_BARRED=$(2) PATCH_OUT=$(3) \
            gatesyn tools/patch_synth.tcl
