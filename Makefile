# =============================================================================
# Makefile : Anshan-PCL implementation flow
# =============================================================================

SHELL   := /bin/bash
THREADS ?= 4
BUILD   := build

export THREADS
export FLOW_COMMON := flow/common

include tools/tools.mk

.PHONY: all pcl_search pcl_search_synth pcl_search_floorplan pcl_search_place pcl_search_cts pcl_search_route \
        pcl_search_pictures pcl_search_abstract clean_pcl_search FORCE
.DEFAULT_GOAL := all

all: pcl_search

# =============================================================================
# Content stamps
# =============================================================================
# A stage depends on a stamp that holds the hash of its input files and
# settings. The stamp is rewritten only when that hash changes, so a fresh
# checkout (new file dates) reruns nothing whose content is unchanged.
# Usage: $(call content_stamp,FILES,WORDS)
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; \
	 else mv $@.next $@; echo "$(@F): inputs changed"; fi
endef

# Runs a layout script with its log and run time.
# Usage: $(call run_layout,SCRIPT,STAGE,ENVIRONMENT)
define run_layout
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "layout: $(2)"
	@start=$$(date +%s); \
	 if ! $(3) $(LAYOUT) $(1) > $(@D)/logs/$(2).log 2>&1; then \
	     tail -20 $(@D)/logs/$(2).log; exit 1; fi; \
	 echo "$(2) $$(( $$(date +%s) - start )) s" >> $(@D)/logs/times.txt
endef

FORCE:

.SECONDARY:

# =============================================================================
# Search partition
# =============================================================================
PART       := pcl_search
PART_BUILD := $(BUILD)/$(PART)
PART_FLOW  := flow/$(PART)

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# The partition's RTL files, package first, are those of its design file,
# which sign-off reads too. Synthesis depends on the list and the files, not
# on the bench entries of the design file.
PART_DESIGN   := designs/$(PART).json
PART_RTL      := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PART_DESIGN))
PART_RESETS   := core_srst_n
PART_SDC      := constraints/$(PART).func.sdc
PART_SDC_ALL  := $(PART_SDC) constraints/$(PART).common.sdc
PART_MACROS   := fakeram_256x128 fakeram7_128x64
PART_CORNERS  := ss

SYNTH_COMMON  := tools/synth.tcl $(FLOW_COMMON)/platform.tcl $(FLOW_COMMON)/dont_use.tcl
LAYOUT_COMMON := $(FLOW_COMMON)/platform.tcl $(FLOW_COMMON)/dont_use.tcl \
                 $(FLOW_COMMON)/setup.tcl $(FLOW_COMMON)/derates.tcl \
                 $(PART_FLOW)/settings.tcl $(PART_SDC_ALL)

PART_ENV = RESULTS=$(PART_BUILD) REPORTS=$(PART_BUILD)/reports \
           NETLIST=$(PART_BUILD)/1_synth.v SDC=$(PART_SDC)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
$(PART_BUILD)/1_synth.stamp: FORCE
	$(call content_stamp,$(PART_RTL) $(PART_SDC_ALL) $(SYNTH_COMMON),$(PART_RTL) $(PART_MACROS) $(PART_RESETS) $(TOOL_VERSIONS))

$(PART_BUILD)/1_synth.v: $(PART_BUILD)/1_synth.stamp
	@mkdir -p $(@D)/logs
	@echo "synthesis: $(PART)"
	@start=$$(date +%s); \
	 if ! SYNTH_TOP=$(PART) SYNTH_SOURCES="$(PART_RTL)" SYNTH_MACROS="$(PART_MACROS)" \
	     SYNTH_SDC=$(PART_SDC) SYNTH_RESETS="$(PART_RESETS)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports/synth \
	     SYNTH_STAGES=$(@D)/synth_stages $(SYNTHESIZE) > $(@D)/logs/1_synth.log 2>&1; then \
	     tail -20 $(@D)/logs/1_synth.log; exit 1; fi; \
	 echo "1_synth $$(( $$(date +%s) - start )) s" >> $(@D)/logs/times.txt

pcl_search_synth: $(PART_BUILD)/1_synth.v

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
# Each stage reads the database of the one before and saves NAME.odb and
# NAME.def in the build folder. Placement is timed at ss; the clock tree and
# routing stages load ff as well, for hold. The setup repair on the routed
# database loads ss alone, as sign-off times it.
# Usage: $(call layout_stage,NAME,SCRIPT,INPUT,OTHER_FILES,CORNERS)
define layout_stage
$(PART_BUILD)/$(1).stamp: $(3) FORCE
	$$(call content_stamp,$(3) $(2) $(4) $(LAYOUT_COMMON),$(THREADS) $(or $(5),$(PART_CORNERS)) $(PART_MACROS) $(TOOL_VERSIONS))

$(PART_BUILD)/$(1).odb: $(PART_BUILD)/$(1).stamp
	$$(call run_layout,$(2),$(1),$$(PART_ENV) CORNERS="$(or $(5),$(PART_CORNERS))")
endef

$(eval $(call layout_stage,2_floorplan,$(PART_FLOW)/floorplan.tcl,$(PART_BUILD)/1_synth.v))
$(eval $(call layout_stage,3_tapcell,$(PART_FLOW)/tapcell.tcl,$(PART_BUILD)/2_floorplan.odb))
$(eval $(call layout_stage,4_pdn,$(PART_FLOW)/pdn.tcl,$(PART_BUILD)/3_tapcell.odb))
$(eval $(call layout_stage,5_scan_swap,$(PART_FLOW)/scan_swap.tcl,$(PART_BUILD)/4_pdn.odb))
$(eval $(call layout_stage,6_place_first,$(PART_FLOW)/place_first.tcl,$(PART_BUILD)/5_scan_swap.odb))
$(eval $(call layout_stage,7_scan_stitch,$(PART_FLOW)/scan_stitch.tcl,$(PART_BUILD)/6_place_first.odb))
$(eval $(call layout_stage,8_global_place,$(PART_FLOW)/global_place.tcl,$(PART_BUILD)/7_scan_stitch.odb))
$(eval $(call layout_stage,9_repair,$(PART_FLOW)/repair.tcl,$(PART_BUILD)/8_global_place.odb))
$(eval $(call layout_stage,10_detail_place,$(PART_FLOW)/detail_place.tcl,$(PART_BUILD)/9_repair.odb,$(PART_FLOW)/report_paths.tcl))
$(eval $(call layout_stage,11_cts,$(PART_FLOW)/cts.tcl,$(PART_BUILD)/10_detail_place.odb,$(TOOL_HOOKS)/clock_tree.tcl $(TOOL_HOOKS)/hold_repair.tcl,ss ff))
$(eval $(call layout_stage,12_global_route,$(PART_FLOW)/global_route.tcl,$(PART_BUILD)/11_cts.odb,$(TOOL_HOOKS)/hold_repair.tcl,ss ff))
$(eval $(call layout_stage,13_detail_route,$(PART_FLOW)/detail_route.tcl,$(PART_BUILD)/12_global_route.odb,,ss ff))
$(eval $(call layout_stage,14_eco_setup,$(PART_FLOW)/eco_setup.tcl,$(PART_BUILD)/13_detail_route.odb,$(PART_BUILD)/13_detail_route.spef $(FLOW_COMMON)/eco.tcl $(TOOL_HOOKS)/hold_repair.tcl,ss))
$(eval $(call layout_stage,15_eco_hold,$(PART_FLOW)/eco_hold.tcl,$(PART_BUILD)/14_eco_setup.odb,$(PART_BUILD)/14_eco_setup.spef $(FLOW_COMMON)/eco.tcl $(TOOL_HOOKS)/hold_repair.tcl,ss ff))
$(eval $(call layout_stage,16_final,$(PART_FLOW)/final.tcl,$(PART_BUILD)/15_eco_hold.odb,,ss))

pcl_search_floorplan: $(PART_BUILD)/4_pdn.odb
pcl_search_place: $(PART_BUILD)/10_detail_place.odb
pcl_search_cts: $(PART_BUILD)/11_cts.odb
pcl_search_route: $(PART_BUILD)/13_detail_route.odb
pcl_search_eco: $(PART_BUILD)/15_eco_hold.odb
pcl_search_final: $(PART_BUILD)/16_final.odb $(PART_BUILD)/16_final.gds

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The routed DEF is streamed with the kit's layer map, each cell taking its
# layout from the kit's GDS. The SRAMs have no layout and stay empty cells.
PLATFORM      := $(FLOW_HOME)/platforms/asap7
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEF := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM        = $(LAYOUT_PYTHON) $(FLOW_COMMON)/stream.py --tech $(PLATFORM)/KLayout/asap7.lyt \
                $(foreach lef,$(KIT_TECH_LEF) $(KIT_CELL_LEF),--lef $(lef)) \
                $(foreach gds,$(KIT_CELL_GDS),--cells $(gds)) --empty fakeram

# The stream is stamped by content like the stages, so a new checkout does
# not write it again.
$(PART_BUILD)/16_final.gds.stamp: $(PART_BUILD)/16_final.odb FORCE
	$(call content_stamp,$(PART_BUILD)/16_final.def $(FLOW_COMMON)/stream.py,$(PART_MACROS))

$(PART_BUILD)/16_final.gds: $(PART_BUILD)/16_final.gds.stamp
	@echo "stream: $(PART)"
	@$(STREAM) --def $(PART_BUILD)/16_final.def --gds $@ --top $(PART) \
	     $(foreach macro,$(PART_MACROS),--lef $(PLATFORM)/lef/$(macro).lef) > $(PART_BUILD)/logs/stream.log 2>&1 \
	 || { tail -20 $(PART_BUILD)/logs/stream.log; rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
PART_PICTURES := $(PART_BUILD)/pictures/2_floorplan.png $(PART_BUILD)/pictures/10_detail_place.png \
                 $(PART_BUILD)/pictures/16_final.png

$(PART_BUILD)/pictures/%.png.stamp: $(PART_BUILD)/%.odb FORCE
	$(call content_stamp,$(PART_BUILD)/$*.def $(FLOW_COMMON)/picture.tcl $(FLOW_COMMON)/platform.tcl,$(PART_MACROS))

$(PART_BUILD)/pictures/%.png: $(PART_BUILD)/pictures/%.png.stamp
	@echo "picture: $*"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PART_BUILD)/$*.def PICTURE=$@ \
	 PICTURE_MACROS="$(PART_MACROS)" openroad -no_init -exit $(FLOW_COMMON)/picture.tcl \
	 > $(PART_BUILD)/logs/picture_$*.log 2>&1 || { tail -20 $(PART_BUILD)/logs/picture_$*.log; exit 1; }

pcl_search_pictures: $(PART_PICTURES)

# -----------------------------------------------------------------------------
# Abstracts for the top
# -----------------------------------------------------------------------------
# The timing views come from the constraints without their driving cells,
# because a driving cell on the clock port would enter every arc. One corner
# is loaded per session.
PART_ABSTRACT_FROM := 16_final
PART_ABSTRACT      := $(PART_BUILD)/abstract
PART_VIEW_SDC      := $(PART_ABSTRACT)/sdc/$(notdir $(PART_SDC))
PART_VIEWS         := $(PART_ABSTRACT)/$(PART).lef \
                      $(foreach corner,ss tt ff,$(PART_ABSTRACT)/$(PART)_$(corner).lib)
PART_ABSTRACT_ENV   = $(PART_ENV) CORNERS=$(PART_CORNERS) ABSTRACT_FROM=$(PART_ABSTRACT_FROM) \
                      ABSTRACT=$(PART_ABSTRACT)

$(PART_ABSTRACT)/views.stamp: $(PART_BUILD)/$(PART_ABSTRACT_FROM).odb FORCE
	$(call content_stamp,$(PART_BUILD)/$(PART_ABSTRACT_FROM).odb $(PART_FLOW)/abstract_lef.tcl \
	    $(PART_FLOW)/abstract_timing.tcl $(LAYOUT_COMMON),$(TOOL_VERSIONS))

$(PART_VIEW_SDC): $(PART_ABSTRACT)/views.stamp
	@mkdir -p $(@D)
	@for file in $(PART_SDC_ALL); do \
	     sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

$(PART_ABSTRACT)/$(PART).lef: $(PART_ABSTRACT)/views.stamp
	$(call run_layout,$(PART_FLOW)/abstract_lef.tcl,abstract_lef,$(PART_ABSTRACT_ENV))

$(PART_ABSTRACT)/$(PART)_%.lib: $(PART_ABSTRACT)/views.stamp $(PART_VIEW_SDC)
	$(call run_layout,$(PART_FLOW)/abstract_timing.tcl,abstract_$*,$(PART_ABSTRACT_ENV) \
	    CORNERS=$* SDC=$(PART_VIEW_SDC))

pcl_search_abstract: $(PART_VIEWS)

# -----------------------------------------------------------------------------
# Partition targets
# -----------------------------------------------------------------------------
pcl_search: pcl_search_final pcl_search_abstract pcl_search_pictures

clean_pcl_search:
	rm -rf $(PART_BUILD)

# =============================================================================
# Top level
# =============================================================================
-include flow/anshan_pcl/top.mk

# =============================================================================
# Checks and continuous integration
# =============================================================================
include checks/checks.mk

# =============================================================================
# Revision 2
# =============================================================================
include eco/r2.mk
include eco/r2_bench.mk
include eco/r2_top.mk

# =============================================================================
# Pictures for the documents
# =============================================================================
# doc/pictures holds reduced copies of the flow's pictures; this target
# remakes them.
.PHONY: doc_pictures
doc_pictures: $(PART_BUILD)/pictures/16_final.png $(TOP_BUILD)/pictures/16_final.png
	convert $(PART_BUILD)/pictures/16_final.png -resize 560x -colors 64 doc/pictures/pcl_search_routed.png
	convert $(TOP_BUILD)/pictures/16_final.png -resize 1100x -colors 64 doc/pictures/anshan_pcl_routed.png
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PART_BUILD)/16_final.def PICTURE=$(PART_BUILD)/pictures/floorplan.png \
	    PICTURE_MACROS="$(PART_MACROS)" PICTURE_LEFS= openroad -no_init -exit $(FLOW_COMMON)/floorplan_picture.tcl \
	    > $(PART_BUILD)/logs/picture_floorplan.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/16_final.def PICTURE=$(TOP_BUILD)/pictures/floorplan.png \
	    PICTURE_MACROS="$(TOP_MACROS)" PICTURE_LEFS=$(TOP_PART_LEF) openroad -no_init -exit \
	    $(FLOW_COMMON)/floorplan_picture.tcl > $(TOP_BUILD)/logs/picture_floorplan.log 2>&1
	convert $(PART_BUILD)/pictures/floorplan.png -resize 560x -colors 64 doc/pictures/pcl_search_floorplan.png
	convert $(TOP_BUILD)/pictures/floorplan.png -resize 1100x -colors 64 doc/pictures/anshan_pcl_floorplan.png

# =============================================================================
# Hand-off views
# =============================================================================
include flow/handoff.mk
