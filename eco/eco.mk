# Release 1.2.1 ECO: engine index in the end-of-task word

# The patched design file names its sources under this folder, so it stays fixed
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/engine_index.patch
ECO_APPLIED := $(ECO_SRC)/applied.log
ECO_DESIGN := $(ECO_SRC)/designs/bvh_builder.json
ECO_NETLIST := $(ECO_DIR)/synth/bvh_builder.v
ECO_MUTANTS := $(basename $(notdir $(wildcard eco/mutants/*.patch)))
ECO_BENCH = python3 eco/bench.py $(MODEL_ARGS) --design $(ECO_DESIGN)

# The load probe checks the index against the load headers that each engine takes. Without it
# the bench checks only what the ports show, as sign-off runs it.
ECO_PROBE = --extra-file $(ECO_SRC)/tb/engine_load_probe.sv --plusarg +load_probe

# Runs of the frozen RTL and of the mutants, every run of the design file when empty. One run
# that fails with the expected error catches the fault.
ECO_FAIL_RUNS ?=
ECO_RUNS_OPTION = $(if $(ECO_FAIL_RUNS),--runs $(ECO_FAIL_RUNS))

.PHONY: eco-copy eco-synth eco-cases eco-bench eco-frozen eco-mutants eco-function eco-netlist-bench

eco-copy: $(ECO_APPLIED)

# Copy the frozen sources and apply the patch. An offset or fuzz fails too, because the patch
# must fit the frozen files exactly.
$(ECO_APPLIED): $(ECO_PATCH) $(wildcard rtl/*.sv model/*.py tb/*.sv designs/*.json) tests/gen_cases.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb designs $(ECO_SRC)/
	cp tests/gen_cases.py $(ECO_SRC)/tests/
	patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH) | tee $@.partial
	! grep -E "offset|fuzz|ignored" $@.partial
	mv $@.partial $@

# Synthesize the patched top with the frozen design's recipe and constraints
ECO_MAKEFILE := $(firstword $(MAKEFILE_LIST))
eco-synth: eco-copy
	$(MAKE) -f $(ECO_MAKEFILE) LEVEL=bvh_builder $(ECO_NETLIST)

ifeq ($(LEVEL),bvh_builder)
$(ECO_NETLIST): RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
$(ECO_NETLIST): $(ECO_APPLIED) $(SDC) tools/synth.tcl
	$(synthesize)
endif

# The model leaves the engine index zero, so the patched model writes the locked cases again
eco-cases: eco-copy
	rm -rf $(ECO_DIR)/cases
	python3 $(ECO_SRC)/tests/gen_cases.py --out $(ECO_DIR)/cases
	diff -r $(ECO_DIR)/cases tests/cases
	@echo "the patched model writes the locked cases unchanged"

# Run every bench run on the patched RTL with the load probe
eco-bench: eco-copy
	$(ECO_BENCH) $(ECO_PROBE) --name eco_bench --out $(ECO_DIR)/bench

# Run every bench run with the load probe on the ECO's layout netlist and the engine's, from x.
# The released top's netlist sends zero in the field, so the same bench must fail on it.
ECO_LAYOUT_NETLIST ?= build/bvh_builder_eco/final.v
ECO_RELEASED_NETLIST ?= build/bvh_builder/final.v
ECO_NETLIST_TIMEOUT := 900
eco-netlist-bench: eco-copy
	$(ECO_BENCH) $(ECO_PROBE) --netlist $(ENGINE_NETLIST) --netlist $(ECO_LAYOUT_NETLIST) \
	  --timeout $(ECO_NETLIST_TIMEOUT) --name eco_netlist_bench --out $(ECO_DIR)/netlist/eco
	$(ECO_BENCH) $(ECO_PROBE) --netlist $(ENGINE_NETLIST) --netlist $(ECO_RELEASED_NETLIST) $(ECO_RUNS_OPTION) \
	  --timeout $(ECO_NETLIST_TIMEOUT) --expect-fail "names engine 0, its header went to engine [1-3]" \
	  --name eco_netlist_released --out $(ECO_DIR)/netlist/released

# The frozen RTL sends zero in the field, so the patched bench must fail on it, with the load
# probe and at the ports alone
eco-frozen: eco-copy
	$(ECO_BENCH) $(ECO_PROBE) --rtl-replacement rtl $(ECO_RUNS_OPTION) \
	  --expect-fail "names engine 0, its header went to engine [1-3]" --name eco_frozen_probe \
	  --out $(ECO_DIR)/frozen/probe
	$(ECO_BENCH) --rtl-replacement rtl $(ECO_RUNS_OPTION) \
	  --expect-fail "names engine 0, but its first word came before the end of that engine's task before" \
	  --name eco_frozen_ports --out $(ECO_DIR)/frozen/ports

# Each mutant must fail the patched bench in both ways, with the errors that its head gives
eco-mutants: eco-copy
	@failed=0; \
	for mutant in $(ECO_MUTANTS); do \
	  folder=$(ECO_DIR)/mutants/$$mutant; \
	  echo "eco-mutants: $$mutant"; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r $(ECO_SRC)/rtl $$folder/; \
	  patch -p1 -d $$folder --batch --forward --fuzz=0 --no-backup-if-mismatch < eco/mutants/$$mutant.patch; \
	  probe_error=$$(sed -n 's/^expected error with the load probe: //p' eco/mutants/$$mutant.patch); \
	  port_error=$$(sed -n 's/^expected error at the ports: //p' eco/mutants/$$mutant.patch); \
	  if $(ECO_BENCH) $(ECO_PROBE) --rtl-replacement $$folder/rtl $(ECO_RUNS_OPTION) --expect-fail "$$probe_error" \
	      --name eco_mutant_$${mutant}_probe --out $$folder/probe \
	    && $(ECO_BENCH) --rtl-replacement $$folder/rtl $(ECO_RUNS_OPTION) --expect-fail "$$port_error" \
	      --name eco_mutant_$${mutant}_ports --out $$folder/ports; then \
	    echo "eco-mutants: $$mutant fails the bench, as it must"; \
	  else \
	    echo "eco-mutants: $$mutant NOT caught"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "eco-mutants: $$failed of $(words $(ECO_MUTANTS)) mutants not caught"; \
	test $$failed -eq 0 -a $(words $(ECO_MUTANTS)) -gt 0

# Function of the ECO: the cases, the bench, and the frozen RTL and mutants that must fail it
eco-function: eco-cases eco-bench eco-frozen eco-mutants
