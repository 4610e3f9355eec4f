# Commands of the team's tools, included by the top Makefile

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version)
RUN_SYNTH = THREADS=$(THREADS) gatesyn $(SYNTH_SCRIPT)

# Equivalence, run in the real folder with its inputs one folder below
EQUIV_JOB := tools/eqcheck_synth.yaml
EQUIV_VERSION := $(shell eqcheck --version)
comma := ,
EQUIV_LIBS = $(subst ' ','$(comma) ',$(patsubst %,'%',$(SLOW_LIB_FILES)))

# $(1) work folder, $(2) netlist, $(3) stages folder of the same synthesis run
# The scan outputs leave the reference and a copy of the netlist, where
# they become plain wires.
define run_equivalence
gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIB_FILES)) --remove-port scan_out \
    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 1; }
sed -E -e '/^module /,/;/ { s/, scan_out\b//; s/\bscan_out, // }' \
    -e 's/^( *)output (\[[0-9]+:0\] )?scan_out;/\1wire \2scan_out;/' $(2) > $(1)/in/$(TOP).v
cp -r $(3) $(1)/in/stages
sed -e "s|@LIBERTY_FILES@|$(EQUIV_LIBS)|" \
    -e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB) > $(1)/job.yaml
cd $$(realpath $(1)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -n 20 eqcheck.log; \
    [ $$status -eq 0 ] || { echo "equivalence check ended with $$status"; exit 1; }; }
endef

# Layout
LAYOUT_VERSION := $(shell laypnr --version)

# $(1) script, run from the project root
run_layout = NETLIST=$(NETLIST) SDC=$(FUNC_SDC) LAYOUT_DIR=$(LAYOUT_DIR) \
    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 laypnr -exit $(1)
