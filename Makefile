# knapweed_btu build, from RTL to the placed layout and sign-off

TOP := knapweed_btu
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

ifeq ($(wildcard build/.),)
$(error build/ is missing: link it to a cache folder first, as in ln -s /var/cache/knapweed-btu/build build)
endif

# Sources
# An ECO's bench runs with DESIGN_JSON naming its patched copy
DESIGN_JSON ?= design.json
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null)
RTL_FILES := $(or $(RTL_FILES),$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/$(TOP)_func.sdc

# Libraries of the kit
# The slow list starts with LVT, so that flops and clock buffers are LVT.
# Macros come last, because the first library sets the units.
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VT_FLAVORS := LVT RVT SLVT
kit_libs = $(foreach vt,$(VT_FLAVORS),\
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(foreach group,SIMPLE AO OA,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz))
MACRO_LIB_FILES := $(KIT_LIB_DIR)/fakeregfile_128x64.lib $(KIT_LIB_DIR)/fakeram_32x46.lib
export SLOW_LIB_FILES := $(call kit_libs,SS) $(MACRO_LIB_FILES)

THREADS := 8

include tools/tools.mk

.PHONY: picture readme-picture congestion floorplan-check floorplan-check-cases ci ci-function handoff clock-report clock-report-case
.PHONY: model-check model-check-case
.PHONY: reset-structure reset-structure-case
.PHONY: all synth equiv-synth equiv-place equiv-place-case floorplan place layout bench assertion-cases assertion-proofs assertion-proof-cases signoff-early signoff clean FORCE
all: place

# Stage stamps
# A stamp holds the sha256 sums of a stage's inputs and the versions of its
# tools. It is rewritten only when that text changes, so a stage is redone
# when the content of an input changes, never for a newer date alone.
STAMPS := build/stamps
define update_stamp
@mkdir -p $(STAMPS)
@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Synthesis
SYNTH_DIR := build/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
synth: $(NETLIST)

$(STAMPS)/synth.sha256: FORCE
	$(call update_stamp,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) $(SLOW_LIB_FILES),'$(SYNTH_VERSION)')

$(NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(SYNTH_DIR)
	$(RUN_SYNTH) $(SYNTH_DIR) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Equivalence of the synthesized netlist with the RTL
EQUIV_DIR := build/equiv-synth
equiv-synth: $(EQUIV_DIR)/pass

$(STAMPS)/equiv-synth.sha256: FORCE $(NETLIST)
	$(call update_stamp,$(RTL_FILES) $(NETLIST) $(EQUIV_JOB) $(SLOW_LIB_FILES),'$(EQUIV_VERSION)' '$(SYNTH_VERSION)')

$(EQUIV_DIR)/pass: $(STAMPS)/equiv-synth.sha256
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call run_equivalence,$(EQUIV_DIR),$(NETLIST),$(SYNTH_DIR)/stages)
	touch $@

# Layout stages
# The router runs each script from the project root with the variables of
# run_layout (tools/tools.mk), which tools/README.rst lists. A stage reads
# the previous stage's database and writes its own under LAYOUT_DIR.
LAYOUT_DIR := build/layout
LAYOUT_COMMON := $(wildcard flow/views.tcl flow/libraries.tcl flow/stage_report.tcl)

# $(1) database, $(2) script, $(3) input design, $(4) further inputs
define layout_stage
$(STAMPS)/$(2).sha256: FORCE $(3)
	$$(call update_stamp,$(3) $(FUNC_SDC) flow/$(2).tcl $(LAYOUT_COMMON) $(4),'$$(LAYOUT_VERSION)')

$(LAYOUT_DIR)/$(1).odb: $(STAMPS)/$(2).sha256
	@mkdir -p $(LAYOUT_DIR)
	$$(call run_layout,flow/$(2).tcl) 2>&1 | tee $(LAYOUT_DIR)/$(2).log
endef

# Run-time copy of the ring macro's abstract with its supply stripes ended
# at the obstruction (flow/views.tcl explains why)
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
TRIMMED_LEF := build/views/fakeregfile_128x64.lef
$(TRIMMED_LEF): $(KIT_LEF_DIR)/fakeregfile_128x64.lef flow/trim_macro_lef.py
	@mkdir -p $(dir $@)
	python3 flow/trim_macro_lef.py $< $@

$(eval $(call layout_stage,1_floorplan,floorplan,$(NETLIST) $(TRIMMED_LEF),flow/pdn.tcl))
$(eval $(call layout_stage,2_place,place,$(LAYOUT_DIR)/1_floorplan.odb,flow/scan_swap.tcl flow/scan_stitch.tcl flow/clock_domains.tcl flow/spares.tcl flow/sync_pairs.tcl))
$(eval $(call layout_stage,3_cts,cts,$(LAYOUT_DIR)/2_place.odb,flow/sync_pairs.tcl))
$(eval $(call layout_stage,4_global_route,global_route,$(LAYOUT_DIR)/3_cts.odb,))
$(eval $(call layout_stage,5_route,route,$(LAYOUT_DIR)/4_global_route.odb,))
$(eval $(call layout_stage,5_power,power_recovery,$(LAYOUT_DIR)/5_route.odb,))
$(eval $(call layout_stage,5_eco,eco,$(LAYOUT_DIR)/5_power.odb,constraints/$(TOP)_shift.sdc))
$(eval $(call layout_stage,6_final,finish,$(LAYOUT_DIR)/5_eco.odb,))

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/2_place.odb
layout: $(LAYOUT_DIR)/6_final.gds

# The macros have no layout in the kit and stay empty cells.
$(STAMPS)/gds.sha256: FORCE $(LAYOUT_DIR)/6_final.odb
	$(call update_stamp,$(LAYOUT_DIR)/6_final.def flow/stream_gds.py,'$(shell python3 -c "import klayout; print(klayout.__version__)" 2>/dev/null)')

$(LAYOUT_DIR)/6_final.gds: $(STAMPS)/gds.sha256
	python3 flow/stream_gds.py $(LAYOUT_DIR)/6_final.def $@ --platform $(FLOW_HOME)/platforms/asap7 \
	    --macro fakeregfile_128x64 --macro fakeram_32x46 2>&1 | tee $(LAYOUT_DIR)/gds.log

# Equivalence of the placed netlist with the RTL
# The netlist comes from the placed database, scan flops and placement's
# buffers included, without taps and fill.
PLACED_NETLIST := $(LAYOUT_DIR)/2_place.v
EQUIV_PLACE_DIR := build/equiv-place
write_placed_netlist = PLACED_NETLIST=$(1) CHECK_CASE=$(2) $(call run_layout,flow/netlist_out.tcl)
equiv-place: $(EQUIV_PLACE_DIR)/pass

$(STAMPS)/netlist_out.sha256: FORCE $(LAYOUT_DIR)/2_place.odb
	$(call update_stamp,$(LAYOUT_DIR)/2_place.odb flow/netlist_out.tcl $(LAYOUT_COMMON),'$(LAYOUT_VERSION)')

$(PLACED_NETLIST): $(STAMPS)/netlist_out.sha256
	$(call write_placed_netlist,$@,) > $(LAYOUT_DIR)/netlist_out.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_DIR)/netlist_out.log; exit 1; }

$(STAMPS)/equiv-place.sha256: FORCE $(PLACED_NETLIST)
	$(call update_stamp,$(RTL_FILES) $(PLACED_NETLIST) $(EQUIV_JOB) $(SLOW_LIB_FILES),'$(EQUIV_VERSION)' '$(SYNTH_VERSION)')

$(EQUIV_PLACE_DIR)/pass: $(STAMPS)/equiv-place.sha256
	rm -rf $(EQUIV_PLACE_DIR) && mkdir -p $(EQUIV_PLACE_DIR)/in
	$(call run_equivalence,$(EQUIV_PLACE_DIR),$(PLACED_NETLIST),$(SYNTH_DIR)/stages)
	touch $@

# Each case damages a copy of the placed netlist, which the check must find
# unequal to the RTL
EQUIV_PLACE_CASES := $(sort $(wildcard tests/cases/equiv_place/*.tcl))
equiv-place-case: $(addprefix $(EQUIV_PLACE_DIR)-cases/,$(notdir $(EQUIV_PLACE_CASES:.tcl=)))

$(EQUIV_PLACE_DIR)-cases/%: $(PLACED_NETLIST) FORCE
	@rm -rf $@ && mkdir -p $@/in
	@$(call write_placed_netlist,$@/placed.v,tests/cases/equiv_place/$*.tcl) > $@/netlist.log 2>&1 \
	    || { tail -n 20 $@/netlist.log; exit 1; }
	@grep '^case:' $@/netlist.log
	@if cmp -s $(PLACED_NETLIST) $@/placed.v; then echo "case $* changes nothing in the placed netlist"; exit 1; fi
	$(call run_equivalence_case,$@,$@/placed.v,$(SYNTH_DIR)/stages)

# Folders of a functional ECO (its rules follow further down). The copy
# holds the interface document too, so that a patch carries its own text.
ECO_DIR ?= build/eco
ECO_SOURCE_DIR := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SOURCES := design.json doc/interface.rst $(sort $(wildcard rtl/*.sv rtl/models/*.sv model/*.sv tb/*.sv))
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE_DIR)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff

# Hand-off views
# Constraints with the port delays as numbers, and a timing model from them,
# for each mode and corner in a session of its own; the abstract comes from
# the first session. Netlist, parasitics and GDS are copies of the layout's.
# The release has a set from build/layout, and an ECO one from its own layout.
HANDOFF_DIR := build/handoff
MODE_SDCS := $(sort $(wildcard constraints/$(TOP)_*.sdc))
HANDOFF_MODES := $(patsubst constraints/$(TOP)_%.sdc,%,$(MODE_SDCS))
HANDOFF_CORNERS := ss ff
handoff_libs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(TOP)_$(mode)_$(corner).lib))
handoff_copies = $(1)/$(TOP).v $(1)/$(TOP).gds $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(TOP)_$(corner).spef)

# $(1) target, $(2) layout folder, $(3) hand-off folder, $(4) stamp
define handoff_set
$(1): $(call handoff_libs,$(3)) $(3)/$(TOP).lef $(call handoff_copies,$(3))

$(STAMPS)/$(4).sha256: FORCE $(2)/6_final.gds
	$$(call update_stamp,$(2)/6_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(2)/6_final_$(corner).spef) \
	    $(MODE_SDCS) flow/handoff_sdc.tcl flow/views_out.tcl $(LAYOUT_COMMON),'$$(LAYOUT_VERSION)')

$(3)/$(TOP).lef: $(firstword $(call handoff_libs,$(3)))
	@test -s $$@ || { echo "$$@ was not written with $$<"; exit 1; }

$(3)/$(TOP).v: $(STAMPS)/$(4).sha256
	@mkdir -p $(3)
	cp $(2)/6_final.v $$@

# The macros have no layout in the kit, so they stay empty cells in the GDS.
$(3)/$(TOP).gds: $(STAMPS)/$(4).sha256
	@mkdir -p $(3)
	cp $(2)/6_final.gds $$@

$(3)/$(TOP)_%.spef: $(STAMPS)/$(4).sha256
	@mkdir -p $(3)
	cp $(2)/6_final_$$*.spef $$@
endef

# $(1) mode, $(2) corner, $(3) layout folder, $(4) hand-off folder, $(5) stamp
define handoff_view
$(4)/$(TOP)_$(1)_$(2).sdc: $(STAMPS)/$(5).sha256
	@mkdir -p $(4)
	@log=$(3)/handoff_sdc_$(1)_$(2).log; \
	MODE_SDC=constraints/$(TOP)_$(1).sdc CORNER=$(2) HANDOFF_DIR=$(4) $$(call run_layout,flow/handoff_sdc.tcl,$(3)) > $$$$log 2>&1 \
	    || { tail -n 20 $$$$log; echo "hand-off constraints failed at $(1) $(2), see $$$$log"; exit 1; }; \
	grep '^handoff sdc' $$$$log

$(4)/$(TOP)_$(1)_$(2).lib: $(4)/$(TOP)_$(1)_$(2).sdc
	@log=$(3)/views_out_$(1)_$(2).log; \
	MODE=$(1) CORNER=$(2) HANDOFF_DIR=$(4) WRITE_ABSTRACT=$$(if $$(filter $$@,$(firstword $(call handoff_libs,$(4)))),1,0) \
	    $$(call run_layout,flow/views_out.tcl,$(3)) > $$$$log 2>&1 \
	    || { tail -n 20 $$$$log; echo "hand-off views failed at $(1) $(2), see $$$$log"; exit 1; }
endef

$(eval $(call handoff_set,handoff,$(LAYOUT_DIR),$(HANDOFF_DIR),handoff))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_view,$(mode),$(corner),$(LAYOUT_DIR),$(HANDOFF_DIR),handoff))))

# Model check
# The hand-off Liberty in a wrapper, timed with the hand-off constraints,
# against the routed block timed flat with the same constraints and with the
# mode's own; both flat runs of a mode and corner go side by side.
# An ECO's layout is checked with MODEL_RELEASE=eco.
MODEL_RELEASE ?=
MODEL_HANDOFF := $(if $(MODEL_RELEASE),handoff-eco,handoff)
MODEL_HANDOFF_DIR := $(if $(MODEL_RELEASE),$(ECO_HANDOFF_DIR),$(HANDOFF_DIR))
MODEL_LAYOUT_DIR := $(if $(MODEL_RELEASE),$(ECO_LAYOUT_DIR),$(LAYOUT_DIR))
MODEL_CHECK_DIR = $(CHECKS_DIR)/model_check$(if $(MODEL_RELEASE),_$(MODEL_RELEASE))
MODEL_CASES := $(sort $(wildcard tests/cases/model_check/*.tcl))
# $(1) mode, $(2) corner, $(3) role, $(4) folder, $(5) case script or nothing
model_check = MODE=$(1) CORNER=$(2) MODEL_ROLE=$(3) CHECK_DIR=$(4) HANDOFF_DIR=$(MODEL_HANDOFF_DIR) CHECK_CASE=$(5) \
    $(call run_layout,flow/model_check.tcl,$(MODEL_LAYOUT_DIR)) > $(4)/$(3)_$(1)_$(2).log 2>&1

# $(1) mode, $(2) corner, $(3) folder
define model_check_flat
$(call model_check,$(1),$(2),reference,$(3)) & reference=$$!; \
$(call model_check,$(1),$(2),flat,$(3)) || { tail -n 5 $(3)/flat_$(1)_$(2).log; exit 1; }; \
wait $$reference || { tail -n 5 $(3)/reference_$(1)_$(2).log; exit 1; }
endef

model-check: $(MODEL_HANDOFF)
	@rm -rf $(MODEL_CHECK_DIR) && mkdir -p $(MODEL_CHECK_DIR)
	@status=0; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    $(call model_check_flat,$${mode},$${corner},$(MODEL_CHECK_DIR)); \
	    $(call model_check,$${mode},$${corner},model,$(MODEL_CHECK_DIR)) || status=1; \
	    grep -E '^(model check|FAIL|not compared|untimed)' $(MODEL_CHECK_DIR)/model_$${mode}_$${corner}.log \
	        || { tail -n 5 $(MODEL_CHECK_DIR)/model_$${mode}_$${corner}.log; status=1; }; \
	done; done; exit $$status

# Each case changes the model of func at SS and must fail the comparison
model-check-case: $(MODEL_HANDOFF)
	@rm -rf $(MODEL_CHECK_DIR)-cases && mkdir -p $(MODEL_CHECK_DIR)-cases
	@$(call model_check_flat,func,ss,$(MODEL_CHECK_DIR)-cases)
	@for case in $(MODEL_CASES); do \
	    folder=$(MODEL_CHECK_DIR)-cases/$$(basename $$case .tcl); mkdir -p $$folder; \
	    cp $(MODEL_CHECK_DIR)-cases/*.tsv $$folder/; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    if $(call model_check,func,ss,model,$$folder,$$case); then echo "case $$case passed the check"; exit 1; fi; \
	    grep -q -- "$$expect" $$folder/model_func_ss.log && ! grep -qx 'model check func ss: pass' $$folder/model_func_ss.log \
	        || { tail -n 5 $$folder/model_func_ss.log; echo "case $$case failed without: $$expect"; exit 1; }; \
	    echo "failed as expected: $$case"; grep -m 3 '^FAIL' $$folder/model_func_ss.log; \
	done

# Layout and schedule under check
# The final layout and signoff/skew_schedule.tsv by default. Another routed
# layout with the same file names can be checked against its own schedule,
# as in make skew-schedule clock-report CHECK_LAYOUT_DIR=build/eco/layout
# SKEW_SCHEDULE=signoff/skew_schedule_eco.tsv. Only the default folder is
# built when out of date, and logs of another schedule go to folders named
# after it.
CHECK_LAYOUT_DIR ?= $(LAYOUT_DIR)
SKEW_SCHEDULE ?= signoff/skew_schedule.tsv
CHECKED_LAYOUT := $(if $(filter $(abspath $(LAYOUT_DIR)),$(abspath $(CHECK_LAYOUT_DIR))),$(LAYOUT_DIR)/6_final.odb)
SCHEDULE_TAG := $(if $(filter-out signoff/skew_schedule.tsv,$(SKEW_SCHEDULE)),_$(basename $(notdir $(SKEW_SCHEDULE))))
SCHEDULE_COMMAND := $(strip make skew-schedule $(if $(CHECKED_LAYOUT),,CHECK_LAYOUT_DIR=$(CHECK_LAYOUT_DIR)) \
    $(if $(SCHEDULE_TAG),SKEW_SCHEDULE=$(SKEW_SCHEDULE)))

SKEW_DIR := build/skew

# Setup slack into and out of every register and macro at the slow corner,
# and hold at the fast one, from which the useful-skew groups are chosen
.PHONY: skew-candidates skew-schedule skew-schedule-case
skew-candidates: $(LAYOUT_DIR)/6_final.odb
	@mkdir -p $(SKEW_DIR)
	@for corner in ss ff; do \
	    CORNER=$$corner SLACK_TABLE=$(SKEW_DIR)/candidates_$$corner.tsv $(call run_layout,flow/skew_candidates.tcl) \
	        > $(SKEW_DIR)/candidates_$$corner.log 2>&1 || { tail -n 5 $(SKEW_DIR)/candidates_$$corner.log; exit 1; }; \
	    tail -n 1 $(SKEW_DIR)/candidates_$$corner.log; \
	done

# Skew schedule of a routed layout: offsets and setup slack at the slow
# corner, then offsets and hold at the fast one, which writes the schedule
SKEW_SCHEDULE_DIR := $(SKEW_DIR)$(SCHEDULE_TAG)
# $(1) corner, $(2) work folder, $(3) case script or nothing
skew_schedule = CORNER=$(1) CHECK_LAYOUT_DIR=$(CHECK_LAYOUT_DIR) SCHEDULE_WORK=$(2)/schedule_ss.tsv \
    SKEW_SCHEDULE=$(SKEW_SCHEDULE) SCHEDULE_COMMAND='$(SCHEDULE_COMMAND)' CHECK_CASE=$(3) \
    $(call run_layout,flow/skew_schedule.tcl)

skew-schedule: $(CHECKED_LAYOUT)
	@mkdir -p $(SKEW_SCHEDULE_DIR) && rm -f $(SKEW_SCHEDULE_DIR)/schedule_ss.tsv
	@for corner in ss ff; do \
	    log=$(SKEW_SCHEDULE_DIR)/schedule_$$corner.log; \
	    $(call skew_schedule,$$corner,$(SKEW_SCHEDULE_DIR),) > $$log 2>&1 \
	        || { grep -E '^(FAIL|Error)' $$log; tail -n 5 $$log; exit 1; }; \
	    grep -E "^skew schedule $$corner:" $$log | tail -n 1; \
	done

# Skew schedule and clock report at the clock-tree stage, on wires estimated
# from the placement, so that the tree is read before any routing. The
# schedule of the tree goes to its own folder, and the clock report holds
# the tree to it.
TREE_CHECK_DIR := $(SKEW_DIR)-tree
.PHONY: tree-clock-checks
tree-clock-checks: SKEW_SCHEDULE = $(TREE_CHECK_DIR)/skew_schedule.tsv
tree-clock-checks: $(LAYOUT_DIR)/3_cts.odb
	@mkdir -p $(TREE_CHECK_DIR) && rm -f $(TREE_CHECK_DIR)/schedule_ss.tsv $(TREE_CHECK_DIR)/skew_schedule.tsv
	@for corner in ss ff; do \
	    log=$(TREE_CHECK_DIR)/schedule_$$corner.log; \
	    LAYOUT_DB=$(LAYOUT_DIR)/3_cts.odb SPEF= $(call skew_schedule,$$corner,$(TREE_CHECK_DIR),) > $$log 2>&1 \
	        || { grep -E '^(FAIL|Error)' $$log; tail -n 5 $$log; exit 1; }; \
	    grep -E "^skew schedule $$corner:" $$log | tail -n 1; \
	done
	@status=0; for sdc in $(MODE_SDCS); do for corner in ss ff; do \
	    log=$(TREE_CHECK_DIR)/$$(basename $$sdc .sdc)_$$corner.log; \
	    LAYOUT_DB=$(LAYOUT_DIR)/3_cts.odb SPEF= $(call clock_report,$$sdc,$$corner,$(TREE_CHECK_DIR)/skew_schedule.tsv) > $$log 2>&1 || status=1; \
	    grep -E '^(clock|FAIL)' $$log || { echo "FAIL: no clock report in $$log"; status=1; }; \
	done; done; exit $$status

# Each case changes the timing of the slow session, which must then fail
SKEW_CASES := $(sort $(wildcard tests/cases/skew_schedule/*.tcl))
skew-schedule-case: $(CHECKED_LAYOUT)
	@for case in $(SKEW_CASES); do \
	    folder=$(SKEW_SCHEDULE_DIR)-cases/$$(basename $$case .tcl); \
	    rm -rf $$folder && mkdir -p $$folder; \
	    log=$$folder/schedule_ss.log; expect=$$(sed -n 's/^# expect: //p' $$case); \
	    if $(call skew_schedule,ss,$$folder,$$case) > $$log 2>&1; then echo "case $$case passed the check"; exit 1; fi; \
	    grep -q -- "$$expect" $$log && ! grep -q '^skew schedule ss: [0-9]* pins$$' $$log \
	        || { tail -n 5 $$log; echo "case $$case failed without: $$expect"; exit 1; }; \
	    echo "failed as expected: $$case"; grep -m 3 '^FAIL' $$log; \
	done

# Clock insertion delay and skew of a routed layout, at each mode and corner,
# against the specification's limits and its skew schedule, and the clock
# gate in front of each macro clock pin
CLOCK_REPORT_DIR = $(CHECKS_DIR)/clock_report$(SCHEDULE_TAG)
UNGATED_MACRO_PINS ?= signoff/ungated_macro_clock_pins.tsv
# $(1) constraints, $(2) corner, $(3) schedule, $(4) list of ungated macro
# clock pins if not UNGATED_MACRO_PINS
clock_report = CORNER=$(2) MODE_SDC=$(1) CHECK_LAYOUT_DIR=$(CHECK_LAYOUT_DIR) SKEW_SCHEDULE=$(3) \
    UNGATED_MACRO_PINS=$(or $(4),$(UNGATED_MACRO_PINS)) $(call run_layout,flow/clock_report.tcl)

clock-report: $(CHECKED_LAYOUT)
	@mkdir -p $(CLOCK_REPORT_DIR)
	@status=0; for sdc in $(MODE_SDCS); do for corner in ss ff; do \
	    log=$(CLOCK_REPORT_DIR)/$$(basename $$sdc .sdc)_$$corner.log; \
	    $(call clock_report,$$sdc,$$corner,$(SKEW_SCHEDULE)) > $$log 2>&1 || status=1; \
	    grep -E '^(clock|FAIL)' $$log || { echo "FAIL: no clock report in $$log"; status=1; }; \
	done; done; exit $$status

# Worst setup path between two groups of pins on the final layout, by
# default the LBR's read word into the control port's read data. An empty
# PATH_FROM takes every start.
.PHONY: path-report path-reports
PATH_FROM ?= u_lbr.read_data_q*/CLK
PATH_TO ?= u_csr.rdata_q*/D
PATH_NAME ?= lbr_read
path-report: $(CHECKED_LAYOUT)
	@mkdir -p $(CHECKS_DIR)
	@for corner in ss ff; do \
	    log=$(CHECKS_DIR)/path_report_$(PATH_NAME)_$$corner.log; \
	    PATH_FROM='$(PATH_FROM)' PATH_TO='$(PATH_TO)' CORNER=$$corner MODE_SDC=$(FUNC_SDC) CHECK_LAYOUT_DIR=$(CHECK_LAYOUT_DIR) \
	        $(call run_layout,flow/path_report.tcl) > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
	    grep '^path report' $$log; \
	done

# The LBR read path, and the enables of the macro gates of each clock
# Resolution time of each synchronizer's first stage at SS on the final
# layout, with the sign-off's own extracted parasitics, so it runs after the
# sign-off. RESOLUTION_LIMIT_PS is the least time on which the
# specification's MTBF rests (section Synchronizers at the grade).
SYNC_SPEF ?= build/signoff/$(TOP)/parasitics/SS.spef
RESOLUTION_LIMIT_PS ?= 664.3
.PHONY: sync-resolution sync-resolution-case
sync_resolution = CHECK_LAYOUT_DIR=$(CHECK_LAYOUT_DIR) MODE_SDC=$(FUNC_SDC) SYNC_SPEF=$(SYNC_SPEF) \
    RESOLUTION_LIMIT_PS=$(1) $(call run_layout,flow/sync_resolution.tcl)

sync-resolution: $(CHECKED_LAYOUT)
	@mkdir -p $(CHECKS_DIR)
	@$(call sync_resolution,$(RESOLUTION_LIMIT_PS)) > $(CHECKS_DIR)/sync_resolution.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(CHECKS_DIR)/sync_resolution.log; tail -n 3 $(CHECKS_DIR)/sync_resolution.log; exit 1; }
	@grep -E '^sync' $(CHECKS_DIR)/sync_resolution.log

# A limit above every resolution time must fail the check
sync-resolution-case: $(CHECKED_LAYOUT)
	@mkdir -p $(CHECKS_DIR)
	@if $(call sync_resolution,2000) > $(CHECKS_DIR)/sync_resolution_case.log 2>&1; then \
	    echo "case: a 2000 ps limit passed the check"; exit 1; fi; \
	grep -m 1 '^FAIL: sync' $(CHECKS_DIR)/sync_resolution_case.log || { tail -n 3 $(CHECKS_DIR)/sync_resolution_case.log; exit 1; }; \
	echo "failed as expected: sync resolution with a 2000 ps limit"

path-reports: $(CHECKED_LAYOUT)
	$(MAKE) path-report
	$(MAKE) path-report PATH_NAME=write_gates PATH_FROM= PATH_TO='u_ring.*.u_wclk_gate.u_icg/ENA'
	$(MAKE) path-report PATH_NAME=read_gates PATH_FROM= PATH_TO='u_ring.*.u_rclk_gate.u_icg/ENA'
	$(MAKE) path-report PATH_NAME=stack_gates PATH_FROM= PATH_TO='u_compressor.*.u_clk_gate.u_icg/ENA'

# The hand-off views of this layout against those of release 1.1. The
# abstract must be the released one byte for byte, and each timing view must
# keep the released arcs. The case changes a copy of the abstract.
RELEASE_VIEWS := signoff/handoff_views_1.1.tsv
.PHONY: compare-release-views compare-release-views-case
compare-release-views: handoff
	@mkdir -p $(CHECKS_DIR)
	python3 flow/compare_views.py $(RELEASE_VIEWS) $(HANDOFF_DIR) --same $(TOP).lef | tee $(CHECKS_DIR)/compare_views.log

compare-release-views-case: handoff
	@rm -rf $(CHECKS_DIR)/views-case && mkdir -p $(CHECKS_DIR)/views-case
	@cp $(HANDOFF_DIR)/* $(CHECKS_DIR)/views-case/
	@sed -i -f tests/cases/compare_views/lef_pin_moved.sed $(CHECKS_DIR)/views-case/$(TOP).lef
	@python3 flow/compare_views.py $(RELEASE_VIEWS) $(CHECKS_DIR)/views-case --same $(TOP).lef \
	    > $(CHECKS_DIR)/views-case.log 2>&1; \
	$(call judge_case,$(CHECKS_DIR)/views-case.log,must stay as released,)

# The same report with every insertion limit at 1 ps must fail on insertion.
# Each sed case under tests/cases/clock_report edits a copy of the schedule,
# or of the list of ungated macro clock pins when its name begins with
# ungated_, and its expect line is a pattern. Each Tcl case edits the design
# in the report's own session, leaving the database as it is, and its expect
# line is plain text. The report at SS must fail for the reason that the
# case's expect line names.
CLOCK_CASES := $(sort $(wildcard tests/cases/clock_report/*.sed))
CLOCK_DESIGN_CASES := $(sort $(wildcard tests/cases/clock_report/*.tcl))
clock-report-case: $(CHECKED_LAYOUT)
	@mkdir -p $(CLOCK_REPORT_DIR)
	@log=$(CLOCK_REPORT_DIR)/limit_1ps.log; \
	CLOCK_LIMIT_PS=1 $(call clock_report,$(FUNC_SDC),ss,$(SKEW_SCHEDULE)) > $$log 2>&1; \
	$(call judge_case,$$log,^FAIL: clk_core insertion,clock report func ss: pass)
	@for case in $(CLOCK_CASES); do \
	    name=$(CLOCK_REPORT_DIR)/$$(basename $$case .sed); \
	    schedule=$(SKEW_SCHEDULE); ungated=$(UNGATED_MACRO_PINS); \
	    case $$(basename $$case) in \
	        ungated_*) original=$$ungated; ungated=$$name.tsv ;; \
	        *) original=$$schedule; schedule=$$name.tsv ;; \
	    esac; \
	    sed -f $$case $$original > $$name.tsv; \
	    if cmp -s $$original $$name.tsv; then echo "case $$case changes nothing in $$original"; exit 1; fi; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    if $(call clock_report,$(FUNC_SDC),ss,$$schedule,$$ungated) > $$name.log 2>&1; then echo "case $$case passed the check"; exit 1; fi; \
	    grep -q -- "$$expect" $$name.log && ! grep -qx 'clock report func ss: pass' $$name.log \
	        || { tail -n 5 $$name.log; echo "case $$case failed without: $$expect"; exit 1; }; \
	    echo "failed as expected: $$case"; grep -m 3 '^FAIL' $$name.log; \
	done
	@for case in $(CLOCK_DESIGN_CASES); do \
	    name=$(CLOCK_REPORT_DIR)/$$(basename $$case .tcl); expect=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$expect" ] || { echo "case $$case has no expect line"; exit 1; }; \
	    if CHECK_CASE=$$case $(call clock_report,$(FUNC_SDC),ss,$(SKEW_SCHEDULE)) > $$name.log 2>&1; then \
	        echo "case $$case passed the check"; exit 1; fi; \
	    grep -q '^case: ' $$name.log && grep -qF -- "$$expect" $$name.log && ! grep -qx 'clock report func ss: pass' $$name.log \
	        || { tail -n 5 $$name.log; echo "case $$case failed without: $$expect"; exit 1; }; \
	    echo "failed as expected: $$case"; grep -m 3 '^FAIL' $$name.log; \
	done

# Testbench
# Each run of design.json's bench passes when its last line is BENCH PASS,
# not counting the simulator's own lines, which begin with a dash.
BENCH_DIR ?= build/bench
BENCH_TOP := $(shell jq -r '.bench.top // empty' $(DESIGN_JSON) 2>/dev/null)
BENCH_FILES := $(shell jq -r '.bench.files[]?' $(DESIGN_JSON) 2>/dev/null)
BENCH_TIMESCALE := $(shell jq -r '.bench.timescale // "1ns/1ps"' $(DESIGN_JSON) 2>/dev/null)
CORE_PERIOD_NS := $(shell jq -r '.clocks[0].period_ns // empty' $(DESIGN_JSON) 2>/dev/null)
BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)

# The RTL's own assertions are on in every run, as they are not in the
# sign-off's build of the same bench. The bench's main process becomes one
# coroutine of about 69,000 lines of C++, which the compiler optimizes for
# ten minutes; unoptimized, the whole bench builds in about a minute and its
# twelve runs take about a minute more (record ci-1).
BENCH_FLAGS := --binary --timing --assert -Wno-fatal -j 4 -CFLAGS -O0 --timescale $(BENCH_TIMESCALE)

# Runs that set RTL registers at power-up, from a module bound into the
# bench. A netlist keeps none of those names, so these runs are the
# project's own and not in design.json, whose bench the sign-off also runs
# on the netlists.
BENCH_STATE_FILES := tb/btu_powerup_state.sv
BENCH_STATE_RUNS := +test=powerup +powerup=core_first_configured +mesh_period_ns=1.110

bench: $(BENCH_BINARY)
	@{ jq -r '.bench.plusargs[]' $(DESIGN_JSON); printf '%s\n' '$(BENCH_STATE_RUNS)'; } | { status=0; index=0; \
	while read -r plusargs; do \
	    index=$$((index + 1)); log=$(BENCH_DIR)/run$$index.log; \
	    timeout 600 $(BENCH_BINARY) $$plusargs +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "pass  $$plusargs"; else echo "FAIL  $$plusargs ($$log)"; status=1; fi; \
	done; exit $$status; }

$(STAMPS)/bench.sha256: FORCE
	$(call update_stamp,$(BENCH_FILES) $(BENCH_STATE_FILES) $(RTL_FILES) $(DESIGN_JSON),'$(shell verilator --version)' '$(BENCH_FLAGS)')

$(BENCH_BINARY): $(STAMPS)/bench.sha256
	@test -n "$(BENCH_TOP)" || { echo "design.json names no bench"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --top-module $(BENCH_TOP) \
	    -Mdir $(BENCH_DIR)/obj $(BENCH_FILES) $(BENCH_STATE_FILES) $(RTL_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# Power-up from random start states
# The bench's power-up phases run alone (+test=powerup), each from
# POWERUP_STATES random start states of the block and with the bench's seed
# set to the state's number. A run passes as a run of the bench does, and
# the target fails on any run that does not. core_first_configured sets the
# handshake and pointer registers itself, so its runs vary only the rest of
# the state, which the bench's own run starts at zero.
POWERUP_DIR := build/powerup-random
POWERUP_STATES ?= 200
POWERUP_JOBS ?= 4
POWERUP_ORDERS := core_first mesh_first core_first_configured
MESH_PERIOD_NS := $(shell jq -r '.clocks[1].period_ns // empty' $(DESIGN_JSON) 2>/dev/null)
POWERUP_LOGS := $(foreach order,$(POWERUP_ORDERS),$(foreach state,$(shell seq 1 $(POWERUP_STATES)),$(POWERUP_DIR)/$(order)-$(state).log))
.PHONY: powerup-random powerup-runs

powerup-random:
	@rm -rf $(POWERUP_DIR) && mkdir -p $(POWERUP_DIR)
	@printf '%s\n' $(abspath $(BENCH_FILES) $(BENCH_STATE_FILES) $(RTL_FILES)) > $(POWERUP_DIR)/files.f
	@$(MAKE) --no-print-directory -j $(POWERUP_JOBS) powerup-runs
	@failed=0; for log in $(POWERUP_LOGS); do \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	        failed=$$((failed + 1)); echo "FAIL  $$log: $$(grep -m 1 'BENCH ERROR' $$log | cut -c 1-200)"; fi; \
	done; echo "$$failed of $(words $(POWERUP_LOGS)) power-up runs failed"; [ $$failed -eq 0 ]

powerup-runs: $(POWERUP_LOGS)

$(POWERUP_DIR)/%.log:
	@order=$$(echo $* | cut -d- -f1); state=$$(echo $* | cut -d- -f2); \
	$(call simulate_random_start,$(POWERUP_DIR)/files.f,$$state,$@,+test=powerup +powerup=$$order +seed=$$state \
	    +mesh_period_ns=$(MESH_PERIOD_NS) +period_ns=$(CORE_PERIOD_NS)) || true

# RTL assertions and the bench's own checks, each seen to fail a run on a
# mutated copy of an RTL file. A case is a sed script with the file in its
# "file:" line and the run's plusargs in its "run:" line. A case named after
# an assertion must stop its run at that assertion, which the simulator names
# by file and line only, so the line is looked up in the mutated copy. Any
# other case gives the bench's error text in an "expect:" line. Case builds
# skip the C++ optimizer as the bench's do, and each case runs only one
# short run.
ASSERTION_DIR := build/assertion-cases
ASSERTION_CASES := $(sort $(wildcard tests/cases/assertions/*.sed))

assertion-cases: $(addprefix $(ASSERTION_DIR)/,$(notdir $(ASSERTION_CASES:.sed=)))

$(ASSERTION_DIR)/%: FORCE
	@rm -rf $@ && mkdir -p $@
	@case=tests/cases/assertions/$*.sed; \
	file=$$(sed -n 's/^# file: //p' $$case); plusargs=$$(sed -n 's/^# run: //p' $$case); \
	pattern=$$(sed -n 's/^# expect: //p' $$case); copy=$@/$$(basename "$$file"); \
	[ -f "$$file" ] && [ -n "$$plusargs" ] || { echo "case $* names no RTL file or no run"; exit 1; }; \
	sed -f $$case $$file > $$copy; \
	if cmp -s $$file $$copy; then echo "case $* changes nothing in $$file"; exit 1; fi; \
	if [ -z "$$pattern" ]; then \
	    line=$$(grep -n "assert property ($*);" $$copy | cut -d: -f1); \
	    [ -n "$$line" ] || { echo "case $*: $$file holds no assertion $* and the case expects no text"; exit 1; }; \
	    pattern="%Error: ([^ ]*/)?$$(basename $$copy):$$line: Assertion failed"; \
	fi; \
	verilator $(BENCH_FLAGS) --top-module $(BENCH_TOP) -Mdir $@/obj $(BENCH_FILES) $(BENCH_STATE_FILES) \
	    $$(printf '%s\n' $(RTL_FILES) | sed "s|^$$file\$$|$$copy|") > $@/build.log 2>&1 \
	    || { tail -n 20 $@/build.log; echo "case $*: the bench did not build"; exit 1; }; \
	timeout 600 $@/obj/V$(BENCH_TOP) $$plusargs +period_ns=$(CORE_PERIOD_NS) > $@/run.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $@/run.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $@/run.log; then \
	    echo "case $*: the run passed, see $@/run.log"; exit 1; fi; \
	grep -m 1 -E "$$pattern" $@/run.log || { tail -n 5 $@/run.log; \
	    echo "case $*: the run failed (exit status $$status) without: $$pattern"; exit 1; }; \
	echo "failed as expected: $* ($$plusargs)"

# Proofs of the RTL's assertions
# The formal front end reads no concurrent assertions, so each one is stated
# again in tests/formal/NAME.sv, bound into its module, and the module's own
# are stripped from the copy that the proof reads. A proof passes only when
# it ends PASS. Every case of assertion-cases that has a proof must make it
# end FAIL, and an undecided proof or a time-out fails either target.
PROOF_DIR := build/assertion-proofs
PROOF_MODULES := $(wildcard tests/formal/*_proof.sv)
PROOF_NAMES := $(sort $(basename $(notdir $(filter-out $(PROOF_MODULES),$(wildcard tests/formal/*.sv)))))
PROOF_CASES := $(filter $(PROOF_NAMES),$(notdir $(ASSERTION_CASES:.sed=)))

# $(1) work folder, $(2) assertion, $(3) RTL file of its module
define run_proof
rm -rf $(1) && mkdir -p $(1); \
module=$$(sed -n 's/^bind \([a-z_0-9]*\) .*/\1/p' tests/formal/$(2).sv); \
[ -n "$$module" ] || { echo "tests/formal/$(2).sv binds into no module"; exit 1; }; \
sed '/^  property /,/^  assert property/d' $(3) > $(1)/$$module.sv; \
others=$$(for file in $(abspath $(RTL_FILES)); do [ "$$(basename $$file)" = "$$module.sv" ] && continue; \
    sed '/^  property /,/^  assert property/d' $$file > $(1)/$$(basename $$file) && realpath $(1)/$$(basename $$file); done); \
printf '%s\n' '[options]' 'mode prove' '' '[engines]' 'abc pdr' '' '[script]' \
    "read_slang $$(for f in $$others $(PROOF_MODULES); do printf '%s ' $$(basename $$f); done)$$module.sv $(2).sv --top $$module" \
    "prep -top $$module" '' '[files]' $$others $(abspath $(PROOF_MODULES) tests/formal/$(2).sv) \
    $$(realpath $(1))/$$module.sv > $(1)/proof.sby; \
( cd $(1) && timeout 900 sby -f proof.sby > proof.log 2>&1 ); status=$$?; \
grep -E 'DONE|failed assertion' $(1)/proof.log
endef

assertion-proofs: $(addprefix $(PROOF_DIR)/,$(PROOF_NAMES))

$(PROOF_DIR)/%: FORCE
	@module=$$(sed -n 's/^bind \([a-z_0-9]*\) .*/\1/p' tests/formal/$*.sv); \
	$(call run_proof,$@,$*,rtl/$$module.sv); \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $@/proof.log; then echo "proved: $*"; \
	else tail -n 5 $@/proof.log; echo "$* not proved (exit status $$status), see $@/proof.log"; exit 1; fi

assertion-proof-cases: $(addprefix $(PROOF_DIR)-cases/,$(PROOF_CASES))

$(PROOF_DIR)-cases/%: FORCE
	@mkdir -p $(dir $@)
	@file=$$(sed -n 's/^# file: //p' tests/cases/assertions/$*.sed); \
	sed -f tests/cases/assertions/$*.sed $$file > $@.sv; \
	$(call run_proof,$@,$*,$@.sv); \
	if [ $$status -ne 0 ] && grep -q 'DONE (FAIL' $@/proof.log && grep -q 'failed assertion' $@/proof.log; then \
	    echo "failed as expected: proof of $*"; \
	else tail -n 5 $@/proof.log; echo "case $*: the proof did not fail (exit status $$status), see $@/proof.log"; exit 1; fi

# LBR window against release 1.1
# The circular LBR and a copy of release 1.1's shifting LBR take the same
# records, and the circular one must read one edge later what the shifting one
# reads. Every clock gate becomes a clock enable on clk_core (formalff
# -declockgate in the proof's script), which is what the kit's latch gate does
# with scan_en at 0. A gate that is not recognized leaves a derived clock,
# which stops the proof with an error. The front end reads no concurrent
# assertions, so they are stripped from the copy that the proof reads. The
# proof passes only when every task ends PASS. Each case damages a copy of the
# circular LBR, whose bounded task must then end FAIL with a counterexample
# in which a read differs; the inductive tasks would go on long after it. A
# time-out or an undecided proof fails either target.
.PHONY: lbr-window-proof lbr-window-proof-case
LBR_WINDOW_DIR := build/lbr-window-proof
LBR_WINDOW_FILES := rtl/models/ICGx1_ASAP7_75t_L.sv rtl/btu_clock_gate.sv \
    $(wildcard tests/formal/lbr_window/*.sv) tests/formal/lbr_window/lbr_window.sby
LBR_WINDOW_CASES := $(sort $(wildcard tests/cases/lbr_window/*.sed))
LBR_WINDOW_SVA := ^[[:space:]]*((assert|assume|cover) )?property

# $(1) work folder, $(2) circular LBR source, $(3) tasks of the proof (all if empty)
define run_lbr_window
rm -rf $(1) && mkdir -p $(1); \
cp $(LBR_WINDOW_FILES) $(1)/; \
sed -E '/^[[:space:]]*property /,/^[[:space:]]*assert property/d' $(2) > $(1)/btu_lbr.sv; \
if grep -qE '$(LBR_WINDOW_SVA)' $(1)/btu_lbr.sv; then echo "a concurrent assertion is left in $(1)/btu_lbr.sv"; exit 1; fi; \
( cd $(1) && timeout 900 sby -j 2 -f lbr_window.sby $(3) > proof.log 2>&1 ); status=$$?; \
grep -E 'DONE|failed assertion' $(1)/proof.log
endef

lbr-window-proof:
	@$(call run_lbr_window,$(LBR_WINDOW_DIR),rtl/btu_lbr.sv,); \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(LBR_WINDOW_DIR)/proof.log && ! grep 'DONE (' $(LBR_WINDOW_DIR)/proof.log | grep -qv 'DONE (PASS'; then \
	    echo "proved: LBR window against release 1.1"; \
	else tail -n 5 $(LBR_WINDOW_DIR)/proof.log; echo "LBR window not proved (exit status $$status), see $(LBR_WINDOW_DIR)/proof.log"; exit 1; fi

lbr-window-proof-case: $(addprefix $(LBR_WINDOW_DIR)-cases/,$(notdir $(LBR_WINDOW_CASES:.sed=)))
	@[ -n "$(LBR_WINDOW_CASES)" ] || { echo "no case in tests/cases/lbr_window"; exit 1; }

$(LBR_WINDOW_DIR)-cases/%: FORCE
	@mkdir -p $(dir $@)
	@sed -f tests/cases/lbr_window/$*.sed rtl/btu_lbr.sv > $@.sv; \
	if cmp -s rtl/btu_lbr.sv $@.sv; then echo "case $* changes nothing in rtl/btu_lbr.sv"; exit 1; fi; \
	$(call run_lbr_window,$@,$@.sv,bounded); \
	if [ $$status -ne 0 ] && grep -q 'DONE (FAIL' $@/proof.log && grep -q 'failed assertion .*read_equal' $@/proof.log; then \
	    echo "failed as expected: LBR window proof with $*"; \
	else tail -n 5 $@/proof.log; echo "case $*: the proof did not fail (exit status $$status), see $@/proof.log"; exit 1; fi

# Picture of a layout, drawn from its DEF
PICTURE_STAGE ?= 2_place
picture: $(LAYOUT_DIR)/$(PICTURE_STAGE).odb
	PICTURE_DEF=$(LAYOUT_DIR)/$(PICTURE_STAGE).def PICTURE_PNG=$(LAYOUT_DIR)/$(PICTURE_STAGE).png \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -gui flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	@test -s $(LAYOUT_DIR)/$(PICTURE_STAGE).png || { tail -n 20 $(LAYOUT_DIR)/picture.log; exit 1; }

# The README's picture of the final layout
readme-picture: $(LAYOUT_DIR)/6_final.odb
	$(MAKE) picture PICTURE_STAGE=6_final
	convert $(LAYOUT_DIR)/6_final.png -resize 480x480 -colors 64 -strip PNG8:doc/layout.png

# Global-route congestion map and the fill bus's share of each layer
congestion: $(LAYOUT_DIR)/6_final.odb
	python3 flow/congestion_map.py $(LAYOUT_DIR)/4_congestion.rpt $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/congestion.png
	python3 flow/fill_bus_layers.py $(LAYOUT_DIR)/6_final.def

# Floorplan and scan targets on the placed design, and the check's own bad cases
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_check/*.tcl))
check_floorplan = LAYOUT_DIR=$(LAYOUT_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CHECK_CASE=$(1) \
    openroad -no_splash -exit flow/check_floorplan.tcl

floorplan-check: $(LAYOUT_DIR)/2_place.odb
	$(call check_floorplan,) > $(LAYOUT_DIR)/check_floorplan.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/check_floorplan.log; exit 1; }
	@grep -E '^(FAIL|check_floorplan)' $(LAYOUT_DIR)/check_floorplan.log || tail -n 3 $(LAYOUT_DIR)/check_floorplan.log

floorplan-check-cases: $(LAYOUT_DIR)/2_place.odb
	@for case in $(FLOORPLAN_CASES); do \
	    log=$(LAYOUT_DIR)/check_$$(basename $$case .tcl).log; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    if $(call check_floorplan,$$case) > $$log 2>&1; then echo "case $$case passed the check"; exit 1; fi; \
	    grep -qF "$$expect" $$log || { echo "case $$case failed without: $$expect"; tail -n 5 $$log; exit 1; }; \
	    echo "failed as expected: $$case"; \
	done

# Reset structure of the synthesized netlist, and the check's own bad cases
RESET_STRUCTURE_DIR = $(CHECKS_DIR)/reset_structure
RESET_STRUCTURE_CASES := $(sort $(wildcard tests/cases/reset_structure/*.tcl))
reset_structure = NETLIST=$(NETLIST) SDC=$(FUNC_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CHECK_CASE=$(1) \
    openroad -no_splash -no_init -exit flow/reset_structure.tcl

reset-structure: $(NETLIST) $(TRIMMED_LEF)
	@mkdir -p $(RESET_STRUCTURE_DIR)
	@$(call reset_structure,) > $(RESET_STRUCTURE_DIR)/check.log 2>&1; status=$$?; \
	grep -E '^(synchronizer|rule|FAIL|RESET STRUCTURE)' $(RESET_STRUCTURE_DIR)/check.log; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(RESET_STRUCTURE_DIR)/check.log)" != "RESET STRUCTURE PASS" ]; then \
	    grep -q '^RESET STRUCTURE' $(RESET_STRUCTURE_DIR)/check.log || tail -n 5 $(RESET_STRUCTURE_DIR)/check.log; \
	    echo "reset structure failed, see $(RESET_STRUCTURE_DIR)/check.log"; exit 1; fi

# Each case alters the netlist in the check's own session, which must then
# fail with the text of its expect line
reset-structure-case: $(NETLIST) $(TRIMMED_LEF)
	@[ -n "$(RESET_STRUCTURE_CASES)" ] || { echo "no case under tests/cases/reset_structure"; exit 1; }
	@mkdir -p $(RESET_STRUCTURE_DIR)-cases
	@for case in $(RESET_STRUCTURE_CASES); do \
	    log=$(RESET_STRUCTURE_DIR)-cases/$$(basename $$case .tcl).log; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$expect" ] || { echo "case $$case has no expect line"; exit 1; }; \
	    if $(call reset_structure,$$case) > $$log 2>&1; then echo "case $$case passed the check"; exit 1; fi; \
	    grep -q '^case: ' $$log && grep -qF -- "$$expect" $$log && ! grep -qx 'RESET STRUCTURE PASS' $$log \
	        || { tail -n 5 $$log; echo "case $$case failed without: $$expect"; exit 1; }; \
	    grep -m 1 '^case: ' $$log; grep -m 1 -F -- "$$expect" $$log; echo "failed as expected: $$case"; \
	done

# Spare field: each stage's database from placement on against the
# placement's list, with the last one checked in full. spare-report takes
# every stage of the checked layout, spare-report-place the placed design
# alone. A Tcl case damages the last database in the report's own session,
# a sed case edits a copy of the list, and each must fail with the text of
# its expect line.
SPARE_STAGES := 2_place 3_cts 4_global_route 5_route 5_power 5_eco 6_final
SPARE_CASES := $(sort $(wildcard tests/cases/spare_report/*.tcl tests/cases/spare_report/*.sed))
SPARE_REPORT_DIR = $(CHECKS_DIR)/spare_report
.PHONY: spare-report spare-report-case spare-report-place spare-report-place-case

# $(1) stages, $(2) layout folder, $(3) case script or nothing, $(4) list if not the layout's
spare_report = CHECK_LAYOUT_DIR=$(2) SPARE_STAGES='$(1)' CHECK_CASE=$(3) SPARE_LIST=$(4) \
    $(call run_layout,flow/spare_report.tcl)

# $(1) stages, $(2) layout folder, $(3) log
define spare_report_run
@mkdir -p $(SPARE_REPORT_DIR)
@$(call spare_report,$(1),$(2),,) > $(3) 2>&1; status=$$?; \
grep -v -e '^read ' -e '^generated-by' $(3); \
[ $$status -eq 0 ] && grep -qx 'SPARE REPORT PASS' $(3) || { echo "spare report failed with exit status $$status, see $(3)"; exit 1; }
endef

# $(1) stages, $(2) layout folder, $(3) log prefix
define spare_report_cases
@mkdir -p $(SPARE_REPORT_DIR)
@[ -n '$(SPARE_CASES)' ] || { echo "no case in tests/cases/spare_report"; exit 1; }
@for case in $(SPARE_CASES); do \
    name=$(SPARE_REPORT_DIR)/$(3)_$$(basename $${case%.*}); log=$$name.log; \
    expect=$$(sed -n 's/^# expect: //p' $$case); \
    [ -n "$$expect" ] || { echo "case $$case has no expect line"; exit 1; }; \
    if [ "$${case##*.}" = sed ]; then \
        sed -f $$case $(2)/spares.tsv > $$name.tsv; \
        if cmp -s $(2)/spares.tsv $$name.tsv; then echo "case $$case changes nothing in $(2)/spares.tsv"; exit 1; fi; \
        script=; list=$$name.tsv; \
    else \
        script=$$case; list=; \
    fi; \
    if $(call spare_report,$(1),$(2),$$script,$$list) > $$log 2>&1; then echo "case $$case passed the check"; exit 1; fi; \
    { [ -z "$$script" ] || grep -q '^case: ' $$log; } && grep -q '^SPARE REPORT FAIL' $$log \
        && awk -v expect="$$expect" 'index($$0, "FAIL: ") == 1 && index($$0, expect) {found = 1} END {exit !found}' $$log \
        || { tail -n 5 $$log; echo "case $$case failed without: $$expect"; exit 1; }; \
    echo "failed as expected: $$case"; grep -m 1 -F -- "$$expect" $$log; \
done
endef

spare-report: $(CHECKED_LAYOUT)
	$(call spare_report_run,$(SPARE_STAGES),$(CHECK_LAYOUT_DIR),$(SPARE_REPORT_DIR)/final.log)

spare-report-case: $(CHECKED_LAYOUT)
	$(call spare_report_cases,$(SPARE_STAGES),$(CHECK_LAYOUT_DIR),final)

# The integration notes' table of clusters, written from the placement
.PHONY: spare-table
spare-table: $(LAYOUT_DIR)/2_place.odb
	python3 flow/spare_table.py $(LAYOUT_DIR)/spares.tsv $(LAYOUT_DIR)/scan_chains.txt doc/spare_clusters.rst

spare-report-place: $(LAYOUT_DIR)/2_place.odb
	$(call spare_report_run,2_place,$(LAYOUT_DIR),$(SPARE_REPORT_DIR)/place.log)

spare-report-place-case: $(LAYOUT_DIR)/2_place.odb
	$(call spare_report_cases,2_place,$(LAYOUT_DIR),place)

# Sign-off
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS := 8

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(LAYOUT_DIR)/2_place.def --out build/signoff/early

# SIGNOFF_FLAGS takes --record after a change that moves the main figures,
# and --release for a release
SIGNOFF_FLAGS ?=
signoff: synth layout
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks reset-structure spare-report skew-schedule clock-report model-check path-reports compare-release-views sync-resolution

# An ECO's sign-off on its layout, with the frozen table checked against
# the patch, then the own checks on that layout and its RTL
ECO_CHECKS := CHECKS_DIR=build/checks-eco CHECK_LAYOUT_DIR=$(ECO_LAYOUT_DIR) \
    CHECK_FLOORPLAN_DEF=$(LAYOUT_DIR)/1_floorplan.def RTL_FILES='$(ECO_RTL_FILES)'
signoff-eco: synth layout eco-layout eco-frozen-check
	@[ -n '$(ECO_SIGNOFF_CONFIG)' ] || { echo "ECO_SIGNOFF_CONFIG names no sign-off configuration"; exit 1; }
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks $(ECO_CHECKS)
	$(MAKE) skew-schedule clock-report $(ECO_CHECKS) SKEW_SCHEDULE=$(ECO_SKEW_SCHEDULE)
	$(MAKE) model-check MODEL_RELEASE=eco
	$(MAKE) compare-views

# Continuous integration: sign-off's function checks, the bench with the
# RTL's assertions, their proofs and their cases, the flow through placement
# with its checks, equivalence of the synthesized and placed netlists, the
# early sign-off on the placed design, the grade table, the own checks that
# need no routed layout (the reset structure among them), each with its bad
# cases, and the power-up phases from random start states.
# Every step starts as soon as what it needs is built, under one job server
# of CI_JOBS slots. A sign-off run takes one slot and runs its own jobs; the
# function checks build three benches at about one core each before their
# runs take CI_FUNCTION_JOBS, and the early sign-off times six scenes at
# once. The numbers keep the whole within the machine's 15 cores (record
# ci-1 gives each step's time). The sign-off runs get no job server of make.
CI_ONLY := lock,design,bench,coverage,mutants
CI_JOBS := 7
CI_FUNCTION_JOBS := 8
CI_EARLY_JOBS := 6
CI_STEPS := function bench assertion-cases assertion-proofs assertion-proof-cases lbr-window-proof lbr-window-proof-case place equiv-synth equiv-place equiv-place-case floorplan-check floorplan-check-cases spare-report-place spare-report-place-case reset-check reset-check-cases enable-shares-case grade-check grade-check-case signoff-early \
    stack-proof stack-proof-case counter-proof counter-proof-case stack-unit-bench stack-unit-bench-case mutant-cases \
    reset-structure reset-structure-case powerup-random
.PHONY: ci-steps ci-flow ci-bench ci-early
ci:
	signoff lock
	$(MAKE) -j $(CI_JOBS) ci-steps
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# The flow's steps and the bench each run in a make of their own, which
# always holds one slot; the seventeen assertion cases and the proofs share
# the slots that are left. Make starts a waiting step in no set order: in
# CI trial ci-10 synthesis and placement waited eight minutes for a slot,
# and in trials ci-11 and ci-12 the bench's build waited until the cases
# were nearly done, whether it stood after them or before them.
ci-steps: ci-function ci-flow ci-bench lbr-window-proof lbr-window-proof-case assertion-proofs \
    assertion-proof-cases reset-check reset-check-cases enable-shares-case grade-check grade-check-case \
    assertion-cases stack-proof stack-proof-case counter-proof counter-proof-case stack-unit-bench \
    stack-unit-bench-case mutant-cases powerup-random

ci-bench:
	$(MAKE) bench

ci-flow:
	$(MAKE) ci-early equiv-synth equiv-place equiv-place-case floorplan-check floorplan-check-cases spare-report-place \
	    spare-report-place-case reset-structure reset-structure-case

ci-function:
	MAKEFLAGS= signoff run $(SIGNOFF_CONFIG) -j $(CI_FUNCTION_JOBS) --only $(CI_ONLY) --out build/signoff/ci

ci-early: place
	MAKEFLAGS= signoff run $(SIGNOFF_CONFIG) -j $(CI_EARLY_JOBS) --early $(LAYOUT_DIR)/2_place.def --out build/signoff/early

# Functional ECO on the routed layout of the release
# The RTL, model and bench changes are one patch, applied to a copy of the
# sources under ECO_DIR; its design.json names the copied files. The release
# keeps building from the sources as they are. An ECO names its patch, the
# registers whose next state it may change, its sign-off configuration (which
# includes the generated frozen table) and its skew schedule, as in
#   make signoff-eco ECO_PATCH=eco/NAME.patch ECO_REGISTERS='u_unit.reg_q*' \
#       ECO_SIGNOFF_CONFIG=signoff/knapweed_btu_NAME.toml
ECO_PATCH ?=
ECO_REGISTERS ?=
ECO_SIGNOFF_CONFIG ?=
ECO_PREFIX ?= eco_
ECO_SKEW_SCHEDULE ?= signoff/skew_schedule_eco.tsv
ECO_FROZEN ?= signoff/$(TOP)_eco.frozen.toml
ECO_FROZEN_REASON ?= the cells that the patch replaces, in the fan-in of the changed registers
ECO_TARGETS := eco-source eco-synth eco-patch eco-patch-case eco-layout eco-frozen eco-frozen-check handoff-eco \
    signoff-eco eco-bench eco-bench-case compare-views eco-metal-synth eco-metal-patch eco-metal-patch-case \
    eco-metal-layout eco-metal-case signoff-eco-metal
ifneq ($(filter $(ECO_TARGETS),$(MAKECMDGOALS)),)
ifeq ($(ECO_PATCH),)
$(error ECO_PATCH names no patch: an ECO target needs ECO_PATCH=eco/NAME.patch and ECO_REGISTERS)
endif
endif

.PHONY: eco-source eco-synth eco-layout eco-frozen eco-frozen-check handoff-eco signoff-eco
eco-source: $(ECO_DESIGN)

$(STAMPS)/eco-source.sha256: FORCE
	$(call update_stamp,$(ECO_SOURCES) $(ECO_PATCH),'$(shell patch --version | head -n 1)')

$(ECO_DESIGN): $(STAMPS)/eco-source.sha256
	@rm -rf $(ECO_SOURCE_DIR) && mkdir -p $(ECO_SOURCE_DIR)
	@cp --parents $(ECO_SOURCES) $(ECO_SOURCE_DIR)/
	patch -p1 --forward --no-backup-if-mismatch -r - -d $(ECO_SOURCE_DIR) < $(ECO_PATCH)
	@jq --arg dir $(ECO_SOURCE_DIR)/ '.files |= map($$dir + .) | .bench.files |= map($$dir + .) | .model = $$dir + .model' \
	    $(ECO_SOURCE_DIR)/design.json > $@.new && mv $@.new $@

$(STAMPS)/eco-synth.sha256: FORCE $(ECO_DESIGN)
	$(call update_stamp,$(ECO_RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) $(SLOW_LIB_FILES),'$(SYNTH_VERSION)')

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(STAMPS)/eco-synth.sha256
	@mkdir -p $(ECO_SYNTH_DIR)
	$(RUN_SYNTH) $(ECO_SYNTH_DIR) $(ECO_RTL_FILES) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log

# The patch: the new cone of every register whose next state changes, cut
# at nets of the release layout with the same function, and the cells left
# without loads. Only the named registers may change; the script proves the
# patched netlist equal to the new one at each of them.
ECO_PATCH_FILE := $(ECO_DIR)/patch.txt
eco_patch = python3 flow/eco_patch.py --old $(LAYOUT_DIR)/6_final.v --new $(ECO_NETLIST) \
    $(addprefix --lib ,$(SLOW_LIB_FILES)) --hold scan_en=0 $(foreach register,$(ECO_REGISTERS),--registers '$(register)') \
    --prefix $(ECO_PREFIX) --patch $(1) $(if $(2),--check-case $(2))

$(STAMPS)/eco-patch.sha256: FORCE $(ECO_NETLIST) $(LAYOUT_DIR)/6_final.odb
	$(call update_stamp,$(LAYOUT_DIR)/6_final.v $(ECO_NETLIST) flow/eco_patch.py $(SLOW_LIB_FILES),'$(shell z3 --version)')

.PHONY: eco-patch
eco-patch: $(ECO_PATCH_FILE)

$(ECO_PATCH_FILE): $(STAMPS)/eco-patch.sha256
	$(call eco_patch,$@,) 2>&1 | tee $(ECO_DIR)/patch.log

# Each case damages the patch before its proof, which must then fail
ECO_PATCH_CASES := $(sort $(wildcard tests/cases/eco_patch/*.py))
.PHONY: eco-patch-case
eco-patch-case: $(ECO_NETLIST) $(LAYOUT_DIR)/6_final.odb
	@for case in $(ECO_PATCH_CASES); do \
	    log=$(ECO_DIR)/case_$$(basename $$case .py).log; expect=$$(sed -n 's/^# expect: //p' $$case); \
	    if $(call eco_patch,$(ECO_DIR)/case.txt,$$case) > $$log 2>&1; then echo "case $$case passed the proof"; exit 1; fi; \
	    grep -q "$$expect" $$log || { tail -n 5 $$log; echo "case $$case failed without: $$expect"; exit 1; }; \
	    grep -E '^(case|FAIL)' $$log; echo "failed as expected: $$case"; \
	done

# The patch on the release's final database, then the usual finish and GDS
$(STAMPS)/eco-change.sha256: FORCE $(ECO_PATCH_FILE)
	$(call update_stamp,$(LAYOUT_DIR)/6_final.odb $(ECO_PATCH_FILE) $(FUNC_SDC) flow/eco_change.tcl $(LAYOUT_COMMON),'$(LAYOUT_VERSION)')

$(ECO_LAYOUT_DIR)/5_eco.odb: $(STAMPS)/eco-change.sha256
	@mkdir -p $(ECO_LAYOUT_DIR)
	ECO_LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_PATCH=$(ECO_PATCH_FILE) ECO_REGISTERS='$(ECO_REGISTERS)' \
	    $(call run_layout,flow/eco_change.tcl) 2>&1 | tee $(ECO_LAYOUT_DIR)/eco_change.log

$(STAMPS)/eco-finish.sha256: FORCE $(ECO_LAYOUT_DIR)/5_eco.odb
	$(call update_stamp,$(ECO_LAYOUT_DIR)/5_eco.odb $(FUNC_SDC) flow/finish.tcl $(LAYOUT_COMMON),'$(LAYOUT_VERSION)')

$(ECO_LAYOUT_DIR)/6_final.odb: $(STAMPS)/eco-finish.sha256
	$(call run_layout,flow/finish.tcl,$(ECO_LAYOUT_DIR)) 2>&1 | tee $(ECO_LAYOUT_DIR)/finish.log

$(STAMPS)/eco-gds.sha256: FORCE $(ECO_LAYOUT_DIR)/6_final.odb
	$(call update_stamp,$(ECO_LAYOUT_DIR)/6_final.def flow/stream_gds.py,'$(shell python3 -c "import klayout; print(klayout.__version__)" 2>/dev/null)')

$(ECO_LAYOUT_DIR)/6_final.gds: $(STAMPS)/eco-gds.sha256
	python3 flow/stream_gds.py $(ECO_LAYOUT_DIR)/6_final.def $@ --platform $(FLOW_HOME)/platforms/asap7 \
	    --macro fakeregfile_128x64 --macro fakeram_32x46 2>&1 | tee $(ECO_LAYOUT_DIR)/gds.log

# The hand-off views of the ECO's layout
$(eval $(call handoff_set,handoff-eco,$(ECO_LAYOUT_DIR),$(ECO_HANDOFF_DIR),handoff-eco))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_view,$(mode),$(corner),$(ECO_LAYOUT_DIR),$(ECO_HANDOFF_DIR),handoff-eco))))

# What the ECO changed in each hand-off view
.PHONY: compare-views
compare-views: handoff handoff-eco
	python3 flow/compare_views.py $(HANDOFF_DIR) $(ECO_HANDOFF_DIR)

# The ECO adds and removes no register, so the chains stay as stitched
$(ECO_LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/scan_chains.txt $(ECO_LAYOUT_DIR)/6_final.odb
	cp $< $@

eco-layout: $(ECO_LAYOUT_DIR)/6_final.gds $(ECO_LAYOUT_DIR)/scan_chains.txt

# The bench on the ECO's RTL, and its new runs on the release RTL, which must
# fail there with the given error text
.PHONY: eco-bench eco-bench-case
eco-bench: eco-source
	$(MAKE) bench DESIGN_JSON=$(ECO_DESIGN) BENCH_DIR=$(ECO_DIR)/bench STAMPS=$(ECO_DIR)/stamps

# The case build skips the C++ optimizer, as the assertion cases do.
ECO_CASE_DIR := $(ECO_DIR)/bench-case
ECO_NAME := $(basename $(notdir $(ECO_PATCH)))
ECO_CASE_RUNS ?= $(ECO_CASE_RUNS_$(ECO_NAME))
ECO_CASE_ERROR ?= $(ECO_CASE_ERROR_$(ECO_NAME))

# The runs that the trial patches of the spare field change, and the error
# that each gives on the release RTL
ECO_CASE_RUNS_spare_a := +test=dr2 +then=timeout_lower +mesh_period_ns=1.110
ECO_CASE_ERROR_spare_a := TIMEOUT lowered below the count: pad writes
ECO_CASE_RUNS_spare_b := +test=dr9 +then=lbr_missed +mesh_period_ns=1.110
ECO_CASE_ERROR_spare_b := STATUS.lbr_missed reads 0, expected 1
eco-bench-case: eco-source
	@[ -n '$(ECO_CASE_RUNS)' ] && [ -n '$(ECO_CASE_ERROR)' ] || { echo "ECO_CASE_RUNS and ECO_CASE_ERROR name no run"; exit 1; }
	@rm -rf $(ECO_CASE_DIR) && mkdir -p $(ECO_CASE_DIR)
	@bench_files=$$(jq -r '.bench.files[]' $(ECO_DESIGN)); \
	verilator $(BENCH_FLAGS) --top-module $(BENCH_TOP) -Mdir $(ECO_CASE_DIR)/obj $$bench_files $(RTL_FILES) \
	    > $(ECO_CASE_DIR)/build.log 2>&1 || { tail -n 20 $(ECO_CASE_DIR)/build.log; echo "the bench did not build"; exit 1; }
	@runs='$(ECO_CASE_RUNS)'; IFS=,; index=0; for plusargs in $$runs; do \
	    index=$$((index + 1)); log=$(ECO_CASE_DIR)/run$$index.log; \
	    IFS=' '; timeout 600 $(ECO_CASE_DIR)/obj/V$(BENCH_TOP) $$plusargs +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "$$plusargs passed on the release RTL"; exit 1; fi; \
	    grep -m 2 -e '$(ECO_CASE_ERROR)' $$log \
	        || { tail -n 5 $$log; echo "$$plusargs failed on the release RTL without: $(ECO_CASE_ERROR)"; exit 1; }; \
	    echo "failed as expected: $$plusargs on the release RTL"; IFS=,; \
	done

# The sign-off's frozen table: the start database, what it keeps, and the
# cells that the patch removes, written from the patch
eco_frozen = { echo "\# Generated by make eco-frozen from the ECO patch (flow/eco_patch.py)"; \
    echo "[frozen]"; echo 'start = "$(LAYOUT_DIR)/6_final.def"'; \
    echo 'keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]'; \
    echo "except = ["; sed -n 's/^remove {\(.*\)}$$/    "\1",/p' $(1); echo "]"; \
    echo 'reason = "$(ECO_FROZEN_REASON)"'; }

eco-frozen: $(ECO_PATCH_FILE)
	@$(call eco_frozen,$<) > $(ECO_FROZEN)
	@echo "wrote $(ECO_FROZEN), $$(grep -c '^    "' $(ECO_FROZEN)) removed cells"

eco-frozen-check: $(ECO_PATCH_FILE)
	@$(call eco_frozen,$<) > $(ECO_DIR)/frozen.toml
	@cmp -s $(ECO_DIR)/frozen.toml $(ECO_FROZEN) || { diff $(ECO_FROZEN) $(ECO_DIR)/frozen.toml | head; \
	    echo "FAIL: $(ECO_FROZEN) does not match the patch; make eco-frozen"; exit 1; }

# Metal-only ECO on the spare field of the release
# The changed RTL is synthesized onto the spare cells' masters alone, with
# the flop as the DFFHQNx1 that placement swaps to the spare's SDFHx1, and
# the cells that the RTL instantiates. The patch is proved as for eco-patch
# and must name only spare masters. flow/eco_metal.tcl then wires it onto
# free spares of the release's final database, and only metal and via
# layers change. As for the ECO above, an ECO names its patch, registers
# (new ones included) and sign-off configuration:
#   make signoff-eco-metal ECO_PATCH=eco/NAME.patch ECO_REGISTERS='u_unit.reg_q*' \
#       ECO_SIGNOFF_CONFIG=signoff/knapweed_btu_NAME.toml
# A release layout copied from another build folder is taken as it is with
# make -o build/layout/6_final.odb.
ECO_METAL_DIR := $(ECO_DIR)/metal
ECO_METAL_SYNTH_DIR := $(ECO_METAL_DIR)/synth
ECO_METAL_NETLIST := $(ECO_METAL_SYNTH_DIR)/$(TOP).v
ECO_METAL_PATCH_FILE := $(ECO_METAL_DIR)/patch.txt
ECO_METAL_LAYOUT_DIR := $(ECO_METAL_DIR)/layout
ECO_METAL_FROZEN ?= signoff/$(TOP)_eco_metal.frozen.toml
ECO_METAL_CASES := $(sort $(wildcard tests/cases/eco_metal/*.tcl))
ECO_METAL_PATCH_CASES := $(sort $(wildcard tests/cases/eco_metal_patch/*.py))
SPARE_TABLE := $(LAYOUT_DIR)/spares.tsv
SPARE_MASTERS = $(shell awk '$$4 ~ /_ASAP7_75t_/ && $$2 !~ /^tie/ {print $$4}' $(SPARE_TABLE) 2>/dev/null \
    | sed 's/^SDFH/DFFHQN/' | sort -u)
ECO_KEPT_CELLS := DFFASRHQNx1_ASAP7_75t_L ICGx1_ASAP7_75t_L ICGx8DC_ASAP7_75t_L TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R \
    fakeregfile_128x64 fakeram_32x46
.PHONY: eco-metal-synth eco-metal-patch eco-metal-patch-case eco-metal-layout eco-metal-case eco-metal-frozen \
    eco-metal-frozen-check signoff-eco-metal

$(STAMPS)/eco-metal-synth.sha256: FORCE $(ECO_DESIGN) $(LAYOUT_DIR)/6_final.odb
	$(call update_stamp,$(ECO_RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) $(SLOW_LIB_FILES),'$(SYNTH_VERSION)' '$(SPARE_MASTERS)')

eco-metal-synth: $(ECO_METAL_NETLIST)

$(ECO_METAL_NETLIST): $(STAMPS)/eco-metal-synth.sha256
	@mkdir -p $(ECO_METAL_SYNTH_DIR)
	@[ -n '$(SPARE_MASTERS)' ] || { echo "$(SPARE_TABLE) names no spare master: the release has no spare field"; exit 1; }
	SYNTH_CELLS='$(SPARE_MASTERS) $(ECO_KEPT_CELLS)' $(RUN_SYNTH) $(ECO_METAL_SYNTH_DIR) $(ECO_RTL_FILES) \
	    2>&1 | tee $(ECO_METAL_SYNTH_DIR)/synth.log

eco_metal_patch = python3 flow/eco_patch.py --old $(LAYOUT_DIR)/6_final.v --new $(ECO_METAL_NETLIST) \
    $(addprefix --lib ,$(SLOW_LIB_FILES)) --hold scan_en=0 $(foreach register,$(ECO_REGISTERS),--registers '$(register)') \
    --ignore 'spare_*' --cells '$(SPARE_MASTERS)' --prefix $(ECO_PREFIX) --patch $(1) $(if $(2),--check-case $(2))

$(STAMPS)/eco-metal-patch.sha256: FORCE $(ECO_METAL_NETLIST) $(LAYOUT_DIR)/6_final.odb
	$(call update_stamp,$(LAYOUT_DIR)/6_final.v $(ECO_METAL_NETLIST) flow/eco_patch.py $(SLOW_LIB_FILES),\
	    '$(shell z3 --version)' '$(ECO_REGISTERS)' '$(SPARE_MASTERS)')

eco-metal-patch: $(ECO_METAL_PATCH_FILE)

$(ECO_METAL_PATCH_FILE): $(STAMPS)/eco-metal-patch.sha256
	$(call eco_metal_patch,$@,) 2>&1 | tee $(ECO_METAL_DIR)/patch.log

# Each case damages the patch before its proof, which must then fail
eco-metal-patch-case: $(ECO_METAL_NETLIST) $(LAYOUT_DIR)/6_final.odb
	@[ -n "$(ECO_METAL_PATCH_CASES)" ] || { echo "no case under tests/cases/eco_metal_patch"; exit 1; }
	@for case in $(ECO_METAL_PATCH_CASES); do \
	    log=$(ECO_METAL_DIR)/case_$$(basename $$case .py).log; expect=$$(sed -n 's/^# expect: //p' $$case); \
	    if $(call eco_metal_patch,$(ECO_METAL_DIR)/case.txt,$$case) > $$log 2>&1; then echo "case $$case passed the proof"; exit 1; fi; \
	    grep -q "$$expect" $$log || { tail -n 5 $$log; echo "case $$case failed without: $$expect"; exit 1; }; \
	    grep -E '^(case|FAIL)' $$log; echo "failed as expected: $$case"; \
	done

# The patch on the release's final database, then the usual finish and GDS
# $(1) layout folder, $(2) case script or nothing
eco_metal = ECO_LAYOUT_DIR=$(1) ECO_PATCH=$(ECO_METAL_PATCH_FILE) CHECK_CASE=$(2) $(call run_layout,flow/eco_metal.tcl)

$(STAMPS)/eco-metal.sha256: FORCE $(ECO_METAL_PATCH_FILE)
	$(call update_stamp,$(LAYOUT_DIR)/6_final.odb $(ECO_METAL_PATCH_FILE) $(FUNC_SDC) flow/eco_metal.tcl $(LAYOUT_COMMON),'$(LAYOUT_VERSION)')

$(ECO_METAL_LAYOUT_DIR)/5_eco.odb: $(STAMPS)/eco-metal.sha256
	@mkdir -p $(ECO_METAL_LAYOUT_DIR)
	$(call eco_metal,$(ECO_METAL_LAYOUT_DIR),) 2>&1 | tee $(ECO_METAL_LAYOUT_DIR)/eco_metal.log

$(STAMPS)/eco-metal-finish.sha256: FORCE $(ECO_METAL_LAYOUT_DIR)/5_eco.odb
	$(call update_stamp,$(ECO_METAL_LAYOUT_DIR)/5_eco.odb $(FUNC_SDC) flow/finish.tcl $(LAYOUT_COMMON),'$(LAYOUT_VERSION)')

$(ECO_METAL_LAYOUT_DIR)/6_final.odb: $(STAMPS)/eco-metal-finish.sha256
	$(call run_layout,flow/finish.tcl,$(ECO_METAL_LAYOUT_DIR)) 2>&1 | tee $(ECO_METAL_LAYOUT_DIR)/finish.log

$(STAMPS)/eco-metal-gds.sha256: FORCE $(ECO_METAL_LAYOUT_DIR)/6_final.odb
	$(call update_stamp,$(ECO_METAL_LAYOUT_DIR)/6_final.def flow/stream_gds.py,'$(shell python3 -c "import klayout; print(klayout.__version__)" 2>/dev/null)')

$(ECO_METAL_LAYOUT_DIR)/6_final.gds: $(STAMPS)/eco-metal-gds.sha256
	python3 flow/stream_gds.py $(ECO_METAL_LAYOUT_DIR)/6_final.def $@ --platform $(FLOW_HOME)/platforms/asap7 \
	    --macro fakeregfile_128x64 --macro fakeram_32x46 2>&1 | tee $(ECO_METAL_LAYOUT_DIR)/gds.log

# A spare flop taken into use stays on its chain, so the chains are the
# release's
$(ECO_METAL_LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/6_final.odb $(ECO_METAL_LAYOUT_DIR)/6_final.odb
	cp $(LAYOUT_DIR)/scan_chains.txt $@

eco-metal-layout: $(ECO_METAL_LAYOUT_DIR)/6_final.gds $(ECO_METAL_LAYOUT_DIR)/scan_chains.txt

# Each case edits the patch, the mapping or the database in the stage's own
# session, which must then stop for the reason in its expect line
eco-metal-case: $(ECO_METAL_PATCH_FILE)
	@[ -n "$(ECO_METAL_CASES)" ] || { echo "no case under tests/cases/eco_metal"; exit 1; }
	@for case in $(ECO_METAL_CASES); do \
	    folder=$(ECO_METAL_DIR)/cases/$$(basename $$case .tcl); rm -rf $$folder && mkdir -p $$folder; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$expect" ] || { echo "case $$case has no expect line"; exit 1; }; \
	    if $(call eco_metal,$$folder,$$case) > $$folder/eco_metal.log 2>&1; then echo "case $$case passed the stage"; exit 1; fi; \
	    grep -q '^case: ' $$folder/eco_metal.log && grep -qF -- "$$expect" $$folder/eco_metal.log \
	        || { tail -n 5 $$folder/eco_metal.log; echo "case $$case failed without: $$expect"; exit 1; }; \
	    grep -m 3 -E '^(case|FAIL)' $$folder/eco_metal.log; grep -m 1 -F -- "$$expect" $$folder/eco_metal.log; \
	    echo "failed as expected: $$case"; \
	done

# The sign-off's frozen table: every base layer, the placement, the ports
# and pins and the outline as in the release's final DEF
eco_metal_frozen = { echo "\# Generated by make eco-metal-frozen"; \
    echo "[frozen]"; echo 'start = "$(LAYOUT_DIR)/6_final.def"'; \
    echo 'keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]'; }

eco-metal-frozen:
	@$(eco_metal_frozen) > $(ECO_METAL_FROZEN)
	@echo "wrote $(ECO_METAL_FROZEN)"

eco-metal-frozen-check:
	@mkdir -p $(ECO_METAL_DIR)
	@$(eco_metal_frozen) > $(ECO_METAL_DIR)/frozen.toml
	@cmp -s $(ECO_METAL_DIR)/frozen.toml $(ECO_METAL_FROZEN) || { diff $(ECO_METAL_FROZEN) $(ECO_METAL_DIR)/frozen.toml | head; \
	    echo "FAIL: $(ECO_METAL_FROZEN) is out of date; make eco-metal-frozen"; exit 1; }

# Sign-off of the metal-only ECO: the logic, timing, routing and deck
# checks on its layout, with its main figures, then the clock report and
# scan flush there. The goals are left out, since the locked ones need the
# function and power checks. Each change gets its own folders, named after its patch; two
# changes can be worked on side by side with their own ECO_DIR.
ECO_METAL_ONLY ?= frozen,equiv,rtl,slack,electrical,routing,drc,lvs
ECO_METAL_CHECKS := CHECKS_DIR=build/checks-$(ECO_NAME) CHECK_LAYOUT_DIR=$(ECO_METAL_LAYOUT_DIR) \
    RTL_FILES='$(ECO_RTL_FILES)'
signoff-eco-metal: eco-metal-layout eco-metal-frozen-check
	@[ -n '$(ECO_SIGNOFF_CONFIG)' ] || { echo "ECO_SIGNOFF_CONFIG names no sign-off configuration"; exit 1; }
	signoff run $(ECO_SIGNOFF_CONFIG) -D eco_dir=$(ECO_DIR) -D change=$(ECO_NAME) -j $(SIGNOFF_JOBS) \
	    --only $(ECO_METAL_ONLY) --out build/signoff/$(ECO_NAME) $(SIGNOFF_FLAGS)
	@jq -r '.figures | "cells added \(.cells_added), removed \(.cells_removed), moved \(.cells_moved); \(.nets_rerouted) nets rerouted; setup \(.setup_slack_ns) ns, hold \(.hold_slack_ns) ns"' \
	    build/signoff/$(ECO_NAME)/report.json
	$(MAKE) clock-report scan-flush $(ECO_METAL_CHECKS)

include tools/checks.mk
include signoff/checks/checks.mk
include flow/grades.mk
include tests/grade_checks.mk
include tests/metastability.mk

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(EQUIV_DIR) $(EQUIV_PLACE_DIR) $(EQUIV_PLACE_DIR)-cases $(LAYOUT_DIR) $(BENCH_DIR)

FORCE:

# Power breakdown
# By class, unit, register bank and clock gate, from a sign-off run folder and
# the final netlist of its layout, by default the release's.
.PHONY: power-breakdown power-breakdown-case
POWER_RUN_DIR ?= build/signoff/$(TOP)
POWER_NETLIST ?= $(LAYOUT_DIR)/6_final.v
POWER_CONFIG ?= $(SIGNOFF_CONFIG)
POWER_DIR := build/power
power_breakdown = python3 flow/power_breakdown.py $(1) $(POWER_NETLIST) --config $(POWER_CONFIG) $(2)

power-breakdown:
	@mkdir -p $(POWER_DIR)
	$(call power_breakdown,$(POWER_RUN_DIR),--out $(POWER_DIR)) 2>&1 | tee $(POWER_DIR)/breakdown.log

# Each case edits a copy of the run's power table with sed, beside links to
# the run's other inputs, and the breakdown must fail as its expect line says.
POWER_CASES := $(sort $(wildcard tests/cases/power_breakdown/*.sed))
power-breakdown-case:
	@[ -n "$(POWER_CASES)" ] || { echo "no case under tests/cases/power_breakdown"; exit 1; }
	@for case in $(POWER_CASES); do \
	    run=$(POWER_DIR)-cases/$$(basename $$case .sed); rm -rf $$run && mkdir -p $$run/power || exit 1; \
	    ln -s $(abspath $(POWER_RUN_DIR))/report.json $(abspath $(POWER_RUN_DIR))/activity $$run/ || exit 1; \
	    ln -s $(abspath $(POWER_RUN_DIR))/power/power.tcl $$run/power/ || exit 1; \
	    sed -f $$case $(POWER_RUN_DIR)/power/instances.tsv > $$run/power/instances.tsv || exit 1; \
	    if cmp -s $(POWER_RUN_DIR)/power/instances.tsv $$run/power/instances.tsv; then echo "case $$case changes nothing"; exit 1; fi; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    if $(call power_breakdown,$$run,) > $$run.log 2>&1; then echo "case $$case passed the breakdown"; exit 1; fi; \
	    grep -q -- "$$expect" $$run.log || { tail -n 5 $$run.log; echo "case $$case failed without: $$expect"; exit 1; }; \
	    grep 'FAIL' $$run.log; echo "failed as expected: $$case"; \
	done

# Enable shares of the macro clock pins
# Counters bound into every ring macro and return-stack RAM count, over the
# bench's workload run, the clock edges at which each clock pin is enabled.
# The table fails on a run that does not pass, a pin that saw no edge or
# fewer pins than the 16 ring macros with two clock pins each and the two
# return stacks.
.PHONY: enable-shares enable-shares-case
ENABLE_SHARES_DIR ?= build/enable-shares
ENABLE_SHARES_BIND := tests/power/enable_shares.sv
ENABLE_SHARES_PINS := 34
ENABLE_SHARES_CASES := $(sort $(wildcard tests/cases/enable_shares/*.log))
enable_shares = python3 flow/enable_shares.py $(1) --out $(2) --pins $(ENABLE_SHARES_PINS)

enable-shares:
	@test -n "$(BENCH_TOP)" || { echo "design.json names no bench"; exit 1; }
	rm -rf $(ENABLE_SHARES_DIR) && mkdir -p $(ENABLE_SHARES_DIR)
	verilator $(BENCH_FLAGS) --top-module $(BENCH_TOP) -Mdir $(ENABLE_SHARES_DIR)/obj \
	    $(BENCH_FILES) $(RTL_FILES) $(ENABLE_SHARES_BIND) > $(ENABLE_SHARES_DIR)/build.log 2>&1 \
	    || { tail -n 30 $(ENABLE_SHARES_DIR)/build.log; exit 1; }
	@timeout 600 $(ENABLE_SHARES_DIR)/obj/V$(BENCH_TOP) +test=workload +period_ns=$(CORE_PERIOD_NS) \
	    > $(ENABLE_SHARES_DIR)/run.log 2>&1; status=$$?; \
	[ $$status -eq 0 ] || { tail -n 5 $(ENABLE_SHARES_DIR)/run.log; echo "the workload run ended with exit status $$status"; exit 1; }
	$(call enable_shares,$(ENABLE_SHARES_DIR)/run.log,$(ENABLE_SHARES_DIR)/shares.tsv)

# Each case is the log of a run that the table must refuse, with the reason
# in its "expect:" line.
enable-shares-case:
	@[ -n "$(ENABLE_SHARES_CASES)" ] || { echo "no case under tests/cases/enable_shares"; exit 1; }
	@mkdir -p $(ENABLE_SHARES_DIR)-cases
	@for case in $(ENABLE_SHARES_CASES); do \
	    name=$(ENABLE_SHARES_DIR)-cases/$$(basename $$case .log); expect=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$expect" ] || { echo "case $$case has no expect line"; exit 1; }; \
	    if $(call enable_shares,$$case,$$name.tsv) > $$name.log 2>&1; then echo "case $$case passed the table"; exit 1; fi; \
	    grep -qF -- "$$expect" $$name.log || { tail -n 5 $$name.log; echo "case $$case failed without: $$expect"; exit 1; }; \
	    grep FAIL $$name.log; echo "failed as expected: $$case"; \
	done
