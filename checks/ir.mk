# =============================================================================
# ir.mk : top static IR drop with partition current spread
# =============================================================================

IR_BUILD    := $(BUILD)/ircheck
IR_FAULTS   := $(IR_BUILD)/faults
IR_KIT      := $(FLOW_HOME)/platforms/asap7
IR_LIMITS   := signoff/$(TOP).limits.toml
IR_PENDING  ?= signoff/pending

# The check reads the top's final database, the partition's LEF, the
# committed bump list and power summary as they stand; a missing one makes
# it fail.
IR_TOP_DB   ?= $(TOP_BUILD)/16_final.odb
IR_PART_LEF ?= $(TOP_PART_LEF)
IR_BUMPS    ?= $(TOP_BUMPS)
IR_POWER    ?= checks/ir_power.txt
IR_POWER_R2 ?= checks/ir_power_r2.txt

# About one tile per 11 um of partition width. A single tile is solved as
# well and reported as the lumped figure.
IR_TILES    ?= 26

# VDD and VSS are solved side by side, one thread each.
IR_THREADS  ?= 1
IR_TIME_S   ?= 840

.PHONY: check-ir-spread check-ir-faults ir-power-summary

check-ir-spread check-ir-faults: THREADS := $(IR_THREADS)

# Prepares the inputs in FOLDER and solves both nets there.
# Usage: $(call ir_solve,FOLDER,BUMPS)
define ir_solve
	@mkdir -p $(1)
	@rm -f $(1)/*.done $(1)/*.errors $(1)/*.voltage.csv
	python3 checks/ir_spread.py prepare --part-lef $(IR_PART_LEF) --tech-lef $(KIT_TECH_LEF) \
	    --rc-tcl $(IR_KIT)/setRC.tcl --rules $(IR_KIT)/rcx_patterns.rules --settings $(TOP_FLOW)/settings.tcl \
	    --bumps $(2) --power $(IR_POWER) --tiles $(IR_TILES) 1 --out $(1)
	@echo "layout: IR drop of VDD and VSS in $(1)"
	@for net in VDD VSS; do \
	     { $(TOP_ENV) CORNERS=tt IR_DATABASE=$(IR_TOP_DB) IR_NET=$$net IR_INPUTS=$(1)/inputs.tcl IR_OUT=$(1) \
	       timeout $(IR_TIME_S) $(LAYOUT) checks/ir_spread.tcl > $(1)/$$net.log 2>&1 \
	       || { echo "layout: $$net session failed"; tail -5 $(1)/$$net.log; }; } & \
	 done; wait
endef

IR_JUDGE = python3 checks/ir_spread.py judge --limits $(IR_LIMITS) --power $(IR_POWER) --spread $(IR_TILES) --lumped 1

check-ir-spread:
	$(call ir_solve,$(IR_BUILD)/spread,$(IR_BUMPS))
	$(IR_JUDGE) --dir $(IR_BUILD)/spread --pending $(IR_PENDING)

# Revision 2 keeps revision 1's routed top and the partition's pins; what
# differs is the partition's LEF of its own revision and the power of its
# own whole run, which its summary carries.
.PHONY: check-ir-spread-r2 ir-power-summary-r2
check-ir-spread-r2: THREADS := $(IR_THREADS)
check-ir-spread-r2: IR_PART_LEF = $(R2_ABSTRACT)/$(PART).lef
check-ir-spread-r2: IR_POWER = $(IR_POWER_R2)
check-ir-spread-r2:
	$(call ir_solve,$(IR_BUILD)/spread_r2,$(IR_BUMPS))
	$(IR_JUDGE) --dir $(IR_BUILD)/spread_r2 --pending $(IR_PENDING) --key $(TOP)_r2_ir_spread

# The same check fed from the bumps of the westmost 50 um alone must fail
# on its figures.
check-ir-faults:
	@mkdir -p $(IR_FAULTS)
	python3 checks/ir_spread.py west-bumps --bumps $(IR_BUMPS) --width 50 --out $(IR_FAULTS)/west_bumps.toml
	$(call ir_solve,$(IR_FAULTS),$(IR_FAULTS)/west_bumps.toml)
	! $(IR_JUDGE) --dir $(IR_FAULTS) --pending /dev/null > $(IR_FAULTS)/judge.log
	grep -qE "^FAIL    $(TOP)_ir_spread +VDD [0-9.]+%" $(IR_FAULTS)/judge.log
	@echo "ir: the check failed when fed from the west edge alone"

# -----------------------------------------------------------------------------
# Power summary
# -----------------------------------------------------------------------------
# Rewrites the committed summary from a whole sign-off run of both levels
# (the sign-off command's own folders, named for each configuration).
# IR_POWER_RUN names that run for the file's header, e.g. "S7 (layout T10)".
IR_SIGNOFF_TOP  ?= $(SIGNOFF_OUT)/$(TOP)
IR_SIGNOFF_PART ?= $(SIGNOFF_OUT)/$(PART)
IR_POWER_RUN    ?=

# Usage: $(call ir_summary,TOP_RUN,PART_RUN,PART_LEF,OUT,TARGET)
define ir_summary
	python3 checks/ir_spread.py summarize --top-run $(1) --part-run $(2) \
	    --part-lef $(3) --cell-lef $(KIT_CELL_LEF) $(PLATFORM)/lef/fakeram7_2048x39.lef --run "$(IR_POWER_RUN)" \
	    --target $(5) --out $(4)
endef

ir-power-summary:
	$(call ir_summary,$(IR_SIGNOFF_TOP),$(IR_SIGNOFF_PART),$(IR_PART_LEF),$(IR_POWER),$@)

ir-power-summary-r2:
	$(call ir_summary,$(SIGNOFF_OUT)/$(TOP)-r2,$(SIGNOFF_OUT)/$(PART)-r2,$(R2_ABSTRACT)/$(PART).lef,$(IR_POWER_R2),$@)

# -----------------------------------------------------------------------------
# Memory power
# -----------------------------------------------------------------------------
# Rewrites the specification's table of memory power (doc/macro_power.inc)
# from the four whole sign-off runs in the command's own folders. The runs'
# names go in the table, e.g. MACRO_POWER_RUNS="S20 S21 S22 S23" for the
# partition and the top of revision 1, then of revision 2.
MACRO_POWER_RUNS ?=
MACRO_POWER_DIRS  = $(SIGNOFF_OUT)/$(PART) $(SIGNOFF_OUT)/$(TOP) $(SIGNOFF_OUT)/$(PART)-r2 $(SIGNOFF_OUT)/$(TOP)-r2
MACRO_POWER_LEVELS = $(PART) $(TOP) $(PART)-r2 $(TOP)-r2

.PHONY: macro-power-summary
macro-power-summary:
	@test $(words $(MACRO_POWER_RUNS)) -eq 4 || { echo "MACRO_POWER_RUNS must name the four runs"; exit 1; }
	python3 checks/macro_power.py \
	    $(foreach index,1 2 3 4,--run $(word $(index),$(MACRO_POWER_LEVELS)) $(word $(index),$(MACRO_POWER_RUNS)) \
	        $(word $(index),$(MACRO_POWER_DIRS))) --target $@ --out doc/macro_power.inc
