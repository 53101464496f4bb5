# =============================================================================
# top.mk : top level synthesis and layout stages
# =============================================================================

TOP       := anshan_pcl
TOP_BUILD := $(BUILD)/$(TOP)
TOP_FLOW  := flow/$(TOP)

.PHONY: anshan_pcl anshan_pcl_synth anshan_pcl_floorplan anshan_pcl_place anshan_pcl_cts anshan_pcl_route \
        anshan_pcl_final \
        anshan_pcl_pictures anshan_pcl_bumps clean_anshan_pcl

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# The partition enters as its abstract: LEF for the layout, one timing view a
# corner. Synthesis reads every RTL file of the top's design file, and the
# partition's view takes the place of its text.
TOP_DESIGN   := designs/$(TOP).json
TOP_RTL      := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))
TOP_SDC      := constraints/$(TOP).func.sdc
TOP_SDC_ALL  := $(TOP_SDC) constraints/$(TOP).common.sdc
TOP_MACROS   := fakeram7_2048x39
TOP_KEEP     := pcl_sync pcl_reset_sync pcl_core_reset
TOP_CORNERS  := ss

TOP_PART_LEF    ?= $(PART_ABSTRACT)/$(PART).lef
TOP_PART_LIB_SS ?= $(PART_ABSTRACT)/$(PART)_ss.lib
TOP_PART_LIB_TT ?= $(PART_ABSTRACT)/$(PART)_tt.lib
TOP_PART_LIB_FF ?= $(PART_ABSTRACT)/$(PART)_ff.lib
TOP_PART_VIEWS  := $(TOP_PART_LEF) $(TOP_PART_LIB_SS) $(TOP_PART_LIB_TT) $(TOP_PART_LIB_FF)

TOP_LAYOUT_COMMON := $(FLOW_COMMON)/platform.tcl $(FLOW_COMMON)/dont_use.tcl \
                     $(FLOW_COMMON)/setup.tcl $(FLOW_COMMON)/derates.tcl \
                     $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/settings.tcl \
                     $(TOP_SDC_ALL) $(TOP_PART_VIEWS)

TOP_ENV = RESULTS=$(TOP_BUILD) REPORTS=$(TOP_BUILD)/reports CORNERS=$(TOP_CORNERS) \
          NETLIST=$(TOP_BASE)/1_synth.v SDC=$(TOP_SDC) PART_LEF=$(TOP_PART_LEF) \
          PART_LIB_SS=$(TOP_PART_LIB_SS) PART_LIB_TT=$(TOP_PART_LIB_TT) \
          PART_LIB_FF=$(TOP_PART_LIB_FF)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The routed top was laid out from the RTL as it stood before the staging
# registers were held in fabric reset, and that change was made on the routed
# database (stage 15_1_eco_staging). The layout therefore starts from the
# synthesis of a copy of the RTL with eco/t11/rtl.patch applied. The synthesis
# of the RTL itself is the reference of the final netlist.
TOP_BASE       := $(TOP_BUILD)/base
TOP_BASE_PATCH := eco/t11/rtl.patch
TOP_BASE_RTL   := $(patsubst rtl/%,$(TOP_BASE)/rtl/%,$(TOP_RTL))

$(TOP_BASE)/rtl.stamp: FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_BASE_PATCH),)

$(TOP_BASE)/rtl/patched: $(TOP_BASE)/rtl.stamp
	@echo "patch: $(TOP_BASE_PATCH)"
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(TOP_RTL) $(@D)/
	@patch -p1 -d $(TOP_BASE) --no-backup-if-mismatch < $(TOP_BASE_PATCH) > $(TOP_BASE)/rtl_patch.log \
	 || { cat $(TOP_BASE)/rtl_patch.log; rm -rf $(@D); exit 1; }
	@touch $@

$(TOP_BASE_RTL): $(TOP_BASE)/rtl/patched

$(TOP_BUILD)/1_synth.stamp: $(TOP_PART_LIB_SS) FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC_ALL) $(SYNTH_COMMON) $(TOP_PART_LIB_SS),$(TOP_RTL) $(TOP_MACROS) $(TOP_KEEP) $(TOOL_VERSIONS))

$(TOP_BASE)/1_synth.stamp: $(TOP_BASE)/rtl/patched $(TOP_PART_LIB_SS) FORCE
	$(call content_stamp,$(TOP_BASE_RTL) $(TOP_SDC_ALL) $(SYNTH_COMMON) $(TOP_PART_LIB_SS),$(TOP_BASE_RTL) $(TOP_MACROS) $(TOP_KEEP) $(TOOL_VERSIONS))

$(TOP_BUILD)/1_synth.v: SYNTH_RTL := $(TOP_RTL)
$(TOP_BASE)/1_synth.v:  SYNTH_RTL := $(TOP_BASE_RTL)

$(TOP_BUILD)/1_synth.v $(TOP_BASE)/1_synth.v: %/1_synth.v: %/1_synth.stamp
	@mkdir -p $(@D)/logs
	@echo "synthesis: $(TOP) from $(firstword $(SYNTH_RTL))"
	@start=$$(date +%s); \
	 if ! SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(SYNTH_RTL)" SYNTH_MACROS="$(TOP_MACROS)" \
	     SYNTH_BLOCK_LIBS="$(TOP_PART_LIB_SS)" SYNTH_KEEP_MODULES="$(TOP_KEEP)" SYNTH_SDC=$(TOP_SDC) SYNTH_NETLIST=$@ \
	     SYNTH_REPORTS=$(@D)/reports/synth SYNTH_STAGES=$(@D)/synth_stages \
	     $(SYNTHESIZE) > $(@D)/logs/1_synth.log 2>&1; then \
	     tail -20 $(@D)/logs/1_synth.log; exit 1; fi; \
	 echo "1_synth $$(( $$(date +%s) - start )) s" >> $(@D)/logs/times.txt

anshan_pcl_synth: $(TOP_BUILD)/1_synth.v $(TOP_BASE)/1_synth.v

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
# Each stage reads the database of the one before and saves NAME.odb and
# NAME.def in the build folder.
# Placement is timed at ss; the clock tree and routing stages load ff as well,
# and the setup repair on the routed database ss alone.
# Usage: $(call top_stage,NAME,SCRIPT,INPUT,OTHER_FILES,CORNERS)
define top_stage
$(TOP_BUILD)/$(1).stamp: $(3) $(TOP_PART_VIEWS) FORCE
	$$(call content_stamp,$(3) $(2) $(4) $(TOP_LAYOUT_COMMON),$(THREADS) $(or $(5),$(TOP_CORNERS)) $(TOP_MACROS) $(TOOL_VERSIONS))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).stamp
	$$(call run_layout,$(2),$(1),$$(TOP_ENV) CORNERS="$(or $(5),$(TOP_CORNERS))")
endef

$(eval $(call top_stage,2_floorplan,$(TOP_FLOW)/floorplan.tcl,$(TOP_BASE)/1_synth.v))
$(eval $(call top_stage,3_tapcell,$(TOP_FLOW)/tapcell.tcl,$(TOP_BUILD)/2_floorplan.odb))
$(eval $(call top_stage,4_pdn,$(TOP_FLOW)/pdn.tcl,$(TOP_BUILD)/3_tapcell.odb))
$(eval $(call top_stage,5_scan_swap,$(TOP_FLOW)/scan_swap.tcl,$(TOP_BUILD)/4_pdn.odb))
$(eval $(call top_stage,6_place_first,$(TOP_FLOW)/place_first.tcl,$(TOP_BUILD)/5_scan_swap.odb))
$(eval $(call top_stage,7_scan_stitch,$(TOP_FLOW)/scan_stitch.tcl,$(TOP_BUILD)/6_place_first.odb))
$(eval $(call top_stage,8_global_place,$(TOP_FLOW)/global_place.tcl,$(TOP_BUILD)/7_scan_stitch.odb))
$(eval $(call top_stage,9_repair,$(TOP_FLOW)/repair.tcl,$(TOP_BUILD)/8_global_place.odb))
$(eval $(call top_stage,10_detail_place,$(TOP_FLOW)/detail_place.tcl,$(TOP_BUILD)/9_repair.odb,$(TOP_FLOW)/report_paths.tcl))

$(eval $(call top_stage,11_cts,$(TOP_FLOW)/cts.tcl,$(TOP_BUILD)/10_detail_place.odb,$(TOOL_HOOKS)/clock_tree.tcl $(TOOL_HOOKS)/hold_repair.tcl,ss ff))
$(eval $(call top_stage,12_global_route,$(TOP_FLOW)/global_route.tcl,$(TOP_BUILD)/11_cts.odb,$(TOOL_HOOKS)/hold_repair.tcl,ss ff))
$(eval $(call top_stage,13_detail_route,$(TOP_FLOW)/detail_route.tcl,$(TOP_BUILD)/12_global_route.odb,,ss ff))
$(eval $(call top_stage,14_eco_setup,$(TOP_FLOW)/eco_setup.tcl,$(TOP_BUILD)/13_detail_route.odb,$(TOP_BUILD)/13_detail_route.spef $(FLOW_COMMON)/eco.tcl $(TOOL_HOOKS)/hold_repair.tcl,ss))
$(eval $(call top_stage,15_eco_hold,$(TOP_FLOW)/eco_hold.tcl,$(TOP_BUILD)/14_eco_setup.odb,$(TOP_BUILD)/14_eco_setup.spef $(FLOW_COMMON)/eco.tcl $(TOOL_HOOKS)/hold_repair.tcl,ss ff))
$(eval $(call top_stage,15_1_eco_staging,$(TOP_FLOW)/eco_staging.tcl,$(TOP_BUILD)/15_eco_hold.odb,$(TOP_BUILD)/15_eco_hold.spef $(FLOW_COMMON)/eco.tcl,ss ff))
$(eval $(call top_stage,16_final,$(TOP_FLOW)/final.tcl,$(TOP_BUILD)/15_1_eco_staging.odb,,ss))

# The final layout comes with the synthesis of the RTL itself, with which
# sign-off and the proofs compare its netlist.
anshan_pcl_floorplan: $(TOP_BUILD)/4_pdn.odb
anshan_pcl_place: $(TOP_BUILD)/10_detail_place.odb
anshan_pcl_cts: $(TOP_BUILD)/11_cts.odb
anshan_pcl_route: $(TOP_BUILD)/13_detail_route.odb
anshan_pcl_final: $(TOP_BUILD)/16_final.odb $(TOP_BUILD)/16_final.gds $(TOP_BUILD)/1_synth.v

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The partitions take their layout from the partition's own GDS.
$(TOP_BUILD)/16_final.gds.stamp: $(TOP_BUILD)/16_final.odb $(PART_BUILD)/16_final.gds FORCE
	$(call content_stamp,$(TOP_BUILD)/16_final.def $(TOP_PART_LEF) $(PART_BUILD)/16_final.gds \
	    $(FLOW_COMMON)/stream.py,$(TOP_MACROS))

$(TOP_BUILD)/16_final.gds: $(TOP_BUILD)/16_final.gds.stamp
	@echo "stream: $(TOP)"
	@$(STREAM) --def $(TOP_BUILD)/16_final.def --gds $@ --top $(TOP) --lef $(TOP_PART_LEF) \
	     --cells $(PART_BUILD)/16_final.gds \
	     $(foreach macro,$(TOP_MACROS),--lef $(PLATFORM)/lef/$(macro).lef) > $(TOP_BUILD)/logs/stream.log 2>&1 \
	 || { tail -20 $(TOP_BUILD)/logs/stream.log; rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Bump feed points
# -----------------------------------------------------------------------------
# Sign-off takes the bump feed points from a committed copy of the list that
# the grid stage writes, so a fresh checkout is judged without a layout. The
# copy is renewed only on request.
TOP_BUMPS := signoff/$(TOP).bumps.toml

anshan_pcl_bumps: $(TOP_BUILD)/4_pdn.odb
	@cp $(TOP_BUILD)/reports/bump_sources.toml $(TOP_BUMPS)
	@echo "bumps: $(TOP_BUMPS) written"

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
# The picture reads the partition's LEF beside the kit's.
TOP_PICTURES := $(TOP_BUILD)/pictures/2_floorplan.png $(TOP_BUILD)/pictures/10_detail_place.png \
                $(TOP_BUILD)/pictures/16_final.png

$(TOP_BUILD)/pictures/%.stamp: $(TOP_BUILD)/%.odb FORCE
	$(call content_stamp,$(TOP_BUILD)/$*.def $(TOP_FLOW)/picture.tcl $(FLOW_COMMON)/platform.tcl $(TOP_PART_LEF),$(TOP_MACROS))

$(TOP_BUILD)/pictures/%.png: $(TOP_BUILD)/pictures/%.stamp
	@echo "picture: $(TOP) $*"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/$*.def PICTURE=$@ \
	 PICTURE_MACROS="$(TOP_MACROS)" PART_LEF=$(TOP_PART_LEF) \
	 openroad -no_init -exit $(TOP_FLOW)/picture.tcl \
	 > $(TOP_BUILD)/logs/picture_$*.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/picture_$*.log; exit 1; }

anshan_pcl_pictures: $(TOP_PICTURES)

# -----------------------------------------------------------------------------
# Top targets
# -----------------------------------------------------------------------------
anshan_pcl: anshan_pcl_final anshan_pcl_pictures

clean_anshan_pcl:
	rm -rf $(TOP_BUILD)
