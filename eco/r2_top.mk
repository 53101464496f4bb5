# =============================================================================
# r2_top.mk : top level of revision 2
# =============================================================================

.PHONY: anshan_pcl_r2_final check-function-r2-top signoff-anshan_pcl_r2 clean_anshan_pcl_r2

R2_TOP_BUILD := $(BUILD)/anshan_pcl_r2

# =============================================================================
# Routed top
# =============================================================================
# Revision 2 changes only the inside of the partition, whose pins, outline
# and LEF stay as they were. The routed top of revision 1 is therefore taken
# unchanged, and only its GDS is streamed again around the new partition.
R2_TOP_FROM   := $(TOP_BUILD)/16_final
R2_TOP_COPIES := $(addprefix $(R2_TOP_BUILD)/16_final.,def v spef)

$(R2_TOP_BUILD)/16_final.stamp: $(R2_TOP_FROM).odb FORCE
	$(call content_stamp,$(R2_TOP_FROM).def $(R2_TOP_FROM).v $(R2_TOP_FROM).spef,)

$(R2_TOP_COPIES): $(R2_TOP_BUILD)/16_final.stamp
	@echo "copy: $(@F) of revision 1"
	@cp $(TOP_BUILD)/$(@F) $@.next && mv $@.next $@

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# As the top's own stream, with the partition's layout from revision 2.
R2_TOP_PART_LEF := $(R2_ABSTRACT)/$(PART).lef
R2_TOP_PART_GDS := $(R2_BUILD)/16_final.gds

$(R2_TOP_BUILD)/16_final.gds.stamp: $(R2_TOP_BUILD)/16_final.def $(R2_TOP_PART_LEF) $(R2_TOP_PART_GDS) FORCE
	$(call content_stamp,$(R2_TOP_BUILD)/16_final.def $(R2_TOP_PART_LEF) $(R2_TOP_PART_GDS) $(FLOW_COMMON)/stream.py,$(TOP_MACROS))

$(R2_TOP_BUILD)/16_final.gds: $(R2_TOP_BUILD)/16_final.gds.stamp
	@mkdir -p $(@D)/logs
	@echo "stream: $(TOP) revision 2"
	@$(STREAM) --def $(R2_TOP_BUILD)/16_final.def --gds $@ --top $(TOP) --lef $(R2_TOP_PART_LEF) \
	     --cells $(R2_TOP_PART_GDS) \
	     $(foreach macro,$(TOP_MACROS),--lef $(PLATFORM)/lef/$(macro).lef) > $(@D)/logs/stream.log 2>&1 \
	 || { tail -20 $(@D)/logs/stream.log; rm -f $@; exit 1; }

anshan_pcl_r2_final: $(R2_TOP_COPIES) $(R2_TOP_BUILD)/16_final.gds

clean_anshan_pcl_r2:
	rm -rf $(R2_TOP_BUILD)

# =============================================================================
# Sign-off
# =============================================================================
# The function checks run on the patched RTL and bench in CI. The whole run
# needs the partition's whole run of revision 2 first, which the top's
# levels check looks for.
check-function-r2-top: pcl_search_r2_rtl
	signoff run signoff/$(TOP)_r2.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/$(TOP)_r2.function

signoff-anshan_pcl_r2: signoff-pcl_search_r2 anshan_pcl_r2_final
	signoff run signoff/$(TOP)_r2.toml $(SIGNOFF_FLAGS)

# =============================================================================
# Flat timing
# =============================================================================
# Revision 1's flat check, with the revision-2 partition's netlist, SPEF and
# views inside the same routed top, in a build folder of its own.
R2_STA      := $(BUILD)/stachecks_r2
R2_FLAT_ENV  = CLOCKS=propagated SDC_DIR=constraints PART_NETLIST=$(R2_BUILD)/16_final.v \
               PART_SPEF=$(R2_BUILD)/16_final.spef TOP_NETLIST=$(R2_TOP_BUILD)/16_final.v \
               TOP_SPEF=$(R2_TOP_BUILD)/16_final.spef PART_LEF=$(R2_ABSTRACT)/$(PART).lef

# Usage: $(call r2_flat_rule,VIEW,MODE,CORNER)
define r2_flat_rule
$(R2_STA)/flat/$(1).$(2).$(3).rpt: flow/common/flat_timing.tcl $(wildcard constraints/*.sdc) $(R2_BUILD)/16_final.odb \
        $(R2_TOP_COPIES) $(R2_VIEWS)
	$$(call run_sta,flow/common/flat_timing.tcl,$$(R2_FLAT_ENV) VIEW=$(1) MODE=$(2) CORNERS=$(3) \
	    PART_LIB=$(R2_ABSTRACT)/$(PART)_$(3).lib REPORT=$$@)
endef

$(foreach view,flat partition top,$(foreach mode,$(STA_MODES),$(foreach corner,$(STA_CORNERS), \
    $(eval $(call r2_flat_rule,$(view),$(mode),$(corner))))))

R2_FLAT_REPORTS = $(foreach mode,$(STA_MODES),$(foreach corner,$(STA_CORNERS),$(R2_STA)/flat/$(1).$(mode).$(corner).rpt))

.PHONY: check-flat-timing-r2
check-flat-timing-r2: $(foreach view,flat partition top,$(call R2_FLAT_REPORTS,$(view)))
	python3 checks/flat_timing.py $(addprefix --flat ,$(call R2_FLAT_REPORTS,flat)) \
	    $(addprefix --partition ,$(call R2_FLAT_REPORTS,partition)) \
	    $(addprefix --top ,$(call R2_FLAT_REPORTS,top))
