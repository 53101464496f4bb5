# =============================================================================
# tools.mk : command lines of synthesis, layout, simulation and equivalence
# =============================================================================

# -----------------------------------------------------------------------------
# Programs
# -----------------------------------------------------------------------------
SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# Versions enter every stage's content stamp, so a new release rebuilds.
TOOL_VERSIONS := $(shell for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); \
                   do $$tool --version 2>/dev/null | head -1; done)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# Settings reach tools/synth.tcl through the environment: SYNTH_TOP,
# SYNTH_SOURCES (package first), SYNTH_MACROS, SYNTH_SDC, SYNTH_NETLIST,
# SYNTH_REPORTS, SYNTH_STAGES, THREADS and FLOW_COMMON, and optionally
# SYNTH_RESETS, SYNTH_BLOCK_LIBS (a block's Liberty makes its RTL a black box)
# and SYNTH_KEEP_MODULES (modules kept with their ports). The constraints may
# source the sign-off command's SDC procedures, which live outside the tree.
SYNTH_SDC_DIR ?= /opt/signoff
SYNTHESIZE     = SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) $(SYNTH_TOOL) tools/synth.tcl

# Reference for equivalence: one flat word-level module of the RTL.
REFERENCE      = $(SYNTH_TOOL) ref

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# One session per stage, from an OpenROAD script; threads are pinned so that a
# stage gives the same database every time.
LAYOUT         = $(LAYOUT_TOOL) -no_splash -no_init -threads $(THREADS) -exit

# Options that only this layout tool takes, sourced by the flow's scripts.
export TOOL_HOOKS := tools/hooks

# -----------------------------------------------------------------------------
# Simulation and equivalence
# -----------------------------------------------------------------------------
SIMULATE       = $(SIM_TOOL) sim --threads $(THREADS)
VERILATE       = $(SIM_TOOL) verilate
EQUIVALENCE    = $(EQUIV_TOOL) --config
