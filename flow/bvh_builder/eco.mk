# Metal-only ECO of the routed top: the engine index of release 1.2.1, made again on each base

.PHONY: release-digests eco eco-layout eco-bad-inputs

# Released layouts and their digests. The release records them once with make release-digests,
# and the ECO checks the rebuilt base against them before any edit.
# Release 1.2.2 is the base since its clock trim; release 1.2's digests stay for its commits.
RELEASE_DIGESTS ?= signoff/release_1_2_2.digests
RELEASE_LAYOUTS := build/bvh_engine/final.def build/bvh_engine/final.gds build/bvh_builder/final.def \
  build/bvh_builder/final.gds
release-digests:
	python3 scripts/digests.py write $(RELEASE_DIGESTS) $(RELEASE_LAYOUTS)

# The ECO's release (1.2.3 on the base of 1.2.2) records the engine's layouts, which it keeps,
# and the ECO'd top's
ECO_RELEASE_DIGESTS ?= signoff/release_1_2_3.digests
.PHONY: release-digests-eco
release-digests-eco:
	python3 scripts/digests.py write $(ECO_RELEASE_DIGESTS) build/bvh_engine/final.def build/bvh_engine/final.gds \
	  build/bvh_builder_eco/final.def build/bvh_builder_eco/final.gds

# Folders of the base, which ECO_ROOT moves for a check on another copy, and of the ECO
ECO_ROOT ?= .
ECO_BASE := $(ECO_ROOT)/build/bvh_builder
ECO_OUT ?= build/bvh_builder_eco
export ECO_BASE

# Only M2 to M4 are routed, and M1 and the vias up to V3 take the pin access. Every other layer
# is held by the ECO's [frozen] layers list.
ECO_BOTTOM_LAYER := M2
ECO_TOP_LAYER := M4
ECO_LAYERS := M1 V1 M2 V2 M3 V3 M4
export ECO_BOTTOM_LAYER ECO_TOP_LAYER

# The ECO's sessions run at their own fixed thread count, so that a rebuild gives the same ECO
# layout, as the release build's fixed count does for the base
ECO_THREADS := 4

# Rebuild the base first, then the ECO on it
eco:
	$(MAKE) LEVEL=bvh_builder gds
	$(MAKE) LEVEL=bvh_builder eco-layout

eco-layout: $(ECO_OUT)/final.gds $(ECO_OUT)/reports/eco_netlist.txt

# The ECO's files take its own folder and thread count, which their prerequisites do not inherit
ECO_FILES := $(addprefix $(ECO_OUT)/,base_digests.txt patch.def route.def final.def final.odb final.v final.gds \
  reports/eco_netlist.txt)
$(ECO_FILES): private OUT := $(ECO_OUT)
$(ECO_FILES): private OUT_DIR := $(ECO_OUT)
$(ECO_FILES): private override BUILD_THREADS := $(ECO_THREADS)

# Check the rebuilt base against the release, and stop on any difference
$(ECO_OUT)/base_digests.txt: $(RELEASE_DIGESTS) scripts/digests.py $(addprefix $(ECO_ROOT)/,$(RELEASE_LAYOUTS))
	@mkdir -p $(ECO_OUT)/reports
	python3 scripts/digests.py check $(RELEASE_DIGESTS) --root $(ECO_ROOT) | tee $@.part
	mv $@.part $@

# Connect the spare cells in the base database
$(ECO_OUT)/patch.def: $(ECO_OUT)/base_digests.txt flow/bvh_builder/eco_patch.tcl flow/common/load.tcl \
  flow/common/corners.tcl
	$(call run_stage,eco_patch,flow/bvh_builder/eco_patch.tcl)

# Route the changed nets with every other net held
$(ECO_OUT)/route.def: $(ECO_OUT)/patch.def flow/bvh_builder/eco_route.tcl
	$(call run_stage,eco_route,flow/bvh_builder/eco_route.tcl)

# Splice their wiring into the patched DEF, and hold every other net and section to the base
$(ECO_OUT)/final.def: $(ECO_OUT)/route.def flow/bvh_builder/eco_splice.py
	python3 flow/bvh_builder/eco_splice.py --base $(ECO_BASE)/final.def --nets $(ECO_OUT)/eco_nets.txt \
	  --branches $(ECO_OUT)/eco_branches.txt --removed $(ECO_OUT)/eco_removed.txt --patch $(ECO_OUT)/patch.def --routed $< --eco $@.part --allowed-layers "$(ECO_LAYERS)" \
	  --report $(ECO_OUT)/reports/eco_splice.txt
	mv $@.part $@

# Database, netlist and timing of the ECO
$(ECO_OUT)/final.odb $(ECO_OUT)/final.v &: $(ECO_OUT)/final.def flow/bvh_builder/eco_final.tcl
	$(call run_stage,eco_final,flow/bvh_builder/eco_final.tcl)

# Prove the patch's function on the netlist, against the base's netlist
$(ECO_OUT)/reports/eco_netlist.txt: $(ECO_OUT)/final.v flow/bvh_builder/eco_netlist.py
	python3 flow/bvh_builder/eco_netlist.py --base $(ECO_BASE)/final.v --eco $< \
	  $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) | tee $@.part
	mv $@.part $@

# GDS of the ECO, streamed as the top's with the released engine's layout
$(ECO_OUT)/final.gds: $(ECO_OUT)/final.def flow/common/stream.py $(BLOCK_GDS)
	klayout -zz -r flow/common/stream.py -rd tech=$(LAYER_MAP_TECH) -rd def_file=$< -rd top=$(TOP) \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS))" \
	  -rd gds_files="$(abspath $(CELL_GDS) $(BLOCK_GDS))" \
	  -rd empty="$(subst $(space),|,$(strip $(MACROS)))" -rd output=$@ 2>&1 | tee $(OUT)/logs/stream.log

# Each ECO check must fail on a bad input: a base whose DEF has one cell moved by a site, which
# stops the ECO before its first edit, an ECO DEF with one held wire moved, and a netlist whose
# two selects take each other's grant bit
ECO_BAD := $(ECO_OUT)/bad_inputs
eco-bad-inputs: $(ECO_OUT)/final.def $(ECO_OUT)/reports/eco_netlist.txt
	rm -rf $(ECO_BAD)
	mkdir -p $(ECO_BAD)/base/build/bvh_builder $(ECO_BAD)/base/build/bvh_engine
	for file in $(RELEASE_LAYOUTS) build/bvh_builder/final.odb build/bvh_builder/final.v build/bvh_builder/final.spef; do \
	  ln -s $(abspath $(ECO_ROOT))/$$file $(ECO_BAD)/base/$$file; done
	rm $(ECO_BAD)/base/build/bvh_builder/final.def
	perl -pe 'if (!$$done && s/\+ PLACED \( (\d+)/"+ PLACED ( " . ($$1 + 54)/e) { $$done = 1 }' \
	  $(ECO_BASE)/final.def > $(ECO_BAD)/base/build/bvh_builder/final.def
	! $(MAKE) --no-print-directory LEVEL=bvh_builder ECO_ROOT=$(ECO_BAD)/base ECO_OUT=$(ECO_BAD)/eco \
	  $(ECO_BAD)/eco/patch.def > $(ECO_BAD)/moved_cell.log 2>&1
	grep -q "FAIL digests_build/bvh_builder/final.def" $(ECO_BAD)/moved_cell.log
	test ! -e $(ECO_BAD)/eco/patch.def
	perl -pe 'if (!$$done && !/eco_/ && s/^(      NEW M3 \( )(\d+)/$$1 . ($$2 + 36)/e) { $$done = 1 }' \
	  $(ECO_OUT)/final.def > $(ECO_BAD)/moved_wire.def
	! python3 flow/bvh_builder/eco_splice.py --base $(ECO_BASE)/final.def --nets $(ECO_OUT)/eco_nets.txt \
	  --branches $(ECO_OUT)/eco_branches.txt --removed $(ECO_OUT)/eco_removed.txt --eco $(ECO_BAD)/moved_wire.def --allowed-layers "$(ECO_LAYERS)" --report $(ECO_BAD)/moved_wire.txt \
	  > $(ECO_BAD)/moved_wire.log
	grep -q "FAIL eco_splice: net .* differs" $(ECO_BAD)/moved_wire.log
	sed -e 's/\.A2(eco_grant_1)/.A2(eco_grant_swap)/' -e 's/\.A2(eco_grant_0)/.A2(eco_grant_1)/' \
	  -e 's/\.A2(eco_grant_swap)/.A2(eco_grant_0)/' \
	  $(ECO_OUT)/final.v > $(ECO_BAD)/swapped_grant.v
	! python3 flow/bvh_builder/eco_netlist.py --base $(ECO_BASE)/final.v --eco $(ECO_BAD)/swapped_grant.v \
	  $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) > $(ECO_BAD)/swapped_grant.log
	grep -q "FAIL eco_netlist: word_data\[95\] next is wrong" $(ECO_BAD)/swapped_grant.log
	@echo "every ECO check fails on its bad input, as it must"

# Sign-off of the ECO's configuration, and the own checks on its layout: the clock reports that
# the figures read, scan shift through every chain of the ECO netlist, the reset simulation of
# the patched RTL, the patched bench with the load probe on the ECO netlist, flat timing on the
# ECO's sign-off parasitics and the figures on its layout.
# They write under their own folders, beside the base's.
.PHONY: eco-signoff eco-checks handoff-eco
ECO_SIGNOFF_RUN := build/signoff/bvh_builder_eco_full
ECO_CHECKS_OUT := build/checks_eco
eco-signoff: eco-copy eco-synth eco-layout
	$(SIGNOFF) run signoff/bvh_builder_eco.toml --out $(ECO_SIGNOFF_RUN) -j $(THREADS) --record

ECO_CLOCK_REPORTS := $(ECO_OUT)/reports/clock_final_groups.txt $(ECO_OUT)/reports/clock_final_spares.txt
$(ECO_CLOCK_REPORTS): private OUT := $(ECO_OUT)
$(ECO_CLOCK_REPORTS): private export OUT_DIR := $(ECO_OUT)
$(ECO_CLOCK_REPORTS): private export CLOCK_STAGE := final
$(ECO_CLOCK_REPORTS) &: $(ECO_OUT)/final.odb flow/bvh_builder/clock_report.tcl flow/bvh_builder/clock_groups.tcl \
  flow/common/clock_groups.tcl
	$(call run_stage,clock_report,flow/bvh_builder/clock_report.tcl)

# Each runs even when one before it fails, and the target fails at the end if any did.
eco-checks: $(ECO_CLOCK_REPORTS) eco-copy
	@failed=0; \
	$(MAKE) LEVEL=bvh_builder scan-shift SCAN_NETLIST=$(ECO_OUT)/final.v CHECKS_OUT=$(ECO_CHECKS_OUT) || failed=$$((failed + 1)); \
	$(RESET_SIM) --design $(ECO_DESIGN) --stimulus tests/cases/small_stimulus.hex \
	  --out $(ECO_CHECKS_OUT)/reset_sim_rtl || failed=$$((failed + 1)); \
	$(MAKE) LEVEL=bvh_builder eco-netlist-bench ECO_LAYOUT_NETLIST=$(ECO_OUT)/final.v \
	  ECO_RELEASED_NETLIST=$(ECO_BASE)/final.v || failed=$$((failed + 1)); \
	$(MAKE) flat-timing FLAT_TOP_RUN=$(ECO_SIGNOFF_RUN) CHECKS_OUT=$(ECO_CHECKS_OUT) || failed=$$((failed + 1)); \
	$(MAKE) LEVEL=bvh_builder figures FIGURES_TOP_LAYOUT=$(ECO_OUT)/final.def \
	  FIGURES_CLOCK_GROUPS=$(ECO_OUT)/reports/clock_final_groups.txt \
	  FIGURES_SPARE_CLOCKS=$(ECO_OUT)/reports/clock_final_spares.txt CHECKS_OUT=$(ECO_CHECKS_OUT) || failed=$$((failed + 1)); \
	echo "eco-checks: $$failed of 5 checks failed"; test $$failed -eq 0

# Hand-off of the ECO's release: the ECO'd top's files and views with the engine's, into its own
# folder. The engine's database is the base's, which the ECO checked against the base release's
# digests before its edit.
handoff-eco: eco-layout
	$(MAKE) handoff HANDOFF_TOP_BUILD=$(ECO_OUT) HANDOFF_OUT=build/handoff_eco
