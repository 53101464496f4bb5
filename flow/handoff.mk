# =============================================================================
# handoff.mk : chip integration views of both revisions
# =============================================================================

.PHONY: handoff anshan_pcl_abstract anshan_pcl_r2_abstract handoff_constraints \
        check-handoff-sdc check-handoff-sdc-fault

HANDOFF         := $(BUILD)/handoff
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss tt ff

# The commit and the state of the tree, as the shell finds them when a file is
# written.
HANDOFF_COMMIT = $$(git rev-parse HEAD), $$(if [ -z "$$(git status --porcelain)" ]; then echo clean; \
                 else echo with uncommitted changes; fi)

# The final stage writes these beside its database.
$(PART_BUILD)/16_final.v $(PART_BUILD)/16_final.spef: $(PART_BUILD)/16_final.odb
$(TOP_BUILD)/16_final.def $(TOP_BUILD)/16_final.v $(TOP_BUILD)/16_final.spef: $(TOP_BUILD)/16_final.odb

# =============================================================================
# Top level abstracts
# =============================================================================
# Built as the partition's are: one corner per session, from the constraints
# without their driving cells. The partitions are hard macros with the views
# of the same revision. Revision 2 has revision 1's routed top, which is read
# from its own copy of the DEF and SPEF.
TOP_VIEW_SDC    := sdc/$(notdir $(TOP_SDC))
TOP_VIEW_INPUTS := $(TOP_FLOW)/abstract_lef.tcl $(TOP_FLOW)/abstract_timing.tcl \
                   $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/settings.tcl $(FLOW_COMMON)/platform.tcl \
                   $(FLOW_COMMON)/dont_use.tcl $(FLOW_COMMON)/setup.tcl $(FLOW_COMMON)/derates.tcl \
                   $(TOP_SDC_ALL)

# Usage: $(call top_abstract,FOLDER,FINAL,PARTITION_ABSTRACT)
define top_abstract
$(1)/views.stamp: $(2).def $(2).spef $(3)/$(PART).lef $(foreach corner,ss tt ff,$(3)/$(PART)_$(corner).lib) FORCE
	$$(call content_stamp,$(2).def $(2).spef $(3)/$(PART).lef $(foreach corner,ss tt ff,$(3)/$(PART)_$(corner).lib) \
	    $(TOP_VIEW_INPUTS),$(TOOL_VERSIONS))

$(1)/$(TOP_VIEW_SDC): $(1)/views.stamp
	@mkdir -p $$(@D)
	@for file in $(TOP_SDC_ALL); do \
	     sed '/set_driving_cell/d' $$$$file > $$(@D)/$$$$(basename $$$$file); done

$(1)/$(TOP).lef: $(1)/views.stamp
	$$(call run_layout,$(TOP_FLOW)/abstract_lef.tcl,abstract_lef,CORNERS=ss PART_LEF=$(3)/$(PART).lef \
	    ABSTRACT_DEF=$(2).def ABSTRACT=$(1))

$(1)/$(TOP)_%.lib: $(1)/views.stamp $(1)/$(TOP_VIEW_SDC)
	$$(call run_layout,$(TOP_FLOW)/abstract_timing.tcl,abstract_$$*,CORNERS=$$* PART_LEF=$(3)/$(PART).lef \
	    PART_LIB_SS=$(3)/$(PART)_ss.lib PART_LIB_TT=$(3)/$(PART)_tt.lib PART_LIB_FF=$(3)/$(PART)_ff.lib \
	    ABSTRACT_DEF=$(2).def ABSTRACT_SPEF=$(2).spef ABSTRACT=$(1) SDC=$(1)/$(TOP_VIEW_SDC))
endef

TOP_ABSTRACT    := $(TOP_BUILD)/abstract
TOP_VIEWS       := $(TOP_ABSTRACT)/$(TOP).lef $(foreach corner,ss tt ff,$(TOP_ABSTRACT)/$(TOP)_$(corner).lib)
R2_TOP_ABSTRACT := $(R2_TOP_BUILD)/abstract
R2_TOP_VIEWS    := $(R2_TOP_ABSTRACT)/$(TOP).lef $(foreach corner,ss tt ff,$(R2_TOP_ABSTRACT)/$(TOP)_$(corner).lib)

$(eval $(call top_abstract,$(TOP_ABSTRACT),$(TOP_BUILD)/16_final,$(PART_ABSTRACT)))
$(eval $(call top_abstract,$(R2_TOP_ABSTRACT),$(R2_TOP_BUILD)/16_final,$(R2_ABSTRACT)))

anshan_pcl_abstract: $(TOP_VIEWS)
anshan_pcl_r2_abstract: $(R2_TOP_VIEWS)

# =============================================================================
# Stand-alone constraints
# =============================================================================
# The project's constraints measure the port budgets from a register inside
# the level. The hand-off files are written from the final netlist and SPEF of
# each level, one file for each mode and corner, with those budgets as plain
# numbers against the clock at the port.
HANDOFF_SDC_INPUTS := $(TOP_FLOW)/handoff_setup.tcl $(TOP_FLOW)/handoff_sdc.tcl $(TOP_FLOW)/setup.tcl \
                      $(FLOW_COMMON)/platform.tcl $(FLOW_COMMON)/dont_use.tcl $(FLOW_COMMON)/setup.tcl \
                      /opt/signoff/sdc.tcl

# Each level and revision: its name in the hand-off, its design, the folder of
# its final stage, the partition views that the top reads, and its own views.
# Usage: $(call handoff_level,NAME,LEVEL,FOLDER,PARTITION_ABSTRACT,VIEWS)
define handoff_level
HANDOFF_LEVELS += $(1)
HANDOFF_$(1)_LEVEL  := $(2)
HANDOFF_$(1)_FOLDER := $(3)
HANDOFF_$(1)_VIEWS  := $(5)
HANDOFF_$(1)_INPUTS := $(3)/16_final.v $(3)/16_final.spef $(wildcard constraints/$(2).*.sdc) \
                       $(if $(4),$(4)/$(PART).lef $(foreach corner,ss tt ff,$(4)/$(PART)_$(corner).lib))
HANDOFF_$(1)_ENV    := LEVEL=$(2) NETLIST=$(3)/16_final.v SPEF=$(3)/16_final.spef \
                       $(if $(4),PART_LEF=$(4)/$(PART).lef PART_LIB_SS=$(4)/$(PART)_ss.lib \
                           PART_LIB_TT=$(4)/$(PART)_tt.lib PART_LIB_FF=$(4)/$(PART)_ff.lib)
HANDOFF_$(1)_SDC    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                           $(3)/handoff/$(2).$(mode).$(corner).sdc))

$(3)/handoff/$(2).%.sdc: $$(HANDOFF_$(1)_INPUTS) $(HANDOFF_SDC_INPUTS)
	@mkdir -p $$(@D)/logs
	@echo "hand-off constraints: $(1) $$*"
	@if ! $$(HANDOFF_$(1)_ENV) CORNERS=$$(lastword $$(subst ., ,$$*)) \
	     SDC=constraints/$(2).$$(firstword $$(subst ., ,$$*)).sdc HANDOFF_SDC=$$@ \
	     SOURCE_COMMIT="$$(HANDOFF_COMMIT)" $$(LAYOUT) $(TOP_FLOW)/handoff_sdc.tcl \
	     > $$(@D)/logs/sdc_$$*.log 2>&1; then \
	     tail -20 $$(@D)/logs/sdc_$$*.log; rm -f $$@; exit 1; fi
endef

HANDOFF_LEVELS :=
$(eval $(call handoff_level,r1_pcl_search,$(PART),$(PART_BUILD),,$(PART_VIEWS)))
$(eval $(call handoff_level,r2_pcl_search,$(PART),$(R2_BUILD),,$(R2_VIEWS)))
$(eval $(call handoff_level,r1_anshan_pcl,$(TOP),$(TOP_BUILD),$(PART_ABSTRACT),$(TOP_VIEWS)))
$(eval $(call handoff_level,r2_anshan_pcl,$(TOP),$(R2_TOP_BUILD),$(R2_ABSTRACT),$(R2_TOP_VIEWS)))

handoff_constraints: $(foreach name,$(HANDOFF_LEVELS),$(HANDOFF_$(name)_SDC))

# =============================================================================
# Collection
# =============================================================================
# Each level and revision gets a folder of its own, with every file named
# after the design. The manifest lists every file with its checksum and the
# commit that the views were collected at.
HANDOFF_FILES := $(foreach name,$(HANDOFF_LEVELS),$(HANDOFF_$(name)_FOLDER)/16_final.gds \
                     $(HANDOFF_$(name)_FOLDER)/16_final.v $(HANDOFF_$(name)_FOLDER)/16_final.spef \
                     $(HANDOFF_$(name)_VIEWS) $(HANDOFF_$(name)_SDC))

# Usage: $(call handoff_copy,NAME)
handoff_copy = mkdir -p $(HANDOFF)/$(1) && \
    for kind in gds v spef; do \
        cp $(HANDOFF_$(1)_FOLDER)/16_final.$$kind $(HANDOFF)/$(1)/$(HANDOFF_$(1)_LEVEL).$$kind || exit 1; done && \
    cp $(HANDOFF_$(1)_VIEWS) $(HANDOFF_$(1)_SDC) $(HANDOFF)/$(1)/

handoff: $(HANDOFF_FILES)
	@rm -rf $(HANDOFF)
	@$(foreach name,$(HANDOFF_LEVELS),$(call handoff_copy,$(name)) &&) true
	@{ echo "# Anshan-PCL hand-off views"; \
	   echo "commit $$(git rev-parse HEAD)"; \
	   if [ -z "$$(git status --porcelain)" ]; then echo "tree   clean"; \
	   else echo "tree   with uncommitted changes"; fi; \
	   echo; \
	   echo "# Workload power of each level's last recorded whole sign-off run (runs/signoff.csv);"; \
	   echo "# the IR drop of each level by rail is in the integration notes, section 7."; \
	   grep -q ',power_mw,' runs/signoff.csv || { echo "handoff: no power in runs/signoff.csv" >&2; exit 1; }; \
	   grep ',power_mw,' runs/signoff.csv | awk -F, '{ printf "power  %-14s %s mW\n", $$1, $$3 }'; \
	   echo; \
	   cd $(HANDOFF) && find . -type f | sed 's|^\./||' | sort | xargs sha256sum; } > $(BUILD)/handoff_manifest.txt
	@mv $(BUILD)/handoff_manifest.txt $(HANDOFF)/manifest.txt
	@echo "handoff: $(words $(HANDOFF_LEVELS)) folders and manifest.txt in $(HANDOFF)"

# =============================================================================
# Check of the stand-alone constraints
# =============================================================================
# The worst setup and hold slack of every port, timed on the final netlist
# and SPEF of each level with the project's constraints and with the hand-off
# file of the same mode and corner, must agree within the tolerance.
HANDOFF_CHECKS        := $(BUILD)/handoff_checks
HANDOFF_CHECK_CORNERS := ss ff
HANDOFF_TOLERANCE     := 1.0
HANDOFF_SLACK_INPUTS  := $(TOP_FLOW)/handoff_setup.tcl $(TOP_FLOW)/handoff_port_slack.tcl $(TOP_FLOW)/setup.tcl \
                         $(FLOW_COMMON)/platform.tcl $(FLOW_COMMON)/setup.tcl /opt/signoff/sdc.tcl

# Runs the port slack script with its log, and shows the log's end on failure.
# Usage: $(call port_slack,ENVIRONMENT,LOG)
port_slack = if ! $(1) $(LAYOUT) $(TOP_FLOW)/handoff_port_slack.tcl > $(2) 2>&1; then tail -20 $(2); exit 1; fi

# Usage: $(call handoff_check,NAME)
define handoff_check
$(HANDOFF_CHECKS)/$(1)/project.%.rpt: $$(HANDOFF_$(1)_INPUTS) $(HANDOFF_SLACK_INPUTS)
	@mkdir -p $$(@D)
	@echo "port slack: $(1) $$* with the project's constraints"
	@$$(call port_slack,$$(HANDOFF_$(1)_ENV) CORNERS=$$(lastword $$(subst ., ,$$*)) \
	     SDC=constraints/$(HANDOFF_$(1)_LEVEL).$$(firstword $$(subst ., ,$$*)).sdc REPORT=$$@,$$(basename $$@).log)

.PHONY: check-handoff-sdc-$(1)
check-handoff-sdc-$(1): $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
                            $(HANDOFF_CHECKS)/$(1)/project.$(mode).$(corner).rpt \
                            $(HANDOFF_$(1)_FOLDER)/handoff/$(HANDOFF_$(1)_LEVEL).$(mode).$(corner).sdc))
	@for run in $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(mode).$(corner))); do \
	     echo "port slack: $(1) $$$$run with the hand-off constraints"; \
	     $$(call port_slack,$$(HANDOFF_$(1)_ENV) CORNERS=$$$${run#*.} \
	         SDC=$(HANDOFF_$(1)_FOLDER)/handoff/$(HANDOFF_$(1)_LEVEL).$$$$run.sdc \
	         REPORT=$(HANDOFF_CHECKS)/$(1)/handoff.$$$$run.rpt REFERENCE=$(HANDOFF_CHECKS)/$(1)/project.$$$$run.rpt \
	         TOLERANCE=$(HANDOFF_TOLERANCE),$(HANDOFF_CHECKS)/$(1)/handoff.$$$$run.log); \
	     grep "^port slack: .* differ" $(HANDOFF_CHECKS)/$(1)/handoff.$$$$run.log; \
	 done
endef

$(foreach name,$(HANDOFF_LEVELS),$(eval $(call handoff_check,$(name))))

check-handoff-sdc: $(foreach name,$(HANDOFF_LEVELS),check-handoff-sdc-$(name))

# One key input budget of the top's functional file at SS is raised by 20 ps,
# which the comparison must report.
HANDOFF_FAULT      := $(HANDOFF_CHECKS)/fault
HANDOFF_FAULT_FROM := $(TOP_BUILD)/handoff/$(TOP).func.ss.sdc

check-handoff-sdc-fault: $(HANDOFF_FAULT_FROM) $(HANDOFF_CHECKS)/r1_anshan_pcl/project.func.ss.rpt
	@mkdir -p $(HANDOFF_FAULT)
	awk '/^set_input_delay .* -max .*\$$key_inputs/ { $$5 = sprintf("%.2f", $$5 + 20) } { print }' \
	    $(HANDOFF_FAULT_FROM) > $(HANDOFF_FAULT)/$(TOP).func.ss.sdc
	! cmp -s $(HANDOFF_FAULT_FROM) $(HANDOFF_FAULT)/$(TOP).func.ss.sdc
	! $(HANDOFF_r1_anshan_pcl_ENV) CORNERS=ss SDC=$(HANDOFF_FAULT)/$(TOP).func.ss.sdc \
	    REPORT=$(HANDOFF_FAULT)/handoff.func.ss.rpt REFERENCE=$(HANDOFF_CHECKS)/r1_anshan_pcl/project.func.ss.rpt \
	    TOLERANCE=$(HANDOFF_TOLERANCE) $(LAYOUT) $(TOP_FLOW)/handoff_port_slack.tcl > $(HANDOFF_FAULT)/compare.log 2>&1
	grep -q "^DIFFER  key_data" $(HANDOFF_FAULT)/compare.log
	grep -q "port slacks differ by more than $(HANDOFF_TOLERANCE) ps" $(HANDOFF_FAULT)/compare.log
	@echo "hand-off constraints: the comparison failed on a key budget raised by 20 ps"
