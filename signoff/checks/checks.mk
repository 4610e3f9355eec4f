# Own checks beside the sign-off command, included after tools/checks.mk

CHECKS_DIR := build/checks

# Layout under check
# The final layout by default. An earlier stage can be checked too, as in
# make own-checks CHECK_DEF=build/layout/2_place.def.
CHECK_LAYOUT_DIR ?= build/layout
CHECK_FLOORPLAN_DEF ?= $(CHECK_LAYOUT_DIR)/1_floorplan.def
CHECK_DEF ?= $(CHECK_LAYOUT_DIR)/6_final.def
CHECK_CHAINS ?= $(CHECK_LAYOUT_DIR)/scan_chains.txt

.PHONY: own-checks own-check-cases reset-check scan-flush layout-shares \
    reset-check-cases scan-flush-cases layout-shares-cases
own-checks: reset-check scan-flush layout-shares
own-check-cases: reset-check-cases scan-flush-cases layout-shares-cases

# A run passes on exit status 0 with its pass line in the log
# $(1) log, $(2) pass line
define judge_run
status=$$?; grep -E '^(FIGURE|FAIL|unknown:|chain [0-9])' $(1); \
if [ $$status -eq 0 ] && grep -qx '$(2)' $(1); then echo '$(2)'; \
else tail -n 5 $(1); echo "check failed with exit status $$status, see $(1)"; exit 1; fi
endef

# A bad case passes when its run fails for the reason under test
# $(1) log, $(2) pattern of that failure, $(3) pass line of the check
define judge_case
status=$$?; \
if [ $$status -ne 0 ] && grep -q '$(2)' $(1) && ! grep -qx '$(3)' $(1); then echo "failed as expected: $(1)"; \
else tail -n 5 $(1); echo "the expected failure was not seen (exit status $$status), see $(1)"; exit 1; fi
endef

# Four-state reset check of the RTL
RESET_CHECK_DIR := $(CHECKS_DIR)/reset_check
RESET_CHECK_TOP := btu_reset_check_tb
RESET_CHECK_FILES := tb/btu_probe_pkg.sv $(sort $(wildcard rtl/models/*.sv)) $(RTL_FILES) \
    tests/reset_check/btu_reset_check_tb.sv
RESET_CASES := $(sort $(wildcard tests/cases/reset_check/*.sed))

reset-check:
	@rm -rf $(RESET_CHECK_DIR) && mkdir -p $(RESET_CHECK_DIR)
	@printf '%s\n' $(RESET_CHECK_FILES) > $(RESET_CHECK_DIR)/files.f
	@$(call simulate,$(RESET_CHECK_DIR)/files.f,$(RESET_CHECK_TOP),$(RESET_CHECK_DIR)/run.log); \
	$(call judge_run,$(RESET_CHECK_DIR)/run.log,RESET CHECK PASS)

# Each case is a sed script for the RTL file of its own name, applied to a
# copy in the case's folder. Its run must report an unknown output, or the
# text of its "expect:" line.
reset-check-cases: $(addprefix $(RESET_CHECK_DIR)-cases/,$(notdir $(RESET_CASES:.sed=)))

$(RESET_CHECK_DIR)-cases/%: FORCE
	@rm -rf $@ && mkdir -p $@
	@sed -f tests/cases/reset_check/$*.sed rtl/$*.sv > $@/$*.sv
	@if cmp -s rtl/$*.sv $@/$*.sv; then echo "case $* changes nothing in rtl/$*.sv"; exit 1; fi
	@printf '%s\n' $(patsubst rtl/$*.sv,$@/$*.sv,$(RESET_CHECK_FILES)) > $@/files.f
	@$(call simulate,$@/files.f,$(RESET_CHECK_TOP),$@/run.log); \
	$(call judge_case,$@/run.log,$(or $(shell sed -n 's/^# expect: //p' tests/cases/reset_check/$*.sed),^unknown: ),RESET CHECK PASS)

# Scan flush of the stitched netlist
# Cell models come from the Liberty functions of every threshold voltage; the
# clock gate has none there and takes its model from rtl/models.
CELL_MODELS := $(CHECKS_DIR)/cell_models/cells.v
CELL_MODEL_LIBS := $(call kit_libs,SS)
SCAN_FLUSH_DIR := $(CHECKS_DIR)/scan_flush
SCAN_FLUSH_TOP := btu_scan_flush_tb
SCAN_CASES := $(sort $(wildcard tests/cases/scan_flush/*.tcl))

$(CELL_MODELS): $(CELL_MODEL_LIBS)
	@mkdir -p $(dir $@)
	@echo "cell models from $(words $^) Liberty files"
	@yosys -q -p '$(foreach lib,$^,read_liberty -ignore_miss_func -ignore_miss_data_latch $(lib);) write_verilog -noattr $@' \
	    > $(dir $@)models.log 2>&1 || { tail -n 20 $(dir $@)models.log; rm -f $@; exit 1; }

# $(1) work folder, $(2) case script or nothing
define scan_flush_run
@rm -rf $(1) && mkdir -p $(1)
@SCAN_DEF=$(CHECK_DEF) SCAN_CHAINS=$(CHECK_CHAINS) SCAN_NETLIST=$(1)/netlist.v CHECK_CASE=$(2) \
    $(call run_layout,signoff/checks/scan_netlist.tcl) > $(1)/netlist.log 2>&1 \
    || { grep -E '^(FAIL|Error)' $(1)/netlist.log || tail -n 10 $(1)/netlist.log; exit 1; }
@printf '%s\n' -v $(CELL_MODELS) tb/btu_probe_pkg.sv $(sort $(wildcard rtl/models/*.sv)) \
    $(1)/netlist.v tests/scan_flush/btu_scan_flush_tb.sv > $(1)/files.f
endef

scan-flush: $(CELL_MODELS)
	$(call scan_flush_run,$(SCAN_FLUSH_DIR))
	@$(call simulate,$(SCAN_FLUSH_DIR)/files.f,$(SCAN_FLUSH_TOP),$(SCAN_FLUSH_DIR)/run.log,+chains=$(CHECK_CHAINS)); \
	$(call judge_run,$(SCAN_FLUSH_DIR)/run.log,SCAN FLUSH PASS)

scan-flush-cases: $(addprefix $(SCAN_FLUSH_DIR)-cases/,$(notdir $(SCAN_CASES:.tcl=)))

$(SCAN_FLUSH_DIR)-cases/%: $(CELL_MODELS) FORCE
	$(call scan_flush_run,$@,tests/cases/scan_flush/$*.tcl)
	@$(call simulate,$@/files.f,$(SCAN_FLUSH_TOP),$@/run.log,+chains=$(CHECK_CHAINS)); \
	$(call judge_case,$@/run.log,^SCAN FLUSH FAIL,SCAN FLUSH PASS)

# Hold-buffer and SLVT shares, utilization at the floorplan and the end
LAYOUT_SHARES_DIR := $(CHECKS_DIR)/layout_shares
SHARES_CASES := $(sort $(wildcard tests/cases/layout_shares/*.tcl))

# $(1) log, $(2) case script or nothing
layout_shares_run = FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) FINAL_DEF=$(CHECK_DEF) CHECK_CASE=$(2) \
    $(call run_layout,signoff/checks/layout_shares.tcl) > $(1) 2>&1

layout-shares:
	@rm -rf $(LAYOUT_SHARES_DIR) && mkdir -p $(LAYOUT_SHARES_DIR)
	@$(call layout_shares_run,$(LAYOUT_SHARES_DIR)/run.log); \
	$(call judge_run,$(LAYOUT_SHARES_DIR)/run.log,LAYOUT SHARES PASS)

layout-shares-cases: $(addprefix $(LAYOUT_SHARES_DIR)-cases/,$(notdir $(SHARES_CASES:.tcl=)))

$(LAYOUT_SHARES_DIR)-cases/%: FORCE
	@rm -rf $@ && mkdir -p $@
	@$(call layout_shares_run,$@/run.log,tests/cases/layout_shares/$*.tcl); \
	$(call judge_case,$@/run.log,^LAYOUT SHARES FAIL,LAYOUT SHARES PASS)
