# Tool commands and recipes

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
VIEWER := openroad
SIGNOFF := signoff

# Simulator and timer of the own checks, behind wrappers that hold their options
SIMULATOR := tools/simulate.sh
TIMER := tools/timer.sh

# The tree builder's own bound on clock skew, in ps, since it spends skew on timing otherwise
TREE_OPTIONS := -max_skew 25
export TREE_OPTIONS

# The routed ECO pads only the endpoints that miss the hold margin. Without this option the
# router's hold repair also pads those that meet it narrowly: 1,227 buffers at the top where
# three mended every miss.
ECO_HOLD_OPTIONS := -hold_missed_only
export ECO_HOLD_OPTIONS

# Synthesize $(TOP) into $@, with reports and inner stages beside it
define synthesize
	@mkdir -p $(dir $@)
	TOP=$(TOP) NETLIST=$@ SYNTH_REPORTS=$(basename $@)_reports SYNTH_STAGES=$(basename $@)_stages \
	  THREADS=$(BUILD_THREADS) RTL_FILES="$(RTL_FILES)" BLACKBOXES="$(BLACKBOXES)" SDC=$(SDC) \
	  $(SYNTH) tools/synth.tcl 2>&1 | tee $(basename $@).log
	test -s $@
endef

# Run one layout stage, whose script reads the last stage's database
define run_stage
	@mkdir -p $(OUT)/logs
	$(PNR) -threads $(BUILD_THREADS) -no_init -no_splash -log $(OUT)/logs/$(1).log -exit $(2)
endef

# Run one testbench run in four states, from the project's root
define run_bench
	$(SIM) sim $(BENCH_FILES) --top $(BENCH_TOP) --seed $(or $(SEED),1) $(PLUSARGS)
endef

# Draw the layout of a DEF
define draw_layout
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit flow/common/image.tcl
endef

# Prove the last layout netlist equal to the RTL in the functional mode. eqcheck refuses
# links and inputs in its own folder, so it runs in the real folder with inputs one below.
define prove_equal
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) --remove-port scan_out \
	  --threads $(THREADS) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	python3 tools/drop_ports.py --top $(TOP) --port scan_out $< $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/$(LEVEL)_stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIB_FILES)))|' \
	  -e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml
endef
empty :=
space := $(empty) $(empty)
comma := ,

# Judge the constraints and taps of a placed level
define early_signoff
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $<
endef
