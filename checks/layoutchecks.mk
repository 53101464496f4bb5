# =============================================================================
# layoutchecks.mk : macro pin access, channel overflow and hold cells
# =============================================================================

LAYOUT_CHECKS := $(BUILD)/layoutchecks
LAYOUT_FAULTS := $(LAYOUT_CHECKS)/faults
PART_PROBE    := $(LAYOUT_CHECKS)/$(PART)
TOP_PROBE     := $(LAYOUT_CHECKS)/$(TOP)
TOP_ROUTED    := $(TOP_BUILD)/16_final.def
PROBE_SCRIPTS := $(FLOW_COMMON)/congestion_probe.tcl $(FLOW_COMMON)/gcell_usage.tcl

.PHONY: check-layout check-layout-top check-layout-faults

# -----------------------------------------------------------------------------
# Congestion probe
# -----------------------------------------------------------------------------
# The global route stage logs no congestion table and writes no usage per
# gcell, so its last route is run again on the saved stage, with the stage's
# layers and constraints. The repeat differs from the stage's own route by up
# to 2.5% of the usage on a layer.
$(PART_PROBE)/gcell_usage.rpt: $(PART_BUILD)/12_global_route.odb $(PROBE_SCRIPTS)
	@mkdir -p $(@D)
	@echo "layout: congestion probe $(PART)"
	@$(PART_ENV) CORNERS=$(PART_CORNERS) SETTINGS=$(PART_FLOW)/settings.tcl DATABASE=$< OUT=$(@D) \
	    $(LAYOUT) $(FLOW_COMMON)/congestion_probe.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }

$(TOP_PROBE)/gcell_usage.rpt: $(TOP_BUILD)/12_global_route.odb $(PROBE_SCRIPTS)
	@mkdir -p $(@D)
	@echo "layout: congestion probe $(TOP)"
	@$(TOP_ENV) SETTINGS=$(TOP_FLOW)/settings.tcl DATABASE=$< OUT=$(@D) \
	    $(LAYOUT) $(FLOW_COMMON)/congestion_probe.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------
check-layout: pcl_search_final $(PART_PROBE)/gcell_usage.rpt
	python3 checks/pin_access.py --self-test
	python3 checks/pin_access.py --level $(PART) --def $(PART_ROUTED) --lef '$(PLATFORM_LEFS)'
	python3 checks/channel_overflow.py --level $(PART) --def $(PART_ROUTED) --lef '$(PLATFORM_LEFS)' \
	    --usage $(PART_PROBE)/gcell_usage.rpt --markers $(PART_PROBE)/congestion_markers.rpt \
	    --log $(PART_PROBE)/route.log
	python3 checks/hold_cells.py --level $(PART) --lef '$(PLATFORM_LEFS)' --before $(PART_PLACED) \
	    --def $(PART_BUILD)/11_cts.def --def $(PART_BUILD)/12_global_route.def --def $(PART_ROUTED)

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
# The partitions count as macros here, so their pins and the channels
# between them are checked as well.
check-layout-top: $(TOP_ROUTED) $(TOP_PROBE)/gcell_usage.rpt
	python3 checks/pin_access.py --level $(TOP) --def $(TOP_ROUTED) --lef '$(PLATFORM_LEFS)' --lef $(TOP_PART_LEF)
	python3 checks/channel_overflow.py --level $(TOP) --def $(TOP_ROUTED) --lef '$(PLATFORM_LEFS)' \
	    --lef $(TOP_PART_LEF) --usage $(TOP_PROBE)/gcell_usage.rpt \
	    --markers $(TOP_PROBE)/congestion_markers.rpt --log $(TOP_PROBE)/route.log

# -----------------------------------------------------------------------------
# Each check fails on a bad input
# -----------------------------------------------------------------------------
# The marker is placed in the middle of the tree channel.
check-layout-faults: pcl_search_final $(PART_PROBE)/gcell_usage.rpt
	@mkdir -p $(LAYOUT_FAULTS)
	python3 checks/layout_faults.py unroute $(PART_ROUTED) $(LAYOUT_FAULTS)/unrouted_pin.def
	! python3 checks/pin_access.py --level $(PART) --def $(LAYOUT_FAULTS)/unrouted_pin.def \
	    --lef '$(PLATFORM_LEFS)' --pending /dev/null > $(LAYOUT_FAULTS)/unrouted_pin.log
	grep -q "^FAIL    $(PART)_macro_pin_access " $(LAYOUT_FAULTS)/unrouted_pin.log

	python3 checks/layout_faults.py marker $(PART_PROBE)/congestion_markers.rpt \
	    $(LAYOUT_FAULTS)/channel_marker.rpt 150.1 127.3
	! python3 checks/channel_overflow.py --level $(PART) --def $(PART_ROUTED) --lef '$(PLATFORM_LEFS)' \
	    --usage $(PART_PROBE)/gcell_usage.rpt --markers $(LAYOUT_FAULTS)/channel_marker.rpt \
	    --log $(PART_PROBE)/route.log --pending /dev/null > $(LAYOUT_FAULTS)/channel_marker.log
	grep -q "^FAIL    $(PART)_channel_overflow " $(LAYOUT_FAULTS)/channel_marker.log

	head -n 1000 $(PART_PROBE)/gcell_usage.rpt > $(LAYOUT_FAULTS)/cut_usage.rpt
	! python3 checks/channel_overflow.py --level $(PART) --def $(PART_ROUTED) --lef '$(PLATFORM_LEFS)' \
	    --usage $(LAYOUT_FAULTS)/cut_usage.rpt --markers $(PART_PROBE)/congestion_markers.rpt \
	    --log $(PART_PROBE)/route.log --pending /dev/null > $(LAYOUT_FAULTS)/cut_usage.log
	grep -q "^FAIL    $(PART)_channel_overflow_inputs " $(LAYOUT_FAULTS)/cut_usage.log

	python3 checks/layout_faults.py hold $(PART_BUILD)/12_global_route.def $(LAYOUT_FAULTS)/extra_hold.def \
	    --count 5000
	! python3 checks/hold_cells.py --level $(PART) --lef '$(PLATFORM_LEFS)' --before $(PART_PLACED) \
	    --def $(LAYOUT_FAULTS)/extra_hold.def --pending /dev/null > $(LAYOUT_FAULTS)/extra_hold.log
	grep -q "^FAIL    $(PART)_hold_cells " $(LAYOUT_FAULTS)/extra_hold.log
	@echo "layout checks: each failed on its bad input"
