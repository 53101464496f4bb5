# =============================================================================
# equivalence.mk : reference, job file and run of eqcheck
# =============================================================================

EQUIV_JOB    := python3 tools/equivalence_job.py
EQUIV_WALL_S ?= 600

# -----------------------------------------------------------------------------
# One proof of a netlist against its RTL
# -----------------------------------------------------------------------------
# The proof runs in the physical path of WORK because eqcheck refuses a path
# through a symbolic link, and its inputs lie one folder below because it
# refuses inputs in its own working folder. Scan outputs leave both designs,
# and black-box inputs that the RTL ties low are tied low in the netlist copy.
# The synthesis stages guide the search, each with the reference's black-box
# modules appended. The registers are paired one to one unless REGISTERS is
# free (mode replace, see equivalence_job.py).
# The outcome goes to WORK/result.txt as equal, not equal or no answer; exit 2
# (no answer) can hide a real difference, so it never counts as equal.
# Usage: $(call equivalence_prove,WORK,TOP,SOURCES,LIBERTY,BOXES,NETLIST,CLOCKS,
#               REMOVED_PORTS,CONSTANTS,TIED_BOX_INPUTS,HINTS,REGISTERS)
define equivalence_prove
	@rm -rf $(1) && mkdir -p $(1)/inputs
	@echo "equivalence: $(2) against $(6)"
	@$(REFERENCE) --top $(2) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(5)) \
	    $(addprefix --remove-port ,$(8)) --findings $(1)/inputs/findings.txt --threads $(THREADS) \
	    -o $(1)/inputs/reference.v $(3) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	@$(EQUIV_JOB) netlist --top $(2) --netlist $(6) --out $(1)/inputs/netlist.v $(addprefix --remove-port ,$(8)) --merge-gate-copies ICG \
	    $(addprefix --tie-low ,$(10))
	$(if $(11),@$(EQUIV_JOB) stages --stages $(11) --boxes $(1)/inputs/reference.v.boxes --out $(1)/inputs/stages)
	@$(EQUIV_JOB) job --top $(2) --reference inputs/reference.v --netlist inputs/netlist.v \
	    $(addprefix --liberty ,$(4)) $(addprefix --clock ,$(7)) $(addprefix --constant ,$(9)) \
	    $(if $(11),--hints inputs/stages) $(if $(filter free,$(12)),--free) \
	    --threads $(THREADS) --wall $(EQUIV_WALL_S) --out $(1)/job.yaml
	@cd -P $(1) && start=$$(date +%s); \
	 $(EQUIVALENCE) job.yaml > run.log 2>&1; status=$$?; \
	 case $$status in 0) outcome="equal";; 1) outcome="not equal";; *) outcome="no answer (exit $$status)";; esac; \
	 { echo "result  $$outcome"; echo "seconds $$(( $$(date +%s) - start ))"; echo "netlist $(6)"; \
	   echo "detail  $$(grep -o 'Verdict: .*' run.log | tail -1 | cut -c1-240)"; } > result.txt
endef
