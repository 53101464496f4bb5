# =============================================================================
# r2_bench.mk : revision 2 testbench on both revisions' RTL
# =============================================================================

.PHONY: check-bench-r2 check-bench-r2-base check-bench-r2-patched

R2_BENCH           := $(BUILD)/r2_bench
R2_BENCH_PATCH     := eco/r2/tb.patch
R2_BENCH_RTL_PATCH := eco/r2/rtl.patch
R2_BENCH_DESIGN    := designs/anshan_pcl.json

# -----------------------------------------------------------------------------
# File list
# -----------------------------------------------------------------------------
# The design file gives the RTL, package first, and the bench units in
# order. The memory models and the kit's flop models go between them.
R2_BENCH_RTL    := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                       $(R2_BENCH_DESIGN))
R2_BENCH_UNITS  := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
                       $(R2_BENCH_DESIGN))
R2_BENCH_MODELS := tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_2048x39.sv
R2_BENCH_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

R2_BENCH_ARGS   := +period_ns=0.69 +cases=tests/cases +error_limit=100000
R2_BENCH_RUNS   := spare edges

# -----------------------------------------------------------------------------
# Copy, patch and build
# -----------------------------------------------------------------------------
# The frozen tb/ and rtl/ are copied whole, and the bench patch (and the RTL
# patch where one is given) applied to the copy. The bench runs from the
# repository root, where it finds the model's cases.
# Usage: $(call r2_bench_build,FOLDER,RTL_PATCH)
define r2_bench_build
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r rtl tb $(1)/
	@patch -p1 -d $(1) --no-backup-if-mismatch < $(R2_BENCH_PATCH) > $(1)/patch.log \
	 || { cat $(1)/patch.log; exit 1; }
	$(if $(2),@patch -p1 -d $(1) --no-backup-if-mismatch < $(2) >> $(1)/patch.log \
	 || { cat $(1)/patch.log; exit 1; })
	@printf '%s\n' $(addprefix $(1)/,$(R2_BENCH_RTL) $(R2_BENCH_MODELS)) $(R2_BENCH_CELLS) \
	    $(addprefix $(1)/,$(R2_BENCH_UNITS)) > $(1)/files.f
	@echo "bench build: $(1)"
	@$(VERILATE) --binary --timing -j $(THREADS) --top-module anshan_pcl_tb -f $(1)/files.f \
	    --Mdir $(1)/obj -o anshan_pcl_tb > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# -----------------------------------------------------------------------------
# Revision 1 RTL
# -----------------------------------------------------------------------------
# The spare run must fail here, and only on results: the case has to run to
# its end with its revision 2 results loaded, and at least one result must
# differ. A crash, a watchdog or a missing file is no such failure.
R2_BENCH_BASE := $(R2_BENCH)/base

check-bench-r2-base:
	$(call r2_bench_build,$(R2_BENCH_BASE),)
	@if $(R2_BENCH_BASE)/obj/anshan_pcl_tb +test=spare $(R2_BENCH_ARGS) > $(R2_BENCH_BASE)/spare.log 2>&1; then \
	     echo "revision 2 bench: spare passed on revision 1 RTL"; exit 1; fi
	@grep -q "^CASE spare: .* results from expect_r2.hex" $(R2_BENCH_BASE)/spare.log \
	 || { tail -20 $(R2_BENCH_BASE)/spare.log; echo "revision 2 bench: spare did not finish"; exit 1; }
	@grep -q "^BENCH FAIL [0-9]* errors" $(R2_BENCH_BASE)/spare.log \
	 || { tail -20 $(R2_BENCH_BASE)/spare.log; echo "revision 2 bench: spare ended without a count"; exit 1; }
	@results=$$(grep -cE "^ERROR .*\[spare\] result tag [0-9a-f]+(:| key)" $(R2_BENCH_BASE)/spare.log); \
	 test "$$results" -gt 0 \
	 || { tail -20 $(R2_BENCH_BASE)/spare.log; echo "revision 2 bench: spare failed on no result"; exit 1; }; \
	 echo "revision 2 bench on revision 1 RTL: spare failed as it must, $$results results differ" \
	      "($$(grep -h "^BENCH FAIL" $(R2_BENCH_BASE)/spare.log))"

# -----------------------------------------------------------------------------
# Revision 2 RTL
# -----------------------------------------------------------------------------
R2_BENCH_PATCHED := $(R2_BENCH)/patched

check-bench-r2-patched: $(R2_BENCH_RTL_PATCH)
	$(call r2_bench_build,$(R2_BENCH_PATCHED),$(R2_BENCH_RTL_PATCH))
	@for run in $(R2_BENCH_RUNS); do \
	     $(R2_BENCH_PATCHED)/obj/anshan_pcl_tb +test=$$run $(R2_BENCH_ARGS) > $(R2_BENCH_PATCHED)/$$run.log 2>&1; \
	     if ! grep -q "^BENCH PASS" $(R2_BENCH_PATCHED)/$$run.log; then \
	         grep -h "^ERROR\|^BENCH" $(R2_BENCH_PATCHED)/$$run.log | head -20; \
	         echo "revision 2 bench on revision 2 RTL: $$run failed"; exit 1; fi; \
	     echo "revision 2 bench on revision 2 RTL: $$run passed"; \
	 done

# The patched RTL is run once its patch exists.
check-bench-r2: check-bench-r2-base $(if $(wildcard $(R2_BENCH_RTL_PATCH)),check-bench-r2-patched)
	$(if $(wildcard $(R2_BENCH_RTL_PATCH)),,@echo "revision 2 bench: no $(R2_BENCH_RTL_PATCH), patched RTL not run")
