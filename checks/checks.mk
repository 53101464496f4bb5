# =============================================================================
# checks.mk : project checks and the continuous-integration target
# =============================================================================

SIGNOFF_OUT   := $(BUILD)/signoff
MUTANT_CORES  ?= 12
PLATFORM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/*.lef
FAULT_BUILD   := $(BUILD)/checks
PART_PLACED   := $(PART_BUILD)/10_detail_place.def
PART_ROUTED   := $(PART_BUILD)/16_final.def
TOP_PLACED    := $(TOP_BUILD)/10_detail_place.def

# Clock skew at the registers of either level, against the plan's share of
# 60 ps for the clock paths that neighbouring partitions do not share.
STA_MAX_SKEW_PS := 60

include checks/layoutchecks.mk
include checks/gatesim.mk
include checks/stachecks.mk
include checks/equivalence.mk
include checks/ir.mk

check-ir-spread check-ir-faults: anshan_pcl_final pcl_search_abstract
check-ir-spread-r2: anshan_pcl_final pcl_search_r2_abstract

.PHONY: ci check-lock check-model check-function check-function-part check-function-top check-mutants \
        check-mutants-part check-mutants-top check-early check-floorplan check-scan check-route \
        check-layout-signoff check-faults

# -----------------------------------------------------------------------------
# Specification, model and bench
# -----------------------------------------------------------------------------
check-lock:
	signoff lock

check-model:
	python3 -m pytest -q model/tests

# The partition is tested where it stands, in the top's bench. The levels
# run side by side.
check-function: check-function-part check-function-top

check-function-part:
	signoff run signoff/pcl_search.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/pcl_search.function

check-function-top:
	signoff run signoff/anshan_pcl.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/anshan_pcl.function

# Mutants are drawn over the partition's modules at its level and over all
# modules at the top. Each level takes about 12 minutes on 12 cores, and the
# two run side by side, on MUTANT_CORES each.
check-mutants: check-mutants-part check-mutants-top

check-mutants-part:
	signoff run signoff/pcl_search.toml --only mutants -j $(MUTANT_CORES) --out $(SIGNOFF_OUT)/pcl_search.mutants

check-mutants-top:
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

check-scan: pcl_search_final anshan_pcl_final
	python3 checks/scan_chains.py --level pcl_search --def $(PART_ROUTED) --chains 16
	python3 checks/scan_chains.py --level anshan_pcl --def $(TOP_BUILD)/16_final.def --chains 17 --plain _sync/ --plain u_sync \
	    --unordered 16

# The final stage is timed at SS alone and judges setup; the hold stage,
# with both corners loaded, judges hold. Router markers are those of the
# last routing pass.
check-route: pcl_search_final anshan_pcl_final
	python3 checks/flow_report.py --level pcl_search --stage final --judge setup \
	    --timing $(PART_BUILD)/reports/final_timing.rpt --drc $(PART_BUILD)/reports/15_eco_hold_drc.rpt
	python3 checks/flow_report.py --level pcl_search --stage eco_hold --judge hold \
	    --timing $(PART_BUILD)/reports/15_eco_hold_timing.rpt
	python3 checks/flow_report.py --level anshan_pcl --stage final --judge setup \
	    --timing $(TOP_BUILD)/reports/final_timing.rpt --drc $(TOP_BUILD)/reports/15_1_eco_staging_drc.rpt
	python3 checks/flow_report.py --level anshan_pcl --stage eco_staging --judge hold \
	    --timing $(TOP_BUILD)/reports/15_1_eco_staging_timing.rpt

# The sign-off command's layout checks on the final database of each level:
# legal placement and macros, every supply pin on its net, and every net
# routed with no open or short.
check-layout-signoff: pcl_search_final anshan_pcl_final
	signoff run signoff/pcl_search.toml --only placement,macros,grid,routing --out $(SIGNOFF_OUT)/pcl_search.layout
	signoff run signoff/anshan_pcl.toml --only placement,macros,grid,routing --out $(SIGNOFF_OUT)/anshan_pcl.layout

# -----------------------------------------------------------------------------
# Each own check fails on a bad input
# -----------------------------------------------------------------------------
check-faults: pcl_search_final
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
# With make -j the prerequisites start from the left: the layout chain of
# both levels first, which sets the run time, then the mutant checks, then
# the rest as slots come free.
ci: pcl_search_final pcl_search_abstract anshan_pcl_final check-mutants-part check-mutants-top \
    check-lock check-model check-function check-early check-floorplan check-scan check-route \
    check-layout-signoff check-faults check-layout check-layout-top check-layout-faults check-gatesim \
    check-gatesim-faults check-clock-tree check-flat-timing check-sta-faults check-equivalence \
    check-equivalence-faults check-equivalence-base check-ir-spread check-ir-faults pcl_search_r2 check-function-r2 check-bench-r2 \
    check-route-r2 check-scan-r2 check-equivalence-r2 check-equivalence-r2-fault anshan_pcl_r2_final \
    check-function-r2-top check-flat-timing-r2 check-ir-spread-r2 check-handoff-sdc check-handoff-sdc-fault
	@echo "ci: all steps passed"

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Every level is built to GDS, judged by the sign-off command, the partition
# first, and then by the project's own checks. This runs outside CI. The
# whole runs go one at a time, in the order that the levels check needs
# (each top after its own revision's partition), while make builds the next
# level beside them; each writes to the command's own folder for its
# configuration (build/signoff/NAME), where the levels check and the IR
# power summaries look. SIGNOFF_FLAGS passes e.g. "--record -j 10".
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-pcl_search signoff-anshan_pcl
signoff-pcl_search: pcl_search_final pcl_search_abstract
	signoff run signoff/pcl_search.toml $(SIGNOFF_FLAGS)

signoff-anshan_pcl: signoff-pcl_search anshan_pcl_final
	signoff run signoff/anshan_pcl.toml $(SIGNOFF_FLAGS)

signoff: signoff-anshan_pcl signoff-anshan_pcl_r2 check-layout check-layout-top check-gatesim check-clock-tree check-flat-timing \
    check-flat-timing-r2 check-equivalence check-equivalence-base check-ir-spread check-ir-spread-r2
	@echo "signoff: both levels of both revisions and the own checks have run"
