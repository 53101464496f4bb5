# =============================================================================
# equivalence.mk : last netlist of each level against its RTL
# =============================================================================

include tools/equivalence.mk

.PHONY: check-equivalence check-equivalence-part check-equivalence-top check-equivalence-faults \
        check-equivalence-base

# The last layout stage of each level writes its netlist. A run on other
# netlists sets EQUIV_STAGES empty.
EQUIV_BUILD        := $(BUILD)/equivalence
EQUIV_PART_NETLIST ?= $(PART_BUILD)/16_final.v
EQUIV_TOP_NETLIST  ?= $(TOP_BUILD)/16_final.v
EQUIV_PART_HINTS   ?= $(PART_BUILD)/synth_stages
EQUIV_TOP_HINTS    ?= $(TOP_BUILD)/synth_stages
EQUIV_STAGES       ?= pcl_search_final anshan_pcl_final

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
EQUIV_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
                     AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                     OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
                     SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
EQUIV_PART_LIBS := $(EQUIV_CELL_LIBS) $(foreach macro,$(PART_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_TOP_LIBS  := $(EQUIV_CELL_LIBS) $(foreach macro,$(TOP_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------
# Scan enable is held low so that every scan flop loads its data input. The
# scan outputs are left out on both sides because the RTL ties them low.
# Usage: $(call part_equivalence,WORK,NETLIST)
part_equivalence = $(call equivalence_prove,$(1),$(PART),$(PART_RTL),$(EQUIV_PART_LIBS),,$(2), \
    core_clk,scan_out,scan_en=0,,$(EQUIV_PART_HINTS))

check-equivalence-part: $(filter pcl_search_final,$(EQUIV_STAGES))
	$(call part_equivalence,$(EQUIV_BUILD)/$(PART),$(EQUIV_PART_NETLIST))
	python3 checks/equivalence.py --level $(PART) --result $(EQUIV_BUILD)/$(PART)/result.txt

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
# The partitions are black boxes on both sides, compared at their pins. Their
# scan inputs are tied low in the RTL and carry the top's chains in the
# netlist, so the copy ties them low. The chains themselves are covered by the
# scan checks.
# The top's registers are left free rather than paired one to one. A pairing
# proof gave no answer on the top, whose reset passes a synchronizer and a
# 16-cycle stretch before any register sees it. The free proof still covers
# every power-up state of the netlist and every input, resets included.
# Usage: $(call top_equivalence,WORK,NETLIST)
top_equivalence = $(call equivalence_prove,$(1),$(TOP),$(TOP_RTL),$(EQUIV_TOP_LIBS),$(PART),$(2), \
    core_clk fabric_clk,scan_out,scan_en=0,$(PART):scan_in:16,$(EQUIV_TOP_HINTS),free)

check-equivalence-top: $(filter anshan_pcl_final,$(EQUIV_STAGES))
	$(call top_equivalence,$(EQUIV_BUILD)/$(TOP),$(EQUIV_TOP_NETLIST))
	python3 checks/equivalence.py --level $(TOP) --result $(EQUIV_BUILD)/$(TOP)/result.txt

check-equivalence: check-equivalence-part check-equivalence-top

# -----------------------------------------------------------------------------
# The proof fails on a changed gate
# -----------------------------------------------------------------------------
# In the partition, the first three-input AND whose output reaches a memory
# pin through buffers becomes an OR of the same size. The top has no AND in
# front of its boxes, so there the first two-input AND that reaches an output
# port through buffers is changed. Each proof has to find the difference: not
# equal, or no answer that names a point that differs. The second came in a
# CI run on a loaded machine, where the partition's search for a differing
# trace from power-up ran short and the registers that the change touches
# found no partner. An answer without a differing point fails this check.
EQUIV_FAULTS := $(EQUIV_BUILD)/faults
EQUIV_FOUND   = "^FAIL    $(1)_equivalence +(not equal|no answer .* differs)"

check-equivalence-faults: $(filter pcl_search_final anshan_pcl_final,$(EQUIV_STAGES))
	@mkdir -p $(EQUIV_FAULTS)
	$(EQUIV_JOB) fault --netlist $(EQUIV_PART_NETLIST) --out $(EQUIV_FAULTS)/$(PART)_or_gate.v
	$(call part_equivalence,$(EQUIV_FAULTS)/$(PART)_or_gate,$(EQUIV_FAULTS)/$(PART)_or_gate.v)
	! python3 checks/equivalence.py --level $(PART) --result $(EQUIV_FAULTS)/$(PART)_or_gate/result.txt \
	    --pending /dev/null > $(EQUIV_FAULTS)/$(PART)_or_gate.log
	grep -Eq $(call EQUIV_FOUND,$(PART)) $(EQUIV_FAULTS)/$(PART)_or_gate.log
	$(EQUIV_JOB) fault --netlist $(EQUIV_TOP_NETLIST) --inputs 2 --ports --out $(EQUIV_FAULTS)/$(TOP)_or_gate.v
	$(call top_equivalence,$(EQUIV_FAULTS)/$(TOP)_or_gate,$(EQUIV_FAULTS)/$(TOP)_or_gate.v)
	! python3 checks/equivalence.py --level $(TOP) --result $(EQUIV_FAULTS)/$(TOP)_or_gate/result.txt \
	    --pending /dev/null > $(EQUIV_FAULTS)/$(TOP)_or_gate.log
	grep -Eq $(call EQUIV_FOUND,$(TOP)) $(EQUIV_FAULTS)/$(TOP)_or_gate.log
	@echo "equivalence: the changed gates were found"

# -----------------------------------------------------------------------------
# The layout's starting netlist differs from the RTL
# -----------------------------------------------------------------------------
# The top was laid out from the RTL before its staging and read-data loads
# were held in fabric reset, and the change was made by ECO. The synthesis of
# that RTL must not prove equal to the RTL, or the proof above could not have
# seen the ECO.
check-equivalence-base: EQUIV_TOP_HINTS = $(TOP_BASE)/synth_stages
check-equivalence-base: $(TOP_BASE)/1_synth.v
	@mkdir -p $(EQUIV_FAULTS)
	$(call top_equivalence,$(EQUIV_FAULTS)/$(TOP)_base,$(TOP_BASE)/1_synth.v)
	! python3 checks/equivalence.py --level $(TOP) --result $(EQUIV_FAULTS)/$(TOP)_base/result.txt \
	    --pending /dev/null > $(EQUIV_FAULTS)/$(TOP)_base.log
	grep -Eq $(call EQUIV_FOUND,$(TOP)) $(EQUIV_FAULTS)/$(TOP)_base.log
	@echo "equivalence: the netlist before the ECO differs from the RTL"
