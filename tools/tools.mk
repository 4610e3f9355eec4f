# Commands of the team's tools, included by the top Makefile

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version)
RUN_SYNTH = THREADS=$(THREADS) gatesyn $(SYNTH_SCRIPT)

# Equivalence, run in the real folder with its inputs one folder below
EQUIV_JOB := tools/eqcheck.yaml
EQUIV_VERSION := $(shell eqcheck --version)
comma := ,
EQUIV_LIBS = $(subst ' ','$(comma) ',$(patsubst %,'%',$(SLOW_LIB_FILES)))

# $(1) work folder, $(2) netlist, $(3) hints folder
# The scan outputs leave the reference and a copy of the netlist, where
# they become plain wires. The port list may be on one line (synthesis) or
# one port a line (the router).
define prepare_equivalence
gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIB_FILES)) --remove-port scan_out \
    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 1; }
perl -0777 -pe 's/(\bmodule\s+$(TOP)\s*\([^;]*?),\s*scan_out\b/$$1/; s/^(\s*)output\s+(\[\d+:0\]\s*)?scan_out\s*;/$$1wire $$2scan_out;/m' \
    $(2) > $(1)/in/$(TOP).v
cp -r $(3) $(1)/in/stages
sed -e "s|@LIBERTY_FILES@|$(EQUIV_LIBS)|" \
    -e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB) > $(1)/job.yaml
endef

# Leaves the exit status in status, with the shell in the work folder
check_equivalence = cd $$(realpath $(1)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -n 20 eqcheck.log; }

define run_equivalence
$(call prepare_equivalence,$(1),$(2),$(3))
$(call check_equivalence,$(1)); \
    [ $$status -eq 0 ] || { echo "equivalence check ended with $$status"; exit 1; }
endef

# A bad case passes on exit 1 with a difference in the report. No answer
# (2), a refused input (3, 4) or a crash (5) fails it. Its budget is cut to
# 15 minutes so that a case that cannot be decided does not hold CI for an hour.
define run_equivalence_case
$(call prepare_equivalence,$(1),$(2),$(3))
sed -i 's/^budget_wall_s: .*/budget_wall_s: 900/' $(1)/job.yaml
@$(call check_equivalence,$(1)) > /dev/null; \
    differences=$$(jq -r '.comparison.differences_found // 0' report.json 2>/dev/null || echo 0); \
    if [ $$status -eq 1 ] && [ "$$differences" -gt 0 ] && grep -q 'Verdict: NOT' eqcheck.log; then \
        grep -m 1 'Verdict:' eqcheck.log; echo "failed as expected: $(1), $$differences differences"; \
    else tail -n 5 eqcheck.log; echo "no difference found (exit status $$status), see $(1)/eqcheck.log"; exit 1; fi
endef

# Layout
LAYOUT_VERSION := $(shell laypnr --version)

# $(1) script, run from the project root, $(2) layout folder if not LAYOUT_DIR
run_layout = NETLIST=$(NETLIST) SDC=$(FUNC_SDC) LAYOUT_DIR=$(or $(2),$(LAYOUT_DIR)) \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 laypnr -exit $(1)

# Bench from a random two-state start state of the block
# $(1) file list, $(2) state number, $(3) log, $(4) plusargs
# The RTL's assertions are dropped, since they would judge the state before
# reset; the bench's own checks stay.
simulate_random_start = timeout 300 poppy sim -f $(1) --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) \
    --threads 1 --build-threads 1 --seed $(2) --two-state=random:$(2) --two-state-module $(TOP) \
    --two-state-no-assert $(4) > $(3) 2>&1
