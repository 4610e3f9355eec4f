# Checks of the 1.2 GHz grade's new structures against release 2.0
# GRADE_RTL_DIR names the folder that holds the RTL under check, rtl by
# default, so that a copy of a branch's files can be checked before it is
# merged. Each proof passes only when every task ends PASS, and an undecided
# proof or a time-out fails it.

GRADE_RTL_DIR ?= rtl
FORMAL_SVA := ^[[:space:]]*((assert|assume|cover) )?property

# $(1) source, $(2) copy without concurrent assertions
define strip_sva
sed -E '/^[[:space:]]*property /,/^[[:space:]]*assert property/d' $(1) > $(2); \
if grep -qE '$(FORMAL_SVA)' $(2); then echo "a concurrent assertion is left in $(2)"; exit 1; fi
endef

# Return stacks against release 2.0
# The compressor and a renamed copy of release 2.0's compressor, lanes and
# stacks take the same records and must give the same packets every cycle.
# The stack task of each thread proves that both copies hold the same
# pointer, depth and read data and the same address in every entry within
# the depth, one freely chosen bit of one freely chosen entry at a time, and
# the packet task takes all of these facts and proves the packets. Each case
# damages a copy of one stack file, and the bounded task must then end FAIL
# on a packet.
.PHONY: stack-proof stack-proof-case
STACK_PROOF_DIR := build/stack-proof
STACK_FILES := btu_stack_ram btu_return_stack btu_compress_lane btu_compressor
STACK_PROOF_FILES := rtl/models/ICGx1_ASAP7_75t_L.sv rtl/models/ICGx8DC_ASAP7_75t_L.sv \
    rtl/models/fakeram_32x46.sv rtl/btu_clock_gate.sv rtl/btu_macro_clock_gate.sv \
    tests/formal/return_stack/return_stack_equal.sv tests/formal/return_stack/return_stack.sby
STACK_CASES := $(sort $(wildcard tests/cases/return_stack/*.sed))

# $(1) work folder, $(2) folder of the stack files, $(3) tasks
define run_stack_proof
rm -rf $(1) && mkdir -p $(1); \
cp $(STACK_PROOF_FILES) $(1)/; \
for name in $(STACK_FILES); do \
    $(call strip_sva,$(2)/$$name.sv,$(1)/$$name.sv); \
    $(call strip_sva,tests/formal/return_stack/$${name}_v2_0.sv,$(1)/$${name}_v2_0.sv); \
done; \
( cd $(1) && timeout 1200 sby -j 2 -f return_stack.sby $(3) > proof.log 2>&1 ); status=$$?; \
grep -E 'DONE|failed assertion' $(1)/proof.log
endef

stack-proof:
	@$(call run_stack_proof,$(STACK_PROOF_DIR),$(GRADE_RTL_DIR),stack_0 stack_1 packets); \
	if [ $$status -eq 0 ] && [ $$(grep -c 'DONE (PASS' $(STACK_PROOF_DIR)/proof.log) -eq 3 ] \
	    && ! grep 'DONE (' $(STACK_PROOF_DIR)/proof.log | grep -qv 'DONE (PASS'; then \
	    echo "proved: return stacks against release 2.0"; \
	else tail -n 5 $(STACK_PROOF_DIR)/proof.log; echo "return stacks not proved (exit status $$status), see $(STACK_PROOF_DIR)/proof.log"; exit 1; fi

stack-proof-case: $(addprefix $(STACK_PROOF_DIR)-cases/,$(notdir $(STACK_CASES:.sed=)))
	@[ -n "$(STACK_CASES)" ] || { echo "no case in tests/cases/return_stack"; exit 1; }

$(STACK_PROOF_DIR)-cases/%: FORCE
	@rm -rf $@.rtl && mkdir -p $@.rtl
	@case=tests/cases/return_stack/$*.sed; name=$$(sed -n 's/^# file: //p' $$case); \
	[ -f "$(GRADE_RTL_DIR)/$$name.sv" ] || { echo "case $* names no stack file"; exit 1; }; \
	for other in $(STACK_FILES); do cp $(GRADE_RTL_DIR)/$$other.sv $@.rtl/; done; \
	sed -f $$case $(GRADE_RTL_DIR)/$$name.sv > $@.rtl/$$name.sv; \
	if cmp -s $(GRADE_RTL_DIR)/$$name.sv $@.rtl/$$name.sv; then echo "case $* changes nothing in $$name.sv"; exit 1; fi; \
	$(call run_stack_proof,$@,$@.rtl,bounded); \
	if [ $$status -ne 0 ] && grep -q 'DONE (FAIL' $@/proof.log && grep -q 'failed assertion .*packet_.*_equal' $@/proof.log; then \
	    echo "failed as expected: return-stack proof with $*"; \
	else tail -n 5 $@/proof.log; echo "case $*: the proof did not fail (exit status $$status), see $@/proof.log"; exit 1; fi

# Cycle counter against release 2.0
# Capture and a renamed copy of release 2.0's capture take the same inputs
# and must give the same records and cycle stamps every cycle. The proof is
# unbounded, so it covers the 32-bit wrap and a core reset at any count.
.PHONY: counter-proof counter-proof-case
COUNTER_PROOF_DIR := build/counter-proof
COUNTER_PROOF_FILES := $(wildcard tests/formal/cycle_counter/*.sv) tests/formal/cycle_counter/cycle_counter.sby
COUNTER_CASES := $(sort $(wildcard tests/cases/cycle_counter/*.sed))

# $(1) work folder, $(2) capture source
define run_counter_proof
rm -rf $(1) && mkdir -p $(1); \
cp $(COUNTER_PROOF_FILES) $(1)/; \
$(call strip_sva,$(2),$(1)/btu_capture.sv); \
( cd $(1) && timeout 600 sby -f cycle_counter.sby > proof.log 2>&1 ); status=$$?; \
grep -E 'DONE|failed assertion' $(1)/proof.log
endef

counter-proof:
	@$(call run_counter_proof,$(COUNTER_PROOF_DIR),$(GRADE_RTL_DIR)/btu_capture.sv); \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(COUNTER_PROOF_DIR)/proof.log; then \
	    echo "proved: cycle counter against release 2.0"; \
	else tail -n 5 $(COUNTER_PROOF_DIR)/proof.log; echo "cycle counter not proved (exit status $$status), see $(COUNTER_PROOF_DIR)/proof.log"; exit 1; fi

counter-proof-case: $(addprefix $(COUNTER_PROOF_DIR)-cases/,$(notdir $(COUNTER_CASES:.sed=)))
	@[ -n "$(COUNTER_CASES)" ] || { echo "no case in tests/cases/cycle_counter"; exit 1; }

$(COUNTER_PROOF_DIR)-cases/%: FORCE
	@mkdir -p $(dir $@)
	@sed -f tests/cases/cycle_counter/$*.sed $(GRADE_RTL_DIR)/btu_capture.sv > $@.sv; \
	if cmp -s $(GRADE_RTL_DIR)/btu_capture.sv $@.sv; then echo "case $* changes nothing in btu_capture.sv"; exit 1; fi; \
	$(call run_counter_proof,$@,$@.sv); \
	if [ $$status -ne 0 ] && grep -q 'DONE (FAIL' $@/proof.log && grep -q 'failed assertion .*rec_cycle_equal' $@/proof.log; then \
	    echo "failed as expected: cycle counter proof with $*"; \
	else tail -n 5 $@/proof.log; echo "case $*: the proof did not fail (exit status $$status), see $@/proof.log"; exit 1; fi

# Return-stack unit bench
# The compressor and release 2.0's copy side by side under directed call and
# return sequences on each thread and on both, then mixed traffic. The run
# passes when its last line is UNIT PASS. Each case damages a copy of one
# stack file and its run must end in UNIT FAIL.
.PHONY: stack-unit-bench stack-unit-bench-case
STACK_UNIT_DIR := build/stack-unit-bench
STACK_UNIT_FILES := rtl/models/ICGx1_ASAP7_75t_L.sv rtl/models/ICGx8DC_ASAP7_75t_L.sv \
    rtl/models/fakeram_32x46.sv rtl/btu_clock_gate.sv rtl/btu_macro_clock_gate.sv \
    $(foreach name,$(STACK_FILES),tests/formal/return_stack/$(name)_v2_0.sv) tests/units/stack_unit_tb.sv
STACK_UNIT_FLAGS := --binary --timing --assert -Wno-fatal -j 4 -CFLAGS -O0 --timescale 1ns/1ps --top-module stack_unit_tb
STACK_UNIT_CASES := $(sort $(wildcard tests/cases/stack_unit/*.sed))

# $(1) work folder, $(2) folder of the stack files
define run_stack_unit
rm -rf $(1)/obj && mkdir -p $(1); \
verilator $(STACK_UNIT_FLAGS) -Mdir $(1)/obj $(STACK_UNIT_FILES) $(foreach name,$(STACK_FILES),$(2)/$(name).sv) \
    > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; echo "the stack unit bench did not build"; exit 1; }; \
timeout 300 $(1)/obj/Vstack_unit_tb > $(1)/run.log 2>&1; status=$$?; \
grep -v '^- ' $(1)/run.log | tail -n 3
endef

stack-unit-bench:
	@$(call run_stack_unit,$(STACK_UNIT_DIR),$(GRADE_RTL_DIR)); \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(STACK_UNIT_DIR)/run.log | tail -n 1)" = "UNIT PASS" ]; then \
	    echo "pass: stack unit bench"; \
	else echo "stack unit bench failed (exit status $$status), see $(STACK_UNIT_DIR)/run.log"; exit 1; fi

stack-unit-bench-case: $(addprefix $(STACK_UNIT_DIR)-cases/,$(notdir $(STACK_UNIT_CASES:.sed=)))
	@[ -n "$(STACK_UNIT_CASES)" ] || { echo "no case in tests/cases/stack_unit"; exit 1; }

$(STACK_UNIT_DIR)-cases/%: FORCE
	@rm -rf $@ && mkdir -p $@/rtl
	@case=tests/cases/stack_unit/$*.sed; name=$$(sed -n 's/^# file: //p' $$case); \
	[ -f "$(GRADE_RTL_DIR)/$$name.sv" ] || { echo "case $* names no stack file"; exit 1; }; \
	for other in $(STACK_FILES); do cp $(GRADE_RTL_DIR)/$$other.sv $@/rtl/; done; \
	sed -f $$case $(GRADE_RTL_DIR)/$$name.sv > $@/rtl/$$name.sv; \
	if cmp -s $(GRADE_RTL_DIR)/$$name.sv $@/rtl/$$name.sv; then echo "case $* changes nothing in $$name.sv"; exit 1; fi; \
	$(call run_stack_unit,$@,$@/rtl); \
	if [ $$status -ne 0 ] && grep -qx 'UNIT FAIL' $@/run.log; then echo "failed as expected: stack unit bench with $*"; \
	else echo "case $*: the run did not fail (exit status $$status), see $@/run.log"; exit 1; fi

# Mutants of the grade's new structures
# As in assertion-cases, each case is a sed script on one RTL file with its
# "file:", "run:" and "expect:" lines, and the locked bench must fail that
# one run with the expected text. A mutant that the run does not catch fails
# the target. A known survivor carries a "survivor:" line with the reason in
# place of "expect:", and is listed on every run; should the bench ever catch
# it, the target fails until that line is replaced.
.PHONY: mutant-cases
MUTANT_DIR := build/mutant-cases
MUTANT_CASES := $(sort $(wildcard tests/cases/mutants/*.sed))

mutant-cases: $(addprefix $(MUTANT_DIR)/,$(notdir $(MUTANT_CASES:.sed=)))
	@[ -n "$(MUTANT_CASES)" ] || { echo "no case in tests/cases/mutants"; exit 1; }

$(MUTANT_DIR)/%: FORCE
	@rm -rf $@ && mkdir -p $@
	@case=tests/cases/mutants/$*.sed; \
	file=$$(sed -n 's/^# file: //p' $$case); plusargs=$$(sed -n 's/^# run: //p' $$case); \
	pattern=$$(sed -n 's/^# expect: //p' $$case); survivor=$$(sed -n 's/^# survivor: //p' $$case); copy=$@/$$(basename "$$file"); \
	[ -f "$$file" ] && [ -n "$$plusargs" ] && [ -n "$$pattern$$survivor" ] || { echo "case $* names no RTL file, run or expected text"; exit 1; }; \
	sed -f $$case $$file > $$copy; \
	if cmp -s $$file $$copy; then echo "case $* changes nothing in $$file"; exit 1; fi; \
	verilator $(BENCH_FLAGS) --top-module $(BENCH_TOP) -Mdir $@/obj $(BENCH_FILES) \
	    $$(printf '%s\n' $(RTL_FILES) | sed "s|^$$file\$$|$$copy|") > $@/build.log 2>&1 \
	    || { tail -n 20 $@/build.log; echo "case $*: the bench did not build"; exit 1; }; \
	timeout 600 $@/obj/V$(BENCH_TOP) $$plusargs +period_ns=$(CORE_PERIOD_NS) > $@/run.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $@/run.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $@/run.log; then \
	    if [ -n "$$survivor" ]; then echo "survivor $* ($$plusargs): $$survivor"; exit 0; fi; \
	    echo "survivor $*: the run passed, see $@/run.log"; exit 1; fi; \
	if [ -n "$$survivor" ]; then echo "case $*: the run now fails, so it is no survivor: give it an expect line"; exit 1; fi; \
	grep -m 1 -E "$$pattern" $@/run.log || { tail -n 5 $@/run.log; \
	    echo "case $*: the run failed (exit status $$status) without: $$pattern"; exit 1; }; \
	echo "caught: $* ($$plusargs)"
