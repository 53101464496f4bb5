# =============================================================================
# r2.mk : revision 2 of the search partition as an ECO
# =============================================================================

.PHONY: pcl_search_r2 pcl_search_r2_rtl pcl_search_r2_synth pcl_search_r2_final pcl_search_r2_abstract \
        check-equivalence-r2 check-equivalence-r2-fault check-route-r2 check-scan-r2 \
        clean_pcl_search_r2

R2_BUILD    := $(BUILD)/pcl_search_r2
R2_FLOW     := flow/pcl_search_r2
R2_PATCH    := eco/r2/rtl.patch
R2_TB_PATCH := eco/r2/tb.patch

# =============================================================================
# Patched RTL
# =============================================================================
# The frozen RTL is copied whole and the patch applied to the copy. The
# design file of revision 2 names the copies, in the partition's order, for
# synthesis and sign-off alike.
R2_DESIGN := designs/$(PART)_r2.json
R2_RTL    := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(R2_DESIGN))

$(R2_BUILD)/rtl.stamp: FORCE
	$(call content_stamp,$(wildcard rtl/*.sv) $(R2_PATCH),)

$(R2_BUILD)/rtl/patched: $(R2_BUILD)/rtl.stamp
	@echo "patch: $(R2_PATCH)"
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp rtl/*.sv $(@D)/
	@patch -p1 -d $(R2_BUILD) --no-backup-if-mismatch < $(R2_PATCH) > $(R2_BUILD)/rtl_patch.log \
	 || { cat $(R2_BUILD)/rtl_patch.log; rm -rf $(@D); exit 1; }
	@touch $@

$(R2_RTL): $(R2_BUILD)/rtl/patched

# The bench of revision 2 is the frozen bench with its own patch, which adds
# the spare-bit run.
$(R2_BUILD)/tb.stamp: FORCE
	$(call content_stamp,$(wildcard tb/*.sv tb/*.rst tb/models/*.sv) $(R2_TB_PATCH),)

$(R2_BUILD)/tb/patched: $(R2_BUILD)/tb.stamp
	@echo "patch: $(R2_TB_PATCH)"
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r tb/. $(@D)/
	@patch -p1 -d $(R2_BUILD) --no-backup-if-mismatch < $(R2_TB_PATCH) > $(R2_BUILD)/tb_patch.log \
	 || { cat $(R2_BUILD)/tb_patch.log; rm -rf $(@D); exit 1; }
	@touch $@

pcl_search_r2_rtl: $(R2_BUILD)/rtl/patched $(R2_BUILD)/tb/patched

# =============================================================================
# Synthesis
# =============================================================================
# The same script, constraints and settings as the partition's own
# synthesis. The netlist is the reference of the ECO netlist, not a layout
# input.
$(R2_BUILD)/1_synth.stamp: $(R2_BUILD)/rtl/patched FORCE
	$(call content_stamp,$(R2_RTL) $(PART_SDC_ALL) $(SYNTH_COMMON),$(R2_RTL) $(PART_MACROS) $(PART_RESETS) $(TOOL_VERSIONS))

$(R2_BUILD)/1_synth.v: $(R2_BUILD)/1_synth.stamp
	@mkdir -p $(@D)/logs
	@echo "synthesis: $(PART) revision 2"
	@start=$$(date +%s); \
	 if ! SYNTH_TOP=$(PART) SYNTH_SOURCES="$(R2_RTL)" SYNTH_MACROS="$(PART_MACROS)" \
	     SYNTH_SDC=$(PART_SDC) SYNTH_RESETS="$(PART_RESETS)" SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D)/reports/synth \
	     SYNTH_STAGES=$(@D)/synth_stages $(SYNTHESIZE) > $(@D)/logs/1_synth.log 2>&1; then \
	     tail -20 $(@D)/logs/1_synth.log; exit 1; fi; \
	 echo "1_synth $$(( $$(date +%s) - start )) s" >> $(@D)/logs/times.txt

pcl_search_r2_synth: $(R2_BUILD)/1_synth.v

# =============================================================================
# ECO on the routed partition
# =============================================================================
# The ECO reads the final database of revision 1 and its parasitics. Its
# stage loads both corners and judges hold, and the final stage times setup
# at SS alone and writes the netlist and SPEF, as in revision 1.
R2_START = $(PART_BUILD)/16_final
R2_ENV   = RESULTS=$(R2_BUILD) REPORTS=$(R2_BUILD)/reports SDC=$(PART_SDC)

$(R2_BUILD)/15_eco_spare.stamp: $(R2_START).odb FORCE
	$(call content_stamp,$(R2_START).odb $(R2_START).spef $(R2_FLOW)/eco.tcl $(FLOW_COMMON)/eco.tcl \
	    $(FLOW_COMMON)/scan_order.tcl $(LAYOUT_COMMON),$(THREADS) ss ff $(PART_MACROS) $(TOOL_VERSIONS))

$(R2_BUILD)/15_eco_spare.odb: $(R2_BUILD)/15_eco_spare.stamp
	$(call run_layout,$(R2_FLOW)/eco.tcl,15_eco_spare,$(R2_ENV) CORNERS="ss ff" \
	    ECO_START=$(R2_START).odb ECO_START_SPEF=$(R2_START).spef)

$(R2_BUILD)/16_final.stamp: $(R2_BUILD)/15_eco_spare.odb FORCE
	$(call content_stamp,$(R2_BUILD)/15_eco_spare.odb $(R2_FLOW)/final.tcl $(LAYOUT_COMMON),$(THREADS) ss \
	    $(PART_MACROS) $(TOOL_VERSIONS))

$(R2_BUILD)/16_final.odb: $(R2_BUILD)/16_final.stamp
	$(call run_layout,$(R2_FLOW)/final.tcl,16_final,$(R2_ENV) CORNERS=ss)

$(R2_BUILD)/16_final.def $(R2_BUILD)/16_final.v $(R2_BUILD)/16_final.spef: $(R2_BUILD)/16_final.odb

$(R2_BUILD)/16_final.gds.stamp: $(R2_BUILD)/16_final.odb FORCE
	$(call content_stamp,$(R2_BUILD)/16_final.def $(FLOW_COMMON)/stream.py,$(PART_MACROS))

$(R2_BUILD)/16_final.gds: $(R2_BUILD)/16_final.gds.stamp
	@echo "stream: $(PART) revision 2"
	@$(STREAM) --def $(R2_BUILD)/16_final.def --gds $@ --top $(PART) \
	     $(foreach macro,$(PART_MACROS),--lef $(PLATFORM)/lef/$(macro).lef) > $(R2_BUILD)/logs/stream.log 2>&1 \
	 || { tail -20 $(R2_BUILD)/logs/stream.log; rm -f $@; exit 1; }

pcl_search_r2_final: $(R2_BUILD)/16_final.odb $(R2_BUILD)/16_final.gds

# =============================================================================
# Abstracts for the top
# =============================================================================
# The partition's own scripts, one corner per session, on the ECO database.
R2_ABSTRACT     := $(R2_BUILD)/abstract
R2_VIEW_SDC     := $(R2_ABSTRACT)/sdc/$(notdir $(PART_SDC))
R2_VIEWS        := $(R2_ABSTRACT)/$(PART).lef $(foreach corner,ss tt ff,$(R2_ABSTRACT)/$(PART)_$(corner).lib)
R2_ABSTRACT_ENV  = RESULTS=$(R2_BUILD) REPORTS=$(R2_BUILD)/reports SDC=$(PART_SDC) CORNERS=$(PART_CORNERS) \
                   ABSTRACT_FROM=16_final ABSTRACT=$(R2_ABSTRACT)

$(R2_ABSTRACT)/views.stamp: $(R2_BUILD)/16_final.odb FORCE
	$(call content_stamp,$(R2_BUILD)/16_final.odb $(PART_FLOW)/abstract_lef.tcl \
	    $(PART_FLOW)/abstract_timing.tcl $(LAYOUT_COMMON),$(TOOL_VERSIONS))

$(R2_VIEW_SDC): $(R2_ABSTRACT)/views.stamp
	@mkdir -p $(@D)
	@for file in $(PART_SDC_ALL); do \
	     sed '/set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

$(R2_ABSTRACT)/$(PART).lef: $(R2_ABSTRACT)/views.stamp
	$(call run_layout,$(PART_FLOW)/abstract_lef.tcl,abstract_lef,$(R2_ABSTRACT_ENV))

$(R2_ABSTRACT)/$(PART)_%.lib: $(R2_ABSTRACT)/views.stamp $(R2_VIEW_SDC)
	$(call run_layout,$(PART_FLOW)/abstract_timing.tcl,abstract_$*,$(R2_ABSTRACT_ENV) \
	    CORNERS=$* SDC=$(R2_VIEW_SDC))

pcl_search_r2_abstract: $(R2_VIEWS)

# =============================================================================
# Equivalence
# =============================================================================
# The ECO netlist is proved against the patched RTL, register by register,
# with the synthesis stages of the patched RTL as hints. As for revision 1,
# scan enable is held low and the scan outputs are left out on both sides.
R2_EQUIV := $(R2_BUILD)/equivalence

# Usage: $(call r2_equivalence,WORK,NETLIST)
r2_equivalence = $(call equivalence_prove,$(1),$(PART),$(R2_RTL),$(EQUIV_PART_LIBS),,$(2), \
    core_clk,scan_out,scan_en=0,,$(R2_BUILD)/synth_stages)

check-equivalence-r2: $(R2_BUILD)/16_final.odb $(R2_BUILD)/1_synth.v
	$(call r2_equivalence,$(R2_EQUIV)/proof,$(R2_BUILD)/16_final.v)
	python3 checks/equivalence.py --level $(PART)_r2 --result $(R2_EQUIV)/proof/result.txt

# The final AND of lane 3's new match term becomes an OR of the same size.
# Every gate of the change feeds a register, and a register whose next state
# differs finds no partner in the proof, which then ends as no answer rather
# than not equal. Either outcome fails the verdict, and the target wants one.
R2_FAULT_GATE := eco_r2_lane3_match

check-equivalence-r2-fault: $(R2_BUILD)/16_final.odb $(R2_BUILD)/1_synth.v
	@mkdir -p $(R2_EQUIV)
	sed -E 's/^(\s*)AND2x2_ASAP7_75t_([RLS]+) ($(R2_FAULT_GATE) )/\1OR2x2_ASAP7_75t_\2 \3/' \
	    $(R2_BUILD)/16_final.v > $(R2_EQUIV)/changed_gate.v
	grep -Eq "^\s*OR2x2_ASAP7_75t_[RLS]+ $(R2_FAULT_GATE) " $(R2_EQUIV)/changed_gate.v
	$(call r2_equivalence,$(R2_EQUIV)/changed_gate,$(R2_EQUIV)/changed_gate.v)
	! python3 checks/equivalence.py --level $(PART)_r2 --result $(R2_EQUIV)/changed_gate/result.txt \
	    --pending /dev/null > $(R2_EQUIV)/changed_gate.log
	grep -Eq "^FAIL    $(PART)_r2_equivalence +(not equal|no answer)" $(R2_EQUIV)/changed_gate.log
	@echo "equivalence: the proof failed on the changed gate"

# =============================================================================
# Flow results
# =============================================================================
# The final stage, timed at SS alone, judges setup, and the ECO stage, with
# both corners loaded, judges hold. Router markers are those of the ECO's
# routing pass.
check-route-r2: $(R2_BUILD)/16_final.odb
	python3 checks/flow_report.py --level $(PART)_r2 --stage final --judge setup \
	    --timing $(R2_BUILD)/reports/final_timing.rpt --drc $(R2_BUILD)/reports/15_eco_spare_drc.rpt
	python3 checks/flow_report.py --level $(PART)_r2 --stage eco_spare --judge hold \
	    --timing $(R2_BUILD)/reports/15_eco_spare_timing.rpt

# =============================================================================
# Scan
# =============================================================================
# The chains of revision 1's checks, traced in the ECO's DEF and shifted
# through its netlist.
check-scan-r2: $(R2_BUILD)/16_final.odb
	python3 checks/scan_chains.py --level $(PART)_r2 --def $(R2_BUILD)/16_final.def --chains 16
	$(call part_scan_shift,$(R2_BUILD)/16_final.v,$(R2_BUILD)/scan_shift)

# =============================================================================
# Revision 2 targets
# =============================================================================
pcl_search_r2: pcl_search_r2_rtl pcl_search_r2_synth pcl_search_r2_final pcl_search_r2_abstract

clean_pcl_search_r2:
	rm -rf $(R2_BUILD)

# =============================================================================
# Sign-off
# =============================================================================
# The function checks run on the patched RTL and bench in CI; the whole run
# follows the partition's own, outside CI.
.PHONY: check-function-r2 signoff-pcl_search_r2

check-function-r2: pcl_search_r2_rtl
	signoff run signoff/$(PART)_r2.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/$(PART)_r2.function

# The run reads the patched RTL's synthesis as its files.synth, which the ECO
# itself does not need; the release run of make signoff from an empty build
# folder stopped here without it.
signoff-pcl_search_r2: pcl_search_r2 pcl_search_r2_synth signoff-pcl_search signoff-anshan_pcl
	signoff run signoff/$(PART)_r2.toml $(SIGNOFF_FLAGS)
