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
	signoff run signoff/$(TOP)_r2.toml --out $(SIGNOFF_OUT)/$(TOP)_r2
