# =============================================================================
# gatesim.mk : scan shift and reset simulations of the netlists
# =============================================================================

include tools/gatesim.mk

.PHONY: check-gatesim check-scan-shift check-reset-unknown check-gatesim-faults

# The last layout stage of each level writes its netlist. A run on other
# netlists sets GATESIM_STAGES empty.
GATESIM_BUILD    := $(BUILD)/gatesim_checks
PART_SIM_NETLIST ?= $(PART_BUILD)/16_final.v
TOP_SIM_NETLIST  ?= $(TOP_BUILD)/16_final.v
GATESIM_STAGES   ?= pcl_search_final anshan_pcl_final

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------
# The kit's models are RVT only, so the checks give LVT and SLVT instances
# their RVT twin in a copy of the netlist.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(CELL_MODEL_DIR)/empty.v
PART_RAMS      := tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv
TOP_RAMS       := $(PART_RAMS) tb/models/fakeram7_2048x39.sv

part_sources = $(foreach file,$(CELL_MODELS) $(PART_RAMS),--source $(file))
top_sources  = $(foreach file,$(CELL_MODELS) $(TOP_RAMS),--source $(file))

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
# Usage: $(call part_scan_shift,NETLIST,WORK,OPTIONS)
#        $(call top_scan_shift,PART_NETLIST,TOP_NETLIST,WORK,OPTIONS)
part_scan_shift = python3 checks/scan_shift.py --level pcl_search --chains 16 --netlist $(1) \
    $(part_sources) --harness checks/sim/scan_shift_driver.sv --harness checks/sim/pcl_search_scan_tb.sv \
    --simulate "$(call gate_simulate,pcl_search_scan_tb)" --work $(2) $(3)

top_scan_shift = python3 checks/scan_shift.py --level anshan_pcl --chains 17 --netlist $(2) \
    --block pcl_search $(1) 16 $(top_sources) \
    --harness checks/sim/scan_shift_driver.sv --harness checks/sim/anshan_pcl_scan_tb.sv \
    --simulate "$(call gate_simulate,anshan_pcl_scan_tb)" --work $(3) $(4)

check-scan-shift: $(GATESIM_STAGES)
	$(call part_scan_shift,$(PART_SIM_NETLIST),$(GATESIM_BUILD)/pcl_search_scan)
	$(call top_scan_shift,$(PART_SIM_NETLIST),$(TOP_SIM_NETLIST),$(GATESIM_BUILD)/anshan_pcl_scan)

# -----------------------------------------------------------------------------
# Reset from an unknown state
# -----------------------------------------------------------------------------
PART_CONTROL := east_srst_n,east_slot_valid,east_res_valid,west_r2_valid
TOP_CONTROL  := key_ready,res_valid,ahb_hreadyout,ahb_hresp

# Usage as for the scan shift
part_reset_unknown = python3 checks/reset_unknown.py --level pcl_search --netlist $(1) $(part_sources) \
    --harness checks/sim/unknown_watch.sv --harness checks/sim/pcl_search_reset_tb.sv --outputs $(PART_CONTROL) \
    --simulate "$(call gate_simulate,pcl_search_reset_tb)" --work $(2) $(3)

top_reset_unknown = python3 checks/reset_unknown.py --level anshan_pcl --netlist $(1) --netlist $(2) $(top_sources) \
    --harness checks/sim/unknown_watch.sv --harness checks/sim/anshan_pcl_reset_tb.sv --outputs $(TOP_CONTROL) \
    --simulate "$(call gate_simulate,anshan_pcl_reset_tb)" --work $(3) $(4)

# The RTL run takes the package from the design file and the clock gate
# cell from the kit's models.
check-reset-unknown: $(GATESIM_STAGES)
	python3 checks/reset_unknown.py --level anshan_pcl --key anshan_pcl_rtl_reset_unknown \
	    --design designs/anshan_pcl.json $(foreach file,$(CELL_MODELS) $(TOP_RAMS),--source $(file)) \
	    --harness checks/sim/unknown_watch.sv --harness checks/sim/anshan_pcl_reset_tb.sv --outputs $(TOP_CONTROL) \
	    --simulate "$(call gate_simulate,anshan_pcl_reset_tb)" --work $(GATESIM_BUILD)/anshan_pcl_rtl_reset
	$(call part_reset_unknown,$(PART_SIM_NETLIST),$(GATESIM_BUILD)/pcl_search_reset)
	$(call top_reset_unknown,$(PART_SIM_NETLIST),$(TOP_SIM_NETLIST),$(GATESIM_BUILD)/anshan_pcl_reset)

check-gatesim: check-scan-shift check-reset-unknown

# -----------------------------------------------------------------------------
# Each simulation fails on a faulty netlist
# -----------------------------------------------------------------------------
# The scan inputs are swapped at the same position of chains 3 and 11, so the
# partition's chains keep their lengths and only the shifted data shows the
# fault. The grep on the chain line makes sure the simulation itself saw it.
FAULTS := $(GATESIM_BUILD)/faults

check-gatesim-faults: $(GATESIM_STAGES)
	@mkdir -p $(FAULTS)
	python3 checks/netlist_fault.py swap-scan-inputs --level pcl_search --netlist $(PART_SIM_NETLIST) \
	    --out $(FAULTS)/pcl_search_swapped.v
	! $(call part_scan_shift,$(FAULTS)/pcl_search_swapped.v,$(FAULTS)/pcl_search_scan,--pending /dev/null) \
	    > $(FAULTS)/pcl_search_swapped.log
	grep -q "^FAIL    pcl_search_scan_shift" $(FAULTS)/pcl_search_swapped.log
	grep -q "^chain  3: .* mismatches" $(FAULTS)/pcl_search_swapped.log

	python3 checks/netlist_fault.py swap-scan-inputs --level anshan_pcl --netlist $(TOP_SIM_NETLIST) \
	    --block pcl_search $(PART_SIM_NETLIST) 16 --out $(FAULTS)/anshan_pcl_swapped.v
	! $(call top_scan_shift,$(PART_SIM_NETLIST),$(FAULTS)/anshan_pcl_swapped.v,$(FAULTS)/anshan_pcl_scan, \
	    --pending /dev/null) > $(FAULTS)/anshan_pcl_swapped.log
	grep -q "^FAIL    anshan_pcl_scan_shift" $(FAULTS)/anshan_pcl_swapped.log
	grep -q "^chain  3: .* mismatches" $(FAULTS)/anshan_pcl_swapped.log

	python3 checks/netlist_fault.py cut-data --flop '^edge_srst_n' --netlist $(PART_SIM_NETLIST) \
	    --out $(FAULTS)/pcl_search_reset_cut.v
	! $(call part_reset_unknown,$(FAULTS)/pcl_search_reset_cut.v,$(FAULTS)/pcl_search_reset,--pending /dev/null) \
	    > $(FAULTS)/pcl_search_reset_cut.log
	grep -q "^FAIL    pcl_search_reset_unknown .*east_srst_n unknown" $(FAULTS)/pcl_search_reset_cut.log

	python3 checks/netlist_fault.py cut-data --flop '^u_west_reset.srst_n' --netlist $(TOP_SIM_NETLIST) \
	    --out $(FAULTS)/anshan_pcl_reset_cut.v
	! $(call top_reset_unknown,$(PART_SIM_NETLIST),$(FAULTS)/anshan_pcl_reset_cut.v,$(FAULTS)/anshan_pcl_reset, \
	    --pending /dev/null) > $(FAULTS)/anshan_pcl_reset_cut.log
	grep -q "^FAIL    anshan_pcl_reset_unknown .*key_ready unknown" $(FAULTS)/anshan_pcl_reset_cut.log
	@echo "gate-level simulations: each failed on its faulty netlist"
