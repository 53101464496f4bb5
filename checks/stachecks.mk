# =============================================================================
# stachecks.mk : clock tree reports and flat timing
# =============================================================================

STA_BUILD   := $(BUILD)/stachecks
STA_MODES         := func shift
STA_CORNERS       := ss ff
STA_CLOCK_CORNERS := ss tt ff

.PHONY: check-clock-tree check-flat-timing check-sta-faults

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# Each level is judged on its final netlist, SPEF and database. Earlier stages
# can be named on the command line, for example
#   make check-clock-tree STA_PART_DB=build/pcl_search/13_detail_route.odb
# and the netlist of any stage is written by the rule further down.
STA_PART_DB      ?= $(PART_BUILD)/16_final.odb
STA_PART_NETLIST ?= $(PART_BUILD)/16_final.v
STA_PART_SPEF    ?= $(PART_BUILD)/16_final.spef
STA_TOP_DB       ?= $(TOP_BUILD)/16_final.odb
STA_TOP_NETLIST  ?= $(TOP_BUILD)/16_final.v
STA_TOP_SPEF     ?= $(TOP_BUILD)/16_final.spef

# A top without a clock tree or SPEF is timed with ideal clocks and no top
# wires (STA_CLOCKS=ideal STA_TOP_SPEF=), and the check reports an estimate.
STA_CLOCKS ?= propagated

# No target in the specification bounds skew, so the limit must be given:
#   make check-clock-tree STA_MAX_SKEW_PS=60
STA_MAX_SKEW_PS ?=

STA_ENV = FLOW_COMMON=$(FLOW_COMMON) THREADS=$(THREADS)

# Runs one timing session with its log.
# Usage: $(call run_sta,SCRIPT,ENVIRONMENT)
define run_sta
	@mkdir -p $(@D)
	@echo "timing: $(@F)"
	@start=$$(date +%s); \
	 if ! $(STA_ENV) $(2) $(LAYOUT) $(1) > $(basename $@).log 2>&1; then \
	     tail -20 $(basename $@).log; exit 1; fi; \
	 echo "$(@F) $$(( $$(date +%s) - start )) s" >> $(@D)/times.txt
endef

# -----------------------------------------------------------------------------
# Netlists of earlier stages
# -----------------------------------------------------------------------------
# Fill, decap and tap cells carry no timing and are left out.
$(STA_BUILD)/netlists/write_netlist.tcl:
	@mkdir -p $(@D)
	@printf '%s\n' \
	    '# Written by checks/stachecks.mk' \
	    'source $$::env(FLOW_COMMON)/platform.tcl' \
	    'read_db $$::env(DATABASE)' \
	    'write_verilog -remove_cells [concat $$filler_cells $$tap_cell] $$::env(NETLIST)' > $@

$(STA_BUILD)/netlists/pcl_search.%.v: $(PART_BUILD)/%.odb $(STA_BUILD)/netlists/write_netlist.tcl
	$(call run_sta,$(STA_BUILD)/netlists/write_netlist.tcl,DATABASE=$< NETLIST=$@)

$(STA_BUILD)/netlists/anshan_pcl.%.v: $(TOP_BUILD)/%.odb $(STA_BUILD)/netlists/write_netlist.tcl
	$(call run_sta,$(STA_BUILD)/netlists/write_netlist.tcl,DATABASE=$< NETLIST=$@)

# -----------------------------------------------------------------------------
# Clock tree reports
# -----------------------------------------------------------------------------
# One session per level, mode and corner, because latencies of several
# corners in one session are not kept apart.
STA_pcl_search_DB   = $(STA_PART_DB)
STA_pcl_search_SPEF = $(STA_PART_SPEF)
STA_anshan_pcl_DB   = $(STA_TOP_DB)
STA_anshan_pcl_SPEF = $(STA_TOP_SPEF)

# Usage: $(call clock_report_rule,LEVEL,MODE,CORNER)
define clock_report_rule
$(STA_BUILD)/clock/$(1).$(2).$(3).rpt: $$(STA_$(1)_DB) flow/common/clock_report.tcl constraints/$(1).$(2).sdc \
        $(if $(filter anshan_pcl,$(1)),$(TOP_PART_VIEWS))
	$$(call run_sta,flow/common/clock_report.tcl,LEVEL=$(1) MODE=$(2) CORNERS=$(3) \
	    DATABASE=$$(STA_$(1)_DB) SPEF=$$(STA_$(1)_SPEF) SDC=constraints/$(1).$(2).sdc REPORT=$$@ \
	    PART_LIB_SS=$(TOP_PART_LIB_SS) PART_LIB_TT=$(TOP_PART_LIB_TT) PART_LIB_FF=$(TOP_PART_LIB_FF))
endef

$(foreach level,pcl_search anshan_pcl,$(foreach mode,$(STA_MODES),$(foreach corner,$(STA_CLOCK_CORNERS), \
    $(eval $(call clock_report_rule,$(level),$(mode),$(corner))))))

STA_CLOCK_REPORTS = $(foreach mode,$(STA_MODES),$(foreach corner,$(STA_CLOCK_CORNERS), \
                        $(STA_BUILD)/clock/$(1).$(mode).$(corner).rpt))

check-clock-tree: $(call STA_CLOCK_REPORTS,pcl_search) $(call STA_CLOCK_REPORTS,anshan_pcl)
	python3 checks/clock_tree.py --level pcl_search --max-skew-ps $(STA_MAX_SKEW_PS) \
	    $(addprefix --report ,$(call STA_CLOCK_REPORTS,pcl_search))
	python3 checks/clock_tree.py --level anshan_pcl --max-skew-ps $(STA_MAX_SKEW_PS) \
	    $(addprefix --report ,$(call STA_CLOCK_REPORTS,anshan_pcl))

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
# The flat view is compared with each level timed alone on the same netlists
# and parasitics: the partition by itself and the top with the partition's
# abstract.
STA_FLAT_ENV = CLOCKS=$(STA_CLOCKS) SDC_DIR=constraints \
               PART_NETLIST=$(STA_PART_NETLIST) PART_SPEF=$(STA_PART_SPEF) \
               TOP_NETLIST=$(STA_TOP_NETLIST) TOP_SPEF=$(STA_TOP_SPEF) PART_LEF=$(TOP_PART_LEF)
STA_FLAT_INPUTS = flow/common/flat_timing.tcl $(wildcard constraints/*.sdc) \
                  $(STA_PART_NETLIST) $(STA_PART_SPEF) $(STA_TOP_NETLIST) $(STA_TOP_SPEF)

STA_PART_LIB_ss = $(TOP_PART_LIB_SS)
STA_PART_LIB_ff = $(TOP_PART_LIB_FF)

# Usage: $(call flat_rule,VIEW,MODE,CORNER)
define flat_rule
$(STA_BUILD)/flat/$(1).$(2).$(3).rpt: $(STA_FLAT_INPUTS) $(if $(filter top,$(1)),$(TOP_PART_VIEWS))
	$$(call run_sta,flow/common/flat_timing.tcl,$$(STA_FLAT_ENV) VIEW=$(1) MODE=$(2) CORNERS=$(3) \
	    PART_LIB=$$(STA_PART_LIB_$(3)) REPORT=$$@)
endef

$(foreach view,flat partition top,$(foreach mode,$(STA_MODES),$(foreach corner,$(STA_CORNERS), \
    $(eval $(call flat_rule,$(view),$(mode),$(corner))))))

STA_FLAT_REPORTS = $(foreach mode,$(STA_MODES),$(foreach corner,$(STA_CORNERS),$(STA_BUILD)/flat/$(1).$(mode).$(corner).rpt))

check-flat-timing: $(foreach view,flat partition top,$(call STA_FLAT_REPORTS,$(view)))
	python3 checks/flat_timing.py $(addprefix --flat ,$(call STA_FLAT_REPORTS,flat)) \
	    $(addprefix --partition ,$(call STA_FLAT_REPORTS,partition)) \
	    $(addprefix --top ,$(call STA_FLAT_REPORTS,top))

# -----------------------------------------------------------------------------
# Each check fails on a bad input
# -----------------------------------------------------------------------------
# The clock check gets a partition report with one skew raised above the
# limit, and another cut short. The flat check gets a copy of the top's
# functional constraints with a 600 ps core period.
STA_FAULTS := $(FAULT_BUILD)/stachecks
STA_FAULT_SOURCE := $(STA_BUILD)/clock/pcl_search.func.ss.rpt

check-sta-faults: $(STA_FAULT_SOURCE) $(STA_BUILD)/flat/partition.func.ss.rpt $(STA_BUILD)/flat/top.func.ss.rpt
	@mkdir -p $(STA_FAULTS)/sdc
	sed -E 's/(sinks core_clk registers .* skew )[0-9.]+/\1999.00/' $(STA_FAULT_SOURCE) > $(STA_FAULTS)/high_skew.rpt
	! python3 checks/clock_tree.py --level pcl_search --max-skew-ps 100 --pending /dev/null \
	    --report $(STA_FAULTS)/high_skew.rpt > $(STA_FAULTS)/high_skew.log
	grep -q "^FAIL    pcl_search_clock_skew .*skew 999.0 ps" $(STA_FAULTS)/high_skew.log
	grep -v '^end$$' $(STA_FAULT_SOURCE) > $(STA_FAULTS)/cut_short.rpt
	! python3 checks/clock_tree.py --level pcl_search --max-skew-ps 100 --pending /dev/null \
	    --report $(STA_FAULTS)/cut_short.rpt > $(STA_FAULTS)/cut_short.log
	grep -q "^FAIL    pcl_search_clock_insertion .*cut short" $(STA_FAULTS)/cut_short.log
	sed 's/-name core_clk   -period  690/-name core_clk   -period  600/' constraints/anshan_pcl.func.sdc \
	    > $(STA_FAULTS)/sdc/anshan_pcl.func.sdc
	grep -q "period  600" $(STA_FAULTS)/sdc/anshan_pcl.func.sdc
	cp constraints/anshan_pcl.common.sdc $(STA_FAULTS)/sdc/
	$(STA_ENV) $(STA_FLAT_ENV) SDC_DIR=$(STA_FAULTS)/sdc VIEW=flat MODE=func CORNERS=ss \
	    REPORT=$(STA_FAULTS)/fast_clock.rpt $(LAYOUT) flow/common/flat_timing.tcl > $(STA_FAULTS)/fast_clock_session.log 2>&1
	! python3 checks/flat_timing.py --pending /dev/null --flat $(STA_FAULTS)/fast_clock.rpt \
	    --partition $(STA_BUILD)/flat/partition.func.ss.rpt --top $(STA_BUILD)/flat/top.func.ss.rpt \
	    > $(STA_FAULTS)/fast_clock.log
	grep -q "^FAIL    anshan_pcl_flat_timing .*func ss setup -" $(STA_FAULTS)/fast_clock.log
	@echo "clock tree and flat timing checks: each failed on its bad input"
