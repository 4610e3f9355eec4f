# Resolution time constant and window of the synchronizer flops
# The kit's cell netlist and models are read where they lie and may be moved
# with CELL_NETLIST, MODEL_DIR and BSIMCMG_OSDI. Each case adds its lines to
# every deck, and the run must then fail with the text of its expect line.
.PHONY: metastability metastability-case
METASTABILITY_DIR := build/metastability
METASTABILITY_CASES := $(sort $(wildcard tests/cases/metastability/*.sp))
metastability_run = timeout 7200 python3 tests/metastability/metastability.py --jobs 4 --out $(1) $(2)

metastability:
	@rm -rf $(METASTABILITY_DIR) && mkdir -p $(METASTABILITY_DIR)
	@start=$$(date +%s); \
	$(call metastability_run,$(METASTABILITY_DIR),) 2>&1 | tee $(METASTABILITY_DIR)/metastability.log; status=$$?; \
	echo "run time $$(( $$(date +%s) - start )) s"; exit $$status

# A case runs the reference corner only, which is enough to see it fail.
metastability-case:
	@[ -n "$(METASTABILITY_CASES)" ] || { echo "no case under tests/cases/metastability"; exit 1; }
	@for case in $(METASTABILITY_CASES); do \
	    folder=$(METASTABILITY_DIR)-cases/$$(basename $$case .sp); rm -rf $$folder && mkdir -p $$folder; \
	    expect=$$(sed -n 's/^\* expect: //p' $$case); \
	    [ -n "$$expect" ] || { echo "case $$case has no expect line"; exit 1; }; \
	    if $(call metastability_run,$$folder,--corners tt --deck-lines $$case) > $$folder.log 2>&1; then \
	        echo "case $$case passed the check"; exit 1; fi; \
	    grep -q -- "$$expect" $$folder.log && grep -qx 'METASTABILITY FAIL' $$folder.log \
	        || { tail -n 5 $$folder.log; echo "case $$case failed without: $$expect"; exit 1; }; \
	    grep '^FAIL' $$folder.log; echo "failed as expected: $$case"; \
	done
