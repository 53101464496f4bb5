# =============================================================================
# gatesim.mk : simulator command line of the gate-level checks
# =============================================================================

# Netlists run from an unknown state with the kit's cell models and zero
# delay. The file list follows the command.
# Usage: $(call gate_simulate,HARNESS_TOP) FILE_LIST
GATESIM_SEED ?= 1
gate_simulate = $(SIMULATE) -nospecify --seed $(GATESIM_SEED) --top $(1) -f
