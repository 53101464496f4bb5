# =============================================================================
# checks.mk : project checks and the continuous-integration target
# =============================================================================

SIGNOFF_OUT   := $(BUILD)/signoff
MUTANT_CORES  ?= 12
PLATFORM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/*.lef
FAULT_BUILD   := $(BUILD)/checks
PART_PLACED   := $(PART_BUILD)/10_detail_place.def
PART_ROUTED   := $(PART_BUILD)/13_detail_route.def
TOP_PLACED    := $(TOP_BUILD)/10_detail_place.def

# Clock skew at the registers of either level, against the plan's share of
# 60 ps for the clock paths that neighbouring partitions do not share.
STA_MAX_SKEW_PS := 60

include checks/layoutchecks.mk
include checks/gatesim.mk
include checks/stachecks.mk

.PHONY: ci check-lock check-model check-function check-mutants check-early check-floorplan check-scan \
        check-route check-faults

# -----------------------------------------------------------------------------
# Specification, model and bench
# -----------------------------------------------------------------------------
check-lock:
	signoff lock

check-model:
	python3 -m pytest -q model/tests

# The partition is tested where it stands, in the top's bench.
check-function:
	signoff run signoff/pcl_search.toml --only lock,design,bench --out $(SIGNOFF_OUT)/pcl_search.function
	signoff run signoff/anshan_pcl.toml --only lock,design,bench --out $(SIGNOFF_OUT)/anshan_pcl.function

# Mutants are drawn over the partition's modules at its level and over all
# modules at the top. Each level takes about 12 minutes on 12 cores.
check-mutants:
	signoff run signoff/pcl_search.toml --only mutants -j $(MUTANT_CORES) --out $(SIGNOFF_OUT)/pcl_search.mutants
	signoff run signoff/anshan_pcl.toml --only mutants -j $(MUTANT_CORES) --out $(SIGNOFF_OUT)/anshan_pcl.mutants

# -----------------------------------------------------------------------------
# Constraints and taps before routing
# -----------------------------------------------------------------------------
check-early: pcl_search_place pcl_search_abstract anshan_pcl_place
	signoff run signoff/pcl_search.toml --early $(PART_PLACED) --out $(SIGNOFF_OUT)/pcl_search.early
	signoff run signoff/anshan_pcl.toml --early $(TOP_PLACED) --out $(SIGNOFF_OUT)/anshan_pcl.early

# -----------------------------------------------------------------------------
# Floorplan, scan and flow results
# -----------------------------------------------------------------------------
check-floorplan: pcl_search_place anshan_pcl_place
	python3 checks/floorplan.py --level pcl_search --def $(PART_PLACED) \
	    --lef '$(PLATFORM_LEFS)' --settings flow/pcl_search/settings.tcl
	python3 checks/floorplan.py --level anshan_pcl --def $(TOP_PLACED) \
	    --lef '$(PLATFORM_LEFS)' --lef $(PART_BUILD)/abstract/pcl_search.lef --settings flow/anshan_pcl/settings.tcl

check-scan: pcl_search_route anshan_pcl_place
	python3 checks/scan_chains.py --level pcl_search --def $(PART_ROUTED) --chains 16
	python3 checks/scan_chains.py --level anshan_pcl --def $(TOP_PLACED) --chains 17 --plain _sync/ --plain u_sync \
	    --unordered 16

check-route: pcl_search_route
	python3 checks/flow_report.py --level pcl_search --stage route \
	    --timing $(PART_BUILD)/reports/route_timing.rpt --drc $(PART_BUILD)/reports/route_drc.rpt

# -----------------------------------------------------------------------------
# Each own check fails on a bad input
# -----------------------------------------------------------------------------
check-faults: pcl_search_route
	@mkdir -p $(FAULT_BUILD)
	sed '0,/\(fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) FN/s//\1 N/' $(PART_PLACED) > $(FAULT_BUILD)/turned_bank.def
	! python3 checks/floorplan.py --level pcl_search --def $(FAULT_BUILD)/turned_bank.def \
	    --lef '$(PLATFORM_LEFS)' --pending /dev/null > $(FAULT_BUILD)/turned_bank.log
	grep -q "^FAIL    pcl_search_macro_orientation" $(FAULT_BUILD)/turned_bank.log
	printf 'violation type: Short\n' > $(FAULT_BUILD)/one_marker.rpt
	! python3 checks/flow_report.py --level pcl_search --stage route --pending /dev/null \
	    --timing $(PART_BUILD)/reports/route_timing.rpt --drc $(FAULT_BUILD)/one_marker.rpt > $(FAULT_BUILD)/one_marker.log
	grep -q "^FAIL    pcl_search_route_router_drc" $(FAULT_BUILD)/one_marker.log
	python3 checks/scan_fault.py $(PART_ROUTED) $(FAULT_BUILD)/cut_chain.def
	! python3 checks/scan_chains.py --level pcl_search --def $(FAULT_BUILD)/cut_chain.def --chains 16 \
	    --pending /dev/null > $(FAULT_BUILD)/cut_chain.log
	grep -q "^FAIL    pcl_search_scan_chains" $(FAULT_BUILD)/cut_chain.log
	@echo "own checks: each failed on its bad input"

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
ci: check-lock check-model check-function check-mutants pcl_search_route pcl_search_abstract anshan_pcl \
    check-early check-floorplan check-scan check-route check-faults
	@echo "ci: all steps passed"
