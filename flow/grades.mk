# Speed grades
# constraints/clock_periods.tsv holds each grade's clock periods. The
# committed files hold the default grade's (make grade-check), and
#   make grade GRADE=1.2 GRADE_GOALS='place'
# copies the committed files to build/grade-GRADE/src with that grade's
# periods and makes the goals there, in the build folder build/grade-GRADE/build.
CLOCK_PERIODS := constraints/clock_periods.tsv
GRADE ?=
GRADE_GOALS ?= place
GRADE_ROOT = build/grade-$(GRADE)
GRADE_CASES := $(sort $(wildcard tests/cases/grades/*.tsv))

.PHONY: grade grade-sources grade-check grade-check-case
grade-sources:
	@[ -n "$(GRADE)" ] || { echo "GRADE names no grade of $(CLOCK_PERIODS)"; exit 1; }
	python3 flow/grade_sources.py --table $(CLOCK_PERIODS) --grade $(GRADE) --out $(GRADE_ROOT)/src
	@mkdir -p $(GRADE_ROOT)/build && ln -sfn ../build $(GRADE_ROOT)/src/build

grade: grade-sources
	$(MAKE) -C $(GRADE_ROOT)/src $(GRADE_GOALS)

grade-check:
	python3 flow/grade_sources.py --table $(CLOCK_PERIODS) --check

grade-check-case:
	@[ -n "$(GRADE_CASES)" ] || { echo "no case in tests/cases/grades"; exit 1; }
	@for case in $(GRADE_CASES); do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    if output=$$(python3 flow/grade_sources.py --table $$case --check 2>&1); then echo "case $$case passed the check"; exit 1; fi; \
	    grep -qF -- "$$expect" <<< "$$output" || { echo "$$output"; echo "case $$case failed without: $$expect"; exit 1; }; \
	    echo "failed as expected: $$case"; grep -m 2 FAIL <<< "$$output"; \
	done

# Trial report at a stage of this build: slack by clock, failing paths by
# class below SPEED_SLACK_PS, the named paths of flow/speed_paths.tsv, cells
# and the SLVT share at SS (flow/speed_report.tcl); at placement
# SPEED_REPAIR=1 repairs setup with ideal clocks first.
SPEED_STAGE ?= 2_place
SPEED_REPAIR ?= 0
SPEED_SLACK_PS ?= 0
.PHONY: speed-report
speed-report: $(LAYOUT_DIR)/$(SPEED_STAGE).odb
	TRIAL_STAGE=$(SPEED_STAGE) TRIAL_REPAIR=$(SPEED_REPAIR) TRIAL_SLACK_PS=$(SPEED_SLACK_PS) \
	    $(call run_layout,flow/speed_report.tcl) \
	    > $(LAYOUT_DIR)/speed_$(SPEED_STAGE).log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/speed_$(SPEED_STAGE).log; exit 1; }
	@grep -E '^(trial|class|named)' $(LAYOUT_DIR)/speed_$(SPEED_STAGE).log

# Sign-off's timing checks alone on this build's routed layout, in a folder
# of their own (a trial at another grade, not a sign-off of it)
SPEED_SIGNOFF_ONLY ?= slack,clocks,electrical
.PHONY: speed-signoff
speed-signoff: synth layout
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(SPEED_SIGNOFF_ONLY) --out build/signoff/speed

# This build's routed layout timed at another grade's clocks by the sign-off's
# timing checks alone, so that one layout is seen to serve both grades. The
# other grade's sources are written beside the build, read the same netlist
# and layout, and the results go to build/signoff/grade-OTHER_GRADE.
OTHER_GRADE ?= 1.06
OTHER_GRADE_ROOT = build/grade-$(OTHER_GRADE)-timing
.PHONY: other-grade-timing
other-grade-timing: synth layout
	python3 flow/grade_sources.py --table $(CLOCK_PERIODS) --grade $(OTHER_GRADE) --out $(OTHER_GRADE_ROOT)/src
	ln -sfn $(abspath build) $(OTHER_GRADE_ROOT)/src/build
	cd $(OTHER_GRADE_ROOT)/src && signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(SPEED_SIGNOFF_ONLY) \
	    --out $(abspath build/signoff/grade-$(OTHER_GRADE))
